hambergite-tcm integration notes
================================

hambergite-tcm is delivered as one hard block, ``tcm_top``, for the path and
tandem-connection overhead of four STS-768/STM-256 ports between the pointer
processors and the time-slot interchange of a 160 Gb/s cross-connect framer.
It runs at 1.0625 GHz in ASAP7. The block contains four copies of the hardened
partition ``tcm_port`` (``u_port0`` to ``u_port3``), one per port, twelve
256x256 trace SRAMs and the top's own logic. The chip connects to the top's
pins and bumps only, never to a partition. Port ``q`` enters on
``ing<q>_*`` and leaves on ``egr<q>_*`` exactly six core cycles later, and
software reaches every register through the register ring.

Two revisions ship, with the same pins, outline and timing budgets. ``base``
is the design as specified, and ``eco`` adds two late changes inside the
partition, incoming-AIS transparency and a sticky loss of TC multiframe
(see `Choosing base or eco`_).

The block is not signed off. The partition is signed off in both
revisions: base on port-route-7 and eco on port-eco-2, whose whole sign-off
runs give SIGNOFF PASS. The top's layout is top-route-8. Its whole
sign-off run gives SIGNOFF OPEN, with 25 checks passing, among them
routing, DRC, LVS, equivalence and the bench, and slack, clocks, electrical
and ir open. The eco top, the same layout with the eco partition, gives SIGNOFF OPEN on the same four checks, with hold at FF at -12.9 ps.
Flat timing across both levels fails as well. These misses are listed under
`Open items`_. Each figure below names the run that made it, and the record
of each run is kept in ``runs/`` under the run's name.

Outline and pins
----------------

The die is one column of the four partitions, with the trace region between
``u_port1`` and ``u_port2``. ``u_port0`` and ``u_port1`` are mirrored about
the x axis, so the edge of every partition that carries its register, trace
and defect pins faces toward the trace region. Every partition stands one
edge strip of 4.32 um in from the west and east die edges. The lanes of port
``q`` enter on the west edge level with ``u_port<q>`` and leave on the east
edge at the same heights. The clock, the core reset, the system pulses and
the test pins enter on the west edge beside the trace region, and the ring
and alarm pins are centred on the south edge. The north edge has no pins.

============================  ==================================================  ==============
quantity                      value                                               from
============================  ==================================================  ==============
die                           230.742 x 878.850 um, 202,788 um2 (outline limit    top-route-8
                              206,000 um2)
partition outline             222.102 x 148.770 um                                port-route-7
``u_port0``                   MX, lower-left corner at (4.320, 4.326) um          top-route-8
``u_port1``                   MX, lower-left corner at (4.320, 157.686) um        top-route-8
trace region                  y 306.456 to 576.720 um                             top-route-8
``u_port2``                   R0, lower-left corner at (4.320, 576.720) um        top-route-8
``u_port3``                   R0, lower-left corner at (4.320, 730.080) um        top-route-8
partition span                x 4.320 to 226.422 um, each 148.770 um high         top-route-8
edge strips                   x 0 to 4.320 um and 226.422 to 230.742 um beside    top-route-8
                              every partition
trace macros                  twelve 33.25 x 84 um, in columns at x 0 and 44.050  top-route-8
                              um (MY) and 153.414 and 197.478 um (R0), rows at
                              y 311.040, 399.600 and 488.160 um
signal pins                   694 (544 lane, 24 on the west edge beside the       top-route-8
                              trace region, 126 on the south edge)
============================  ==================================================  ==============

Every signal pin is a 0.240 um stub into the die, 0.024 um wide, on the
track grid of its layer. Positions are pin centres in die coordinates, read
from the final database of top-route-8.

==============================================  =====  =====  ================================  ========
pins                                            edge   layer  position (um)                     pitch
==============================================  =====  =====  ================================  ========
``ing0_*``                                      west   M4     y 93.132 to 151.020               0.864
``ing1_*``                                      west   M4     y 246.492 to 304.380              0.864
``ing2_*``                                      west   M4     y 578.796 to 636.684              0.864
``ing3_*``                                      west   M4     y 732.156 to 790.044              0.864
``egr<q>_*``                                    east   M4     as ``ing<q>_*``                   0.864
``scan_in[0:8]``                                west   M4     y 307.212 to 310.284              0.384
``clk``, ``rst_n``, ``fsync``                   west   M4     y 396.348 to 397.116              0.384
``sec_tick``, ``test_mode``, ``scan_en``        west   M4     y 397.500 to 398.268              0.384
``scan_out[0:8]``                               west   M4     y 572.892 to 575.964              0.384
``ring_clk``, ``ring_rst_n``                    south  M5     x 79.356 and 79.932               0.576
``ring_in_*``                                   south  M5     x 80.508 to 112.188               0.576
``ring_out_*``                                  south  M5     x 112.764 to 144.444              0.576
``alm_path``, ``alm_tc``, ``alm_frame``         south  M5     x 145.020 to 151.356              0.576
==============================================  =====  =====  ================================  ========

