top-route-8: design slew limit for the partition pins, from the clock tree on
=============================================================================

The top from the clock tree database of ``top-route-7`` (same synthesis,
floorplan, strips, chains, placement and tree), with the constraints of
commit b6726bf and the global route and crossing fixes of commits 239b160
and 201b8d5, on the views of ``port-route-7``. Logs are in
``build/top/logs`` (``grt.log`` for the repair, ``grt_tail.log`` for the
final global route, ``route.log``).

Cause
-----

The flat checks had read every SPEF with the timer's divider set to the
file's (``|``), so the escaped flat names of both netlists found no
parasitics: 237,413 drivers had none on the layouts of ``port-route-7`` and
``top-route-7``, and every flat figure recorded before commit ae15733 was
timed without wires. With the reader left to map the divider, only 2,639
drivers stay unannotated, none of them with a load, and the session now
stops on any loaded driver without parasitics. The corrected figures on the
same layouts:

=====================  ===================  ======================================
check                  before the fix       with parasitics
=====================  ===================  ======================================
flat setup, SS         -304.7 ps            -331.1 ps (``rst_n`` into ``u_port3``),
                                            -175.8 ps (``reg_*`` into ``u_port3``)
flat hold, SS          -36.8 ps             +24.2 ps
flat setup, FF         -20.7 ps             -39.2 ps (``rst_n``)
flat hold, FF          -70.0 ps             -10.5 ps (``ing3_data``)
flat clocks, SS        +12.3 to +18.3 ps    -8.1 to -2.1 ps
flat clocks, FF        +19.1 to +30.5 ps    +6.3 to +17.8 ps
=====================  ===================  ======================================

The setup misses are the top's wires into the far partitions. From the
ring's access registers a BUFx16f drives 92 fF, and the wire reaches
``u_port3/reg_wdata[12]`` with 1,083 ps of slew after 360 ps. The
partition's views carry no slew limit on their pins and clamp their tables,
so neither the top's repair nor its own sign-off saw it::

    Pin                                    Limit    Slew   Slack
    u_port3/rst_n                         320.00 1230.96 -910.96 (VIOLATED)
    u_port3/fsync                         320.00 1018.48 -698.48 (VIOLATED)
    u_port3/reg_wdata[0]                  320.00 1007.08 -687.08 (VIOLATED)

(``report_check_types -max_slew`` on the clock tree database with the
limit set, 204 partition pins over it.)

Fix
---

``set_max_transition 320 [current_design]`` in the top's constraints, the
cells' own limit, since OpenSTA takes the command on the design, ports and
clocks only. The global route stage's ``repair_design`` then put 1,091
repeaters on 631 nets (730 on 467 in ``top-route-7``). Setup repair and hold
repair on the router's wires ended at -114.4 ps (``alm_tc[2]``, -108.1 ps in
``top-route-7``) and +6.6 ps, and the fresh global route read -162.5 ps and
+6.9 ps, with 49 overflow in 46 tiles outside the partitions and none over
the trace macros. Design area 169,726 um2 (84%).

Failed attempts
---------------

- **Far branches at global route.** The far-branch flavour steps were run
  before hold repair, so that hold repair could put delay cells on the lane
  inputs that the steps make early at FF. On the router's estimates, where
  the crossings are not yet on M7, the wake inputs of ``u_port0`` and
  ``u_port3`` read -31.8 and -35.7 ps before the steps and -65.3 and -68.1
  ps after every buffer reached RVT, and hold repair could put no cell on
  the dont_touch lane nets (25 buffers, -3.7 ps left at ``egr3_data[51]``).
  Taken back (commit 239b160); the steps stay in the ECO.
- **Legalization.** Two of the new repeaters found no site within the
  legalizer's default search (DPL-0036). A failed legalization is now tried
  again with a wider search, which placed them.
- **Detailed route.** The first router session stopped at once on three
  repeater nets in the east edge strip (DRT-0218, guide not connected). Their
  vertical guides lay in the gcell column at x 226.29 to 226.86 um, which
  overlaps ``u_port2`` and ``u_port3`` (east edge 226.422 um) by 0.13 um,
  and moving them to M7 dropped the via stack at their ends in the strip. A
  guide is now moved only where its middle lies over a partition, and the
  final global route and crossings were made again on the repaired database
  (425 nets on M7).
- An edit of ``grt.tcl`` while the stage was running broke its session
  after the repair (the tool reads the script as it goes), which cost one
  repeat of the stage.

Detailed route, ECO and sign-off
--------------------------------

The detailed route took 2 h 10 min at eight threads, beside the partition's
ECO router, with 19.4 GB at its peak:

=============  =====  =====  =====  ===  ===  ===  ===  ===
pass           1      2      3      4    5    6    7    8
=============  =====  =====  =====  ===  ===  ===  ===  ===
top-route-8    9,323  2,020  1,519  62   10   8    8    0
=============  =====  =====  =====  ===  ===  ===  ===  ===

The ECO's far-branch steps gave ``u_port0``'s end buffer RVT and its branch
buffer LVT, ``u_port1``'s branch buffer LVT, and ``u_port3``'s port buffer
SLVT and end buffer LVT; then 146 swaps for setup and 59 for hold. The
flow's own timing read setup -10.2 ps at SS and hold -4.2 ps at FF.

Sign-off without drc and the function groups (``signoff run
signoff/tcm_top.toml -D partition=block --only ...``, 20 checks pass,
routing, LVS, equivalence, RTL, gate-level simulation and power among
them):

===================  =========================================  =========================================
check                top-route-7 (final form)                   top-route-8
===================  =========================================  =========================================
setup, SS            pass                                       -10.2 ps, 8 endpoints
                                                                (``u_trace/ring_line`` from
                                                                ``ring_capture_word[0]``)
hold, FF             -4.9 ps, 24 endpoints (``ing3_data``)      -12.6 ps, 70 endpoints (``ing3_data``)
``rst_n`` bound      pass                                       +106.3 ps
slew over 0.32 ns    11 pins at SS (0.377 ns)                   26 pins at SS, ``u_port3/reg_wdata[4]``
                                                                worst (0.563 ns), now seen with the limit
clock slew, TT       61.2 ps, one pin                           62.7 ps, the same pin
IR drop              4.67% VSS (tool row)                       4.67% VSS (tool row)
===================  =========================================  =========================================

Flat checks (commit ae15733) on this layout and ``port-route-7``:

=====================  ===================  ======================================
check                  top-route-7          top-route-8
=====================  ===================  ======================================
flat setup, SS         -331.1 ps            -157.6 ps (``rst_n`` into ``u_port3``),
                                            ``reg_*`` into ``u_port3`` -58.6 ps,
                                            ``fsync`` -33.9 ps
flat hold, SS          +24.2 ps             +25.5 ps
flat setup, FF         -39.2 ps             0.0 ps
flat hold, FF          -10.5 ps             -19.1 ps (``ing3_data``)
flat clocks, SS        -8.1 to -2.1 ps      -9.9 to +2.5 ps
flat clocks, FF        +6.3 to +17.8 ps     +1.3 to +25.5 ps
=====================  ===================  ======================================

The slew limit halved the flat setup miss and made the far partitions'
pins visible to sign-off, but the repair at global route still leaves 26
pins over it. Its estimates take the crossings before they move to M7, and
the routed crossing over ``u_port2`` then reaches ``u_port3``'s pins with
0.56 ns. A repeater in the 4.6 um channel between ``u_port2`` and
``u_port3``, placed after the crossings are known, is the next step. The
flat ``rst_n`` miss counts the input's reference (the mean clock arrival,
676 ps at SS) into the one-period bound, where the top's own sign-off passes
the same net by 106.3 ps. The difference was not resolved. The lanes of
``u_port3`` miss hold at FF by more than on ``top-route-7`` (-12.6 against
-4.9 ps) with the same branch conflict (design review, row C8), and the new
setup miss on the trace ring line was not read further.

Whole sign-off
--------------

The whole run with ``--record`` (``signoff run signoff/tcm_top.toml -j 3
-D partition=block --record``, commit 4c6d1cf, 3 h 0 min) gives SIGNOFF
OPEN: 25 checks pass and four stand open on their rows in the project's
list of open items. Its figures are in ``signoff.csv`` as ``tcm_top``. The
deck takes most of the time: 423 windows, which started 19 minutes in and
ended after 3 hours, and the run peaked at 32.9 GB (lvs, clocks and routing
side by side), so nothing else of that size could run beside it.

::

    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.010241 ns, u_trace/ring_capture_word[0]$_DFF_P_/QN
               to u_trace/ring_line[232]$_DFFE_PP_/D; 8 of 7308 endpoints miss
          fail hold/func/FF: -0.012595 ns, ing3_data[3] to u_port3/ing_data[3];
               70 of 7297 endpoints miss
    OPEN  clocks       14 of 16 items passed (clock slew 62.667 ps at TT)
    OPEN  electrical   7 of 13 items passed (26 pins over 0.32 ns at SS)
    OPEN  ir           1 of 2 items passed (drop/VSS 4.6724 % at u_port0)
    SIGNOFF OPEN tcm_top (not signed off): 25 passed

