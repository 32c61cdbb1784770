hambergite-tcm physical design
==============================

Each ``tcm_port`` is a rectangular partition of about 222 x 149 um with twelve
SRAM macros. Nine large ones stand in a row along the north edge, and the lane
band runs along the south part from the ingress pins on the west edge to the
egress pins on the east edge, with the three register files in its middle.
The register, trace, defect, clock, reset and scan pins are on the south edge,
which faces the top region at the top level. The partition routes up to M6 and
has its supply pins on M6.

The flow is ORFS synthesis followed by our own OpenROAD stages, each of which
reads the previous stage's database from ``build/port/`` and writes its own:

==========  ===========================  ==============================================
stage       script                       result
==========  ===========================  ==============================================
synthesis   ``flow/tcm_port/config.mk``  ``1_synth.v``, the ORFS netlist
floorplan   ``floorplan.tcl``            ``floorplan.odb``: outline, rows, tracks, ties
macros      ``macros.tcl``               ``macros.odb``: the twelve macros, fixed
pins        ``pins.tcl``                 ``pins.odb``: every signal pin on its edge
taps        ``taps.tcl``                 ``taps.odb``: cut rows, end caps, well taps
power grid  ``pdn.tcl``                  ``pdn.odb``: rails, straps, M6 supply pins
scan        ``scan.tcl``                 ``scan.odb``: scan flops and first chains
global      ``global.tcl``               ``global.odb``: clock gate, placement, chains
place       ``place.tcl``                ``place.odb``: repair, legal placement, checks
==========  ===========================  ==============================================

``make port-place`` runs them all from a clean build, and ``make
port-<stage>`` restarts from the stage before. On port-place-6 that took 12.9
minutes at four threads. On port-route-6, whose repairs also buffer every wire
over 100 um, it took 46 minutes at eight threads: 3.4 for synthesis, 1.8 up to
the scan stage, 3.6 for global placement and 38 for the place stage. Why the
place stage took that long has not been looked into. ``PORT_BUILD`` moves the
databases to another folder. The stages before the place stage read the slow
corner alone, since nothing there times hold. The place stage fails on an
unconstrained endpoint, a macro outside the core, off the grid, overlapping
another or in an orientation that its LEF forbids, and on a supply pin off its
net or a grid that does not reach every cell. Every stage fails on a
constraint that names nothing. ``make check-floorplan`` then holds the placed
database to the floorplan below, and the run records are in ``runs/``.

Outline
-------

The outline is fixed, because the top's floorplan, its channels and the
partition's pin positions all follow from it. It was sized on the 52,181-cell
netlist of port-place-6 at 46% utilization, counting standard cells and
macros, at 1.5:1 on whole rows (0.27 um) and sites (0.054 um). That netlist
had 6,565 um2 of cells and 8,216 um2 of macros, so the core needs
(6,565 + 8,216) / 0.46 = 32,133 um2. At 1.5:1 that is a height of
146.36 um, which rounds up to 543 rows (146.610 um), and a width of
1.5 x 146.610 = 219.915 um, which rounds up to 4,073 sites (219.942 um). A
margin of four rows (1.08 um) lies between core and die on every side. The
floorplan stage measures the netlist and stops if it would fill more than 48%
of the core.

==========================  =====================  =====================
quantity                    port-place-6 (sizing)  port-route-6 (present)
==========================  =====================  =====================
cells after synthesis       52,181                 51,970
standard cell area          6,565 um2              6,536 um2
macro area                  8,216 um2              8,216 um2
utilization of the core     45.8%                  45.8%
core                        219.942 x 146.610 um   the same
die                         222.102 x 148.770 um   the same
==========================  =====================  =====================

The architecture's first estimate of 196 x 131 um assumed 3,600 um2 of cells.
The netlist has about 52,000 cells where 24,000 were estimated, mostly in the
engine's page slots and the AIS flags of the lane, so every partition is 12%
wider and taller than planned. The four partitions add about 70 um to the
height of the top's die.

Macros
------

Every macro has all its signal pins on one long edge on M4, so each is turned
to face a channel, and every one stands upright with its read data pins at the
south end, closest to the logic. Macros are found by their master name and
sorted by instance name, which puts third 0 first. The register files are told
apart by ``partial``, ``compensation`` and ``queue`` in their names.

North row
~~~~~~~~~

For each third ``k`` the row holds the slot context macro (256x128, turned MY
so that its pins face east), a channel, and the counter macro (256x64) stacked
over the configuration macro (256x32), both in R0 with their pins facing west.
The stack keeps a gap of two halos (2.16 um) between its two macros, because
the lower macro's corner beside the upper one's lowest read data pins left
three M4 shorts there (``runs/port-route-4``). All three macros of a third
therefore share one channel, in which the engine's logic for that third
sits. The three thirds stand side by side, back to back, with two halos
between them.

The channel width comes from the pins that must leave it to the south. A
channel offers half of the M3 tracks and 90% of the M5 tracks across its
width, which is 0.5 / 0.036 + 0.9 / 0.048 = 32.6 tracks per um. A third's
three macros have 267 + 139 + 75 = 481 signal pins, so a channel needs
481 / 32.6 = 14.7 um of tracks plus a halo of 1.08 um on each side, 16.9 um
in all. The core is wider than the six macros and three such channels, and the
rest is split equally between the channels, which come out at 38.4 um. The
extra width holds the hold buffers of the macro inputs (about five per input
at 50 ps) and the engine's registers.

Lane band
~~~~~~~~~

The band below the row is 62.6 um high. The three register files (128x64, 8.36
x 33.6 um) stand in its middle at mid height:

==============  ======  ==========================================================
register file   turned  pins face
==============  ======  ==========================================================
partials        R0      west, toward stages 2 to 4, which read and XOR the partial
compensation    R0      west, into a channel of 8.6 um between it and the partials
queue           MY      east, toward stage 5, which writes it
==============  ======  ==========================================================

The compensation channel is sized like the north channels from its 210 signal
pins. Each macro sits on the M4 track grid (its origin on a multiple of 0.048
um in y) so that its pins lie on tracks.

Keep-outs
~~~~~~~~~

Rows stop 1.08 um short of every macro (``tapcell -halo_width_x/y``), so no
cell is placed against a macro edge and the M5 straps that join the macro
supply pins have room.

Pins
----

=========================================  =====  =====  ====================================
pins                                       edge   layer  order
=========================================  =====  =====  ====================================
``ing_valid``, ``_sof``, ``_toh``,         west   M4     bottom up, from 2.076 um, 0.864 um
``_poh``, ``ing_data[0:63]``                             apart, all below the macro row
``egr_*``, same order                      east   M4     as the ingress pins
``clk``, ``rst_n``, ``test_mode``,         south  M5     west to east from 2.076 um,
``fsync``, ``sec_tick``, ``reg_req``,                    0.576 um apart
then ``reg_*``, ``trc_*``, ``dfc_*``,
``scan_*``
=========================================  =====  =====  ====================================

The lane pitch is the height of the band below the macro row, less a micron
at either end, shared among the 68 pins of a side and rounded down to whole
M4 tracks: (63.648 - 2.080 - 1.0) / 68 = 0.891 um, or 18 tracks of 0.048 um.
On the final database of port-route-7 the lane pins run from y 2.076 to
59.964 um and the 219 south pins from x 2.076 to 127.644 um.

``clk`` and ``rst_n`` are at the west end of the south edge. The clock gate's
enable is the OR of ``ing_valid``, ``fsync``, ``sec_tick`` and ``reg_req``,
taken straight from the pins, and the gate is timed against the clock at the
root. Every one of those pins is therefore in the south-west corner, and the
gate (``u_clock/u_clock_gate/u_icg``) is fixed in the second row of that corner
before placement. The top's clock enters on the die's west edge next to the
top region, so the partition clock pin is also the one nearest the top's
clock entry, and the tree of the top reaches it with the shortest trunk.
``test_mode`` drives the gate's test enable and sits beside it.

Power grid
----------

======  =======================  ==========  ==========  ==========
layer   use                      width (um)  pitch (um)  direction
======  =======================  ==========  ==========  ==========
M1, M2  rails on every row       0.018       0.54        horizontal
M5      straps, over macros too  0.12        2.16        vertical
M6      straps and supply pins   0.288       4.32        horizontal
======  =======================  ==========  ==========  ==========

The macro supply pins are M4 bars across each macro, joined by M5 straps of a
macro grid and by those to M6. The core's straps stop 0.54 um short of each
macro, half the row halo, so that they pass the last rail of every cut row.
With the full halo they stopped short of it in the pocket east of each
configuration macro, and that row lost its supply (``runs/port-place-3``).
The M6 straps are the partition's supply pins, so the top's M7 straps drop
vias straight onto them. The partition's share of the static drop is 0.5%,
and the sign-off of port-route-7 reads 0.39% (2.7 mV).

