top_place: the top placed, legal and on time, and its global route
==================================================================

The place stage on the converged global placement of ``top_global``. The
partition views come from the partition's ``place.odb`` of 12:06, which is
224.53 x 150.39 um.

.. image:: img/top_place.png
   :width: 200

Grey: partitions and macros. Blue: cells. Green: pins. Red: overflowed
routing tiles.

Slew repair puts 3,079 buffers on 619 nets, mostly on the 256 write data
nets to all twelve macros and on the register buses to all four partitions.
Many of them land over a partition or a macro, where no row is, and the
first legalization failed::

    [INFO RSZ-0038] Inserted 3631 buffers in 727 nets.
    Total Placement Failures:       3123

With a displacement of 100 um the legalizer ran for over 20 minutes without
finishing. Two causes: the nearest row can be 75 um away, and the legalizer
kept every cell outside the region's group out of the region, so every repair
buffer in the trace region had to leave it. The fix moves each cell that
stands over a block to the nearest edge of that block beyond its halo, and
removes the region once global placement is done. The stage then repairs
setup, legalizes again and moves SLVT cells with slack back to LVT::

    Cells moved off blocks: 3768
    Total Placement Failures:          0
    [INFO RSZ-0094] Found 420 endpoints with setup violations.
    Moved 1619 SLVT cells with at least 200 ps of slack to LVT
    tns max 0.00
    wns max 0.00
    worst slack max 0.90
    worst slack min -0.59
    Own cells: 17575
    Threshold SL    3515 cells  20.0%

================================  ===============  ================
place stage                       first            fixed
================================  ===============  ================
legalization failures             3,123            0
setup WNS / TNS at SS (ps)        not reached      +0.9 / 0
hold WNS, ideal clocks (ps)       not reached      -0.6
SLVT share                        29.2%            20.0%
stage time                        over 30 min      8 min with global
================================  ===============  ================

The worst paths all start at ``u_trace/ring_capture_word`` or a channel's
``line_read`` and select one word of the twelve macros' read data into
``ring_rdata`` or ``ring_line`` (+0.9 to +3.0 ps). ``make check-top-floorplan``
passes on this database.

Global route (``make top-congestion``, clock nets left out, 20 rounds)::

    M3             1067541        489732           45.87%             0 /  4 / 160856
    M5             1087099        198222           18.23%             0 /  2 / 20698
    M6             1095944        152000           13.87%             2 /  0 / 526
    M7             1066260         31292            2.93%             0 /  0 /  0
    Total          6023883       1233708           20.48%             6 /  8 / 182511

No tile over a trace macro overflows, in either direction, so M6 over the
macro array is clear, and nothing in the trace region overflows at all. 211
horizontal tiles overflow in the channels and the south margin, most of them
where the repeaters of ``u_port0``'s nets crowd channel 01. Every vertical
overflow lies over a partition, on M3 and M5, which the abstract blocks:
``net17079`` runs from a repeater in channel 01 to the ``alm`` port buffer in
the south margin, and the router puts all 156 um of it on M3 across
``u_port0``, with a capacity of 0, instead of on M7. Timing on these routes
reads -570 ps WNS and -74,535 ps TNS, from the M3 detours.

Open: the nets that cross a partition must go to M7 in the global route
(layer assignment, or a router setting for them) before the overflow and the
routed timing mean anything, and channel 01 needs room for its repeaters.
Not checked: hold repair, the clock tree, the static drop at the bumps.
