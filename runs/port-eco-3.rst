port-eco-3: ECO 1 on the partition of port-route-9
=================================================

ECO 1 (incoming-AIS transparency) on the routed partition of
``port-route-9``, with the ECO scripts unchanged since ``port-eco-1``
(``make port-eco1 NUM_CORES=2``; the routers at eight threads).

Patch
-----

The patch (``eco_cones.py``) adds 136 cells, removes none and touches 281
nets, and the patched database computes the new netlist at every sink
(ABC ``cec``), as on ``port-eco-1``.

Held-net route
--------------

Each round holds every untouched net and routes the rest:

=====  ===========  ==============================  ==================
round  nets routed  markers on routed nets          held nets freed
=====  ===========  ==============================  ==================
1      703          10                              76
2      84           15                              100
3      109          98                              147
4      171          110                             242
=====  ===========  ==============================  ==================

The markers grew round by round, as ECO 2's held-net route did on
``port-eco-2``, so the route was stopped in its fifth round, after 1 h 14
min. ECO 1 now starts its clean-up stage from its placed database (commit
06a6e03), where every net can give way.

Clean-up and result
-------------------

The clean-up stage from ``placed.odb`` (eight threads, 22 min) ended after
its first session: no counted marker, 15 markers at rails or clock nets as
they were at the start, 333 nets differing from the start, no net without
wires. The final stage's timing on its extraction:

================================  =========
flow figure                       value
================================  =========
worst setup at WC                 +5.6 ps
worst hold at BC                  +4.4 ps
setup through the new cells, WC   +36.1 ps
hold through the new cells, BC    +67.8 ps
================================  =========

``scripts/eco_count.py`` against ``port-route-9``::

    added       136  (limit 200)
    moved         0  (limit 400)
    removed       0
    resized       0
    filler, decap and tap cells: 3902 taken out, 3827 placed
    ECO COUNT PASS

ECO 1 alone does not ship and was not signed off here; ECO 2 follows on
this layout (``port-eco-4``).