Placement
---------

The clock gate is fixed first, then the synthesis buffers are removed, every
port gets a buffer, and global placement runs timing-driven at a target
density of 0.55, with one timing-driven round at 30% overflow whose buffer
trees are kept. Without them the slew repair of the place stage strings
buffers in series along the wide enables of the engine, which cost a
nanosecond (``runs/port-place-3``). Routability mode is off: before the tree
its estimate counts the gated clock net with all of its 7,500 sinks and spends
minutes on congestion that is not there. With the clock nets left out, the
global router finds no overflow on the placement of ``runs/port-place-6``, and
the global route stage finds none on port-route-6. The place stage then
repairs slew and capacitance, legalizes, and moves SLVT cells with slack to
spare back to LVT. It runs no setup repair, so the slack it reports is the
RTL's own.

Spare room for the late changes
-------------------------------

Both changes after netlist freeze land beside known registers: the N1 insert
multiplexers feed ``u_lane/s5_out``, the compensation write feeds
``u_b3/compensation_write*``, and the new sticky bit joins the status bits
``u_regs/frame_err``, ``frame_missing`` and ``acc_refused``. The placer keeps
two free sites on either side of each of those registers, and eight beside the
status bits (``set_placement_padding`` in ``flow/tcm_port/spare_room.tcl``,
sourced by every stage that places cells). That is room for about 140 small
cells next to the logic that changes, against the 200 that each change may
add. In the placement of port-route-6 the 132 registers have at least 4 free
sites beside each of them, and on average 33 beside the 64 ``s5_out`` bits, 16
beside the 65 compensation write registers and 63 beside the 3 status bits,
since the band is not full.

Scan
----

Yosys maps every flop to DFFHQN, because DFFHQx4 has no scan twin and is kept
out on make's command line. The scan stage rebuilds each DFFHQNx*n* as
SDFHx*n* of the same threshold under its own name, ties SE to ``scan_en`` and
stitches eight provisional chains in netlist order, so that the scan ports
have loads and drivers when the port buffers go in. The scan flop has only a
QN output, so every chain inverts at each flop.

After global placement the chains are taken apart and stitched again by
location: the flops are cut into eight stripes of equal count from west to
east, and each chain runs north through the west half of its stripe and back
south through the east half, so that it starts and ends near the south edge.
The stages of a synchronizer stay together and in order, so no chain ends on a
first stage and a first stage feeds only its second stage. Where a chain
changes clock net (from the free branch of the reset synchronizer to the gated
tree, for example) a DLLx1 lockup latch clocked by the launching flop's clock
goes in. On port-route-6 there are 7,560 scan flops, 945 on each chain, and
one lockup latch, where chain 1 enters the two flops of the reset
synchronizer.

The chains are checked on the final netlists by ``make scan-sim-port`` and
``make scan-sim-top``. The netlist is traced from each ``scan_out`` back to
its ``scan_in``, which gives each chain's length and inversion and checks that
every scan flop is on exactly one chain. A Verilator simulation with
``scan_en`` and ``test_mode`` held high then shifts a random pattern through
every chain at the shift clocks and checks that exactly that pattern comes out
after exactly the traced length. ``make scan-sim-selftest`` cuts, swaps and
disables chains of the partition netlist and passes only if the check fails
those chains and no others. The simulation has zero delay, so shift timing is
left to static timing analysis. On the final databases of port-route-7 and
top-route-8 all 8 partition chains and all 9 top chains shift.

Clock tree, routing and hand-off
--------------------------------

The stages after placement run outside CI, each from the database of the
one before:

==============  ===================  ================================================
stage           script               result
==============  ===================  ================================================
clock tree      ``cts.tcl``          ``cts.odb``: tree, repair on propagated clocks
global route    ``groute.tcl``       ``groute.odb``: guides, repair on their estimates
setup repair    ``grepair.tcl``      ``grepair.odb``: guides again, setup repair
detailed route  ``droute.tcl``       ``droute.odb``: fill, then the router
extraction      ``extract.tcl``      ``droute.spef``, in a session of its own
ECO             ``eco.tcl``          ``eco.odb``: repair on extracted parasitics
final           ``final.tcl``        ``6_final.odb``, DEF, SPEF of each corner
GDS             ``port_gds.py``      ``6_final.gds`` through the platform's scripts
hand-off        ``handoff.tcl``,     abstract, netlist, SPEF, SDC, and a Liberty view
                ``views.tcl``        for each corner from a session of its own
==============  ===================  ================================================

**Clock tree.** The tree hangs below the one clock gate at the root, and the
reset synchronizer's two flops are the only sinks on the free branch. The
SRAM clock pins are taken off the gated net before the tree is built, since
the tree builder would otherwise give the macros a tree of their own, clocked
well ahead of the registers. After the tree each macro gets a buffer beside
its clock pins, fed from the input of the nearest leaf buffer of the register
tree. The gate's enable is timed against the clock at the root, while the
wake pins count from the registers' mean arrival, so the gate is SLVT, the
wake logic is moved beside it and the four wake pins' port buffers back to
their pins beside it. The repeaters that the place stage put on those pins'
wires are removed first, or the path runs out to them and back (-39.4 ps at
the enable in the first try of ``runs/port-route-6``). The tree uses SLVT
BUFx12 buffers and is sized on M5's wire resistance (19 ohm/um) rather than
the platform's clock estimate of 51. The repair that follows keeps 20 ps of
setup and 10 ps of hold in hand, and the global route stage adds the rest of
the hold.

**Routing.** The global router keeps 30% of M2, 20% of M3 and 15% of M4 to
M6 in reserve. At the platform's 25% it left nine overflowed tiles in the
lane band (``runs/port-route-1``), and at a flat 15% the detailed router met
28,640 markers in its first pass, nine tenths of them on M2 and M3, and took
2 h 21 min (``runs/port-route-4``). Every repair from the place stage on
keeps a quarter of the slew limit and a fifth of the capacitance limit in
hand and buffers every wire over 100 um, since extraction read up to 0.40 ns
of slew where the estimates stayed under 0.32. Repair on the global router's
estimates keeps a setup margin of 40 ps, since extraction read up to 87 ps
more on the engine's wide fanouts (``runs/port-route-3``), and a hold margin
of 15 ps, 5 ps more than in ``runs/port-route-4``, whose extraction read hold
4.1 ps short at FF, since flat timing reads another 4 to 6 ps less inside a
partition. At 25 ps, 7,349 endpoints fell short and the repair did not finish
its first round in 15 minutes. The hold buffers of that repair crowd the page
slots, and its incremental route then sends a few slot nets the long way
round (one register input read 406 ps of slew and -112.5 ps in
``runs/port-route-6``), so the next stage routes globally again and repairs
setup once more with a 20 ps margin. Every row is filled before detailed
routing, so that no filler or decap cell lands under a finished wire.

**ECO.** The ECO stage repairs the routed partition on its extracted
parasitics, which come from a session of their own (``extract.tcl``), because
extraction drops the router's patches from the database it runs in. We repair
by threshold swaps in place first (``flow/vt_swaps.tcl``). The kit's three
flavours of a cell share footprint and pins, so a swap changes no wire and
needs no router. Each cell on a path under 5 ps of setup slack at SS takes the
next faster flavour unless a hold path through it falls under 6 ps at FF, and
on each path under 6 ps of hold the cell nearest the endpoint takes the next
slower flavour unless its setup falls under 5 ps. On ``runs/port-route-7`` 270
swaps took setup from -61.9 ps to +16.3 ps and hold from -1.1 ps to +3.4 ps,
with no cell added or moved.

Only where swaps leave a miss does the stage go on to the older repair:
the wake pins into the last OR gate of the clock gate's enable
(``wake_swap.tcl``, where the enable misses), repair with new and resized
cells, legalization of those alone, and the router again on their nets. That
router has not converged on this partition. It stayed at 1,091 markers for
60 passes on ``runs/port-route-5``, and on the repair of ``port-route-6`` it
ended its first pass at 1,405 markers at 30 minutes a pass, so it is bounded
to six passes and then routes every net again from the guides.
``PORT_ECO=0`` passes the routed database on unchanged.

**Hand-off.** The abstract blocks M1 to M6 over the whole outline, pins
aside, so the top routes over a partition on M7 alone. The Liberty views are
written one corner a session (with several corners loaded the fast view gets
the slow clock-to-output) and from a copy of the constraints without
``set_driving_cell``, which the timing model would count into every arc.
ASAP7 has one set of extraction rules, so each corner's SPEF is the same
extraction.

**Results.** The partition that stands is the routed database of
port-route-6 with the threshold swaps of port-route-7, whose whole sign-off
run gives SIGNOFF PASS:

====================================  ==========================================  ========================
quantity                              value                                       from
====================================  ==========================================  ========================
cells, fill, taps and decaps aside    58,631, 21.2% of them SLVT                  final database of
                                                                                  port-route-7
