port-route-10: the partition laid out again for the frame count fix
===================================================================

The partition from synthesis of the RTL of commit 90f7d73, in which the
transmit frame number also counts a frame that arrives without an
``ing_sof`` on its first word (commit b00bf13), with the flow scripts and
constraints unchanged since runs/port-route-9 (``make port-handoff port-gds
NUM_CORES=8 ROUTE_CORES=10``, 19:46 to 22:45, 3 h 0 min, the detailed
route beside the bench and CI dry runs). No routed database of the earlier
RTL was left to patch, and the change touches the lane and the engine, so
this is a new layout run rather than an ECO.

.. image:: img/port-route-10.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. The router left no marker.

Netlist
-------

53,491 synthesized cells and 14,748.6 um2 (cells 6,699.3 um2, macros
8,216.2 um2), against 53,192 and 14,716.8 um2 for the RTL of commit 996effb
synthesized the same way. Most of the 31.8 um2 lie in units that the change
does not touch (``b3_accumulators`` +24.8 um2, ``lane_ais_flags`` +7.4 um2);
the lane's own change is about 2.7 um2. The netlist fills 46.28% of the
fixed core at the start. The floorplan check took 45% to 46.2% and failed
in a CI dry run of commit 90f7d73; it now takes 46% to the whole percent
(commit 69fa000), because the die limit of 33,100 um2 leaves 58 um2 above
the present die and 46.0% would need 179 um2 more core.

Flow
----

==============================  ===========  ===========  ==========================
stage                           setup WNS    hold WNS     note
==============================  ===========  ===========  ==========================
placement                       -117.2 ps    -12.2 ps     TNS -557.6 ps, 49%
clock tree                      +8.3 ps      +10.0 ps     2,126 hold buffers, 50%
global route, after repair      -185.1 ps    +11.7 ps     1,778 hold buffers, 51%
grepair, after repair           -31.5 ps     -12.0 ps     one endpoint below 0 at WC
routed, extracted               -76.9 ps     -10.9 ps     0 markers, 1 h 29 min
ECO, extracted                  +6.4 ps      +2.2 ps      102 setup, 147 hold and 1
                                                          slew threshold swaps in
                                                          place, no wire changed
final stage                     +1.3 ps      -6.4 ps      its own extraction
==============================  ===========  ===========  ==========================

Setup is at WC and hold at BC. Detailed routing went 26,960 -> 6,414 ->
4,784 -> 286 -> 17 -> 2 -> 2 -> 0 markers. The only negative setup
endpoint after the grepair stage is the configuration macro's address from
``u_engine/init_active``, through two hold buffers (one of 148 ps), which
the ECO stage's swaps closed. The final stage's own extraction reads hold
-6.4 ps at BC on ``egr_data[50]`` and its neighbours, against +2.2 ps in the
ECO stage; the sign-off below reads the layout on its own extraction.

Sign-off
--------

Whole sign-off with ``--record`` (``signoff run signoff/tcm_port.toml
--record -j 6``, signoff 1.6d, about 61 min beside ECO 1's clean-up and a
CI dry run): SIGNOFF FAIL, 27 checks pass and clocks fails; not applicable:
frozen, antenna, rebuilt, levels, faults, record. Among those that pass:
slack (36 of 36), electrical (13 of 13), routing, DRC, LVS, equiv, IR,
gatesim 22 of 22, bench 14 of 14, coverage and mutants (survivors 15, 29,
96, 98, 101 and 107, the ones that doc/checks.rst lists). Its lines::

    FAIL  clocks       7 of 10 items passed, 920 s
      fail port_skew/func/SS/core_clk: 0.054613 ns (at most 0.04705),
        u_engine/dfc_up[4]$_DFFE_PP_/CLK at 0.3649, mean 0.3102;
        20 of 340 port registers over
      (TT 0.053142 ns, FF 0.053561 ns, the same register)

Figures written to ``runs/signoff.csv`` (the tcm_port rows of
``port-route-9`` stand at commit 37d569d)::

    synth_cells=53479 die_area_um2=33042 core_area_um2=32246
    cell_area_um2=8300.5 wire_length_um=5.515e+05 power_mw=100.79
    period_ns=0.941 setup_slack_ns=0.006374 hold_slack_ns=0.002227
    timed_endpoints=32748

So the sign-off reads the ECO stage's figures (setup +6.4 ps, hold +2.2
ps), not the final stage's.

The clock path of ``u_engine/dfc_up[4]`` at WC on the final extraction
(``report_checks -format full_clock_expanded``): the leaf buffer
``clkbuf_leaf_500_clk_gated`` takes 89.0 ps from its parent's output, of
which about 60 ps is the wire from ``clkbuf_6_26_0_clk_gated`` (14 leaf
buffers on 40.9 fF) to its input; the register is clocked at 338 ps, where
``u_engine/dfc_up[0]``, on another branch, is clocked at 277 ps. At SS 185
sinks arrive later than 357 ps. The parent sits at (73.1, 94.5) um, and
all 14 of its leaf buffers lie between (94, 52) and (121, 61) um, 56 to 90
um away (read from the final database), so the whole branch hangs on long
wires and ``clkbuf_leaf_500_clk_gated`` is the farthest. Why the tree put
the parent there was not read.

A probe on the final database with placement estimates (clock wires on
M5's figure, WC): as placed, ``u_engine/dfc_up[4]`` is clocked at 380.6 ps
and ``u_engine/dfc_up[0]`` at 340.0 ps; with the parent moved to (104, 56)
um among its leaves, and nothing else changed, ``dfc_up[4]`` is clocked at
360.5 ps (the parent's input wire adds 21 ps, the leaf's input wire loses
42 ps). The probe did not legalize the cell or route anything, so it only
says that moving the parent takes about 20 ps off that branch. The trees of ``port-route-8`` and
``port-route-9`` passed this check with the same script.

What is open
------------

- The top has not been laid out with this partition's views, so the top is
  not timed or signed off on the present RTL.
- The partition's port skew (a ``signoff/pending`` row): no repair made.
  The next one is that parent moved among its leaves (a scripted ECO on
  the routed database, with its two nets routed again), or a step at the
  clock tree stage that keeps each buffer near the sinks it drives.
- The eco revision: ECO 1 on this partition (patch, placement: 0 cells
  moved, 281 nets to route again) was stopped in its clean-up route (977 ->
  151 markers after two passes), when the machine's memory ran short beside
  this sign-off and a CI dry run. ECO 2 was not run.
