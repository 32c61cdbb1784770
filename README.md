# hambergite-tcm

hambergite-tcm is the path and tandem-connection overhead monitor of a
160 Gb/s SONET/SDH cross-connect framer, in ASAP7 at 1.0625 GHz. Four
identical `tcm_port` partitions, one per STS-768/STM-256 port, check and
rewrite B3, C2, G1, J1 and N1 of 768 STS-1 slots each, integrate path and
tandem-connection defects, count errors and insert path AIS. `tcm_top` holds
the expected traces of all 3,072 slots in twelve 256x256 macros, the register
ring slave and the defect summary. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the floorplan and flow are in
[doc/physical.rst](doc/physical.rst).

![tcm_port routed](runs/img/port-route-6.png)

`tcm_port` as routed in runs/port-route-6 and signed off in runs/port-route-7,
whose ECO changed no wire.

The integration notes for the chip team are in
[doc/integration.rst](doc/integration.rst): pins by edge and layer, clocks
and the partitions' insertion delay, resets and their minimum lengths, port
budgets, the power feed, scan chains, and the choice between the `base` and
`eco` revisions.

## Status

RTL freeze is declared at commit 2c2f472, which registers each engine page
slot's step enable and half select (reason: the routed partition of
runs/port-route-3 missed setup by 91.5 ps on those paths). Every later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. The changes since are commit 8bc961a, whose partition
checks wait until a reset has acted (failing test: every gate-level run of
the top), and commits 6ebbe7d and 88b8fab, which give the top's units
registered copies of the synchronized core reset, kept through synthesis
(report: the top's setup of -225.3 ps in runs/top-route-5 from one reset net
to 352 loads; review case `reset_copies`).

Two revisions ship. `base` is the frozen design. `eco` adds ECO 1
(incoming-AIS transparency) and ECO 2 (sticky loss of TC multiframe) as
patches in [eco/](eco/README.rst) to copies of the frozen RTL, model and
bench, and both are made on the routed partition by scripted stages
(`make port-eco1`, `make port-eco`).

| revision and level | layout | whole sign-off | open |
|---|---|---|---|
| `base` `tcm_port` | runs/port-route-6, ECO by threshold swaps in runs/port-route-7 | **SIGNOFF PASS**, 28 checks (runs/signoff.csv, `tcm_port`) | nothing |
| `base` `tcm_top` | runs/top-route-8 | no whole run: a `--record` run was stopped by the machine's memory limit beside the ECO 2 router after 15 checks; without drc and the function checks 20 checks pass | slack, clocks, electrical, ir (`tool:` row), flat timing |
| ECO 1 alone (`tcm_port.eco1`) | runs/port-eco-1: 136 cells added, 0 moved | SIGNOFF FAIL, 28 checks pass (runs/signoff.csv, `tcm_port.eco1`) | routing: 8 markers at two places between nets that port-route-7 already has |
| `eco` `tcm_port` | ECO 2 on ECO 1's layout (runs/port-eco-2): 59 cells added, 4 removed, 0 moved, 38 threshold swaps | **SIGNOFF PASS**, 29 checks (runs/signoff.csv, `tcm_port.eco`) | nothing |
| `eco` `tcm_top` | the base top with the `eco` partition | not run | waits for the `eco` partition |

- `tcm_port` `base` (runs/port-route-7): setup +16.3 ps at SS, hold +3.3 ps
  at FF, no router marker, DRC and LVS clean, IR drop 0.39%, 100.8 mW at TT.
  The ECO stage repaired the routed partition by 270 threshold swaps in
  place, no cell added or moved and no wire changed.