design area                           16,506 um2, 51% of the core                 port-route-7
detailed route                        7 passes, 0 markers, 1 h 36 min at eight    port-route-6
                                      threads, 27.0 GB at its peak
setup, ``func``                       +16.3 ps at SS, +137.8 ps at TT, +188.7 ps  sign-off of port-route-7
                                      at FF
hold, ``func``                        +3.3 ps at FF, +24.9 ps at SS               sign-off of port-route-7
setup, ``shift`` at SS                +511.4 ps                                   sign-off of port-route-7
slew over 0.32 ns at SS               none                                        sign-off of port-route-7
port skew at SS                       13.9 ps                                     sign-off of port-route-7
DRC, LVS                              no deck marker, LVS clean                   sign-off of port-route-7
static drop                           0.39% (2.7 mV)                              sign-off of port-route-7
power at TT on the workload           100.8 mW                                    sign-off of port-route-7
====================================  ==========================================  ========================

Functional ECOs
---------------

The two late changes are made on the routed partition, each on the database
before it: ECO 1 (incoming-AIS transparency) on the base partition, and ECO 2
(the sticky loss of TC multiframe) on the result of ECO 1. Macros, pins, the
power grid and the clock tree stay as they are. ``make port-eco1`` and ``make
port-eco`` run the stages of ``flow/tcm_port/eco.mk`` on the patched source
trees of ``make eco-src``, and ``ECO_START`` names the database that ECO 1
starts from (by default the base partition's ``6_final.odb``). Each revision
has a folder of its own under ``build/eco_phys`` (``eco1`` and ``eco``):

===========  ====================  ==================================================
stage        script                result
===========  ====================  ==================================================
synthesis    ``config.mk``         ``1_synth.v`` of the patched tree, made as the base's
patch        ``eco_cones.py``      ``patch.tcl``, the change to the netlist, and
                                   ``patch.rpt``
placement    ``eco_change.tcl``    ``placed.odb``: the patch, with the new cells legal
route        ``eco_route.py``,     ``routed.odb``: the changed nets routed, the
             ``eco_route.tcl``     others held as special wiring
clean-up     ``eco_clean.py``      ``clean.odb``: every net plain, the router's
                                   checks and repair in sessions of four passes
final        ``eco_finish.tcl``    ``6_final.odb``, DEF, SPEF and the timing report
GDS          ``port_gds.py``       ``6_final.gds``
count        ``eco_count.py``      ``count.txt``: cells added and moved
===========  ====================  ==================================================

The base partition has an ECO of its own in the same stages (``make
port-base-eco``, folder ``build/eco_phys/base``, cell prefix ``eco0``): the
present sources, unpatched, on a routed partition laid out from earlier
sources, which ``PORT_ECO_START`` names (a folder with its ``6_final.odb`` and
``1_synth.v``, kept apart from ``build/port`` so that the changed sources do
not lay it out again). Its placement stage also moves every clock buffer
whose sinks' centre lies more than 40 um from it to that centre
(``clock_moves.tcl``), legalized and routed again with the new cells, and its
final stage makes threshold swaps in place as ECO 2's does. The base flow's
own repair on extracted parasitics (``eco.tcl``, here hold buffers on scan
links from the moved branches) and its final stage then run on that result
in ``build/eco_phys/base/hold``. ECO 1 starts from there
(``ECO_START=build/eco_phys/base/hold/6_final.odb
ECO_START_SYNTH=build/eco_phys/base/hold/1_synth.v``), and the base sign-off
reads it with ``-D port_build=build/eco_phys/base/hold`` (``make
port-base-eco-signoff``).

The route and clean-up stages share their code for wires, markers and router
sessions (``eco_wires.py``). ``make port-eco-image-<revision>`` draws a
revision's final database with its new cells in red.

**Patch.** No tool computes a functional patch, so ``eco_cones.py`` derives it
from the netlists. A sink is a register input, a macro or clock gate input or
an output port, and it has the same name in every netlist, because register
names follow the RTL (``u_lane/s5_out[4]`` is the same register before and
after). The base netlist, the new one and the start database are simulated
on 65,536 random patterns at the register, port and macro outputs, with the
same values for the same names, and a sink whose patterns differ between the
base and the new netlist has changed.

Where the new function of a sink only sets or only clears the old one, as for
every sink of ECO 1, the old logic stays and one OR2 or AND2 gate adds a
condition. The sinks of one change share that condition, which is built as
an AND of existing nets, chosen one at a time by how many wrong patterns each
clears. In ECO 1 the four IEC bits of each lane share one condition and the
eight compensation bits of each lane another. Other sinks, new registers
among them, get a copy of their fan-in cone from the new netlist. Its leaves
are existing nets with the same function: a register, port or macro output,
or any other net that computes the same. Cells that drive nothing afterwards
are removed.

Random patterns can miss a change behind a wide decode. The STATUS read of
ECO 2 differs only when the 16-bit register address is 1, which happens in
one pattern of 65,536. ABC's ``cec`` therefore proves first that the start
database computes its own netlist at every sink, and then that the patched
database computes the new netlist. A difference stops the round: its
counterexample and 255 neighbours of it, each leaf flipped with a chance of
1 in 32, join the patterns, and the patch is made again from the start.

A new register becomes the scan twin of its synthesized flop and is named
with the ECO's prefix (``u_regs/eco2_ltc_lost``). Its clock pin joins the leaf
net of the nearest scan flop on the same clock tree, and it enters that
flop's chain between the flop and its successor. That chain then has one flop
more and changes its inversion, which the scan simulation traces.

**Placement.** New cells start at the mean place of what they connect to.
Every row was filled before routing, so the spare room beside the changed
registers holds filler and decap cells. Those within about 4 um of a new cell
are taken out, every other cell is LOCKED for the legalizer, and the rows are
filled again under the ECO's prefix (``eco1_FILLER_*``). Only new cells move.

**Route.** The detailed router on the whole routed partition takes about 24
GB and reroutes nets that the ECO did not touch. The route therefore holds
every untouched net as a special net, which both routers leave alone, and
copies its shapes as special wiring into the 10 um tiles that the changed
nets reach, so that the routers see it as fixed. Held wiring on M1 and M2
over a new cell is freed and routed again too, because the cell's pins would
have no access under it. The pins of held nets are taken off them for the
routers' session, since the detailed router cannot save the access points of
pins on special nets (DRT-0300, or a crash in ``dbITerm::setAccessPoint``).

The router session also drops the wires of special nets, so each held
net's wire is detached before the session, kept in the database by its id,
and attached again after it. A round stops if a held wire does not come back
unchanged.

A pin left without access (DRT-1231), a marker that the router does not
clear in a round's 40 passes, or a wire beyond the copied tiles frees the
held nets there or adds those tiles, and the nets with markers route again,
at most six rounds. Nets that met no marker become held nets for the next
round, so that a round routes only the marked and freed nets. Without that,
every round routed all changed nets again and its first pass undid the last
(ECO 1: 25, 121 and 189 markers after rounds of five passes). A marker with
no held net near it gets more passes instead. At the end the held nets
become plain nets again, and the stage stops if any of their wires changed.
Each round is a router session of its own (``eco_route.tcl``, a global and
a detailed route of the plain nets) on eight threads, about 13 GB on ECO 1,
because the detailed router runs on one thread when called from Python. Its
later passes take one or two minutes each.

**Clean-up.** The detailed router checks no corner spacing and no
end-of-line keep-out against special wiring, so the route's own count of 0
markers on ECO 1 hid 319 such markers between new and held wires, which
sign-off's routing check found. The clean-up stage therefore hands the
router the whole partition with every net plain and routed, in sessions of
four passes at eight threads (up to 26 GB). The router reads the wires as
they are, finds the markers among all nets and repairs what it can. A
session ends after four passes because on ECO 1 a longer session took 160
markers to 93 in its first four passes (about 40 minutes), while the passes
after them, over large tiles at 23 minutes each, changed nothing.

After each session a marker counts only if one of its nets differs from the
start database. The start's sign-off found no marker among the other nets,
while a session reports some there (clock nets against the rails near the
die's edge). The signal nets of each counted marker lose their wires, clock
nets only if they are changed nets themselves, and the next session routes
them as new nets among all others, at most five sessions. A pin without
access (DRT-1231, seen on an untouched scan-enable pin) costs that pin's net
its wire, and the session runs again. The stage fails on any net left
without a wire and reports how many nets it changed. The first two passes
of a session cover the whole partition (about 18 minutes each on ECO 1)
however few nets it routes, and that fixed cost sets the stage's time.

Two lighter forms were tried on ECO 1 and stopped: plain nets within 0.3
um and then 0.06 um of the changed wiring, with all others held, gave
2,000 to 3,200 markers in the first pass, and the scan-enable pin above had
no access, since the pins of held nets are taken off for the router and a
cell's pin access is worked out once for all its instances.

**Count.** ``scripts/eco_count.py`` compares the final database with the
start. Added cells are those that the start lacks, and moved cells those whose
place or orientation changed. Filler, decap and tap cells are counted apart,
since the ECO takes them out and places them again. The count fails above
200 added or 400 moved cells, and ``make eco-count-selftest`` shows it failing
on a database with 401 cells moved and on one with 201 cells added, and
passing on the start database itself.

**Sign-off.** Each revision has its own configuration,
``signoff/tcm_port.eco1.toml`` and ``signoff/tcm_port.eco.toml``, with the
locked limits of the base. Its design description is written by
``eco_design.py`` from the base's, with the sources of the patched tree and
the bench runs that the patches add. Its ``[frozen]`` table keeps ports, pin
shapes and order, outline, clock tree and placement against the start
database, except for ECO 2's new registers on the clock tree (the check
leaves filler and decap cells out), and its goals are at most 200 cells
added and 400 moved. ``make port-eco1-signoff`` and ``make port-eco-signoff``
run them, and ``make signoff`` runs both after laying out the ECOs.

**ECO 1.** On the final database of port-route-7 the stages give these
figures (port-eco-1):

=========  ==========================================================================
stage      result
=========  ==========================================================================
patch      96 changed sinks, the 64 bits of ``u_b3/compensation_write_data`` and the
           IEC bits of the eight lanes' ``u_lane/s5_out``; 136 cells added, 11 for
           each compensation byte and 6 for each lane, proved by ABC's ``cec`` in
           the first round
placement  3,516 filler and decap cells taken out and 3,451 placed again; new cells
           legal within 13.4 um of their start; no cell of the start moved
route      three rounds of 669, 24 and 13 nets, 1 h 50 min, with 0 markers in the
           router's own count
clean-up   four sessions in 2 h 23 min: the first stopped at DRT-1231, the others
           left 38, 1 and 0 markers on changed nets; 29 nets changed, 674 differ
           from the start, 55 markers left among unchanged nets
final      no net breaks the antenna rules; setup +2.4 ps at SS and hold +0.8 ps at
           FF in the flow's own timing
count      136 added, 0 moved, 0 removed: ECO COUNT PASS
=========  ==========================================================================

The 55 markers among unchanged nets are the router's own and are left for
sign-off's routing check to judge. ECO 1's whole sign-off on the cleaned
layout has not been run, so ECO 1 is not signed off. ECO 2's patch adds 59
cells and removes 4, and its layout on the result of ECO 1 has no run record
yet.

Timing budgets
--------------

All constraints are in ``constraints/`` by level and mode, in ps and fF. Port
delays count from the mean clock arrival at the registers (``at_mean_arrival``
from the sign-off tool's ``sdc.tcl``). Every input is driven by
BUFx2_ASAP7_75t_R and every output loaded with 3 fF. Cells and nets get 5%
derates early and late, and the SRAMs, which have only a typical view, 10% on
their cell delays. Clock uncertainty is 30 ps for setup and 8 ps for hold.

Top level
~~~~~~~~~

The top's budgets are the specification's:

=======================  =====  =======  =======
ports                    clock  input    output
=======================  =====  =======  =======
``ing*``                 core   425 ps
``egr*``                 core            470 ps
``fsync``, ``sec_tick``  core   330 ps
``alm_*``                core            375 ps
``ring_in_*``            ring   2250 ps
``ring_out_*``           ring            2250 ps
=======================  =====  =======  =======

``ring_clk`` and ``core_clk`` meet only in the four-phase handshake of
``ring_slave``. Every path between them is bounded to one core period (941
ps) with ``set_max_delay -ignore_clock_latency`` and has no hold check. The
request word is held from before ``request`` rises until the next request is
taken, and the answer from before ``acknowledge`` rises until the next access
finishes. Each handshake line passes two synchronizer flops before the data
are used, so a bound of one period keeps the data ahead of it. ``rst_n`` and
``ring_rst_n`` are asynchronous, reach only synchronizer first stages and are
bounded the same way. Their input delay is set against the ideal clock edge,
not against the mean clock arrival like the budgets: the timer adds a
reference pin's arrival to the launch of the bound, which the bound's
``-ignore_clock_latency`` does not take out. With the mean arrival as the
reference, flat timing on port-route-7 with top-route-8 read ``rst_n`` into
``u_port3``'s synchronizer 157.6 ps short (a reference arrival of 664.1 ps
at SS over both levels), while the path itself takes 401 ps. With the ideal
clock (commit 4c6d1cf) the same flat run has no miss on ``rst_n``. The
layout of top-route-8 was made with the earlier constraint, on which
``rst_n`` passed the top's own sign-off by 106.3 ps and had nothing to
repair.

The partition's views carry no slew limit on their pins and clamp their
tables, so the top's wires reached the far partitions' pins with over 1 ns
of slew and neither repair nor sign-off saw it (``runs/top-route-8``). The
top's constraints therefore set the cells' own limit of 320 ps on the whole
design (``set_max_transition``), which OpenSTA takes only on the design,
ports and clocks.

Partition
~~~~~~~~~

The partition's budgets follow from the top's and from the floorplan, in which
every partition's west and east edges lie one edge strip (4.32 um) inside
the die's edges and its south edge faces the top region.

``ing_*`` and ``egr_*`` pass through the top without a register. We sized
the allowance for a top port buffer and up to 12 um of wire between the top
pin and the partition pin: the partition's own BUFx2 port buffer on ``rst_n``
takes 33 ps at SS with 5.5 fF, so we allow 30 ps for the top's side on top of
the external budget. The top's floorplan puts one port buffer for each lane
in the edge strip, level with both pins, which uses up to 23.7 ps of it at SS
against the views of port-route-4 (see the top level below):

- ``ing_*`` input: 425 + 30 = 455 ps,
- ``egr_*`` output: 470 + 30 = 500 ps.

The other signal ports (``reg_*``, ``trc_*``, ``dfc_*``, ``fsync``,
``sec_tick``, ``scan_in`` and ``scan_out``) have a register on both sides of
the boundary. The longest top route runs from the top's central logic column to
``u_port0``, which lies beyond ``u_port1``: about 160 um in the top region,
150 um across ``u_port1`` on M7 and 90 um along the edge, some 400 um. On M7
(12.5 ohm and 0.15 fF per um) with a repeater every 100 um this takes about
130 ps, and the top's flop about 60 ps to its output. We give the top side 400
ps, about twice that, because the top was not placed when the budget was set
and its hold buffers sit on these paths, and leave the partition
941 - 30 - 400 = 511 ps:

- every such input: 400 ps, every such output: 400 ps.

On top-route-8 the crossing over ``u_port2`` reaches ``u_port3``'s pins with
up to 0.563 ns of slew, and flat timing across both levels misses setup by
58.6 ps on ``reg_*`` into ``u_port3`` and by 33.9 ps on ``fsync``.

The partition needs its share for the clock gate. Its enable is timed against
the clock at the root, while the input delay counts from the mean register
arrival, so a tree of latency ``L`` takes ``L`` from the 511 ps. With ``L``
near 250 ps, the OR of the wake pins and the gate's setup still have about
200 ps.

Every hold budget is 0 ps, which is the top's own minimum on the lanes and
leaves the hold buffers to the partition. ``rst_n`` is asynchronous and
bounded like the top's. Its input delay of 0 ps only keeps the synchronizer
input a constrained endpoint, since the bound replaces it for setup.

Modes
~~~~~

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and
in ``shift`` both at 1, with ``scan_clk`` (and ``scan_ring_clk`` at the top)
at 10 ns. The flow itself leaves both free and times everything at
``core_clk``, which covers the shift paths at the faster clock and gives them
hold repair. The two controls only change while the clock is slow or stopped,
so their input delay is 0 ps at both levels. With the 400 ps of the other
registered inputs, the 7,500-pin ``scan_en`` tree became the flow's worst
setup path (-6.4 ps in ``runs/port-place-5``), although no sign-off mode
times it.

Threshold mix
-------------

Synthesis maps with LVT first (flops, tie cells and clock buffers are LVT),
then RVT and SLVT, and ABC takes SLVT wherever it is quicker, which gave
25.5% SLVT cells against a limit of 25% (``runs/port-place-1``). The place
stage moves the SLVT cells with the most slack to LVT of the same footprint,
down to a fifth of all cells, starting at 200 ps of slack. On port-route-6,
760 cells move and the share is 22.1% after placement. The repairs and the
threshold swaps after it end at 21.2% on port-route-7. The top's place
stage makes the same move (938 cells on top-route-6) and leaves 20.0% of the
top's own cells SLVT. On the final databases of port-route-7 and
top-route-8, ``make check-vt-share`` reads 21.9% of the top's own cells and
21.2% over the hierarchy.
On the first netlist the move left the worst setup slack unchanged.

Top level
---------

The die is one column of the four partitions, 230.742 um wide and 878.850 um
high. ``u_port0`` and ``u_port1`` stand in the south half mirrored about the
x axis, and ``u_port2`` and ``u_port3`` in the north half unmirrored, so that
every partition's interface edge faces the trace region between ``u_port1``
and ``u_port2``. That region holds the twelve trace macros and the top's own
logic. Every partition spans the die's width less an edge strip of 4.32 um
on either side, which holds the port buffers of its lane pins on the die's
west and east edges. The top routes signals up to M7, which is the
only layer it has over a partition, and its grid runs on M7 to M9.

The flow is ORFS synthesis with ``tcm_port`` as a black box, then our own
stages in ``flow/tcm_top/``, each reading the previous database from
``build/top/`` and writing its own:

==========  ==============================  ================================================
stage       script                          result
==========  ==============================  ================================================
synthesis   ``flow/tcm_top/config.mk``      ``1_synth.v``, the top's own logic
floorplan   ``floorplan.tcl``               ``floorplan.odb``: die, rows, partitions, macros
pins        ``pins.tcl``                    ``pins.odb``: every signal pin on its edge
taps        ``taps.tcl``                    ``taps.odb``: cut rows, end caps, well taps,
                                            taps beside the gap blockages
power grid  ``pdn.tcl``                     ``pdn.odb``: rails, straps, M9 supply pins
scan        ``scan.tcl``                    ``scan.odb``: scan flops and first chains
global      ``global.tcl``                  ``global.odb``: fixed flops, placement, chains
place       ``place.tcl``                   ``place.odb``: repair, legal placement, checks
clock tree  ``cts.tcl``                     ``cts.odb``: trees, repair on propagated clocks
global      ``grt.tcl``,                    ``grt.odb``: guides, repair on their wires,
route       ``crossings.tcl``               guides again, crossings moved to M7
detailed    ``route.tcl``,                  ``route.odb``: gap taps where a database lacks
route       ``guide_stacks.tcl``            them, guides below M7 inside a partition moved
                                            to an edge strip, missing via stacks and short
                                            joins in the guides, detailed route, fill
extraction  ``extract.tcl``                 ``route.spef``, in a session of its own
repeaters   ``repeaters.tcl``,              ``repeaters.odb``: repeaters along the routed
            ``wire_paths.tcl``,             wires of long stages, one more stage ahead of
            ``reference.tcl``               the top's tap, detailed route again
extraction  ``extract.tcl``                 ``repeaters.spef``
ECO         ``eco.tcl``                     ``eco.odb``: branch steps, threshold swaps
final       ``final.tcl``                   ``6_final.odb``, DEF, netlist, SPEF
GDS         ``top.mk``                      ``6_final.gds``, with the partition's GDS
hand-off    ``handoff.tcl``                 abstract, netlist, SPEF, and a Liberty view
                                            for each corner from a session of its own
==========  ==============================  ================================================

``make top-place`` runs the stages up to placement,
``make top-<stage>`` restarts from the stage before,
``make check-top-floorplan`` holds the placed top to the plan below, and
``make top-congestion`` routes it globally and draws it. ``make top-early``
runs the sign-off's early checks on the synthesized netlist. Synthesis reads
the partition's RTL as a black box, so it does not wait for the partition's
layout, while the floorplan stage and every later stage read the routed
partition's hand-off views (``make port-handoff``). The partition's outline
is fixed, so its abstract keeps its size and pins from one partition run to
the next. ``TOP_ROUTE_PASSES`` stops the detailed router after that many
passes.

The repeaters stage works on the routed wires, because the repair at global
route buffers Steiner trees that run over the partitions while the routes go
round them, up the edge strips on M3. For every two-pin signal net whose
routed wire is longer than 80 um and whose load sees more than 200 ps of
slew or less than 25 ps of setup slack, it follows the wire from driver to
load and puts BUFx12f repeaters on it at most 50 um apart, outside the
partitions and macros. A crossing over a partition gets its repeater at the
far end. The new cells are legalized with all others held, and the cut nets
and the new ones are routed globally and in detail again, which takes about
as long as the first detailed route. On top-route-11 the stage did not yet
check the other nets after its route, and one of them came out three times
as long.

The global route stage repairs slew, capacitance, setup (15 ps margin) and
hold (15 ps) on the router's own wires, before the crossings go to M7, and
then routes globally again. Its estimates agreed with extraction on the paths
into the trace macros, where the clock tree stage's placement estimates had
read -2.3 ps and extraction read -231.4 ps (``runs/top-route-6``). The
router's incremental mode spent over half an hour on the partitions' false
overflow, so the repair is followed by a fresh global route instead. A
repeater that the legalizer cannot place within its default search is placed
again with a wider one. The top's ECO stage reads the routed top's parasitics
from ``extract.tcl`` and repairs by threshold swaps in place as the
partition's does. It first steps branch buffers of the clock trunk to slower
flavours where a partition's wake input (``ing<q>_valid``) misses setup (see
Clock tree), and its hold swaps may change the lane port buffers' flavour too.
``TOP_ECO=swaps``, the default, keeps the swaps even where a miss is left,
since a repair with new cells would reroute the whole top, over two hours.
``TOP_ECO=0`` passes the routed database on without the ECO, and any other
value (``TOP_ECO=repair``) goes on to that repair.

