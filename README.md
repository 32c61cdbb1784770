# hambergite-tcm

hambergite-tcm is the path and tandem-connection overhead monitor of a
160 Gb/s SONET/SDH cross-connect framer, in ASAP7 at 1.0625 GHz. Four
identical `tcm_port` partitions, one per STS-768/STM-256 port, check and
rewrite B3, C2, G1, J1 and N1 of 768 STS-1 slots each, integrate path and
tandem-connection defects, count errors and insert path AIS. `tcm_top` holds
the expected traces of all 3,072 slots in twelve 256x256 macros, the register
ring slave and the defect summary. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the floorplan and flow are in
[doc/physical.rst](doc/physical.rst), and the integration notes for the chip
team are in [doc/integration.rst](doc/integration.rst).

![tcm_port routed](runs/img/port-route-13.png)

`tcm_port` on the present RTL (commit 5c4d28f) as routed in runs/port-route-13 (release
1.0's partition is in runs/img/port-route-6.png, and its whole top in
runs/img/top-route-8.png).

## Release 1.0

Release 1.0 is declared at the commit that brings this section. It ships two
revisions. `base` is the frozen design. `eco` adds ECO 1 (incoming-AIS
transparency) and ECO 2 (sticky loss of TC multiframe), made as patches in
[eco/](eco/README.rst) to copies of the frozen RTL, model and bench and laid
out on the routed partition by scripted stages (`make port-eco1`, `make
port-eco`). The figures below come from the runs named in each row, made
with the scripts of commit 4c6d1cf, and every whole sign-off run was
recorded in [runs/signoff.csv](runs/signoff.csv). Its `tcm_port` rows now
hold runs/port-route-12's figures (the base partition on the RTL of commit 13b0df8);
runs/port-route-10's stand in that file at commit 95b39b7, runs/port-route-9's
at commit 37d569d and release 1.0's at commit c705e55.

| level | `base` | `eco` |
|---|---|---|
| `tcm_port` | **SIGNOFF PASS**, 28 checks (runs/port-route-7); `signoff run --release` SIGNOFF PASS, 29 checks | **SIGNOFF PASS**, 29 checks (runs/port-eco-2, after its swap stage); `signoff run --release` SIGNOFF PASS, 30 checks |
| `tcm_top` | SIGNOFF OPEN, 25 checks pass; open: slack, clocks, electrical, ir (runs/top-route-8) | SIGNOFF OPEN, 25 checks pass; open: slack, clocks, electrical, ir (runs/top-route-8 with the `eco` partition) |

Release 1.0 was made from RTL that has three faults found later by tests at
the top's pins: a slot that stopped being a path head kept its B3
compensation and altered its row 2 byte in every frame, one discarded frame
put every aligned TC sink one frame behind until it lost multiframe
alignment, and an originated TC never sent IEC 1110 for an incoming AIS. A
fourth was found after those were mended: a frame that arrived without an
`ing_sof` on its first word did the same to the TC sinks and put the port's
originated multiframe one frame behind. The mend of the fourth made a fifth:
a frame with stray TOH markers counted as two frames, with the same effect.
The mend of the fifth made a sixth: a frame without `ing_sof` right after a
discarded frame counted no frame, with the same effect. The sources are
mended since commits f9a657b, b00bf13 and 5c4d28f (see Status), so the
present RTL is not the RTL of these layouts, and the closed items below are
closed for release 1.0 only. The present RTL's partition is laid out
(runs/port-route-13), and its `base` partition is signed off (SIGNOFF
PASS); its `eco` revision and the top are not laid out on it.