==============================  ====================================
figure                          top-route-8, whole run
==============================  ====================================
setup, func SS                  -10.2 ps, 8 endpoints, TNS -68.5 ps
setup, func TT and FF           0.0 ps (met)
hold, func SS and TT            +30.7 ps, +16.8 ps
hold, func FF                   -12.6 ps, 70 endpoints, TNS -312.3 ps
setup, shift SS                 +401.9 ps (``ring_rst_n`` bound)
hold, shift FF                  -12.6 ps, as in func
alarm output setup, SS          +99.9 ps (``alm_path[2]``)
port register skew, SS          28.3 ps (limit 47.05 ps)
clock slew, TT                  62.7 ps on one pin (limit 60 ps)
routing check, DRC deck, LVS    0 markers, 0 deck markers, clean
equivalence, RTL, gate level    pass, pass, 22 of 22
bench                           11 of 11
mutants, all and control        28 of 30, 19 of 20
coverage, lines and branches    99.5%, 99.6%
IR drop, VDD and VSS            1.62%, 4.67% (``tool:`` row)
power at TT, workload           479.7 mW
cells placed, design area       22,182 cells, 84% of the die
==============================  ====================================

The setup bound on ``rst_n`` and ``ring_rst_n`` counts from the ideal clock
with the constraints of commit 4c6d1cf, and the shift mode's worst setup
moved from ``rst_n`` (+106.3 ps against the mean arrival) to
``ring_rst_n`` (+401.9 ps). The layout is the same, and every other figure
equals that of the sign-off run without drc above. The IR row was tried
again as the tool's notes ask, with the same 4.67%.

Paths into the far partitions, read again
-----------------------------------------

The far partitions' pin nets were read on this layout's sign-off
parasitics at SS (an OpenROAD session with the sign-off's netlist, SPEF and
Liberty, ``report_net`` and ``report_checks -through`` each pin):

===========================  ============================  ========  =========  ========  ===========
pin                          driver and place (um)         wire fF   slew ps    wire ps   other load
===========================  ============================  ========  =========  ========  ===========
``u_port3/reg_wdata[4]``     BUFx16f ``wire21262``          60.0      555        185       ``u_port2``
                             (88, 494)
``u_port3/reg_wdata[3]``     BUFx16f ``wire21260``          40.9      522        173       ``u_port2``
                             (27, 576)
``u_port3/fsync``            BUFx16f ``wire21369``          24.7      240        79        ``u_port2``
                             (7, 574)
``u_port0/reg_wdata[4]``     BUFx16f ``wire21446``          15.8      111        35        none
                             (3, 223)
===========================  ============================  ========  =========  ========  ===========

Each ``u_port3`` pin net is driven from the trace region's north edge and
also loads ``u_port2``'s pin beside its driver, so the whole slew and delay
come from the one wire that crosses ``u_port2`` on M7 (153 um between the
partitions' south edges) and its jog to a free M7 column. The drivers are
BUFx16f with an output slew of 19 to 30 ps: a larger driver cannot help,
only a shorter wire. ``u_port0``'s pin, below ``u_port1``, is reached by a
repeater in the west edge strip at y = 223 um, halfway along ``u_port1``,
and its wire stays under the limit. The fix for the next top run follows
from that: a repeater in an edge strip halfway along ``u_port2`` for every
net that reaches ``u_port3`` over it, placed after the crossings are known,
and the near partition's pin taken off the crossing's driver. The ``fsync``
flat miss (-33.9 ps) has the same shape, with a smaller wire.

The eco top
-----------

The eco top is this layout with the eco partition's views and GDS in every
copy (``make top-eco-signoff`` with ``--record``, commit 4c6d1cf, 3 h 15
min beside other runs). SIGNOFF OPEN, 25 checks pass, the same four open:

==============================  =======================  =======================
figure                          base top                 eco top
==============================  =======================  =======================
setup, func SS                  -10.2 ps, 8 endpoints    -10.2 ps, 8 endpoints
hold, func FF                   -12.6 ps, 70 endpoints   -12.9 ps, 71 endpoints
setup, shift SS                 +401.9 ps                +401.9 ps
DRC deck, LVS                   0 markers, clean         0 markers, clean
gate-level runs, bench          22 of 22, 11 of 11       24 of 24, 12 of 12
mutants, all and control        28 of 30, 19 of 20       28 of 30, 19 of 20
coverage, lines and branches    99.5%, 99.6%             99.5%, 99.6%
IR drop, VDD and VSS            1.62%, 4.67%             1.62%, 4.68%
power at TT, workload           479.7 mW                 480.0 mW
levels                          ``tcm_port`` PASS        ``tcm_port.eco`` PASS
==============================  =======================  =======================

The eco partition's Liberty views differ from the base ones, so the lane
inputs of ``u_port3`` read 0.3 ps worse at FF. With the eco partition's
sign-off parasitics, flat timing reads setup -57.4 ps at SS and hold -19.0
ps at FF, and the flat clocks pass (-9.4 to +2.9 ps at SS, +1.6 to +25.8 ps
at FF).