The 68 lane pins of a port run from the end nearest the partition's
interface edge in the order ``valid``, ``sof``, ``toh``, ``poh``, then
``data`` from bit 0 to bit 63. Ports 0 and 1 therefore have ``valid`` at the
north end (``ing0_valid`` at y 151.020 um) and ports 2 and 3 at the south
end (``ing2_valid`` at y 578.796 um). On the south edge the ring fields go
west to east as ``valid``, ``resp``, ``write``, ``err``, ``addr`` and
``data``, each bus from bit 0, and the alarm buses follow from bit 0.
Against the die of top-route-5, which had no edge strips, every west and
east pin keeps its height and every south pin lies 4.32 um further east.

A lane pin of the top lies level with its partition's pin, one edge strip
away, and the lane's BUFx2 port buffer is fixed in the strip between them,
at most 4.3 um from the partition pin (physical design, Top level). On
top-route-8 every one of the 544 lane nets has its buffer and its wire.
Most of the buffers (483) are LVT. The ECO's hold swaps made 58 of them
RVT, and the wake inputs ``ing0_valid``, ``ing1_valid`` and ``ing3_valid``
have SLVT buffers.

The partitions route signals up to M6 and have their supply pins on M6. The
top routes signals up to M7, which is its only layer over a partition, and
carries power on M7 to M9. The top's abstract blocks every layer that the
block uses over the whole die, pins aside, so nothing of the chip can be
routed across the block.

Clocks
------

=================  ============  ========  ======  ====================================
clock              pin           period    mode    note
=================  ============  ========  ======  ====================================
``core_clk``       ``clk``       0.941 ns  func    the lanes, partitions and top logic
``ring_clk``       ``ring_clk``  5.0 ns    func    ``ring_slave`` only, asynchronous
                                                   to ``core_clk``
``scan_clk``       ``clk``       10 ns     shift
``scan_ring_clk``  ``ring_clk``  10 ns     shift
=================  ============  ========  ======  ====================================

Clock uncertainty is 30 ps for setup and 8 ps for hold in every mode. The two
functional clocks meet only in the ring handshake, where every path is bounded
to one core period and has no hold check.

Inside the block each partition gates its whole tree with one ICG at its
root, and the top gates ``trace_compare`` and the core side of
``ring_slave`` in the same way. The core clock enters on the west edge beside
the trace region. A trunk of fixed buffers brings it to the four partition
clock pins and to one tap for the top's own trees (physical design, Top
level, Clock tree). The layout of top-route-8 was built from the clock
tree database of top-route-7, so both have the same trunk buffers in the
same places. The pins of ``u_port0`` and ``u_port3`` lie a whole partition
away, across ``u_port1`` and ``u_port2`` on M7, and each of those crossings
ends in a buffer beside its pin. Each
near branch carries one stage and five trims instead. The trims are cells
and the crossings wire, so the match holds at one corner only. On
top-route-7 the far pins come 1.5 to 8.2 ps before the near ones at SS and
2.7 to 10.4 ps after them at FF. The pin arrivals have not been measured on
top-route-8.

The buffers of a far branch take slower flavours until the wake input
``ing<q>_valid`` of its partition meets setup at SS, which costs the lane
inputs of that partition hold at FF. The ECO stage makes these steps on the
extracted wires. In the final database of top-route-8 the end buffer of
``u_port0`` is RVT and that of ``u_port3`` LVT, the branch buffers of
``u_port0`` and ``u_port1`` are LVT and those of ``u_port2`` and
``u_port3`` SLVT. A chain of 15 buffers ahead of the tap and shorter chains
ahead of each group of the top's registers delay those registers to the mean
arrival at the four partition pins plus the partitions' insertion delay. The
flow takes that delay as the mean of the four clock tree path values of the
partition's timing view. The top is built on those views, not on the
partitions' netlists, so the balance holds only as far as the views describe
the routed partition.