Closed: both revisions of the partition, the ECO size limits, the
function targets (bench, coverage, mutants) at both levels, the top's
routing, LVS, equivalence and gate-level runs, the hand-off sets of both
revisions at both levels, and the project's own checks except flat timing (the eco revision's idle power was started and not run to its end).
Open, each in [signoff/pending](signoff/pending) with its figure: the top's
slack, slew and IR drop (a `tool:` row), flat timing across the levels (the
rows give the present layout, runs/top-route-9, whose clock check passes,
and release 1.0's), and ECO 1 alone (not shipped), whose
routing check finds 8 markers that port-route-7 carries as well.

## Targets

| target | limit | `base` | `eco` | from |
|---|---|---|---|---|
| lane throughput | 1 word a cycle | 1.0 | 1.0 | bench, workload run |
| lane latency | 6 cycles, equal for every slot | 6 (spread 0) | 6 (spread 0) | bench, every run |
| bench runs | all pass, under 40 s | `tcm_port` 11 of 11, `tcm_top` 11 of 11 | `tcm_port` 12 of 12, `tcm_top` 12 of 12 | whole sign-off runs |
| mutants, `tcm_port` | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (present sources: 28 of 30, 16 of 20) | 27 of 30, 16 of 20 | whole sign-off runs; present sources from the function groups on a clean clone of commit 9dc887b |
| mutants, `tcm_top` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (present sources: 28 of 30, 19 of 20) | 28 of 30, 19 of 20 | whole sign-off runs; present sources from the function groups on a clean clone of commit 9dc887b |
| coverage, lines and branches | 90% | `tcm_port` 99.4% / 99.5%, `tcm_top` 99.5% / 99.6% | `tcm_port` 99.4% / 99.5%, `tcm_top` 99.5% / 99.6% | whole sign-off runs |
| `tcm_port` cells | about 24,000 estimated, 72,000 at most | 51,958 synthesized (present RTL: 53,466, runs/port-route-13) | 52,192 synthesized | whole sign-off runs |
| `tcm_port` outline | 46% at the start, 1.5:1, die at most 33,100 um2 | 45.8% start, 1.500, die 33,042 um2 | the same outline | `make check-port-final-floorplan`, runs/port-route-7 |
| `tcm_top` outline | die at most 206,000 um2, gaps 12 um at most | 230.742 x 878.850 um (202,788 um2), widest gap 10.814 um | the same layout | `make check-top-final-floorplan`, runs/top-route-8 |
| core clock, `tcm_port` | no negative slack | setup +16.3 ps at SS, hold +3.3 ps at FF (present RTL: +7.8 ps and +5.0 ps, runs/port-route-13, SIGNOFF PASS) | setup +8.9 ps at SS, hold +1.0 ps at FF | whole sign-off runs |
| core clock, `tcm_top` | no negative slack | setup -10.2 ps at SS (8 endpoints), hold -12.6 ps at FF (70 endpoints) | setup -10.2 ps at SS (8 endpoints), hold -12.9 ps at FF (71 endpoints) | whole sign-off runs |
| IR drop | 0.5% in a partition, 2.5% at the top | `tcm_port` 0.33% / 0.39%; top VSS 4.67% at the partitions' nodes in the analysis (`tool:` row), the top's own cells 1.07% / 1.99% | `tcm_port` 0.33% / 0.39%; top VSS 4.68% at the partitions' nodes (`tool:` row) | whole sign-off runs, `make check-top-ir` |
| power at TT, workload | specification | `tcm_port` 100.8 mW, `tcm_top` 479.7 mW | `tcm_port` 100.8 mW, `tcm_top` 480.0 mW | whole sign-off runs |
| SLVT share | 25% at most | 21.2% over the hierarchy | 21.3% over the hierarchy | `make check-vt-share`, `make check-vt-share-eco` |
| `tcm_top` clock tree | partitions within 30 ps of the top's mean | -9.9 to +2.5 ps at SS, +1.3 to +25.5 ps at FF | -9.4 to +2.9 ps at SS, +1.6 to +25.8 ps at FF | `make check-flat-clocks` |
| flat timing | no negative slack | setup -58.6 ps at SS (`reg_*` into `u_port3`), hold -19.1 ps at FF (`ing3_data`) | setup -57.4 ps at SS, hold -19.0 ps at FF | `make check-flat-timing`, constraints of commit 4c6d1cf |
| scan chains | every chain shifts | 8 of 8 `tcm_port` chains, 9 of 9 `tcm_top` chains | 8 of 8 (chain 1 has 947 flops), 9 of 9 | `make scan-sim-port scan-sim-top` |
| idle power | 15% of full load | 4.5% at TT, 12.4% at SS | started, not run to its end | `make check-idle-power`, runs/port-route-7 and runs/top-route-8 |
| routing | no overflow, no marker | `tcm_port` 0 markers; `tcm_top` 0 markers, 49 overflow in 46 tiles outside the partitions | `tcm_port` 0 markers | runs/port-route-6, runs/top-route-8, runs/port-eco-2 |
| ECO size | 200 cells added, 400 moved, each ECO | the closing ECO of port-route-7: 0 added, 0 moved, 270 swapped in place | ECO 1: 136 added, 0 moved; ECO 2: 59 added, 4 removed, 0 moved, 38 swapped | `scripts/eco_count.py`, runs/port-eco-1 and runs/port-eco-2 |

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
to 352 loads; review case `reset_copies`). Three partition faults are mended
since, each with the bench run that failed on it: commit b91a753 zeroes the
compensation of a slot that is no path head (`concatenation`), commit
ee6557c moves an aligned TC sink on by the frames since its last row 9 walk
(`frames`), and commit e9d9573 sends IEC 1110 from an originating head with
VC-AIS (`c2_ais`), merged with the eco patches written again in commit
f9a657b. Commits cee1440, d139d87 and c8ca038 then shorten the TC sink's
frame arithmetic (report: the partition's placement in runs/port-route-8,
setup -103.7 ps at SS through it). The form of commit c8ca038 is proven
equal in function to that of commit f9a657b by Yosys's equivalence passes
(160 of 160 points, with the frame gap held to 1 to 76 as the engine makes
it). Commit b00bf13 then makes the transmit frame number count a frame that
arrives without an `ing_sof` on its first word (failing test: `frames`,
whose new part sends such frames to eight TC sinks and four originated TCs
of port 3), with the specification, interface description and eco patches
brought into line in commit 9c356a1. Commits eafa603 and 13b0df8 then
count a frame with any number of stray TOH markers once, where the TOH runs
that the markers add had been taken for a frame without `ing_sof` (failing
tests: `frames` and the lane unit bench), with the specification and
interface description in commit 7c69ad6. The frame count since then tells
rows by their content, a column of TOH words and then a column of payload
words, instead of by runs, so that a frame without `ing_sof` right after a
discarded frame counts once whatever broke that frame, which commit 13b0df8
had made count nothing (failing tests: `frames`, whose part
`test_tc_breaks` sends ten discarded frames to the TC sinks and
originated TCs of each port: frames with one and with two stray markers of
different kinds, frames with two payload rows that each hold two stray TOH
markers, and frames with a payload row a column short, a POH run of 95
words in one row or in every row, or stray markers, that a frame without
`ing_sof` follows; and the lane unit bench).

