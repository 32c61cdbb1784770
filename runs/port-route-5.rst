port-route-5: the ECO on the routed partition, parasitics read from a file
=========================================================================

The ECO stage (``eco.tcl``) run again on the routed database of
``port-route-4``, at eight threads, with the parasitics extracted beforehand
in a session of their own (``extract.tcl``, ``droute.spef``) instead of in
the stage's own session, where extraction drops the router's patches. Logs
are in ``build/port/logs`` (``eco_attempt2.log``, ``eco_attempt3.log``,
``eco_route5.log``). The result is not used: ``PORT_ECO=0`` stays the
default, and the partition's figures remain those of ``port-route-4``.

.. image:: img/port-route-5.png
   :width: 600

Grey: macros. Blue: cells. Green: pins. Red: the router's 1,091 markers
after its last pass, each grown by 0.3 um.

The repair, now with an 8 ps hold margin (5 ps in ``port-route-4``), was the
same in each of the three attempts below: the wake pins moved into the
enable's last OR gate, 24 buffers for 57 slew misses, 24 cells resized (14
of them to another threshold), one cloned, three pin swaps and 77 hold
buffers: 118 cells new, resized or moved, and 253 nets to route again, three
of them for the markers of ``port-route-4``.

==========================================  ============  ===========
attempt                                     first pass    end
==========================================  ============  ===========
extraction in the stage (port-route-4)      1,047,351 at  stopped
                                            a third
from the file, 253 nets                     733 at 30%,   DRT-1231 at
                                            1,088 at 60%  70%
from the file, 4,064 nets (neighbours too)  6,309 at 30%, DRT-1231,
                                            11,141 at 70% stopped
from the file, 253 nets, retry on DRT-1231  3,163         1,091 after
                                                          64 passes
==========================================  ============  ===========

Reading the parasitics from a file took the first pass from a million
markers to about a thousand. Two attempts then stopped 25 minutes into the
first pass on DRT-1231, a pin without an access point, each time at the
scan input of ``u_engine/g_third[1].u_label/accepted_late[6]``; neither that
flop, its nets nor any cell within 5 um of it had been changed by the
repair. Routing again the nets of every cell within 1 um of a changed one
as well (3,811 more nets) raised the markers tenfold and did not avoid the
stop. With the retry (the pin's net loses its wires and the router starts
again), the second start passed that pin and ended its first pass at 3,163
markers, then 1,224, 1,209 and 1,093, and stayed at 1,091 from the fifth
pass to the 64th (54 minutes, 26.3 GB at its peak)::

    Viol/Layer     M1   M2   V2   M3   V3   M4   V4   M5   M6
    Short           0  163    7  155    0  140    4   62   95
    eolKeepOut      0  102    0   81    0   86    0   15    0
    Metal Spacing   9   33    0   39    0   15    0    2    0
    EOL             0    8    0   22    0    8    0    1    0
    CutSpcTbl       0    0    0    0   21    0   23    0    0

Half the markers lie within 5.4 um of a cell that the repair added or
resized and 1,038 of the 1,091 within 20 um; the picture shows them around
the engine's repaired paths and in rows across the configuration and
context macros, where the nets that route again cross them. Thirty-four
sit on the south row, clock nets against the VDD rail on M1 and M2.

On the ECO's own database, extracted after it was written: setup at SS
-12.6 ps (TNS -42.5 ps), hold +30.4 ps at SS and +3.9 ps at FF, and 140 slew
misses over both corners (185 before), worst 0.431 ns at
``u_engine/g_slot[1].u_slot/_06460_/A``. So even with clean wires the repair
would not have closed the partition's setup and slew.

Open: why the router cannot finish nets of repaired cells inside the
finished routing (it keeps the untouched nets' wires); the next attempt is
to let it rip up those wires too, or to make the repair on the global
route's estimates with a larger margin before detailed routing.