The port budgets below count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. A chip path into or out of the block is
therefore timed with the block's insertion delay added on the block's side,
as the min and max clock tree paths of a Liberty view give it. The
partition's views carry them, and so do the top's own (see `Hand-off files`_).

==============================================  =================  ===============  =================  ====================================
quantity                                        SS                 TT               FF                 from
==============================================  =================  ===============  =================  ====================================
partition view, earliest register (rise, fall)  278.5, 300.6 ps    219.5, 231.0 ps  187.7, 193.8 ps    hand-off views of port-route-7
partition view, latest register (rise, fall)    373.9, 408.1 ps    306.1, 331.8 ps  270.4, 291.1 ps    same
partition view, mean of the four                340.3 ps           272.1 ps         235.7 ps           same
partition alone, mean register arrival          321.9 to 324.0 ps  not measured     217.5 to 218.5 ps  port-route-7 timed alone with the
                                                                                                       top's pin slew (design review,
                                                                                                       row C8)
trunk buffer stage                              20.4 to 21.1 ps    not measured     13.6 ps            top-route-7 (FF: estimate of the
                                                                                                       clock tree stage), not measured
                                                                                                       on top-route-8
stages ahead of the top's tap                   15                                                     top-route-7 and top-route-8
mean arrival at the top's registers, which the  631.5 ps           489.7 ps         412.0 ps           sign-off of top-route-8
port budgets count from
spread of the top's own registers               114.7 ps           not read         not read           sign-off of top-route-8
spread of the top's own registers               113.2 ps           67.0 ps          49.4 ps            sign-off of top-route-7
partitions' registers against the top's mean    -9.9 to +2.5 ps    not measured     +1.3 to +25.5 ps   flat clocks on port-route-7 and
                                                                                                       top-route-8 (limit 30 ps)
partitions' registers against the top's mean    -8.1 to -2.1 ps    not measured     +6.3 to +17.8 ps   flat clocks on port-route-7 and
                                                                                                       top-route-7
==============================================  =================  ===============  =================  ====================================

A partition's own registers arrive 16 to 18 ps earlier on average than the
mean of its view's four values. Flat timing reads both netlists with their
parasitics, and on the layouts of port-route-7 and top-route-8 it puts the
partitions' registers within the 30 ps limit of the top's mean at both
corners, with ``u_port3`` closest to it at +25.5 ps at FF. The flat figures
recorded before commit ae15733 (+12.3 to +18.3 ps at SS and +19.1 to +30.5
ps at FF on top-route-7) were timed without wires, because the flat check
did not read the SPEF files correctly until then. The spread of the top's
own registers at SS comes mostly from the 20 scan lockup latches, which the
tree reaches last. The top's flops alone spread 59.5 ps at SS and 45.5 ps at
FF in the sign-off of top-route-7.

Two points of the trunk are open (design review, row C8). At ``u_port3``
the wake input's setup at SS and the lane inputs' hold at FF pull the far
branch in opposite directions. In the sign-off of top-route-8 every wake
input meets setup, while 70 lane inputs of ``u_port3`` miss hold at FF by
up to 12.6 ps (``ing3_data[3]``), against 24 inputs and 4.9 ps on
top-route-7. For top-route-8 the far branches were first slowed at global
route, ahead of hold repair, so that delay cells could go on the lane nets.
On the router's estimates, where the crossings are not yet on M7, that made
the wake inputs miss by more, and hold repair could put no cell on the lane
nets, which are kept out of repair. The step was taken back, and the
branches are slowed in the ECO stage alone. The lanes keep at least 229 ps
of setup at SS (top-route-7), so the hold they lack could come from delay
on the lane nets, and no layout has such delay yet. The second point is the balance
target, which is still the mean of the view's four values. Timed through
the view, ``u_port3``'s registers read +35.0 ps from the top's mean at FF on
top-route-7, over the 30 ps limit, so the partition's mean register arrival
must be written with its views before the balance can use it. That timing
through the view has not been repeated on top-route-8.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are
asynchronous, active low, and may change at any time relative to the clocks
and the data. ``rst_n`` is synchronized by two flops in the top and again in
every partition, ``ring_rst_n`` in the top alone, and each is also
synchronized into the top's other clock domain. Every other flop resets
synchronously, so both clocks must run while a reset is held.
Each reset pin is bounded to one core period up to the first stage of every
synchronizer, so all of them see a release within about one cycle of each
other. In the top's own sign-off of top-route-8 the bound on ``rst_n``
holds with 106.3 ps to spare, and flat timing across both levels reads no
miss on it.

