port-route-13: the partition laid out again for the content row count
======================================================================

The partition from synthesis of the RTL of commit 5c4d28f, in which the
frame count tells rows by their content, so that a frame without
``ing_sof`` right after a discarded frame counts once (``make port-place
NUM_CORES=10``, 14:57 to 15:22, then ``make port-handoff port-gds
NUM_CORES=8 ROUTE_CORES=10``, from 15:22, the detailed route beside bench,
unit and sign-off function runs), with the flow scripts of commit 8ab9b65
(up to the first ECO stage). No routed database of earlier RTL was left on the
machine, which was replaced since runs/port-route-12, so this is a new
layout run rather than an ECO.

.. image:: img/port-route-13.png
   :width: 600

The final database. Grey: macros. Blue: cells. Green: pins.

Netlist
-------

53,478 synthesized cells and 14,700 um2 in the flow's synthesis report
(runs/port-route-12: 53,401 and 14,735.6 um2).

Clock tree
----------

``clock_moves.tcl`` moved twelve clock buffers that stood more than 40 um
from their sinks' centre (three in runs/port-route-12), from ``cts.log``::

    Clock buffer clkbuf_6_63_0_clk_gated: 9 sinks, centre 85.9 um away, moved from (149.13, 71.07) to (189.53, 116.58) um
    Clock buffer clkbuf_6_62_0_clk_gated: 10 sinks, centre 73.8 um away, moved from (147.10, 73.10) to (196.98, 96.98) um
    Clock buffer clkbuf_6_26_0_clk_gated: 12 sinks, centre 66.5 um away, moved from (75.11, 96.98) to (104.72, 60.12) um
    ...
    Clock buffers moved: 12

Flow
----

==============================  ===========  ===========  ==========================
stage                           setup WNS    hold WNS     note
==============================  ===========  ===========  ==========================
placement                       -119.2 ps    -12.3 ps     TNS -1,306.9 ps, 49%
clock tree                      +4.6 ps      +10.0 ps     50%
global route, after repair      -23.5 ps     +3.3 ps      1,862 hold buffers, 51%
grepair, after repair           -4.2 ps      -6.6 ps      setup repair only, 52%
routed, extracted               -46.2 ps     -9.8 ps      0 markers, 1 h 24 min
ECO, before its route           +7.8 ps      +6.0 ps      107 setup and 26 hold
                                                          swaps in place, 1 hold
                                                          buffer
second ECO stage, extracted     +7.8 ps      +6.0 ps      0 markers, 48 min
final stage                     +7.8 ps      +6.0 ps      its own extraction, 52%
swaps on re-read constraints    +7.8 ps      +4.7 ps      1 hold swap in place
==============================  ===========  ===========  ==========================

Setup is at WC and hold at BC. The placement's worst paths run from
``u_engine/slot_half[0]`` through a TC unit's frame arithmetic into
``u_engine/trc_index``, as in runs/port-route-12 (-78.7 ps there), with a
218 ps slew on one long wire that the clock tree stage's repair takes out.
Detailed routing went 26,006 -> 5,960 -> 4,720 -> 396 -> 17 -> 10 -> 10 ->
0 markers (peak 27.1 GB at ten threads).

The ECO stage (``eco.tcl``, from 17:58) read the extracted wires, swapped
107 cells for setup and 26 for hold in place (setup +7.8 ps, hold -2.3 ps at
BC), and put in one hold buffer (hold +6.0 ps before routing), so two nets
were to be routed again. Its bounded route stopped once on a pin without
access point (DRT-1231 at the scan enable of
``u_engine/g_slot[0].u_slot/halves[1][35]``), whose net then lost its wires
too, and its six passes went 93 -> 82 -> 82 -> 33 -> 33 -> 33 markers, all
metal spacing on M1 and M2 on clock nets at the clock port's corner of the
die, near (2, 1) to (12, 2) um (``eco_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:clknet_0_clk net:VDD
        bbox = (2.3040, 1.3160) - (2.9520, 1.3410) on Layer M1
    violation type: Metal Spacing
        srcs: net:clk net:u_clock/enable
        bbox = (2.0110, 1.1340) - (2.0390, 1.1520) on Layer M2
    violation type: Metal Spacing
        srcs: net:delaynet_0_core_clk net:VDD
        bbox = (8.6580, 1.3230) - (8.6940, 1.3410) on Layer M1

None of those nets was among the touched ones, and the detailed route
before the stage had left no marker. All of them carry the tree builder's
non-default rules (``CTS_NDR_0`` to ``CTS_NDR_2``, double spacing), and the
flagged gaps are 25 nm between a tree net's wire and a rail, where the
technology's own spacing on M1 and M2 is 18 nm: read back from the routed
database, the stage's router judged the first route's wires beside the
tree's first buffers (``clkbuf_0_clk``, ``delaybuf_*_core_clk``,
``clkbuf_0_clk_regs``, all in the bottom rows) by the doubled spacing. The
stage then took its scripted fallback (every signal wire destroyed, a whole
detailed route from the guides, from 18:36), which went 25,618 -> 5,898 ->
4,395 -> 348 -> 74 -> 39 -> 35 markers and stopped there after seven
passes, since the bounded route's limit of six passes stays set in the
session. 35 markers were left (12 spacing on M1, 21 on M2, one on M3, one
short on M2; the tree nets' 25 nm gaps among them, the rest between signal
nets and rails), and the stage stopped on its error (FLW-0075, 19:55)::

    ECO: 33 markers after the bounded detailed route
    ECO: wires of all 59979 signal nets destroyed; detailed route again from the guides
    ECO: 35 markers after the whole detailed route
    Error: eco.tcl, 273 FLW-0075

