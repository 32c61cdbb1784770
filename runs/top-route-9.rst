top-route-9: far clock branches through the edge strips, repair on the final wires
==================================================================================

The top laid out again from synthesis (``make top-gds`` at commit 9d81414,
every stage at 14 threads), with the constraints of commit 4c6d1cf, on the
views of ``port-route-7``. It was the first top run made with those
constraints from its first stage, and the first whose clock tree stage saw
the design slew limit of commit b6726bf. Logs are in ``build/top/logs``.

Cause
-----

Three classes of open items of ``top-route-8`` were read back to the layout.

- **Far-branch clock across the corners (design review, row C8).** A far
  partition's branch was one M7 wire of about 153 um over the near partition,
  which takes about 55 ps at every corner, while the near branches and the
  top's own tree are buffer stages that take a third less at FF than at SS.
  At the clock tree stage the far pins read 11.3 ps ahead of the near ones
  at WC and 16.7 ps behind them at BC, and in sign-off 67 lane inputs of
  ``u_port3`` missed hold at FF (``ing3_data[3]``, -12.6 ps, and 3 of ``u_port2``) while its wake input
  needed the pin late at SS. The flavour steps of the ECO only move along
  that trade: on the routed top of ``top-route-8`` each picosecond of wake
  setup at WC that a slower branch or end buffer gave cost about 0.55 ps of
  lane hold at BC (nine flavour pairs timed).
- **Slew at the far partitions' pins.** The repair at global route runs before
  the crossings go to M7 and before the fresh global route, so it never sees
  the final wires. On ``top-route-8``'s final placement the three timers read
  the far pins as follows:

  ===============================  =================  =================  ==========
  figure                           global route       placement          extracted
                                   estimate           estimate           (sign-off)
  ===============================  =================  =================  ==========
  worst setup slack, WC            -162.5 ps          -39.7 ps           -37.1 ps
  pins over 320 ps of slew         112                15                 26
  ``u_port3/reg_wdata[4]``         503 ps             503 ps             563 ps
  ``u_port3/reg_wdata[3]``         over the limit     328 ps             528 ps
  ===============================  =================  =================  ==========

  The route's estimate is pessimistic and placement's optimistic, so neither
  finds all 26 alone. Cut resistances were ruled out: extraction with the cut
  resistances that sign-off sets gives the same 563.25 ps and -10.2 ps.
- **Clock slew at one pin.** ``u_trace/u_channel0/line_read[2]``, the earliest
  of the port registers, hangs on an inner net of the trace registers' tree
  beside eight leaf buffers (62.7 ps at TT against 60 ps).

The flow's hold at BC reads the lane inputs of ``u_port3`` 8.4 ps better than
sign-off at FF (-4.2 against -12.6 ps on ``top-route-8``). The clocks and
wires agree (clock pin at 242.9 ps in both), but the input delays count from
the register that ``at_mean_arrival`` picks, which is nearest the mean at
both corners of the flow's session and 8.4 ps after the mean at BC, where
sign-off picks one for FF alone. The margins of the ECO's hold swaps do not
cover it.

Fix
---

- ``clock.tcl``: a far branch runs from its branch buffer along the edge strip
  beside the near partition, with three strip buffers about 40 um apart, to
  its end buffer beside the pin (commit 9d81414). The placement estimate now
  models the branch, so the 40 ps that the stage added to the far pins for
  the crossing's extraction is taken out.
- ``cts.tcl``: a register on a net that also drives tree buffers moves to the
  nearest leaf buffer's net (one register, ``line_read[2]``).
- ``grt.tcl``: after the crossings move to M7, slew is repaired on the
  route's estimate at the limit and on placement's with a 20% margin, setup
  on placement's with a 10 ps margin, and the global route and crossings are
  made again.
- ``top.mk``: the final stage had no rule for ``6_final.odb``, which the GDS,
  the hand-off and sign-off read, so ``make top-final`` failed after its run
  and a clean ``make top-gds`` had no way to make the database.