Each partition's Liberty view is written in a session with one corner and
from the partition's constraints without ``set_driving_cell``. With several
corners loaded, the fast view gets the slow clock-to-output, and a driving
cell on the clock port adds about 25 ps to every arc. The abstract blocks
every layer up to M6 whole, and it gets ``SYMMETRY X Y``, which
``write_abstract_lef`` leaves out, since two copies are mirrored.

Floorplan
~~~~~~~~~

The floorplan stage reads the sizes of ``tcm_port`` (222.102 x 148.770 um)
and ``fakeram7_256x256`` (33.25 x 84 um) from their LEFs and stacks the die
from the south. The south edge of every block lies on a 2.16 um grid, which
is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so the M4
pins of the partitions and macros land on the top's tracks. A partition is
148.77 um high, which is no whole number of M4 pitches, so the pins of a
mirrored one fall 0.006 um short of a track and it moves up by that much.

==============================  ====================  ==========
region, south to north          y (um)                size (um)
==============================  ====================  ==========
south margin                    0 to 4.326            4.326
``u_port0`` (MX)                4.326 to 153.096      148.770
channel                         153.096 to 157.686    4.590
``u_port1`` (MX)                157.686 to 306.456    148.770
trace region                    306.456 to 576.720    270.264
``u_port2`` (R0)                576.720 to 725.490    148.770
channel                         725.490 to 730.080    4.590
``u_port3`` (R0)                730.080 to 878.850    148.770
==============================  ====================  ==========

