port-cts-3: wake pins' port buffers at their pins
=================================================

The flow of ``port-cts-2`` with the port buffers of ``ing_valid``,
``fsync``, ``sec_tick`` and ``reg_req`` moved back to their pins before the
tree. The pins, the OR of the wake terms and the clock gate now lie within a
few microns of each other in the south-west corner. This database is the one
that goes on to global routing.

.. image:: img/port-cts-3.png
   :width: 600

::

       0* | ... |  -59.416 | ... | u_clock/u_clock_gate/u_icg/ENA
    final | ... |    5.102 | ... | u_engine/g_slot\[1\].u_slot/halves\[1\]\[369\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 2013 hold buffers.
    After repair
    Worst max slack at WC: 5.1 ps
    Worst min slack at WC: 19.0 ps
    Worst max slack at BC: 178.3 ps
    Worst min slack at BC: 9.9 ps
    Design area 15887 um^2 49% utilization.

The enable now meets setup with 8.4 ps to spare, from ``reg_req``::

    349.6  349.6   clock network delay (propagated)
    400.0  749.6 v input external delay
      2.6  752.2 v reg_req (in)
     28.5  780.7 v hold8778/Y (BUFx2_ASAP7_75t_R)
     51.0  831.7 v input305/Y (BUFx2_ASAP7_75t_L)     17.2 fF
     44.4  876.1 v u_clock/_6_/Y (OR3x1_ASAP7_75t_L)
     41.7  917.7 v u_clock/_7_/Y (OR5x1_ASAP7_75t_SL)
     50.2  991.2   clock network delay (propagated)
    -35.0  926.2   library setup time

Note the hold buffer ahead of the port buffer, which hold repair put in for
the ``reg_req`` registers of ``u_regs`` (0 ps of hold budget), and the port
buffer driving the long wire to those registers. Both sit on the enable's
path. The worst setup path is the engine's own again, from
``u_engine/stage_pos`` through the TC compare of ``g_third[0].u_tc`` into a
page slot of ``g_slot[1]``, with 5.1 ps to spare on placement estimates.

==========================  ==========  ==========  ==========
                            port-cts-1  port-cts-2  port-cts-3
==========================  ==========  ==========  ==========
WNS at SS (ps)              -161.0      -47.4       +5.1
TNS at SS (ps)              -161.0      -47.4       0
hold at SS (ps)             +10.5       +19.0       +19.0
hold at FF (ps)             +9.9        +9.9        +9.9
gate enable slack (ps)      -161.0      -47.4       +8.4
hold buffers                2,279       2,011       2,013
area (um2)                  15,907      15,888      15,887
==========================  ==========  ==========  ==========

All figures are on placement estimates with the clock wires on M5. Not run
here: routing, extraction, and the sign-off's own timing.