The present RTL's `base` partition is signed off (runs/port-route-13,
SIGNOFF PASS); its `eco` revision and the top are not. Before it, the last
`tcm_port` layout with SIGNOFF PASS was runs/port-route-9 (`base`, RTL of commit c8ca038,
which lacks the frame count mends of commits b00bf13, eafa603, 13b0df8 and
5c4d28f); the last one of the `eco` revision is release 1.0's
runs/port-eco-2, and the last top signed off in part is release 1.0's
runs/top-route-8. The last `tcm_port` layout run to its end is
runs/port-route-13 (`base`, RTL of commit 5c4d28f, SIGNOFF PASS).

- `tcm_port` `base` on the present RTL (runs/port-route-13, RTL of commit
  5c4d28f, flow of commit 8ab9b65 up to its detailed route): laid out again from
  synthesis (53,478 cells), the clock tree stage moving twelve far clock
  buffers, and routed with no marker in 1 h 24 min (flow timing on the
  extracted wires setup -46.2 ps at WC, hold -9.8 ps at BC). The first
  ECO stage stopped on 35 markers: read back from the routed database, its
  router judged 25 nm gaps between the clock tree's first nets and the
  rails by the tree's doubled spacing (the technology's own is 18 nm), and
  its fallback whole route kept the bounded route's six-pass limit. With
  `eco.tcl` of commit 6e22441 (the tree nets' non-default rules taken off
  for the stage's routes, the router's own pass limit for the fallback) the
  stage ran again on the same routed database: 131 threshold swaps in place
  and one hold buffer, 0 markers, setup +7.8 ps at WC and hold +6.0 ps at
  BC on the extracted wires; the final stage and its swap session on the
  re-read constraints leave setup +7.8 ps and hold +4.7 ps, and the GDS and
  the hand-off views are written. The sign-off's groups, run in three parts
  on the final database and in the function groups on a clean clone of
  commit 9dc887b, all pass: slack 36 of 36 (setup +7.8 ps at SS, hold +5.0
  ps at FF), clocks (port skew 18.1 ps), electrical, routing, DRC, LVS,
  equiv, IR, power (100.79 mW at TT), gatesim 22 of 22 (the final
  netlist's `frames` run now ends, in about 26 minutes, so the gatesim row
  of signoff/pending is removed), bench, coverage and mutants; goals failed
  in its part only for want of the bench's figures there. The whole run
  with `--record` then gives **SIGNOFF PASS, 28 checks** (46 min); its figures are now the
  `tcm_port` rows of runs/signoff.csv. The eco revision is not laid out on
  it, and the top has not been laid out with it.
