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

![tcm_port after global placement](runs/img/port-place-6.png)

## Status

The RTL, reference model and testbench are complete at full size, and the
`tcm_port` flow runs through global placement. Nothing is signed off yet: no
level has been routed, and no whole `signoff run` has been made. RTL freeze is
not declared. Every miss stands in [signoff/pending](signoff/pending) with its
figure.

| target | limit | measured | from |
|---|---|---|---|
| lane throughput | 1 word a cycle | 1.0 word a cycle | `signoff --only bench`, workload run |
| lane latency | 6 cycles, equal for every slot | 6 (min 6, max 6) | `signoff --only bench`, every run |
| bench runs | all pass, under 40 s | 10 of 10, 30 s | `signoff --only bench` |
| mutants, `tcm_top` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| mutants, `tcm_port` | 26 of 30, 14 of 20 | 26 of 30, 12 of 20 (open) | `signoff --only mutants` |
| `tcm_port` cells | about 24,000 estimated, 72,000 at most | 52,181 synthesized, ACC_PATHS 24 | `make port-synth` |
| SLVT share | 25% at most | 22.1% of placed cells | `make port-place` |
| `tcm_port` utilization | 46% at the start | 45.9% start, 48.1% placed | `make port-place` |
| core clock at SS, placed `tcm_port` | WNS no worse than -47 ps | WNS -16.2 ps, TNS -30.2 ps | `make port-place`, runs/port-place-6 |
| `tcm_top` placement | WNS no worse than -47 ps | WNS +0.9 ps, TNS 0; no overflow over the trace macros | `make top-place`, runs/top_place |
| routing, IR drop, idle power, DRC, LVS | specification | not run yet | |

The placed slack is at the slow corner with ideal clocks, 5% derates and the
30 ps setup uncertainty, before clock tree synthesis.

Figures come from commit 21bc70a and the runs named in
[runs/README.rst](runs/README.rst).

## Test command

`make ci`, which `.ci/run` calls, runs the lock comparison, the wrapper and
model self-tests, the four-state reset run, `signoff run --only
lock,design,bench` and the mutants at both levels, the `tcm_port` flow through
global placement with its floorplan check, and `signoff run --early` at each
level.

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
| `tests/` | unit tests, the four-state run and the wrapper tests |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for the sign-off |
| `doc/` | specification, interface, physical design, design review |
| `runs/` | run table, run records and layout pictures |
