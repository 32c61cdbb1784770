port-eco-4: ECO 2 on port-eco-3, the eco revision of the present partition
==========================================================================

ECO 2 (sticky loss of TC multiframe) on ECO 1's layout of ``port-eco-3``,
with the ECO scripts of commit bec74e2 (``make port-eco NUM_CORES=4``; the
clean-up router at eight threads), routed by the clean-up stage from its
placement as on ``port-eco-2``, then the threshold swap stage.

.. image:: img/port-eco-4.png
   :width: 600

Grey: macros. Blue: cells. Red: ECO 2's new cells. Green: pins.

Patch and route
---------------

The patch adds 17 cells and removes two of ``u_regs`` (``_1334_`` and
``_1339_``, whose logic its new cone replaces), touching 46 nets; the
patched database computes the new netlist at every sink (ABC ``cec``).
The same ECO on the release layout added 59 cells and removed four. The
clean-up stage took two sessions (43 min): the first counted 3 markers
(``delaynet_10_core_clk`` and ``net6721`` routed again), the second none,
with 15 markers at rails or clock nets as they were at the start and 68
nets differing from it.

================================  ==========  ===========
flow figure                       as routed   after swaps
================================  ==========  ===========
worst setup at WC                 -162.7 ps   +9.2 ps
worst hold at BC                  +4.4 ps     +4.4 ps
setup through the new cells, WC   -162.7 ps   not read
================================  ==========  ===========

The swap stage made 67 setup swaps and 1 hold swap in place.
``scripts/eco_count.py`` against ``port-eco-3``::

    added        17  (limit 200)
    moved         0  (limit 400)
    removed       2
    resized      57
    ECO COUNT PASS

Sign-off
--------

Whole sign-off with ``--record`` (``signoff run signoff/tcm_port.eco.toml
--record -j 8``, signoff 1.6d, 29 min 32 s beside the top's detailed
route): SIGNOFF FAIL, 28 checks pass (slack 36 of 36, frozen 7 of 7,
routing, DRC, LVS, equiv, IR, gatesim 24 of 24, bench 15 of 15, coverage,
mutants, goals 6 of 6 among them), electrical fails on one pin in both
modes at SS: ``u_engine/place5828/A`` at 0.3213 ns against 0.32 ns, the
pin that ``port-route-9`` met after its driver ``u_engine/wire13848``
went to SLVT. That driver and the net's wires are the same in both
layouts (their DEF entries are equal), so the 1.3 ps come from what the
ECOs changed around the net; that was not read further. The pending row
``tcm_port.eco:electrical`` was written while the run was going. Figures
written to ``runs/signoff.csv``::

    synth_cells=53382 cell_area_um2=8353.2 wire_length_um=5.6013e+05
    power_mw=101.84 setup_slack_ns=0.009211 hold_slack_ns=0.004407
    timed_endpoints=32734
