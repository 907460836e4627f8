Top on the three-lane floorplan
===============================

Runs 14 to 18. The top was built for three lanes on a new outline: lane 0
west of the spine with open rows above it, lanes 1 and 2 stacked east of
the spine with their pins facing west, and the four bank halves in two
pin-facing pairs along the north edge (``flow/linnet_txs/floorplan.tcl``).
RTL of commit ``f14807c``. Every stage ran on eight threads, detailed
routing on twelve.

Outline
-------

Run 14 placed the top on views of the placed lane of run 13, to size the
outline before the lane was routed. On the plan's outline (303.912 x
76.41 um) the block started at 53.7% with the lanes counted by their
contents, under the specification's 54%, because the placed contents came
to 12,364 um2 against the plan's 12,460. The core was cut to 278 rows and
4:1: the die is 302.4 x 75.6 um (22,861 um2, under the locked 23,300), the
core 301.968 x 75.06 um, and the block starts at 54.5%. The two lanes east
of the spine stack with 1.62 um between them.

Views of a placed lane are no use for the top's clock tree. The lane's
clock pin then carries the whole unbuffered clock net of the lane, its
buffer put the lanes 315 ps behind the registers, and hold repair stopped
at the buffer cap (RSZ-0060, 9,733 buffers). Every later run reads the
views of the routed lane.

Cost tables
-----------

The end-of-block and base-EOB tables are 1,856 flops written only through
the register port and read by the decision input's lookup. Left free, the
placer put them in the open rows beside the register file, 120 um from
lanes 1 and 2. The plan keeps them in the spine's south band, so run 15
held them there with a placement region (``cost_tables``, 72 x 24 um).

The region filled the south band, and the ingress's descriptor copies and
the decision unit's parameter entries (about 1,000 flops) went to the open
rows instead, even at a placement density of 0.72. Their buses then crossed
the bank halves of the west pair, where M2 and M4 are closed, and global
route had 4,939 congested cells after five of its extra iterations, nearly
all at x 110 to 160 um, y 0 to 70 um. Run 15 was stopped there.

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_02297_ net:_02321_ ... net:res_rate\[21\] net:res_rate\[6\] ...
     comment: capacity:20 usage:23 overflow:3

The lookup keeps its slack either way. At placement, with ideal clocks, its
worst path (lane 0's ``res_valid`` through the lane select, index and
table mux to ``u_decision.base_eob_in_q``) had:

===============================  =====================  ==================
Placement                        worst setup slack      cost tables
===============================  =====================  ==================
run 14, tables free, 0.62        +21.3 ps               open rows
run 14, region, 0.62             +6.3 ps                spine, south band
run 14, region, 0.72             +9.4 ps                spine, south band
run 15, region, 0.72             -5.3 ps                spine, south band
run 16, tables free, 0.62        +19.4 ps               open rows
===============================  =====================  ==================

The path is deep logic (17 cells, one net of fanout 50), not distance, so
the region went and the tables stay in the open rows from run 16 on. This
departs from the plan's table (review finding 11), for the reason above.

Clock tree and global route
---------------------------

Run 16 (tables free, density 0.62) built its tree with no leaf needing a
delay, register arrival 362.8 to 428.4 ps, and 810 hold buffers, against
run 15's 1,114 leaf delay buffers and 952 hold buffers. Global route ended
with no overflow (24.5% of the resources), and repair added 118 buffers
for slew, 23 for setup and 826 for hold.

.. code-block:: text

   Before repair   worst slack max -67.3 ps, min -123.9 ps, tns max -1386.4 ps
   After repair    worst slack max +2.8 ps, min -33.8 ps, tns max 0

Two nets kept their slew: the input of the clock buffer of a bank half in
the east pair, 515 ps, and ``scan_out[7]``, 400 ps. The macro clock
buffers had been hung on tree nets by estimated arrival alone, and the
east pair's went to nets 120 to 148 um away. Each scan_out buffer sat
beside its chain's last flop or lane, up to 220 um from its port on the
west edge, and as a port net its wire was not buffered by repair. Run 16
was stopped at the start of detailed routing.

