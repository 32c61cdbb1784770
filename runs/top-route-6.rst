top-route-6: edge strips, reset copies, chains after u_port3 and the own clock trunk, to global route
=====================================================================================================

The top rebuilt from synthesis of the RTL of commit 88b8fab (the reset
copies, kept through synthesis) with the flow of commit 762882a and the
crossings fix below, on the partition views of ``port-route-4`` (the
stages up to global route ran before ``port-route-6`` had its views). Logs
are in ``build/top/logs``. The first detailed route was stopped by the
crossings fault below, and the next two were killed by the kernel when the
machine ran out of memory beside the partition's detailed route and
sign-off (16.6 GB for the top at 70% of its first pass, 26.8 GB for the
partition). The third, at eight threads with the partition's runs stopped,
routed clean.

What changed, with the figures of this run:

- **Floorplan.** The partitions stand in from the die's west and east edges
  by 4.32 um, so the die is 230.742 x 878.850 um (202,788 um2, against the
  outline goal of 206,000). Each of the 544 lane ports has an LVT BUFx2
  fixed in the strip level with its pin, and the 23 west system pins have
  their buffers fixed beside them. The eight gaps between two trace macros
  of a column are placement blockages, and the taps and end caps under them
  go; the ``fsync`` and ``sec_tick`` flops and the buffers of ``clk``,
  ``rst_n``, ``test_mode`` and ``scan_en`` stand in the first free sites
  beside the blockage, 33 to 35 um from their pins.
- **Reset.** 39 registered copies of the synchronized core reset, none
  resetting more than 17 flops. The first synthesis merged the 33 copies
  of ``defect_summary`` into one flop that reset 369 flops (review case
  ``reset_copies``); with keep on each copy all 39 survive.
- **Scan.** Chains 0 to 7 pass ``u_port0`` to ``u_port3`` as the RTL
  connects them and then 193 or 194 top flops ahead of ``scan_out``; chain 8
  holds the 152 ring flops. 21 lockup latches (29 before). The floorplan
  check reads every chain.
- **Clock.** ``clock.tcl``: a root beside ``clk``, a centre between two
  forks, legs of three buffers, one branch buffer for each partition pin
  (one stage more where no partition is crossed), and the top's own groups
  (free registers, the ``trace_compare`` and ``ring_slave`` gates, the trace
  macros) 10 delay stages behind the tap, balanced to the partitions' view
  insertion (592.7 ps target at SS, 398.1 ps at FF, 15.8 ps off at worst).

=======================================  ===============  ===============
stage                                    setup WNS (SS)   hold WNS
=======================================  ===============  ===============
placement, ideal clocks                  0.0 ps           -29.5 ps
clock tree, placement estimates          -2.3 ps          +0.4 ps
global route, its estimates              -228.6 ps        -15.8 ps
=======================================  ===============  ===============

The clock tree stage put in 390 hold buffers at a 15 ps margin (1,138 with
the stock tree at 5 ps on the same placement in a trial). Its first run
stopped with RSZ-3009: hold repair tried to buffer ahead of the lane buffer
on ``ing0_valid``, which is kept out of repair, so the lane nets are now
kept out as well.

At global route the worst endpoints are the alarm outputs (-228.6 ps,
``alm_frame[1]``), the ``reg_addr`` inputs of ``u_port3`` and ``u_port2``
(-213.7 ps) and the trace macros' addresses and ring read registers (to
-196.4 ps). On ``top-route-5`` the same stage's estimates read -224.4 ps
and extraction then read ``alm_tc[3]`` at -6.4 ps, so these figures are
the router's estimates for wires over the partitions, which it puts on M3
and M5 until the crossings move them to M7. They need the routed layout.

Global route: 547 guides on 547 nets moved to M7 over the partitions, in
362 columns, six in the busiest; overflow elsewhere 93 in 75 tiles, none
over the trace macros.

The first detailed route stopped at once with DRT-0218 (a guide not
connected to its net) on 133 nets, the lane nets among them: the crossings
script took every vertical guide that spans a partition's height for a
crossing, so it moved the guides in the new edge strips, which lie beside
the partitions, onto M7 columns as well. It now moves only guides over a
partition's width, and the next route started clean.

Routed
------

.. image:: img/top-route-6.png
   :width: 300

Grey: macros and partitions. Blue: cells. Green: pins.

Detailed route, 1 h 59 min at eight threads, 18.7 GB at its peak (2 h 12
min at six threads and 45 markers left after four bounded passes in
``top-route-5``):

=============  =====  =====  =====  ===  ===  ===  ===
pass           1      2      3      4    5    6    7
=============  =====  =====  =====  ===  ===  ===  ===
top-route-6    7,963  1,648  1,385  47   1    1    0
=============  =====  =====  =====  ===  ===  ===  ===