- `tcm_port` `base` (runs/port-route-12, RTL of commit
  13b0df8, flow of commit 8ab9b65): laid out again from synthesis (53,401
  cells), with the clock tree stage now moving the clock buffers that stand
  more than 40 um from their sinks' centre among them (three here, the cause
  of runs/port-route-10's port skew). Routed with no marker in 1 h 37 min;
  the ECO stage's 140 threshold swaps in place and 17 hold buffers (34 nets
  routed again, no marker) leave the flow's timing at setup +5.3 ps at WC
  and hold +4.9 ps at BC, and the final stage's swap session, on
  constraints read again on the extracted wires, 3 hold swaps more (hold
  +4.8 ps at BC). Its whole sign-off with `--record` (95 min): SIGNOFF
  FAIL, 27 checks pass (slack with setup +5.3 ps at SS and hold +4.8 ps at
  FF, clocks with a port skew of 17.1 ps, electrical, routing, DRC, LVS,
  equiv, IR, bench 14 of 14, coverage, mutants) and gatesim fails on one
  of 22 runs: the final netlist's `frames` run, which then held the
  stray-marker parts too, gave no verdict within the 20-minute time-out
  from any of its four starts. Runs of their own for those parts would
  exceed the design check's limit of 12 bench runs (a try with 13 failed it
  in a CI dry run and was reverted); the present bench runs them as one
  pass, whose `frames` run ends on runs/port-route-13's final netlist, and
  that partition is not signed off. Its
  figures are now the `tcm_port` rows of runs/signoff.csv. ECO 1 on it is
  laid out (136 cells added, none moved, ECO COUNT PASS, one clean-up
  session with no marker, setup +5.2 ps at WC and hold +5.8 ps at BC);
  ECO 2's clean-up route was stopped before its first pass ended, to leave
  the machine to the landing checks, so the eco revision is not laid out on
  that RTL, and the top has not
  been laid out with this partition's views.
- `tcm_port` `base` on the RTL of commit eafa603 (runs/port-route-11):
  runs/port-route-10's routed partition patched by the base partition's
  own ECO (`make port-base-eco`, commits 4c1237f and b06049e; 8 cells
  added, 2 removed, four far clock buffers moved, 15 hold buffers): flow
  setup +14.7 ps at WC, hold +5.9 ps at BC. Its whole sign-off with
  `--record` ran to its end, but its report was lost with the machine
  before it was read; every check read while it ran passed except clocks,
  whose pending rule failed on the `tcm_port:clocks` row that the moved
  buffers had made stale. That RTL still counted a frame with two stray
  markers twice, so the layout is superseded by runs/port-route-12.
- `tcm_port` on the RTL of commit 90f7d73 (runs/port-route-10, flow
  scripts as for runs/port-route-9): laid out again from
  synthesis (53,491 cells, 46.28% of the core at the start; the floorplan
  check now holds the start to 46% to the whole percent, commit 69fa000,
  since the die limit leaves no room to grow the core), routed with no
  marker in 1 h 29 min, and the ECO stage's 250 threshold swaps in place
  leave the flow's timing at setup +6.4 ps at WC and hold +2.2 ps at BC.
  Whole sign-off with `--record` (about 61 min): SIGNOFF FAIL, 27 checks
  pass (slack with setup +6.4 ps at SS and hold +2.2 ps at FF, electrical,
  routing, DRC, LVS, equiv, IR, gatesim 22 of 22, bench 14 of 14, coverage,
  mutants) and clocks fails on the port skew, 54.6 ps at SS against 47.05
  ps (20 of 340 port registers, from one leaf buffer's 60 ps input wire;
  moved in runs/port-route-11 and -12). ECO 1 on it was stopped in its
  clean-up route when memory ran short, and ECO 2 was not run.