Each gap between blocks is at least 4.32 um: two row halos of 1.08 um and
eight rows, for the pin stacks of the partition whose interface edge faces it,
and for repeaters. The south margin holds the ring and alarm port buffers.
Inside the trace region three rows of macros stand 4.56 um apart, with 4.584
and 4.560 um between them and ``u_port1`` and ``u_port2``, so the region is
3 x 84 + 2 x 4.56 + 4.584 + 4.560 = 270.264 um high. The die's height is
therefore 4 x 148.770 + 270.264 + 4.326 + 2 x 4.590 = 878.850 um.

Every partition stands one edge strip of 4.32 um in from the west and east
die edges, so the die is 222.102 + 2 x 4.32 = 230.742 um wide and covers
230.742 x 878.850 = 202,788 um2, inside the outline limit of 206,000 um2.
The trace region spans the whole width, strips included, and has four macro
columns of three, two on each side of a logic column:

====================  ===================  =========  ======================================
column, west to east  x (um)               turned     holds
====================  ===================  =========  ======================================
A                     0 to 33.250          MY         port 0, thirds 0 to 2 from the south
channel               33.250 to 44.050
B                     44.050 to 77.300     MY         port 1, thirds 0 to 2 from the south
logic                 77.300 to 153.414               ``trace_compare``, ``ring_slave``,
                                                      ``defect_summary``
C                     153.414 to 186.664   R0         port 2, thirds 0 to 2 from the north
channel               186.664 to 197.478
D                     197.478 to 230.728   R0         port 3, thirds 0 to 2 from the north
====================  ===================  =========  ======================================

The macros have all their pins on one long edge, so MY in the west columns
and R0 in the east columns turn every pin edge toward the logic column. B
and C face it directly, and A and D face the backs of B and C across a
channel, so the nets of exactly one macro cross another on M6, which is the
fix of the design review's finding on M6 over the trace macros. Column A is
flush with the west edge, and D stands on the last whole site short of the
east edge (0.014 um in), with C one channel and one macro west of it on the
site grid.

