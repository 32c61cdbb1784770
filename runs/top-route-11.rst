top-route-11: repeaters along the routed wires, the top's reference a stage later
==================================================================================

An ECO on the routed database of ``top-route-9`` (``route.odb`` and its
extraction, the global route and detailed route were not run again): a new
stage, ``repeaters.tcl``, between the detailed route and the ECO stage. It
cuts long single stages of the routed wires with repeaters placed along
those wires, adds one buffer stage ahead of the top's own clock tree, and
runs the router again in the same session. The ECO, final and GDS stages
follow as before, at commit f41147d (after the run only comments and the
name of one variable changed in the new scripts). Every stage ran at 14
threads. Logs are in
``build/top/logs``; the first form's database and logs in ``top_r11a``.

Cause
-----

- **Alarm outputs and slew** (``top-route-10``, Cause): the repair at
  global route places repeaters on Steiner trees, which run straight over
  the partitions, and ``move_off_blocks`` takes every repeater that lands
  on one to its nearest edge. The routes go round the partitions instead,
  up the edge strips on M3, so single stages of 150 um and more stayed in
  the routed top that no estimate flagged. Only the routed wire shows where
  a repeater has to stand.
- **Lane hold of u_port3** (``top-route-10``, Failed and rejected
  attempts): read on the extracted wires, ``u_port3``'s lane inputs miss
  hold at BC by 7.2 ps while the worst setup at its pins has +10.5 ps at
  WC. Its branch is SLVT from the branch buffer to the end buffer, so the
  partition's clock cannot come earlier. The budgets count from the top's
  mean register arrival, so a later top tree moves every partition's pins
  earlier against it. Tried on ``top-route-9``'s final layout (a scratch
  session, the new buffer's two nets without wires): one more BUFx12 stage
  ahead of the top's tap gave ``u_port3``'s lanes +11.7 ps of hold at BC
  for 19.8 ps of setup at its pins at WC. A slower flavour on a branch
  buffer then gave back 3.3 to 5.0 ps of setup at WC for 0.9 to 1.8 ps of
  hold at BC, three to four times better than the 0.65 ps for each
  picosecond that the top-route-10 record gives for a whole stage alone.
  With no margin, ``u_port3`` came out at +2.8 ps of setup and +0.6 ps of
  lane hold after three steps; the other partitions had their setup back
  after three, eight and three steps with 7.8 to 15.8 ps of lane hold.

Fix
---

- ``repeaters.tcl`` (new stage, ``route.odb`` and ``route.spef`` to
  ``repeaters.odb``), with ``wire_paths.tcl``: for every signal net with one
  driver and one load whose routed wire from the one to the other is longer
  than 80 um and whose load sees more than 200 ps of slew or less than
  25 ps of setup slack (WC, extracted), the wire is read as a graph of its
  points (``dbWireDecoder``), the path from driver to load is found on it,
  and repeaters (BUFx12f, SLVT) go along that path at most 50 um apart,
  outside the partitions and macros. Over a partition (an M7 crossing) the
  repeater goes to the crossing's far end. Lane nets, clock nets and nets
  with a non-default rule are left alone.
- ``reference.tcl``, sourced by the same stage: one BUFx12 SLVT stage
  (``clock_delay_top_15``) between the delay chain's last buffer and the
  top's tap ``clock_top``.
- The new cells are legalized with every other cell held, the cut nets and
  the new nets lose their wires and get a global route of their own
  (incremental mode) and their crossings, and the detailed router runs
  again on the routed database.
- ``far_branches.tcl`` (ECO stage): each partition's branch buffers take
  slower flavours, branch buffer first and end buffer last, until the worst
  setup at any of that partition's inputs (scan and test pins left out) is
  met; before, only the wake input counted, and only the end and branch
  buffers stepped.
- ``extract.tcl`` extracts either database (``EXTRACT_STAGE``), and the ECO
  stage reads ``repeaters.odb`` and its parasitics.

First form
----------

The first form of the stage (repeaters only, no reference stage) ran to a
clean route and was then read on its extraction:

- 234 nets cut by 445 repeaters, but many long stages stayed: a place
  counted as legal only 1.08 um clear of a block and 1.08 um inside the
  core, which left about a micron of each edge strip, and most routes up
  the strips missed it (198 repeaters still reached the strips). A net such
  as ``alm_path[2]`` then got one repeater where its strip run began and
  kept the whole run behind it (``alm_path[2]``: a 33.8 fF stage of
  172 ps after the first repeater, and 55.2 fF and 330 ps into its output
  buffer). The legal test is now the blocks' own outlines and the die,
  and the legalizer takes each repeater to the nearest free site.
