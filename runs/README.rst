Runs
====

Each row is a run that decided something. Slack is at the slow corner (WC)
with 5% derates and the 30 ps setup uncertainty, and hold is the worst of
both corners with 8 ps of uncertainty. Placement rows have ideal clocks,
the others propagated clocks on the stage's parasitics (placement or global
route estimates, or the extracted SPEF where the stage says so). Overflow is
the global router's, with the clock nets left out at placement. DRC is the
detailed router's marker count, and n/r marks a run that did not route.
Area is the design area (cells, taps and macros) and its share of the core.
The top-route-2 slack is a global-route estimate, and (1)
marks overflow outside the partitions only, where the router's own count over
the partitions is its false capacity there (top-route-1). At port-eco-1, (1)
marks markers on nets that the ECO changed; the router leaves 55 among
unchanged nets there.

==============  =================  ========  ==========  =========  ========  ======  ============  ========================================
run             stage              WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC     area (um2)    decided
==============  =================  ========  ==========  =========  ========  ======  ============  ========================================
port-place-1_   placement          +3.4      0           -12.4      not run   n/r     15,667 (48%)  SLVT at 25.5%: move SLVT to LVT
port-place-2_   placement          -9.8      -24.9       -12.6      not run   n/r     15,657 (47%)  placer's buffering takes 7.5 minutes
port-place-3_   placement          -1073     -3,656,019  -12.6      not run   n/r     15,660 (49%)  keep the placer's buffer trees, cut
                                                                                                    straps closer to the macros
port-place-4_   placement          +16.3     0           -12.4      1 tile    n/r     15,537 (48%)  both fixes hold, 16.5 minutes
port-place-5_   placement          -17.1     -177.3      -12.3      not run   n/r     15,514 (48%)  slow corner alone before the place stage
port-place-6_   placement          -16.2     -30.2       -12.5      0         n/r     15,511 (48%)  test controls get the whole cycle
port-cts-1_     clock tree         -161.0    -161.0      +9.9       not run   n/r     15,907 (49%)  wake logic beside the gate, SLVT gate
                                                                                                    and tree
port-cts-2_     clock tree         -47.4     -47.4       +9.9       not run   n/r     15,888 (49%)  wake pins' port buffers to their pins
port-cts-3_     clock tree         +5.1      0           +9.9       not run   n/r     15,887 (49%)  taken on to routing
port-route-1_   global route       not read  not read    not read   9 tiles   n/r     not read      15% layer reserve
port-route-2_   global route       -4.9      -4.9        +5.4       0         n/r     15,937 (49%)  on to detailed routing
port-route-3_   routed, extracted  -91.5     -12,799     +3.6       0         3 (M4)  15,937 (49%)  page-slot paths need RTL register copies
port-route-4_   routed, extracted  -31.5     -759        -4.1       0         3 (M4)  15,888 (49%)  page-slot registers; ECO route stopped
port-route-5_   ECO, extracted     -12.6     -42.5       +3.9       0         1,091   15,896 (49%)  ECO router stuck at 1,091; ECO kept off
port-route-6_   routed, extracted  -61.9     -422        -1.1       0         0       16,506 (51%)  slew met, routed clean in 1 h 36 min
port-route-7_   ECO, extracted     +16.3     0           +3.3       0         0       16,506 (51%)  threshold swaps in place: SIGNOFF PASS
port-place-7_   placement          -103.7    -2,422.9    -12.2      not run   n/r     15,629 (48%)  fixed RTL: TC frame arithmetic too deep
port-route-8_   ECO, extracted     +5.9      0           +4.4       0         0       16,706 (52%)  frame ranges as compares of the number;
                                                                                                    laid out again, flow timing met
port-route-9_   ECO, extracted     +5.9      0           +4.4       0         0       16,706 (52%)  slew driver swapped in place:
                                                                                                    SIGNOFF PASS
port-route-10_  ECO, extracted     +6.4      0           +2.2       0         0       16,666 (52%)  frame count fix laid out; sign-off
                                                                                                    fails port skew (54.6 ps at SS)
port-route-11_  ECO, extracted     +14.7     0           +5.9       0         0       16,668 (52%)  one-marker fix and far clock buffers
                                                                                                    moved by ECO, 15 hold buffers
port-route-12_  ECO, extracted     +5.3      0           +4.8       0         0       16,592 (51%)  any-marker fix laid out, clock buffers
                                                                                                    moved at the clock tree stage; sign-off
                                                                                                    fails gatesim (frames run time-out)
port-route-13_  ECO, extracted     +7.8      0           +4.7       0         0       16,633 (52%)  content row count laid out; first ECO
                                                                                                    stage stopped on 35 markers (tree nets'
                                                                                                    rules read back); second routed clean
port-eco-1_     ECO 1, extracted   +2.4      0           +0.8       not run   0 (1)   16,518 (51%)  136 cells added, none moved, held-net
                                                                                                    route, then clean-up with every net plain
port-eco-2_     ECO 2, extracted   -55.3     not read    +0.8       not run   0 (1)   16,523 (51%)  59 cells added, 4 removed, none moved;
                                                                                                    clean-up alone; new cone misses setup
