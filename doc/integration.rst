hambergite-tcm integration notes
================================

hambergite-tcm is delivered as one hard block, ``tcm_top``, for the path and
tandem-connection overhead of four STS-768/STM-256 ports between the pointer
processors and the time-slot interchange of a 160 Gb/s cross-connect framer.
It runs at 1.0625 GHz in ASAP7. The block contains four copies of the hardened
partition ``tcm_port`` (``u_port0`` to ``u_port3``), one per port, twelve
256x256 trace SRAMs and the top's own logic. The chip connects to the top's
pins and bumps only, never to a partition. Port ``q`` enters on
``ing<q>_*`` and leaves on ``egr<q>_*`` exactly six core cycles later, and
software reaches every register through the register ring.

Two revisions ship, with the same pins, outline and timing budgets. ``base``
is the design as specified, and ``eco`` adds two late changes inside the
partition, incoming-AIS transparency and a sticky loss of TC multiframe
(see `Choosing base or eco`_).

The block is not signed off. Both levels are routed and have had a whole
sign-off run, which is OPEN at each level, and the misses are listed under
`Open items`_. Each figure below names the run that made it, and the record
of each run is kept in ``runs/`` under the run's name.

Outline and pins
----------------

The die is one column of the four partitions, with the trace region between
``u_port1`` and ``u_port2``. ``u_port0`` and ``u_port1`` are mirrored about
the x axis, so the edge of every partition that carries its register, trace
and defect pins faces toward the trace region. The lanes of port ``q`` enter
on the west edge level with ``u_port<q>`` and leave on the east edge at the
same heights. The clock, the core reset, the system pulses and the test pins
enter on the west edge beside the trace region, and the ring and alarm pins
are centred on the south edge. The north edge has no pins.

============================  =================================================  ===============
quantity                      value                                              from
============================  =================================================  ===============
die                           222.102 x 878.850 um, 195,194 um2 (outline         top-route-5
                              limit 206,000 um2)
partition outline             222.102 x 148.770 um                               port-route-4
``u_port0``                   MX, y 4.326 to 153.096 um                          top-route-5
``u_port1``                   MX, y 157.686 to 306.456 um                        top-route-5
trace region                  y 306.456 to 576.720 um, twelve 33.25 x 84 um      top-route-5
                              macros in four columns of three
``u_port2``                   R0, y 576.720 to 725.490 um                        top-route-5
``u_port3``                   R0, y 730.080 to 878.850 um                        top-route-5
signal pins                   694 (544 lane, 24 on the west edge beside the      top-route-5
                              trace region, 126 on the south edge)
============================  =================================================  ===============

Every signal pin is a 0.240 um stub into the die, 0.024 um wide, on the
track grid of its layer. Positions are pin centres in die coordinates.

==============================================  =====  =====  ================================  ========
pins                                            edge   layer  position (um)                     pitch
==============================================  =====  =====  ================================  ========
``ing0_*``                                      west   M4     y 93.132 to 151.020               0.864
``ing1_*``                                      west   M4     y 246.492 to 304.380              0.864
``ing2_*``                                      west   M4     y 578.796 to 636.684              0.864
``ing3_*``                                      west   M4     y 732.156 to 790.044              0.864
``egr<q>_*``                                    east   M4     as ``ing<q>_*``                   0.864
``scan_in[0:8]``                                west   M4     y 307.212 to 310.284              0.384
``clk``, ``rst_n``, ``fsync``                   west   M4     y 396.348 to 397.116              0.384
``sec_tick``, ``test_mode``, ``scan_en``        west   M4     y 397.500 to 398.268              0.384
``scan_out[0:8]``                               west   M4     y 572.892 to 575.964              0.384
``ring_clk``, ``ring_rst_n``                    south  M5     x 75.036 and 75.612               0.576
``ring_in_*``                                   south  M5     x 76.188 to 107.868               0.576
``ring_out_*``                                  south  M5     x 108.444 to 140.124              0.576
``alm_path``, ``alm_tc``, ``alm_frame``         south  M5     x 140.700 to 147.036              0.576
==============================================  =====  =====  ================================  ========

