top-route-8: design slew limit for the partition pins, from the clock tree on
=============================================================================

The top from the clock tree database of ``top-route-7`` (same synthesis,
floorplan, strips, chains, placement and tree), with the constraints of
commit b6726bf and the global route and crossing fixes of commits 239b160
and 201b8d5, on the views of ``port-route-7``. Logs are in
``build/top/logs`` (``grt.log`` for the repair, ``grt_tail.log`` for the
final global route, ``route.log``).

Cause
-----

The flat checks had read every SPEF with the timer's divider set to the
file's (``|``), so the escaped flat names of both netlists found no
parasitics: 237,413 drivers had none on the layouts of ``port-route-7`` and
``top-route-7``, and every flat figure recorded before commit ae15733 was
timed without wires. With the reader left to map the divider, only 2,639
drivers stay unannotated, none of them with a load, and the session now
stops on any loaded driver without parasitics. The corrected figures on the
same layouts:

=====================  ===================  ======================================
check                  before the fix       with parasitics
=====================  ===================  ======================================
flat setup, SS         -304.7 ps            -331.1 ps (``rst_n`` into ``u_port3``),
                                            -175.8 ps (``reg_*`` into ``u_port3``)
flat hold, SS          -36.8 ps             +24.2 ps
flat setup, FF         -20.7 ps             -39.2 ps (``rst_n``)
flat hold, FF          -70.0 ps             -10.5 ps (``ing3_data``)
flat clocks, SS        +12.3 to +18.3 ps    -8.1 to -2.1 ps
flat clocks, FF        +19.1 to +30.5 ps    +6.3 to +17.8 ps
=====================  ===================  ======================================

The setup misses are the top's wires into the far partitions. From the
ring's access registers a BUFx16f drives 92 fF, and the wire reaches
``u_port3/reg_wdata[12]`` with 1,083 ps of slew after 360 ps. The
partition's views carry no slew limit on their pins and clamp their tables,
so neither the top's repair nor its own sign-off saw it::

    Pin                                    Limit    Slew   Slack
    u_port3/rst_n                         320.00 1230.96 -910.96 (VIOLATED)
    u_port3/fsync                         320.00 1018.48 -698.48 (VIOLATED)
    u_port3/reg_wdata[0]                  320.00 1007.08 -687.08 (VIOLATED)

(``report_check_types -max_slew`` on the clock tree database with the
limit set, 204 partition pins over it.)

Fix
---

``set_max_transition 320 [current_design]`` in the top's constraints, the
cells' own limit, since OpenSTA takes the command on the design, ports and
clocks only. The global route stage's ``repair_design`` then put 1,091
repeaters on 631 nets (730 on 467 in ``top-route-7``). Setup repair and hold
repair on the router's wires ended at -114.4 ps (``alm_tc[2]``, -108.1 ps in
``top-route-7``) and +6.6 ps, and the fresh global route read -162.5 ps and
+6.9 ps, with 49 overflow in 46 tiles outside the partitions and none over
the trace macros. Design area 169,726 um2 (84%).

Failed attempts
---------------

- **Far branches at global route.** The far-branch flavour steps were run
  before hold repair, so that hold repair could put delay cells on the lane
  inputs that the steps make early at FF. On the router's estimates, where
  the crossings are not yet on M7, the wake inputs of ``u_port0`` and
  ``u_port3`` read -31.8 and -35.7 ps before the steps and -65.3 and -68.1
  ps after every buffer reached RVT, and hold repair could put no cell on
  the dont_touch lane nets (25 buffers, -3.7 ps left at ``egr3_data[51]``).
  Taken back (commit 239b160); the steps stay in the ECO.
- **Legalization.** Two of the new repeaters found no site within the
  legalizer's default search (DPL-0036). A failed legalization is now tried
  again with a wider search, which placed them.
- **Detailed route.** The first router session stopped at once on three
  repeater nets in the east edge strip (DRT-0218, guide not connected). Their
  vertical guides lay in the gcell column at x 226.29 to 226.86 um, which
  overlaps ``u_port2`` and ``u_port3`` (east edge 226.422 um) by 0.13 um,
  and moving them to M7 dropped the via stack at their ends in the strip. A
  guide is now moved only where its middle lies over a partition, and the
  final global route and crossings were made again on the repaired database
  (425 nets on M7).
- An edit of ``grt.tcl`` while the stage was running broke its session
  after the repair (the tool reads the script as it goes), which cost one
  repeat of the stage.

Not yet run at this record: detailed route to the end, extraction, ECO,
sign-off and flat checks of this layout.
