port-place-2: threshold move
============================

The same flow with the SLVT-to-LVT move in the place stage, on a newer
netlist (7,755 scan flops). The share is within the limit, and setup misses by
10 ps::

    Moved 1822 SLVT cells with at least 200 ps of slack to LVT
    tns max -24.85
    wns max -9.77
    worst slack min -12.61
    Threshold R    25166 cells  48.3%
    Threshold L    15454 cells  29.7%
    Threshold SL   11493 cells  22.1%

The five failing endpoints all start at a register of
``u_engine/u_trace_fifo``. Four end in the page write data of
``u_engine/g_slot[1].u_slot`` and one at ``u_engine/dfc_valid``. The worst
runs through the TC compare of ``u_engine/g_third[2].u_tc`` (892.6 ps against
882.8 required). Eight levels
of ``tc_unit`` logic and a 27 fF net from the trace FIFO to the third-2 TC unit
make up most of it. This is for the engine's owners: a register between the
trace response and the TC compare, or between the compare and the page write,
removes it.

The global stage took 7.5 of the 12 minutes (without synthesis). Most of that
is the timing-driven placer's buffering, which it keeps, so the next run
tried it virtual only (``port-place-3``).

========================  ============  ============
                          port-place-1  port-place-2
========================  ============  ============
WNS (ps)                  +3.4          -9.8
TNS (ps)                  0             -24.9
SLVT share                25.5%         22.1%
global stage (min)        about 5       7.5
========================  ============  ============