The 68 lane pins of a port run from the end nearest the partition's
interface edge in the order ``valid``, ``sof``, ``toh``, ``poh``, then
``data`` from bit 0 to bit 63. Ports 0 and 1 therefore have ``valid`` at the
north end and ports 2 and 3 at the south end. On the south edge the ring
fields go west to east as ``valid``, ``resp``, ``write``, ``err``, ``addr``
and ``data``, each bus from bit 0, and the alarm buses follow from bit 0.

The floorplan stage now stands every partition one edge strip of 4.32 um in
from the west and east die edges, and each lane gets a port buffer in that
strip (physical design, Top level). The layout of top-route-5 was built
before that change, so there each lane pin lies on its partition pin with
no buffer between. The design review (row C6) gives the new die as
230.742 x 878.850 um (202,788 um2). Every west and east pin keeps its
height, and every south pin moves 4.32 um east.

The partitions route signals up to M6 and have their supply pins on M6. The
top routes signals up to M7, which is its only layer over a partition, and
carries power on M7 to M9. The top's abstract blocks every layer that the
block uses over the whole die, pins aside, so nothing of the chip can be
routed across the block.

Clocks
------

=================  ============  ========  ======  ====================================
clock              pin           period    mode    note
=================  ============  ========  ======  ====================================
``core_clk``       ``clk``       0.941 ns  func    the lanes, partitions and top logic
``ring_clk``       ``ring_clk``  5.0 ns    func    ``ring_slave`` only, asynchronous
                                                   to ``core_clk``
``scan_clk``       ``clk``       10 ns     shift
``scan_ring_clk``  ``ring_clk``  10 ns     shift
=================  ============  ========  ======  ====================================

Clock uncertainty is 30 ps for setup and 8 ps for hold in every mode. The two
functional clocks meet only in the ring handshake, where every path is bounded
to one core period and has no hold check.

Inside the block each partition gates its whole tree with one ICG at its
root, and the top gates ``trace_compare`` and the core side of
``ring_slave`` in the same way. The core clock enters on the west edge beside
the trace region. A trunk of fixed buffers brings it to the four partition
clock pins and to one tap for the top's own trees (physical design, Top
level, Clock tree). The pins of ``u_port0`` and ``u_port3`` lie a whole
partition away, across ``u_port1`` and ``u_port2`` on M7, and each of those
crossings ends in a buffer beside its pin. Each near branch carries one
stage and five trim buffers instead. The trims are cells and the crossings
wire, so the match holds at one corner only. On top-route-7 the far pins
come 1.5 to 8.2 ps before the near ones at SS and 2.7 to 10.4 ps after them
at FF. The buffers of a far branch take slower flavours until the wake input
``ing<q>_valid`` of its partition meets setup at SS, which costs the lane
inputs of that partition hold at FF. A chain of 15 buffers ahead of the tap
and shorter chains ahead of each group of the top's registers delay those
registers to the mean arrival at the four partition pins plus the
partitions' insertion delay. The flow takes that delay as the mean of the
four clock tree path values of the partition's timing view. The top is
built on those views, not on the partitions' netlists, so the balance holds
only as far as the views describe the routed partition.

The port budgets below count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. A chip path into or out of the block is
therefore timed with the block's insertion delay added on the block's side,
as the min and max clock tree paths of a Liberty view give it. The
partition's views carry them, and so do the top's own (see `Hand-off files`_).

==============================================  =================  ===============  =================  ====================================
quantity                                        SS                 TT               FF                 from
==============================================  =================  ===============  =================  ====================================
partition view, earliest register (rise, fall)  278.5, 300.6 ps    219.5, 231.0 ps  187.7, 193.8 ps    hand-off views of port-route-7
partition view, latest register (rise, fall)    373.9, 408.1 ps    306.1, 331.8 ps  270.4, 291.1 ps    same
partition view, mean of the four                340.3 ps           272.1 ps         235.7 ps           same
partition alone, mean register arrival          321.9 to 324.0 ps  not measured     217.5 to 218.5 ps  port-route-7 timed alone with the
                                                                                                       top's pin slew (design review,
                                                                                                       row C8)