==============  ==========================  ==========================================
reset           minimum low time            effect
==============  ==========================  ==========================================
``rst_n``       24 core cycles and 4 ring   all core logic of the top and the
                cycles                      partitions, then the initialization walk
``ring_rst_n``  4 ring cycles               the ring side and both ends of the
                                            handshake, while the core keeps its
                                            state
==============  ==========================  ==========================================

The lengths are the specification's (Clocks and resets). Each partition's
flops enter and leave reset at the third core edge after ``rst_n`` falls or
rises. The top's core reset synchronizer drives only registered copies of
the reset, one for each unit, compare channel and defect entry, so the
top's logic enters and leaves reset one core cycle after the partitions, at
the fourth edge. Nothing at a pin shows that cycle.

After ``rst_n`` rises, the partitions and the top write every SRAM address
in a walk of 256 core cycles. During the walk the lanes forward every word
unchanged with the same six-cycle latency, and every ring request is
answered with an error. INIT_DONE (bit 0 of STATUS, in the top and in each
partition) shows when the walk has ended. During a ring reset the slave
drives ``ring_out_valid`` low and drops the frames that arrive (interface
description, Register ring).

Port budgets
------------

Every input is taken as driven by BUFx2_ASAP7_75t_R and every output as
loaded with 3 fF, and every path gets 5% derates early and late. A weaker
driver or a heavier load has to come out of the chip's own budget. The hold
budget is 0 ps on every port, so the block holds an input that changes at
the clock edge and asks no hold time of the receiver of an output.

=================================  ==========  =========  =========  =========================================
ports                              clock       input      output     note
=================================  ==========  =========  =========  =========================================
``ing<q>_*``                       core        425 ps
``egr<q>_*``                       core                   470 ps
``fsync``, ``sec_tick``            core        330 ps                registered beside the pin
``alm_*``                          core                   375 ps
``ring_in_*``                      ring        2,250 ps
``ring_out_*``                     ring                   2,250 ps
``scan_in[0:7]``                   core        400 ps                the same in shift, against ``scan_clk``
``scan_out[0:7]``                  core                   400 ps     the same in shift, against ``scan_clk``
``scan_in[8]``, ``scan_out[8]``    ring        2,250 ps   2,250 ps   the same in shift, against
                                                                     ``scan_ring_clk``
``scan_en``, ``test_mode``         core        0 ps                  static, changed only while the clocks
                                                                     are slow or stopped
``rst_n``, ``ring_rst_n``          none                              asynchronous, bounded to 941 ps up to
                                                                     each synchronizer
=================================  ==========  =========  =========  =========================================

The lanes pass through the top without a register. The partition's budgets
follow from these and the floorplan (physical design, Timing budgets), and
they matter only to someone who times the top against the partition's views
again.

==========================================  =======  ========
partition ports                             input    output
==========================================  =======  ========
``ing_*``                                   455 ps
``egr_*``                                            500 ps
``reg_*``, ``trc_*``                        400 ps   400 ps
``fsync``, ``sec_tick``, ``scan_in``        400 ps
``dfc_*``, ``scan_out``                              400 ps
==========================================  =======  ========

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the top's grid.
They are 1.6 um wide and 878.328 um long, nearly the height of the die, one
strap of each rail every 8.0 um (VSS centred at x = 2.0 + 8n um, VDD at
x = 6.0 + 8n um). On the die of top-route-8 that gives 28 VDD pins, from
x = 6.0 to 222.0 um, and 29 VSS pins, from x = 2.0 to 226.0 um. M8 straps of
the same size cross them, M7 straps (0.544 um, one pair every 10.8 um) drop
onto every partition's M6 supply straps, and M5 and M6 feed the top's own
rows and the trace macros.

The drop is analysed with a bump array in which each rail stands on its own
50 um square grid, with the VSS grid offset by 25 um in x and in y. Each
bump is modelled as a 16 um pad over the straps of its rail that lie wholly
under it, which it feeds at three points along each strap.
``flow/tcm_top/bumps.toml`` holds these feed points for the sign-off's drop
analysis, and ``make top-bumps`` writes it from the top's grid. The
committed file was written for the present die of 230.742 x 878.850 um, and
each of its 837 feed points lies on an M9 strap of its own rail in the final
database of top-route-8. The drop figures hold for this bump map, so the
chip's bumps over the block should match it:

======  =====  ==========================  ===========================  ===========
rail    bumps  x (um)                      y (um)                       feed points
======  =====  ==========================  ===========================  ===========
VDD     85     15.371 + 50i, i = 0 to 4    39.425 + 50j, j = 0 to 16    459
VSS     72     40.371 + 50i, i = 0 to 3    14.425 + 50j, j = 0 to 17    378
======  =====  ==========================  ===========================  ===========

Two straps of the rail lie under most pads. Under the VDD column at
x = 165.371 um and the VSS column at x = 90.371 um only one strap lies
wholly under each pad, so those bumps have three feed points each. The
static drop limit of 3% per rail is split as 0.5% inside a partition and
2.5% at the top, since the two drops add. The analysis takes the feed points
as ideal supplies, so the drop in the package and bumps comes on top of
these figures.

==============================================  =================  ===============================  ===============================
figure                                          limit              measured                         from
==============================================  =================  ===============================  ===============================
static drop in a partition                      0.5%               0.39% (2.7 mV)                   sign-off of port-route-7
static drop at the top, VDD                     2.5%               1.62% (11.3 mV), at the node of  sign-off of top-route-8
                                                                   ``u_port2``
static drop at the top, VSS                     2.5%               4.67% (32.7 mV), at the node of  sign-off of top-route-8, open
                                                                   ``u_port0``                      (see below)
static drop of the top's own cells              2.5%               1.07% on VDD, 1.99% on VSS       ``make check-top-ir`` on the
                                                                                                    sign-off of top-route-8
power at TT on the workload, one partition                         100.8 mW                         sign-off of port-route-7
power at TT on the workload, whole block                           479.7 mW                         sign-off of top-route-8
idle standard-cell power                        15% of full load   4.5% at TT (4.86 of 107.93       final netlists of port-route-7
                                                                   mW), 12.4% at SS                 and top-route-8
==============================================  =================  ===============================  ===============================

The sign-off's analysis of the top draws each partition's whole current at
one node at the partition's centre, on M1, and its worst drop on either rail
stands at one of those nodes. The layout instead feeds the partition through
the V6 arrays of every M7 strap that crosses it, and the partition's own run
reads 0.39%. The VSS figure is therefore kept open as a fault of the tool.
It was tried again with signoff 1.6d on top-route-7 and read the same
4.67%. ``make check-top-ir`` judges the top's part of the drop without those
four nodes (hambergite-tcm own checks, Top IR drop), and it passes on
top-route-6. The rows in the gaps between two trace
macros of a column, which showed the top's worst drop on top-route-4 and
top-route-5, are placement blockages from top-route-6 on.

Scan
----

The block has nine scan chains from ``scan_in[i]`` to ``scan_out[i]``. In
``shift`` the chip holds ``scan_en`` and ``test_mode`` high, which opens
every clock gate, and shifts at 100 MHz on ``clk`` and on ``ring_clk``. In
``func`` both are held low. Only the shift is timed as a mode of its own,
so a capture cycle with ``test_mode`` high is not timed by the block's
constraints.

=========  ==========================================================  ================  ==================
chain      path                                                        clock             inverted
=========  ==========================================================  ================  ==================
0 to 7     chain ``i`` of ``u_port0``, ``u_port1``, ``u_port2`` and    ``clk``           by length parity
           ``u_port3``, then stripe ``i`` of the top's core flops
8          the top's ring-domain flops                                 ``ring_clk``      by length parity
=========  ==========================================================  ================  ==================

The ASAP7 scan flop has only a QN output, so a chain inverts at every flop
and a chain of odd length comes out inverted. A lockup latch, clocked by the
launching flop's clock, stands wherever a chain changes clock net and where
it leaves ``u_port3``, and in each partition where chain 1 enters the reset
synchronizer. The latches go in as DLLx1, and repair has sized some of them
up. The partitions keep the connections of the RTL at their scan pins, and
the top's core flops follow ``u_port3`` (design review, row C7). The
lengths below are traced through the netlists of the final databases, and
by them only chain 7 comes out inverted.

==========================================  ==============================================  ====================================
figure                                      value                                           from
==========================================  ==============================================  ====================================
partition chains                            8 chains of 945 flops, one lockup latch         final database of port-route-7
                                            (chain 1)
