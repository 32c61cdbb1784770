port-place-1: first complete netlist
====================================

The first synthesis with every unit in place gave 55,328 cells and 6,758 um2
of standard cells (14,974 um2 with the macros). The flow ran from synthesis to
the place stage with timing-driven global placement and routability mode off
(``port-place-4`` has the congestion check behind that).

Placement met setup with ideal clocks, but the threshold mix did not::

    worst slack max 3.45
    worst slack min -12.40
    Design area 15667 um^2 48% utilization.
    Threshold R    25172 cells  48.2%
    Threshold SL   13315 cells  25.5%
    Threshold L    13730 cells  26.3%

The specification allows at most 25% SLVT cells. Synthesis maps with LVT,
RVT and SLVT, and ABC takes SLVT for every gate where it is quicker, whatever
the slack. Most of those cells sit on paths with hundreds of ps to spare: the
first SLVT gates of ``u_b3`` had 196 to 360 ps.

Fix: the place stage moves SLVT cells back to LVT of the same footprint, the
most slack first and never below 200 ps of slack in the first round, until a
fifth of the cells are SLVT. On this database it moved 1,801 cells:

============  =======  =======
              before   after
============  =======  =======
SLVT share    25.5%    22.0%
WNS (ps)      +3.45    +3.45
============  =======  =======

A first try with ``repair_timing -recover_power 100`` did not finish in 20
minutes and was stopped.

Hold (-12.4 ps) is with ideal clocks and is left to the tree stage. The run
took 14 minutes, with a second copy of the flow running on the machine.
