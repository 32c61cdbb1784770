port-route-8: the partition laid out again after the three fixes, flow timing met
==================================================================================

The partition from synthesis of the RTL of commit c8ca038 (the B3
compensation of slots that stop being path heads, the TC sink's multiframe
over a discarded frame, IEC 1110 from an originated TC with VC-AIS, and the
TC sink's frame arithmetic shortened for timing), with the partition's flow
scripts and constraints of commit 4c6d1cf, unchanged since. Placement and
the stages up to global route ran at eight threads, the routers at ten
(``make port-handoff NUM_CORES=8 ROUTE_CORES=10``), 2 h 13 min from
synthesis to the hand-off views.

.. image:: img/port-route-8.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. The router left no marker.

Cause and fix
-------------

The first placement of the fixed RTL (commit f9a657b) missed setup by
103.7 ps with ideal clocks, against +24.9 ps for the release RTL. All of the
40 worst paths ran from the engine's slot pages through ``tc_unit`` into the
page halves and ``trc_index``: the aligned sink's next frame was ``number -
8``, plus the frame gap, a compare with 76, a subtraction of 76, then range
compares and ``- 9`` for the TC-APId byte. The same ``trc_index`` endpoints
had +175 to +190 ps in the release RTL. Two changes brought the placement
to -43.1 ps, and the flow's repairs then closed it:

- every range of the next frame is a compare of the received number
  against a bound made from the frame gap, which comes from a register
  (commit d139d87, -97.6 ps at placement, because synthesis still fed the
  wrap compare into the adder);
- both candidate sums (wrapped or not) of the next number and of the TC-APId
  offset are kept wires, so the late number meets one adder and one select
  (commit c8ca038).

Both forms are proven equal in function to that of commit f9a657b with
Yosys's equivalence passes (160 of 160 points, frame gap held to 1 to 76).

==============================  ===========  ===========  ==========================
stage                           setup WNS    hold WNS     note
==============================  ===========  ===========  ==========================
synthesis                       not timed    not timed    53,192 cells (51,970)
placement, commit f9a657b       -103.7 ps    -12.2 ps     TNS -2,422.9 ps, stopped
placement, commit cee1440       -102.1 ps    -12.5 ps     stopped
placement, commit d139d87       -97.6 ps     -12.2 ps     stopped
placement, commit c8ca038       -43.1 ps     -12.6 ps     TNS -306.5 ps, 49%
clock tree                      +9.4 ps      +9.9 ps      2,076 hold buffers, 50%
global route, before repair     -228.3 ps    -71.9 ps     no overflow
global route, after repair      -15.4 ps     -24.2 ps     2,225 hold buffers, 51%
grepair, after repair           -5.3 ps      -51.8 ps     hold at BC
routed, extracted               -45.0 ps     -55.2 ps     0 markers, 47 min
after threshold swaps           +5.9 ps      -46.3 ps     490 swaps in place
ECO, extracted                  +5.9 ps      +4.4 ps      34 hold buffers, 631 nets
                                                          routed again, 0 markers
==============================  ===========  ===========  ==========================

Hold is at BC. Detailed routing went 26,612 -> 6,112 -> 4,758 -> 364 -> 30 ->
1 -> 1 -> 0 markers (``port-route-6``: 25,261 after the first pass, 1 h 36
min at eight threads). The ECO stage's bounded route of its 631 nets went
985 -> 244 -> 192 -> 12 -> 3 -> 3 -> 0 in 17.6 min.

The hold misses after global route are a worse clock balance among the
engine's page flops than in ``port-route-6`` (at BC, one page half is
clocked at 222 ps and its scan successor at 319 ps), which the global route
stage's hold repair left at -24.2 ps and the fresh global route of the
grepair stage at -51.8 ps. The ECO stage's hold buffers closed it. The cause
in the tree was not read further.

What is open
------------

- One pin is 1.84 ps over the design slew limit of 320 ps after the ECO
  (``u_engine/place5828/A``), in the flow's own report.
- The whole sign-off of this layout (``signoff run signoff/tcm_port.toml``,
  signoff 1.6d, 18 min 51 s) gives SIGNOFF FAIL: 27 checks pass (slack 36 of
  36, clocks, equiv, LVS, DRC, routing, IR, gatesim 22 of 22, bench 14 of 14,
  coverage, mutants), electrical fails on that pin (0.3218 ns at SS in both
  modes) and record on figures that are release 1.0's::

    fail cell_area_um2: 8339.8, recorded as 8140.5 (within 163)
    fail synth_cells: 53180, recorded as 51958 (within 1.04e+03)
    fail wire_length_um: 5.5818e+05, recorded as 5.4402e+05 (within 1.09e+04)

- A second whole run with ``--record`` recorded these figures in
  ``runs/signoff.csv``: SIGNOFF OPEN, 27 checks pass and electrical is open
  on its ``signoff/pending`` row (setup +5.9 ps at SS, hold +4.4 ps at FF,
  101.8 mW at TT).
- The top has not been laid out with this partition's views. The eco revision has not been laid out
  on this partition: ECO 1 and ECO 2 are scripted on the routed base, and
  their ``[frozen]`` exceptions name cells of the release netlist.