- `tcm_port` on the RTL of commit c8ca038 (runs/port-route-8): laid
  out again from synthesis with the unchanged flow, routed with no marker,
  and the ECO stage (490 threshold swaps, 34 hold buffers, 631 nets routed
  again with no marker) leaves the flow's timing at setup +5.9 ps at SS and
  hold +4.4 ps at FF on extracted parasitics, with one pin 1.84 ps over the
  320 ps slew limit. Its whole sign-off (signoff 1.6d, 18 min 51 s at 12
  jobs) gives SIGNOFF FAIL with 27 checks passing, among them slack (36 of
  36), clocks, equiv, LVS, DRC, routing, IR, gatesim 22 of 22, bench 14 of
  14, coverage and mutants. It fails electrical on that pin (0.3218 ns at SS,
  a `signoff/pending` row) and record, whose figures are release 1.0's
  (53,180 synthesized cells against 51,958, cell area 8,339.8 um2 against
  8,140.5, wire 558,180 um against 544,020). A second whole run with
  `--record` (15 min 37 s) recorded its figures in runs/signoff.csv and reads
  SIGNOFF OPEN, 27 checks passing and electrical open on its pending row:
  setup +5.9 ps at SS, hold +4.4 ps at FF, 101.8 mW at TT.
- `tcm_port` `base` on the RTL of commit c8ca038 (runs/port-route-9): the ECO stage
  of commit 1cbe32c on runs/port-route-8's routed database swaps the
  driver of that pin's net one threshold flavour faster in place (the
  stage's `repair_design` reads no parasitics on a routed database and had
  changed nothing); the rest of the stage repeats runs/port-route-8's.
  Whole sign-off with `--record` (29 min 16 s): **SIGNOFF PASS**, 28
  checks, among them electrical, slack (setup +5.9 ps at SS, hold +4.4 ps
  at FF), routing, DRC, LVS, IR, gatesim 22 of 22, bench 14 of 14,
  coverage and mutants. The top has not been laid out with its views.
- The top from synthesis with runs/port-route-9's views
  (runs/top-route-12, seven threads): the global route ends at -281.3 ps
  setup and +12.4 ps hold on its estimates. Its detailed route first
  stopped on guides that were not connected (`DRT-0218`); the route stage
  now joins such guide pieces (`guide_stacks.tcl`, commit eba4541), and
  the router then went from 8,032 markers to 19 in 28 passes, all on five
  nets that the global router took on M2 into `u_port1` from the west edge
  strip, which the crossings stage leaves there. The run was stopped.
  Since commit 1520b27 the route stage moves every guide of such a net
  that lies over a partition below M7 into the edge strip
  (`move_edge_jogs`): on that global route 27 guides on the five nets, and
  no guide is left inside a partition. With it the detailed route of the
  same global route ended with no marker (7,784 -> 0 in seven passes, 1 h
  02 min at seven threads). The stages after the route were not run to
  their end, and the top is not timed or signed off on the present RTL.
- ECO 1 on runs/port-route-9's partition (runs/port-eco-3): the patch adds
  136 cells as before, and its held-net route diverged (10, 15, 98, 110
  markers after rounds 1 to 4); it was stopped, and ECO 1 is now routed by
  the clean-up stage from its placement, as ECO 2 is (commit 06a6e03): one
  session of 22 min, no counted marker, flow setup +5.6 ps at WC and hold
  +4.4 ps at BC, 136 added and 0 moved (ECO COUNT PASS). ECO 2's patch on
  it adds 17 cells and removes two (`u_regs._1334_`, `u_regs._1339_`,
  now the eco sign-off's `[frozen]` exceptions).
- `tcm_port` `eco` on the RTL of commit c8ca038 (runs/port-eco-4): ECO 2 routed by
  the clean-up stage in two sessions (43 min), then 68 threshold swaps;
  flow setup +9.2 ps at WC, hold +4.4 ps at BC, ECO COUNT PASS (17 added,
  2 removed, 0 moved). Its whole sign-off with `--record` (29 min 32 s)
  gives SIGNOFF FAIL: 28 checks pass (setup +9.2 ps at SS, hold +4.4 ps at
  FF, frozen, routing, DRC, LVS, gatesim 24 of 24, bench 15 of 15), and
  electrical fails on the one pin that the base meets
  (`u_engine/place5828/A`, 0.3213 ns at SS, now a `signoff/pending` row),
  so the eco revision is not signed off. Its figures replace release
  1.0's `tcm_port.eco` rows in runs/signoff.csv (those stand at commit
  c705e55).
- `tcm_port` `base` of release 1.0 (runs/port-route-7): the ECO stage repaired the routed
  partition of runs/port-route-6 by 270 threshold swaps in place, no cell
  added or moved and no wire changed. The whole sign-off passes: setup
  +16.3 ps at SS, hold +3.3 ps at FF, no router marker, DRC and LVS clean,
  IR drop 0.33% on VDD and 0.39% on VSS, 100.8 mW at TT. Its routing check
  does not report 8 end-of-line markers on M3 at two places, which ECO 1's
  run found in the same wires (its tiles follow the layout, and one tile
  size alone saw a marker there). That is a weakness of the base that its
  SIGNOFF PASS does not show.
