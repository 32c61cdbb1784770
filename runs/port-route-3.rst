port-route-3: routed and extracted, 91 ps short on the engine's page slots
==========================================================================

Detailed routing of the ``port-route-2`` database, with the rows filled
first, took 2 h 55 min at six threads and 22 to 26 GB. The first pass left
28,780 violations, the next ones 6,819, 5,617 and 574, and from the fourth
pass on the count stayed at 3 until the router's last pass. The final stage
then wrote ``6_final.odb``, the DEF and the SPEF, and the GDS was streamed
with every via in it.

.. image:: img/port-route-3.png
   :width: 600

The three markers are M4 spacing at the read data pins of the counter
macros, where ``u_counters/macro_rdata[0]``, ``[64]`` and ``[128]`` pass the
corner of a configuration macro::

    violation type: Metal Spacing
        srcs: net:u_counters/macro_rdata\[64\] inst:u_engine/u_config1/u_macro
        bbox = (130.2480, 105.6480) - (130.2720, 105.6960) on Layer M4

Extraction took setup from -4.9 ps at global route to -91.5 ps, with 209
endpoints behind, nearly all of them page-slot registers of the engine::

    tns max -12798.74
    wns max -91.49
    worst slack min 3.60
    Threshold SL   12345 cells  22.5%

The worst path starts at ``u_engine/walk_kind[1]``, whose output goes
through a buffer tree to every page slot, and ends in
``u_engine/g_slot[2].u_slot/halves[1][35]``. Its last net has 214 ps of
slew, and the capture flop is clocked 62 ps before the launch flop. The
flow ran no repair on extracted parasitics. The cure that we see is in the
RTL: a registered copy of ``walk_kind`` and ``stage_pos`` for each page
slot, and a register between the trace response and the TC compare. The
three markers need the router to reach those pins from the east, away from
the configuration macro, or a wider keep-out at that corner.

========================  ============  ============
                          port-route-2  port-route-3
========================  ============  ============
WNS at SS (ps)            -4.9          -91.5
TNS at SS (ps)            -4.9          -12,799
hold at SS (ps)           +19.4         +19.7
hold at FF (ps)           +5.4          +3.6
overflow                  0             0
router markers            not run       3 (M4)
area (um2)                15,937 (49%)  15,937 (49%)
========================  ============  ============

The figures are the flow's own, at SS and FF in mode ``func`` with the
extracted SPEF. Shift mode, IR drop, DRC by the deck and the sign-off's
timing are not in this record.
