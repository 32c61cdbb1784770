top-route-1: nets across the partitions go to M7
================================================

The global route of ``top_place`` put the nets that cross a partition on M3
and M5, which the partition's abstract blocks, instead of M7. We looked for
the cause on that placement (``build/top/place.odb``, the partition
abstract of its 12:06 placement, 224.53 x 150.39 um) with one global route
per change, five congestion iterations each, clock nets left out.

Before any change, 1,153 nets had M3 guides inside a partition and none had
an M7 guide there::

    M3             1067541        485007           45.43%             0 /  3 / 160595
    M5             1087099        195618           17.99%             0 /  1 / 20960
    M7             1066260         31700            2.97%             0 /  0 /  0

The router's congestion report gives capacity 0 for every vertical tile over
a partition, M7 included, although the abstract blocks M1 to M6 only. None
of the partition's own shapes causes it:

===============================================  =========================  =========================
change to the partition or the top               M3 / M5 overflow           M7 over the partitions
===============================================  =========================  =========================
none                                             160,595 / 20,960           not used
M6 obstruction taken off the abstract            153,788 / 27,772           not used
implant obstructions taken off                   137,026 / 44,278           not used
supply pins taken off                            137,026 / 44,278           not used
top's grid (every special wire) taken off        126,546 / 54,758           not used
M2 to M6 set to no capacity over the partitions  4,465 / 12,554             164,559 overflow
same, every obstruction taken off                4,170 / 11,795             165,606 overflow
same, obstructions, supply pins and grid off     1,834 / not read           173,706 overflow
===============================================  =========================  =========================

So the router (OpenROAD 26Q2, FastRoute) gives a block instance no capacity
on any layer, whatever its abstract leaves free, while it leaves M5 to M7
open over the trace macros (1,223 M5 guides lie inside them). The router's
other engine (``-use_cugr``) also found 10,026 nets with overflow and then
crashed in ``saveGuides`` (signal 11).

A region adjustment of 1.0 on M2 to M6 over each partition moved the
crossings to M7 on this placement (the sixth row above), and the router
then counts them as M7 overflow, since it sees no capacity there. On the
next floorplan (runs/top-cts-1.rst, partition 222.10 x 148.77 um) the same
adjustments changed nothing at all: the congestion figures were equal to
the last digit with and without them, inset by 0.1 or 2 um, or for one
partition alone. So the global route stage (``flow/tcm_top/grt.tcl``) now
moves the crossings in the router's guides. Every vertical M3 or M5 guide
that runs two gcells or more over a partition goes to M7 from the gcell
just below the partition to the gcell just above it, and a via stack from
its own layer to M7 in each of those gcells joins the pieces that stay. A
guide that ends at a partition pin reaches only the pin's edge gcell and
stays where it is. The detailed router reads these guides and the
abstract, which leaves M7 free, and is the judge of whether M7 holds them::

    Guides moved to M7 over the partitions: 690 on 688 nets

Two more traps showed on the clock-tree database. With that false overflow
left, the router took the non-default rule off one clock net per round of
iterations (``GRT-0273 Disabled NDR (to reduce congestion) for net``), about a
minute a net for 181 clock nets, so the stage now takes the rules off before
it routes. And ``repair_design`` on global-route parasitics with incremental
routing open sat at its first iteration for over eight minutes on 26,334
nets, so the stage repairs nothing; slew and capacitance are repaired at the
clock-tree stage on placement estimates.

Global route of the clock-tree database of that placement, with the
adjustment (``build/top/run1/logs/grt.log``)::

    M3             1044406        340203           32.57%             0 /  2 / 2882
    M5             1069753        195628           18.29%             0 /  2 / 20680
    M7             1066260        199008           18.66%             0 /  5 / 159055
    Congestion Vertical over partitions overflow              11931
    Congestion Vertical over partitions tiles                 10000

On the next floorplan, with the guides moved afterwards
(``build/top/logs/grt.log``)::

    M3             1002448        479214           47.80%             0 /  3 / 148770
    M5             1035212        213832           20.66%             0 /  1 / 31320
    M7             1035391         35676            3.45%             0 /  0 /  0
    Congestion Vertical elsewhere overflow                       51
    Congestion Vertical elsewhere tiles                          42
    Congestion Vertical over partitions overflow              12041
    Congestion Vertical over partitions tiles                  9958

The report file stops at 10,000 tiles, so it cannot show all that lies
beyond its limit. Of those it lists, none lies over a trace macro, and the
42 tiles elsewhere are at the trace region's south edge, in the channel
between ``u_port2`` and ``u_port3`` and in the south margin (red in
``img/top-cts-1.png``).

Not settled here: the router's own M3 and M5 figures still count the
crossings where it put them, so its overflow total says nothing about the
floorplan, and its timing estimates (setup WNS -247 ps, hold -96.5 ps on
the last database) use those M3 routes. The detailed route is the check
(runs/top-route-2.rst).
