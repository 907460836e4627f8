Runs
====

Every run is at the slow corner, four threads, but for the top's routing on
eight. Runs 1 to 6 have ideal clocks, and their hold is the unrepaired
figure before a clock tree. Runs 7 and 8 give the sign-off's own figures on
the routed lane (hold at the fast corner). Runs 9 and 10 are the flow's
figures, run 11 the sign-off's (hold at its worst corner, SS) on a layout that was then dropped, the top's cell area counting the lanes' abstracts as macros. Overflow and DRC stay empty until
a run reaches global and detailed routing.

=====  ==========  ===================  ========  =========  =======  ========  ======  ===========  ==============================
Run    Level       Stage reached        WNS (ps)  TNS (ps)   Hold     Overflow  DRC     Cell area    Record
=====  ==========  ===================  ========  =========  =======  ========  ======  ===========  ==============================
1      linnet_txs  global placement     -265.7    -17,520    -99.2    not run   n/a     3,546 um2    ``top_spine.rst``
2      linnet_txs  global placement     -118.0    -2,544     -112.1   not run   n/a     3,450 um2    ``top_decision_input.rst``
3      linnet_txs  global placement     +15.2     0          -112.8   not run   n/a     3,471 um2    ``top_decision_input.rst``
4      txs_lane    global placement     -46.4     -505.5     -5.1     not run   n/a     1,465 um2    ``lane_place.rst``
5      linnet_txs  global placement     +19.6     0          -112.2   not run   n/a     3,389 um2    ``broadcast_clones.rst``
6      txs_lane    global placement     -11.8     -46.7      -4.1     not run   n/a     1,471 um2    ``lane_place.rst``
7      txs_lane    GDS, sign-off        +6.5      0          +2.4     0         0       1,551 um2    ``lane_route.rst``
8      txs_lane    GDS, sign-off        +8.2      0          +4.0     0         0       1,549 um2    ``lane_signoff.rst``
9      linnet_txs  clock tree           +0.5      0          +10.0    not run   n/a     19,138 um2   ``top_clock_tree.rst``
10     linnet_txs  global route         +12.5     0          -63.6    392       n/a     19,138 um2   ``top_route.rst``
11     linnet_txs  GDS, sign-off        -166.2    -5,754.6   -290.4   392       1       19,613 um2   ``top_first_signoff.rst``
12     linnet_txs  GDS, sign-off        -33.0     -51.5      +4.4     0         4       19,677 um2   ``top_rebuild.rst``
13     txs_lane    GDS, sign-off        +13.8     0          +6.8     0         0       1,526 um2    ``lane_three_lanes.rst``
14     linnet_txs  global placement     +21.3     0          -120.2   not run   n/a     3,318 um2    ``top_three_lanes.rst``
15     linnet_txs  global route         -5.3      0          -119.9   4,939     n/a     3,339 um2    ``top_three_lanes.rst``
16     linnet_txs  global route         +2.8      0          -33.8    0         n/a     3,326 um2    ``top_three_lanes.rst``
17     linnet_txs  clock tree           +4.3      0          -63.5    not run   n/a     3,326 um2    ``top_three_lanes.rst``
18     linnet_txs  detailed route [a]   +10.2     0          +9.1     0         383     3,326 um2    ``top_three_lanes.rst``
19     linnet_txs  detailed route [b]   +10.2     0          +9.1     0         751     3,326 um2    ``top_detailed_route.rst``
20     linnet_txs  detailed route [b]   +0.5      0          +8.0     0         17      3,326 um2    ``top_detailed_route.rst``
21     linnet_txs  GDS, sign-off        +6.2      0          -0.4     0         0       4,157 um2    ``top_detailed_route.rst``
22     linnet_txs  GDS, sign-off        +5.8      0          +3.1     0         0       4,157 um2    ``top_last_misses.rst``
23     linnet_txs  GDS, sign-off        +7.5      0          +2.8     0         0       4,179 um2    ``top_last_misses.rst``
24     linnet_txs  GDS, sign-off        +6.0      0          +3.0     0         0       4,182 um2    ``top_last_misses.rst``
25     linnet_txs  global route         +1.3      0          +10.0    21        n/a     not read     ``top_hold_buffers.rst``
26     linnet_txs  global route         +12.5     0          +7.8     0         n/a     3,899 um2    ``top_hold_buffers.rst``
27     linnet_txs  detailed route [c]   +12.1     0          +10.0    0         2,335   3,799 um2    ``top_hold_buffers.rst``
28     linnet_txs  global route         +9.9      0          +10.0    0         n/a     3,810 um2    ``top_last_misses.rst``
29     linnet_txs  detailed route [d]   +8.1      0          +10.0    0         3,278   3,797 um2    ``top_last_misses.rst``
30     linnet_txs  GDS, sign-off        +15.6     0          +3.5     0         6       3,797 um2    ``top_last_misses.rst``
31     txs_lane    global placement     -1.1      -1.8       -4.3     not run   n/a     1,453 um2    ``xprop_netlist.rst``
32     linnet_txs  clock tree [e]       -285.2    -32,734    -346.8   not run   n/a     3,669 um2    ``xprop_netlist.rst``
33     txs_lane    GDS, sign-off        +9.1      0          +6.7     0         0       1,497 um2    ``xprop_netlist.rst``
33     linnet_txs  global route         +8.8      0          +10.0    0         n/a     3,821 um2    ``xprop_netlist.rst``
34     txs_lane    GDS                  +9.1      0          +6.7     0         0       1,497 um2    ``top_last_misses.rst``
34     linnet_txs  detailed route [f]   +8.8      0          +10.0    0         93      3,821 um2    ``top_last_misses.rst``
35     linnet_txs  detailed route [g]   n/a       n/a        n/a      0         611     n/a          ``top_last_misses.rst``
36     linnet_txs  detailed route [f]   +10.3     0          +10.0    0         47      3,790 um2    ``top_last_misses.rst``
38     linnet_txs  detailed route [f]   +7.0      0          +10.1    0         3,797   3,688 um2    ``top_last_misses.rst``
40     txs_lane    GDS, sign-off        +9.1      0          +6.7     0         0       1,497 um2    ``top_last_misses.rst``
40     linnet_txs  GDS, sign-off        +2.3      0          +3.1     0         0       4,172 um2    ``top_last_misses.rst``
41     linnet_txs  detailed route [f]   +8.0      0          +10.0    0         419     3,894 um2    ``top_last_misses.rst``
42     txs_lane    GDS, sign-off        +9.1      0          +6.7     0         0       1,497 um2    ``top_last_misses.rst``
42     linnet_txs  GDS, sign-off        +10.1     0          +3.1     0         0       4,172 um2    ``top_last_misses.rst``
43     txs_lane    GDS, sign-off        +9.1      0          +6.7     0         0       1,497 um2    ``top_last_misses.rst``
43     linnet_txs  GDS, sign-off        +10.1     0          +3.1     0         0       4,172 um2    ``top_last_misses.rst``
44     linnet_txs  detailed route [f]   +8.1      0          +7.4     0         10,797  4,033 um2    ``top_hold_buffers.rst``
45     linnet_txs  GDS, sign-off        +13.2     0          +6.0     0         0       3,898 um2    ``top_hold_buffers.rst``
46     linnet_txs  detailed route [f]   +5.9      0          +8.1     0         69      3,874 um2    ``top_hold_buffers.rst``
47     linnet_txs  global route         -13.6     -13.6      +9.0     0         n/a     4,060 um2    ``top_hold_buffers.rst``
48     linnet_txs  global route         +10.3     0          +9.6     0         n/a     4,057 um2    ``top_hold_buffers.rst``
49     linnet_txs  global route         +7.0      0          +5.9     0         n/a     3,866 um2    ``top_hold_buffers.rst``
50     linnet_txs  global route         +10.4     0          +6.0     0         n/a     3,836 um2    ``top_hold_buffers.rst``
51     linnet_txs  global route         +10.5     0          +3.2     0         n/a     3,858 um2    ``top_hold_buffers.rst``
52     txs_lane    GDS                  +8.8      0          +5.5     0         0       1,497 um2    ``lane_boundary.rst``
53     txs_lane    detailed route [f]   n/a       n/a        n/a      0         n/a     n/a          ``lane_boundary.rst``
54     txs_lane    GDS, sign-off        +9.1      0          +6.7     0         0       1,497 um2    ``lane_boundary.rst``
54     linnet_txs  GDS, sign-off        +10.9     0          +3.1     0         0       3,836 um2    ``top_hold_buffers.rst``
55     txs_lane    GDS                  +14.9     0          +3.4     0         0       1,506 um2    ``lane_boundary.rst``
56     linnet_txs  global route         +6.2      0          +5.6     0         n/a     3,844 um2    ``lane_boundary.rst``
57     txs_lane    GDS                  -16.4     not read   +5.1     0         0       1,520 um2    ``lane_boundary.rst``
58     linnet_txs  global route         +9.8      0          +4.3     0         n/a     3,842 um2    ``lane_boundary.rst``
=====  ==========  ===================  ========  =========  =======  ========  ======  ===========  ==============================

