port-eco-2: ECO 2 (sticky loss of TC multiframe) on ECO 1's layout
===================================================================

``make port-eco`` on the final database of ``port-eco-1``. Logs are in
``build/eco_phys/eco/logs``, the router's sessions in
``build/eco_phys/eco/reports``, and the stopped held-net routes in
``build/eco_phys/eco/logs/held_route``.

Patch and placement
-------------------

``eco_cones.py`` finds three changed sinks, the two new registers
``u_engine/ltc_lost`` and ``u_regs/ltc_lost`` and the STATUS read
``u_regs/reg_rdata[4]``, and copies each one's cone. Its fourth round
proves the patched database against the new netlist at every sink::

    reg:u_engine/ltc_lost/D: copy of its cone, 37 new cells
    reg:u_regs/ltc_lost/D: copy of its cone, 5 new cells
    reg:u_regs/reg_rdata\[4\]/D: copy of its cone, 15 new cells
    Round 4: the patched database computes the new netlist at every sink (ABC cec)
    Cells added: 59, removed: 4, nets reused: 63, nets touched: 143

The new cells lie in the engine (5), its three TC units (11 each) and the
register port (19). The two new flops are scan flops on the nearest leaf of
their own clock tree (``clknet_leaf_30_clk_gated`` and
``clknet_leaf_35_clk_gated``), each put into the scan chain of the flop
before it. Placement took out 10,139 filler and decap cells, legalized the
59 new cells (12.3 um the farthest) and moved no cell of the start.

Route
-----

The held-net route of ECO 1 (``eco_route.py``, untouched nets held as
special wiring) did not converge here, in two forms:

=========================  ===============================================  ==========================
form                       markers after each pass                          result
=========================  ===============================================  ==========================
40 passes a round          3,893, 979, 607, 244, 186 ... 92 after twelve    stopped; passes 13 to 16
                           (35 min), then 87, 86, 86, 85                    took 6 to 7 min each
12 passes a round          round 1 as above, 87 at its end (36 M2 shorts,   stopped in round 2
                           the rest end-of-line and spacing); round 2 with
                           241 held nets freed: 3,773, 1,131, 896, 451 ...
                           264 after nine
=========================  ===============================================  ==========================

The new cells stand among wires of held nets, which the router cannot move,
so the shorts at their pins stay, and each round that frees the held nets
around them routes more nets than it settles. ECO 2 is therefore routed by
the clean-up stage alone (``eco_clean.py``, commit 5baa4d0), from its
placed database, with every net plain from the first pass.

Clean-up from the placement
---------------------------

The clean-up stage with the counting rule of commit c58290d (a marker
counts when one of its nets differs from the start, or when none of its
nets is a rail or has a non-default rule), sessions of four passes, eight
threads, about 26 GB at its peak:

=======  =======================================  ========================================
session  router's markers after each pass         counted, routed again
=======  =======================================  ========================================
1        1,238, 206, then DRT-1231 at             ``net9035`` routed again
         ``u_engine/ring[3][43]/SI`` (43 min)
2        1,217, 200, 126, 95, 89 (43 min)         42 counted, among them the 8 end-of-line
                                                  markers that ECO 1's layout carries from
                                                  port-route-7; 56 nets
3        843, 84, 59, 53, 53 (34 min)             6 counted, 8 nets
4        279, 58, 54, 48, 48 (33 min)             1 counted, ``u_engine/net6745``
5        133, 56, 60, 60, 47 (50 min)             none
=======  =======================================  ========================================

The 47 markers left each name a rail or a clock net with a non-default
rule, all wired as in the start. The stage ended with every net routed and
172 nets changed from ECO 1's layout, 3 h 23 min from its first session.
Five sessions is the stage's limit, so ECO 2 met it with none to spare.

Result
------

``scripts/eco_count.py`` against ECO 1's final database::

    added        59  (limit 200)
    moved         0  (limit 400)
    removed       4
    resized       0
    filler, decap and tap cells: 10139 taken out, 10125 placed
    ECO COUNT PASS

The final stage reads no antenna break. The flow's own timing on the
extraction:

===================  =============  ========
quantity             ECO 1          ECO 2
===================  =============  ========
setup, WC            +2.4 ps        -55.3 ps
hold, BC             +0.8 ps        +0.8 ps
setup through new    +3.1 ps        -55.3 ps
hold through new     +83.7 ps       +16.9 ps
design area          16,518 um2     16,523 um2
===================  =============  ========

The setup miss is ECO 2's own logic. The loss pulse ORs the three TC units'
losses, and the copied cone keeps the synthesized gates, so the path from
``u_engine/slot_half[0]`` runs through the page slot, the third TC unit and
eight new cells in series (six of them RVT x1 cells, 351 ps together) into
``u_engine/eco2_ltc_lost``. The new cells lie where their cones' cells are,
across the partition's three thirds (``img/port-eco-2.png``, new cells in
red), and ``eco2_55`` (AND4x1) drives a 13.8 fF wire with a 157 ps slew.
The ECO stages place and route the synthesized cone and repair no timing,
which was enough for ECO 1.

Threshold swaps
---------------

