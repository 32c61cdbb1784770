Runs
====

Each row is a run that decided something. Slack is at the slow corner (WC)
with ideal clocks, 5% derates and the 30 ps setup uncertainty, and hold is the
worst of both corners with 8 ps of uncertainty. Overflow is the global
router's, with the clock nets left out. Area is the placer's design area
(cells, taps and macros) and its share of the core. No run has reached
routing, so there is no DRC count yet.

==============  =========  ========  ==========  =========  ========  ============  ========================================
run             stage      WNS (ps)  TNS (ps)    hold (ps)  overflow  area (um2)    decided
==============  =========  ========  ==========  =========  ========  ============  ========================================
port-place-1_   placement  +3.4      0           -12.4      not run   15,667 (48%)  SLVT at 25.5%: move SLVT to LVT
port-place-2_   placement  -9.8      -24.9       -12.6      not run   15,657 (47%)  placer's buffering takes 7.5 minutes
port-place-3_   placement  -1073     -3,656,019  -12.6      not run   15,660 (49%)  keep the placer's buffer trees, cut
                                                                                    straps closer to the macros
port-place-4_   placement  +16.3     0           -12.4      1 tile    15,537 (48%)  both fixes hold, 16.5 minutes
port-place-5_   placement  -17.1     -177.3      -12.3      not run   15,514 (48%)  slow corner alone before the place stage
port-place-6_   placement  -16.2     -30.2       -12.5      0         15,511 (48%)  test controls get the whole cycle
top_global_     placement  -1,014.5  -380,059    not run    not run   not read      top logic held to the trace region
top_place_      placement  +0.9      0           -0.6       182,511   171.6k (86%)  cells moved off blocks, region removed
==============  =========  ========  ==========  =========  ========  ============  ========================================

.. _port-place-1: port-place-1.rst
.. _port-place-2: port-place-2.rst
.. _port-place-3: port-place-3.rst
.. _port-place-4: port-place-4.rst
.. _port-place-5: port-place-5.rst
.. _port-place-6: port-place-6.rst
.. _top_global: top_global.rst
.. _top_place: top_place.rst