Runs 3 and 4 are the RTL of commit ``7cc3420`` on the flow of commit
``abd3dd9``. Run 5 merges the broadcast copies and run 6 splits the quant
multiply's first stage, both on the flow of commit ``abd3dd9``; their RTL is
the commit that adds this line. Run 7 is the lane of that RTL on the flow
of the commit that adds its record. Runs 1 and 2 used earlier states of the decision unit and the
spine that were not committed.

Runs 8 to 10 are the RTL of commit ``793c7e3``. Run 8 is the lane on the
flow of commit ``a9bd218``, runs 9 and 10 the top on the flows of commits
``5857c70`` and ``3f0560c``. Run 11 routes run 10's database; its DRC
column counts the detailed router's last markers. Run 12 rebuilds the top
from synthesis on the lane of run 8, on the flow of commit ``c67abd5``
(detailed routing on twelve threads) with the sign-off constraints of
commit ``8534bdf``; its figures are the sign-off's, hold at FF.

Runs 13 to 18 are the three-lane RTL of commit ``f14807c``, every stage on
eight threads. Run 13 is the lane on the flow of commit ``596fc9e``, its
figures the sign-off's (hold at FF, cell area the sign-off's). Run 14 is
the top placed on views of run 13's placed lane, to size the outline; runs
15 to 18 read the routed lane's views. Run 15 held the cost tables in a
region and was stopped in global route (its overflow column counts
congested cells after five extra iterations); run 16 left them to the
placer and was stopped before detailed routing for two slew misses; run 17
limited the macro clock buffers' reach and was stopped after the tree; run
18 (flow of commit ``806b8ba``) puts repeaters on the macro clock wires.
[a] Run 18's detailed routing was stopped with the session after five
passes; its DRC column counts the markers after the fifth pass, and its
WNS and hold are the flow's on the global routes.
Their placed WNS, hold and cell area are the flow's at placement or after
the tree; the WNS and hold of runs 16 and 18 are the flow's after repair
on the global routes.

