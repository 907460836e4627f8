Top rebuilt on the signed-off lane
==================================

Run 12. The top was built again from synthesis on the views of the
signed-off lane (run 8), with the changes that run 11 called for
(``top_first_signoff.rst``): the lane's abstract without its M5
obstructions and one M5 routing obstruction over each lane, the grid with
M7 straps every 2.7 um and M6 pairs on the lanes' centre line, early tree
leaves delayed, port buffers made in the database, and repair at global
route. RTL of commit ``793c7e3``; flow of commit ``c67abd5``, with the
detailed router on twelve threads (commit ``28a5dc4``); sign-off
constraints of commit ``8534bdf``. Stages up to global route ran on eight
threads, detailed routing on twelve.

.. code-block:: text

   make top-place top-cts top-grt top-route top-final
   signoff run signoff/linnet_txs.toml -j 8 --record

Placement and clock tree
------------------------

Placement ended at -55.69 ps WNS and -576 ps TNS (``3_detailed_place.rpt``),
57% of the core with the lanes and banks counted. The tree step's report:

.. code-block:: text

   leaf balance: 31 buffers, register arrival 357.3 to 433.0 ps
   register clock arrival 380.1 ps over 5135 pins, 357.3 to 433.0 ps
   gen_lane[0..3].u_lane/core_clk: 241.5, 240.5, 247.0, 269.1 ps against 248.6 ps
   u_bank_0.u_macro/clk: 392.5 ps, u_bank_1.u_macro/clk: 407.8 ps against 380.1 ps
   after the tree's repair: worst setup slack +1.1 ps, hold -62.8 ps

The hold misses left after the tree are paths from ``scan_en``, which the
flow's SDC leaves free so that shift paths get hold repair.

Global route
------------

With the lanes' M5 closed by the top's own obstruction, global route ends
with no overflow (resource 3,215,404, demand 459,521, 14.3%), where run 10
had 392 cells over, all on M6 over lanes 1 and 2. Repair on the global routes:

.. code-block:: text

   Before repair   worst slack max -33.2 ps, min -61.6 ps, tns max -234.0 ps
   repair_design   92 buffers in 51 nets
   repair_timing   2 buffers (setup), 3 hold buffers
   After repair    worst slack max +10.1 ps, min +7.7 ps, tns max 0

Detailed route
--------------