trunk buffer stage                              20.4 to 21.1 ps    not measured     13.6 ps            top-route-7 (FF: estimate of the
                                                                                                       clock tree stage)
stages ahead of the top's tap                   15                                                     top-route-7
spread of the top's own registers               113.2 ps           67.0 ps          49.4 ps            sign-off of top-route-7
partitions' registers against the top's mean    -8.1 to -2.1 ps    not measured     +6.3 to +17.8 ps   flat clocks on port-route-7 and
                                                                                                       top-route-7 (limit 30 ps)
==============================================  =================  ===============  =================  ====================================

A partition's own registers arrive 16 to 18 ps earlier on average than the
mean of its view's four values. Flat timing reads both netlists with their
parasitics, and on the layouts of port-route-7 and top-route-7 it puts the
partitions' registers within the 30 ps limit of the top's mean at both
corners. The flat figures recorded before commit ae15733 (+12.3 to +18.3 ps
at SS and +19.1 to +30.5 ps at FF) were timed without wires, because the
flat check did not read the SPEF files correctly until then. The spread of
the top's own registers at SS comes mostly from the 20 scan lockup latches,
which the tree reaches last. The top's flops alone spread 59.5 ps at SS and
45.5 ps at FF in the same sign-off run.

Two points are open on top-route-7 (design review, row C8). At ``u_port3``
the wake input's setup at SS and the lane inputs' hold at FF pull the far
branch in opposite directions. The wake input keeps 12.7 ps of setup, while
23 lane inputs of ``u_port3`` miss hold at FF by up to 4.9 ps
(``ing3_data[3]``) and ``ing0_data[3]`` of ``u_port0`` misses by 1.8 ps. The
flow now slows the far branches at global route, ahead of hold repair, so
that delay cells can go on the lane nets, and no layout has been built that
way yet. The balance target is still the mean of the view's four values.
Timed through the view, ``u_port3``'s registers read +35.0 ps from the top's
mean at FF, over the 30 ps limit, so the partition's mean register arrival
must be written with its views before the balance can use it.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are
asynchronous, active low, and may change at any time relative to the clocks
and the data. ``rst_n`` is synchronized by two flops in the top and again in
every partition, ``ring_rst_n`` in the top alone, and each is also
synchronized into the top's other clock domain. Every other flop resets
synchronously, so both clocks must run while a reset is held.
Each reset pin is bounded to one core period up to the first stage of every
synchronizer, so all of them see a release within about one cycle of each
other.

==============  ==========================  ==========================================
reset           minimum low time            effect
==============  ==========================  ==========================================
``rst_n``       24 core cycles and 4 ring   all core logic of the top and the
                cycles                      partitions, then the initialization walk
``ring_rst_n``  4 ring cycles               the ring side and both ends of the
                                            handshake, while the core keeps its
                                            state
==============  ==========================  ==========================================

The lengths are the specification's (Clocks and resets). Each partition's
flops enter and leave reset at the third core edge after ``rst_n`` falls or
rises. The top's core reset synchronizer drives only registered copies of
the reset, one for each unit, compare channel and defect entry, so the
top's logic enters and leaves reset one core cycle after the partitions, at
the fourth edge. Nothing at a pin shows that cycle.

After ``rst_n`` rises, the partitions and the top write every SRAM address
in a walk of 256 core cycles. During the walk the lanes forward every word
unchanged with the same six-cycle latency, and every ring request is
answered with an error. INIT_DONE (bit 0 of STATUS, in the top and in each
partition) shows when the walk has ended. During a ring reset the slave
drives ``ring_out_valid`` low and drops the frames that arrive (interface
description, Register ring).

Port budgets
------------

Every input is taken as driven by BUFx2_ASAP7_75t_R and every output as
loaded with 3 fF, and every path gets 5% derates early and late. A weaker
driver or a heavier load has to come out of the chip's own budget. The hold
budget is 0 ps on every port, so the block holds an input that changes at
the clock edge and asks no hold time of the receiver of an output.

