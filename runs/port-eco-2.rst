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

No routed layout of ECO 2 exists yet, so it has no count, sign-off or
hand-off set.