No ECO (``TOP_ECO=0``). Extracted (``final.tcl``): setup at SS -231.4 ps,
TNS -24,982 ps; hold at FF -47.5 ps; design area 169,381 um2.

The worst setup path runs from the ring's ``access_addr[13]`` through
wire buffers across the trace region into ``u_trace/u_channel0``, where an
INVx1 drives 29.4 fF with 355 ps of slew, and on into the address of
``u_trace_q0_k2``. The global route stage had estimated the same paths at
-228.6 ps; the record above took that for the router's estimates over the
partitions, but extraction agrees with it. The global route stage made no
repair at all, and the clock tree stage had repaired on placement
estimates, which read -2.3 ps. The next run repairs at global route.

Sign-off of the routed top (``signoff run signoff/tcm_top.toml -D
partition=block --only ...`` without drc, bench, coverage and mutants,
22.5 min at six cores, ``build/signoff/top_r6``):

==============  ========  ==================================================
check           result    what
==============  ========  ==================================================
routing         pass      no open, short or rule marker (45 markers before)
lvs             open      only wells: 12 n-wells in the gap rows reach no
                          tap; no short (9 before)
parasitics      pass      the lane nets now have wires and buffers
equiv, rtl      pass      the chains join the partitions as the RTL does
gatesim         pass      22 of 22 items
clocks          open      clock slew 65.8 ps at TT on one trace_compare
                          pin (limit 60); the alarm port skew passes
structure       fail      scan_out[0..7]: two drivers in the netlist (below)
placement       fail      413 cells more than 30 um from a tap (below)
electrical      open      slew over 0.32 ns on 242 pins at SS (worst 0.658
                          ns, ring read data from the partitions into
                          ``u_ring/u_access``); every port has its buffer
slack           open      setup SS -231.4 ps on 345 endpoints; alarm output
                          ``alm_frame[1]`` -14.0 ps; hold FF -51.0 ps on
                          136 endpoints (lane inputs of ``u_port0`` and
                          ``u_port3``), TT -23.3 ps
ir              open      VDD passes; VSS 4.67% at ``u_port0``'s one node
power           pass      479.5 mW at TT
grid, macros,   pass
crossings, sdc,
corners, size,
design, lock,
exceptions,
constrained
==============  ========  ==================================================

Causes found in these results, and their fixes for the next run:

- **structure.** The scan stage moves each chain's ``scan_out`` port from
  the net of ``u_port3``'s ``scan_out`` to the last top flop's net, and the
  old net kept the port's name. The database is right, but the netlist
  joins a net to a port by name, so ``u_port3`` and the port's buffer
  drove ``scan_out`` together. Such nets are now renamed after their driver
  (``rename_port_named_nets`` in ``open.tcl``, called by the scan, global
  and route stages).
- **placement and lvs wells.** The rows in the gaps between trace macro
  rows go on beyond each blockage into the channels, where the cells stood
  up to 91 um from a tap once the taps under the blockages were gone.
  ``gap_taps.tcl`` puts a tap beside either end of each blockage in every
  such row (82 taps, past the fixed pin cells), from the taps stage on, and
  the route stage adds them to databases placed before. On a copy of this
  run's global route database no cell was left over 25 um from a tap.
- **ir.** The top's own cells drop 1.08% on VDD and 1.99% on VSS
  (``make check-top-ir`` on this run), inside the top's share; the gap rows
  of ``top-route-5`` are gone. The 4.57 to 4.67% on VSS (1.43 to 1.62% on
  VDD) stands at one node of each partition, at its centre on M1, where
  the analysis draws the whole partition's current, while the layout feeds
  the partition through the V6 arrays of every M7 strap that crosses it.
- **Flat clocks** (``make check-flat-clocks`` on this run and
  ``port-route-6``): ``u_port1`` and ``u_port2`` registers +13.4 and +15.7
  ps after the top's mean at SS (+18.4 and +19.5 ps at FF), but ``u_port0``
  and ``u_port3`` +87.0 and +94.5 ps (+88.6 and +94.4 ps at FF). Each far
  partition's pin hangs on a 160 um crossing of the near partition on M7,
  extracted at 2.85 kohm and 32 fF, which it reached with 224 ps of slew at
  FF. At the pins extraction read the far branches 18 to 40 ps later than
  the placement estimate and the near ones 2 to 19 ps earlier. The hold
  misses at the lane inputs of ``u_port0`` and ``u_port3`` are this
  lateness. The clock trunk now ends each crossing in a buffer beside the
  pin, and gives the near branches as many stages as bring their pins to
  the far ones with that 40 ps counted (``clock.tcl``, branch trims).
