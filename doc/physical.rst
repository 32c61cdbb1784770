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

``make port-place`` runs them all from a clean build in about 12 minutes at
four threads (3 for synthesis, 1.3 up to the scan stage, 4 for global
placement and 3.6 for the place stage), and ``make port-<stage>`` restarts
from the stage before. ``PORT_BUILD`` moves the databases to another folder.
The stages before the place stage read the slow corner alone, since nothing
there times hold. The place stage fails on an unconstrained endpoint, a
macro outside the core, off the grid, overlapping another or in an
orientation that its LEF forbids, and on a supply pin off its net or a grid
that does not reach every cell. Every stage fails on a constraint that names
nothing. ``make check-floorplan`` then holds the placed database to the
floorplan below, and the run records are in ``runs/``.

Outline
-------

The core is sized from the synthesized netlist at 46% utilization, counting
standard cells and macros, at 1.5:1. The floorplan stage measures the netlist
and rounds the height up to whole rows (0.27 um) and the width to whole sites
(0.054 um). A margin of four rows (1.08 um) lies between core and die on every
side.

With the current netlist (52,181 cells) this gives:

==========================  ===================
quantity                    value
==========================  ===================
standard cells              6,565 um2
macros                      8,216 um2
core                        219.942 x 146.610 um
die                         222.102 x 148.770 um
==========================  ===================

The architecture's first estimate of 196 x 131 um assumed 3,600 um2 of cells.
The netlist has about 52,200 cells where 24,000 were estimated, mostly in the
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
All three macros of a third therefore share one channel, in which the engine's
logic for that third sits. The three thirds stand side by side, back to back,
with two halos between them.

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
``ing_valid``, ``_sof``, ``_toh``,         west   M4     bottom up, from 2.1 um, 0.912 um
``_poh``, ``ing_data[0:63]``                             apart, all below the macro row
``egr_*``, same order                      east   M4     as the ingress pins
``clk``, ``rst_n``, ``test_mode``,         south  M5     west to east from 2.1 um,
``fsync``, ``sec_tick``, ``reg_req``,                    0.576 um apart
then ``reg_*``, ``trc_*``, ``dfc_*``,
``scan_*``
=========================================  =====  =====  ====================================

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
vias straight onto them. The partition's share of the static drop is 0.5%.

Placement
---------

The clock gate is fixed first, then the synthesis buffers are removed, every
port gets a buffer, and global placement runs timing-driven at a target
density of 0.55, with one timing-driven round at 30% overflow whose buffer
trees are kept. Without them the slew repair of the place stage strings
buffers in series along the wide enables of the engine, which cost a
nanosecond (``runs/port-place-3``). Routability mode is off: before the tree
its estimate counts the gated clock net with all of its 7,500 sinks and
spends minutes on congestion that is not there. With the clock nets left out,
the global router finds no overflow on the current placement
(``runs/port-place-6``). The place stage then repairs slew and capacitance,
legalizes, and moves SLVT cells with slack to spare back to LVT. It runs no
setup repair, so the slack it reports is the RTL's own.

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
add. In the current placement these 132 registers have 13 to 31 free sites
beside them on average, since the band is not full.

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
goes in. With the current netlist there are 7,555 scan flops, 944 or 945 per
chain, and one lockup latch, where a chain enters the two flops of the reset
synchronizer.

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

``ring_clk`` and ``core_clk`` meet only in the toggle handshake of
``ring_slave``. Every path between them is bounded to one core period (941
ps) with ``set_max_delay -ignore_clock_latency`` and has no hold check. The
data are held from before the toggle until the acknowledge, and the toggle
passes two synchronizer flops before the data are used, so a bound of one
period keeps the data ahead of it. ``rst_n`` and ``ring_rst_n`` are
asynchronous, reach only synchronizer first stages and are bounded the same
way.

Partition
~~~~~~~~~

The partition's budgets follow from the top's and from the floorplan, in which
every partition's west and east edges lie on the die's edges and its south
edge faces the top region.

``ing_*`` and ``egr_*`` pass through the top without a register. Between the
top pin and the partition pin there is the top's port buffer and at most the
12 um of the edge margin. The partition's own BUFx2 port buffer on ``rst_n``
takes 33 ps at SS with 5.5 fF, so we allow 30 ps for the top's side on top of
the external budget:

- ``ing_*`` input: 425 + 30 = 455 ps,
- ``egr_*`` output: 470 + 30 = 500 ps.

The other signal ports (``reg_*``, ``trc_*``, ``dfc_*``, ``fsync``,
``sec_tick``, ``scan_in`` and ``scan_out``) have a register on both sides of
the boundary. The longest top route runs from the top's central logic column to
``u_port0``, which lies beyond ``u_port1``: about 160 um in the top region,
150 um across ``u_port1`` on M7 and 90 um along the edge, some 400 um. On M7
(12.5 ohm and 0.15 fF per um) with a repeater every 100 um this takes about
130 ps, and the top's flop about 60 ps to its output. We give the top side 400
ps, about twice that, because the top is not placed yet and its hold buffers
sit on these paths, and leave the partition 941 - 30 - 400 = 511 ps:

- every such input: 400 ps, every such output: 400 ps.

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
25.5% SLVT cells against a limit of 25%. The place stage moves the SLVT cells
with the most slack to LVT of the same footprint, down to a fifth of all
cells, starting at 200 ps of slack. On the current netlist 584 cells move
and the share is 22.1%. On the first netlist the move left the worst setup
slack unchanged.