The first clock tree run stopped after moving the register
(``invalid command name "NULL"``), on a tree buffer without an output net
(the builder's load cells). Such buffers are now passed over.

Clock tree and global route
---------------------------

=========================================  ==================  ==================
figure (placement estimates)               top-route-8 tree    top-route-9 tree
=========================================  ==================  ==================
far pins after the near ones, WC           -11.3 ps            -7.4 ps
far pins after the near ones, BC           +16.7 ps            -1.7 ps
trims on each near branch                  5 (17.2 ps off)     5 (6.4 ps off)
stages ahead of the top's tap              15 (22.5 ps off)    15 (13.3 ps off)
setup, WC, after the stage's repair        -42.9 ps            -4.0 ps
=========================================  ==================  ==================

The top-route-8 column is the earlier ``clock.tcl`` run again at this stage
on the same placement, before the strip change. The global route stage repaired 535
slew violations by 856 buffers, then 385 setup endpoints and 122 hold
endpoints (160 hold buffers) on the route's estimates. On the final wires
the route's estimate found 110 more pins over the limit and put 110 buffers
in; placement's estimate then found none and 11 setup endpoints. After the
final route placement's estimate reads setup -0.7 ps and no pin over the
limit, the route's estimate -330.9 ps on the alarm outputs, as pessimistic
as on ``top-route-8``. Overflow outside the partitions is 36 in 36 tiles
(49 in 46 before), none over the trace macros. Design area 169,663 um2
(84%). On the route's estimates the lane inputs' hold at BC now reads 9.7,
11.2, 12.2 and 12.8 ps for ``u_port0`` to ``u_port3``.

Detailed route and ECO
----------------------

The detailed route took 1 h 06 min at 14 threads with 20.7 GB at its peak,
against 2 h 10 min at eight threads for ``top-route-8``:

=============  =====  =====  =====  ===  ===  ===  ===  ===
pass           1      2      3      4    5    6    7    8
=============  =====  =====  =====  ===  ===  ===  ===  ===
top-route-8    9,323  2,020  1,519  62   10   8    8    0
top-route-9    7,948  1,689  1,412  32   3    2    2    0
=============  =====  =====  =====  ===  ===  ===  ===  ===

Extraction read setup -232.9 ps at WC and hold -3.6 ps at BC before the
ECO, and its threshold swaps (142 for setup, 38 for hold, and the far-branch
steps, which slowed only ``u_port1``'s branch buffer to RVT and gave its wake
input an SLVT port buffer) left -204.2 ps and -1.8 ps. The stages from
synthesis to GDS took about 2 h 13 min in all, leaving out the stop at the
clock tree stage.

Sign-off without drc and the function groups
--------------------------------------------

``signoff run signoff/tcm_top.toml -D partition=block -j 8 --only ...`` (the
20 checks of the same run on ``top-route-8``, 17 min): 20 pass, among them
routing, LVS, equivalence, RTL, gate-level runs, parasitics, structure and
levels. The clocks check fails only because the row in the list of open
items for its clock slew has nothing left under it.

::

    slack setup/func/SS pass 0 ns (at least 0), u_port3/scan_out[0] to scan_lockup_0_0/D
    slack output_setup/func/SS fail -0.21585 ns (at least 0), u_defect/alm_frame[0]$_SDFF_PN0_/QN
          to alm_frame[0]; 9 of 349 endpoints miss, by 0.6735 ns in all
    slack hold/func/FF fail -0.007566 ns (at least 0), ing3_data[3] to u_port3/ing_data[3];
          25 of 7297 endpoints miss, by 0.07787 ns in all
    clocks slew/func/TT pass 51.016 ps (at most 60), u_trace/u_channel0/line_read[2]$_DFF_P_/CLK
    electrical slew/func/SS fail 40 pins over; worst wire19299/A 0.7097 ns (at most 0.32)
    ir drop/VSS fail 4.6724 % (at most 2.5), 32.7 mV at u_port0 (115.371, 79.236)

===================================  =============================  =============================
figure                               top-route-8                    top-route-9
===================================  =============================  =============================
setup, register paths, SS            -10.2 ps, 8 endpoints          met (0.0 ps)
setup, alarm outputs, SS             +99.9 ps                       -215.9 ps, 9 endpoints
hold, FF                             -12.6 ps, 70 endpoints,        -7.6 ps, 25 endpoints,
                                     TNS -312.3 ps                  TNS -77.9 ps
clock slew, TT                       62.7 ps                        51.0 ps
port register skew, SS               28.3 ps                        15.5 ps
pins over 0.32 ns of slew, SS        26 (0.563 ns)                  40 (0.710 ns)
IR drop, VSS (``tool:`` row)         4.67%                          4.67%
power at TT                          479.7 mW                       479.8 mW
===================================  =============================  =============================

The far clock branches, the register moved off the inner net and the final
setup repair did what they were made for: the trace ring line and every
register path meet setup at all corners, the clock slew and port skew pass
with room, and the hold TNS at FF fell from -312.3 to -77.9 ps. The outputs and the slew got
worse, and for one cause.

What limits it: vertical runs in the edge strips
------------------------------------------------

The new misses are wires that run up an edge strip beside a whole partition
on M3. ``alm_frame[0]`` leaves the trace region, passes ``u_port1`` and
``u_port0`` and reaches its pin on the south edge. On this layout its net
from ``wire19837`` (a repeater of the final repair, at 197.6, 308.3 um) to
``wire18741`` (160.6, 156.3 um) is 152.0 um of M3 in the east strip, 65.0 um
of M4 and 27.7 um of M2, 54.7 fF, and the stage takes 301.7 ps. The worst
slew pins hang on nets of the same shape (``wire19299``, ``wire19307``: 152
um of M3 each). The router puts such runs on M3 because the strips are the
only place beside a partition with vertical capacity at global route, and
the crossings are moved to M7 only where a guide runs over a partition.

=========================================  ==============  ==============
vertical runs of 20 um or more in the      top-route-8     top-route-9
edge strips (final DEF)
=========================================  ==============  ==============
M3                                         372, 20.6 mm    443, 25.8 mm
M5                                         181, 12.5 mm    219, 14.5 mm
M7                                         73, 4.8 mm      72, 5.7 mm
=========================================  ==============  ==============

Both layouts carry most of their strip traffic on M3 (36 ohm/um in the
platform's figures against 12.5 on M7). Moving the strip runs to M7 in the
guides, as the crossings are, was tried on this layout's global route
database and not routed: with the crossings' rule of free columns clear of
the M7 straps, longest run first, the strips gave room to 68 runs and left
590 where they were. A strip of 4.32 um has about five gcell columns clear
of its strap on M7 and on M5, and the partitions' buses between the trace
region and the far partitions need more vertical tracks on the upper layers
than that. The fix is in the floorplan: the outline goal allows a die up to
234 um wide at this height, which gives strips of 5.95 um, and the buses
with the most strip runs (``alm_*``, ``reg_*`` and the repair chains on them)
can be given crossings over the partitions on M7 instead. Neither was made
here.

Far and near partitions after the change
----------------------------------------

On this layout's extracted wires, in the flow's own timing (WC and BC, the
constraints' reference register picked for both corners):

==========  ================  ================  ==============  ==============
partition   clock pin, WC     clock pin, BC     wake input      worst lane
                                                setup, WC       hold, BC
==========  ================  ================  ==============  ==============
u_port0     344.1 ps          230.8 ps          +0.1 ps         +6.0 ps
u_port1     344.0 ps          221.5 ps          +3.8 ps         +13.8 ps
u_port2     348.5 ps          230.6 ps          +3.9 ps         +6.3 ps
u_port3     353.8 ps          238.7 ps          +8.7 ps         -1.8 ps
==========  ================  ================  ==============  ==============

``u_port3``'s pin now comes 5.3 ps after ``u_port2``'s at WC and 8.1 ps
after it at BC, 2.8 ps of difference between the corners. On the routed
database of ``top-route-8`` with every branch buffer SLVT, its wake input
had 16.8 ps less setup and its lanes 6.5 ps less hold than ``u_port2``'s,
about 23 ps of difference. What is left is the balance
itself and a narrow window. For one partition, moving its clock earlier by
a picosecond takes a picosecond of wake setup at WC and gives about 0.65 ps
of lane hold at BC (the ratio of a buffer stage at the two corners).
``u_port3`` has 8.7 and -1.8 ps, so its best split is about +2.3 ps on both
in the flow's terms, and sign-off reads the lane hold
lower than the flow, 8.4 ps on ``top-route-8`` (above) and 5.8 ps on this
layout (-7.6 against -1.8 ps), which leaves it about -4 to -6 ps. The window
between the wake input's setup and the lane inputs' hold is set by the
partition's views (81.0 ps of setup on ``ing_valid`` against the clock pin,
162.9 ps of hold on the lanes, both budgets from the same mean), and the top
can only place a partition inside it.

Flat checks
-----------

``make check-flat-clocks check-flat-timing`` with this layout's sign-off
folder and ``port-route-7``'s:

=====================  ==================================  ==================================
check                  top-route-8                         top-route-9
=====================  ==================================  ==================================
flat clocks, SS        -9.9 to +2.5 ps (pass)              -5.2 to +4.8 ps (pass)
flat clocks, FF        +1.3 to +25.5 ps (pass)             +1.8 to +19.1 ps (pass)
flat setup, func SS    -58.6 ps (``reg_*`` into            -218.6 ps (alarm outputs),
                       ``u_port3``), ``fsync`` -33.9 ps    ``reg_*`` into ``u_port3`` -58.6 ps,
                                                           ``fsync`` -7.1 ps
flat hold, func FF     -19.1 ps, TNS -872.2 ps             -13.7 ps, TNS -598.3 ps
flat setup, func FF    0.0 ps                              -90.0 ps (alarm outputs)
shift, SS              pass                                pass
shift, FF hold         -19.1 ps                            -13.7 ps
=====================  ==================================  ==================================

The ``reg_*`` miss into ``u_port3`` is the wake path from
``u_ring/u_access/reg_req[3]`` to the partition's clock gate enable. Its
last top net still crosses ``u_port2`` on M7 and reaches the pin with 213.5
ps of slew after 70.2 ps of wire, and the gate sits two buffers behind the
partition's clock pin, so the flat path sees the partition's early gate
clock where the partition's view counts the pin.

Not done
--------

- No drc, bench, coverage or mutant run on this layout, and no ``--record``:
  ``top-route-8`` stays the top that release 1.0 ships, and runs/signoff.csv
  is unchanged.
- The strip runs were not moved and no layout with wider strips was built.
- The ECO does not read the sign-off's reference register at FF, so its
  hold swaps do not see the 5.8 to 8.4 ps.