Runs 19 to 21 take run 18's clock tree on, on the flows of commits
``10487b3`` (run 19, run 18's global routes), ``d17b06b`` (run 20, M2 and
M3 layer adjustment) and ``9762d25`` (run 21: global route and detailed routing of ``03e48aa``,
then the ECO stage, final and sign-off of ``9762d25``); run 21's figures
are the sign-off's (hold at FF, cell area the sign-off's). [b] Runs 19 and 20 were stopped in detailed routing (after their
fourth and eighth passes); their DRC column counts the markers of their
last pass, and their WNS and hold are the flow's after repair on the
global routes.

Runs 22 and 23 are each one ``make signoff`` from a clean checkout, of
commits ``0f0f5c5`` (run 22: run 21's flow with the ECO reading its SDC
after the extracted wires) and ``b9b3f08`` (run 23: that, the bank halves'
own M5 supply pairs and the SDC read again on the global routes). Each
rebuilt the lane as well, which gave run 13's figures again; the rows are
the top's sign-off figures (hold at FF, cell area the sign-off's). Run 23
is release 1.0; its DRC column counts the detailed router's last markers,
while the sign-off's routing check found four LEF-rule violations at a
supply-via stack that the ECO stage adds after routing.

Run 24 is one ``make signoff`` from a clean checkout of commit ``529dbe1``
(run 23's flow with the top's M5 edge pins kept off the M5 supply pairs'
columns) on eight cores; its lane gave run 13's figures again, and the row
gives the top's sign-off figures (hold at FF, cell area the sign-off's).
Run 24 is release 1.1. Runs 25 to 27 take the placed database of a
top-only build of ``529dbe1`` (whose global route read the same figures as
run 24's) through the tree step and global route with the trial switches
of commit ``aed0db0``: chains stitched again leaf by leaf after the tree
(run 25 in columns, runs 26 and 27 in nearest-neighbour tours) and, in run
27, delay cells for the tree step's hold repair. Their WNS and hold are
the flow's after repair on the global routes, their cell area the
standard cells' without taps and fillers, and run 25's overflow is the
global router's total. [c] Run 27's detailed routing ran beside run 24's
final steps and was stopped in its fourth pass; its passes had read
11,732, 2,773 and 2,335 markers (run 24: 11,255, 2,370 and 1,934), and its
DRC column counts the third.

Runs 28 and 29 are top-only builds from synthesis of commit ``08e4998``'s
sources on the routed lane's views, taken to global route with the trial
switches ``TXS_M5_PITCH=5.4``, ``TXS_SCAN_RESTITCH=1`` and
``TXS_HOLD_DELAY_CELLS=1``, and in run 29 ``TXS_MAX_FANOUT=40`` as well;
their WNS and hold are the flow's after repair on the global routes, their
cell area the standard cells' without taps and fillers. [d] Run 29's detailed routing was stopped in its third
pass; its DRC column counts the markers of its second (first 12,732).

Runs 31 and 32 are the fixes of the netlist four-state check, on the RTL
and flow of the commit that adds their record, six threads a stage.
Run 31 places the lane; run 32 takes the top through the tree on views
of run 31's placed lane. [e] Those views carry no clock latency, so the
tree hangs the lanes' clock pins about 490 ps late, and run 32's WNS and
hold are not figures of the design. Its cell area is the standard cells'
without taps and fillers.

Run 33 builds commit ``637448b`` in a clean clone, eight threads a stage
on seven cores: the lane to GDS and its whole sign-off (the sign-off's
figures), then the top to global route on the routed lane's views (the
flow's figures after repair; cell area as for runs 26 to 29).

Run 30 is one ``make signoff`` from a clean checkout of commit
``dd08f80`` on eight cores, with the sign-off's figures; its DRC column
counts the markers that detailed routing left at its limit of ten passes.
Its lane is run 24's, built again (sign-off +13.8 ps, +6.8 ps).

Run 34 is one ``make signoff`` from a clean checkout of commit
``43f5a0e`` on eight cores. Its lane is run 33's (the same routed netlist
and DEF), and the lane's figures are run 33's sign-off. [f] Its top's
detailed routing was stopped in its tenth pass, as was run 36's in a
later pass; WNS and hold are the flow's after repair on the global
routes, DRC the markers after the last whole pass, cell area as for runs
26 to 29. Run 36 builds the top of commit ``c3ef02b`` with the channel
pair (``TXS_M5_PITCH=10.8 TXS_M5_EXTRA=159.3``) on run 34's lane, seven
threads a stage. [g] Run 35 routes run 30's routed top again after freeing
the nets of its six markers (``flow/common/route_repair.tcl``); it was
stopped in its third pass, and DRC counts the markers after its second.

