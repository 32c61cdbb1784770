port-route-12: the partition laid out again for the stray-marker frame count
============================================================================

The partition from synthesis of the RTL of commit 13b0df8, in which a frame
counts once whatever stray TOH markers it holds, with the clock tree stage
of commit 3d1e1b2, which moves clock buffers that stand far from their
sinks among them (``make port-place NUM_CORES=12``, then ``make
port-handoff port-gds NUM_CORES=8 ROUTE_CORES=10``, 22:36 to 02:31 for the
final database, the detailed route beside bench and CI dry runs; the final
stage and its swap session again at commit 8ab9b65, 03:24 to 03:36). No routed
database of earlier RTL was left on the machine, which was replaced since
runs/port-route-11, so this is a new layout run rather than an ECO.

.. image:: img/port-route-12.png
   :width: 600

Grey: macros. Blue: cells. Green: pins.

Netlist
-------

53,401 synthesized cells and 14,735.6 um2 in the flow's synthesis report,
against 53,491 and 14,748.6 um2 for the RTL of commit 90f7d73
(runs/port-route-10).

Clock tree
----------

``clock_moves.tcl``, now run by the clock tree stage right after the tree
is built, moved three buffers (from ``cts.log``)::

    Clock buffer clkbuf_6_27_0_clk_gated: 11 sinks, centre 50.7 um away, moved from (73.09, 96.69) to (101.29, 74.21) um
    Clock buffer clkbuf_6_26_0_clk_gated: 14 sinks, centre 68.3 um away, moved from (75.11, 94.66) to (104.96, 56.22) um
    Clock buffer clkbuf_4_6_0_clk_gated: 4 sinks, centre 43.2 um away, moved from (75.11, 97.36) to (88.05, 67.11) um
    Clock buffers moved: 3

They are the same buffers as in runs/port-route-10 and -11 (there
``clkbuf_6_29_0`` was a fourth, 57.7 um away; here it stands within 40 um).

Flow
----

==============================  ===========  ===========  ==========================
stage                           setup WNS    hold WNS     note
==============================  ===========  ===========  ==========================
placement                       -78.7 ps     -12.6 ps     TNS -928.0 ps, 49%
clock tree                      +9.1 ps      +9.9 ps      1,964 hold buffers, 50%
global route, after repair      -15.9 ps     +10.9 ps     19 hold buffers, 51%
grepair, after repair           -7.8 ps      -30.6 ps     setup repair only, 51%
routed, extracted               -56.8 ps     -22.3 ps     0 markers, 1 h 37 min
ECO, extracted                  +5.3 ps      +4.9 ps      77 setup and 63 hold
                                                          swaps in place, 17 hold
                                                          buffers, 34 nets routed
                                                          again
final stage                     +5.3 ps      +4.9 ps      its own extraction, 51%
swaps on re-read constraints    +5.3 ps      +4.8 ps      3 hold swaps in place
==============================  ===========  ===========  ==========================

Setup is at WC and hold at BC. Detailed routing went 26,033 -> 5,865 ->
4,714 -> 325 -> 19 -> 2 -> 1 -> 0 markers (peak 27.8 GB at ten threads).
The grepair stage's setup repair left hold at -30.6 ps on scan links
inside ``u_engine/g_slot[0]`` (a launch clocked at 215 ps, a capture at
298 ps at BC, through one hold buffer). The ECO stage's threshold swaps
left hold at -14.4 ps, its 17 hold buffers closed it, and its bounded
route of the 33 touched nets stopped once on a pin without access point
(DRT-1231 at ``u_counters/fetched_word[172]``'s scan enable), whose net
then lost its wires too, and went 116 -> 62 -> 62 -> 0 markers (the stage
took 60 min). The last row comes from commit 8ab9b65, whose swap session
reads the constraints again on the extracted wires: there the budgets'
reference register arrives 9.4 ps earlier at BC than in the constraints
that the stages read before any wire is known, hold reads -0.1 ps at BC
before the swaps (``scan_in[4]``), and three hold swaps in place follow.
The GDS was written from that database (110.2 MB).

Sign-off
--------

A first whole run with ``--record`` on the final stage without the swap
session (``signoff run signoff/tcm_port.toml --record -j 6``, signoff 1.6d,
from 02:37) was stopped after 2,195 s, once its verdict could only be a
fail: slack failed on hold at FF, -0.000123 ns from ``scan_in[4]`` to
``u_lane/u_ais_flags/active_flags[25][2]$_SDFFCE_PN0P_/SI`` (1 of 16,182
endpoints, in func and in shift), the cause of commit 8ab9b65. Until then
lock, placement, size, structure, design, grid, lvs, equiv, crossings,
electrical (13 of 13), parasitics, corners, exceptions, constrained, clocks
(10 of 10, the port skew among them), sdc, coverage and bench (14 of 14)
had passed; gatesim, mutants, routing, drc, ir, power, macros and rtl had
not ended.

The whole run with ``--record`` on the final database with its swaps
(``signoff run signoff/tcm_port.toml --record -j 8``, signoff 1.6d, 03:36 to
05:11, 95 min beside ECO 1's clean-up route): SIGNOFF FAIL, 27 checks pass
and gatesim fails; not applicable: frozen, antenna, rebuilt, levels,
faults, record. Among those that pass: slack 36 of 36 (setup +5.3 ps at SS,
hold +4.8 ps at FF, now on ``scan_in[4]``), clocks 10 of 10 (port skew 17.1
ps against 47.05 ps), electrical 13 of 13, routing, DRC, LVS, equiv, IR,
power (100.65 mW at TT), bench 14 of 14, coverage and mutants (survivors 15,
29, 97, 99, 102 and 108, the ones that doc/checks.rst lists). Its failing
lines::

    FAIL  gatesim      21 of 22 items passed, 5402 s
      fail final/test=frames: fails from seed1, seed2, seed3, ones: no verdict
        after 20 minutes

The ``frames`` run then held the two stray-marker parts as well (260
frames on three ports each), and on the final netlist it did not end within
the sign-off's time-out; on the synthesized netlist it passed. Those two
parts as runs of their own (``strays`` and ``two_strays``, about 60 s each
on RTL, leaving 40 s to ``frames``) made 13 bench runs, which the design
check's limit of 12 refuses (a CI dry run of commit 0ebbf01), so that
change was reverted and no fix is made yet.

Figures written to ``runs/signoff.csv`` (runs/port-route-10's stand in that
file at commit 95b39b7)::

    synth_cells=53389 die_area_um2=33042 core_area_um2=32246
    cell_area_um2=8226.5 wire_length_um=5.4891e+05 power_mw=100.65
    period_ns=0.941 setup_slack_ns=0.005309 hold_slack_ns=0.004799
    timed_endpoints=32756

What is open
------------

- gatesim: the ``frames`` run within the time-out on the final netlist,
  within the limit of 12 bench runs (a ``signoff/pending`` row).
- The eco revision: ECO 1 on this partition (``make port-eco NUM_CORES=4``,
  from 03:36) added 136 cells and moved none (ECO COUNT PASS), its clean-up
  route went 959 -> 117 -> 73 -> 0 markers in one session, and its finish
  stage read setup +5.2 ps at WC and hold +5.8 ps at BC. ECO 2's patch adds
  17 cells and removes 2 (proven by ABC's ``cec``); its clean-up route was
  stopped before its first pass ended, to leave the machine to the landing
  checks, so the eco revision is neither laid out nor signed off on the
  present RTL.
- The top has not been laid out with this partition's views.
