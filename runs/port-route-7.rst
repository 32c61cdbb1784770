port-route-7: setup and hold closed by threshold swaps in place
================================================================

The ECO stage (``eco.tcl``) on the routed database of ``port-route-6``,
with the parasitics that ``extract.tcl`` wrote for it. Nothing before the
ECO was run again. Logs are in ``build/port/logs`` (``eco.log``,
``final.log``, ``views_*.log``).

The layout is that of ``port-route-6`` (``img/port-route-6.png``): no cell
moved, none was added and no wire changed. 270 cells changed their
threshold flavour, which in this kit keeps the footprint and the pins:

=========  =====
swap       cells
=========  =====
R to L     163
L to SL    72
L to R     26
SL to L    5
SL to R    4
=========  =====

``scripts/eco_count.py`` against ``droute.odb``: 0 added, 0 moved, 0
removed, 270 resized.

Cause and fix
-------------

The misses of ``port-route-6`` were a long path from ``u_engine/init_active``
into the address of ``u_config2``'s macro (-61.9 ps, three hold buffers on
it) and 46 page-slot endpoints to -15.6 ps at SS, and 2 hold endpoints at
-1.1 ps at FF (``scan_in[4]`` into a lane AIS flag). Both need only a few
picoseconds per cell, which a faster or slower flavour gives.

The first form of the stage repaired with new and resized cells and the
router. Its repair changed 70 cells (40 resized, 31 of them threshold
swaps, 1 clone, 2 hold buffers) and 85 nets were routed again, but the
router's first pass over the whole partition ended at 1,405 markers and
its second ran at 30 minutes a pass, on the way of ``port-route-5``, which
never converged. It was stopped. ``repair_timing -sequence vt_swap`` and
``replace_cell`` with the parasitics read from the file stopped with a
segmentation fault (a path that the script had found before a swap was
read after it).

The stage now swaps flavours itself with ``swapMaster``, which keeps the
extracted parasitics. Every cell on a path under 5 ps of setup slack at SS
takes the next faster flavour unless a hold path through it falls under 6
ps at FF; then, from the endpoint back, the first cell on each path under
6 ps of hold takes the next slower flavour unless its setup falls under 5
ps. The repair with new cells and the router runs only if swaps leave a
miss, and here they left none.

=====================  ==================  ==================
figure                 port-route-6        port-route-7
=====================  ==================  ==================
setup, func SS         -61.9 ps, 47 ends   +16.3 ps
hold, func FF          -1.1 ps, 2 ends     +3.4 ps
hold, func SS          +13.1 ps            +26.1 ps
setup, func FF         +188.9 ps           +188.9 ps
=====================  ==================  ==================

Figures from ``final.tcl`` (extraction in the final session); sign-off
below. The 6 ps hold margin was not reached everywhere: the swaps stopped
at +3.4 ps, short of the 4 to 6 ps that flat timing may read worse inside a
block.

Sign-off
--------

``signoff run signoff/tcm_port.toml --record`` on this database, 66 min
at four cores, beside the top's detailed route: **SIGNOFF PASS**, 28
checks pass (frozen, antenna, rebuilt, levels, faults and record have
nothing to judge). Figures are in ``runs/signoff.csv``.

=========================  ====================  ====================
figure                     port-route-6          port-route-7
=========================  ====================  ====================
verdict                    SIGNOFF OPEN (slack)  SIGNOFF PASS
setup, func SS / TT / FF   -61.9 / +137.8 /      +16.3 / +137.8 /
                           +189.0 ps             +188.7 ps
hold, func FF / SS         -0.8 / +12.5 ps       +3.3 / +24.9 ps
setup, shift SS            +511.4 ps             +511.4 ps
port skew at SS            13.9 ps               13.9 ps
power at TT                100.8 mW              100.8 mW
IR drop                    0.39%                 0.39% (2.7 mV)
SLVT share                 21.1%                 21.2%
DRC, LVS, routing          pass                  pass
=========================  ====================  ====================

The hand-off views (abstract, Liberty at SS, TT and FF, one session a
corner, netlist, SPEF, GDS) were written again from this database and are
the ones the top's ``top-route-7`` reads. The SLVT share is that of
``make check-vt-share`` on this database (limit 25%).

Not run on this database: the scan shift simulation (the swaps change no
connection) and the functional ECOs.

Release run
-----------

``signoff run signoff/tcm_port.toml --release`` on this layout (commit
035c3cc) gives SIGNOFF PASS, 29 checks, the record check comparing its
figures with ``signoff.csv``.

