top-route-2: first detailed route of the top
============================================

The database is the third clock tree run of ``top-cts-1``: the partition
views written from the partition's clock-tree database (222.10 x 148.77 um,
the routed partition was not out yet), alarm flops in the trace region,
1,103 hold buffers, and the global route of ``top-route-1`` with 690 guides
on 688 nets moved to M7 over the partitions. The stages ran one by one from
``build/top/try/pipeline.sh``, with four threads, while the partition's own
detailed route held six. Logs are in ``build/top/logs``.

.. image:: img/top-cts-1.png
   :width: 200

Grey: partitions and macros. Blue: cells. Green: pins. Red: overflowed
global routing tiles outside the partitions.

The first pass of the detailed router took 96 minutes and 16.3 GB and left
15,517 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    153      0    102      0     38      0   1032      0
    EOL                  0    655      0    203      0     72      0     23      0      2      0    179
    Metal Spacing        6    244      0    402      0     59      0     24      0     47      0    617
    Recheck              1    753      0    601      0    269      0     84      0     75      0     31
    Short                0    782     40    411     12    183      7    258      1   1547    113    730
    eolKeepOut           0   3534      0    637      0    402      0    129      0    219      0    840
    Total wire length on LAYER M7 = 123672 um.

M7 carries 123,672 um, against 35,676 um of M7 in the global route, so the
crossings did go over the partitions on M7. The M6 shorts, the V6 cut
spacing and the M7 shorts and spacing are new against a block of this size
and point at the layers where the top's grid is densest: M6 straps, V6
arrays down to the partitions' M6 supply pins, and M7 straps every
10.8 um. The via stacks that join the M7 crossings to their pieces on M3
and M5 stand in the 4.6 um channels and gaps beside the blocks, where the
grid's M5 to M7 straps also run. We have not read the markers yet, so that
is the lead to follow, not a finding.

The second pass took 30 minutes for its first 30% and was down to 13,144
violations there, about 100 minutes a pass at this rate, so the run was
stopped. There is therefore no routed database,
GDS, hand-off view, extracted timing or whole sign-off run of the top yet.

======================================  ================  ================
quantity                                global route      detailed route,
                                                          first pass
======================================  ================  ================
M7 wire (um)                            35,676            123,672
overflow or violations                  183,175 (GRT)     15,517
setup WNS / TNS at SS                   -247 / -69,125    not read
hold WNS                                -96.5             not read
design area (um2, 87% of the die)       168,899           168,899
======================================  ================  ================

Checked on the clock-tree database with ``signoff run ... -D
partition=block -D port_views=build/top/views_cts --only
crossings,structure,sdc,constrained,exceptions,macros,placement,grid,size``
(``build/top/so_pre``): crossings, structure (28 listed lockup latches),
placement, grid, macros and size pass, and sdc, constrained and exceptions
cannot run before routing (extraction found no routed net).

Next: read the router's markers by layer and place, keep the via stacks of
the M7 crossings out of the grid's strap columns (or take the channel's M6
straps out), and give the detailed route six threads once the partition's
is done.