port-eco-2_     ECO 2 swaps        +8.9      0           +0.8       not run   0 (1)   16,523 (51%)  44 threshold swaps in place: SIGNOFF
                                                                                                    PASS
port-eco-3_     ECO 1, extracted   +5.6      0           +4.4       not run   0 (1)   not read      held-net route diverged (110 markers):
                                                                                                    clean-up from placement, 22 min, 136 added
port-eco-4_     ECO 2 swaps        +9.2      0           +4.4       not run   0 (1)   not read      17 added, 2 removed, 57 swapped: one
                                                                                                    slew pin 1.3 ps over in sign-off
top_global_     placement          -1,014.5  -380,059    not run    not run   n/r     not read      top logic held to the trace region
top_place_      placement          +0.9      0           -0.6       182,511   n/r     171.6k (86%)  cells moved off blocks, region removed
top-route-1_    global route       not read  not read    not read   182,073   n/r     171.6k (86%)  crossings moved to M7 in the guides
top-cts-1_      clock tree         -122.4    -881.4      -30.0      not run   n/r     168.9k (87%)  alarm flops in the trace region
top-route-2_    detailed route     -247.0    -69,125     -96.5      183,175   15,517  168.9k (87%)  stopped in pass 2, channels crowded
top-route-3_    detailed route     not read  not read    not read   183,175   15,517  168.9k (87%)  markers read: M7 columns, channels, clusters
top-route-4_    clock tree         -19.6     -60.2       -8.0       180,430   n/r     168.9k (87%)  routed views, 10.8 um channels; route killed
top-route-5_    detailed route     -225.3    -36,712     -53.3      180,355   45      168.9k (87%)  straight M7 crossings off the straps
top-route-6_    detailed route     -231.4    -24,982     -47.5      93 (1)    0       169.4k (84%)  strips, reset copies, own clock trunk
top-route-7_    ECO, extracted     0.0       0           +4.3       45 (1)    0       169.6k (84%)  repair at global route, far branches
top-route-8_    ECO, extracted     -10.2     -68.5       -4.2       49 (1)    0       169.7k (84%)  design slew limit: flat setup halved,
                                                                                                    26 partition pins still over it
top-route-9_    ECO, extracted     -204.2    -578.5      -1.8       36 (1)    0       169.7k (84%)  far clock branches in the strips: hold
                                                                                                    TNS a quarter; strip M3 runs on alarms
top-route-10_   global route       -232.2    -5,279      -31.0      364 (1)   26,028  170.0k (84%)  long nets split at global route: guides
                                                                                                    into partitions, route stopped; reverted
top-route-11_   ECO, extracted     -381.2    -1,475      -1.6       not run   0       169.8k (84%)  repeaters along routed wires, top's tap
                                                                                                    a stage later: lane hold -2.2 ps; a net
                                                                                                    the route stretched misses setup
top-route-12_   detailed route     not read  not read    not read   84 (1)    19      not read      guides jog on M2 into u_port1 on 5 nets;
                                                                                                    stopped, crossings must move the jogs
top-route-12_   detailed route     not read  not read    not read   84 (1)    0       not read      jogs moved to the edge strip: routed
                                                                                                    clean in 1 h 02 min at seven threads
==============  =================  ========  ==========  =========  ========  ======  ============  ========================================

.. _port-place-1: port-place-1.rst
.. _port-place-2: port-place-2.rst
.. _port-place-3: port-place-3.rst
.. _port-place-4: port-place-4.rst
.. _port-place-5: port-place-5.rst
.. _port-place-6: port-place-6.rst
.. _port-cts-1: port-cts-1.rst
.. _port-cts-2: port-cts-2.rst
.. _port-cts-3: port-cts-3.rst
.. _port-route-1: port-route-1.rst
.. _port-route-2: port-route-2.rst
.. _port-route-3: port-route-3.rst
.. _port-route-4: port-route-4.rst
.. _port-route-5: port-route-5.rst
.. _port-route-6: port-route-6.rst
.. _port-route-7: port-route-7.rst
.. _port-place-7: port-route-8.rst
.. _port-route-8: port-route-8.rst
.. _port-route-9: port-route-9.rst
.. _port-route-10: port-route-10.rst
.. _port-route-11: port-route-11.rst
.. _port-route-12: port-route-12.rst
.. _port-route-13: port-route-13.rst
.. _port-eco-1: port-eco-1.rst
.. _port-eco-2: port-eco-2.rst
.. _port-eco-3: port-eco-3.rst
.. _port-eco-4: port-eco-4.rst
.. _top_global: top_global.rst
.. _top_place: top_place.rst
.. _top-route-1: top-route-1.rst
.. _top-cts-1: top-cts-1.rst
.. _top-route-2: top-route-2.rst
.. _top-route-3: top-route-3.rst
.. _top-route-4: top-route-4.rst
.. _top-route-5: top-route-5.rst
.. _top-route-6: top-route-6.rst
.. _top-route-7: top-route-7.rst
.. _top-route-8: top-route-8.rst
.. _top-route-9: top-route-9.rst
.. _top-route-10: top-route-10.rst
.. _top-route-11: top-route-11.rst
.. _top-route-12: top-route-12.rst
