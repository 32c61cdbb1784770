port-route-9: the ECO stage again on port-route-8's routed database, with slew swaps
===================================================================================

The ECO stage of commit 1cbe32c on the routed database of ``port-route-8``
(RTL of commit c8ca038, every stage before the ECO unchanged and not run
again), then the final stage, the GDS and the hand-off views (``make
port-handoff port-gds NUM_CORES=8 ROUTE_CORES=10``, 28 min for the ECO
stage, 6 min for the rest).

.. image:: img/port-route-9.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. The router left no marker.

Cause and fix
-------------

The whole sign-off of ``port-route-8`` failed its electrical check on one
pin, ``u_engine/place5828/A`` at 0.3218 ns against 0.32 ns at SS. Its net
(``u_engine/net13845``) is a two-pin net of 34.0 fF of wire and 1.2 fF of
pin, from ``u_engine/wire13848`` (``BUFx16f_ASAP7_75t_L``) at (76, 46) um
to the ``BUFx6f`` at (128, 91) um, which feeds the ``wd_in[21]`` inputs of
two configuration macros. The stage's ``repair_design`` runs on the routed
database without estimated parasitics (``EST-0027``, wire load models), so
it found the violation and changed nothing. The driver is already the
largest buffer, and the load's slew is set by the wire.

``swap_slew_drivers`` (``flow/vt_swaps.tcl``) now swaps the driver of each
net with a load over its limit one flavour faster, in place, and keeps the
swap only if hold through the driver keeps 6 ps. The stage calls it after
its threshold swaps and again on its final extraction. Here it swapped
``wire13848`` to ``BUFx16f_ASAP7_75t_SL`` after the threshold swaps, and no
pin was over its limit after that or on the final extraction. Hold through
the swapped cell at BC is +100 ps (the macro's write data).

Result
------

Everything else repeats ``port-route-8``'s ECO stage: 490 threshold swaps
in place, 34 hold buffers, 823 cells new, resized or moved, 631 nets routed
again (985 -> 244 -> 192 -> 12 -> 3 -> 3 -> 0 markers), and on the final
extraction:

==========================  =========
flow figure                 value
==========================  =========
worst setup at WC           +5.9 ps
worst hold at BC            +4.4 ps
pins over the slew limit    0
design area                 16,706 um2 (52%)
==========================  =========

Sign-off
--------

Whole sign-off with ``--record`` (``signoff run signoff/tcm_port.toml
--record -j 8``, signoff 1.6d, 29 min 16 s beside the top's placement and
ECO 1's route): SIGNOFF PASS, 28 checks pass; not applicable: frozen,
antenna, rebuilt, levels, faults, record. Among them electrical (13 of 13
items), slack (36 of 36), routing, DRC, LVS, equiv, IR, gatesim 22 of 22,
bench 14 of 14, coverage and mutants (survivors 15, 29, 96, 98, 101 and
107, the ones that doc/checks.rst lists). Figures written to
``runs/signoff.csv`` (equal to ``port-route-8``'s, which the swap does not
change)::

    synth_cells=53180 die_area_um2=33042 cell_area_um2=8339.8
    wire_length_um=5.5818e+05 power_mw=101.8 period_ns=0.941
    setup_slack_ns=0.005884 hold_slack_ns=0.004361 timed_endpoints=32726

What is open
------------

- The top has not been laid out with this partition's views, and the eco
  revision has not been laid out on it (ECO 1 and ECO 2 are scripted on
  the routed base; their ``[frozen]`` exceptions name cells of the release
  netlist).