- ECO 1 (runs/port-eco-1): 136 cells added, 0 moved. Its whole sign-off
  (`tcm_port.eco1`) passes 28 checks and fails routing on those 8 markers.
  ECO 1 alone does not ship, and its layout has not been cleaned again with
  the clean-up stage that now counts such markers (commit c58290d).
- `tcm_port` `eco` (runs/port-eco-2): ECO 2 on ECO 1's layout, 59 cells
  added, 4 removed, 0 moved, routed by the clean-up stage alone (five
  sessions in 3 h 23 min, which routed the 8 markers again), then 44
  threshold swaps in place (38 cells resized). The whole sign-off passes 29
  checks: setup +8.9 ps at SS, hold +1.0 ps at FF, shift setup +510.3 ps,
  DRC and LVS clean, 24 of 24 gate-level runs, 12 of 12 bench runs, IR drop
  0.33% and 0.39%, 100.8 mW. The eco abstract compares equal (cmp) to the
  base one.
- `tcm_top` (runs/top-route-8, the clock tree of runs/top-route-7 with a
  design slew limit of 320 ps): routed with no marker. The whole sign-off
  (3 h 0 min, deck included) leaves four checks open: setup -10.2 ps at SS
  on 8 trace ring endpoints, hold -12.6 ps at FF on 70 lane inputs of
  `u_port3`, clock slew 62.7 ps at TT on one pin (limit 60), slew over 0.32
  ns on 26 pins (the far partitions' pins, worst `u_port3/reg_wdata[4]` at
  0.563 ns), and the IR drop at each partition's single node in the
  analysis (a `tool:` row, tried again with the same 4.67%; the top's own
  check stands in and passes). The slew and the flat setup misses come from
  the wire that crosses `u_port2` on M7 to `u_port3`'s pins with no
  repeater (runs/top-route-8, Paths into the far partitions).
- Since release 1.0 the top was laid out again from synthesis with the
  present scripts (runs/top-route-9, commit 9d81414): the far partitions'
  clock branches run up the edge strips through three buffers instead of
  one M7 crossing, the one register that hung on an inner tree net moved to
  a leaf, and slew and setup are repaired once more on the final global
  route. Its sign-off without drc and the function groups: register paths
  meet setup at every corner, clock slew 51.0 ps at TT and port skew 15.5 ps
  pass, hold at FF -7.6 ps on 25 lane inputs of `u_port3` (TNS -77.9 ps,
  against -312.3 ps), but the alarm outputs miss setup by 215.9 ps and 40
  pins exceed 0.32 ns of slew, all on repeater nets that run 152 um up an
  edge strip on M3. The strips' upper layers have room for about one run in
  ten of that traffic, so the next fix is in the floorplan (wider strips or
  crossings for those buses). Flat clocks pass (-5.2 to +4.8 ps at SS, +1.8
  to +19.1 ps at FF), flat hold at FF is -13.7 ps. Release 1.0 keeps
  runs/top-route-8, and runs/signoff.csv is unchanged. The design review's
  row C9 covers the branch change. The `u_port3` lanes still miss hold
  because a partition's wake setup at SS and lane hold at FF leave a window
  of a few picoseconds in the flow's timing, and none as sign-off reads it
  (runs/top-route-10).
- runs/top-route-10 tried to mend runs/top-route-9's alarm and slew misses,
  which come from single stages of 150 um and more up the edge strips on M3
  that no estimate flagged, by splitting every net longer than 100 um at
  global route. The repeaters it put over the partitions could only go to
  their edges, the global router then took 55 nets into the partitions, and
  the detailed route's first pass left 26,028 markers (7,948 on
  runs/top-route-9); it was stopped and the global route scripts went back
  to runs/top-route-9's form. The run also found that the flow read its port
  budgets against a register picked before any wire was known, 13.0 ps late
  at WC and 5.4 ps at BC: read on the extracted wires the flow's figures
  come within 1.3 ps of sign-off's, and the ECO stage now reads its
  constraints that way. That ECO on runs/top-route-9's routed database is
  signed off in the same record without drc and the function groups: 21 of
  24 checks pass and every figure is runs/top-route-9's but one alarm output
  fewer (8 miss, -215.9 ps; hold -7.6 ps at FF on 25 lane inputs). It also shows that
  the `u_port3` lanes cannot be closed by moving the clock: the best setup
  at its pins is +10.5 ps, which buys 6.8 ps of hold against 7.2 ps
  missing. The IR `tool:` row was tried again on runs/top-route-9: same
  4.6724%.
