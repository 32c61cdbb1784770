top-cts-1: the top's clock trees
================================

The clock tree stage (``flow/tcm_top/cts.tcl``) takes the twelve trace
macros off the tree, builds the ``clk`` and ``ring_clk`` trees with LVT
buffers, hangs each macro on the leaf of its own register tree nearest to
its clock pin, and repairs setup and hold on propagated clocks. The tree
builder balances the four partition clock pins against the top's registers
with the insertion delay of the partition's Liberty view. We ran it three
times. Arrivals below are late arrivals at the slow corner on placement
parasitics, from the stage's database.

First run, on the partition views of its placement, with sink clusters of at
most 20 flops and 40 um. Those views have ideal clock arcs and no real
insertion delay, so only the top's own spread says anything::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0101]  Average sink wire length 267.03 um
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 25 delay buffers
    [INFO RSZ-0032] Inserted 4256 hold buffers.

The top's flops arrived between 341 and 721 ps and the alarm flops in the
south margin at 872 ps. With the clustering left to the tree builder, the
same placement gave 457 to 547 ps in ``trace_compare`` and 544 to 582 ps at
the alarm flops, so the stage now sets no cluster size.

The second run had the partition's views written from the partition's
clock-tree database (insertion 443 ps at the slow corner, 343 ps at the
fast one), since the routed partition was not out yet. The tree builder
drove the partition pins at 268 to 282 ps and the top's flops at 700 to 925
ps, median 780 ps, which puts the partitions' flops and the top's within
about 40 ps of each other. The alarm flops still arrived at 1,055 ps. They
were fixed in the south margin, 13 sinks 400 um from the rest of the tree
with ``u_port0`` and ``u_port1`` in between, where no tree buffer can stand.
The global stage no longer fixes them, and the placer keeps them in the
trace region with the rest of ``defect_summary``. Their outputs have 566 ps
to reach the south pins.

==========================  =================  =================  =================
quantity                    first run          second run         third run
==========================  =================  =================  =================
partition views from        placement          clock tree         clock tree
top's flops (ps)            341 to 721         700 to 925         700 to 945
alarm flops (ps)            872                1,055              790 to 834
partition clock pins (ps)   about 290          268 to 282         268 to 282
delay buffers               25                 49                 58
hold buffers                4,256              1,001              1,103
setup WNS after repair      -120.5 ps          -109.5 ps          -122.4 ps
hold WNS after repair       -135.2 ps          -15.4 ps           -30.0 ps
==========================  =================  =================  =================

The worst setup paths of the last two runs end at ``ing<q>_valid`` on the
partition pins, which feeds the partition's root clock gate::

    733.2  733.2   clock network delay (propagated)
    425.0 1158.2 v input external delay
            1161.1 v u_port1/ing_valid (tcm_port)
    220.8 1161.8   clock network delay (propagated)
    -93.1 1038.7   library setup time
                   -122.4   slack (VIOLATED)

The input budget counts from the top's mean register arrival (733 ps), while
the gate's enable is timed at the partition pin (221 ps) and needs the
signal 93 ps before it. Even with the top's flops at the partition's own
register arrival, the partition's 455 ps budget leaves this path about 50 ps
short, so it is the partition's clock gate timing and not the top's tree.
The hold misses of the third run are ``u_ring/u_access/rsp_rdata`` from the
partitions' register read data, which the route stage's timing will show
again, and the ``ing*_data`` inputs into the partitions (-15 ps), whose nets
the top may not buffer.

Not checked here: clock slew and the port registers' skew at the fast
corner, and the timing on routed wires.