core chains of the top                      3,978 flops (4 x 945 + 198) on chains 0 to 6,   final database of top-route-8
                                            3,977 (4 x 945 + 197) on chain 7
ring chain                                  152 flops, no latch                             same
lockup latches of the top                   20, two or three on each core chain             same
shift simulation                            8 of 8 partition chains and 9 of 9 top chains   ``make scan-sim-port scan-sim-top``
                                            shift                                           on the final databases of
                                                                                            port-route-7 and top-route-8
shift setup at SS, partition alone          +511.4 ps                                       sign-off of port-route-7
shift setup at SS, top alone                +106.3 ps, on the ``rst_n`` bound               sign-off of top-route-8
shift hold at FF, top alone                 -12.6 ps on the lane inputs of ``u_port3``, as  sign-off of top-route-8
                                            in ``func``
shift, flat across both levels              setup +401.9 ps and hold +25.5 ps at SS, hold   flat timing on port-route-7 and
                                            -19.1 ps at FF (``ing3_data``)                  top-route-8
==========================================  ==============================================  ====================================

The shift simulation traces each chain in the netlist, shifts a pattern
through it and compares every bit at ``scan_out``. On the present layouts it
finds the lengths above and no wrong bit in any chain.

Choosing base or eco
--------------------

Both revisions have the same pins, outline, budgets, lane latency and
register map. They differ only inside the partitions, and at the pins only in these
points (specification and interface description, Revision eco). The first
two rows concern a slot whose N1 arrives with IEC ``1110`` (incoming AIS)
and that has no active AIS of its own.

=============================  ==============================  ==========================================
what                           base                            eco
=============================  ==============================  ==========================================
outgoing N1                    as the slot's TC mode sends it  IEC ``1110`` kept in bits 7 to 4 in every
                                                               TC mode, bits 3 to 0 as in base
outgoing B3, next frame        received B3 XOR the slot's      sent as received, since that N1 writes the
                               compensation                    compensation to zero
STATUS bit 4 of a partition    reserved, reads 0               LTC_LOST, sticky, write 1 to clear
ID of a partition              ``16'h7C30`` in bits 31 to 16   the same
=============================  ==============================  ==========================================

Incoming-AIS transparency waits for the customer's interoperability
approval. Without it, ship ``base``. With it, ship ``eco``, which is also the
only revision with LTC_LOST. Software that relies on LTC_LOST needs ``eco``,
because in ``base`` the bit reads 0, which such software would take as no
loss. No register tells the revisions apart, so the revision is known only
from the files that were integrated.

The eco revision is made on the routed base partition by two scripted ECOs,
one after the other, with the macros, pins, power grid and clock tree held
as they are. Each ECO may add at most 200 cells and move at most 400, and
its new flops join existing clock leaves and scan chains. ECO 1 and ECO 2
each add one register to chain 1 of the partition, which then has 947
flops. The four partitions are copies of one layout, so the top's chain 1
grows by eight flops to 3,986 and keeps its polarity. The shift simulation
on the eco layouts passes every chain (8 of 8 in the partition, 9 of 9 in
the top).

ECO 1 is laid out on the final database of port-route-7 (port-eco-1). It
adds 136 cells and moves none. ECO 2 is laid out on ECO 1's final database
(port-eco-2). It adds 59 cells, removes 4 and moves none, and a swap stage
then changes the threshold flavour of 38 cells in place, which keeps every
wire. The eco partition is the result of both.

============================  ==========================  ===========================
figure                        base (port-route-7)         eco (port-eco-2)
============================  ==========================  ===========================
whole sign-off                SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
setup, ``func``, SS           +16.3 ps                    +8.9 ps
hold, ``func``, FF            +3.3 ps                     +1.0 ps
setup, ``shift``, SS          +511.4 ps                   +510.3 ps
port register skew, SS        13.9 ps                     13.9 ps
static drop, VDD and VSS      0.33% and 0.39%             0.33% and 0.39%
power at TT, workload         100.8 mW                    100.8 mW
cells added and moved         none (270 swaps in place)   ECO 1 136 and 0, ECO 2 59
                                                          and 0 (4 removed)
============================  ==========================  ===========================

