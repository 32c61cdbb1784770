top-route-4: the top on the routed partition's views, 10.8 um channels
======================================================================

The top rebuilt from its floorplan with the changes of ``runs/top-route-3``:
macro channels of 10.8 um (logic column 67.5 um), one free site on either
side of every cell in placement, and each M7 crossing guide and the via
stacks at its ends three gcells wider on either side. The partition views
were the hand-off of the routed partition of ``runs/port-route-3``, whose
outline and pins the fixed outline keeps for ``runs/port-route-4``. The
stages ran one by one from a run-time script at four threads; logs are in
``build/top/logs``.

Die 222.10 x 878.85 um; 17,526 own cells, SLVT 20.0%; design area
168,865 um2 (87% of the die, macros and partitions included).

===========================================  ===============  ===============
stage                                        setup WNS (SS)   hold WNS
===========================================  ===============  ===============
placement, ideal clocks                      +0.9 ps          -41.4 ps
clock tree, placement estimates              -19.6 ps         -8.0 ps
global route, its estimates                  -254.5 ps        -79.0 ps
===========================================  ===============  ===============

On the routed partition's views, whose clock insertion is 345 to 374 ps at SS
against 443 to 491 ps in the clock-tree views used before, the tree no
longer puts the partitions' registers ahead of the top's, and the
``ing<q>_valid`` paths into the partitions' clock gates (-122.4 ps in
``runs/top-cts-1``) are off the list of misses at the clock-tree stage. The
worst paths after the tree end at trace macro inputs (``ce_in``,
``addr_in``). The top's own clock tree still spans 278 to 698 ps at SS on
placement estimates, trace macros included.

Global route: 688 nets cross a partition and 689 guides were moved to M7.
The router's own figures still count the crossings as overflow over the
partitions (180,430 in all, 159,732 of it on M3); outside the partitions 40
tiles overflow, none over the trace macros. Its timing estimates (-254.5 ps,
on ``scan_out[1]`` and the alarm outputs) route those nets on M3 around the
partitions and do not describe the layout.

The first detailed route (six threads, no bound on passes) was stopped at
70% of its first pass, to run it again with a bound of one pass
(``TOP_ROUTE_PASSES=1``), since a whole route would not end in the session.
The two runs count alike: 902, 3,062, 3,729, 4,750, 6,819, 8,052 and 9,929
markers at each tenth of the die up to 70%, and 10,069 at 80%, against 969,
2,935, 5,153 (40%), 7,283 (50%) and 10,464 (80%) for the previous floorplan.
The wider guides and channels took only about 4% off. The bounded run was
then killed by the kernel at 80% when memory ran out (16.2 GB for the router
beside the partition's sign-off run and hand-off views), and was started
once more at eight threads, which took 39 minutes and 17.3 GB for the pass.

.. image:: img/top-route-4.png
   :width: 200

Grey: partitions and macros. Blue: cells. Red: the router's markers, each
grown by 0.3 um.

After its one pass the router left 16,262 markers (15,517 on the earlier
floorplan)::

    Viol/Layer   M2     M3     M4    M5    M6     V6     M7
    Short        540    261    85    170   2,032  270    1,051
    eolKeepOut   3,003  313    157   49    375    0      2,040
    CutSpcTbl    0      0      0     0     0      1,492  0

    trace region  7,075 (9,718 before)    u_port1  6,764 (3,757 before)
    u_port2       1,468 (1,317 before)    u_port0    790   (693 before)

The wider channels and the padding took a quarter off the trace region's
markers, which still gather at the macro pin edges beside the logic column
and in the dense clusters of cells there. Over the partitions the wider
guides made it worse. The markers there stand in a few straight columns
over the whole height of a partition, and those columns lie on the grid's
M7 straps (one every 10.8 um from x = 2.0 um), where the straps drop V6
arrays onto the partition's M6 supply pins every 4.32 um. Given room to
move, the router jogs sideways over the partition, where only M6 could carry
the jog, and stops beside the straps' via arrays. The crossing guides need
to be kept straight and clear of the strap columns instead, with the jogs
made outside the partitions.

The final database (``TOP_ECO=0``, the routed database unchanged), its DEF,
netlist and SPEF, and the GDS were made from this route; the first final
stage stopped on a ``report_worst_slack`` option that it does not take, and
the stage now reports each corner's worst slack as the partition's does.

On the extracted routed database (``final.tcl``, with the router's markers
still in it): setup at SS -224.6 ps, TNS -32,958 ps, worst on
``u_trace/u_channel3/compare_read[1]``, whose path starts at the core reset
synchronizer and fans out across the trace region; hold -48.4 ps at FF into
the trace macro ``u_trace_q3_k0`` (``addr_in``, ``ce_in``); hold at SS
+21.0 ps. No ECO ran on it.

Whole sign-off of this top (``signoff run signoff/tcm_top.toml -D
partition=block --record``, with the hand-off views of ``runs/port-route-4``;
figures in ``runs/signoff.csv``): SIGNOFF FAIL, 11 checks pass (lock,
placement, size, structure, grid, crossings, macros, bench, coverage,
mutants, goals). Six failed only because their pending rows, written before
the top was routed, had nothing left to fail (antenna, power, corners, sdc,
constrained, exceptions), and one on the design check (``tcm_port`` in the
RTL but not among the macros of ``designs/tcm_top.json``). The partition is
now listed there, and the design check passes with it at both levels and
in both of the top's partition modes (``--only design``). Open, each now with its row in
``signoff/pending``: routing (16,262 markers), drc (1,015 deck markers in 17
rules), lvs (395 shorts), parasitics (544 lane nets with no wire), slack
(setup SS -224.6 ps, hold FF -48.4 ps), clocks (alarm port skew 71.0 ps at
SS), electrical (slew on 480 pins), ir (3.67% on VDD against 2.5%), gatesim
(an assertion of the partition's RTL at the first edge in every run), equiv
and rtl (``u_port2/scan_in`` joined to the top's chains), and levels. Power
at TT 476.5 mW, almost all of it in the macros' views.

