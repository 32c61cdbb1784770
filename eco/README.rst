ECO revisions of tcm_port
=========================

The eco revision of ``tcm_port`` is the frozen sources with two patches
applied in order. ``eco1.patch`` adds incoming-AIS transparency to the lane,
and ``eco2.patch`` adds the sticky loss of TC multiframe in STATUS bit 4 to
the overhead engine and the register port. Both are specified in the
specification (Revision eco) and the interface description (Revision eco).
Each patch carries its RTL change together with the matching reference model,
testbench run and unit test, so a patched tree is checked by its own bench.
The sources in ``rtl/``, ``model/`` and ``tb/`` stay as frozen, and make
still builds the base database from them.

Changed registers
-----------------

The physical ECO copies the fan-in cones of these registers into the routed
partition. No macro, pin or port of ``tcm_port`` is added.

=====  ==========================================  ===================================
patch  register                                    change
=====  ==========================================  ===================================
eco1   ``u_lane.s5_out``, bits 7 to 4 of each      IEC 1110 kept in the N1 select
       lane
eco1   ``u_b3.compensation_write_data``            zero written at an N1 with IEC 1110
eco2   ``u_engine.ltc_lost`` (new)                 loss pulse from the row 9 walk
eco2   ``u_regs.ltc_lost`` (new)                   the sticky bit
eco2   ``u_regs.reg_rdata[4]``                     STATUS read of the bit
=====  ==========================================  ===================================

Targets
-------

``eco/eco.mk`` is included by the Makefile. Its output goes under
``build/eco`` (``ECO_BUILD``), and every simulation runs under ``nice``
(``ECO_NICE``).

====================  ========================================================
target                does
====================  ========================================================
``eco-src``           ``build/eco/src/eco1`` (base and ``eco1.patch``) and
                      ``build/eco/src/eco`` (base and both patches), each with
                      ``rtl/``, ``model/``, ``tb/`` and ``tests/`` laid out as
                      in the repository
``eco-bench``         the base bench on the base sources, then each tree's own
                      ``tb/run.sh``, which adds ``incoming_ais``; fails on any
                      failing run
``eco-units``         model, lane, engine and port unit tests on each tree
``eco-fourstate``     the four-state reset run of ``tcm_top`` on each tree
``eco-elab``          elaboration of ``tcm_port`` from each tree in Yosys
``eco-bench-cases``   each faulty change in a tree's ``tests/cases/verif``,
                      the ECO ones included, must fail its named run
====================  ========================================================

A tree is made again when the content of a base source or of one of its
patches changes, which a sha1 stamp beside the tree records. A finished tree
holds the marker ``.applied``, on which later stages depend. The synthesis of
a tree for its physical ECO follows a second stamp, ``rtl-TREE.sum``, the sum
of the tree's ``rtl/`` alone, so that a change to the bench, the model or the
tests does not synthesize the tree and lay out the ECO again. The patches must
apply with no fuzz, so a change to the frozen sources that touches a patched
line stops ``eco-src`` rather than moving the change.

The testbench is held to twelve runs and 40 seconds in all, so in the eco
tree the checks of the sticky bit ride in ``traces_tandem``, whose
225 frames already span the three multiframes that a loss needs. A clearing
write there lands among 128 losses in consecutive cycles, which the run
proves from the times at which the write was sent and answered. That a loss
wins over a clear in exactly the same cycle is shown by the unit test of
``port_regs``, because the ring crossing leaves the cycle in which a write
lands unseen at the top's pins.
