top-route-10: long stages split at global route, constraints read on the extracted wires
=========================================================================================

The top laid out again from the clock tree stage on the views of
``port-route-7``, with the scripts of ``top-route-9`` (commit 9d81414) but
for the global route stage (``grt.tcl``) and the crossings' rule
(``crossings.tcl``) of commit 48182cf. The clock tree database came out
byte for byte equal to ``top-route-9``'s (``cmp``), so every difference
below starts at the global route stage. All stages ran at 14 threads. The
detailed route did not converge (below), and both scripts went back to
their ``top-route-9`` form. The part that stayed is the ECO stage's reading
of the constraints on the extracted wires (``eco.tcl``), which was then run
on ``top-route-9``'s routed database and signed off there (last section).
Logs of the global route stage and the stopped route are kept in the build
folder (``top_r10``); none is committed.

Cause
-----

Two of ``top-route-9``'s open classes were read back to their paths.

- **Alarm outputs and slew in the edge strips.** On ``top-route-9``'s
  routed database the three estimates read ``alm_frame[0]`` and its worst
  stage (repeater ``wire19837`` to ``wire18741``, 152 um of M3 up the east
  strip) as follows:

  ===============================  ==============  ============  ============
  figure                           placement       global route  extracted
                                   estimate        estimate
  ===============================  ==============  ============  ============
  ``alm_frame[0]`` setup, WC       +66.4 ps        -330.9 ps     -232.9 ps
  the strip stage, WC              passes          232.7 ps,     304.7 ps,
                                                   43.4 fF       54.7 fF
  the stage to ``output345``, WC   passes          310.6 ps      179.6 ps
  pins over the slew limit         0               47 lines      45 lines
  ===============================  ==============  ============  ============

  Placement estimates assume M4 to M7 (12 to 20 ohm/um), while the strips
  carry their vertical runs on M3 (36 ohm/um). The route's estimate is near
  on the strip stage and far off on others, so neither estimate finds the
  long stages, and no repair in the flow bounded a stage's length:
  ``repair_design`` ran without ``-max_wire_length``.
- **Flow against sign-off at the partition pins.** The port budgets count
  from the register that ``at_mean_arrival`` picks, and every flow stage
  reads its constraints in ``open.tcl`` before any parasitics are known. On
  ``top-route-9``'s final database with its SPEF, the same constraints read
  after the SPEF give:

  ==========  ==================  ==================  ==================  ==================
  partition   wake setup, WC,     wake setup, WC,     lane hold, BC,      lane hold, BC,
              read before         read after          read before         read after
  ==========  ==================  ==================  ==================  ==================
  u_port0     +0.1 ps             +13.1 ps            +6.0 ps             +0.6 ps
  u_port1     +3.8 ps             +16.8 ps            +13.8 ps            +8.4 ps
  u_port2     +3.9 ps             +16.9 ps            +6.3 ps             +0.9 ps
  u_port3     +8.7 ps             +21.7 ps            -1.8 ps             -7.2 ps
  ==========  ==================  ==================  ==================  ==================

  Read after, the top's worst setup is -217.2 ps at WC and its worst hold
  -7.2 ps at BC, against -215.9 ps at SS and -7.6 ps at FF in sign-off. The
  register picked before the wires are known (``line_byte[10]`` of
  ``u_trace/u_channel0``) arrives 13.0 ps later at WC and 5.4 ps later at
  BC than the one picked on them (``u_defect/ack``). That is the offset that
  ``top-route-8`` and ``top-route-9`` recorded as 8.4 and 5.8 ps between the
  flow's and sign-off's lane hold, which had been put down to one corner
  against two. It also made ``far_branches.tcl`` slow ``u_port1``'s branch
  for a wake input that had 16.8 ps of room.

Fix
---

- ``grt.tcl``: the final repair is a round of up to three. Each round
  repairs slew on the route's estimate at the limit, then on placement's with
  20% margin, then splits every net whose Steiner tree is longer than 100 um
  (``repair_design -max_wire_length 100`` on placement estimates), then
  repairs setup with 10 ps margin; a fresh global route and the crossings
  follow. The rounds stop once the route's estimate finds no pin over the
  limit. Nets that cross a partition on M7 are kept out of the split
  (``dont_touch`` for that call only). The M7 columns' count of crossings
  starts at zero for each fresh route.
  After the stage ran, the legalization and fresh route that the first
  repair and each round share became one procedure
  (``legalize_and_route``), with no change in what they do.
- ``crossings.tcl``: only a guide piece that runs right over a partition
  moves to M7. One that ends inside a partition stays as routed.
- ``eco.tcl``: the constraints are read again once the extracted SPEF is
  in, so that the ECO's repairs and far-branch steps see sign-off's
  reference register.

Failed and rejected attempts
----------------------------

