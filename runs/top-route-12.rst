top-route-12: the top from synthesis with the views of port-route-9, routed clean with the guide fix
====================================================================================================

The top laid out again from synthesis of the present RTL with the
partition views of ``port-route-9`` (``make top-handoff top-gds
NUM_CORES=7 TOP_ROUTE_CORES=7``, scripts of commit 4225a55, then the
detailed route stage of commit eba4541). Every stage ran at seven threads,
beside ECO 1's route of the partition. The layout below is the global
route stage's database.

.. image:: img/top-route-12.png
   :width: 300

Grey: partitions and macros. Blue: cells. Green: pins.

Stages
------

======================  ===========  ===========  ==========================================
stage                   setup WNS    hold WNS     note
======================  ===========  ===========  ==========================================
clock tree              -24.4 ps     +13.8 ps     placement estimates
global route, first     -214.8 ps    +11.7 ps     route estimates, before the repair
global route, final     -281.3 ps    +12.4 ps     fresh route after the repair, TNS -2,028 ps;
                                                  367 guides on 362 nets moved to M7
detailed route          not timed    not timed    stopped after 28 passes, 19 markers
======================  ===========  ===========  ==========================================

The global router's overflow outside the partitions is 4 tiles horizontal
and 80 vertical; over the partitions 35 horizontal and 10,226 vertical,
the crossings that the stage moves to M7 (its false capacity there).

The first detailed route stopped at once with ``DRT-0218`` (guide not
connected to design, ``net14503``) and ``DRT-0229`` on M2. Five nets had
guide pieces that touched only where a guide lay over another two or more
layers away, or ended one gcell short of it. ``guide_stacks.tcl`` (commit
eba4541) joins such pieces with the layers between and short runs: 39
guides on those 5 nets, and the router then started. It went 8,032 ->
1,915 -> 1,520 -> 51 -> 25 -> 23 ... -> 19 markers in 28 passes (1 h 18
min), every marker on those five nets (``net14503``, ``net16783``,
``net17301``, ``net18648``, ``net19031``): shorts on M2 to M6 inside
``u_port1`` against its obstructions and the supply.

Cause
-----

All five nets run between the west edge strip (x below 4.32 um) and a pin
or a crossing, and the global router took each of them on M2 into
``u_port1``, 1 to 12 um inside its west edge: ``net14503`` from its driver
at (2.5, 224.1) um east on M2 at y = 217.2 um to x = 16.5 um, then down on
M3 over ``u_port1`` to ``u_port0``'s top edge. The router gives the
partitions no capacity on any layer, so a jog over one costs it no more
than one in the crowded strip. ``crossings.tcl`` moves vertical guides on
M3 and M5 over a partition to M7 and leaves horizontal ones where they
are, so these M2 jogs stayed inside ``u_port1``, where only M7 is free and
M7 runs vertically. A check of ``grt.odb`` for guides below M7 more than a
gcell inside a partition finds exactly these five nets. ``top-route-9``'s
global route had none.

The run was stopped in its 29th pass: the router cannot mend a guide that
asks for a wire inside a partition. The next fix is in the guides: a
horizontal jog into a partition from an edge strip goes with its vertical
into the strip, and a jog between two crossings of the same partition goes,
with both, into one M7 column. Until then the top cannot be routed with
these views. ECO 1 of the partition, which needs as much memory as the
detailed router, took the machine after the stop.

Route with the fix
------------------

``move_edge_jogs`` (commit 1520b27) moves every guide of such a net that
lies over a partition below M7 into the edge strip column outside the
nearer side edge and joins the guides that stay to it. On this global
route it moved 27 guides on the five nets, and the guide stacks then had
nothing to add. The detailed route stage of commit 1520b27 on the same
``grt.odb`` (seven threads, beside ECO 2's clean-up and the eco
partition's sign-off) went 7,784 -> 1,758 -> 1,289 -> 51 -> 4 -> 4 -> 0
markers in 1 h 02 min, 18.9 GB at its peak.

The stages after it (extraction, repeaters, ECO, final, GDS) had not run
to their end when this record was written; the routed top is not timed
here and not signed off.
