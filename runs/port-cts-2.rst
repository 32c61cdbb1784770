port-cts-2: wake logic beside the gate, SLVT gate and tree
==========================================================

The flow of ``port-cts-1`` with the three fixes that its enable path
pointed to: the wake OR gates of ``u_clock`` placed beside the clock gate
with the buffer on the enable removed, the gate swapped to
``ICGx5_ASAP7_75t_SL``, and the tree built from ``BUFx12_ASAP7_75t_SL``.

.. image:: img/port-cts-2.png
   :width: 600

::

    Wake logic cells moved beside the clock gate: 5
    [INFO CTS-0100]  Leaf buffers 666
    Before repair
    worst slack max -129.04
    [INFO RSZ-0032] Inserted 2011 hold buffers.
    After repair
    wns max -47.38
    Worst min slack at WC: 19.0 ps
    Worst min slack at BC: 9.9 ps

The enable is still the only endpoint that misses, now from ``fsync``::

    349.6  349.6   clock network delay (propagated)
    400.0  749.6 v input external delay
     73.6  823.1 v fsync (in)                          19.4 fF, 116 ps slew
     41.4  864.5 v input220/Y (BUFx12f_ASAP7_75t_SL)
     67.2  931.8 v u_clock/_5_/Y (OR4x1_ASAP7_75t_SL)
     41.8  973.5 v u_clock/_7_/Y (OR5x1_ASAP7_75t_SL)
     50.2  991.2   clock network delay (propagated)
    -35.0  926.2   library setup time

The mean register arrival dropped from about 410 to 350 ps and the gate's
setup from 68 to 35 ps. What remains is the pin itself: the port buffer of
``fsync`` sits about 100 um from its pin, drawn by the placer toward the
other ``fsync`` registers, and the pin's wire takes 74 ps. The same holds
for the other wake pins. For ``port-cts-3`` the port buffers of
``ing_valid``, ``fsync``, ``sec_tick`` and ``reg_req`` go back to their
pins, which lie beside the gate.

The port registers are within 15 ps of the mean arrival (egress registers
10.4 ps early, ``u_engine/trc_byte`` 14.5 ps late at WC, and 8.3 and 11.1
ps at BC, on placement estimates), so the tree is inside the sign-off's
port skew limit before routing.

========================  ==========  ==========
                          port-cts-1  port-cts-2
========================  ==========  ==========
WNS at SS (ps)            -161.0      -47.4
TNS at SS (ps)            -161.0      -47.4
hold, both corners (ps)   +9.9        +9.9
mean register arrival     about 410   about 350
at SS (ps)
hold buffers              2,279       2,011
area (um2)                15,907      15,888
                          (49%)       (49%)
========================  ==========  ==========

Not run here: routing, extraction, and the sign-off's own timing.