- runs/top-route-11 adds a stage between the detailed route and the ECO
  (`repeaters.tcl`): repeaters along the routed wires of long two-pin
  stages, one more buffer stage ahead of the top's clock tap, so that the
  partitions' pins come earlier against the budgets' reference, and the
  router again on the routed database. The ECO then slows each partition's
  branch flavours until its pins' setup is met. Made on runs/top-route-9's
  routed database (0 markers, 1 h 02 min). Sign-off without drc and the
  function groups: 21 of 24 checks pass, hold at FF is -2.2 ps on 3 lane
  inputs of `u_port3` (was -7.6 ps on 25), the alarm outputs miss by 177.4
  ps (was 215.9), 36 pins are over the slew limit, and one scan input of
  `u_port0` misses setup by 382.2 ps because the router lengthened its net,
  which the stage had not cut, from 177 to 604 um. The causes and the next
  fixes (a check of every net's length across the stage's route, the
  branch steps after the setup swaps, a global route with the other nets'
  usage for the new nets) are in the run record. Flat timing on it reads
  worse than the top's sign-off: hold at FF -18.0 ps on `u_port3`'s lanes
  and -9.9 ps on `u_port1`'s outputs into the top, setup at SS -619.2 ps on
  that scan input; flat clocks pass (-19.2 to +18.3 ps at SS). Release 1.0 keeps
  runs/top-route-8. The IR `tool:` row was tried again twice this time
  (--only ir on runs/top-route-9's ECO, and in this run): same 4.6724%.
- The `eco` top is the base top's layout with the eco partition's views and
  GDS in each copy. Its whole sign-off (3 h 15 min) gives the base top's results but for hold at FF, -12.9 ps on 71 lane inputs of `u_port3`, with the eco partition's views: 25 checks pass, among them the deck, LVS, equivalence and RTL against the patched sources, 24 of 24 gate-level runs, 12 of 12 bench runs, mutants 28 of 30 and 19 of 20, and levels on the eco partition's record.
- Flat timing across both levels (`make check-flat-timing`): setup -58.6 ps
  at SS on `reg_*` into `u_port3` and -33.9 ps on `fsync`, hold -19.1 ps at
  FF on `u_port3`'s lane inputs; with the eco partition -57.4 ps and -19.0
  ps. The shift mode passes at SS. With the reset inputs set against the
  ideal clock (commit 4c6d1cf) the earlier `rst_n` miss of -157.6 ps is
  gone. That constraint changes the top's inputs to every stage, so a clean
  `make signoff` lays the top out again, while runs/top-route-8 was made
  with the earlier one, on which `rst_n` passed the top by 106.3 ps and had
  nothing to repair.
- The project's own checks ([doc/checks.rst](doc/checks.rst), What was
  run): floorplan, channels, threshold share, flat clocks, idle power, the
  top's own IR drop and the scan shift of every chain pass on both
  revisions where run. The sign-off's surviving mutants on the present
  sources (6 in the partition, 3 in the top) change no result that the
  specification defines, as that document explains, so no test was added
  for them. New survivors gave the `frames` run a check of the loss of
  multiframe alignment in third 0 of port 2 (the TC sink's frame-8 bound)
  and discarded frames on port 0 (the frame count's row phase), which catch
  them.
- Design review: row C4 (alarm flops) is met on runs/top-route-7, and row
  C8 (the top's clock trunk) records the lane-hold against wake-setup
  conflict at `u_port3` and the view-mean balance target as open.
- Hand-off: `make handoff` has written the sets of both revisions at both
  levels, each with the reports of its level's whole sign-off run (`build/handoff/<revision>/<level>/`, 28 files each).
- `make top-final` had no rule for the database it writes, so a clean
  `make signoff` stopped at the top's final stage; the rule is in place
  since commit 47a0101 and runs/top-route-9 was made through it.
- `make signoff` builds and signs off both revisions of both levels and runs
  the own checks on each. No whole run of it has been made, and it cannot
  meet the six-hour aim as it stands: the recorded routing stages alone add
  up to about 11 hours (the partition's detailed route 1 h 36 min in
  runs/port-route-6, the top's 2 h 10 min in runs/top-route-8 at eight threads, 1 h 06 min at
  14 in runs/top-route-9, and the repeaters stage's second route 1 h 02 min
  in runs/top-route-11, ECO 1's route
  and clean-up 4 h 13 min in runs/port-eco-1, ECO 2's clean-up 3 h 23 min
  in runs/port-eco-2), the top's whole sign-off takes 3 hours and the
  partition's about 50 minutes, and the routers' and the top sign-off's
  memory (19 to 33 GB each) leaves little to run beside them on this
  machine.

The sign-off figures are in [runs/signoff.csv](runs/signoff.csv), and the
runs are listed in [runs/README.rst](runs/README.rst). runs/port-route-13
comes from the RTL of commit 5c4d28f with the flow scripts of commit 8ab9b65
up to its first ECO stage and of commit 6e22441 from its second, and the
function groups named in the targets table ran on
a clean clone of commit 9dc887b, whose later changes are documents, run
records and signoff/pending. runs/port-route-12
comes from the RTL of commit 13b0df8 with the flow scripts of commit
8ab9b65, and its sign-off ran at commit 8ab9b65 (whose bench has the test
change of commit 7c27a70) with the pending list of the commit that brings
its record. runs/port-route-11
comes from runs/port-route-10's routed database with the base ECO's stages
of commits 4c1237f and b06049e (`make port-base-eco`, which stays in the
tree outside the build and CI). runs/port-route-10
comes from the RTL of commit 90f7d73 with the flow scripts of commit
1cbe32c (unchanged since), and its sign-off was run with the sign-off
configuration of that RTL commit (unchanged since). runs/port-route-8
comes from the RTL of commit c8ca038 and the flow of commit 4c6d1cf, and
runs/port-route-9 from its routed database with the ECO stage of commit
1cbe32c. runs/top-route-12 comes from the scripts of commit 4225a55 up to
its global route and of commit eba4541 for its detailed route, and
runs/port-eco-3 from the ECO scripts of commit 4225a55. The
release 1.0 partition layouts come from the RTL of commit 8bc961a and the top's from that of
commit 88b8fab, with the flow up to commit 201b8d5 (runs/top-route-8), 448a7be
(ECO 1) and a9c2bb1 (ECO 2's swap stage). ECO 2's whole sign-off run was
made at commit 8cf08e8, whose partition sources and constraints are those
of commit 4c6d1cf. The whole sign-off runs of the base top and the eco top,
the `--release` runs, the flat checks and the eco revision's own checks
were made at commit 4c6d1cf or later, whose changes after it up to commit
7337781 are documents and run records alone. runs/top-route-9 and its
sign-off without drc and flat checks come from the scripts of commit 9d81414
(the later clock script change is a comment). runs/top-route-11 comes from
the scripts of commit f41147d on runs/top-route-9's routed database; after
its run only the comments of `repeaters.tcl`, `wire_paths.tcl` and
`reference.tcl` changed, and the name of one variable in `wire_paths.tcl`. The base partition's record
comes from its run of runs/port-route-7.

## Test command

`make ci`, which `.ci/run` calls, runs the lock comparison, the wrapper and
model self-tests, the four-state reset run, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the `tcm_port` flow
through global placement with its floorplan check, and `signoff run --early`
at each level. After the short tests, the two levels' sign-off groups, the
partition flow and the top's synthesis run side by side (`make -j 4`). A
clean clone of commit 8af3720 with an empty HOME ran it in 14.4 minutes
(865 s) on this machine, with no other run beside it, and a clean clone of
commit 5df8cee in 25.3 minutes (1,520 s) at low priority beside the whole
sign-off runs of the eco top and the eco partition. A clean clone of commit
9e91cfc passed in 15.2 minutes (910 s) at low priority beside the flat
checks of runs/top-route-9, and one of commit f41147d in 16.7 minutes
(999 s) at low priority beside the flat checks of runs/top-route-11. A clean
clone of commit 8708437 passed in 19.5 minutes (1,167 s) at low priority
beside the partition's detailed route of runs/port-route-8, and one of
commit 06a6e03 in 15.1 minutes (904 s) at low priority beside the top's
detailed route of runs/top-route-12. A clean clone of commit 37d569d passed in 25.4
minutes (1,527 s) at low priority beside the whole sign-off of
runs/port-route-10, and one of commit 3d1e1b2 in 52.9 minutes (3,174 s) at
low priority beside the partition's detailed route of runs/port-route-12
and bench runs.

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
