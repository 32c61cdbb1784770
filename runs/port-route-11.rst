port-route-11: the base partition's own ECO, with far clock buffers moved
=========================================================================

runs/port-route-10's routed partition (synthesis of the RTL of commit
90f7d73) patched to the RTL of commit eafa603, in which a TOH run that a
stray TOH marker makes inside a frame no longer counts as a frame, by the
functional ECO stages run on the base sources themselves (``make
port-base-eco NUM_CORES=8`` at commit 4c1237f, ``PORT_ECO_START`` a copy of
runs/port-route-10's ``6_final.odb`` and ``1_synth.v``, 02:59 to 05:54).
The same placement stage moved the clock buffers that stood far from their
sinks, the cause of runs/port-route-10's port skew. The change is one
register and a few gates in the lane's frame checks, so an ECO on the
routed partition serves; a new layout run would have taken about three
hours before its sign-off.

.. image:: img/port-route-11.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. Red: the ECO's 8 new cells (lower
left, in the lane) and the 4 clock buffers that it moved.

Patch
-----

``eco_cones.py`` (``build/eco_phys/base/patch.rpt``)::

    Round 1: 2 sinks changed from the base netlist
      changed reg:u_lane/s2_frame_count/D
      changed reg:u_lane/u_frame_check/after_missing_sof/D
      reg:u_lane/s2_frame_count/D: copy of its cone, 4 new cells
      reg:u_lane/u_frame_check/after_missing_sof/D: copy of its cone, 3 new cells
    Round 1: the patched database computes the new netlist at every sink (ABC cec)
    Cells added: 8, removed: 2, nets reused: 9, nets touched: 24

The new register is ``u_lane/u_frame_check/eco0_after_missing_sof``.

Clock buffers
-------------

``clock_moves.tcl`` moves every clock buffer whose sinks' centre lies more
than 40 um from it to that centre. From the placement log::

    clkbuf_6_29_0_clk_gated: 10 sinks, centre 57.7 um away, (73.06, 78.84) -> (95.02, 114.54) um
    clkbuf_6_27_0_clk_gated: 11 sinks, centre 51.7 um away, (73.06, 96.93) -> (102.13, 74.27) um
    clkbuf_6_26_0_clk_gated: 14 sinks, centre 70.8 um away, (73.06, 94.50) -> (105.50, 56.12) um
    clkbuf_4_6_0_clk_gated:   4 sinks, centre 45.1 um away, (73.06, 97.20) -> (87.88, 66.95) um

The three level-6 buffers are the ones read in runs/port-route-10; their
parent ``clkbuf_4_6_0_clk_gated``, which stood on the same column, comes
later in the database's order and followed them, since each buffer is taken
against its sinks as they stand then. A probe on runs/port-route-10's final
database with placement estimates at WC (the three level-6 buffers moved to
their sinks' centres, nothing legalized or routed) read those branches'
latest register at 417.0 ps against 467.9 ps before.

Route and timing
----------------

The clean-up stage routed the changed nets among all others in four
sessions (03:06 to 05:47): the first stopped on a pin without access point
(DRT-1231 at ``u_engine/u_trace_fifo/entries[1][0]``'s scan enable), the
second went 410 -> 86 -> 73 -> 2 -> 2 markers, the third 104 -> 37 -> 32 ->
1 -> 1, the fourth 107 -> 40 -> 25 -> 2 -> 2, and the stage counted none
of the last two (both at rails or clock nets as they were in the start
database); 88 nets differ from the start. The final stage read setup +4.6
ps at WC and hold -13.4 ps at BC on its own extraction, and its threshold
swaps in place (14 setup, 26 hold) left setup +14.7 ps at WC and hold -5.9
ps at BC.

Sign-off
--------

A first whole run, before the hold stage, failed slack on hold at FF (-5.9
ps on nine scan links out of the moved branches, ``u_engine/dfc_up[1]`` to
``dfc_up[3]``'s scan input), which the hold stage above then closed.

Whole sign-off with ``--record`` on the hold stage's result (``signoff run
signoff/tcm_port.toml --record -j 10 -D port_build=build/eco_phys/base/hold``,
signoff 1.6d, from 07:12): these checks passed, as read from its log while
it ran: lock, placement, size, structure, grid, crossings, design, equiv,
parasitics, electrical (13 of 13), slack (36 of 36), corners, lvs, bench (14
of 14), coverage, constrained, exceptions, sdc, macros, power, routing, ir,
drc and rtl. clocks failed on one item alone, the pending rule: nothing
failed any more under the row ``tcm_port:clocks`` of signoff/pending, so the
row had to go, since the port skew now passed. gatesim and mutants were
still running when the log was last read. The run went on to its end and
wrote its figures (setup slack 14.7 ps, hold slack 5.9 ps, cell area
8,302.4 um2, power 100.55 mW at TT, 53,496 synthesized cells), but its
report was not read before the machine that held the databases was
replaced, so its verdict, the port skew figure and the mutant survivors are
not known; the stale row alone makes it SIGNOFF FAIL. Its figures are not
kept in runs/signoff.csv.

What is open
------------

This layout carries the RTL of commit eafa603, in which a frame with two or
more stray TOH markers still counts as two frames, and its databases are
gone. The partition is laid out again from synthesis on the mended RTL, with
the clock buffer moves made in the clock tree stage (runs/port-route-12).
The base ECO scripts stay in the tree (``make port-base-eco``, as run here
at commit b06049e) outside the build and CI.
