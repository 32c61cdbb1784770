top-route-6: edge strips, reset copies, chains after u_port3 and the own clock trunk, to global route
=====================================================================================================

The top rebuilt from synthesis of the RTL of commit 88b8fab (the reset
copies, kept through synthesis) with the flow of commit 762882a and the
crossings fix below, on the partition views of ``port-route-4`` (the
stages up to global route ran before ``port-route-6`` had its views). Logs
are in ``build/top/logs``. It did not reach detailed routing: the first
detailed route was stopped by the crossings fault below, and the next two
were killed by the kernel when the machine ran out of memory beside the
partition's detailed route and sign-off (16.6 GB for the top at 70% of its
first pass, 26.8 GB for the partition). A third detailed route at eight threads, beside the partition's sign-off,
left 7,963 markers after its first pass (7,334 in ``top-route-5``) and had
not finished its second when this record was written.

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

Not yet run on this floorplan: detailed route, extraction, sign-off, flat
timing and clocks, scan shift, the IR check.