Both rows come from the whole sign-off runs recorded for ``tcm_port`` and
``tcm_port.eco``. ECO 1 on its own (``tcm_port.eco1``) does not ship and is
not signed off: its routing check fails on 8 end-of-line markers on M3 at
two places whose nets are wired as in port-route-7, where the base's own
routing check did not report them. ECO 2's clean-up routed those places
again, and the eco partition's routing check passes. The same two places
stand in the base partition's layout, a weakness that the base's SIGNOFF
PASS does not show.

Estimates
---------

The SRAM macros of the kit come with one Liberty view each
(``fakeram7_256x256``, ``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeregfile_128x64`` in the platform's NLDM
folder), all at the typical corner (0.7 V, 25 C). No SS or FF view exists.
The flow and the sign-off use that view at every corner, with a 10% derate
on the macros' cell delays both ways. These figures are therefore
estimates:

- Every setup and hold figure at SS and FF on a path that starts or ends at
  a macro, such as the partition's context read paths and the top's paths
  into the trace macros.
- The power figures and the static drop, whose macro currents come from the
  typical view and the specification's figures of 6 mW for a 256x256 macro,
  3 mW for a 256x128 or 128x64 macro and 2 mW for the others.

The kit has no layout for these macros either. They are empty cells in both
GDS files, so DRC and LVS check nothing inside them, and the chip's own
stream must bring their layout. The top's own sign-off times the partitions
through their Liberty views, and only the flat timing reads both netlists
with their parasitics.

Hand-off files
--------------

``make handoff`` writes one set of files for each revision and level under
``build/handoff/<revision>/<level>/``, where the revision is ``base`` or
``eco`` and the level is ``tcm_port`` or ``tcm_top``. The corners are SS, TT
and FF, which the platform and the file names call WC, TC and BC. Below,
``<level>`` is ``tcm_port`` or ``tcm_top`` and ``<corner>`` is one of WC, TC
and BC.

==============================================  ============================================================
file                                            content
==============================================  ============================================================
``<level>.gds``                                 the routed layout (the top's holds the partition's layout of
                                                the same revision)
``<level>.lef``                                 abstract with the pins, every used layer blocked over the
                                                whole outline
``<level>_<corner>.lib``                        timing model with the clock tree paths, each corner written
                                                by a tool run of its own from the constraints without
                                                ``set_driving_cell``
``<level>.v``                                   netlist of the routed layout (the partition's without fill,
                                                taps and decaps)
``<level>_<corner>.spef``                       extracted parasitics, the same extraction under each
                                                corner's name, since ASAP7 has one set of extraction rules
``<level>.func.sdc``, ``<level>.shift.sdc``     constraints of each mode
``<level>.ports.sdc``                           port budgets and loads, which both modes read
``timing/<mode>_<corner>_setup.rpt``            setup paths of the sign-off run, for ``func`` and ``shift``
``timing/<mode>_<corner>_hold.rpt``             hold paths of the sign-off run, for ``func`` and ``shift``
``ir/VDD.log``, ``ir/VSS.log``                  static drop of each rail in the sign-off run
``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``  voltage at every supply pin of each rail
==============================================  ============================================================

The views are made by the rules that the top itself uses (``port-handoff``
and ``top-handoff``), and for the eco partition by the same scripts on its
final database. The reports are copied from a whole sign-off run of the
same revision and level, whose output folder is a make variable:

========  ========  =================================  ===============================
revision  level     variable                           default
========  ========  =================================  ===============================
base      tcm_port  ``HANDOFF_SIGNOFF_base_tcm_port``  ``build/signoff/tcm_port``
base      tcm_top   ``HANDOFF_SIGNOFF_base_tcm_top``   ``build/signoff/tcm_top``
eco       tcm_port  ``HANDOFF_SIGNOFF_eco_tcm_port``   ``build/signoff/tcm_port.eco``
eco       tcm_top   ``HANDOFF_SIGNOFF_eco_tcm_top``    ``build/signoff/tcm_top.eco``
========  ========  =================================  ===============================

Each set has its own target as well, for example ``make handoff-base-tcm_top
HANDOFF_SIGNOFF_base_tcm_top=build/signoff/tcm_top_b`` packs the base top
with the reports of a run written to another folder. A set is written only
when every one of its files exists and is not empty. Otherwise the step
names each missing or empty file, removes the set's folder and fails, so
that no file of an older set is left to stand in. ``make handoff-selftest``
shows it failing on a sign-off folder without its reports and on one with
an empty report.