=================================  ==========  =========  =========  =========================================
ports                              clock       input      output     note
=================================  ==========  =========  =========  =========================================
``ing<q>_*``                       core        425 ps
``egr<q>_*``                       core                   470 ps
``fsync``, ``sec_tick``            core        330 ps                registered beside the pin
``alm_*``                          core                   375 ps
``ring_in_*``                      ring        2,250 ps
``ring_out_*``                     ring                   2,250 ps
``scan_in[0:7]``                   core        400 ps                the same in shift, against ``scan_clk``
``scan_out[0:7]``                  core                   400 ps     the same in shift, against ``scan_clk``
``scan_in[8]``, ``scan_out[8]``    ring        2,250 ps   2,250 ps   the same in shift, against
                                                                     ``scan_ring_clk``
``scan_en``, ``test_mode``         core        0 ps                  static, changed only while the clocks
                                                                     are slow or stopped
``rst_n``, ``ring_rst_n``          none                              asynchronous, bounded to 941 ps up to
                                                                     each synchronizer
=================================  ==========  =========  =========  =========================================

The lanes pass through the top without a register. The partition's budgets
follow from these and the floorplan (physical design, Timing budgets), and
they matter only to someone who times the top against the partition's views
again.

==========================================  =======  ========
partition ports                             input    output
==========================================  =======  ========
``ing_*``                                   455 ps
``egr_*``                                            500 ps
``reg_*``, ``trc_*``                        400 ps   400 ps
``fsync``, ``sec_tick``, ``scan_in``        400 ps
``dfc_*``, ``scan_out``                              400 ps
==========================================  =======  ========

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the top's grid.
They are 1.6 um wide and run the whole height of the die, one strap of each
rail every 8.0 um (VSS centred at x = 2.0 + 8n um, VDD at x = 6.0 + 8n um).
On the die of top-route-5 that gives 27 VDD and 28 VSS pins. M8 straps of
the same size cross them, M7 straps drop onto every partition's M6 supply
straps, and M5 and M6 feed the top's own rows and the trace macros.

The drop is analysed with a bump array in which each rail stands on its own
50 um square grid, with the VSS grid offset by 25 um in x and in y. Each
bump is modelled as a 16 um pad over two straps of its rail, which it feeds
at three points along each strap. ``flow/tcm_top/bumps.toml`` holds these
feed points for the sign-off's drop analysis, and ``make top-bumps`` writes
it from the top's grid. The drop figures hold for this bump map, so the
chip's bumps over the block should match it. On the die of top-route-5 the
bumps stand as follows.

======  =====  ==========================  ===========================  ===========
rail    bumps  x (um)                      y (um)                       feed points
======  =====  ==========================  ===========================  ===========
VDD     85     11.05 + 50i, i = 0 to 4     39.425 + 50j, j = 0 to 16    510
VSS     72     36.05 + 50i, i = 0 to 3     14.425 + 50j, j = 0 to 17    378
======  =====  ==========================  ===========================  ===========

The easternmost VSS column has one strap under each pad, so its bumps have
three feed points each. The static drop limit of 3% per rail is split as
0.5% inside a partition and 2.5% at the top, since the two drops add. The
analysis takes the feed points as ideal supplies, so the drop in the
package and bumps comes on top of these figures.

==============================================  =================  ===========================  ===============================
figure                                          limit              measured                     from
==============================================  =================  ===========================  ===============================
static drop in a partition                      0.5%               0.34%                        sign-off of port-route-4
static drop at the top, VDD                     2.5%               3.67% (25.7 mV of 0.7 V)     top-route-4, the same on
                                                                                                top-route-5
static drop at the top, VSS                     2.5%               3.28%                        same
power at TT on the workload, one partition                         100.2 mW                     sign-off of port-route-4
power at TT on the workload, whole block                           476.5 mW, each partition     sign-off of top-route-5
                                                                   counted at 100.2 mW
idle standard-cell power                        15% of full load   4.2% at TT (4.10 of 96.53    final netlists of port-route-4
                                                                   mW), 12.4% at SS             and top-route-4
