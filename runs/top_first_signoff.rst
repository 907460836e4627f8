First whole sign-off of the top
===============================

Run 11. Detailed routing of run 10's global routes ended after 3 h 52 min
on eight threads with one marker (an M4 short at lane 2's pin edge, net
``net4213``). The finish step and the GDS merge (with the lane's GDS
added to the merge, which the first try lacked) followed, and then the
whole sign-off run on that database, on eight jobs:

.. code-block:: text

   make top-final
   signoff run signoff/linnet_txs.toml -j 8 --record

Verdict: SIGNOFF FAIL, 17 checks passed, 12 failed. This layout is not
kept; what the run showed made the next build (run 12). Excerpts, worst
items first:

.. code-block:: text

   FAIL  structure    fail latch: scan_lockup_0 not listed
                      fail constant_output: dec_data[126], dec_data[127]
   FAIL  electrical   slew/func/SS: 85 pins over; worst 0.5248 ns (at most 0.32)
                      port_buffers: scan_in[0] meets logic with no buffer
   FAIL  crossings    unlisted/func: 80 crossings with no [[crossing]] entry
   FAIL  slack        setup/func/SS: -0.16616 ns, 68 of 11677 endpoints
                      hold/func/SS: -0.29037 ns, scan_lockup_0/Q to an SI pin
                      hold/shift/FF: -0.035416 ns, 1008 of 11677 endpoints
   FAIL  macros       lef/txs_lane: 10 differences from the LEF that the
                      layout was made with (M2 to M5 and the VT layers)
   FAIL  equiv, rtl   macros: 8 of 1082 macro inputs differ (the lanes'
                      scan_in pins)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.079 ns (at most 0.05)
   FAIL  lvs          shorts: VSS to _00270_ to _00507_ to _05012_
   FAIL  routing      rules/Short/M4: 1 (lane 2's pin edge)
   FAIL  ir           drop/VDD: 4.121 % (at most 2), at gen_lane[0]
                      drop/VSS: 3.6794 %, at gen_lane[1]
   FAIL  drc          M5.AUX.3: 25, M5.S.1: 14, M7.W.2: 68
                      (74 of 370 windows drawn)

Causes and what changed
-----------------------

* Stale abstract. The top had been synthesised and floorplanned on the
  views of an earlier build of the lane, whose M2 to M5 obstructions
  differ from the signed-off lane's (the pins are the same). The top's
  wires over the lanes were routed around the old shapes, which is where
  the M5 DRC markers lie (x 72 in lane 1, x 222 in lane 2). The next
  build starts from synthesis on the signed-off lane's views.
* M6 congestion over the lanes (run 10). In a scratch global route of the
  tree database on the signed-off lane's abstract: 346 cells over, 280 on
  M6 (M6 resource 535,935); with the abstract's M5 obstructions replaced by
  one routing obstruction on M5 over each lane, none (574,641); with one
  M5 obstruction covering the whole lane inside the abstract, 922 (461,425).
  So the global router takes M6 capacity off above a block's own M5
  obstructions, not above the top's. The top now reads a copy of the
  lane's abstract without its M5 obstructions (``txs_lane_top.lef``,
  written with the views) and closes M5 over each lane itself
  (``flow/linnet_txs/pdn_post.tcl``). The hand-off keeps the full
  abstract.
* No repair after the tree. Global route had run without repair because
  of the congestion, so the routed top kept the slew misses, the setup
  misses behind detoured clock wires and the hold misses on scan-in paths.
  Global route now repairs on its routes (``flow/linnet_txs/global_route.tcl``).
  A first script that repaired the routed database and routed it again
  gave 867,858 markers in its first detailed-routing pass, because the
  incremental global route it started from had no routes loaded and
  routed every net anew; it was stopped and is not part of the flow.
* IR drop. The drop analysis puts a block's current on the nodes of its
  supply pins nearest its centre line (y = 45.648 um); the current file
  shows each lane's current entering the M6 strap nearest that line, and
  M6 (0.38 ohm a square, 0.288 um wide) carrying it up to 17 um sideways
  to the only M9 stack over the lane. Drop analysis of the placed
  floorplan with only the lanes' 14.9 mW each, grid variants:

  ================================================  ===========
  Grid                                              Worst drop
  ================================================  ===========
  As built (M6 to M9 stacks every 21.6 um)          28.8 mV
  M7 straps every 5.4 um, M8 every 10.8 um          18.4 mV
  As above, M9 every 10.8 um                        18.4 mV
  M7 straps every 2.7 um                            15.6 mV
  M7 every 5.4 um, M6 pairs on the lanes' centre    10.6 mV
  M7 (0.288 um) every 2.7 um, M6 on the centre      8.6 mV (VDD), 9.4 mV (VSS)
  ================================================  ===========

  The last is the grid now. It also removes the stacks whose 1.6 um M7
  landings broke M7.W.2.
* The tree's free leaves arrive up to 80 ps before the gated branches.
  ``flow/linnet_txs/cts_balance.tcl`` now delays each free leaf that lies
  more than 45 ps under the 95th percentile of register arrivals; on run
  9's tree database it added 171 buffers and raised the earliest register
  from about 343 ps to 402 ps.
* Configuration. The lockup latch and the record's two constant bits are
  allowed with their reasons, the bridge's crossings are listed, and the
  lanes' scan pins are counted as inserted.
