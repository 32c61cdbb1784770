port-route-2: global route at 15% reserve, repair on routed estimates
=====================================================================

The global route of ``port-route-1`` with 15% of every layer held in reserve
in place of 25%, and without the separate pin access run. It converged after
13 rounds and took four minutes. Setup and hold were then repaired on the
global route's parasitics, and the changed nets were routed again.

.. image:: img/port-route-2.png
   :width: 600

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              733882        240356           32.75%             0 /  0 /  0
    M3              875317        270530           30.91%             0 /  0 /  0
    M4              706223        157889           22.36%             0 /  0 /  0
    M5              729009        110586           15.17%             0 /  0 /  0
    M6              589351        140039           23.76%             0 /  0 /  0
    Total          3633782        919400           25.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 640039 um
    Before repair
    worst slack max -162.59
    [INFO RSZ-0094] Found 578 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 340 hold buffers.
    Nets breaking antenna rules: 0
    After repair
    Worst max slack at WC: -4.9 ps
    Worst min slack at WC: 19.4 ps
    Worst max slack at BC: 158.6 ps
    Worst min slack at BC: 5.4 ps

Routed estimates put 578 endpoints behind at first, most of them in the
engine (``u_engine/dfc_down``, the page slots), and repair brought all but
one back. What is left is the clock gate's enable from ``ing_valid``, 4.9 ps
short. Its data path is now 99 ps (pin, port buffer, ``OR4x1`` and
``OR5x1``, all beside the gate), and the rest of the cycle goes to the
registers' mean clock arrival, which the routed estimate puts at 378 ps
against 52 ps at the gate. The ASAP7 technology LEF has no antenna rules,
so the antenna check has nothing to find.

With no overflow and setup within 5 ps, the database went on to detailed
routing.

========================  ============  ============
                          port-cts-3    port-route-2
========================  ============  ============
WNS at SS (ps)            +5.1          -4.9
TNS at SS (ps)            0             -4.9
hold at SS (ps)           +19.0         +19.4
hold at FF (ps)           +9.9          +5.4
overflow                  not run       0
area (um2)                15,887 (49%)  15,937 (49%)
========================  ============  ============

The port-cts-3 figures are placement estimates, these are global route
estimates. Not run here: detailed routing and extraction.
