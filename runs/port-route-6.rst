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

Sign-off (``signoff run signoff/tcm_port.toml``, whole) of the final
database passed lock, placement, size, structure, grid, design,
equivalence, electrical (no slew miss), parasitics, corners, crossings and
LVS, and left slack open: setup func SS -61.9 ps on 47 of 16,124 endpoints
and hold FF -0.8 ps on two (``scan_in[4]`` into a lane AIS flag's scan
input). The kernel then stopped the run, short of memory beside the top's
detailed route and the partition ECO's, before the remaining checks.