==============================================  =================  ===========================  ===============================

On top-route-4 the worst drop at the top lies in the rows between two trace
macros of a column (x 0 to 9 um, y 398.5 um), which were fed along M1 and
M2 from the logic column alone. The floorplan now keeps cells out of those
gaps, which no layout has been analysed with yet. The analysis also draws
each partition's whole current at one node at its centre, where it reads
3.53 to 3.57%, while the layout feeds the partition over every M7 strap that
crosses it. ``make check-top-ir`` judges the top's part of the drop
without those four nodes (hambergite-tcm own checks, Top IR drop).

Scan
----

The block has nine scan chains from ``scan_in[i]`` to ``scan_out[i]``. In
``shift`` the chip holds ``scan_en`` and ``test_mode`` high, which opens
every clock gate, and shifts at 100 MHz on ``clk`` and on ``ring_clk``. In
``func`` both are held low. Only the shift is timed as a mode of its own,
so a capture cycle with ``test_mode`` high is not timed by the block's
constraints.

=========  ==========================================================  ================  ==================
chain      path                                                        clock             inverted
=========  ==========================================================  ================  ==================
0 to 7     chain ``i`` of ``u_port0``, ``u_port1``, ``u_port2`` and    ``clk``           by length parity
           ``u_port3``, then stripe ``i`` of the top's core flops
8          the top's ring-domain flops                                 ``ring_clk``      by length parity
=========  ==========================================================  ================  ==================

The ASAP7 scan flop has only a QN output, so a chain inverts at every flop
and a chain of odd length comes out inverted. A DLLx1 lockup latch, clocked
by the launching flop's clock, stands wherever a chain changes clock net and
where it leaves ``u_port3``, and in each partition where a chain enters the
reset synchronizer.

==========================================  ==============================================  ====================================
figure                                      value                                           from
==========================================  ==============================================  ====================================
partition chains                            8 of 945 flops                                  ``make scan-sim-port``, port-route-4
core chains of the top                      3,973 flops each (4 x 945 + 193), inverted      ``make scan-sim-top``, final
                                                                                            databases of port-route-4 and
                                                                                            top-route-4
ring chain                                  152 flops, not inverted                         same
lockup latches in the top's chains          32                                              same
shift simulation                            9 of 9 chains shift                             same
shift setup at SS, top alone                +114.6 ps                                       sign-off of top-route-5
shift, flat across both levels              setup -1.1 ps at SS, hold -112.7 ps at SS and   flat timing on port-route-4 and
                                            -111.7 ps at FF                                 top-route-5
==========================================  ==============================================  ====================================

The layout of top-route-5 puts the top's 193 flops of each core chain
between ``u_port1`` and ``u_port2``. The flow now chains the four partitions
in the order of the RTL and the top's flops after ``u_port3`` (design
review, row C7), and the top's registered reset copies add flops to the core
chains, so the next top layout changes the lengths and the latch count.

Choosing base or eco
--------------------

Both revisions have the same pins, outline, budgets, lane latency and
register map. They differ only inside the partitions, and at the pins only in these
points (specification and interface description, Revision eco). The first
two rows concern a slot whose N1 arrives with IEC ``1110`` (incoming AIS)
and that has no active AIS of its own.

=============================  ==============================  ==========================================
what                           base                            eco
=============================  ==============================  ==========================================
outgoing N1                    as the slot's TC mode sends it  IEC ``1110`` kept in bits 7 to 4 in every
                                                               TC mode, bits 3 to 0 as in base
outgoing B3, next frame        received B3 XOR the slot's      sent as received, since that N1 writes the
                               compensation                    compensation to zero
STATUS bit 4 of a partition    reserved, reads 0               LTC_LOST, sticky, write 1 to clear
ID of a partition              ``16'h7C30`` in bits 31 to 16   the same
=============================  ==============================  ==========================================

