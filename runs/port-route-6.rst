port-route-6: routed clean in 1 h 36 min, slew met, setup -61.9 ps on a macro address
======================================================================================

The partition rebuilt from synthesis of the RTL of commit 8bc961a with the
flow of commit 73e7c0a: a gap of two halos in each counter stack, slew and
capacitance margins (25% and 20%) and buffering of wires over 100 um in
every repair from placement on, the repeaters on the wake pins' wires
removed before their port buffers move back, setup margins of 20 ps at the
tree and 40 ps at global route, a hold margin of 15 ps at global route, a
graded layer reserve (M2 30%, M3 20%, M4 to M6 15%) and the new grepair
stage. Every stage ran at eight threads (``make port-handoff NUM_CORES=8``).
Logs are in ``build/port/logs``.

.. image:: img/port-route-6.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. The router left no marker.

===============================  ============  ============  ==============================
stage                            setup WNS     hold WNS      note
===============================  ============  ============  ==============================
synthesis                        not timed     not timed     51,970 cells
placement (ideal clocks, SS)     +24.9 ps      -12.6 ps      342 wire and slew buffers
clock tree (placement est.)      +6.4 ps       +9.6 ps       2,165 hold buffers, 49%
global route, before repair      -174.3 ps     -27.7 ps      no overflow
global route, after repair       -112.5 ps     +2.8 ps       2,551 hold buffers, 51%
grepair (fresh global route)     -60.8 ps      -4.6 ps       before its repair
grepair, after repair            -29.0 ps      -1.2 ps       462 buffers
routed, extracted (final.tcl)    -61.9 ps      -1.1 ps (FF)  TNS -422 ps
===============================  ============  ============  ==============================

Detailed routing took 1 h 36 min at eight threads and 27.0 GB at its peak,
against 2 h 21 min and three markers left for good in ``port-route-4``:

=============  ======  =====  =====  ====  ===  ===  ===
pass           1       2      3      4     5    6    7
=============  ======  =====  =====  ====  ===  ===  ===
port-route-6   25,261  5,796  4,641  282   11   1    0
port-route-4   28,640  6,932  5,206  91    3    3    3
=============  ======  =====  =====  ====  ===  ===  ===

The counter stacks' gap removed the three M4 markers, and the reserve on M2
and M3 moved a tenth of their demand up and cut the first pass by an
eighth (26.5 min against 32). The first pass still dominates, and 21,000 of
its markers are on M2 and M3, 8,049 of them end-of-line keep-outs on M2.
Where they stand was not mapped; this run also carries 4,716 hold buffers
against 2,346 in ``port-route-4``.

The worst path after extraction runs from ``u_engine/init_active`` into
the address of ``u_config2``'s macro, through the initialization address
select and three hold buffers that the global route stage put on the same
net for the macro's 50 ps of hold::

    u_engine/init_active$_SDFF_PP1_/QN   417.9
    u_engine/hold11618/Y                 463.4
    place6448/Y (BUFx5, 20 loads)        772.8   140.6 ps with its wire
    u_engine/hold11886/Y                 894.2
    u_engine/hold12175/Y                 999.9
    u_engine/u_config2/u_macro/addr_in[3]  1282.5  required 1220.6  -61.9 ps

The next 45 endpoints are page-slot registers fed from the lane's claim
and the slot half select, at -15.6 ps and better. The slew misses of
``port-route-4`` (159 pins at SS) are gone.

Tried and taken back on the way:

- A hold margin of 15 ps in the clock tree stage with wires buffered at
  60 um: 3,812 hold and 1,946 wire buffers, and global routing at M2 45%
  and M3 30% ran three rounds of 30 extra iterations without converging.
- A hold margin of 25 ps at global route: 7,349 endpoints fell short, and
  the repair had not finished its first round after 15 minutes.
- The clock tree stage's first run left -39.4 ps at the clock gate's enable,
  where the path from ``fsync`` ran out to the placement repair's repeaters
  and back once the port buffer had moved to its pin.

Sign-off (``signoff run signoff/tcm_port.toml --record``, whole) of the
final database: SIGNOFF OPEN, 27 checks pass and slack alone is open. The
first whole run was stopped by the kernel, short of memory beside the top's
detailed route and the partition ECO's, after 13 checks; the second ran with
the top's route stopped.

=========================  =======================  =======================
figure                     port-route-6             port-route-4
=========================  =======================  =======================
setup, func SS             -61.9 ps, 47 endpoints   -31.5 ps, 50 endpoints
setup, func TT / FF        +137.8 / +189.0 ps       +97.6 / +150.8 ps
hold, func FF / SS         -0.8 ps (2) / +12.5 ps   -4.1 ps / +10.2 ps
setup, shift SS            +511.4 ps                +523.3 ps
slew over 0.32 ns at SS    none                     159 pins
router markers             0                        3 (M4)
DRC deck markers           0                        0
IR drop                    0.39% (2.7 mV)           0.34%
power at TT                100.8 mW                 100.2 mW
port skew at SS            13.9 ps                  25 ps
cell area, utilization     8,140 um2, 51.2%         7,524 um2, 49%
=========================  =======================  =======================

The two hold misses at FF are ``scan_in[4]`` into a lane AIS flag's scan
input, by 0.8 ps, in both modes.