- ECO 1 (runs/port-eco-1): the held-net route and the clean-up stage with
  every net plain (`flow/tcm_port/eco_clean.py`) left no router marker on a
  changed net. Its whole sign-off passes 28 checks: setup +2.4 ps at SS, hold
  +0.9 ps at FF, DRC and LVS clean, 24 of 24 gate-level runs, 12 of 12 bench
  runs, mutants 27 of 30 and 16 of 20, coverage 99.4% and 99.5%, IR 0.39%,
  100.8 mW. It fails routing on 8 end-of-line markers on M3 at two places
  whose four nets are wired exactly as in port-route-7. The base sign-off did
  not report them, because its routing check lays its tiles by the layout and
  one tile size alone saw a marker there. They stand in port-route-7 as well,
  a weakness of the base that its SIGNOFF PASS does not show. The clean-up
  stage now counts such markers (commit c58290d), and ECO 1's layout has not
  been cleaned again with it.
- ECO 2 (runs/port-eco-2): 59 cells added, 4 removed, 0 moved (ECO COUNT
  PASS; ABC proves the patched netlist). Its held-net route did not converge
  (87 markers after round 1, 264 after nine passes of round 2), so ECO 2 is
  routed by the clean-up stage alone from its placement (commit 5baa4d0):
  five sessions in 3 h 23 min, no counted marker left (the 8 markers that
  ECO 1 carries from port-route-7 routed again), no antenna break, GDS
  written. As routed, the flow's own timing missed setup by 55.3 ps at SS on
  ECO 2's own cone (eight new cells in series across the partition into
  `u_engine/eco2_ltc_lost`). A swap stage for ECO 2 (commit a9c2bb1) then
  made 44 threshold swaps in place: setup +8.9 ps at SS, hold +0.8 ps at FF,
  count 59 added, 0 moved, 38 resized. The whole sign-off of the swapped
  layout gives SIGNOFF PASS, 29 checks (commit 4c6d1cf): setup +8.9 ps at
  SS, hold +1.0 ps at FF, shift setup +510.3 ps, routing with no marker,
  DRC and LVS clean, 24 of 24 gate-level runs, 12 of 12 bench runs, mutants
  27 of 30 and 16 of 20, coverage 99.4% and 99.5%, IR 0.33% VDD and 0.39%
  VSS, 100.8 mW at TT. The `eco` views (abstract, Liberty at three corners,
  GDS, and the eco top's Liberty and GDS) are written from the swapped
  layout. The eco abstract compares equal (cmp) to the base one, and the eco
  partition's Liberty views to those written before the swaps.
- `tcm_top` (runs/top-route-8, rebuilt from the clock tree of runs/top-route-7
  with a design slew limit of 320 ps): routed with no marker. Open: setup
  -10.2 ps at SS on 8 trace ring endpoints, hold -12.6 ps at FF on 70 lane
  inputs of `u_port3`, clock slew 62.7 ps at TT on one pin (limit 60), slew
  over 0.32 ns on 26 pins (the far partitions' pins), and the IR drop at each
  partition's single node in the analysis (a `tool:` row; the top's own check
  stands in and passes). runs/top-route-7 had setup met and hold -4.9 ps.
- Flat timing and clocks (runs/top-route-8 with runs/port-route-7): the flat
  clocks pass (partitions -9.9 to +2.5 ps from the top's mean at SS, +1.3 to
  +25.5 ps at FF). Flat timing misses setup at SS by 157.6 ps (`rst_n`) and
  58.6 ps (`reg_*` into `u_port3`), and hold at FF by 19.1 ps (`ing3_data`).
  The `rst_n` miss comes from the constraint: its input delay is set against
  the mean clock arrival by a reference pin, and the timer adds that pin's
  arrival (664.1 ps) to the launch of the one-period `set_max_delay
  -ignore_clock_latency` bound, while the port-to-synchronizer delay is 401
  ps. Setting that input against the ideal clock rebuilds the top, which has
  not been done.
- The project's own checks on the present layouts (doc/checks.rst, What was
  run): floorplan, channels, threshold share (21.2% SLVT over the
  hierarchy), flat clocks, idle power (4.5% at TT, 12.4% at SS), the top's
  own IR drop (1.07% VDD, 1.99% VSS) and the scan shift of every chain (8 of
  8 and 9 of 9) pass. Flat timing fails as above.