The channel between two macro columns takes the pin stacks of the outer
macro and the hold buffers in front of its 267 inputs, which we count at five
per input (BUFx2, 0.087 um2) at half density along the macro's 84 um:
2 x 1.08 + 5 x 267 x 0.087 / 0.5 / 84 = 4.94 um, rounded up to whole sites,
4.97 um. The first detailed route of the top left its densest M2 and M3
markers in those 4.97 um channels and along the macro pin edges
(``runs/top-route-3``), so each channel is now 10.8 um, inside the 12 um
limit, and the logic column gets the rest of the width,
230.742 - 4 x 33.25 - 2 x 10.8 = 76.142 um, of which the site grid leaves
76.114 um.

Pins
~~~~

=============================================  =====  =====  ==========================================
pins                                           edge   layer  place
=============================================  =====  =====  ==========================================
``ing<q>_*``                                   west   M4     level with partition ``q``'s ``ing_*`` pin
``egr<q>_*``                                   east   M4     level with partition ``q``'s ``egr_*`` pin
``scan_in[0:8]``                               west   M4     gap between ``u_port1`` and the macros
``clk``, ``rst_n``, ``fsync``, ``sec_tick``,   west   M4     gap between macro rows 0 and 1
``test_mode``, ``scan_en``
``scan_out[0:8]``                              west   M4     gap between the macros and ``u_port2``
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,   south  M5     centred on the edge, under the logic
``ring_out_*``, ``alm_path``, ``alm_tc``,                    column, x 79.356 to 151.356 um, 0.576 um
``alm_frame``                                                apart
=============================================  =====  =====  ==========================================

A lane pin of the top lies level with its partition's pin, one edge strip
away. Each lane gets a BUFx2 port buffer fixed in the strip beside its pin, at
most 4.3 um from the partition pin. Timed against the partition's views of
port-route-4, the top's side of an ingress lane takes 23.3 to 23.7 ps at SS
with an LVT buffer and of an egress lane 14.5 to 16.4 ps, inside the 30 ps
that the partition's budget leaves the top (design review, row C6). An RVT
buffer would take 30.9 ps on ingress, so the lane buffers and their nets are
kept out of repair (``dont_touch``), and only the ECO stage's hold swaps and
far-branch steps may change their flavour. On top-route-8, 483 of the 544 lane
buffers are LVT, the hold swaps made 58 RVT, and the wake inputs
``ing0_valid``, ``ing1_valid`` and ``ing3_valid`` have SLVT buffers. The lane
timing figures were not taken again on the present layouts.

The gaps between two trace macros of a column are placement blockages: the
macros' halos leave too little of them for M5 straps, so rows there were fed
along M1 and M2 from the logic column alone and showed the top's worst drop
(3.67%, ``runs/top-route-5``). The west pins stand 0.384 um apart in the
middle of their gap, where no macro covers M4. The buffers of the scan pins
stand beside their pins. Those of ``clk``, ``rst_n``, ``test_mode`` and
``scan_en``, and the flops that take ``fsync`` and ``sec_tick``, go to the
first free sites of their gap's rows beyond the blockage, 33 to 35 um from
their pins (``runs/top-route-6``).

The alarm flops were first fixed in the south margin beside their pins, but
the clock tree reached them 270 ps after the mean of the top's flops
(``runs/top-cts-1``), so they are now placed freely and stand in the trace
region with the rest of the top's logic. On top-route-8 they stand 335 to 360
um above their pins, with six or seven buffers between each flop and its pin,
the port buffer among them, and every alarm output meets its budget,
``alm_path[2]`` with the least slack (99.9 ps at SS). The port registers' skew
is 28.3 ps against a limit of 47.05 ps. They are clocked with the free
registers, 4.6 to 12.8 ps after the mean arrival of the top's registers at SS
on top-route-7, which was not measured again.

Power grid
~~~~~~~~~~

=======  =====================================  ==========  ==========  ==========
layer    use                                    width (um)  pitch (um)  direction
=======  =====================================  ==========  ==========  ==========
M1, M2   rails of the top's rows                0.018       0.54        horizontal
M5       straps in the top's rows               0.12        4.32        vertical
M5       straps over each trace macro           0.12        2.16        vertical
M6       straps in the top's rows               0.288       8.64        horizontal
M7       straps down to the partitions' M6      0.544       10.8        vertical
M8       straps                                 1.6         8.0         horizontal
M9       straps and supply pins                 1.6         8.0         vertical
=======  =====================================  ==========  ==========  ==========

Each pitch holds one VDD and one VSS strap. The top's rows take half the
partition's strap density on M5 and M6, since its cells are sparse. The M7
pairs take about a tenth of the M7 tracks, which leaves nine tenths for the
top's signals over the partitions, and they drop onto every partition's M6
supply straps, with 714 vias on VDD and 680 on VSS over each partition on
top-route-8. The channels and the south margin are narrower than the M6 pitch,
so M5 also joins M7 directly. The vias from V5 up are spread to a cut pitch of
0.078 um (0.114 um on V8), because the deck's cut spacing is wider than the
technology LEF's. The platform gives M8 and M9 no resistance, which stops the
grid analysis, so each stage sets the extraction rules' 8.4 and 8.9 ohm per
um.

The bumps stand on a 50 um grid for each rail, with the VSS grid offset by
half a pitch in x and in y, 85 VDD and 72 VSS bumps on the die. Each is a
16 um pad, and the M9 pitch puts two straps of its rail wholly under most
pads. Under the VDD column at x 165.371 um and the VSS column at x 90.371 um
only one strap lies wholly under each pad.
``scripts/top_bumps.py`` reads the power grid and writes
``flow/tcm_top/bumps.toml``, a ``[power]`` table with three feed points along
each strap under each pad, 459 for VDD and 378 for VSS, for the sign-off's
drop analysis (``make top-bumps``). The committed file was written for the
present die, and each of its 837 feed points lies on an M9 strap of its own
rail in the final database of top-route-8.

The top's share of the static drop is 2.5%. The sign-off's analysis draws
each partition's whole current at one M1 node at the partition's centre, and
on top-route-8 its worst drop stands at those nodes: 1.62% on VDD (at
``u_port2``) and 4.67% on VSS (at ``u_port0``). The layout instead feeds a
partition through the V6 arrays of every M7 strap that crosses it, and the
partition's own run reads 0.39%, so the VSS figure is kept open as a fault of
the tool. ``make check-top-ir`` judges the top's own cells without those
nodes and reads 1.07% on VDD and 1.99% on VSS on the sign-off of
top-route-8.

Placement
~~~~~~~~~

The synthesis buffers are removed and every port gets a buffer, the lanes' and
the west pins' fixed as above. Global placement is timing driven at a target
density of 0.35, with every cell of the top's logic held by a region to the
trace region. Left free, 2,100 cells settled over ``u_port0`` and ``u_port1``,
between their loads in the trace region and the pins of ``u_port0``, and the
placer did not converge (``runs/top_global.rst``). The region is removed after
global placement, because the legalizer keeps every cell outside its group out
of a region, repair buffers too. The buffers of the timing-driven rounds are
not kept, and routability mode is off, because its estimate reads the
partitions as tiles with no tracks.

The place stage repairs slew and capacitance with the partition's margins,
which put 4,225 buffers on 869 nets in the placement of top-route-6, on the
256 write data nets to all twelve macros and the register buses to all four
partitions above all. 3,668 cells then stood over a partition or a macro,
where no row is. They go to the nearest edge of that block beyond its halo, so
the legalizer only slides them along the rows of a channel or a gap, and the
repeaters of the wires across the partitions end up in the channels. The stage
then repairs setup, legalizes again, moves SLVT cells with 200 ps of slack or
more back to LVT until a fifth of the cells are SLVT (938 cells on
top-route-6), and checks the constraints, the blocks and the supplies as the
partition's stage does. Top-route-7 and top-route-8 keep this placement.

Scan
~~~~

The top's 1,735 flops become scan flops as in the partition. The 1,583 core
flops are cut into eight stripes of equal count from west to east, and
chain ``i`` passes ``u_port0`` to ``u_port3`` as the RTL connects them, then
runs from ``u_port3``'s ``scan_out[i]`` north through stripe ``i``, one
clock net after the other, to the ``scan_out[i]`` port. The partition pins
thus keep the RTL's connections, which the equivalence and RTL checks compare
pin by pin. The 152 ring-domain flops form chain 8 from ``scan_in[8]`` to
``scan_out[8]``. A DLLx1 lockup latch goes wherever a chain changes clock
net and where it leaves ``u_port3``. On top-route-6, and so on the layouts
after it, chains 0 to 6 take 198 of the top's flops and chain 7 takes 197,
with 20 lockup latches, two or three on each core chain.

Clock tree
~~~~~~~~~~