A swap stage after the final stage (``eco_swaps.tcl``, commit a9c2bb1, ECO
2 only) runs the base partition's swap procedure (``vt_swaps.tcl``,
``swap_thresholds 5 6``) on the final database with its extraction, and
writes the database and DEF again. A swap keeps every wire, so the
extraction still holds::

    Setup repaired by 43 threshold swaps in place
    Hold repaired by 1 threshold swaps in place
    Worst max slack at WC after the swaps: 8.9 ps
    Worst min slack at BC after the swaps: 0.8 ps

The count then reads 59 added, 0 moved, 4 removed and 38 resized (ECO COUNT
PASS), and the GDS is streamed again.

======================  ================  ================
quantity                before the swaps  after the swaps
======================  ================  ================
setup, WC               -55.3 ps          +8.9 ps
hold, BC                +0.8 ps           +0.8 ps
hold, WC                +24.6 ps          +24.6 ps
cells resized           0                 38
======================  ================  ================

Sign-off
--------

The whole sign-off of ``signoff/tcm_port.eco.toml`` first failed design (13
bench runs, at most 12, with a run ``ltc_sticky`` that the bench does not
have) and frozen (the four removed cells of ``u_regs`` unlisted); both were
configuration faults, fixed in commit ac47f59. The second whole run
(commit ac47f59, five jobs, 68 minutes) was made on the layout before the
swap stage: SIGNOFF OPEN, 28 checks pass and slack is open on its pending
row::

    fail setup/func/SS: -0.055252 ns (at least 0), u_engine/slot_half[0]$_DFF_P_/QN
         to u_engine/eco2_ltc_lost$_SDFF_PP0_/D; 3 of 16128 endpoints miss

==================================  ====================  =====================
figure                              ECO 1, cleaned        ECO 2, before swaps
==================================  ====================  =====================
setup, func SS                      +2.4 ps               -55.3 ps (3 ends)
hold, func FF                       +0.9 ps               +1.0 ps
setup, shift SS                     +511.0 ps             +510.3 ps
port skew, func SS                  14.1 ps               13.9 ps
routing check                       8 markers             0 markers
DRC deck, LVS                       0 markers, clean      0 markers, clean
gate-level runs                     24 of 24              24 of 24
bench                               12 of 12              12 of 12
mutants, all and control            27 of 30, 16 of 20    27 of 30, 16 of 20
coverage, lines and branches        99.4%, 99.5%          99.4%, 99.5%
IR drop, VDD and VSS                0.33%, 0.39%          0.33%, 0.39%
power at TT                         100.8 mW              100.8 mW
==================================  ====================  =====================

The routing check passes: the clean-up routed the 8 markers that ECO 1
carries from port-route-7 again. The figures were not recorded in
``signoff.csv``, since the swap stage changes the layout they describe.

The whole sign-off of the swapped layout (``signoff run
signoff/tcm_port.eco.toml -j 5 --record``, commit 8cf08e8 with the open
item of the setup miss taken out, 46 minutes) gives SIGNOFF PASS, 29
checks, and its figures are in ``signoff.csv`` as ``tcm_port.eco``. A first
start of the same run, with the open item still listed, failed slack on it
alone ("nothing fails under the pending row") and was stopped after six
minutes. The frozen check counts no change of ports, pins, pin order,
outline, clock tree or placement against ECO 1's final database beyond
the listed exceptions.

==================================  ====================  =====================
figure                              ECO 2, before swaps   ECO 2, swapped
==================================  ====================  =====================
verdict                             SIGNOFF OPEN          SIGNOFF PASS
setup, func SS                      -55.3 ps (3 ends)     +8.9 ps
setup, func TT and FF               not read              +137.4 ps, +188.6 ps
hold, func FF                       +1.0 ps               +1.0 ps
hold, func SS and TT                not read              +23.4 ps, +11.1 ps
setup, shift SS                     +510.3 ps             +510.3 ps
port skew, func SS                  13.9 ps               13.9 ps
clock slew, TT                      not read              41.2 ps (limit 60)
routing check                       0 markers             0 markers
DRC deck, LVS                       0 markers, clean      0 markers, clean
gate-level runs                     24 of 24              24 of 24
bench                               12 of 12              12 of 12
mutants, all and control            27 of 30, 16 of 20    27 of 30, 16 of 20
coverage, lines and branches        99.4%, 99.5%          99.4%, 99.5%
IR drop, VDD and VSS                0.33%, 0.39%          0.33%, 0.39%
power at TT                         100.8 mW              100.8 mW
cell area                           not read              8,157.1 um2
==================================  ====================  =====================

The worst setup path at SS now runs from the third context macro's read
data into the B3 unit's compensation write data
(``u_engine/u_context2/u_macro/rd_out[77]`` to
``u_b3/compensation_write_data[35]``), as in the base partition, and the
worst hold at FF is the scan input of the AIS flags, as in ECO 1.

``signoff run signoff/tcm_port.eco.toml --release`` on the same layout
(commit 5df8cee, beside the eco top's whole run) gives SIGNOFF PASS, 30
checks, the record check comparing its figures with ``signoff.csv``.