- Design review: row C4 (alarm flops) is met on runs/top-route-7, and row
  C8 (the top's clock trunk) records the lane-hold against wake-setup
  conflict at `u_port3` and the view-mean balance target as open.
- Hand-off: `make handoff` has written the `base` sets of both levels, from
  runs/port-route-7 and runs/top-route-7 with their sign-off reports. The
  `eco` sets wait for the `eco` layout.
- `make signoff` builds and signs off both revisions of both levels and runs
  the own checks on each. No whole run of it has been made, and it cannot
  meet the six-hour aim as it stands: the recorded routing stages alone add
  up to about 8 hours (the partition's detailed route 1 h 36 min in
  runs/port-route-6, the top's 2 h 10 min in runs/top-route-8, ECO 1's route
  and clean-up 4 h 13 min in runs/port-eco-1), each whole sign-off takes 1
  to 1.5 hours, and the routers' memory (19 to 27 GB each) leaves little to
  run beside them on this machine.
- Release 1.0 is not declared.

| target | limit | measured | from |
|---|---|---|---|
| lane throughput | 1 word a cycle | 1.0 word a cycle | `signoff --only bench`, workload run |
| lane latency | 6 cycles, equal for every slot | 6 (min 6, max 6) | `signoff --only bench`, every run |
| bench runs, `base` | all pass, under 40 s | 11 of 11 | `signoff --only bench`, commit 88b8fab |
| bench runs, `eco` | all pass, under 40 s | 12 of 12 in 37.4 s (`eco1` 12 of 12); the faulty changes of each tree's tests/cases/verif all caught (`eco1` 4 of 4, `eco` 6 of 6) | `make eco-bench eco-bench-cases-eco1 eco-bench-cases-eco`, commit 448a7be |
| mutants, `tcm_top` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 88b8fab |
| mutants, `tcm_port` | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | sign-off of runs/port-route-6, commit 8bc961a |
| mutants, `tcm_port` `eco1` tree | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | whole sign-off of ECO 1, commit ee6e970 |
| coverage | 90% of lines and branches | `tcm_port` 99.4% / 99.5% (`eco1` the same), `tcm_top` 99.5% / 99.6% | `signoff --only coverage`, commits 8bc961a and 88b8fab; ECO 1's whole sign-off |
| `tcm_port` cells | about 24,000 estimated, 72,000 at most | 51,970 synthesized, ACC_PATHS 24 | `make port-synth`, runs/port-route-6 |
| `tcm_port` outline | 46% at the start, 1.5:1, die at most 33,100 um2 | 45.8% start (fixed outline), 1.500, 51.2% placed | `make check-port-final-floorplan`, runs/port-route-7 |
| `tcm_top` outline | die at most 206,000 um2, channels and strips 12 um at most | 230.742 x 878.850 um (202,788 um2), widest gap 10.814 um | `make check-top-final-floorplan`, runs/top-route-8 |
| SLVT share | 25% at most | 21.2% `tcm_port`, 21.9% `tcm_top`'s own cells, 21.2% over the hierarchy | `make check-vt-share`, runs/port-route-7 with runs/top-route-8 |
| core clock at SS, routed `tcm_port` | slack not negative | setup +16.3 ps at SS, hold +3.3 ps at FF (ECO 1: +2.4 and +0.9 ps) | sign-off, runs/port-route-7 and runs/port-eco-1 |
| `tcm_port` routing | no overflow, no DRC | no overflow, 0 router markers, 1 h 36 min at 8 threads | runs/port-route-6 |
| `tcm_top` clock tree | partitions within 30 ps of the top's mean | -9.9 to +2.5 ps at SS, +1.3 to +25.5 ps at FF | `make check-flat-clocks` (commit ae15733), runs/top-route-8 with runs/port-route-7 |
| `tcm_top` routing | no overflow, none over the trace macros | global route: 49 overflow in 46 tiles outside the partitions, none over the trace macros; detailed route 0 markers in 2 h 10 min at 8 threads | runs/top-route-8 |
| scan chains | every chain shifts | 8 of 8 `tcm_port` chains (945 flops each), 9 of 9 `tcm_top` chains | `make scan-sim-port scan-sim-top`, runs/port-route-7 and runs/top-route-8 |
| idle power | 15% of full load | 4.5% at TT, 12.4% at SS | `make check-idle-power`, runs/port-route-7 and runs/top-route-8 |
| `tcm_port` whole sign-off | SIGNOFF PASS | `base` SIGNOFF PASS, 28 checks; ECO 1 SIGNOFF FAIL on routing alone; `eco` before its swap stage SIGNOFF OPEN on slack alone, swapped layout not run | `signoff run ... --record` (runs/signoff.csv), runs/port-route-7 and runs/port-eco-1 |
| `tcm_top` whole sign-off, flat timing | SIGNOFF PASS, specification | no whole run. Without drc and the function groups, runs/top-route-8: 20 checks pass; open: slack (setup -10.2 ps at SS, hold -12.6 ps at FF), clocks (one pin at 62.7 ps), electrical (26 pins), ir (tool row). Flat timing: setup -157.6 ps at SS (`rst_n`), hold -19.1 ps at FF | runs/top-route-8, `make check-flat-timing` |
| ECO size | 200 cells added, 400 moved, each ECO | ECO 1: 136 added, 0 moved; ECO 2: 59 added, 4 removed, 0 moved; the closing ECO of runs/port-route-7 added 0 and moved 0 (270 swapped in place) | `scripts/eco_count.py` (`make port-eco1`, `make port-eco`), runs/port-eco-1 and runs/port-eco-2 |

Figures come from the RTL of commit 8bc961a (partition layouts of
runs/port-route-6 and runs/port-route-7), of commit 88b8fab (top layouts of
runs/top-route-7 and runs/top-route-8, the top's bench, coverage and
mutants) and of commit 2c2f472 (the older layouts named), and the flow up
to commit 4d2d1f9 (runs/top-route-7) or 201b8d5 (runs/top-route-8), through
the runs named in [runs/README.rst](runs/README.rst). ECO 1's layout comes
from the flow of commit 448a7be, its whole sign-off from commit ee6e970,
and the `eco` bench from commit 448a7be. The flat timing and clock figures
come from the flat checks of commit ae15733 on those layouts, and the own
checks of the present layouts from commits 62a7a8f and 431a4e9. The sign-off
figures are in [runs/signoff.csv](runs/signoff.csv).

## Test command

`make ci`, which `.ci/run` calls, runs the lock comparison, the wrapper and
model self-tests, the four-state reset run, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the `tcm_port` flow
through global placement with its floorplan check, and `signoff run --early`
at each level. After the short tests, the two levels' sign-off groups, the
partition flow and the top's synthesis run side by side (`make -j 4`). A
clean clone of commit 8af3720 with an empty HOME ran it in 14.4 minutes
(865 s) on this machine, with no other run beside it, and a clean clone of
commit 9c4e63e in 19.3 minutes (1,155 s) at low priority beside ECO 2's
router.

Outside CI, `make signoff` rebuilds both revisions of both levels to GDS and
runs the sign-off and the project's own checks on each (doc/checks.rst),
and `make handoff` writes the
hand-off sets of both revisions at both levels under `build/handoff/` (see
the integration notes, Hand-off files). `make scan-sim-selftest` and `make
checks-selftest` show those checks failing on bad inputs, `make
handoff-selftest` shows the packing refusing a sign-off folder without its
reports, `make bench-cases` shows the bench failing on faulty RTL, and
`make test-review` runs the review cases of the later plan changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator and Icarus
Verilog.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top level |
| `model/` | reference model of one port |
| `tb/` | top-level testbench and macro models |
| `tests/` | unit tests, review cases, scan simulation, the four-state run and the wrapper tests |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for the sign-off |
| `doc/` | specification, interface, physical design, design review |
| `runs/` | run table, run records and layout pictures |
