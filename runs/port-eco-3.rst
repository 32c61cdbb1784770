port-eco-3: ECO 1 on the partition of port-route-9, held-net route stopped
==========================================================================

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
06a6e03), where every net can give way. That clean-up was started on this
placement and had not ended when this record was written; no ECO 1 layout
of the present partition exists yet, and ECO 2 has not been made on it.