- **Split on the route's estimate.** ``repair_design -max_wire_length`` with
  global-route parasitics had not finished one net after 20 minutes on
  ``top-route-9``'s final database (two sessions, limits 100 and 150 um);
  stopped. On placement estimates the same split took 18 s, found 988 nets
  over 100 um and put 1,037 buffers in (+0.1% area).
- **First attempt of this run** (crossing nets in the split, column count
  carried over): the split put a buffer over a partition on every crossing
  net, ``move_off_blocks`` took it to the partition's edge, where the net
  stayed as long, and the next round did the same again (881 and then 683
  cells moved off the partitions, 987 and then 692 long nets). The third
  round's crossings stopped with FLW-0091 (no free M7 column), because the
  count of crossings in each column had been carried over from the earlier
  routes.
- **Second attempt, first route** (crossing nets kept out of the split,
  count reset): 671, 381 and 217 long nets split in the three rounds (557,
  382 and 227 cells moved off the partitions, from nets whose Steiner tree
  runs over a partition while the route goes round it), and the route's
  estimate still found 121, 80 and 90 pins over the slew limit at the start
  of each round. The detailed router then stopped at once with DRT-0229 and
  DRT-0218 (49 and 4 errors): guides that the router had taken a few gcells into a
  partition beside a moved repeater were moved to M7 without a via at their
  inner end. With the crossings' rule fixed, the guides of that database were
  made again by one fresh global route and the crossings in a session of
  their own (below), since the stage itself takes about 50 minutes.
- **Clock window by threshold steps.** With the constraints read after the
  wires, the worst setup at any partition pin is +10.5 ps (the top's
  ``u_ring/u_access/reg_req[3]`` into ``u_port3``, whose net crosses
  ``u_port2`` unrepeated) and the worst hold -7.2 ps (``u_port3``'s lanes).
  Slower flavours in the delay chain ahead of the top's tap move the top's
  registers, and with them the budgets' reference, against all four
  partition pins. Tried on ``top-route-9``'s final database: each step took
  3.0 ps of that setup at WC and gave 0.6 ps of that hold at BC; after five
  steps the partition pins read -4.7 ps of setup and -4.3 ps of hold. A
  flavour step slows a buffer far more at WC than at BC, so the steps were
  not put in the ECO. A whole buffer stage trades about 0.65 ps of hold for
  each picosecond of setup, and 10.5 ps of setup buys 6.8 ps of hold there,
  0.4 ps short of closing ``u_port3``'s lanes.
- **ECO with the constraints read again**, on ``top-route-9``'s routed
  database (scratch copy): 144 setup and 114 hold swaps, no far-branch step,
  setup -217.2 ps at WC and hold -7.2 ps at BC, as sign-off read that
  layout. The change makes the flow's figures agree with sign-off's; it does
  not close the lanes.

Global route stage
------------------

The first repair is ``top-route-9``'s (535 slew violations, 856 buffers;
385 setup endpoints, 178 buffers; 160 hold buffers). The final rounds:

=====  ====================  ===========  ==================  =================
round  pins over the slew    crossing     long nets split     cells moved off
       limit, route's        nets kept    (buffers)           the partitions
       estimate, at start    out
=====  ====================  ===========  ==================  =================
1      121                   318          671 (707)           557
2      80                    268          381 (409)           382
3      90                    251          217 (241)           227
=====  ====================  ===========  ==================  =================

After the third round placement's estimate reads setup -0.7 ps and hold
-29.2 ps (before the ECO's hold swaps), and the route's estimate -232.2 ps,
all of its 12 misses over 80 ps on the alarm outputs (``alm_tc[1]`` worst;
``alm_frame[0]`` -117.4 ps against -330.9 ps on ``top-route-9``'s
estimate), then ring line registers at -62.1 ps. Design area 169,975 um2
(84%), 27,095 routed nets against 25,636, total global wire 801,558 um
against 776,789 um. Overflow outside the partitions rose to 238 in 192
tiles vertically and 126 in 112 tiles horizontally (36 in 36 on
``top-route-9``), none over the trace macros. The fresh global route with
the fixed crossings' rule moved 250 guides on 250 nets to M7 (at most three
crossings in one column).

Detailed route: stopped
-----------------------

The first pass of the detailed router ended with 26,028 markers in 36
minutes, against 7,948 on ``top-route-9`` and 9,323 on ``top-route-8``, and
the second pass stood at 21,568 at 10%; the route was stopped there. The
first pass by layer, against ``top-route-9``'s:

==================  ==============================  ==============================
marker              top-route-10                    top-route-9
==================  ==============================  ==============================
shorts, M4 to M6    1,792 / 1,549 / 2,707           42 / 16 / 18
M7, all kinds       3,431                           4
cut spacing, V3-V6  1,059 / 891 / 846 / 832         165 / 72 / 9 / 2
M2, all kinds       5,582                           5,166
==================  ==============================  ==============================

.. image:: img/top-route-10.png