Incoming-AIS transparency waits for the customer's interoperability
approval. Without it, ship ``base``. With it, ship ``eco``, which is also the
only revision with LTC_LOST. Software that relies on LTC_LOST needs ``eco``,
because in ``base`` the bit reads 0, which such software would take as no
loss. No register tells the revisions apart, so the revision is known only
from the files that were integrated.

The eco revision is made on the routed base partition by two scripted ECOs,
one after the other, with the macros, pins, power grid and clock tree held
as they are. Each ECO may add at most 200 cells and move at most 400, and
its new flops join existing clock leaves and scan chains. Its layout and
sign-off have no run record yet.

Estimates
---------

The SRAM macros of the kit come with one Liberty view each
(``fakeram7_256x256``, ``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeregfile_128x64`` in the platform's NLDM
folder), all at the typical corner (0.7 V, 25 C). No SS or FF view exists.
The flow and the sign-off use that view at every corner, with a 10% derate
on the macros' cell delays both ways. These figures are therefore
estimates:

- Every setup and hold figure at SS and FF on a path that starts or ends at
  a macro, among them the partition's worst setup paths (context read data)
  and the top's worst hold paths (trace macro inputs).
- The power figures and the static drop, whose macro currents come from the
  typical view and the specification's figures of 6 mW for a 256x256 macro,
  3 mW for a 256x128 or 128x64 macro and 2 mW for the others.

The kit has no layout for these macros either. They are empty cells in both
GDS files, so DRC and LVS check nothing inside them, and the chip's own
stream must bring their layout. The top's own sign-off times the partitions
through their Liberty views, and only the flat timing reads both netlists
with their parasitics.

Hand-off files
--------------

``make handoff`` writes one set of files for each revision and level under
``build/handoff/<revision>/<level>/``, where the revision is ``base`` or
``eco`` and the level is ``tcm_port`` or ``tcm_top``. The corners are SS, TT
and FF, which the platform and the file names call WC, TC and BC. Below,
``<level>`` is ``tcm_port`` or ``tcm_top`` and ``<corner>`` is one of WC, TC
and BC.

==============================================  ============================================================
file                                            content
==============================================  ============================================================
``<level>.gds``                                 the routed layout (the top's holds the partition's layout of
                                                the same revision)
``<level>.lef``                                 abstract with the pins, every used layer blocked over the
                                                whole outline
``<level>_<corner>.lib``                        timing model with the clock tree paths, each corner written
                                                in a session of its own from the constraints without
                                                ``set_driving_cell``
``<level>.v``                                   netlist of the routed layout (the partition's without fill,
                                                taps and decaps)
``<level>_<corner>.spef``                       extracted parasitics, the same extraction under each
                                                corner's name, since ASAP7 has one set of extraction rules
``<level>.func.sdc``, ``<level>.shift.sdc``     constraints of each mode
``<level>.ports.sdc``                           port budgets and loads, which both modes read
``timing/<mode>_<corner>_setup.rpt``            setup paths of the sign-off run, for ``func`` and ``shift``
``timing/<mode>_<corner>_hold.rpt``             hold paths of the sign-off run, for ``func`` and ``shift``
``ir/VDD.log``, ``ir/VSS.log``                  static drop of each rail in the sign-off run
``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``  voltage at every supply pin of each rail
==============================================  ============================================================

The views are made by the rules that the top itself uses (``port-handoff``
and ``top-handoff``), and for the eco partition by the same scripts on its
final database. The reports are copied from a whole sign-off run of the
same revision and level, whose output folder is a make variable:

========  ========  =================================  ===============================
revision  level     variable                           default
========  ========  =================================  ===============================
base      tcm_port  ``HANDOFF_SIGNOFF_base_tcm_port``  ``build/signoff/tcm_port``
base      tcm_top   ``HANDOFF_SIGNOFF_base_tcm_top``   ``build/signoff/tcm_top``
eco       tcm_port  ``HANDOFF_SIGNOFF_eco_tcm_port``   ``build/signoff/tcm_port.eco``
eco       tcm_top   ``HANDOFF_SIGNOFF_eco_tcm_top``    ``build/signoff/tcm_top.eco``
========  ========  =================================  ===============================

