port-eco-1: ECO 1 (incoming-AIS transparency) on the routed partition
=====================================================================

``make port-eco1`` on the final database of ``port-route-7``, with the flow
of commits b3c36d8 to c217095 (``flow/tcm_port/eco.mk``). Logs are in
``build/eco_phys/eco1/logs``, the router's sessions in
``build/eco_phys/eco1/reports``. The layout is that of ``port-route-6``
with 136 cells added in the spare room (``img/port-route-6.png``).

Patch and placement
-------------------

The patched tree synthesizes as the base does. ``eco_cones.py`` finds 96
changed sinks, the 64 bits of ``u_b3/compensation_write_data`` and the IEC
bits of the eight lanes' ``u_lane/s5_out``, and keeps the old logic of each
with one AND or OR gate and a shared condition, 11 cells for each byte of
compensation and 6 for each lane::

    8 sinks on one condition of 6 nets, 11 new cells (copies would take 94)
    4 sinks on one condition of 5 nets, 6 new cells (copies would take 48)
    Round 1: the patched database computes the new netlist at every sink (ABC cec)
    Cells added: 136, removed: 0, nets reused: 0, nets touched: 274

Placement took out 3,516 filler and decap cells around the new cells,
legalized the new ones (13.4 um the farthest) and filled again with 3,451.
No cell of the start moved.

Route
-----

Each round holds every untouched net and routes the rest in a router
session of its own, at eight threads and about 13 GB:

=====  ===========  ======================================  =======
round  nets routed  markers after each pass                 held
=====  ===========  ======================================  =======
1      669          2,813, 732, 513, 90, 25 ... 2           667
2      24           587, 222, 122, 42, 31 ... 10            23
3      13           185, 23, 3, 0
=====  ===========  ======================================  =======

Round 1 routes the 274 changed nets and 395 held nets freed over the new
cells' pins. Nets routed clean are held from the next round on, and each
round frees the held nets at its markers. The route took 1 h 50 min beside
the top's detailed route.

Three earlier forms of the stage failed, each recorded in the commit that
replaced it. The router session dropped the wires of all 54,266 held nets
(now detached and attached again by id), rounds of five passes brought
more markers each time (25, 121, 189), and rounds that routed every changed
net again undid the previous round's work (2 markers, then 10).

Result
------

``scripts/eco_count.py`` against ``port-route-7``::

    added       136  (limit 200)
    moved         0  (limit 400)
    removed       0
    resized       0
    ECO COUNT PASS

The flow's own timing on the ECO's extraction, against the base:

===================  =============  ========
quantity             port-route-7   ECO 1
===================  =============  ========
setup, WC            +16.3 ps       +3.1 ps
hold, BC             +3.4 ps        +0.6 ps
setup through new    none           +3.1 ps
hold through new     none           +83.7 ps
design area          16,506 um2     16,518 um2
===================  =============  ========

The worst setup path runs through one of the new compensation gates.

Sign-off
--------

The whole run (``signoff/tcm_port.eco1.toml``) was killed by the machine's
memory limit while four other jobs ran. Before that, lock, placement, size,
grid, structure, design, frozen, equiv, lvs, parasitics, electrical, slack
(36 of 36) and corners passed. A second run of the remaining checks except
drc, mutants and coverage passed crossings, exceptions, constrained, clocks,
sdc, bench (15 of 15), power (100.8 mW), macros, ir, gatesim (24 of 24) and
rtl, and failed routing::

    fail rules/Corner_Spacing/M2: 147 ... clknet_leaf_106_clk_gated and u_engine/net6995 at 96.291 61.083 um
    fail rules/Corner_Spacing/M3: 160 ... clknet_6_10_0_clk_gated and u_lane/u_ais_flags/_00700_ at 97.911 7.047 um
    fail rules/Corner_Spacing/M4: 4
    fail rules/Lef58EolKeepOut/M5: 6 ... lane_ctx_rdata[2] and parity_update_data[50]

All 319 lie in the region of the new cells, between a routed net and a held
one. The router took the held nets' copied shapes as special wiring, against
which it does not check corner spacing, so its own count was 0. The route
stage must check these rules against the held nets too, or hand them back
as plain wiring for its last passes. drc, mutants and coverage were not run.

Clean-up (``flow/tcm_port/eco_clean.py``)
-----------------------------------------

