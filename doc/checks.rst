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
between ``u_port0`` and ``u_port1`` (``wide_channel.def``). A second case
for the top takes its final database and moves ``u_port2``'s
``scan_in[7]`` behind a flop of the top (``chain_order.py``), which the
check must fail as a chain that does not pass straight from ``u_port1`` to
``u_port2``. Repair buffers on that net are allowed. The top's check reads
the top's synthesis settings (``build/top/orfs_vars.tcl``), so these cases
need the top synthesized, and the second one needs it laid out.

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
shift simulation of each level (``scan-sim-port``, ``scan-sim-top``). It
then lays out both ECOs on the routed partition (``port-eco1``,
``port-eco``), writes the eco views (``eco-views``), runs the sign-off of
``tcm_port.eco1``, ``tcm_port.eco`` and the eco top (``top-eco-signoff``),
and repeats for the eco revision the bench, the four-state run, the
threshold mix, flat timing and clocks, idle power, the top IR drop and the
scan shift simulation, each on the eco partition's database and sign-off
runs. Every
step runs even after another failed, except a build whose input failed to
build. The run fails at the end if any step failed, and a sign-off run
counts only with SIGNOFF PASS. ``build/checks/signoff/summary.txt`` has one
line a step with its result and time, and each step's log is beside it.

What was run
------------

The table gives the checks on the present layouts, the final databases of
port-route-7 and top-route-8 and the folders of their sign-off runs. The
flat figures are those of runs/top-route-8 (scripts of commit ae15733).

==========================  ==============================================  ========================================
check                       result                                          input
==========================  ==============================================  ========================================
partition floorplan         start 45.78%, aspect 1.500, 51.19% placed       port-route-7
                            (pass)
top channels                every gap 10.814 um or less (pass)              top-route-8
threshold mix               ``tcm_port`` 21.17%, ``tcm_top`` 21.86%, all    port-route-7 and top-route-8
                            levels 21.23% SLVT (pass)
flat timing, func, SS       setup -58.6 ps (``reg_*`` into ``u_port3``),    same, constraints of commit 4c6d1cf
                            -33.9 ps (``fsync``), hold +25.5 ps
flat timing, func, FF       setup met, hold -19.1 ps (``ing3_data``)        same, constraints of commit 4c6d1cf
flat timing, shift          SS setup +401.9 ps and hold +25.5 ps (pass),    same, constraints of commit 4c6d1cf
                            FF hold -19.1 ps (``ing3_data``)
clocks across levels        partitions -9.9 to +2.5 ps from the top's mean  same
                            at SS, +1.3 to +25.5 ps at FF (pass)
top IR drop                 top's own cells 1.07% VDD, 1.99% VSS (pass)     sign-off folder of top-route-8
idle power                  4.5% at TT (4.86 of 107.93 mW), 12.4% at SS     final netlists of port-route-7 and
                            (11.94 of 96.28 mW) (pass)                      top-route-8
scan shift                  8 of 8 partition chains, 9 of 9 top chains      port-route-7 and top-route-8
selftest                    every case fails as it must (1 min 54 s)        ``tests/cases/checks/``
==========================  ==============================================  ========================================

An earlier miss on ``rst_n`` (-157.6 ps) came from its constraint, not
from the wire. Its input delay was set against the mean clock arrival by a
reference pin, and the timer adds that pin's arrival to the launch of the
one-period ``set_max_delay -ignore_clock_latency`` bound. With the reset
inputs against the ideal clock (commit 4c6d1cf) it is gone. The top's chain check first failed on top-route-8,
because repair had buffered the nets of chains 6 and 7 between two
partitions, which the check took for a broken chain. It now follows buffers
there and still fails on a flop of the top between two partitions
(``chain_order.py``).

Surviving mutants
-----------------

The sign-off's mutant draws leave these survivors at ``tcm_port`` and
``tcm_top`` in the function groups run on the sources of commit 5c4d28f
(signoff 1.6d: ``tcm_port`` 28 of 30 and 16 of 20, ``tcm_top`` 28 of 30 and
18 of 20). A draw follows its expression's text, so the same mutants
survived on earlier sources under other numbers. One more survived in the
top there: draw 91, the next value of the payload phase of ``u_port0``'s
row count for the frame count inverted in every valid cycle. The phase then
alternates word by word, and rows of an even number of words are still
counted right, so only rows of odd length (a POH run of 95 words, say) move
the count: each such row since the last ``ing_sof`` puts the count of a
frame without ``ing_sof`` one row later, and port 0 had no discarded frames.
The bench catches it since commit 9dc887b, in its ``frames`` run, whose
``test_tc_breaks`` part sends discarded frames to port 0 too, among them a
frame with a 95-word POH run in every row that a frame without ``ing_sof``
follows: the mutant counts that frame not at all. The function groups on a
clean clone of commit 9dc887b then left the survivors of the table below
(``tcm_port`` 28 of 30 and 16 of 20, ``tcm_top`` 28 of 30 and 19 of 20).
The same
mutants survived the whole runs of release 1.0, where two of them carried
other draw numbers (28 for 29 in the partition, 4 for 5 in the top) and one
more mutant survived there (the TC error flag cleared at frame 17 instead of
frame 1), which the present bench catches. We worked each one through the
RTL and the mutated netlist on the release 1.0 sources, and counted the
states that would expose them with monitors on a copy of those sources over
the 11 bench runs (walks that hold, a trace answer waiting in its FIFO, a
counter read that closes a line and mixed TC flags in the counter queue).
None of them occurred after reset had acted. No test was added, since none
of these mutants changes a result that the specification defines. These
arguments rest on reasoning and that probe, not on a proof, and the
sign-off's own bounded proofs were inconclusive.

=====  =======  ==========================================  ==================================================
draw   level    mutant                                      why the bench cannot see it
=====  =======  ==========================================  ==================================================
15     port     queue slot shifts its word in every cycle   between walks the word is reloaded before any byte
                                                            is used, and a walk never holds
29     port     a counter read never closes its line        the read still waits for every update of its pair,
                                                            so only the answer's cycle moves, within the
                                                            interface's bound of 1,200 cycles
96     port     ``dfc_down`` loaded in every cycle          the value in ``dfc_valid`` cycles is the same, and
                                                            the top reads it only then
98     port     queue entry condition inverted              only the TC flag of a second queue entry changes,
                                                            and a walk's first entry always finds the queue
                                                            empty
101    port     queue read on every step                    the extra reads fall on steps that schedule none or
                                                            are overwritten before the first load
107    port     three more queue steps at a walk's start    all before the reload at position 255
5      top      bit 5 of the trace init address inverted    the walk still writes all 256 addresses and ends on
                                                            the same cycle
10     top      trace answer FIFO starts at entry 2         the FIFO holds an entry only after a walk holds,
                                                            and walks never hold
97     top      a C2 walk ends at step 271, not 269         the two steps touch no macro or queue, and the
                                                            walk stays within the specified 265 to 271 cycles
=====  =======  ==========================================  ==================================================

A walk never holds because the lane claims the context macros no earlier
than 292 cycles after the POH run that started the walk, while the walk
ends within about 278. The ``traces_tandem`` run takes 20.4 s alone, and
39.2 to 44.4 s inside the mutant draws on a loaded machine, so that run has
no room left under the 40 s aim.

