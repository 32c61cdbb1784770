top-route-3: where the first detailed pass of the top leaves its markers
=========================================================================

The first pass of ``top-route-2`` was run again on the same global route
database (``build/top/grt.odb`` of ``top-cts-1``), six threads, with the
router writing its markers at the end of the pass. It took 71 minutes and
18.2 GB at its peak and left the same 15,517 violations as before, so the
run repeats exactly.

.. image:: img/top-route-3.png
   :width: 200

Grey: partitions and macros. Blue: cells. Red: the router's markers, each
grown by 0.3 um so that it shows.

By place (centre of each marker; the partitions by their outline)::

    trace region   9,718     u_port1   3,757     u_port2   1,317
    u_port0          693     channel between u_port0 and u_port1   17
    south margin      14     channel between u_port2 and u_port3    1

Over the partitions the markers stand in straight columns along the whole
height of a partition, on M6, V6 and M7: 733 M6 shorts between a net and the
partition's obstruction, 571 V6 cut spacing, 591 M7 end-of-line keep-out and
429 M7 shorts with the grid's straps over ``u_port1`` alone. For example::

    violation type: Short
        srcs: inst:u_port1 net:clknet_1_0_2_clk
        bbox = (1.6530, 159.5520) - ... on Layer M6

The global route's gcells are 0.57 um wide, about nine M7 tracks, and each
crossing's guide was moved to M7 in its own gcell column. The grid's M7
straps, 0.544 um wide, one every 5.4 um, fill some of those columns, so a
crossing confined to one has no M7 track left and the router dips into M6
under the partition's obstruction. The counts of crossings do not explain
it: over every 10 um of ``u_port1``'s width there are 7 to 28 M7 guides,
against about 150 tracks.

In the trace region the markers are net-to-net M2 and M3 shorts, spacing and
end-of-line keep-outs (8,146 of them between nets, 87 with a cell). They
gather in the two 4.97 um macro channels, along the pin edges of the macros
beside the logic column, and in two dense clusters of cells in the logic
column (the red blots in the picture), most of them at y 400 to 430 um,
just above the gap between the first and second macro rows::

    x 30-40, y 400-410   395      x 140-150, y 420-430   356
    x 30-40, y 410-420   314      x 90-100,  y 420-430   294

Changes for the next run of the top: every M7 crossing guide and the via
stacks at its ends span three gcells more on each side (``grt.tcl``), and
each macro channel is 10.8 um wide instead of 4.97 (``floorplan.tcl``), with
the logic column 67.5 um wide instead of 79.1. The dense clusters in the
logic column are not explained yet.