The eco top is the base top's layout with the eco partition in each of the
four places. Its abstract, netlist, parasitics and constraints are
therefore those of base. Its Liberty views are written again with the eco
partition's views, and its GDS is streamed with the eco partition's GDS.
The top was laid out on the base partition's abstract, so
``handoff-eco-tcm_top`` fails unless the eco partition's abstract is the
same file.

``make top-eco-signoff`` (in ``flow/handoff.mk``) is the eco top's
sign-off. It runs ``signoff/tcm_top.toml`` on the base top's layout with
the eco partition's views and GDS, the eco top's GDS, and a design
description that names the patched sources and the bench run that the
patches add (``incoming_ais``; ECO 2's cases run inside ``traces_tandem``). Its output goes to
``HANDOFF_SIGNOFF_eco_tcm_top``, so the eco top's set takes its reports from
that run.

The sets have been written from port-route-7 (base partition),
port-eco-2 (eco partition) and top-route-8 (both tops), each with the
reports of its level's whole sign-off run.

Open items
----------

The partition has no open item in either revision, since both whole
sign-off runs pass. These items are open on top-route-8 with the partition
of port-route-7, and each stands in the project's list of open items with
its figure. The eco top has the same items, with hold at FF at -12.9 ps on
71 endpoints.

====================  ======================================================================  ===========================
item                  figure                                                                  from
====================  ======================================================================  ===========================
top setup             -10.2 ps at SS on 8 endpoints, ``u_trace/ring_line`` from               sign-off of top-route-8
                      ``ring_capture_word[0]``
top hold              -12.6 ps at FF on 70 endpoints, the lane inputs of ``u_port3``          sign-off of top-route-8
                      (``ing3_data[3]`` worst), from the clock branch conflict under
                      `Clocks`_
clock slew            62.7 ps at TT on one ``trace_compare`` register pin,                    sign-off of top-route-8
                      ``u_trace/u_channel0/line_read[2]``, which hangs on an inner net of
                      its tree (limit 60 ps)
top slew              over 0.32 ns on 26 pins at SS and 23 at TT and FF, worst                sign-off of top-route-8
                      ``u_port3/reg_wdata[4]`` at 0.563 ns
top static drop       4.67% on VSS at one node of each partition, a fault of the tool (see    sign-off of top-route-8,
                      `Power`_), with the top's own check passing                             own check on top-route-6
flat timing           setup at SS -58.6 ps (``reg_*`` into ``u_port3``) and -33.9 ps          flat timing on port-route-7
                      (``fsync``) in ``func``, hold at FF -19.1 ps on ``u_port3``'s lane      and top-route-8
                      inputs (``ing3_data``) in both modes; the eco partition reads -57.4
                      ps and -19.0 ps
====================  ======================================================================  ===========================

Of the 26 slew misses at SS, 16 are pins of ``u_port3``, 4 of ``u_port0``
and 1 of ``u_port2``, and 5 are repeater inputs. The design slew limit of
top-route-8 brought the partition pins into view. The repair at global route
is made before the crossings move to M7, so the routed crossing over
``u_port2`` reaches ``u_port3``'s pins with no repeater on it, while
``u_port0``'s pins get a repeater in the west edge strip halfway along
``u_port1``. The flat setup misses at ``u_port3`` come from the same wires.
An earlier flat miss on ``rst_n`` came from its constraint, whose input
delay was set against the mean clock arrival, and is gone with the reset
inputs set against the ideal clock.

The top's whole sign-off on top-route-8 passes its other 25 checks, among
them routing with no marker, the DRC deck, LVS, equivalence, RTL,
parasitics, structure, placement, levels, power, gate-level simulation,
bench, coverage and mutants. The alarm
outputs meet their budget and the port skew limit on top-route-7 (design
review, row C4) and again on top-route-8, where ``alm_path[2]`` keeps 99.9
ps at SS and the port registers' skew is 28.3 ps against 47.05 ps. On the
present layouts the scan shift simulation, the idle power and the top's own
drop check pass (the project's own checks), and the scan shift simulation
and flat clocks pass on the eco revision too.

The misses of the older layouts are closed on the present ones. The
partition's slew and routing misses of port-route-4 are gone on
port-route-6, and its setup and hold misses on port-route-7. The top's reset fanout, its lane pins
without wire, the chain order at ``u_port2``, its routing markers and LVS
shorts of top-route-5 are gone from top-route-6 on, and the routing, LVS,
parasitics, equivalence and RTL checks pass on top-route-8.