Each set has its own target as well, for example ``make handoff-base-tcm_top
HANDOFF_SIGNOFF_base_tcm_top=build/signoff/tcm_top_b`` packs the base top
with the reports of a run written to another folder. A set is written only
when every one of its files exists and is not empty. Otherwise the step
names each missing or empty file, removes the set's folder and fails, so
that no file of an older set is left to stand in. ``make handoff-selftest``
shows it failing on a sign-off folder without its reports and on one with
an empty report.

The eco top is the base top's layout with the eco partition in each of the
four places. Its abstract, netlist, parasitics and constraints are
therefore those of base. Its Liberty views are written again with the eco
partition's views, and its GDS is streamed with the eco partition's GDS.
The top was laid out on the base partition's abstract, so
``handoff-eco-tcm_top`` fails unless the eco partition's abstract is the
same file. No rule runs the eco top's sign-off yet.

The base sets have been written from port-route-7 and top-route-7, with the
reports of their sign-off runs. The top's run left out drc and the function
checks, and its misses are listed in the README. The eco sets wait for the
eco layout. Their rules have been checked with ``make -n``, and the eco
top's rules have been run once with the base partition's views in place of
the eco ones, which gave the same Liberty views as base and a GDS of the
same size.

Open items
----------

Nothing is signed off. These items are open on the latest recorded layouts,
port-route-4 for the partition and top-route-5 for the top, and each stands
in the project's list of open items with its figure.

=========================  ====================================================================  ==================
item                       figure                                                                from
=========================  ====================================================================  ==================
partition setup and hold   setup -31.5 ps at SS on 50 endpoints (context read data and the       port-route-4
                           slot half select into the page slots), hold -4.1 ps at FF
partition ECO stage        its repair reached -12.6 ps and +3.9 ps, but its router stayed at     port-route-5
                           1,091 markers, so it is off
partition slew             over 0.32 ns on 159 pins at SS                                        port-route-4
partition routing          3 M4 markers at the counter macros' read data pins                    port-route-4
top routing and LVS        45 router markers in the trace region, 9 shorts                       top-route-5
top setup                  -225.3 ps at SS on 463 endpoints, from the core reset synchronizer    top-route-5
                           through four BUFx24 into ``trace_compare``, and -26.2 ps at TT
top hold                   -53.3 ps at FF into the trace macros, -23.0 ps at SS                  top-route-5
clock slew                 95.1 ps at TT on 12 ``trace_compare`` register pins (limit 60 ps)     top-route-5
top slew                   over 0.32 ns on 493 pins at SS                                        top-route-5
lane pins                  544 lane pins meet the partition pin with no buffer and no wire, so   top-route-5
                           their nets have no parasitics
top static drop            over the top's 2.5% on both rails (see `Power`_)                      top-route-4 and
                                                                                                 top-route-5
scan chain order           ``u_port2/scan_in[0:7]`` differ from the RTL in the equivalence and   top-route-5
                           RTL checks
flat timing, func          setup -73.3 ps at SS, hold -112.7 ps at SS and -111.7 ps at FF,       port-route-4 and
                           with the hold misses at every partition's ``reg_*`` and ``dfc_*``     top-route-5
                           pins and at ``u_port0``'s ``trc_*`` pins
=========================  ====================================================================  ==================

The alarm outputs, which missed on top-route-5 (``alm_tc[3]`` by 6.4 ps, and
the alarm registers' port skew of 67.4 ps against 47.1 ps), meet their
budget and the port skew limit on top-route-7 (design review, row C4). The
flat clock check passes on port-route-7 and top-route-7, and the open points
of the clock trunk are given under `Clocks`_.

Some of these have fixes in the flow or the RTL that no layout carries yet.
The top's registered reset copies split the fanout of the reset
synchronizer, which the worst setup path starts from. The edge strips give
every lane a buffer and a wire, the placement blockages between trace macro
rows keep cells out of the worst drop, and the new chain order keeps the
RTL's connection at ``u_port2``. The bump feed points must be written again
for the wider die. The eco revision has no layout or sign-off run yet.
