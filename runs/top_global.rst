top_global: global placement of the top converges only inside a region
======================================================================

The first complete top: four ``tcm_port`` partitions from the abstract of the
partition's placement, twelve trace macros and the top's own 16,090 cells
from synthesis, 1,696 of them flops. Global placement ran after the port
buffers, with the alarm flops and the first ``fsync`` and ``sec_tick`` flops
fixed beside their pins.

Routability and timing driven at a target density of 0.55, with the
buffers of the timing-driven rounds kept, the placer never settled::

    [INFO GPL-0041] Total routing overflow: 3193.0784
    [INFO GPL-0042] Number of overflowed tiles: 224275 (36.68%)
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter: 2506 overflow: 0.157 HPWL: 1255700376
    [INFO GPL-1013] Total timing-driven delta area: 1285.69 (+61.21%)

The routability estimate counts the partitions as tiles without tracks, so
it found a third of the die overflowed and inflated the top's cells round
after round. The timing-driven rounds added 14,900 buffers for the spread of
an early iteration, and the worst path then ran through 27 cells, 18 of them
buffers, from ``u_ring/u_access/access_addr`` to a trace macro's ``ce_in``.

With routability mode off, the rounds' buffers dropped and a density of
0.35, the placer still stopped at 18% overflow and diverged. 2,106 cells
stood over ``u_port0`` and ``u_port1``, where no row is: a cell that serves
``u_port0``'s interface pins and the trace region has its best place over
``u_port1``, and the density force there is too weak to push it out. The fix
holds every cell of the top's logic in a region between ``u_port1`` and
``u_port2`` during global placement. Port buffers stay free, and the region
goes after placement (see ``top_place``).

=====================================  ==========  ==========  ===========  ==========  ===========
global placement                       end         overflow    HPWL (um)    minutes     WNS (ps)
=====================================  ==========  ==========  ===========  ==========  ===========
routability, density 0.55, buffers     diverged    0.157       1,255,700    14.7        -1,014.5
timing only, density 0.35              diverged    0.182       894,100      12.5        not read
timing only, region, density 0.35      iter. 299   0.100       492,800      5.3         see below
=====================================  ==========  ==========  ===========  ==========  ===========

WNS is the slow corner on placement estimates without repair. TNS in the
first row was -380,059 ps over 545 endpoints. The placement of the third row
needs slew repair before its timing means anything, which the place stage
does. Not checked here: hold, congestion.
