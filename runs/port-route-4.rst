port-route-4: the page-slot registers, routed and extracted, 31.5 ps short
=========================================================================

The partition rebuilt from synthesis after the engine change of commit
2c2f472 (each page slot's step enable and half select registered), with the
outline fixed at the first routed partition's core, a 30 ps setup margin in
the global-route repair, and eight threads for every stage and for detailed
routing (``make port-droute NUM_CORES=8 ROUTE_CORES=8``, then ``PORT_ECO=0
make port-final port-gds port-handoff``). Logs are in ``build/port/logs``.

.. image:: img/port-route-4.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. Red: the router's three markers,
grown by 1 um so that they show.

=============================  ============  ============  =================
stage                          setup WNS     hold WNS      note
=============================  ============  ============  =================
synthesis                      not timed     not timed     52,002 cells
placement (ideal clocks, SS)   +15.1 ps      -12.6 ps      -16.2 in port-place-6
clock tree (placement est.)    +6.1 ps       +9.9 ps       48% area
global route (its estimates)   -35.0 ps      +7.7 ps       no overflow
routed, extracted, SS          -31.5 ps      +24.2 ps      TNS -759 ps
routed, extracted, FF          +146.2 ps     -4.1 ps
=============================  ============  ============  =================

The page-slot paths of ``port-route-3`` (-91.5 ps from ``walk_kind``) are
gone: the worst paths now start at the slot's registered half select or at
the context SRAM's read data, and 51 endpoints miss by up to 31.5 ps::

    Startpoint: u_engine/u_context2/u_macro
    Endpoint: u_engine/g_slot[0].u_slot/halves[0][126]$_DFFE_PP_   -31.5 ps
    Startpoint: u_engine/slot_half[0]$_DFF_P_
    Endpoint: u_engine/g_slot[0].u_slot/halves[1][41]$_DFFE_PP_    -30.5 ps

At global route the worst path was the ``ing_valid`` pin into the clock
gate's enable (-35.0 ps), through two OR gates; after extraction it is no
longer among the worst. Hold misses by 4.1 ps at FF into a context SRAM
input and by up to 1.1 ps on three ``egr_data`` outputs.

Detailed routing took 2 h 21 min at eight threads and 27.5 GB at its peak:
28,640 violations after the first pass, 6,932, 5,206 and 91 after the next
three, and the same three M4 markers as in ``port-route-3`` from then on, at
the read data pins of the counter macros where they meet the corner of the
configuration macro above them. Area 15,888 um2 (49%), SLVT 22.7% of the
cells.

The new ECO stage (``eco.tcl``) extracted the routed database and repaired it
on those parasitics: the ``ing_valid``, ``fsync`` and ``sec_tick`` pins were
moved into the enable's last OR gate (``wake_swap.tcl``), 57 slew, 59 setup
and 32 hold endpoints were repaired (the repair's own estimate: no miss
left), and 74 cells were added, resized or moved. Its detailed route of the
164 nets that changed then reported 0 markers for the first fifth of the
partition and 1,047,351 from a third on, while memory ran out beside the
top's detailed route, so it was stopped. The cause is not known yet. The
final database of this record is therefore the detailed route's own
(``PORT_ECO=0``), without the ECO.

The first final database of this run was written by the ECO stage after its
own extraction, and sign-off's LVS found six M2 shapes of the database
missing from the GDS (``gds/wires``, at 80.934 11.457 um and five more
places). Extraction drops the router's patches, which ``final.tcl`` already
avoids by writing first. The stage now writes its pass-through database
before any extraction, and the final database, GDS and hand-off views were
made again. The same loss is the first suspect for the ECO router's million
markers: every untouched net had lost its patches when the router started.

Sign-off (``signoff run signoff/tcm_port.toml``, whole) on the first of
those databases, stopped after LVS: setup func SS -31.5 ps on 50 of 16,124
endpoints, hold FF -4.1 ps on 2, slew over 0.32 ns on 159 pins at SS; lock,
placement, size, structure, design, grid, equivalence, crossings, parasitics
and corners passed. The whole run of the final database is recorded in
``runs/signoff.csv``.

Next: extract the routed database in a session of its own before the ECO
repairs it, so that no patch is lost, and try the ECO again; keep the counter
macros' read pins clear of the configuration macros' corners.
