hambergite-tcm own checks
=========================

The sign-off command judges each level of the design on its own: slack in
every mode and corner, skew at the port registers, power on the workload, IR
drop, and the bench figures for lane throughput and latency through the goals
of each level's limits. A few targets of the specification fall outside what
it measures, or between the levels, since it times the top against the
partition's Liberty view and never sees both netlists at once. We check those
with the short scripts below, which ``make signoff`` runs after the sign-off
runs of both levels.

The lane latency (6 cycles, equal for every slot) needs no script of ours,
because the sign-off command reads it from the bench at both levels
(``bench_max_lane_latency_cycles`` and the spread goal).

======================  ======================================  ==========================================  ==================================
check                   target                                  input                                       make target
======================  ======================================  ==========================================  ==================================
partition floorplan     46% starting utilization, 1.5:1         ``build/port/floorplan.odb`` and            ``check-port-final-floorplan``
                                                                ``6_final.odb``
top channels            no channel wider than 12 um             ``build/top/6_final.odb``                   ``check-top-final-floorplan``
threshold mix           SLVT at most 25% of cells               ``6_final.odb`` of both levels              ``check-vt-share``
flat timing             no negative slack across the levels     sign-off netlists and SPEF of both levels   ``check-flat-timing``
clocks across levels    top and partition trees balanced        sign-off netlists and SPEF of both levels   ``check-flat-clocks``
idle power              idle at most 15% of full load           sign-off netlists, SPEF and the bench       ``check-idle-power``
top IR drop             top's share of the drop, 2.5%           sign-off's ``ir/*.voltage.csv`` of the top  ``check-top-ir``
======================  ======================================  ==========================================  ==================================

``make checks`` runs all seven and fails at the end if any failed, and
``make checks-selftest`` runs each script on the bad inputs in
``tests/cases/checks/`` and passes only if every one fails for the reason it
must. Every script fails when an input is missing or a report cannot be read.
The scripts use two threads, and their outputs are under ``build/checks/``.

Partition floorplan and top channels
------------------------------------

Both are the floorplan checks of the placed databases,
``scripts/check_floorplan.py`` and ``scripts/check_top_floorplan.py``, given
the final database instead. The partition's check measures the starting
utilization and the aspect ratio of the core on ``floorplan.odb`` beside the
database it is given, and fails if the final core differs from the starting
one, so the final outline is still the one that was sized at 46%. The top's
check measures every gap between partitions, trace macros and the die edge,
and fails on any gap wider than 12 um. Both also check their pins, macros,
chains and layers again on the routed layout, and the partition's check holds
the final cells, taps and macros to its ceiling of 60% of the core.

The selftest gives the partition's check a core of 10.8 x 5.4 um
(``port_aspect.def``), which it must fail with an aspect of 2.000, and the
top's check four partitions of a stand-in abstract with a 20 um channel
between ``u_port0`` and ``u_port1`` (``wide_channel.def``). The top's check
reads the top's synthesis settings (``build/top/orfs_vars.tcl``), so that
case needs the top synthesized first.

Threshold mix
-------------

``scripts/checks/vt_share.py`` counts the standard cells of each database by
threshold (``_R``, ``_L``, ``_SL``), leaving out fill, taps, end caps and
decaps, which switch nothing. It fails when SLVT cells are more than 25% of
the cells of a level, or of the top with every copy of the partition counted.
``make check-vt-share-placed`` runs it on the placed databases.

The selftest gives it five cells of which three are SLVT
(``slvt_heavy.def``) and a database that does not exist.

Flat timing
-----------

``scripts/checks/flat_timing.tcl`` reads the final netlists of both levels as
the sign-off run writes them (``build/signoff/tcm_port/layout/final.v`` and
the top's), links ``tcm_top``, and reads the top's SPEF and the partition's
SPEF once for each of ``u_port0`` to ``u_port3`` (``read_spef -path``). It
then reads the top's SDC of the mode, which sets the specification's
uncertainty and derates, and sets the partition's 10% SRAM derate, which the
top's SDC does not name. The SEQ libraries are read from run-time copies
without the ICG's ``when`` condition, since OpenSTA reads that condition as
false once ``test_mode`` holds SE at 1 and would leave every gated register
untimed in shift mode. Each mode (``func``, ``shift``) is timed at SS and FF
in a session of its own.

It fails on negative setup or hold slack anywhere in the design. It also
reports every ``reg_*``, ``trc_*`` and ``dfc_*`` pin of every partition and
``fsync`` and ``sec_tick`` by group, with the worst setup and hold slack
through the group's pins, and fails in ``func`` on a pin that no path times,
unless it is constant. The paths from ``fsync`` and ``sec_tick`` into
``u_port0`` and ``u_port3`` (the design review's finding R8) are written to
``build/checks/flat/timing_MODE-CORNER/``.

Hold inside a partition reads 4 to 6 ps worse flat than in the partition's
own run, so a partition with less hold margin than that fails here first.

The selftest times four copies of a two-level netlist of a few flops against
a 20 ps clock (``tests/cases/checks/flat/``), and reads a corner that has no
SPEF.

Clocks across the levels
------------------------

``scripts/checks/flat_clocks.tcl`` reads the same flat session and takes the
late arrival of the rising clock edge at every register of the core clock. It
reports the smallest, mean and largest insertion delay of the top's own
registers and of each partition's, and fails if the mean of a partition is
more than 30 ps from the mean of the top. The registered boundary paths were
budgeted from a common mean arrival at both levels, and 30 ps is the sign-off
command's bar for port registers on ASAP7. It runs in ``func`` at SS and FF.

The SDCs set no clock slew limit of their own (``set_max_transition
-clock_path``), so no slew is measured here. The script fails if one of them
ever does.

The selftest uses the same small netlist, whose partition clock passes four
buffers (96 ps).

Top IR drop
-----------

The static drop limit of 3% per rail is shared out as 0.5% inside a
partition and 2.5% at the top. The sign-off's analysis of the top feeds
every cell from its own rail, but it draws each partition's whole current
at one node at the partition's centre, on the top's M8 and M9 straps above
it, while the layout feeds the partition over every M7 strap that crosses
its M6 straps. That one node then shows the top's worst drop (3.4 to 3.6%
on ``runs/top-route-5``), which the layout does not have. The sign-off's
``ir`` check stays open for it with a pending row.

``scripts/checks/top_ir.py`` reads the sign-off's ``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` of the top, which hold the voltage at every
cell and macro terminal, leaves the four partition nodes out (it prints
them), and fails if the worst drop of the remaining terminals on either rail
is over 2.5% of the 0.7 V supply. The partition's own drop is judged by its
own sign-off run. The selftest gives it a report with a cell 2.86% down and
one with its files missing.

Idle power
----------

The idle target is standard-cell power with no traffic and a quiet ring, at
most 15% of full load. Full load is the bench's workload run
(``+test=workload``) between its ``workload_start_ns`` and
``workload_end_ns`` figures, and idle is a window of the ``+test=idle`` run.

``scripts/checks/power_runs.sh`` does the simulation:

#. ``cell_models.py`` writes zero-delay models of every ASAP7 cell from the
   typical Liberty with Yosys, and a latch model for each ICG, which Yosys
   cannot build from a statetable.
#. The bench runs on the RTL inside ``power_activity.sv``, a shell that
   dumps the design's ports. The workload run gives its window, and the idle
   run's port dump gives the longest span in which no input but the two
   clocks changes. The idle window starts 1,000 ns after the last input
   change, time enough for every partition to finish its walks and close its
   clock gate, and ends at the next change.
#. The bench runs again on the final netlists of both levels, and each run
   writes a SAIF of the whole design over its window. The bench is cycle
   based, so the windows of the RTL runs hold for the netlists.

``scripts/checks/idle_power.tcl`` then reads the flat session at the typical
corner with its SPEF, annotates each SAIF (scope
``power_activity/bench/dut``), and sums the power of every leaf cell by level,
the top's own cells and each partition, with the SRAM macros apart. It fails
if less than 95% of the pins get their activity from the SAIF, or if the
idle standard-cell power of all levels together is more than 15% of full
load. The activity of each ICG output is listed for both windows, so a gate
that stays open in the idle window shows.

We judge at the typical corner because the sign-off command's power check
reads full load there, so the denominator is the signed figure. Leakage
does not scale with activity and weighs most in the idle window, and it is
highest at SS, so the same figures are reported at SS beside the judged ones.

OpenSTA's SAIF reader refuses the instance names of a netlist written from a
database (``u_trace/_1234_`` holds the divider), so ``activity.py`` turns
each window's SAIF into a table of density and duty for every cell pin, and
the script sets them pin by pin, matched by full name.

The selftest gives it the small netlist with an idle window that is busier
than its workload, and gives the window search a port dump that never rests.

``make signoff``
----------------

``make signoff`` builds both levels to GDS and their hand-off views
(``port-final``, ``port-gds``, ``port-handoff``, ``top-final``,
``top-handoff``), runs ``signoff run signoff/tcm_port.toml`` and the top's
whole run with ``-D partition=block``, then the six checks above and the scan
shift simulation of each level (``scan-sim-port``, ``scan-sim-top``). Every
step runs even after another failed, except a build whose input failed to
build. The run fails at the end if any step failed, and a sign-off run
counts only with SIGNOFF PASS. ``build/checks/signoff/summary.txt`` has one
line a step with its result and time, and each step's log is beside it.

What was run
------------

No sign-off output existed while these checks were written, and the
partition's final database did not exist either, so the flat timing, the
clock check and the idle power have not run on the final layout yet. They
ran on netlists written from the placed databases and from the databases
after clock tree synthesis (``cts.odb``), with parasitics estimated from the
placement (``estimate_parasitics -placement``) standing in for the sign-off's
SPEF. The figures below are estimates of that kind. The top's clock tree was
balanced against the partition's timing views of its placement, before the
partition had a tree. The placed databases have no clock tree, so their flat
timing describes nothing and is left out.

==========================  ==================================  ==============================================  =========
check                       input                               result                                          time
==========================  ==================================  ==============================================  =========
partition floorplan         ``build/port/cts.odb``              start 45.87%, aspect 1.500, 49.27% after the    5 s
                                                                tree (pass)
top channels                ``build/top/6_final.odb``           widest gap 4.968 um (pass)                      6 s
threshold mix               ``place.odb`` of both levels        ``tcm_port`` 21.99%, ``tcm_top`` 20.00%,        2 s
                                                                all levels 21.84% SLVT (pass)
threshold mix               ``tcm_port`` ``cts.odb``,           ``tcm_port`` 22.58%, ``tcm_top`` 19.05%,        2 s
                            ``tcm_top`` ``6_final.odb``         all levels 22.29% SLVT (pass)
flat timing, func, SS       ``cts.odb`` of both levels          setup WNS -436.1 ps, hold WNS -157.2 ps         4 min
flat timing, func, FF       same                                setup WNS -180.2 ps, hold WNS -190.2 ps         4 min
flat timing, shift, SS      same                                setup WNS -372.0 ps, hold WNS -157.2 ps         4 min
flat timing, shift, FF      same                                setup WNS -90.8 ps, hold WNS -190.2 ps          4 min
clocks, func, SS            same                                top mean 783.0 ps, ``u_port1`` and              4 min
                                                                ``u_port2`` -122 ps, ``u_port0`` and
                                                                ``u_port3`` -33 ps from it
clocks, func, FF            same                                top mean 505.3 ps, partitions -49.9 to +41.1    4 min
idle power, typical         placed netlists                     idle 13.29 mW, 9.2% of 145.27 mW (pass)         7.5 min
idle power, slow            placed netlists                     idle 16.44 mW, 14.9% of 110.22 mW               10 min
activity of both runs       placed netlists                     1,108,967 pins, idle window 22,581 to           42 min
                                                                23,499 ns
selftest                    ``tests/cases/checks/``             every case fails as it must                     80 s
==========================  ==================================  ==============================================  =========

The flat timing at SS shows the case of the design review's finding R8 in
another place. The worst path from the registered ``fsync`` and ``sec_tick``
ends at each partition's clock gate, whose enable takes them straight from
the pin, and that gating check fails in ``u_port1`` to ``u_port3`` at SS
(-146.2 ps into ``u_port3``). The top's tree clocks the ``fsync`` register at
788 ps, through a chain of 29 delay buffers, and the partition's gate at
358 ps, and 515 ps of wire and buffers lie between them. The
worst setup paths are ``rst_n`` into the partitions' reset synchronizers and
the ``reg_*`` requests into ``u_port2`` and ``u_port3``, and the worst hold
paths are read data from ``u_port1`` and ``u_defect`` into ``ring_slave``.
The clocks of ``u_port1`` and ``u_port2`` arrive 122 ps before the top's
registers at SS. All of this must be read again on the routed layout with
the routed partition's views.

In the idle window every partition's clock gate passes no edge, and so do
the gates of ``trace_compare`` and ``ring_slave``. The top's own cells take
about 12 mW in both windows at the typical corner, which is almost all of the
idle figure, because ``defect_summary`` and the free-running parts of the
top are clocked all the time. At the slow corner the partitions' leakage
brings the share to 14.9%, just within the limit, and the clock trees, which
the placed netlists do not have yet, will add to both windows.

On the final layouts, the same checks read as follows. Idle power, on the
final netlists of ``runs/port-route-4`` and ``runs/top-route-4``: 4.10 mW,
4.2% of 96.53 mW at the typical corner, and 10.69 mW, 12.4% of 86.53 mW at
the slow one (pass); in the idle window every partition's clock gate and the
gates of ``trace_compare`` and ``ring_slave`` pass no edge. Flat timing, on
the final layouts of ``runs/port-route-4`` and ``runs/top-route-5``: func SS
setup -73.3 ps and hold -112.7 ps, func FF hold -111.7 ps, shift SS setup
-1.1 ps. The ``fsync`` and ``sec_tick`` paths into ``u_port0`` and
``u_port3`` meet setup by 38.0 ps and more, and hold. Every partition's
``reg_*`` and ``dfc_*`` pins miss hold, by up to 98.3 ps, because the
partitions' registers are clocked 34.6 to 91.5 ps after the top's on average
at SS (49.3 to 109.0 ps at FF), against the check's 30 ps, and the top's own
sinks spread over 228.5 ps.