Detailed routing ran on twelve threads. A first attempt was stopped with the
session's runs about four and a half hours in, at its 30th pass with 13
markers; the second, from the same global routes, gave the same marker
count after every pass that both reached, so the count of threads (eight
in run 11's routing, twelve here) did not change the result.

.. code-block:: text

   pass     0      1     2    3    4    5    6    7    8    9    10  ...  58
   markers  14615  3702  3191 863  458  286  229  192  185  121  70  ...  4
   minutes  23     34    27   33   26   25   26   21   21   23

Twelve threads took as long a pass as eight had (23 minutes for the first
pass on both), with 10.3 cores busy on average against 7.9. An ECO stage
test (below) ran beside passes 6 to 9, which slowed them.

The route ended after 59 passes and 5 h 13 min with 4 markers, all M5
shorts of the top's wires with the M5 obstruction over lanes 1 and 2
(nets ``net11065`` to ``net11068``). The finish step and the GDS merge
took 8 minutes.

The markers that remained after the 25th pass of the first attempt were
13 M5 shorts, all inside a lane, each a wire of the top's that crosses a
lane and drops through the lane's M5 obstruction, and onto the lane's own
M5 supply strap where one lies there:

.. code-block:: text

   net11065, net11067  lane 1 at x 57.7, y 44.9 to 46.0   rd_data[32], [33] of lanes 0 and 1
   net11066, net11068  lane 2 at x 243.6, y 44.7 to 44.9  rd_data[32], [33] of lanes 2 and 3
   net4019             lane 0 at x 17.4, y 44.2           a port buffer west of lane 0 to the spine
   net5082             lane 1 at x 59.0, y 15.2           a repeater between lanes 0 and 1 to the spine
   res_rate[3]         lane 1 at x 57.5, y 15.3

Lanes 0 and 3 have their pins on the side that faces the next lane, so
every net to them crosses lane 1 or lane 2, on M6, the only horizontal layer
free over a lane. Four of the nets end on lane pins at y 45.26 to 45.53 um,
right under the top's M6 supply pair on the lanes' centre line
(y 45.3 to 46.0), where the router has to change M6 tracks over the lane
and does it on M5 instead of M7.

Detailed-route ECO
------------------

``make top-eco`` (``flow/linnet_txs/eco_route.tcl``) takes the nets of the
router's last report, removes their wires and routes them again with the
flow's settings. Its test on run 11's routed and filled database (one M4
short, net ``net4213``) found the net and its global routes, and then spent
26 minutes in its first pass, over the whole die, which ended with 697
markers: 696 M1 and M2 spacing markers that the full route did not have,
and the short. It was stopped there. The first pass of an ECO costs as
much as a full route's, and the new markers still need a cause (the
database had its filler cells, which the full route places after routing);
the stage is not part of ``make signoff`` until it has run to its end.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   slew/func/SS, slew/shift/SS: 2 pins over; worst place4729/Y
                      0.3212 ns, place4732/Y 0.3204 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.032995 ns, u_bridge_core.access_address[1]
                      to u_regfile.access_read_data[11]; 5 of 11677 endpoints,
                      0.05145 ns in all
   FAIL  lvs          shorts: 1 shorts: VDD to VSS to macro_clock_0 to tbl_rdata[168]
   FAIL  routing      rules/Short/M5: 4, net11065..net11068 and obstruction
   FAIL  drc          rule/M5.S.1: 2 at (240.44, 18.14) and (240.46, 18.14)
                      (74 of the die's 370 windows drawn)
   ERROR equiv, rtl   run error [[inserted]] ports: gen_lane*/scan_in* matches
                      no port of the final netlist
   PASS  structure, crossings, macros, ir, clocks, constrained, sdc, grid,
         placement, power, corners, parasitics, bench, coverage, gatesim

The equiv and rtl errors were the configuration's: ``[[inserted]]`` names
ports, and the lanes' scan pins are macro inputs. They are now held at 0
beside ``scan_en`` (what synthesis ties them to, and they carry no data
while ``scan_en`` is 0), and both pass on this database
(``signoff run signoff/linnet_txs.toml --only equiv,rtl``: equiv 6 of 6
items, rtl 6 of 6).

The two M5.S.1 markers lie between the lane's own M5 wire at x 240.416 to
240.44 um and a supply stripe of the top's M5 grid at x 240.456 to 240.576,
which runs over lane 2 from y 1.9 to 88.6 um (read from the GDS). The top's
grid draws its M5 stripes over the lanes, since the abstract that the top
reads has no M5 obstruction and the M5 routing obstruction over each lane
is made after the grid (``flow/linnet_txs/pdn_post.tcl``); the routed
database has 18 such stripe segments over the lanes. The deck drew 74 of
the die's 370 windows, so more markers of this kind are likely. The next
build makes the obstruction before the grid so that the stripes stop at
each lane.

Against run 11, the lockup latch's hold miss, the port skew (28.2 ps at SS
now, 79 ps then), the IR drop (1.46% VDD and 1.62% VSS now, fed at the 17
M9 pin shapes of each rail; 4.12% then), the stale-abstract LEF differences, the
crossings and the M7.W.2 markers are gone. Hold is met at every corner in
both modes. The LVS short is the routing shorts seen from the lanes' side:
the top's four M5 wires touch the lanes' M5 supply straps and signal wires.

The setup miss is the register file's read path. From the sign-off's
report at SS, worst path:

.. code-block:: text

   u_bridge_core.access_address[1]/QN    0.4006
   place4938 (BUFx3, fanout 19)          0.4462
   _28319_ (OR3x1, 19.9 fF, slew 307 ps) 0.7004   +162.5 ps
   place4135 (BUFx5, fanout 26)          0.8039
   _28325_ (OA33x2), five AND4x1 in series, OA21x2, AOI21x1
   u_regfile.access_read_data[11]/D      1.2976   slack -0.0330

One OR3x1 of the address decode drives 19.9 fF of routed wire and six loads
and takes 162 ps; global route had timed the same path with 10 ps to spare.
The five AND4x1 in series are the read select. Upsizing that gate and
its buffer by an ECO on the routed database is the first step. If that
falls short, a register on the decoded address is the RTL change to weigh,
once the bridge's read timing in the specification has been checked for
the extra cycle.

The project's checks on the same database:

.. code-block:: text

   scripts/check_scan_shift.sh  scan: PASS, 8 chains
   scripts/check_flat_timing.sh
     func  slow  setup WNS -32.99 (5)  hold WNS 6.65   FAIL (negative setup slack)
     func  fast  setup WNS 254.49      hold WNS 0.80   PASS
     shift slow  setup WNS 590.85      hold WNS 6.65   PASS
     shift fast  setup WNS 795.26      hold WNS 0.80   PASS

Flat timing gives the sign-off's setup figure to the picosecond, and the
lanes' boundary paths pass with 7.13 ps setup and 0.80 ps hold, so the
lanes' views do not hide a miss at the boundary. Run 12's layout picture
was not kept; ``linnet_txs_route.png`` always shows the current release.
