port-cts-1: first clock tree, the gate enable misses by 161 ps
===============================================================

The first clock tree stage on the database of ``port-place-6``. The twelve
SRAM clock pins (15 with the register files' read and write clocks) were
taken off ``clk_gated`` before the tree and each macro got its own
``BUFx12`` beside its pins, fed from the input of the nearest leaf buffer.
The tree used ``BUFx12_ASAP7_75t_L`` with the clock wires estimated on M5.
Setup and hold were then repaired on placement estimates at both corners.

.. image:: img/port-cts-1.png
   :width: 600

What the stage reported::

    [INFO CTS-0098] Clock net "clk_gated"
    [INFO CTS-0099]  Sinks 8159
    [INFO CTS-0100]  Leaf buffers 684
    [INFO CTS-0102]  Path depth 5 - 6
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 13 delay buffers
    Before repair
    worst slack max -237.38
    [INFO RSZ-0032] Inserted 2279 hold buffers.
    After repair
    wns max -161.02
    worst slack min 9.91

Every endpoint but one met setup after repair. The one left is the enable
of the clock gate ``u_clock/u_clock_gate/u_icg``, from the wake pins::

    458.7  clock network delay (propagated)
    455.0  913.7 v input external delay
     21.5  944.5 v input288/Y (BUFx12f_ASAP7_75t_SL)
     68.9 1013.4 v u_clock/_5_/Y (OR4x1_ASAP7_75t_SL)
     40.4 1053.8 v u_clock/_7_/Y (OR5x1_ASAP7_75t_SL)
     27.0 1080.9 v u_clock/u_clock_gate/place4070/Y (BUFx6f_ASAP7_75t_SL)
     23.9 1104.8 v u_clock/u_clock_gate/u_icg/ENA (ICGx5_ASAP7_75t_R)
     49.0  990.0   clock network delay (propagated)
    -67.9  892.1   library setup time

(That figure is with the platform's clock wire estimate, which the later
stages read; on the M5 estimate of the stage itself the slack was -161 ps.)
The input delay counts from the registers' mean clock arrival, about 410 ps
after the gate's own clock, so the OR of the wake pins and the gate's setup
had to fit into what was left of the cycle. Three things wasted that time.
The wake OR gates had been placed toward the engine, whose busy terms they
also collect, so a placement buffer drove the enable back to the gate over
about 80 um. The RVT gate needs 60 to 68 ps of setup at SS, where the SLVT
``ICGx5`` needs 39 to 48 ps. And the LVT tree took about 360 ps from the
gate's output to the leaves, six levels of ``BUFx12`` plus a long-wire buffer
between the gate in the south-west corner and the tree's root in the middle.

For ``port-cts-2`` the wake OR gates are moved beside the gate and the
buffer on the enable is removed before the tree, the gate becomes SLVT, and
the tree is built from ``BUFx12_ASAP7_75t_SL``.

========================  ============  ============
                          port-place-6  port-cts-1
========================  ============  ============
WNS at SS (ps)            -16.2 (ideal)  -161.0
TNS at SS (ps)            -30.2 (ideal)  -161.0
hold, both corners (ps)   -12.5         +9.9
hold buffers              0             2,279
area (um2)                15,511 (48%)  15,907 (49%)
========================  ============  ============

Not run here: routing, extraction, and the sign-off's own timing.
