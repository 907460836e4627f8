Top global route
================

The top's tree database (run 9) was routed globally on eight threads.

.. code-block:: text

   make top-grt top-route

Congestion over the lanes
-------------------------

The stock step with 30 congestion iterations had not ended after 20
minutes. A single pass with ``-allow_congestion`` showed where the wires do
not fit.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              512242         96025           18.75%             2 /  0 / 45
   M6              536327        136401           25.43%             3 /  0 / 308
   M7              605925          9973            1.65%             1 /  1 / 7
   Total          3430792        498532           14.53%             9 /  1 / 368

Every overflowing cell lies over lane 1 (x 65 to 85 um) or lane 2 (x 215 to
240 um), in the half of the lane nearer its pins, and spread over the whole
height. Over a lane only M6 runs east-west, so the lanes' and the west
column's nets to the spine all cross lanes 1 and 2 on M6. The router gives
those cells a capacity of 3, where a 0.57 um cell holds about 8 M6 tracks,
and nothing is drawn on M6 there but the grid's straps every 10.8 um. The
lanes' abstract has no M6 shape, but it keeps the lane's own M5 wiring as
drawn obstructions.

===========================================  ===============  ===========
Change                                       M6 resource      Overflow
===========================================  ===============  ===========
None (adjustment 0.25 on every layer)        536,327          368
Adjustment 0.10 on M6 and M7                 690,140          330
Lane abstract without its M5 obstructions    574,641          0
===========================================  ===============  ===========

The last row was routed from the top's DEF with a copy of the lane's LEF
that has no M5 obstruction, two congestion iterations, in a scratch
session. An earlier try that deleted the obstructions in the database left
them in place and is not counted. So the global router takes capacity off
M6 above the lanes' M5 wires, which the layer adjustment does not touch,
and that is where every overflowing cell lies. Dropping the M5 obstructions
from the abstract is not a fix, because the top's M5 would then short to
the lane's wires.

We then rebuilt the lane with signals on M2 to M4, so that only its supply
straps would stay on M5. It placed at -24.3 ps and its global route
overflowed by 19 on M3, the only vertical layer left to it, so that build
was dropped and the lane stays as signed off. Open for the next run: keep
the lane's vertical signals on M5 but confine them to a band away from the
crossing, or give the top's global router the capacity back over the
lanes.

Until then the top's global route allows the
congestion and leaves the wires to the detailed router. The stock step's
incremental reroutes after repair do not pass the allowance on and stopped
on GRT-0232 and GRT-0116, so ``flow/linnet_txs/global_route.tcl`` routes in
one pass without repair, and timing repair waits for the routed database.

Timing at global route
----------------------

The step's own report read -285.9 ps of setup from the SDC that the tree
step wrote, which carries port budgets computed before the tree. Read again
with the project's SDC on the global routes, the worst setup path has
+12.5 ps and the worst hold path -63.6 ps at FF, on ``scan_in[0]`` into the
register port's first chain flop, against cfg_clk's 120 ps hold
uncertainty.

================================  =====================
Figure                            Global route
================================  =====================
Overflow                          392 cells, 290 on M6
Setup WNS, SS                     +12.5 ps
Hold WNS, FF                      -63.6 ps
Wire length                       343,968 um
================================  =====================

Detailed routing started from this database on eight threads. It was
stopped with the session, late in its fifth pass, so this run has no
routed database.

=======  ========  ===============
Pass     Markers   Time in pass
=======  ========  ===============
0        14,294    about 30 min
1        3,010     about 32 min
2        2,533     about 25 min
3        359       about 20 min
4        156       at 90%, stopped
=======  ========  ===============

After this run, ``global_route.tcl`` reads the project's SDC again after
loading, as the tree step does, so that its report gives the figures
above. The global router does not read timing, so the routes are the same.