The core clock enters on the west edge beside the trace region. A trunk of
our own (``clock.tcl``, which the clock tree stage sources) brings it to the
four partition clock pins and to one tap for the top's own trees, and the
tree builder works only below that tap. The trunk is built from the
partition's SLVT BUFx12, so that it follows the partitions' trees from one
corner to the other. The branch buffers and the upper buffers of the macro
tree drive long wires and are BUFx24. Only the branch and end buffers take
slower flavours later, in the ECO stage (below). The buffers of the final
database of top-route-9 are these, where ``<side>`` is
``below`` or ``above`` the clock port and ``<x>`` is a macro column's
position in um:

===================================  =========================================  ============================================  ===================
buffer                               place                                      drives                                        cell on top-route-9
===================================  =========================================  ============================================  ===================
``clock_root``                       row nearest the ``clk`` pin                the centre                                    BUFx12, SLVT
``clock_centre``                     halfway between the two forks              the first leg buffer of each side and the     BUFx12, SLVT
                                                                                chain ahead of the tap
``clock_leg_<side>_<i>``             evenly along the line from centre to fork  the next leg buffer, the last one the fork    BUFx12, SLVT
``clock_fork_<side>``                halfway between its two branch buffers     two branch buffers                            BUFx12, SLVT
``clock_branch_<port>``              row of the top region nearest the          a near branch's stage, or a far branch's      BUFx24, RVT on ``u_port1``, SLVT on
                                     partition's clock pin                      first strip buffer                            the others
``clock_strip_<port>_<i>``           edge strip beside the near partition,      the next strip buffer, the last one the       BUFx12, SLVT
                                     about 40 um apart                          end buffer
``clock_end_<port>``                 row beside a far partition's clock pin     the far pin                                   BUFx12, SLVT
``clock_stage_<port>``               beside the branch buffer of a near pin     the first trim                                BUFx12, SLVT
``clock_trim_<port>_<i>``            beside the branch buffer of a near pin     the next trim, the last one the near pin      BUFx12, SLVT
``clock_delay_top_<i>``              beside the tap                             the next delay buffer, the last one the tap   BUFx12, SLVT
``clock_top``                        centroid of the group roots                the group roots, each through its own chain   BUFx12, SLVT
``clock_delay_<group>_<i>``          beside its group root                      the next delay buffer, the last one the root  BUFx12, SLVT
``clock_free``                       centroid of the free registers             the builder's tree of the free registers      BUFx12, SLVT
``u_trace/u_clock_gate/u_icg``       centroid of the gate's registers           the builder's tree of those registers,        ICGx5, SLVT
                                                                                and the macro tree through its chain
``u_ring/u_core_clock_gate/u_icg``   centroid of the gate's registers           the builder's tree of those registers         ICGx5, SLVT
``clock_macros_u_trace``             centroid of the trace macros' clock pins   the west and the east buffer                  BUFx24, SLVT
``clock_macros_u_trace_west``        centroid of the clock pins west of         the column buffers of that side               BUFx24, SLVT
                                     the root
``clock_macros_u_trace_east``        centroid of the clock pins east of         the column buffers of that side               BUFx24, SLVT
                                     the root
``clock_macros_u_trace_column_<x>``  middle of the column's clock pins          the buffers of the column's three macros      BUFx24, SLVT
``clock_macros_u_trace_<i>``         beside one macro's clock pin               that macro                                    BUFx12, SLVT
===================================  =========================================  ============================================  ===================

Each leg from the centre to a fork has as many steps as keep its mean step
under 70 um. On top-route-7 and top-route-8 a leg is 162.4 um long and has
three steps, two leg buffers and the fork. The gap beside the ``clk`` pin is a
placement blockage, so the root stands in the channel between macro columns A
and B level with the pin, and the legs run north and south in that channel.
The forks stand at the west end of the gaps beside ``u_port1`` and
``u_port2``, with the branch buffers of both partitions of their side next to
them.

Far and near branches
^^^^^^^^^^^^^^^^^^^^^

The pins of ``u_port0`` and ``u_port3`` face the channels beyond ``u_port1``
and ``u_port2``, a whole partition away from the top region. A far branch
runs from its branch buffer up the west edge strip beside the near
partition, through three strip buffers about 40 um apart, to
``clock_end_<port>`` in the channel beside the pin. The strip wires are
routed on M5 (about 38 um a step). Up to top-route-8 the far branch was one
M7 wire of about 153 um across the near partition. That wire took 41.5 to
51.8 ps at SS and nearly as much at FF (runs/top-route-7), while the near
branches and the top's own tree are buffer stages that take a third less at
FF than at SS, so the far pins came early at SS and late at FF (design
review, row C8). With the strip buffers the far branch is mostly cells as
well (row C9).

A near branch has its branch buffer, one stage and a number of trims, all
beside the branch buffer, and the clock tree stage chooses that number. It
measures one trim stage on placement estimates (20.5 ps at SS and 13.5 ps at
FF) and keeps the count from one to six that leaves the smallest error at
the worse corner, five trims on top-route-9 (6.4 ps off at worst on the
estimates, 17.2 ps with the crossing).

==================================  ================  ================
clock pin, late arrival             WC                BC
==================================  ================  ================
``u_port0``, ``u_port1``            344.1, 344.0 ps   230.8, 221.5 ps
``u_port2``, ``u_port3``            348.5, 353.8 ps   230.6, 238.7 ps
==================================  ================  ================

(The flow's timing of the final database and parasitics of top-route-9.)

Two kinds of partition input depend on the clock at the pin. The wake input
``ing_valid`` feeds the clock gate's enable, which is timed against the
clock at the partition's pin (81.0 ps of setup in the WC view), while its
budget counts from the top's mean register arrival. It therefore needs its
partition's pin late enough at SS. The lane inputs need 162.9 ps of hold in
the BC view against a hold budget of 0 ps, so they need the pin early enough
at FF. Moving a partition's pin earlier by a picosecond takes a picosecond of
wake setup at SS and gives about 0.65 ps of lane hold at FF, and on
top-route-9 ``u_port3`` has 8.7 ps of the one and -1.8 ps of the other in
the flow's timing. Sign-off reads the lane hold 5.8 ps lower (8.4 ps on
top-route-8). The cause is the register that ``at_mean_arrival`` picks as the
budgets' reference: the flow's stages read their constraints before any wire
is known, and the register so picked arrives 13.0 ps later at WC and 5.4 ps
later at BC than one picked on the extracted wires. Read again on top-route-9's
extracted wires, the same layout gives ``u_port3`` 21.7 ps of wake setup at
WC and -7.2 ps of lane hold at BC (sign-off -7.6 ps), the top's worst setup
comes within 1.3 ps of sign-off's, and the worst setup at any partition pin
is +10.5 ps, from the top's ``reg_req[3]`` register into ``u_port3``. Since
runs/top-route-10 the ECO stage reads its constraints again once the
extracted wires are in.

With those figures the window is closed at ``u_port3`` for a shift of the
partition's clock alone: 10.5 ps of ``reg_req[3]`` setup buys 6.8 ps of
lane hold against 7.2 ps missing, and threshold steps in the top's delay
chain do worse (runs/top-route-10). Since runs/top-route-11 the repeaters
stage (``reference.tcl``) puts one more BUFx12 stage ahead of the top's
tap instead. Every partition pin then comes earlier against the budgets'
reference, by 19.8 ps at WC and 11.7 ps at BC for ``u_port3``, and
``far_branches.tcl`` buys the setup back with slower branch flavours, each
of which moves the pins 2.7 to 5.2 times as far at WC as at BC. Where a
partition's wake input misses setup, its port buffer first goes to SLVT if
the input keeps 6 ps of hold at FF. Then the branch buffers step one at a
time, from the branch buffer to the end buffer, to LVT and then to RVT,
until the worst setup at the partition's functional inputs (scan and test
pins left out) is met. The ECO stage makes the steps on the extracted
wires with no margin, ahead of its threshold swaps. On top-route-11 sign-off
then reads -2.2 ps of hold at FF on 3 lane inputs of ``u_port3`` (-7.6 ps
on 25 before). The steps are sized before the setup swaps, which later
gave ``reg_req`` about 30 ps more than the steps had allowed for, so three
of ``u_port3``'s eight steps were not needed.

Groups of the top's registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's registers fall into groups by the root above them: the free
registers, whose root buffer ``clock_free`` stands at their centroid, the
``trace_compare`` and ``ring_slave`` clock gates, and the twelve trace
macros. Each gate moves to the centroid of its registers and becomes SLVT,
as the partition's gate is, which also gives its enable 20 ps less setup.
The tree builder makes trees only below the free root, the gates and the
ring clock's pin (``clock_tree_synthesis -clk_nets``), since it would
otherwise buffer the trunk again. Where it stands an inner buffer on the
nearest free row beside a trace macro, the buffer moves to the row nearest
the middle of its driver and loads, because that row can lie on the far side
of the macro. The macros get a small tree of their own on the trace gate. It
has a root at their centroid, a buffer for the columns on either side, one
for each column and one beside each clock pin. Hung on a leaf of the
register tree, as before, their pins saw 95 ps of slew.

