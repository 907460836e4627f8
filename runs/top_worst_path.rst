Top's worst setup path, run 43
==============================

Release 1.3's worst setup path at the top starts at lane 1's
``res_eob[3]`` flop, leaves the lane at its west pin edge and ends at
``u_decision.base_eob_in_q[2]`` through the base-EOB lookup. It reads
+2.66 ps in the flat timing at SS and +10.05 ps on the lanes' timing
view, where the sign-off reads +10.1 ps. We read it stage by stage on
run 43's build tree to see how much of it is distance and what would
give it margin. Nothing in the design was changed.

``scripts/lane_path_gap.sh BUILD_ROOT`` makes every figure below unless
another source is named. It times the paths in three OpenSTA sessions on
the routed netlists and SPEF at SS with ``constraints/linnet_txs_func.sdc``
and propagated clocks:

- flat, with both levels' netlists and SPEF, set up as the flat timing
  check sets it up (its +2.66 ps is repeated exactly),
- on the view, with the top's netlist and SPEF and each lane as a cell of
  ``txs_lane_slow.lib``, as the sign-off times the top (+10.05 ps against
  the sign-off's +10.1 ps),
- flat with the top's SPEF left out, so that the top's nets carry pin
  loads alone and the lanes keep their wire.

Two OpenROAD sessions then read cell positions and routed lengths from
the top's and the lane's ``6_final.odb``. The script takes another build
tree as its argument and fails on any missing input, a session that
stops, or an empty table. It failed as it should on an empty build tree
(seven missing files listed) and with a constraint file that defines no
clock (``GAP_SDC=tests/cases/lane_path_gap_no_clock.sdc``: no timed path
from a lane output).

What the path does
------------------

The decision input stage (cycle 14) takes the lane results straight from
the lane pins. The path runs through the lane select (an ``AO222x2``
that ORs each lane's ``res_eob`` bit gated by its ``res_valid``), then ``eob_index =
res_eob - 1`` and the end-of-block context compare against the block
size, the decode of size, context and level into one of 36 entries, and
the 36-way AND-OR of the 13-bit base-EOB costs into ``base_eob_in_q``.
On the top that is 20 cells (17 gates and three buffers from repair),
after the lane's flop, an inverter and its ``BUFx2`` output buffer.

The design's decision latency is 20 cycles against the requirement's 21:
lane result flops (13), decision input (14), R complete (15), R x lambda
(16, 17), cost (18), compare (19) and record register (20), both in
``rtl/txs_decision.sv`` and in the specification's latency table. Run
43's latency check measured 20. One cycle is spare.

Stages
------

Positions are cell centres on the top. The lane's cells are placed from
the lane's database through lane 1's MY placement. The wire column is the
net delay from the driver pin to the load pin on the path. The last
column is the same stage with the top's nets at pin load only, where that
session's worst path through the same pin to the same register takes
the same cells.

==========================  =================  =============  ============  ======  ==========  =========  =========  ===========  ==============
Driver                      Cell               x (um)         y (um)        Fanout  Load (fF)   Cell (ps)  Wire (ps)  Routed (um)  Pin loads (ps)
==========================  =================  =============  ============  ======  ==========  =========  =========  ===========  ==============
lane ``res_eob[3]`` flop    ``SDFHx1``         227.8          52.3          2       1.7         68.8       0.1        3.1          68.9
lane ``_10314_``            ``INVx1``          227.1          52.0          2       2.1         26.5       0.3        7.4          26.9
lane ``output276``          ``BUFx2``          220.7          51.5          1       20.7        53.7       34.7       8.6 + 103.0  29.6
``_19546_``, lane select    ``AO222x2``        151.4          10.1          8       18.6        100.5      18.4       62.7         48.3
``rebuffer11572``           ``BUFx2``          102.5          20.1          3       2.6         39.5       0.3        3.4          26.1
``_23186_`` to ``_23200_``  six gates          101.1          20.1 to 22.6  1 or 2  0.6 to 1.2  130.7      0.4        4.6          124.8
``_23203_``                 ``OA211x2``        101.0          23.4          2       3.8         43.0       2.1        16.9         35.8
``_23204_``                 ``OA211x2``        100.4          38.7          1       0.6         34.1       0.1        0.3          31.0
``_23205_``                 ``AO21x1``         100.4          39.0          2       4.2         35.1       2.0        15.7         26.4
``place3371``               ``BUFx6f``         100.0          52.2          6       4.5         29.8       1.0        6.4          23.6
``_23265_``, ``_23295_``    OR3, OR2           98.1           53.3          5, 2    3.6, 1.5    68.3       0.6        7.4          other cells
``place3357``               ``BUFx2``          98.6           56.6          12      13.4        40.3       6.2        30.0         other cells
``_23538_`` to ``_23551_``  OA22, 3 AND4, INV  91.0 to 101.8  56.3 to 57.7  1       0.6 to 1.8  122.8      1.1        13.3         other cells
register D pin              ``SDFHx1``         102.3          56.0
sum                                                                                             793.0      67.2       282.7        644.1 (path)
==========================  =================  =============  ============  ======  ==========  =========  =========  ===========  ==============

The data path takes 860.2 ps from the lane flop's clock pin (at 351.6 ps)
to the register's D pin (at 1,211.8 ps): 793.0 ps in cells and 67.2 ps of
net delay. The lane's own stages take 149.5 ps of it. With the top's nets
at pin load only the same path takes 644.1 ps, so the top's wire costs
216.1 ps, a quarter of the path, mostly as cell delay on heavy loads and
slow ramps rather than as net delay. Of that, 58.8 ps lies in the lane's
output net alone (the buffer 24.1 ps slower and 34.7 ps of net delay over
111.6 um), and the lane select reads 100.5 ps against 48.3 ps with
140.5 ps of ramp at its input and 62.7 um of wire at its output.

The ramp and the hops follow from where the cells sit. Lane 1's pin is at
(218.3, 45.0) um, on the east side of the spine. The lane select sits in
the middle of the spine's south band, the decrement and compare against
the spine's west edge, and the base-EOB table's 468 flops in the open rows
north of lane 0 (centroid (91.1, 56.1) um, box x 80.8 to 102.3, y 43.3 to
67.9). From lane 1's pin to the table's centroid is 138.2 um Manhattan,
and from the centroid to the decision register 11.3 um. The lanes' pin
edges (x 94.8 and 218.2 um) are 123.3 um apart and the spine is 112.5 um
wide, so the distance from lane 1 to the tables is longer than the whole
span between the pin edges. The path's cells lie 241.8 um apart in
Manhattan steps to cover 129.2 um from lane flop to register, because the
path dips to the select at y 10.1 um and climbs back to the table at y 56.
The routed wire along it is 263.7 um on the top and 19.1 um in the lane.
The other tables sit further west: end-of-block costs at x 75.0 um, skip
costs at 55.6 um, 1,911 flops in all with their 147 clock gates.

The view against the flat timing
--------------------------------

On this path the view reaches the lane's pin 3.5 ps later than the flat
timing reaches the output buffer (504.6 ps against 501.1 ps). After it,
the view reads the lane's output net as 27.2 ps of net delay with 127.1 ps
of ramp at the select's input, the flat timing 34.7 ps with 140.5 ps, and
the select then takes 97.2 ps against 100.5 ps. The gap of 7.4 ps is
therefore 7.5 ps of net delay and 3.3 ps of select delay, less the 3.5 ps
at the pin. Both sessions read the same top SPEF for that net. The flat
timing adds the lane's 8.6 um of wire inside the lane and drives the
whole net from the ``BUFx2``, the view from the lane pin's table. Every
stage after the select agrees to 0.1 ps.

Ten worst lane-to-top register paths
------------------------------------

The ten worst paths from a lane output to a register of the top, one per
register, in the flat timing and, through the same lane pin to the same
register, on the view. All ten end at ``u_decision.base_eob_in_q``, and
all but one leave lane 1 by ``res_eob[3]``. The arrival columns are where
the path leaves the lane (the lane pin on the view, the output buffer
flat) and at the output of the first cell on the top. This is the
reference for a later change to the lanes' boundary loads, to be read
again with the same script on the new build tree.

====  ===================  ===========================  ======  ======  =====  ==============  ==============
Rank  Lane pin             Register                     Flat    View    Gap    Leaves lane     First top cell
                                                        (ps)    (ps)    (ps)   flat/view (ps)  flat/view (ps)
====  ===================  ===========================  ======  ======  =====  ==============  ==============
1     lane 1 res_eob[3]    ``base_eob_in_q[2]``         +2.66   +10.05  7.39   501.1 / 504.6   636.3 / 629.0
2     lane 1 res_eob[3]    ``base_eob_in_q[1]``         +4.13   +11.52  7.39   501.1 / 504.6   636.3 / 629.0
3     lane 1 res_eob[3]    ``base_eob_in_q[3]``         +6.05   +13.44  7.39   501.1 / 504.6   636.3 / 629.0
4     lane 1 res_eob[3]    ``base_eob_in_q[6]``         +7.56   +14.95  7.39   501.1 / 504.6   636.3 / 629.0
5     lane 1 res_eob[3]    ``base_eob_in_q[0]``         +8.15   +15.54  7.39   501.1 / 504.6   636.3 / 629.0
6     lane 1 res_eob[3]    ``base_eob_in_q[7]``         +8.60   +15.99  7.39   501.1 / 504.6   636.3 / 629.0
7     lane 1 res_valid     ``base_eob_in_q[4]``         +8.90   +11.99  3.09   478.1 / 477.1   532.6 / 529.6
8     lane 1 res_eob[3]    ``base_eob_in_q[9]``         +9.71   +17.10  7.39   501.1 / 504.6   636.3 / 629.0
9     lane 1 res_eob[3]    ``base_eob_in_q[8]``         +11.14  +18.52  7.38   501.1 / 504.6   636.3 / 629.0
10    lane 1 res_eob[3]    ``base_eob_in_q[5]``         +11.51  +18.90  7.39   501.1 / 504.6   636.3 / 629.0
====  ===================  ===========================  ======  ======  =====  ==============  ==============

The view ranks them differently, because its gap is smaller on
``res_valid`` (3.1 ps) than on ``res_eob[3]`` (7.4 ps). Its own ten worst
lane-to-top register paths reach nine of these registers, three of them
by ``res_valid`` (``base_eob_in_q[4]`` third at +11.99 ps,
``base_eob_in_q[8]`` at +17.24 ps), and take in ``eob_cost_in_q[4]``
(+15.12 ps, by ``res_valid``) in place of ``base_eob_in_q[5]``.

What would give it margin
-------------------------

Both options below are estimates from the path's own figures above. The
clock arrivals, the rest of the layout and the other paths are taken as
they stand in run 43.

Tables in a region. A region is made in the floorplan as run 15 made
``cost_tables`` (an ``odb::dbRegion_create`` with a group holding the
``u_decision.u_costs`` instances). The nearest rows to the spine that
leave its rows free are the east end of the open rows north of lane 0,
and the base-EOB table already stands there, its box reaching the spine's
west edge (x 80.8 to 102.3 um). A region there would hold only the tables, not the
decrement and compare cells, so it can at best shorten the two climbs of
16.9 and 15.7 um from the compare to the table. Those cost 29 ps on the
path (4.1 ps of net delay and 25 ps on the four cells around them against
their pin-load figures), so the region gains between 0 and about 29 ps
and leaves the lane's 111.6 um output net and the select's 62.7 um output
net as they are. Held in the middle of the spine's south band beside the
select, as in run 15, the tables would also drop the select's output hop:
about 23 ps on the select (the kit's SS table for ``AO222x2`` from C2 at
140.5 ps of ramp gives 104.6 ps at 18.6 fF and about 80 ps at 6 fF),
18.4 ps of net delay and 13.5 ps on ``rebuffer11572``, so about 84 ps with
the climbs, or about +87 ps of flat slack. That placement filled the south band in run 15, pushed about 1,000
flops to the open rows and overflowed global route in 4,939 cells, and
it would lengthen lane 0's paths to the tables from about 10 um to about
60 um, which was not timed. Neither option costs flops or latency.

A register stage after the lane select. Registering the selected lane
result (valid, rate 24 bits, distortion 39, end-of-block position 9,
its level 2, DC nonzero and DC sign) before the decision input's lookups
splits the path in two. The first half ends after the select at about
636 ps against a required time of 1,214.5 ps, about +570 ps. The second
starts from a top register's clock at 262.5 ps plus 68.8 ps of clock to
output and takes the 557.1 ps from ``rebuffer11572`` to the D pin, so it
arrives at about 888 ps, about +326 ps. The margin of the worst half is
about +320 ps, flat or on the view. It costs 77 scan flops (``SDFHx1``,
28.1 um2 of cell area, 0.7% of the top's 4,172 um2, before their clock
leaves and any hold buffers), about ten more flops on each of the eight
chains, and one cycle of decision latency: 21 cycles, exactly the
requirement's limit, with none left. The RTL, the specification's
latency table and the latency check's figure would change with it.

Neither option removes lane 1's 111.6 um output net, because the select
must sit between lanes at both ends of the strip. That net and the
select's slow ramp account for 58.8 ps and much of the select's 52.2 ps
over its pin-load delay. Only the register stage takes them off the
critical cycle.

What was not measured
---------------------

Neither option was placed, routed or timed, and the region's effect on
the rest of the top's placement and routing is known only from run 15.
The hold side of the new register stage and its effect on the hold
buffers were not estimated. The pin-load session follows the same cells
only as far as ``place3371``, so its 644.1 ps is a whole-path figure and
its split after that cell is not comparable stage by stage. Why the view
drives the lane's output net faster than the lane's own buffer does was
not read further. The SPEF is the flow's own extraction at one corner,
which the sign-off reads as well. Only the setup side at SS in functional
mode was read.
