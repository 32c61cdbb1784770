port-place-5: slow corner alone before the place stage
======================================================

``port-place-4`` took 16.5 minutes. The global stage, timing-driven, spent
its time in the placer's repair, which timed both corners although placement
looks at setup only. All stages before the place stage now read the slow
corner alone, and only the place stage, which reports hold, reads both. The
stitching also cut its stripes by element rather than by flop until here, so
a synchronizer counted as one flop; it now counts flops.

A first try from the same scan database gave the global stage in 3.6 minutes
instead of 6.8, and the place stage after it +23.8 ps of worst setup slack
against +16.3. The clean run below used a newer netlist (52,181 cells, 7,555
scan flops), so its slack is not comparable with ``port-place-4``::

    Moved 581 SLVT cells with at least 200 ps of slack to LVT
    tns max -177.28
    wns max -17.12
    worst slack min -12.31
    Design area 15514 um^2 48% utilization.
    Threshold SL   11246 cells  22.1%

     worst ps endpoints  start unit -> end unit
        -17.1        12  u_engine -> u_engine/g_slot[1].u_slot
         -6.4        33  port -> u_lane
         -6.3        54  port -> u_b3
         -1.4         9  u_engine/u_trace_fifo -> u_engine/g_slot[1].u_slot
          0.8        83  port -> u_lane/u_ais_flags

The worst path starts at ``u_engine/walk_kind[4]`` and spends 290 ps in three
buffers that spread one select over the page slot of third 1 (fanouts 28, 12
and 40, up to 41 fF), then the TC logic of third 0 and the engine's merge
into ``u_engine/g_slot[1].u_slot/halves[1][381]``. As in ``port-place-4``
(``stage_pos``), a control of the walk that fans out to a whole page slot
costs a third of the cycle. A register copy of ``walk_kind`` and
``stage_pos`` beside each page slot would remove it.

All the ``port`` paths start at ``scan_en``: 400 ps of input delay, then
three buffer levels to 7,555 scan enables, 450 ps. Sign-off holds
``scan_en`` in both modes, so this path is the flow's own. The next run gives
the test controls the whole cycle.

=====================  ============  ============
                       port-place-4  port-place-5
=====================  ============  ============
synthesis (min)        3.2           3.0
floorplan to scan      2.5           1.3
global stage           6.8           4.0
place stage            3.9           3.6
total, clean build     16.5          11.9
=====================  ============  ============
