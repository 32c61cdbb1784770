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

![tcm_port routed](runs/img/port-route-4.png)

## Status

RTL freeze is declared at commit 2c2f472, which registers each engine page
slot's step enable and half select (reason: the routed partition of
runs/port-route-3 missed setup by 91.5 ps on those paths). Every later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. The one change since, commit 8bc961a, touches only the
partition's simulation checks, which now wait until a reset has acted
(reason: every gate-level run of the top, whose partitions simulate as RTL
there, failed on them at its first edges). The partition's layout is built
from the RTL of 2c2f472; sign-off's rtl and equiv checks pass it against
the RTL of 8bc961a (`signoff run signoff/tcm_port.toml --only rtl,equiv`),
and a rebuild from the current RTL (`make signoff`) synthesizes it anew.

The RTL, reference model and testbench are complete at full size. `tcm_port`
is routed to GDS from committed scripts and has had a whole sign-off run
(SIGNOFF OPEN): it misses setup by 31.5 ps, hold at FF by 4.1 ps and the
slew limit on 159 pins, and the router leaves three M4 markers; every other
check passes (runs/port-route-4). The ECO stage that should repair those
misses on the routed partition does not converge yet (runs/port-route-5) and
is off. `tcm_top` is routed on the routed partition's views, with four
bounded detailed passes that leave 45 router markers, all in the trace
region, and streamed to GDS; on that database setup misses by 225.3 ps at SS
and hold by 53.3 ps at FF, and its whole sign-off run is SIGNOFF OPEN with
19 checks passing, DRC among them (runs/top-route-5). Nothing is signed off. Every miss stands in
[signoff/pending](signoff/pending) with its figure.

| target | limit | measured | from |
|---|---|---|---|
| lane throughput | 1 word a cycle | 1.0 word a cycle | `signoff --only bench`, workload run |
| lane latency | 6 cycles, equal for every slot | 6 (min 6, max 6) | `signoff --only bench`, every run |
| bench runs | all pass, under 40 s | 11 of 11, 37 s | `signoff --only bench`, commit 2c2f472 |
| mutants, `tcm_top` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants`, commits 2c2f472 and 8bc961a |
| mutants, `tcm_port` | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, commits 2c2f472 and 8bc961a |
| coverage | 90% of lines and branches | `tcm_port` 99.4% / 99.5%, `tcm_top` 99.5% / 99.6% | `signoff --only coverage`, commits 2c2f472 and 8bc961a |
| `tcm_port` cells | about 24,000 estimated, 72,000 at most | 52,002 synthesized, ACC_PATHS 24 | `make port-synth`, runs/port-route-4 |
| `tcm_port` utilization and aspect | 46% at the start, 1.5:1 | 45.8% start (fixed outline), 1.500, 49% routed | `make check-floorplan`, runs/port-route-4 |
| SLVT share | 25% at most | 22.7% routed `tcm_port`, 19.0% of the top's own cells, 22.4% of the top with its partitions | `make check-vt-share`, runs/port-route-4 and runs/top-route-5 |
| core clock at SS, routed `tcm_port` | slack not negative | WNS -31.5 ps on 50 endpoints; hold -4.1 ps at FF | sign-off, runs/port-route-4 |
| `tcm_port` routing | no overflow, no DRC | no overflow, 3 router markers (M4) | runs/port-route-4 |
| `tcm_top` clock tree | slack not negative | WNS -19.6 ps, hold -8.0 ps on placement estimates with the routed partition's views | runs/top-route-4, repeated in runs/top-route-5 |
| `tcm_top` routing | no overflow, none over the trace macros | four bounded detailed passes: 45 markers, all in the trace region, none over the partitions (16,262 after the one pass of runs/top-route-4); global route overflow only over the partitions (the router's own count), none over the trace macros | runs/top-route-5 |
| top channels | 12 um at most | 10.8 um macro channels | `flow/tcm_top/floorplan.tcl` |
| scan chains | every chain shifts | 8 of 8 `tcm_port` chains (945 flops each) on the routed partition of runs/port-route-4; 9 of 9 `tcm_top` chains on the final databases of runs/top-route-4 and runs/port-route-4 | `make scan-sim-port scan-sim-top` |
| idle power | 15% of full load | 4.2% at TT (4.10 of 96.53 mW), 12.4% at SS, on the final netlists of runs/port-route-4 and runs/top-route-4 | `make check-idle-power` |
| `tcm_port` whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, among them LVS, DRC (0 deck markers), equivalence, gate-level simulation, clocks (port skew 25 ps at SS), power (100.2 mW at TT) and IR drop (0.34%); open: slack, electrical, routing | `signoff run signoff/tcm_port.toml --record` (runs/signoff.csv), runs/port-route-4 |
| `tcm_top` whole sign-off, flat timing | SIGNOFF PASS, specification | SIGNOFF OPEN on the routed top of runs/top-route-5: 19 checks pass, among them DRC (no deck marker outside the rules that stock blocks break too), gate-level simulation (22 of 22 runs), crossings and power (476.5 mW at TT); open: routing (45 markers), lvs (9 shorts), slack, clocks, electrical, ir (3.67%), equiv, rtl, parasitics, levels. Flat timing on the final layouts of runs/port-route-4 and runs/top-route-5: setup -73.3 ps at SS, hold -112.7 ps at SS and -111.7 ps at FF, at the partitions' `reg_*`, `trc_*` and `dfc_*` pins; partitions clocked +35 to +92 ps after the top at SS | `signoff run signoff/tcm_top.toml -D partition=block --record` (runs/signoff.csv), `make check-flat-timing check-flat-clocks` |

Figures come from the RTL of commit 2c2f472 (both layouts) and of commit
8bc961a (bench, coverage, mutants, and the top's gate-level runs), and the
flow of commits bcbd17b to ed1bd54, through the runs named in
[runs/README.rst](runs/README.rst). The sign-off figures of both levels are in
[runs/signoff.csv](runs/signoff.csv).

## Test command

`make ci`, which `.ci/run` calls, runs the lock comparison, the wrapper and
model self-tests, the four-state reset run, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the `tcm_port` flow
through global placement with its floorplan check, and `signoff run --early`
at each level.

Outside CI, `make signoff` rebuilds both levels to GDS and runs the sign-off
and the project's own checks (doc/checks.rst), `make scan-sim-selftest` and
`make checks-selftest` show those checks failing on bad inputs, `make
bench-cases` shows the bench failing on faulty RTL, and `make test-review`
runs the review cases of the later plan changes.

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