So this layout has no ECO database, final database or GDS.

A second ECO stage
------------------

Commit 6e22441 changes ``eco.tcl`` on these findings: the tree nets'
non-default rules are taken off for the stage's routes (22 clock nets; their
wires keep their widths and places), and the fallback route gets the
router's own pass limit of 64 again. The stage ran again on the same routed
database (19:59 to 20:47): the same swaps and hold buffer, the bounded route
stopped once more on DRT-1231 (a scan enable pin of
``u_engine/g_slot[0]``), and its second attempt went 11 -> 0 markers, so the
fallback was not needed::

    ECO: non-default rules taken off 22 clock nets for the route
    ECO: detailed route attempt 1 stopped on DRT-1231; wires of 1 more nets destroyed
    ECO: 0 markers after the bounded detailed route

The final stage (20:48 to 20:52) read setup +7.8 ps at WC and hold +6.0 ps at
BC on its own extraction, and the swap session on the constraints read
again on those wires one hold swap in place (hold +4.7 ps at BC); the
hand-off views were then written a corner a session (``views.tcl``) and the
GDS streamed. The final database carries no non-default rule on its clock
nets.

Sign-off groups run on the final database
-----------------------------------------

No whole run with ``--record`` was made. The groups were run in three
parts at once on the final database (signoff 1.6d, 20:54 to 21:35, work
tree at commit 2628515, whose sources are those of commit 9dc887b):

- ``--only routing,slack,clocks,electrical,parasitics,corners,equiv``
  (846 s): all 7 pass. Slack 36 of 36: setup +7.8 ps at SS
  (``u_engine/u_trace_fifo/_767_`` to ``u_engine/dfc_valid``), hold +5.0
  ps at FF (``scan_in[4]`` to a scan input of ``u_lane/u_ais_flags``);
  clocks 10 of 10 (port skew 18.1 ps at SS against 47.05 ps, clock slew
  47.2 ps at TT); electrical 13 of 13 (worst slew 0.276 ns at SS); routing
  6 of 6 (0 rule violations, 0 shorts, 0 opens), which answers the question
  of the first ECO stage: sign-off's routing check finds nothing at the
  tree nets' 25 nm gaps.
- ``--only size,rtl,structure,crossings,frozen,placement,macros,grid,
  antenna,power,ir,drc,lvs,sdc,constrained,exceptions,rebuilt,levels,goals,
  faults`` (1,682 s): 14 pass, among them DRC, LVS, IR, power (100.79 mW at
  TT) and size (53,466 synthesized cells, cell area 8,267.5 um2); frozen,
  antenna, rebuilt, levels and faults not applicable; goals fails only
  because this part measured no bench figure (lane throughput and latency),
  which the bench group gives in a whole run.
- ``--only gatesim`` (2,716 s): every run passes on the synthesized and
  the final netlist from all four starts (22 of 22), the final netlist's
  ``frames`` run among them (about 26 minutes from each start, four at once
  beside the other parts, against 7 to 10 minutes on the synthesized
  netlist). Its one failing item was the pending rule: nothing failed under
  the ``tcm_port:gatesim`` row, which the commit that brings this section
  removes from signoff/pending.

The function groups (lock, design, bench, coverage, mutants) of these
sources ran on a clean clone of commit 9dc887b and passed (doc/checks.rst).

Whole sign-off
--------------

The whole run with ``--record`` on the final database (``signoff run
signoff/tcm_port.toml --record -j 14``, signoff 1.6d, from 21:42, 46 min, at
commit d9a5218): **SIGNOFF PASS, 28 checks**. Its figures are now the ``tcm_port`` rows of
runs/signoff.csv (runs/port-route-12's stand in that file at commit
d9a5218).

What is open
------------

- The eco revision (ECO 1 and ECO 2 on this partition) and its sign-off,
  and the top in both revisions with this partition's views: not run.
