top-route-7: repair at global route, far branches ended beside their pins, threshold swaps
==========================================================================================

The top from the placement of ``top-route-6`` (same synthesis, floorplan,
strips, chains and placement), with the flow of commits d54b3a5 to
4d2d1f9 from the clock tree stage on, on the views of ``port-route-7``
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
  place (``vt_swaps.tcl``), no cell added or moved. In its first form, 183
  swaps for setup and 3 for hold took the top from -53.8 ps to -32.4 ps at
  SS and from +0.5 ps to +6.4 ps of hold at FF, with two endpoints left,
  ``u_port0/ing_valid`` and ``u_port3/ing_valid`` (sign-off -21.2 ps).
  Those wake inputs miss because the far partitions' registers come early
  at SS (below), so the final form first gives each such partition's
  branch slower flavours, one buffer and one step at a time, after the
  wake input's own port buffer goes to SLVT, until the wake input meets
  setup: ``u_port0`` end buffer to RVT and branch buffer to LVT, ``u_port3``
  port buffer to SLVT and both branch buffers to LVT. Then 168 swaps for
  setup and 9 for hold, the lane port buffers allowed in the hold swaps
  (182 swaps in all against the routed database). The flow's own timing
  then read setup 0.0 ps at SS and hold +4.3 ps at FF. A step that took
  ``u_port3``'s end buffer to RVT as well passed its wake input by 18.2
  ps but left -7.5 ps of hold at its lane inputs.

Sign-off
--------

``signoff run signoff/tcm_top.toml -D partition=block --only ...``
(everything but drc, bench, coverage and mutants, about 17 min at six
cores) with the partition of ``port-route-7``, on both forms of the ECO:

==============  ==========================  ==================================
check           swaps only                  final form
==============  ==========================  ==================================
slack           setup SS -21.2 ps on        hold FF -4.9 ps on 24 lane inputs
                ``ing0_valid`` and          of ``u_port3`` (``ing3_data[3]``
                ``ing3_valid``; hold passes worst); every setup item passes
clocks          clock slew 61.2 ps at TT    the same
                on one ``trace_compare``
                register pin (limit 60)
electrical      slew over 0.32 ns on 11     the same
                pins at SS (242 on
                top-route-6), worst 0.377
                ns at ``wire19842/A``
ir              VSS 4.67% at each           the same
                partition's one node
routing, lvs    pass (no marker, no short,  pass
                every n-well tapped)
equiv, rtl,     pass                        pass
parasitics,
structure,
placement,
levels, gatesim
others          pass                        pass
==============  ==========================  ==================================

"Others" are lock, size, design, crossings, grid, corners, exceptions,
constrained, sdc, macros and power. Goals report an error in these runs
only because the bench, which measures their figures, was left out.
The flow's timing read hold +4.3 ps at FF where sign-off reads -4.9 ps on
the lane inputs of ``u_port3``; the difference was not read.

Flat clocks (``make check-flat-clocks``, with ``port-route-7``), mean
register arrival against the top's mean:

=========  =============  =============  ==============
level      top-route-6    swaps only     final form
           SS / FF        SS / FF        SS / FF
=========  =============  =============  ==============
u_port0    +87.0 / +88.6  -20.9 / +9.3   +15.1 / +25.0
u_port1    +13.4 / +18.4  +14.4 / +19.1  +14.3 / +19.1
u_port2    +15.7 / +19.5  +18.3 / +21.7  +18.3 / +21.6
u_port3    +94.5 / +94.4  -3.8 / +24.6   +12.3 / +30.5
=========  =============  =============  ==============

The swaps-only form passes at both corners; the final form passes at SS
and misses at FF by 0.5 ps on ``u_port3``. The far pins read 20 to 40 ps
before the near ones at SS and about level at FF: the five near stages
are cells, which slow down at SS, and the crossings are wire, so no number
of stages matches both corners. The branch flavours move the far
partitions later at SS more than at FF, which closes the wake inputs and
narrows the lane inputs' hold window at FF.

Flat timing (``make check-flat-timing``) still fails, nearly the same on
both forms:

==============  ================  ===================================
run             final form        where
==============  ================  ===================================
func SS setup   -304.7 ps         ``rst_n`` into each partition's
                                  reset synchronizer (bound of 941 ps)
func SS hold    -36.8 ps          ``dfc_*`` of ``u_port1`` and
                                  ``u_port2`` (-25.0 ps)
func FF setup   -20.7 ps          ``rst_n``
func FF hold    -70.0 ps          the trace macros' and the partition
                                  macros' inputs; ``dfc_*`` -29.1 ps,
                                  ``trc_*`` to -13.9 ps
==============  ================  ===================================

The ``rst_n`` miss is the top's wire to the partitions: ``input332``
(BUFx8) drives 88 fF, and the pin of ``u_port3`` sees 1,170 ps of slew
after 390 ps of wire. The sign-off at the top reads that pin through the
partition's view and passes it, and its slew check does not list that
pin, so only flat timing shows it. No repair stage put a repeater on this
net; why has not been read yet. The hold misses at the macro inputs at FF
are not seen by either level's own sign-off, which both pass hold there;
that difference was not read either.

IR drop
-------

The top's own cells drop 1.08% on VDD and 1.99% on VSS (``make
check-top-ir`` on ``top-route-6``; the grid and cells of the top region
are the same here). Sign-off's analysis draws each partition's current at
one node at its centre, on M1, where it reads 4.67% on VSS, while the
layout feeds the partition through the V6 arrays of every M7 strap that
crosses it and the partition's own run reads 0.39%. That stays open in
``signoff/pending`` as a tool row, with the top's own check standing in.