Run 17 allowed the macro clock buffers only tree nets within 40 um. Where
no net was that near it fell back to the nearest, often the root, and lane
0 came out 75 ps and a bank half 86 ps ahead of their targets. It was
stopped after the tree. Run 18 keeps the choice by arrival and puts
repeaters on every clock wire longer than 60 um once the macros hang on
the tree (``repair_clock_nets``, ``MACRO_CLOCK_MAX_WIRE``), and moves the
scan_out buffers beside their ports before global route, so that each long
wire is an inner net that repair buffers.

.. code-block:: text

   [INFO RSZ-0048] Inserted 19 buffers in 12 nets.
   gen_lane[0..2].u_lane/core_clk after repeaters: 264.1, 235.4, 231.6 ps (target 252.8)
   u_bank_0, u_bank_1 halves after repeaters: 350.5, 348.1, 378.7, 377.5 ps (registers 386.5)
   scan-out buffers moved beside their ports: 8

===================================  =============  =============  =============
Figure                               run 15         run 16         run 18
===================================  =============  =============  =============
Placed worst setup slack             -5.3 ps        +19.4 ps       +19.4 ps
Leaf delay buffers                   1,114          0              0
Register clock arrival               439 to 507 ps  363 to 428 ps  363 to 428 ps
Hold buffers at the tree             952            810            65
Global route overflow                4,939 [1]_     0              0
Setup before repair at global route  not reached    -67.3 ps       -32.2 ps
Hold before repair at global route   not reached    -123.9 ps      -60.8 ps
Setup after repair at global route   not reached    +2.8 ps        +10.2 ps
Hold after repair at global route    not reached    -33.8 ps       +9.1 ps
Hold buffers at global route         not reached    826            840
Slew violators after repair          not reached    6              0
===================================  =============  =============  =============

.. [1] congested cells after five of the extra iterations; the run was stopped.

Run 18 went on to detailed routing with no overflow and setup and hold met
on the global routes. Its hold buffers were given here as 905 in all, well
under the 2,000 that the plan aims at. That figure, and the hold-buffer
rows of the table above, are the repair's own summary lines, whose count
wraps: counted in the database by ``scripts/hold_buffers.tcl``, run 21's
routed top holds 7,011, and run 22, which built run 18's tree again from
the same inputs, holds 6,267 after the tree step
(``runs/top_last_misses.rst``). The aim is not met.

Detailed routing
----------------

Run 18's detailed routing started at 01:06 on twelve threads and had not
ended when the machine's runs were stopped. Its first four passes:

.. code-block:: text

   pass     0       1       2       3       4
   markers  14155   3528    2987    751     383
   minutes  19      32      30      38      35
   cores    9.1     8.2     7.0     4.4     2.8   (CPU time over elapsed time)

Pass 3 left 751 markers, mostly eolKeepOut, metal spacing and shorts on M2
to M4, against run 12's 863 at the same pass, and pass 4 left 383. Each
pass takes as long as run 12's did, and as the markers thin out the router
keeps fewer of its twelve threads busy (2.8 in pass 4). Nothing of the routed top is measured yet: no GDS, sign-off, flat
timing, routed floorplan check or IR drop.

A trial beside it took run 18's database after global route and routed it
globally again with the layer adjustment raised on M2 (0.5) and M3 (0.4)
from the platform's 0.25 on every layer, then ran the detailed router's
first passes on six threads. Global route still had no overflow, and M2
demand fell from 93,277 to 70,031 of its tracks:

=====================================  ==================  ==================
Figure                                 run 18              trial
=====================================  ==================  ==================
M2, M3, M4 usage at global route       34.2, 30.3, 32.7%   38.8, 34.7, 35.5%
Markers after pass 0                   14,155              11,959
CPU time of pass 0                     2 h 51 min          2 h 20 min
=====================================  ==================  ==================

The usage percentages are of each run's own derated resources, so the
trial's are of fewer M2 and M3 tracks. Fifteen percent fewer first-pass
markers is not yet a reason to change the flow; the later passes decide
it, and they were not reached.
