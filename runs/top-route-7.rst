top-route-7: repair at global route, far branches ended beside their pins, threshold swaps
==========================================================================================

The top from the placement of ``top-route-6`` (same synthesis, floorplan,
strips, chains and placement), with the flow of commits d54b3a5 to
f3be635 from the clock tree stage on, on the views of ``port-route-7``
from its final stage on. Logs are in ``build/top/logs``.

.. image:: img/top-route-7.png
   :width: 300

Grey: macros and partitions. Blue: cells. Green: pins.

What changed
------------

- **Clock.** Each crossing to a far partition (``u_port0``, ``u_port3``)
  ends in a BUFx12 beside the partition's pin, and each near branch has
  five stages, the count that brings the near pins to the far ones at the
  worse corner with 40 ps added to the far pins' estimate (what extraction
  of ``top-route-6`` added to them beyond the near ones). The top's groups
  then take 15 delay stages (10 before). The tree stage read -46.4 ps
  setup and +8.6 ps hold on placement estimates.
- **Global route.** ``repair_design`` and setup and hold repair on the
  router's wires (730 buffers for slew and capacitance, 790 cells resized
  and 219 buffers for setup, 24 hold buffers), then a fresh global route.
  Its estimates read -158.6 ps, 24 endpoints, all at the alarm outputs,
  the ``ing_valid`` inputs of the far partitions and a few ring read
  registers. A first form with the router's incremental mode spent 35
  minutes in one ``-end_incremental`` and was stopped.
- **Detailed route.** 82 taps beside the gap blockages and 8 nets renamed
  (the ``scan_out`` nets, see ``top-route-6``), then 2 h 03 min at eight
  threads, 20.1 GB at its peak:

  =============  =====  =====  =====  ===  ===  ===  ===  ===
  pass           1      2      3      4    5    6    7    8
  =============  =====  =====  =====  ===  ===  ===  ===  ===
  top-route-7    9,364  1,932  1,612  92   4    1    1    0
  =============  =====  =====  =====  ===  ===  ===  ===  ===

- **ECO.** Extracted (``extract.tcl``) and repaired by threshold swaps in
  place (``vt_swaps.tcl``): 183 swaps for setup and 3 for hold took the
  top from -53.8 ps to -32.4 ps at SS and from +0.5 ps to +6.4 ps of hold
  at FF, with two endpoints left, ``u_port0/ing_valid`` and
  ``u_port3/ing_valid``.

Sign-off
--------

``signoff run signoff/tcm_top.toml -D partition=block --only ...``
(everything but drc, bench, coverage and mutants, 21 min at six cores) on
the swapped database, with the partition of ``port-route-7``:

==============  ========  ==================================================
check           result    what
==============  ========  ==================================================
routing, lvs    pass      no marker, no short, every n-well tapped
equiv, rtl      pass
parasitics      pass
structure       pass      no net bears a port's name
placement       pass      every cell within 30 um of a tap
levels          pass      the partition's whole run passes
gatesim         pass      22 of 22 items
slack           open      setup SS -21.2 ps on two endpoints, ``ing0_valid``
                          and ``ing3_valid`` into the far partitions; every
                          hold item passes
clocks          open      clock slew 61.2 ps at TT on one ``trace_compare``
                          register pin (limit 60)
electrical      open      slew over 0.32 ns on 11 pins at SS (242 before),
                          worst 0.377 ns at ``wire19842/A``
ir              open      VSS 4.67% at each partition's one node (below)
power           pass
others          pass      lock, size, design, crossings, grid, corners,
                          exceptions, constrained, sdc, macros
==============  ========  ==================================================

Flat clocks (``make check-flat-clocks``, this run and ``port-route-7``)
pass at both corners:

=========  ===========  ===========
level      SS           FF
=========  ===========  ===========
u_port0    -20.9 ps     +9.3 ps
u_port1    +14.4 ps     +19.1 ps
u_port2    +18.3 ps     +21.7 ps
u_port3    -3.8 ps      +24.6 ps
=========  ===========  ===========

(mean register arrival against the top's mean; 87.0 and 94.5 ps for the
far partitions on ``top-route-6``). The far pins read 20 to 40 ps before
the near ones at SS after extraction, and about level at FF: the five
near stages are cells, which slow down at SS, and the crossings are wire.
That is what the wake inputs of the far partitions miss, since their
budget counts from the mean register arrival.

Flat timing (``make check-flat-timing``) still fails:

==============  ================  ===================================
run             WNS               where
==============  ================  ===================================
func SS setup   -292.0 ps         ``rst_n`` into each partition's
                                  reset synchronizer (bound of 941 ps)
func SS hold    -36.8 ps          ``dfc_*`` of ``u_port1`` to
                                  ``u_port3`` (-25.0 to -10.0 ps)
func FF hold    -70.0 ps          ``dfc_*`` (-29.1 ps) and ``trc_*``
                                  (-8.0 ps) pins, and inside the
                                  partitions
==============  ================  ===================================

The ``rst_n`` miss is the top's wire to the partitions: ``input332``
(BUFx8) drives 88 fF, and the pin of ``u_port3`` sees 1,170 ps of slew
after 390 ps of wire. The sign-off at the top reads that pin through the
partition's view and passes it, and its slew check does not list that
pin, so only flat timing shows it. No repair stage put a repeater on this
net; why has not been read yet.

IR drop
-------

The top's own cells drop 1.08% on VDD and 1.99% on VSS (``make
check-top-ir`` on ``top-route-6``; the grid and cells of the top region
are the same here). Sign-off's analysis draws each partition's current at
one node at its centre, on M1, where it reads 4.67% on VSS, while the
layout feeds the partition through the V6 arrays of every M7 strap that
crosses it and the partition's own run reads 0.39%. That stays open in
``signoff/pending`` as a tool row, with the top's own check standing in.