- A repeater just ahead of a crossing left a short stage before it and the
  whole crossing after it. It now goes to the crossing's far end.
- Detailed route: 6,448 markers after the first pass, then 72, 41 and 0,
  1 h 05 min, 26.5 GB at its peak.
- Extracted, before the ECO: setup -316.9 ps at WC (``alm_path[2]``), hold
  -3.3 ps at BC. After the ECO's swaps: -257.3 ps and -5.0 ps, with 43 pins
  over the slew limit (943 ps at worst).
- The worst setup at ``u_port3``'s pins read -12.1 ps at ``scan_in[0]``,
  a shift path that the flow times at the functional clock; the branch
  steps now leave scan and test pins out.

Two sessions of the stage stopped at once and were run again: the
partition report read a timing path after the next search had freed it
(signal 11), and the crossings script, sourced inside a procedure, did not
see the global database handle.

Repeaters and the stage
-----------------------

624 repeaters on 250 nets and the chain stage ``clock_delay_top_15``; 876
nets routed again. The detailed route took 1 h 02 min at 14 threads (24.7
GB at its peak): 6,672 markers after the first pass, then 85, 28 and 0.
Design area 169,827 um2 (84%). The ECO's branch steps (the flow's timing
on the extracted wires):

=========  ===========================================  ============================
partition  steps                                        pins' setup, lane hold after
=========  ===========================================  ============================
u_port0    port buffer SLVT, branch and first strip     +2.3 ps, +9.5 ps
           buffer to LVT
u_port1    port buffer SLVT, branch, stage and four     +1.6 ps, +20.5 ps
           trims to LVT
u_port2    port buffer SLVT, branch to LVT              +2.4 ps, +11.2 ps
u_port3    port buffer SLVT, all five to LVT, then      +3.5 ps, -3.5 ps
           branch, first strip and end to RVT
=========  ===========================================  ============================

Then 186 swaps for setup and 35 for hold: setup -381.2 ps at WC, hold -1.6
ps at BC.

Sign-off of the 24 checks of ``top-route-10`` (``--only``, no drc, bench,
coverage or mutants, 21 min at ``-j 8``): 21 pass, among them routing (0
markers), LVS, equivalence, RTL, 22 of 22 gate-level runs, parasitics,
structure and clocks; slack, electrical and ir stay open.

::

    slack setup/func/SS fail -0.38222 ns, scan_in[3] to u_port0/scan_in[3]; 6 of 7308 endpoints miss
    slack output_setup/func/SS fail -0.1774 ns, u_defect/alm_tc[0]$_SDFF_PN0_/QN to alm_tc[0]; 10 of 349 miss
    slack hold/func/FF fail -0.002229 ns, ing3_data[3] to u_port3/ing_data[3]; 3 of 7297 endpoints miss
    electrical slew/func/SS fail: 36 pins over; worst u_port0/scan_in[3] 1.61 ns, wire17402/A 0.956 ns
    clocks slew/func/TT 51.099 ps (at most 60); port_skew/func/SS/core_clk 0.014134 ns (at most 0.04705)

====================================  ==========================  ==========================
figure                                top-route-9, ECO of         top-route-11
                                      top-route-10
====================================  ==========================  ==========================
hold, FF                              -7.6 ps, 25 endpoints,      -2.2 ps, 3 endpoints,
                                      TNS -77.9 ps                TNS -3.0 ps
alarm outputs, SS                     -215.9 ps, 8 endpoints      -177.4 ps, 10 endpoints
register and partition pin setup, SS  met                         -382.2 ps at
                                                                  ``u_port0/scan_in[3]``
pins over 0.32 ns of slew, SS         40 (0.710 ns)               36 (1.61 ns)
clock slew TT / port skew SS          51.0 ps / 15.5 ps           51.1 ps / 14.1 ps
IR drop, VDD / VSS (``tool:`` row)    1.62% / 4.67%               1.62% / 4.67%
power at TT                           479.8 mW                    479.9 mW
====================================  ==========================  ==========================

The stage closes most of the lane hold, as the trial on ``top-route-9``
said. It did not close the rest, nor the alarm outputs, and it broke one
net it never planned:

- **A net the stage did not cut.** The router's pass over the whole top
  took ``wire19319`` to ``u_port0/scan_in[3]`` from 176.9 to 603.5 um of
  wire (30.5 to 100 fF), and sign-off times partition scan inputs in the
  functional mode too, so that pin misses setup by 382.2 ps with 1.61 ns of
  slew. The stage compares nothing before and after its route.
- **u_port3's branch steps came before the swaps.** The steps were sized
  against ``reg_req`` at -37.1 ps, eight of them, three to RVT. The setup
  swaps after them lifted ``reg_req`` to +71 ps, so ``u_port3`` keeps about
  30 ps of pin setup that it does not need while its lanes miss by 1.6 ps
  in the flow (2.2 ps in sign-off). The three RVT steps cost 8.5 ps of lane
  hold.
- **Stages still long below M7.** The new nets were routed globally in a
  session with no usage of the other nets, and 349 of the repeaters' nets
  carry more than 50 um below M7, up to 363.8 um; many still run about
  150 um of M3 up a strip. The alarm outputs gained 38.5 ps.

The figures above come from an independent review of the change on its
databases and from sign-off. The review also found the worst hold at the
top's registers fed from partition outputs down to +0.06 ps at BC (+11.0 ps
at FF in sign-off before), and estimated that flat timing could put
``u_port3``'s registers near the 30 ps limit of the flat clock check and
``u_port1``'s ``trc_*`` inputs about 10 ps short of hold; the flat checks
below were run.

Flat checks
-----------

``make check-flat-timing check-flat-clocks`` with this run's sign-off
folder and ``port-route-7``'s:

=====================  ==================================  ==================================
check                  top-route-9, ECO of top-route-10    top-route-11
=====================  ==================================  ==================================
flat clocks, SS        -16.0 to +4.8 ps (pass)             -19.2 to +18.3 ps (pass)
flat clocks, FF        -1.5 to +19.1 ps (pass)             -11.7 to +11.9 ps (pass)
flat setup, func SS    -221.1 ps (alarm outputs),          -619.2 ps (``scan_in[3]`` into
                       ``reg_*`` into ``u_port3`` -58.6    ``u_port0``), alarm outputs
                       ps, ``fsync`` -7.1 ps               -187.7 ps, ``reg_*`` into
                                                           ``u_port3`` -21.0 ps, ``fsync``
                                                           passes
flat hold, func FF     -14.8 ps, TNS -600.5 ps             -18.0 ps (``ing3_data[3]``), TNS
                                                           -897.8 ps; ``u_port1``'s
                                                           ``trc_*`` -9.9 ps, ``dfc_*`` -6.1
                                                           ps, ``reg_*`` -1.2 ps
flat setup, func FF    -90.3 ps (alarm outputs)            -395.6 ps (``scan_in[3]``)
shift, SS              pass                                pass
=====================  ==================================  ==================================

Flat timing does not follow the top's sign-off here. ``u_port3``'s own
registers now come 18.3 ps after the top's mean at SS and 11.9 ps at FF,
and its lanes miss hold by 18.0 ps flat against 2.2 ps in the top's
sign-off against the partition's views. ``u_port1``'s registers come 19.2
and 11.7 ps before the mean, and the later reference makes its outputs
into the top's registers miss hold by up to 9.9 ps flat, as the review
estimated. The flat clock check was run by itself after the flat timing,
whose failure stopped make before it.

Next
----

- Compare every net's routed length before and after the stage's route,
  and route again (or leave out of the route) any net that the stage did
  not cut.
- Make the branch steps after the setup swaps, or against the pins'
  setup once the data paths are swapped, so that ``u_port3`` keeps its
  hold.
- Give the new nets the global route's usage of the other nets (a fresh
  global route of the whole top in the session before the incremental
  one), so that a repeater's net follows the strip.

Not done
--------

- drc, the function groups and the whole run with ``--record``; release
  1.0 keeps ``top-route-8``, and runs/signoff.csv is unchanged.
- The layout picture (``img/top-route-11.png``) marks in red the cells
  named ``strip_repeater_*`` and the new chain stage.
- The legalization with every other cell held in ``wire_paths.tcl``
  repeats the one in the ECO stage of each level (``eco.tcl``); it was not
  merged, so that those stages' scripts, and with them their databases,
  stay unchanged.