A fresh check of the router's rules on ``routed.odb`` (``drt::check_drc``
over the whole partition, 6.5 minutes and 37.7 GB at eight threads) found
all 319 of sign-off's markers among 1,256 of its own, 824 of which name
one net only (sign-off's routing check leaves out the bare check's false
markers at its tiles' edges). The clean-up stage
that follows the route was tried in three forms on the same
``routed.odb``, each at eight threads:

=====================================  ==========================================
form                                   result
=====================================  ==========================================
nets within 0.3 um of the changed      12,925 plain nets; 3,201 markers at 60%
wiring plain, the rest held            of the first pass; stopped at DRT-1231 on
                                       ``u_regs/reg_rdata[26]$_SDFFE_PP0P_/SE``
the same within 0.06 um                7,652 plain nets; 3,205 markers at 70% of
                                       the first pass, DRT-1231 at the same pin
                                       in each of three sessions; stopped
every net plain, one session of 40     DRT-1231 at the same pin after 15
passes                                 minutes; with that pin's net
                                       (``net7180``) routed again: 160 markers
                                       after the first pass (18 min), 105, 124
                                       and 93 after the next three (18, 1.4 and
                                       1.2 min), then 93 through two passes
                                       over large tiles of 23 min each; stopped
=====================================  ==========================================

Of the 93 markers that the last form left, 74 are metal spacing, and many
of them name clock nets (``clknet_0_clk``, ``delaynet_*_core_clk``) against
the rails near the die's edge, nets that the ECO did not change and among
which the start's sign-off found no marker. The stage now ends each session
after four passes, counts a marker only if one of its nets differs from the
start database, and routes the signal nets of the counted markers again as
new nets in the next session, at most five sessions. Its run on
``routed.odb`` (commit 448a7be, eight threads, 26 GB at most):

=======  =====================================  ============================
session  router's markers after each pass       counted, routed again
=======  =====================================  ============================
1        stopped at DRT-1231 after 15 min       ``net7180`` routed again
2        160, 105, 124, 93 (41 min)             38 on changed nets, 55 among
                                                nets as they were; 28 nets
3        678, 81, 59, 56 (37 min)               1 on a changed net, a V5 cut
                                                spacing marker on
                                                ``parity_update_data[43]``
                                                alone; 55 among nets as they
                                                were
4        75, 55, 55, 55 (39 min)                none on changed nets; 55
                                                among nets as they were
=======  =====================================  ============================

The stage ended after the fourth session with no marker on a changed net
and no net without a wire; it changed 29 nets, and 674 nets differ from the
start in all (2 h 23 min from the first session). The first two passes of
each session go over the whole partition (about 18 minutes each) however
few nets it routes; that fixed cost, not the markers, sets the stage's time.

The final stage and the count on ``clean.odb``::

    added       136  (limit 200)
    moved         0  (limit 400)
    ECO COUNT PASS
    Nets breaking antenna rules: 0
    Worst max slack at WC: 2.4 ps     (+3.1 ps on routed.odb)
    Worst min slack at BC: 0.8 ps     (+0.6 ps on routed.odb)

The 55 markers among unchanged nets are the router's own and stand for
sign-off's routing check to judge. ``routed.odb`` is the route stage's output above (flow of
commits b3c36d8 to c217095); commit 448a7be moved part of that stage's code
into ``eco_wires.py`` without a change of function, and the stage was not
run again.

Whole sign-off of the cleaned layout
------------------------------------

``signoff run signoff/tcm_port.eco1.toml --record`` at four jobs on commit
ee6e970 (72 minutes, mutants the longest): SIGNOFF FAIL, 28 checks pass and
routing fails. The figures are in ``signoff.csv`` under ``tcm_port.eco1``::

    fail rules/Lef58EolKeepOut/M3: 6 ... net7203 and u_engine/slot_capture[906] at 118.548 60.903 um
    fail rules/Lef58SpacingEndOfLine/M3: 2 ... u_b3/net9304 and u_lane/_0931_ at 105.237 29.079 um

All four nets have the same wires as in ``port-route-7``, and no cell within
3 um of the first place changed. The start's own sign-off did not report
them: its routing check splits the die into strips and tiles that depend on
the layout, and on ``port-route-7`` one tile size saw a marker on
``net7203`` at 114.64 um that the others did not, which the check then left
out. Here all three tile sizes saw both places. The clean-up's last session
had all 8 among its 55 markers on unchanged nets, and the other 47 each name
a rail or a clock net with a non-default rule. The clean-up stage now counts
a marker when none of its nets is a rail or has a non-default rule, changed
or not (commit c58290d), which on this ``clean.odb`` selects exactly these
8. ECO 1's layout has not been cleaned again with it, so the routing miss
stands in the list of open items. The same two places lie in
``port-route-7`` as routed, where the base sign-off passed.

==================================  ====================  =====================
figure                              port-route-7          ECO 1, cleaned
==================================  ====================  =====================
setup, func SS                      +16.3 ps              +2.4 ps
hold, func FF                       +3.3 ps               +0.9 ps
setup, shift SS                     +511.4 ps             +511.0 ps
port skew, func SS                  13.9 ps               14.1 ps
slew, worst pin at SS               under 0.32 ns         0.305 ns
power at TT                         100.8 mW              100.8 mW
IR drop, VDD and VSS                0.39%                 0.33% and 0.39%
DRC deck, LVS                       0 markers, clean      0 markers, clean
gate-level runs                     22 of 22              24 of 24
bench                               11 of 11              12 of 12
mutants, all and control            27 of 30, 16 of 20    27 of 30, 16 of 20
coverage, lines and branches        99.4%, 99.5%          99.4%, 99.5%
routing check                       0 markers             8 markers at 2 places
==================================  ====================  =====================