Run 38 builds the tree step and the routing of commit ``cbafa4a`` (clock
gates of 16 registers or fewer driving them directly) on run 36's
placement, seven threads a stage; its DRC counts the markers after its
third pass. Run 40 is one ``make signoff`` from a clean checkout of
commit ``92c5348`` on eight cores, with the sign-off's figures; its lane
is run 33's, built again, and its top's sign-off fails ``record`` alone
(run 30's figures). Run 41 builds the tree step and the routing of
``92c5348`` with ``TXS_SCAN_RESTITCH=1`` on run 40's placement, and DRC
counts the markers after its fourth pass. Runs 37 and 39, two ``make
signoff`` runs stopped before detailed routing had read anything new, have
no row (``top_last_misses.rst``). Run 42 runs the ECO and every later stage of
``make signoff`` again in run 40's folder with commit ``d9dde75`` (ECO
setup margin 10 ps, run 40's figures recorded), with the sign-off's
figures: SIGNOFF PASS at both levels.

Run 43 is one ``make signoff`` from a clean checkout of commit
``de7c9f3`` on eight cores (3 h 6 min 31 s), with the sign-off's figures:
SIGNOFF PASS at both levels, the same databases and figures as run 42.
Run 44 builds the tree step, global route and detailed routing of
``de7c9f3`` with ``TXS_HOLD_DELAY_CELLS=1`` on run 40's placement, seven
threads in detailed routing; it was stopped in its second pass, and DRC
counts the markers after its first. Run 45 builds the top of ``de7c9f3``
with ``TXS_SCAN_TILE=5.4 TXS_HOLD_DELAY_CELLS=1`` from run 40's input
placement on, through the ECO, GDS and ``scripts/signoff.sh``, with the
thread counts of ``make signoff``; its sign-off fails ``record`` alone
(run 40's figures) and passes with ``--record``. Run 46 builds the top as run 45 with
``TXS_SCAN_TILE=10.8`` up to detailed routing, which was stopped in its
sixth pass; DRC counts the markers after its fifth.

Runs 47 to 51 take run 45's placed top through the tree step and global
route with the settings of their columns in ``top_hold_buffers.rst``, four
threads a stage, on run 43's lanes. Runs 47 and 49 free the delay cells in
the repair on the global routes, which commit ``8e75a13`` bars again; the
rest is that commit's flow. WNS and hold are the flow's after the repair
on the global routes, and cell area leaves out taps and fillers.

Runs 52 and 55 build the lane to its views with the output loads of
commit ``8e75a13``, four threads a stage, run 55 with its output port
buffers swapped to ``BUFx4f``; WNS and hold are the flow's final report
(hold at its worst corner). Run 53 adds a slew limit on the outputs and
was stopped in detailed routing; its figures were not read. Run 56 puts
run 55's views under run 45's placed top, as run 50 does with run 43's.
Run 57 builds the lane as run 52 with 780 ps of output budget, and run 58
puts its views under run 45's placed top.
Run 54 is one ``make signoff`` from a clean checkout of commit
``8e75a13`` on eight cores (3 h 59 min 11 s), release 1.4, with the
sign-off's figures; its top's sign-off failed ``record`` alone against
release 1.3's figures and passed with ``--record`` on the same databases.
