top-route-5: straight crossings clear of the M7 straps, four routing passes
==========================================================================

The top of ``top-route-4`` from its placement (the same ``place.odb``), with
one change that counts: each net that crosses a partition keeps a straight
M7 guide one gcell wide, in the nearest column that no M7 strap comes within
two tracks of and that carries fewer than six crossings over that partition,
and jogs from its own column to that one in the via stacks just outside the
partition (``crossings.tcl``). The partition views are the hand-off of
``port-route-4``. The clock tree and global route ran at eight threads, the
detailed route at six with a bound of four passes (``TOP_ROUTE_PASSES=4``),
then the ECO stage as a pass-through (``TOP_ECO=0``), the final stage and
the GDS; logs are in ``build/top/logs``.

.. image:: img/top-route-5.png
   :width: 200

Grey: partitions and macros. Blue: cells. Red: the router's 45 markers, each
grown by 0.3 um.

===========================================  ===============  ===============
stage                                        setup WNS (SS)   hold WNS
===========================================  ===============  ===============
clock tree, placement estimates              -19.6 ps         -8.0 ps
global route, its estimates                  -224.4 ps        -79.0 ps
routed and extracted (``final.tcl``)         -225.3 ps        -53.3 ps (FF)
===========================================  ===============  ===============

The clock tree stage repeated the figures of ``top-route-4`` exactly. Two
other changes were tried there and taken back. A fanout limit of 24 in the
clock-tree stage's repair, meant for the core reset synchronizer's 352
loads, took that stage to -52.0 ps and 1,019 hold buffers with hold left
unrepaired (RSZ-0064): its new buffers lengthened the paths into the trace
macros, while the reset's chain of BUFx24, which the placement stage's
repair had built, stayed. Hold repair in the global-route stage, on the
router's estimates with incremental routing, spent over 20 minutes in its
first iteration on 1,097 endpoints and was stopped.

Global route: 690 guides on 689 nets moved to M7, in 446 columns, six in the
busiest. The router still counts the crossings as overflow over the
partitions (180,355 in all, 11,957 in the tiles of its report, against 12,071
before), which is its own false
capacity; elsewhere 44 in 35 tiles (45 in 40 before), none over the trace
macros.

Detailed route, 2 h 12 min at six threads, 17.8 GB at its peak:

===========  =======  =======  =======  =======
pass         1        2        3        4
===========  =======  =======  =======  =======
top-route-5  7,334    1,519    1,406    45
top-route-4  16,262   not run
===========  =======  =======  =======  =======

None of the 45 is over a partition; all lie in the trace region, 16 of them
at the west edge of the logic column at y 300 to 350 um and the rest
between y 400 and 450 um::

    Viol/Layer     M2   V2   M3   V3   M4
    eolKeepOut     18    0    0    0    3
    Metal Spacing   2    0    8    0    0
    Short           4    1    5    0    1
    EOL             2    0    0    0    0
    CutSpcTbl       0    0    0    1    0

The bound stopped the router after its fourth pass; without it, the
remaining markers would have had more passes.

On the extracted routed database: setup at SS -225.3 ps, TNS -36,712 ps, on
the same path as before (the core reset synchronizer's output through the
chain of four BUFx24 into ``u_trace/u_channel3/compare_read``); hold at FF
-53.3 ps into the trace macro ``u_trace_q3_k0`` (``addr_in``, ``ce_in``).
Design area 168,865 um2 (87% of the die, macros and partitions included).
Neither timing figure can move without the clock tree and the reset fanout
being dealt with: the top's own registers are clocked from 516 to 676 ps at
SS on ``top-route-4``'s final layout, the reset synchronizer at 652 ps,
late in that range.

Whole sign-off of this top (``signoff run signoff/tcm_top.toml -D
partition=block --record``, with the hand-off views of ``port-route-4``;
figures in ``runs/signoff.csv``): SIGNOFF OPEN, 19 checks pass. DRC now
passes (no deck marker outside the 18 rules that stock blocks break too,
against 1,015 on ``top-route-4``), and so does the gate-level simulation
(22 of 22 runs, after commit 8bc961a). The router's markers leave 11 rule
items open in the routing check (36 before) and 9 shorts in LVS (395
before). Setup at SS -225.3 ps, at TT -26.2 ps; hold at SS -23.0 ps
(``u_port2/dfc_down`` into ``u_defect``), at FF -53.3 ps; the shift mode
meets setup (+114.6 ps at SS). Open besides: clocks (alarm port skew 67.4
ps at SS), electrical (slew on 493 pins at SS, 544 unbuffered lane ports),
parasitics (the same 544 lane nets with no wire), IR drop (3.67% on VDD),
equiv and rtl (``u_port2/scan_in``) and levels. The first run of it failed
only on the pending row of drc, which had nothing left to fail; the row was
removed and the run repeated.

Flat timing on the final layouts of ``port-route-4`` and this top (``make
check-flat-timing check-flat-clocks``): func SS setup -73.3 ps (-107.5 on
``top-route-4``), hold -112.7 ps; func FF hold -111.7 ps; shift SS setup
-1.1 ps. The partitions' registers are clocked 34.6 to 91.5 ps after the
top's on average at SS, and hold misses at their ``reg_*`` and ``dfc_*``
pins follow from that.
