port-route-1: global route leaves nine tiles overflowed
=======================================================

The first global route, on the clock tree database of ``port-cts-3``, with
the platform's routing settings: M2 to M6 for signals, M4 to M6 for the
clock, and 25% of every layer held in reserve. It ran the pin access of the
detailed router first (8.6 minutes at four threads) and then 30 rounds of
congestion repair, one a minute, and stopped without a database::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              640428        240462           37.55%             0 /  0 /  0
    M3              793604        315708           39.78%             0 /  1 /  1
    M4              630940        186215           29.51%             1 /  0 /  4
    M5              643500        125118           19.44%             0 /  1 /  2
    M6              518278        126013           24.31%             1 /  0 /  2
    Total          3226750        993516           30.79%             2 /  2 /  9
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

.. image:: img/port-route-1.png
   :width: 600

The overflow is one spot, drawn in red: the south-east corner of the middle
slot context macro and the west edge of the partials register file, where
both macros' pins face the same few microns of the lane band (x = 90 to 93.5
um, y = 48 to 64 um). Every layer is used to a third at most, so the
partition has the tracks and only the reserve is in the way. The nets
through the spot are the context read data (``u_engine/ctx_rdata``), the
lane's context write data and the engine's slot logic.

The fix is to hold back 15% of each layer in place of 25%, which leaves the
detailed router more room at exactly such pin clusters, and to leave the
separate pin access run out, since the detailed router does its own.

============================  ============
                              port-route-1
============================  ============
overflowed tiles              9 (M3 to M6)
track usage                   30.8%
wire length (um)              695,356
time to failure               30 minutes
============================  ============

No timing was read, since the stage failed before its repair.
