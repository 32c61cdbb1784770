port-place-4: kept placer buffering, power grid halo
====================================================

The flow of ``port-place-3`` with both fixes: one timing-driven round of the
placer at 30% overflow whose buffer trees are kept, and core straps cut 0.54
um from the macros. Same netlist (52,386 cells), own build folder.

.. image:: img/port-place-4.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. Red: the one overflowed routing tile.

The place stage::

    [INFO RSZ-0034] Found 8 slew violations.
    Moved 1597 SLVT cells with at least 200 ps of slack to LVT
    tns max 0.00
    wns max 0.00
    worst slack max 16.26
    worst slack min -12.43
    Design area 15537 um^2 48% utilization.
    Threshold SL   11285 cells  22.1%
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

``make check-floorplan`` passes, and so does the sign-off tool's early run on
this database once its configuration lists the partition's port budgets
(``SIGNOFF PARTIAL``, with lock, placement, exceptions, constrained and sdc
passing).

Congestion. A global route of this placement with the clock nets left out
(``make port-congestion``) ends with one overflowed tile on M6, at the mouth
of the middle channel beside the second context macro::

    M2              640912        228468           35.65%             0 /  0 /  0
    M3              793604        292733           36.89%             0 /  0 /  0
    M6              518278        129289           24.95%             1 /  0 /  1
    Total          3227219        949514           29.42%             1 /  0 /  1

The picture shows why: the engine packs the middle channel and the middle of
the lane band, while the east end of the band is nearly empty. The outer
channels are used only near their mouths.

Worst paths by unit (setup at SS, endpoints within 50 ps)::

     worst ps endpoints  start unit -> end unit
         16.3         9  u_engine -> u_engine
         39.5         5  u_engine -> u_engine/g_slot[0].u_slot
         44.8         3  u_engine -> u_engine/g_slot[2].u_slot
         49.5         1  u_engine -> u_engine/g_slot[1].u_slot

The worst starts at the walk position ``u_engine/stage_pos[3]`` and spends
270 ps in three buffers that spread it over the page slot of third 0 (fanouts
of 10 to 21, 24 to 31 fF), then passes the TC logic of third 2 into
``u_engine/stage_asked[4]``. A copy of the position register for each page
slot would remove most of that.

Hold misses by 12.4 ps with ideal clocks, all at the write data of the
partial and compensation register files (58 ps needed: 50 ps of macro hold
and 8 ps uncertainty). Those get hold buffers after the tree.

====================  ============  ============
                      port-place-3  port-place-4
====================  ============  ============
WNS (ps)              -1073         +16.3
TNS (ps)              -3,656,019    0
hold (ps)             -12.6         -12.4
SLVT share            22.2%         22.1%
supply check          failed        passed
global stage (min)    10.2          6.8
====================  ============  ============

Time at 4 threads, with other flows on the machine: synthesis 3.2 minutes,
floorplan to scan 2.5, global placement 6.8, place stage 3.9, about 16.5 in
all, more than the 12 minutes aimed at. Not run here: the clock tree, routing,
timing with propagated clocks, and the power grid's drop.