Every group is balanced to the mean arrival at the four partition pins plus
the insertion delay in the partitions' timing views. A view gives the earliest
and latest register arrival for either clock edge, and we take the mean of the
four values, which is 340.3 ps at SS and 235.7 ps at FF in the views of
``runs/port-route-7``. The stage measures each group's mean arrival on
placement estimates, tries a chain of buffers ahead of the tap to learn the
delay of a stage, and keeps the chain ahead of the tap and the shorter chains
ahead of each group root that leave the smallest error at the worse corner.
The trunk, the gates and the group roots are then fixed in place. On
top-route-7, whose tree top-route-8 keeps, a stage took 20.6 ps at SS and 13.6
ps at FF, and the stage kept 15 stages ahead of the tap and chains of 3
(free), 0 (trace gate), 3 (ring gate) and 2 (macros) ahead of the group roots,
23.5 ps off at worst. The mean late arrival of each group in that stage, on
placement estimates:

========================  ==================  ==================
group                     no delay, SS / FF   balanced, SS / FF
========================  ==================  ==================
free registers            333.6 / 211.5 ps    703.0 / 454.8 ps
``ring_slave`` gate       324.1 / 212.3 ps    695.4 / 456.9 ps
``trace_compare`` gate    391.4 / 246.7 ps    698.2 / 449.2 ps
trace macros              359.5 / 236.9 ps    707.1 / 465.2 ps
target                    691.8 / 473.7 ps    691.7 / 473.7 ps
========================  ==================  ==================

On the routed layout of top-route-7 the 15 stages ahead of the tap take 20.4
to 21.1 ps each at SS. The routed layouts give these clock figures:

=============================================  ===========  ==================  ==================  ===============================
quantity                                       layout       SS                  FF                  from
=============================================  ===========  ==================  ==================  ===============================
mean arrival at the top's registers, which     top-route-8  631.5 ps            412.0 ps            sign-off, clocks
the port budgets count from
top's registers, mean late arrival             top-route-7  668.0 ps            435.6 ps            OpenSTA on the final database
spread of the top's registers                  top-route-8  114.7 ps            not read            sign-off, clocks
spread of the top's registers                  top-route-7  113.2 ps            49.4 ps             sign-off, clocks
partitions' registers against the top's mean   top-route-9  -5.2 to +4.8 ps     +1.8 to +19.1 ps    ``make check-flat-clocks``,
                                                                                                    runs/top-route-9
partitions' registers against the top's mean   top-route-8  -9.9 to +2.5 ps     +1.3 to +25.5 ps    ``make check-flat-clocks``
                                                                                                    (limit 30 ps), with
                                                                                                    port-route-7
partitions' registers against the top's mean   top-route-7  -8.1 to -2.1 ps     +6.3 to +17.8 ps    the same
the same with the view's insertion in place    top-route-7  +8.4 to +16.6 ps    +24.6 to +35.0 ps   design review, row C8
of the partition's registers
partition alone, mean late register arrival    top-route-7  321.9 to 324.0 ps   217.5 to 218.5 ps   port-route-7 timed with 12 to
                                                                                                    21 ps (SS) and 8 to 14 ps (FF)
                                                                                                    of slew at its clock pin
=============================================  ===========  ==================  ==================  ===============================

The spread at SS is set by the 20 scan lockup latches, which the tree
reaches last (up to 715.0 ps in the sign-off of top-route-7). Without them
the top's flops spread 59.5 ps at SS and 45.5 ps at FF on top-route-7. The
flat figures recorded before commit ae15733 were timed without wires, because
the flat check did not read the SPEF files correctly until then.

Two points are open on top-route-8. At ``u_port3`` the lane inputs' hold at
FF and the wake input's setup at SS pull the far branch in opposite
directions, and no flavour of its buffers meets both. Delay on the lane nets
could close this, and no layout has it. The balance target is the mean of
the view's four values, while the partition's own registers arrive 16 to 18
ps earlier on average. The clock tree stage assumes that the two lie within
6 ps, and even at 40 ps of slew at the clock pin the gap is 11.6 ps at SS and
13.1 ps at FF. The flat check passes with the partition's own arrivals, but
timed through the view ``u_port3`` reads 35.0 ps at FF on top-route-7, over
the 30 ps limit, and that timing has not been repeated on top-route-8. The
target needs the partition's mean register arrival, written with its views.
TT, the shift mode, the ring clock's tree and the trace macros' tree are not
covered here. Sign-off of top-route-8 reads 62.7 ps of clock slew at TT on
one ``trace_compare`` register pin (``u_trace/u_channel0/line_read[2]``),
which hangs on an inner net of its tree, against a limit of 60 ps.

Results
~~~~~~~

Global routing gives a partition instance no capacity on any layer, M7
included, whatever its abstract leaves free, and its layer assignment puts
the nets that cross a partition on M3 and M5, which the abstract blocks
(runs top-route-1 and ``top_place``). The global route stage therefore
rewrites the guides of those nets onto M7 over the partition, with via
stacks at either edge (``crossings.tcl``). A guide moves only where its
middle lies over a partition and it runs over it for two gcells or more, so
guides in the edge strips stay where they are. One in the gcell column that
overlapped a partition's east edge by 0.13 um lost the via stack at its end
inside the strip when it was moved (DRT-0218, ``runs/top-route-8``). Each
crossing keeps a straight M7 guide one gcell wide, in the nearest column
that no strap comes within two tracks of and that carries fewer than six
crossings over that partition, and the jog from the net's own column to that
one is made in the via stacks just outside the partition. Guides confined to
the columns that the straps fill had left 3,757 markers over ``u_port1`` alone,
and guides three gcells wider on either side 6,764, where the router jogged
sideways on M6 (runs top-route-3 and top-route-4). The router
still counts the crossings as overflow over the partitions, which is no real
shortage, and the stage reports it apart from the rest.

The top that stands is top-route-8, built from the clock tree database of
top-route-7, which keeps the synthesis, floorplan and placement of
top-route-6:

=======================================  ==============================================  ===============================
quantity                                 value                                           from
=======================================  ==============================================  ===============================
own cells placed                         19,556: ``u_trace`` 11,802, ``u_defect``        place stage of top-route-6
                                         4,630, ``u_ring`` 1,665, the rest at the top,
                                         20.0% SLVT
setup and hold, ideal clocks,            0.0 ps, -29.5 ps                                place stage of top-route-6
placement estimates
repair at global route                   1,091 repeaters on 631 nets, then setup         top-route-8
                                         -162.5 ps and hold +6.9 ps on the fresh
                                         global route
crossings moved to M7                    425 nets in 331 columns, six at most in one     top-route-8
overflow                                 49 in 46 tiles outside the partitions, none     top-route-8
                                         over the trace macros
detailed route                           8 passes, 0 markers, 2 h 10 min at eight        top-route-8
                                         threads, 19.4 GB at its peak
design area                              169,726 um2, 84% of the core                    top-route-8
ECO                                      far-branch steps, then 146 swaps for setup      top-route-8
                                         and 59 for hold; setup -10.2 ps at SS, hold
                                         -4.2 ps at FF in the flow's own timing
setup at SS                              -10.2 ps on 8 endpoints (``u_trace/ring_line``  sign-off of top-route-8
                                         from ``ring_capture_word[0]``)
hold at FF                               -12.6 ps on 70 lane inputs of ``u_port3``       sign-off of top-route-8
slew over 0.32 ns                        26 pins at SS, ``u_port3/reg_wdata[4]`` worst   sign-off of top-route-8
                                         at 0.563 ns
clock slew at TT                         62.7 ps on one pin (limit 60 ps)                sign-off of top-route-8
power at TT on the workload              479.7 mW, the whole block                       sign-off of top-route-8
flat timing across both levels           setup -58.6 ps at SS (``reg_*`` into            flat checks on port-route-7
                                         ``u_port3``), hold -19.1 ps at FF               and top-route-8, constraints
                                         (``ing3_data``)                                 of commit 4c6d1cf
=======================================  ==============================================  ===============================

The sign-off of top-route-8 left out drc and the function checks, and its
other 20 checks pass, routing, LVS, equivalence, parasitics and gate-level
simulation among them. Of the 26 slew misses at SS, 16 are pins of
``u_port3``, 4 of ``u_port0`` and 1 of ``u_port2``, and 5 are repeater
inputs. The repair at global route is made before the crossings move to M7,
so the routed crossing over ``u_port2`` reaches ``u_port3``'s pins with no
repeater on it. Mending that needs a repeater in the 4.59 um channel between
``u_port2`` and ``u_port3``, placed once the crossings are known, which the
flow does not place yet. The run records (``runs/top-route-*.rst``) and the
table of runs hold the figures of the earlier layouts.