The picture is the global route database of the second attempt (cells in
blue, partitions and trace macros grey, pins green): against
``img/top-route-9.png`` the edge strips beside the partitions hold rows of
the split's repeaters.

The cause is in the guides. With the crossings' new rule, 55 nets kept
guides inside a partition, at least one gcell in from its edges (498 on
M2, 198 on M3, 27 on M4, 12 on M5, 1 on M6), where ``top-route-9``'s global
route database has none. The global router sees no capacity over a
partition and takes it only as overflow, and it did so here beside the
split's repeaters that ``move_off_blocks`` had put at the partitions' edges
(1,166 cells in the three rounds). Below M7 a partition leaves no track to
the top, so the detailed router meets the partition's obstructions on every
such guide; M7 also carried 16.1 mm less wire than on ``top-route-9``.

So the split of long nets by ``repair_design -max_wire_length`` does not
serve this floorplan: its Steiner trees cross the partitions where the
routes go round them, and the repeaters it places over a partition can only
go to its edge. The strip runs need repeaters placed along the route that
they take in the strip, or crossings for those buses, or wider strips
(``top-route-9``, What limits it), none of which is built. ``grt.tcl`` and
``crossings.tcl`` are back to their ``top-route-9`` form (commit after
48182cf), so that the flow again makes the top that routes clean.

The ECO with the constraints read again, signed off
---------------------------------------------------

``eco.tcl`` of commit 48182cf, then the final and GDS stages, on
``top-route-9``'s routed database and parasitics (the global route and
route stages were not run again): 144 setup and 114 hold swaps (142 and 38
on ``top-route-9``), no far-branch step (``u_port1``'s branch buffer stays
SLVT), flow setup -217.2 ps at WC and hold -7.2 ps at BC. Sign-off with the
same 24 checks as ``top-route-9``'s (``--only``, no drc, bench, coverage or
mutants; 18 min at ``-j 8``): 21 pass, among them routing (0 markers), LVS,
equivalence, RTL, 22 of 22 gate-level runs, parasitics, structure, clocks
and levels; open as before are slack, electrical and ir.

====================================  ==========================  ==========================
figure                                top-route-9                 this ECO on its wires
====================================  ==========================  ==========================
setup, register paths, SS / TT / FF   met                         met
alarm outputs, SS                     -215.9 ps, 9 endpoints      -215.9 ps, 8 endpoints
hold, FF                              -7.6 ps, 25 endpoints,      -7.6 ps, 25 endpoints,
                                      TNS -77.9 ps                TNS -77.9 ps
output hold, SS                       +107.9 ps                   +98.5 ps
shift setup, SS                       +432.9 ps                   +432.9 ps
clock slew, TT / port skew, SS        51.0 ps / 15.5 ps           51.0 ps / 15.5 ps
pins over 0.32 ns of slew, SS         40 (0.710 ns)               40 (0.710 ns)
IR drop, VDD / VSS (``tool:`` row)    1.62% / 4.67%               1.62% / 4.67%
power at TT                           479.8 mW                    479.8 mW
====================================  ==========================  ==========================

The flow now reads what sign-off reads, and the swaps that it adds land on
lanes that sign-off passed already: no sign-off figure moved but one alarm
output. The top that release 1.0 ships stays ``top-route-8``, and
runs/signoff.csv is unchanged.

Flat checks of this layout (``make check-flat-timing check-flat-clocks``
with its sign-off folder and ``port-route-7``'s):

=====================  ==================================  ==================================
check                  top-route-9                         this ECO on its wires
=====================  ==================================  ==================================
flat clocks, SS        -5.2 to +4.8 ps (pass)              -16.0 to +4.8 ps (pass)
flat clocks, FF        +1.8 to +19.1 ps (pass)             -1.5 to +19.1 ps (pass)
flat setup, func SS    -218.6 ps (alarm outputs),          -221.1 ps (alarm outputs),
                       ``reg_*`` into ``u_port3`` -58.6    ``reg_*`` into ``u_port3`` -58.6
                       ps, ``fsync`` -7.1 ps               ps, ``fsync`` -7.1 ps
flat hold, func FF     -13.7 ps, TNS -598.3 ps             -14.8 ps, TNS -600.5 ps
flat setup, func FF    -90.0 ps (alarm outputs)            -90.3 ps (alarm outputs)
shift, SS              pass                                pass
=====================  ==================================  ==================================

``u_port1``'s registers now come 16.0 ps before the top's mean at SS,
because its branch buffer keeps its SLVT flavour; the flat figures are
otherwise within 2.5 ps of ``top-route-9``'s.

Not done
--------
- Repeaters along the strip routes, crossings for the alarm and ``reg_*``
  buses, wider strips, and a faster ``reg_req`` path into ``u_port3``: none
  built.
- The global route stage's own figures above come from the stage's log;
  the global route database of the second attempt (and the first) stays in
  the build folder.
