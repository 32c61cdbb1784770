port-place-3: virtual placer buffering
======================================

A clean run in its own build folder, to time the flow, with the placer's
timing-driven buffering made virtual (``-keep_resize_below_overflow 0``) to
save time. The netlist had 52,386 cells after the accumulator bank went to 24
entries. Two things broke::

    [INFO RSZ-0034] Found 490 slew violations.
    [INFO RSZ-0038] Inserted 2656 buffers in 491 nets.
    wns max -1073.34
    tns max -3656019.00
    [WARNING PSM-0039] Unconnected instance u_engine/g_slot\[0\].u_slot/_08695_/VDD at location (70.794um, 104.490um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Timing. Without the placer's buffer trees, the place stage's slew repair met
the wide engine enables (fanouts of hundreds) with ``load_slew`` buffers in
series: the worst path passes 30 of them, each 30 to 45 ps, from
``u_lane/lane_ctx_claim[1]`` into ``u_engine/g_slot[1].u_slot``. The kept
buffering is a tree. Fix: keep the placer's buffering, in one timing-driven
round at 30% overflow instead of two, which also saves one round of its time.

Supply. The stack of a counter macro (16.72 um wide) over a configuration
macro (8.36 um) leaves a pocket east of the configuration macro. Its top row
ended 1.08 um below the counter macro, and the core's M5 straps, cut with the
same 1.08 um halo, ended 0.08 um above that row's rail, too short for the via.
The earlier outlines (148.2 um high) happened to put the rail lower. Fix: the
power grid cuts its straps 0.54 um from the macros, half the row halo. The
check in the place stage found it, which is what it is for.

The run took 21 minutes, synthesis 3 of them, the global stage 10, with other
flows loading the machine.
