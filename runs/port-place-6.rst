port-place-6: test controls off the setup paths
===============================================

The flow of ``port-place-5`` with ``scan_en`` and ``test_mode`` given an
input delay of 0 ps (the whole cycle) at both levels, from a clean build on
the same RTL (52,181 cells, 7,555 scan flops).

.. image:: img/port-place-6.png
   :width: 600

The place stage and the checks::

    Moved 584 SLVT cells with at least 200 ps of slack to LVT
    tns max -30.17
    wns max -16.17
    worst slack min -12.53
    Design area 15511 um^2 48% utilization.
    Threshold SL   11243 cells  22.1%
    [INFO PSM-0040] All shapes on net VDD are connected.
    chains [945, 944, 945, 944, 944, 945, 944, 944], 7555 scan flops
    check-floorplan: PASS

     worst ps endpoints  start unit -> end unit
        -16.2        11  u_engine/u_trace_fifo -> u_engine/g_slot[1].u_slot
          0.9         3  u_engine/u_trace_fifo -> u_engine
         23.9         6  u_engine -> u_engine
         26.6         9  u_engine -> u_engine/g_slot[1].u_slot

The ``scan_en`` paths are gone, and what is left is the engine's own. The
worst path leaves a register of ``u_engine/u_trace_fifo`` (131 ps to its
output with 10 fF), passes the FIFO's read multiplexer, the TC compare of
``u_engine/g_third[1].u_tc`` (six levels, 206 ps), four levels of the
engine's merge, and an AO21x1 that drives 10 fF toward the page slot (89 ps),
into ``u_engine/g_slot[1].u_slot/halves[1][247]``. It misses by 16 ps. The
place stage repairs slew and capacitance only, so sizing would likely close
it, but a register between the trace response and the TC compare closes it
for good. No setup repair runs before the tree.

A global route with the clock nets left out finds no overflow at all
(29.0% of the tracks used, 36.8% on M2 and 36.7% on M3). The sign-off tool's
early run passes on this database with the partition's port budgets listed
in its configuration.

=====================  =============  ============
                       port-place-5   port-place-6
=====================  =============  ============
WNS (ps)               -17.1          -16.2
TNS (ps)               -177.3         -30.2
hold (ps)              -12.3          -12.5
routing overflow       not run        0
total, clean build     11.9 min       12.9 min
=====================  =============  ============

Not run here: the clock tree, hold repair, routing, and timing with
propagated clocks or extracted parasitics.
