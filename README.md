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
bench; both patched benches pass (`make eco-bench`). The physical ECO
stages on the routed partition (`make port-eco1`, `make port-eco`) made
ECO 1 on runs/port-route-7: 136 cells added and none moved (count pass),
routed with no marker in the route stage's own count, setup +3.1 ps at SS
and hold +0.6 ps at FF in the flow's own timing (runs/port-eco-1). Sign-off's
routing check then found 319 corner-spacing and end-of-line markers between
the new wires and the held ones, which that router does not check against
held (special) wiring. A clean-up stage (`flow/tcm_port/eco_clean.py`) now
gives the router the whole partition with every net plain; in its present form it
routes the nets of the markers that the router leaves on changed nets again,
and on ECO 1 it went from 38 such markers to none in four sessions of about
40 minutes, changing 29 nets (runs/port-eco-1). On that layout the count
still passes (136 added, 0 moved), no net breaks the antenna rules, and the
flow's own timing reads setup +2.4 ps at SS and hold +0.8 ps at FF; the
router leaves 55 markers among nets the ECO did not change, for sign-off's
routing check to judge. ECO 1's whole
sign-off on the cleaned layout has not been run, so it is not signed off.
Its other checks passed in earlier runs on the layout before the clean-up (lock, placement, size, grid, structure, design, frozen, equiv, lvs,
parasitics, electrical, slack, corners, crossings, exceptions, constrained,
clocks, sdc, bench, power, macros, ir, gatesim, rtl); drc and coverage have
not been run on it, and mutants only on its patched tree (27 of 30 and 16 of
20, after the `incoming_ais` case was given a compensation to clear on
every lane, which catches a survivor in ECO 1's own logic). ECO 2's patch
adds 59 cells and removes 4; its layout waits for ECO 1's, so there is no
`eco` layout, `eco` sign-off or `eco` hand-off set yet.

`tcm_port` is signed off: its whole sign-off run on runs/port-route-7 gives
**SIGNOFF PASS** (28 checks pass; frozen, antenna, rebuilt, levels, faults
and record have nothing to judge). `tcm_top` is not: what is open stands in
[signoff/pending](signoff/pending) with its figure.

- `tcm_port` (runs/port-route-6 routed, runs/port-route-7 signed off): the
  ECO stage repaired the routed partition by 270 threshold swaps in place,
  no cell added or moved and no wire changed. Setup at SS +16.3 ps, hold at
  FF +3.3 ps, no router marker, DRC and LVS clean, IR drop 0.39%, 100.8 mW
  at TT.
- `tcm_top` (runs/top-route-8, rebuilt from the clock tree of
  runs/top-route-7 with a design slew limit of 320 ps): routed with no
  marker, and a sign-off run without drc and the function checks passes
  routing, LVS, equivalence, RTL match, parasitics, structure, placement,
  levels, power and gate-level simulation. Open: setup -10.2 ps at SS on 8
  trace ring endpoints, hold -12.6 ps at FF on 70 lane inputs of
  `u_port3`, clock slew 62.7 ps at TT on one pin (limit 60), slew over
  0.32 ns on 26 pins (the far partitions' pins, which the limit now shows),
  and the IR drop at each partition's single node in the analysis (a
  `tool:` row, tried again with signoff 1.6d; the top's own check stands
  in and passes). runs/top-route-7 had setup met and hold -4.9 ps.
- Flat timing and clocks: the flat scripts had read every SPEF with the
  wrong divider, so all flat figures before commit ae15733 were timed
  without wires; they now fail on any loaded net without parasitics. The
  flat clocks pass (on runs/top-route-8 the partitions sit -9.9 to +2.5 ps
  from the top's mean at SS and +1.3 to +25.5 ps at FF). Flat timing on runs/top-route-7 missed setup
  at SS by 331.1 ps, because the top's wires reached the far partitions'
  pins with over 1 ns of slew, which the partition views clamp. With the
  slew limit, runs/top-route-8 misses by 157.6 ps (`rst_n`) and 58.6 ps
  (`reg_*` into `u_port3`), and hold at FF by 19.1 ps (`ing3_data`). The
  `rst_n` miss comes from the constraint: its input delay is set against the
  mean clock arrival by a reference pin, and the timer adds that pin's
  arrival (664.1 ps in the flat run) to the launch of the one-period
  `set_max_delay -ignore_clock_latency` bound, while the port-to-synchronizer
  delay itself is 401 ps; setting that input against the ideal clock
  rebuilds the top, which has not been done.
- Design review: row C4 (alarm flops) is met on runs/top-route-7, and row
  C8 (the top's clock trunk) records the lane-hold against wake-setup
  conflict at `u_port3` and the view-mean balance target as open.
- Hand-off: `make handoff` has written the `base` sets of both levels,
  from runs/port-route-7 and runs/top-route-7 with their sign-off reports.
  The `eco` sets wait for the `eco` layout.
- Not yet done: ECO 1's clean route and whole sign-off, the `eco` layout
  and its sign-off and hand-off sets, the `eco` top's sign-off, a whole
  `make signoff` from a clean checkout with its wall time, a whole top
  sign-off run, and release 1.0.

| target | limit | measured | from |
|---|---|---|---|
| lane throughput | 1 word a cycle | 1.0 word a cycle | `signoff --only bench`, workload run |
| lane latency | 6 cycles, equal for every slot | 6 (min 6, max 6) | `signoff --only bench`, every run |
| bench runs, `base` | all pass, under 40 s | 11 of 11 | `signoff --only bench`, commit 88b8fab |
| bench runs, `eco` | all pass, under 40 s | 12 of 12 in 37.4 s (`eco1` 12 of 12); the faulty changes of each tree's tests/cases/verif all caught (`eco1` 4 of 4, `eco` 6 of 6) | `make eco-bench eco-bench-cases-eco1 eco-bench-cases-eco`, commit 448a7be |
| mutants, `tcm_top` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 88b8fab |
| mutants, `tcm_port` | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | sign-off of runs/port-route-6, commit 8bc961a |
| mutants, `tcm_port` `eco1` tree | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (26 of 30 before the `incoming_ais` case covered every lane) | `signoff --only mutants` of signoff/tcm_port.eco1.toml, commit 448a7be |
| coverage | 90% of lines and branches | `tcm_port` 99.4% / 99.5%, `tcm_top` 99.5% / 99.6% | `signoff --only coverage`, commits 8bc961a and 88b8fab |
| `tcm_port` cells | about 24,000 estimated, 72,000 at most | 51,970 synthesized, ACC_PATHS 24 | `make port-synth`, runs/port-route-6 |
| `tcm_port` outline | 46% at the start, 1.5:1, die at most 33,100 um2 | 45.8% start (fixed outline), 1.500, 51% routed | `make check-floorplan`, runs/port-route-6 |
| `tcm_top` outline | die at most 206,000 um2, channels and strips 12 um at most | 230.742 x 878.850 um (202,788 um2), 10.8 um macro channels, 4.32 um edge strips | `check_top_floorplan.py` on the placed top, runs/top-route-6 |
| SLVT share | 25% at most | 21.2% `tcm_port`; 21.2% over the hierarchy | `make check-vt-share`, runs/port-route-7 with runs/top-route-6 |
| core clock at SS, routed `tcm_port` | slack not negative | setup +16.3 ps at SS, hold +3.3 ps at FF | sign-off, runs/port-route-7 |
| `tcm_port` routing | no overflow, no DRC | no overflow, 0 router markers, 1 h 36 min at 8 threads | runs/port-route-6 |
| `tcm_top` clock tree | partitions within 30 ps of the top's mean | -9.9 to +2.5 ps at SS, +1.3 to +25.5 ps at FF (runs/top-route-8); -8.1 to -2.1 ps at SS, +6.3 to +17.8 ps at FF (runs/top-route-7) | `make check-flat-clocks` (commit ae15733), with runs/port-route-7 |
| `tcm_top` routing | no overflow, none over the trace macros | global route: 49 overflow in 46 tiles outside the partitions, none over the trace macros; detailed route 0 markers in 2 h 10 min at 8 threads | runs/top-route-8 |
| scan chains | every chain shifts | 8 of 8 `tcm_port` chains on the routed partition of runs/port-route-4; 9 of 9 `tcm_top` chains on runs/top-route-4 (old chain order) | `make scan-sim-port scan-sim-top` |
| idle power | 15% of full load | 4.2% at TT, 12.4% at SS, on the final netlists of runs/port-route-4 and runs/top-route-4 | `make check-idle-power` |
| `tcm_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: routing (0 markers), DRC (0 deck markers), LVS, equivalence, gate-level simulation (22 of 22), slack, electrical, clocks (port skew 13.9 ps at SS), power (100.8 mW at TT), IR drop (0.39%) and the rest | `signoff run signoff/tcm_port.toml --record` (runs/signoff.csv), runs/port-route-7 |
| `tcm_top` whole sign-off, flat timing | SIGNOFF PASS, specification | no whole run. Without drc and the function groups, runs/top-route-8: 20 checks pass; open: slack (setup -10.2 ps at SS, hold -12.6 ps at FF), clocks (one pin at 62.7 ps), electrical (26 pins), ir (tool row). Flat timing: setup -157.6 ps at SS (`rst_n`), hold -19.1 ps at FF | runs/top-route-8, `make check-flat-timing` |
| ECO size | 200 cells added, 400 moved, each ECO | ECO 1: 136 added, 0 moved; ECO 2 not yet laid out; the closing ECO of runs/port-route-7 added 0 and moved 0 (270 swapped in place) | `scripts/eco_count.py` (`make port-eco1`) |

Figures come from the RTL of commit 8bc961a (partition layout of
runs/port-route-6 and runs/port-route-7), of commit 88b8fab (top layouts of
runs/top-route-7 and runs/top-route-8, the top's bench, coverage and
mutants) and of commit
2c2f472 (the older layouts named), and the flow up to commit 4d2d1f9
(runs/top-route-7) or 201b8d5 (runs/top-route-8, ECO 1's route), through the runs named in [runs/README.rst](runs/README.rst). The `eco` bench and the `eco1` tree's mutants come from commit 448a7be. The flat
timing and clock figures come from the flat checks of commit ae15733 on
those layouts. The sign-off
figures of the partition are in [runs/signoff.csv](runs/signoff.csv).

## Test command

`make ci`, which `.ci/run` calls, runs the lock comparison, the wrapper and
model self-tests, the four-state reset run, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the `tcm_port` flow
through global placement with its floorplan check, and `signoff run --early`
at each level. After the short tests, the two levels' sign-off groups, the
partition flow and the top's synthesis run side by side (`make -j 4`). A
clean clone of commit 8af3720 with an empty HOME ran it in 14.4 minutes
(865 s) on this machine, with no other run beside it, and a clean clone of
commit f9e2beb in 22.1 minutes at low priority beside two routing jobs.

Outside CI, `make signoff` rebuilds both levels to GDS and runs the sign-off
and the project's own checks (doc/checks.rst), and `make handoff` writes the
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
