Top: run 21's last three sign-off misses, and runs 22 to 24 and 28 to 30
=========================================================================

Run 21 left three items open at the top (``runs/top_detailed_route.rst``):
hold -0.4 ps at FF on one scan-in endpoint, slew up to 322.7 ps at FF on
seven pins, and static drop 2.12% on VDD at a bank half, against 2%. Each
was traced to its cause on run 21's databases before any new run.

Hold: the ECO read its SDC before the wires
-------------------------------------------

Sign-off's FF report (``timing/func/FF/hold.rpt``)::

    Startpoint: scan_in[1] (input port clocked by core_clk)
    Endpoint: u_decision.u_costs.gen_skip_size[0].gen_ctx[2].gen_value[0].value_q[7]$_DFF_P_
    ...
                    0.0019    0.1780 ^ u_decision.u_costs.gen_eob_size[1].gen_group[4].value_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.1780 v input external delay
    ...
                                       -0.0004   slack (VIOLATED)

The port budgets of ``constraints/linnet_txs_func.sdc`` refer to the
register whose clock arrival is nearest the mean (``at_mean_arrival``), so
the input delay is that register's clock arrival: 178.0 ps at FF. The ECO
(``flow/common/eco_timing.tcl``) read every hold path at +6.4 ps or more
after its swaps. Timed in the ECO's own session, the same path read:

=====================================================  ==================  ============  ===========
Session on run 21's routed top                         reference register  input delay   hold slack
=====================================================  ==================  ============  ===========
sign-off, FF alone                                     ``gen_eob_size[1]   178.0 ps      -0.4 ps
                                                       .gen_group[4]``
ECO as it was: SDC read before the SPEF, two corners   ``gen_param_entry   190.0 ps      +11.6 ps
                                                       [2].type_cost_q``
SDC read after the SPEF, two corners, own extraction   ``gen_skip_size[1]  177.6 ps      -0.9 ps
                                                       .gen_ctx[11]``
SDC read after sign-off's SPEF, two corners            same                177.6 ps      -0.9 ps
=====================================================  ==================  ============  ===========

The cause is the order: read before the wires, the SDC measured clock
arrivals without the routed parasitics and chose a register 12 ps later.
The extractions are not the cause: the ECO's SPEF and sign-off's differ
only in the names of the cells that the ECO swapped. With two corners
loaded the choice moves a little (-0.9 against -0.4 ps), on the safe side.

The path's data cells are three hold buffers that are already R, the
slowest flavour, so the hold step also gives the capture clock's cells, up
to and including the clock gate, a faster flavour, while setup keeps its
floor and the worst hold does not fall (commit ``0f0f5c5``; hold margin
3 ps, was 6). Applied to run 21's routed database (``make top-eco
top-final``, then ``signoff run --only slack,electrical``):

=================================  =====================  =====================
Figure                             run 21, ECO as it was  run 21, ECO of 0f0f5c5
=================================  =====================  =====================
ECO swaps                          42                     26 (3 on the capture
                                                          clock of the endpoint)
ECO's hold after its swaps         +6.4 ps                +3.1 ps
Sign-off hold at FF, both modes    -0.4 ps                +3.4 ps
Sign-off setup at SS               +6.2 ps                +6.2 ps
Sign-off slew at FF                7 pins, 322.7 ps       7 pins, 322.7 ps
=================================  =====================  =====================

The capture-clock swaps were ``clkbuf_1_1__f_...gen_value[0].clock`` and
``clkbuf_0_...gen_value[0].clock`` (BUFx12f L to SL) and the gate
``...gen_value[0].u_gate.u_icg`` (ICGx1 R to L).

Slew: one long net of 53 loads
------------------------------

All seven pins over 320 ps at FF are loads of one net, ``net3455``, a
BUFx10 SL (``place3456``, from placement's buffering) at (65, 45) um with
53 loads between x 44 and 62 um and y 42 and 72 um, in the cost tables'
crowded corner north of lane 0. Routed, it is 141.5 um long on M2 to M6
with 306 vias (the nets of 84 and 87 loads beside it are 88 um long); the
far end reads 322.7 ps at FF and 307.3 ps at SS in sign-off. On run 21's
global routes the repair step's own estimate (``estimate_parasitics
-global_routing``) at the worst pin, ``_25681_/A3``, was 217.8 ps, so
neither its 300 ps aim nor any aim near it splits the net, and the driver
has no faster flavour for the ECO. A lower aim was written for run 23 and
withdrawn before it ran, once this estimate was read. The row stays in
``signoff/pending`` with this cause; splitting the net before routing
(a fanout or wire-length limit on this net) is the open fix.

A route ECO on run 21's routed database was tried once as a scratch
script, not in the flow: a BUFx6f SL at the centroid of the 26 loads
farthest from the driver, the far loads moved to its output net, every
other cell locked around ``detailed_placement``, the net's wires
destroyed, incremental global route, fillers again, and ``detailed_route``.
Inserting the buffer with ``insert_buffer -load_pins`` crashed in one of two
attempts (signal 11 in ``makeNewInstName``); made with ``dbInst_create``
and ``dbNet_create`` it was placed at (47.6, 66.2) um. The detailed router
then took 8 min 40 s and 11.5 GB for the first 20% of its first pass on
four threads, and the trial was stopped there, so that the memory of the
two runs routing beside it (runs 22 and 23) was not put at risk. Its
outcome is not known.

IR: one M5 strap over each bank half
------------------------------------

Sign-off's supply analysis puts each ``fakeram_256x64`` half's 2.5 mW on
its supply pins nearest its centre. The halves' pins are horizontal M4
bars, 0.096 um wide and 0.768 um apart, across the whole 16.72 um half. The
block's M5 pairs are 10.8 um apart, so one pair crossed each half and its
single 0.12 um strap gathered the half's current from every bar. The
worst nodes were the halves' centres: u_bank_0.u_high at (141.1, 54.4) um,
0.6852 V, and u_bank_0.u_low at 0.6862 V.

The grid variants were judged on run 18's placed database (the one that
runs 19 to 21 took on), with the grid drawn again by ``pdngen`` and
sign-off's own supply-analysis script and powers from run 21's sign-off
(clock-tree and hold-buffer cells, absent there, draw nothing):

================================================  ========  ========
Grid over the bank halves                         VDD drop  VSS drop
================================================  ========  ========
block grid only (run 21's)                        2.11%     2.06%
three M5 pairs each, 5.4 um apart (adopted)       0.88%     0.86%
M5 pairs 2.7 um apart                             0.73%     0.86%
M5 pairs 2.7 um apart, M6 pairs every 4.26 um     0.65%     not run
================================================  ========  ========

The first row reproduces run 21's routed figures (2.12% and 2.07%). With
the adopted pairs the worst VDD node is still a half's centre
(u_bank_1.u_low, 0.6939 V); with M6 added it moves to lane 1. The last
variant's VSS was not measured: that trial ran before the trial script
added the supply-via stack of ``flow/common/supply_vias.tcl``, and VSS
failed its connectivity check (PSM-0069), as the flow's does before that
step. The adopted grid puts three
pairs of its own over each half, in place of the block's one, and meets
the block's M6 (``flow/linnet_txs/pdn.tcl``, commit ``b9b3f08``).

Hold buffers: the repair's count wraps
--------------------------------------

Run 22's tree step (``4_1_cts.log``) ends its hold repair with::

   final |       0 |      65 |            0 |    +2.9% | -63.501 | -2912.860 | u_regport.held_write_data[10]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 65 hold buffers.

while its table's buffer column had climbed to 742 and started again from
2, and the area column grew by 2.9%. Its database holds 6,267 instances
named ``hold<N>``. The figures of 65 hold buffers at the tree and 810 to
905 in all, which the run records of runs 16 to 21 and the README gave
from these summary lines, were wrong. ``scripts/hold_buffers.tcl`` counts
them in the database and follows each to the first register or macro pin
it feeds (it stops with an error, exit status 1, on a database that is
not there, as seen); on run 21's routed top:

=======================================  =======
Hold buffers feeding                     count
=======================================  =======
``core_clk`` registers' scan inputs      4,396
``core_clk`` registers' data inputs      626
``core_clk`` clock-gate enables          20
``cfg_clk`` registers' data inputs       936
``cfg_clk`` registers' scan inputs       125
macro pins                               546
output ports                             362
all                                      7,011
=======================================  =======

That is 7,011 of the top's 30,176 cells, against the plan's aim of well
under 2,000, which is not met. Most sit on scan-in paths between
``core_clk`` registers on different branches of the tree; the chains are
stitched by location after the tree, not by branch. The lane's routed
database (run 13) holds 441.

Runs 22 and 23: ``make signoff`` from clean checkouts
-----------------------------------------------------

Both runs are one ``make signoff`` each in a fresh clone, side by side on
seven cores each (``taskset``), every stage on its pinned thread count
(eight, the top's detailed routing seven): run 22 on commit ``0f0f5c5``
(the ECO of this record on run 21's flow), run 23 on commit ``b9b3f08``
(that and the banks' own M5 pairs, and the SDC read again on the global
routes). In a clone outside the project's workspace the sign-off's
``lock`` check has no locked copy to compare and reads N/A.

Run 22
~~~~~~

The lane is built again and signs off (SIGNOFF PASS, 27 checks, setup
+13.8 ps, hold +6.8 ps, the figures of run 13). The top repeats run 21's
flow on the same inputs, though not to the marker: global route ended at
setup +1.3 ps and hold +9.4 ps with 744 hold buffers (run 21: +1.3 and
+10.0 ps), and the detailed router's passes read 11,145, 2,403, 1,948,
276, 55, 28, 27, 27 and 0 markers (3 h 19 min beside run 23). The ECO read
setup +5.8 ps and hold -3.1 ps and left hold at +3.1 ps with 30 swaps.
Sign-off of the top::

   FAIL  electrical   13 of 14 items passed, 71 s
           fail pending/slew/*: nothing fails under the pending row linnet_txs:electrical:slew/*: remove the row
   OPEN  ir           0 of 2 items passed, 340 s
           fail drop/VDD: 2.1189 % (at most 2), 14.8 mV at u_bank_0.u_high (141.146, 54.384)
           fail drop/VSS: 2.0714 % (at most 2), 14.5 mV at u_bank_0.u_high (141.146, 54)
   SIGNOFF FAIL linnet_txs (not signed off): 27 passed; failed: electrical; open: ir

Setup +5.8 ps and hold +3.1 ps pass at every corner in both modes, and no
pin is over the slew limit: this routing left ``net3455``'s far end under
320 ps, so the pending slew row, written from run 21, had nothing to hold
and the electrical check fails on the row itself. IR is run 21's, as the
grid is. Of the project's checks, scan shift, flat timing, latency, the
RTL four-state check and the floorplan check on the placed and the routed
top pass; the netlist four-state check fails as listed. The whole
``make signoff`` took 4 h 22 min 36 s (15,756 s).

Run 23 (release 1.0)
~~~~~~~~~~~~~~~~~~~~

The lane signs off again (SIGNOFF PASS, 27 checks, run 13's figures). At
the top, the SDC read again on the global routes changed the repair there:
before it, setup -76.8 ps and hold -19.0 ps (run 22: -146.0 and -60.8 ps),
after it +3.9 and -0.7 ps; the tree step's repair had added 6,739 hold
buffers and global route 556 (``scripts/hold_buffers.tcl``: 7,295 on the
routed top, 4,378 of them on ``core_clk`` scan inputs). Global route ended
with no overflow (27.9% of the resources). The detailed router's passes
read 10,943, 2,579, 1,942, 452, 76, 8, 6, 6 and 0 markers (3 h 32 min
beside run 22); the last six sat on one gated clock net of the cost
tables at (57, 59.7) um. The ECO read setup +7.5 ps and hold -0.9 ps and
left hold at +3.1 ps with 38 swaps. Sign-off of the top::

   FAIL  electrical   13 of 14 items passed, 79 s
           fail pending/slew/*: nothing fails under the pending row linnet_txs:electrical:slew/*: remove the row
   FAIL  routing      4 of 6 items passed, 295 s
           fail rules/Lef58CutSpacingTable/V3: 1 in build/signoff/linnet_txs/routing/violations.txt: VSS and coef_data[20] at 154.151 75.303 um
           fail rules/Lef58EolKeepOut/M3: 3 in build/signoff/linnet_txs/routing/violations.txt: VSS and coef_data[20] at 154.156 75.303 um, ...
   PASS  ir           2 of 2 items passed, 431 s
   SIGNOFF FAIL linnet_txs (not signed off): 27 passed; failed: routing, electrical

=================================  ==================  ==================  ==================
Figure (sign-off of the top)       run 21              run 22              run 23
=================================  ==================  ==================  ==================
Setup at SS                        +6.2 ps             +5.8 ps             +7.5 ps
Hold at FF                         -0.4 ps             +3.1 ps             +2.8 ps
Pins over the slew limit           7 (322.7 ps, FF)    0                   0
Static drop, VDD / VSS             2.12% / 2.07%       2.12% / 2.07%       1.26% / 1.36%
Routing rules (LEF)                pass                pass                4 violations
Cell area                          4,157 um2           4,157 um2           4,179 um2
Power                              71.4 mW             71.4 mW             71.4 mW
Hold buffers (database count)      7,011               7,011               7,295
Verdict                            OPEN                FAIL                FAIL
``make signoff`` duration          not run whole       4 h 22 min 36 s     4 h 39 min 19 s
=================================  ==================  ==================  ==================

``runs/signoff.csv`` holds run 23's figures, written by a second sign-off
run of the top with ``--record`` on run 23's databases (the same verdict:
routing and electrical fail; the record check is not applicable in a run
that writes the record).

The routing violations are the supply-via stack of
``flow/common/supply_vias.tcl`` (VSS rail at y 75.33 um, x 154.116 um,
between the north bank pairs), which the ECO stage adds after detailed
routing, against the wire of ``coef_data[20]``, which this run's router
had drawn beside that spot without knowing of the stack; in runs 21 and
22 nothing ran there. The fix at its cause is to add the stack with the
grid (the flow's ``POST_PDN_TCL`` hook), so that placement and routing see
it; that is not yet run. The slew row had nothing to hold: in runs 22 and
23 no pin is over 320 ps (``net3455`` routed differently), and it leaves
``signoff/pending`` after this release. IR passes with the banks' own M5
pairs: 1.26% on VDD (worst at a clock buffer at (161.7, 65.3) um) and
1.36% on VSS (at (140.4, 32.1) um); the grid trial on the placed database
had read 0.88% and 0.86% without the tree's and the hold buffers' power. The project's checks
pass as in run 22 but for the netlist four-state check (listed).

Run 24 (release 1.1): the supply-via stack at its cause
-------------------------------------------------------

Before run 24 the cause of run 23's routing violations was traced one step
further. The grid generator's log of the floorplan (``2_4_floorplan_pdn``)
reads::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (154.1160 um, 75.3290 um) for VSS

and four more at y 0.271 um on the south edge. The VSS strap of the M5
pair at x 154.056 to 154.176 um ends at y 75.352 um, and the M5 pins of
``coef_data[19]`` (x 154.032 to 154.056 um) and ``coef_data[20]`` (x
154.224 to 154.248 um) start at y 75.408 um beside it: the generator drops
a stack that comes too near a pin. The decision pins on the south edge do
the same to four stacks there, on rails that other stacks join. Commit
``529dbe1`` keeps every M5 edge pin of the top 0.2 um clear of the
columns of the block grid's M5 pairs (``place_pins_along`` takes a list
of spans to avoid, ``flow/linnet_txs/floorplan.tcl`` derives them from
the grid's offset and pitch). On a floorplan with it, the generator
reported no PDN-0195, the 66 north pins spread from 150.576 to 162.432 um
as before, and ``flow/common/supply_vias.tcl`` added no stack; the
``POST_PDN_TCL`` route named above was not needed.

Run 24 is one ``make signoff`` from a clean checkout of ``529dbe1`` on
eight cores (``taskset -c 0-7``; every stage on eight threads, the top's
detailed routing on seven), 13,290 s (3 h 41 min 30 s). The lane signs
off again (SIGNOFF PASS, 27 checks). At the top, global route ended with
no overflow (27.79% of the resources, 292,549 um) at setup +10.5 ps and
hold +5.4 ps after its repair; the detailed router's passes read 11,255,
2,370, 1,934, 223, 42, 11, 4, 4 and 0 markers (2 h 49 min); the ECO
stage read setup +6.0 ps and hold -6.0 ps and left hold at +2.2 ps with
78 swaps, and added no supply-via stack. Sign-off of the top::

   FAIL  electrical   7 of 13 items passed, 60 s
           fail slew/func/FF: 19 pins over; worst _25881_/B2 0.3444 ns (at most 0.32), _25147_/A 0.3443 ns (at most 0.32)
   PASS  routing      5 of 5 items passed, 176 s
   FAIL  ir           1 of 2 items passed, 318 s
           fail drop/VDD: 2.8247 % (at most 2), 19.8 mV at clkbuf_3_7_0_core_clk_regs (161.838, 38.88)
   SIGNOFF FAIL linnet_txs (not signed off): 27 passed; failed: ir, electrical

(slew fails in both modes at SS, TT and FF: 12 pins at SS and TT, 19 at
FF.) Routing passes: the four violations of run 23 are gone with their
cause. Setup is +6.0 ps at SS and hold +3.0 ps at FF; VSS drops 1.89%.
The project's checks pass as in runs 22 and 23 but for the netlist
four-state check (listed).

Slew: one net of 66 loads again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst pins are loads of one net, ``net3485``: a ``BUFx10``
(``place3486``, from placement's buffering, fed by an ``OR4x1``) at
(72.1, 43.7) um, at one corner of its 66 loads, which spread over x 43.0
to 72.1 um and y 41.6 to 66.7 um in the open rows north of lane 0. It is
run 21's case (``net3455``, a ``BUFx10`` at (65, 45) um with 53 loads) in
another routing: the global-route repair reads such a net well under the
limit (217.8 ps for run 21's), the routed net comes out over it, and the
ECO stage has already given the buffer its fastest flavour (L to SL).
The routed top has 231 signal nets of 30 loads or more, 40 of them with
57 to 89, each of these 40 driven by a buffer; only this one fails. Not fixed: the fix needs the net split before
routing (a fanout or slew margin for such nets at placement or global
route), judged at global route against the routed slew.

IR: the channel between the bank pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst VDD node is a ``BUFx12f`` clock buffer at (161.8, 38.9) um, in
the 14 um channel between the two bank pairs (x 149.5 to 163.5 um). Its
rows get supply only from the block grid's one M5 pair at x 154.1 um,
7.7 um west, over the 0.018 um M2 followpins; the banks' own M5 pairs
stay over the banks and do not reach the rails. Run 23's worst VDD node
was in the same channel (a clock buffer at (161.7, 65.3) um, 1.26%); in
run 24 a larger load sits there. Grid variants were judged on run 24's
tree database (``4_cts.odb``), the grid drawn again by ``pdngen`` with the
signal wires taken off, and sign-off's own supply-analysis script with run
24's sign-off powers (the few hold buffers that global route added are
absent):

==============================================  ========  ========
Grid                                            VDD drop  VSS drop
==============================================  ========  ========
run 24's grid (M5 pairs every 10.8 um)          3.13%     2.11%
block grid's M5 pairs every 5.4 um              1.00%     1.39%
==============================================  ========  ========

The first row reads 0.3 and 0.2 points above sign-off's 2.82% and 1.89%
on the routed top, from which the tree database differs in the hold
buffers of global route and the cells that they moved. The second puts a pair 5.4 um from every row of the channel. It is not in the
flow yet: it doubles the M2-to-M5 stacks, which take M3 and M4 tracks,
and it moves the columns that the edge pins avoid; it is to be judged at
global route first.

Runs 28 and 29: the fixes together, at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more trial switches, off by default, carry the fixes named above:
``TXS_M5_PITCH`` sets the block grid's M5 pair pitch
(``flow/linnet_txs/pdn.tcl``), and the top's edge pins avoid the columns
at that pitch (``flow/linnet_txs/floorplan.tcl``); ``TXS_MAX_FANOUT`` puts
a ``set_max_fanout`` on the design in the flow's SDC only
(``constraints/linnet_txs_flow.sdc``; sign-off reads the func and shift
files), so that the repairs at placement and after split every net of
more loads. Runs 28 and 29 are top-only builds from synthesis of the
current sources on the routed lane's views, each in a folder of its own
on seven threads, taken to global route with ``TXS_M5_PITCH=5.4``,
``TXS_SCAN_RESTITCH=1`` and ``TXS_HOLD_DELAY_CELLS=1``, and run 29 also
with ``TXS_MAX_FANOUT=40``:

===========================================  ==========  ==========  ==========
Figure at global route                       run 24      run 28      run 29
===========================================  ==========  ==========  ==========
PDN-0195 (stacks dropped by the generator)   none        none        none
Overflow                                     0           0           0
Usage of the routing resources               27.79%      27.25%      27.45%
Wire length                                  292,549 um  283,196 um  286,116 um
Setup / hold after the repair                +10.5 /     +9.9 /      +8.1 /
                                             +5.4 ps     +10.0 ps    +10.0 ps
Hold buffers                                 7,578       1,532       1,481
Standard-cell area (no taps or fillers)      4,182 um2   3,810 um2   3,797 um2
Signal nets over 40 loads                    not read    158         0
Largest signal fanout                        89, routed  81          40
===========================================  ==========  ==========  ==========

Run 24's fanout figures are read on its routed database, the others on
the global-route databases. The grid's effect on the drop was judged on
run 24's tree database above (1.00% and 1.39%); runs 28 and 29 have no
sign-off powers of their own, since sign-off maps power by instance name.
Run 29's detailed routing (seven threads) was started beside the last
checks and stopped in its third pass: its first two passes read 12,732
and 3,278 markers, against run 24's 11,255 and 2,370 and run 27's 11,732
and 2,773. Whether it converges, and whether the fanout cap keeps the
routed slew under 320 ps, is known only after a routed run; none of the
four switches is in a signed-off run yet.


Run 30: the closure settings in one make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``dd08f80`` turns on the four settings of runs 25 to 29 by default
(``flow/linnet_txs/config.mk``): chains stitched again by leaf after the
tree, the R delay cells for the tree step's hold repair, the block grid's
M5 pairs every 5.4 um with the edge pins off their columns, and a fanout
limit of 40 in the flow's SDC. Run 30 is one ``make signoff`` from a clean
checkout of it on eight cores (``taskset -c 0-7``, every stage on eight
threads, the top's detailed routing on seven). The lane is built as in
run 24, since its configuration keeps the tree-step settings off. The
top repeats run 29 exactly up to global route: no overflow, 286,116 um,
setup +8.1 ps and hold +10.0 ps, and 1,481 hold buffers (1,423 from the
tree step, 58 from global route), against run 24's 7,578.

Detailed routing converges more slowly than run 24's, and stopped at the
flow's limit of ten passes with six markers left:

=====  ========  ========
Pass   run 24    run 30
=====  ========  ========
0      11,255    12,732
1      2,370     3,278
2      1,934     2,770
3      223       755
4      42        427
5      11        217
6      4         156
7      4         79
8      0         44
9                37
10               6
=====  ========  ========

The first pass shows where the difference lies: M3 metal spacing 979
markers against 655, M4 521 against 406 and M5 shorts 148 against 87,
the layers that the doubled M2-to-M5 via stacks of the denser grid cross
on every row. Detailed routing took 3 h 35 min against run 24's
2 h 49 min, and the whole run 4 h 32 min 7 s.

All six markers lie in one spot north of lane 0 (x 51.4 to 52.8 um, y 52.6
to 62.5 um), among the cost tables' gated clock leaves, the router's
slowest place since run 19. The ECO stage met setup +15.6 ps and hold
+3.5 ps with 25 swaps. Sign-off of the top::

   FAIL  lvs          6 of 7 items passed, 167 s
           fail shorts: 2 shorts: _12508_ to clknet_1_0__leaf_u_decision.u_costs.gen_skip_size[1].gen_ctx[6].gen_value[1].clock, _02225_ to _02993_
   FAIL  routing      3 of 9 items passed, 216 s
           fail rules/Short/M2: 1 in build/signoff/linnet_txs/routing/violations.txt: _02225_ and _02993_ at 51.381 62.451 um
           fail rules/Short/M4: 1 in build/signoff/linnet_txs/routing/violations.txt: _12508_ and clknet_1_0__leaf_u_decision.u_costs.gen_skip_size[1].gen_ctx[6].gen_value[1].clock at 52.683 52.572 um
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 3797, recorded as 4182.4 (within 83.6)
           fail wire_length_um: 2.364e+05, recorded as 2.428e+05 (within 4.86e+03)
   SIGNOFF FAIL linnet_txs (not signed off): 26 passed; failed: routing, lvs, record

Both of run 24's misses are gone with their causes. ``ir`` passes at
0.88% on VDD (worst at bank half ``u_bank_1.u_low``) and 0.99% on VSS,
and ``electrical`` passes with no pin over 320 ps (worst 306.8 ps at SS,
``scan_out_buffer_0/A``). ``record`` fails because the settings moved the
figures that ``runs/signoff.csv`` held from run 24 (cell area 9% lower),
and a second sign-off of run 30's top with ``--record`` wrote them. The
lane signs off (SIGNOFF PASS, 27 checks). Flat timing passes (worst
setup +11.0 ps at SS, hold +3.5 ps at FF). Two project checks fail. The
netlist four-state check reads 668 errors (``scan_out``), and its fixes
came after ``dd08f80`` (``runs/xprop_netlist.rst``). The floorplan check on
the routed top reads "every scan flop takes scan_en on SE, through
buffers only (5176 do not)": it followed the enable through ``BUF`` cells
only, and the tree's hold repair, which may now use delay cells, had put
``hold5382``, an ``HB4xp67``, on the enable's trunk after its port buffer.
The check now passes delay cells too. On run 30's routed top it then
passes, and on a copy with one SE pin moved to ``scan_in[0]`` it fails
(``runs/checks.rst``).

===========================================  ==============  ==============
Figure (sign-off unless named)               run 24          run 30
===========================================  ==============  ==============
Setup at SS / hold at FF                     +6.0 / +3.0 ps  +15.6 / +3.5 ps
IR drop, VDD / VSS                           2.82 / 1.89%    0.88 / 0.99%
Pins over the 320 ps slew limit (FF)         19              0
Hold buffers (``scripts/hold_buffers.tcl``)  7,578           1,481
Cell area                                    4,182 um2       3,797 um2
Wire length                                  242,802 um      236,400 um
Power (TT, sign-off's workload)              71.4 mW         71.3 mW
Detailed-route markers left                  0 (9 passes)    6 (10 passes)
Checks failed                                ir, electrical  routing, lvs,
                                                             record
``make signoff`` from a clean checkout       3 h 41 min      4 h 32 min 7 s
===========================================  ==============  ==============

Commit ``e408fe7`` lets the top's detailed routing run twenty passes. The
last passes took 7 to 12 minutes each, so a few more passes fit within
the five hours, if narrowly. A ``detailed_route`` started again on run
30's routed database (``5_2_route.odb``, six threads) began with track
assignment and a whole first pass, that is a new route of the block, and
was stopped after five minutes. Mending the six markers on the routed
database needs an ECO route of the touched nets instead (their wires
destroyed, an incremental global route, then detailed routing), which is
not written.


One pair in the channel
~~~~~~~~~~~~~~~~~~~~~~~

Run 24's worst drop needed a pair near the channel between the bank
pairs, not a denser grid everywhere. On run 24's tree database, with the
same method as above (grid drawn again by ``pdngen``, sign-off's supply
script, run 24's powers), the grid of run 24 with one more M5 pair at
x 159.5 um, in the middle of the channel, reads:

==============================================  ========  ========
Grid                                            VDD drop  VSS drop
==============================================  ========  ========
run 24's grid (M5 pairs every 10.8 um)          3.13%     2.11%
M5 pairs every 5.4 um (run 30's grid)           1.00%     1.39%
run 24's grid and one pair at x 159.5 um        1.00%     1.62%
==============================================  ========  ========

That pair adds a single column of via stacks, where the denser grid adds
one between every two pairs of run 24's, so it should keep run 24's
detailed-route convergence. The north edge pins, which stand over the
channel, would have to keep clear of its column. It is not in the flow.


Run 34: make signoff of the current flow, stopped in detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 34 is one ``make signoff`` from a clean checkout of ``43f5a0e`` (the
four-state fixes, twenty detailed-route passes, the grid of M5 pairs every
5.4 um) on eight cores (``taskset -c 0-7``), started 2026-12-26 05:00 UTC.
Its lane is run 33's: the routed netlist and DEF are the same files
(run 33 signed that lane off with ``--record``). Its top repeats run 33 to
global route: no overflow, 287,224 um, setup +8.8 ps and hold +10.0 ps
after repair. Detailed routing then converged more slowly than run 30's:

=====  ========  ============  ===============
Pass   run 30    run 34        run 34, minutes
=====  ========  ============  ===============
0      12,732    12,171        18.4
1      3,278     3,253         32.4
2      2,770     2,692         26.6
3      755       663           27.9
4      427       418           25.0
5      217       246           21.4
6      156       190           19.2
7      79        155           14.7
8      44        93            24.8
9      37        (stopped)     23.7, at 30%
10     6
=====  ========  ============  ===============

Pass 9 had reached 30% in 23.7 minutes, 4 h 31 min into the run, when
the run was stopped: at that pace twenty passes and the sign-off after
them would have run past the five-hour target. There is no sign-off
of run 34's top. The grid of pairs every 5.4 um is left for the channel
pair (run 36).


Run 35: repair of the last markers on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/route_repair.tcl`` (``make top-route-repair``) reads the
router's marker report, destroys the wires of every net that a marker
names and runs ``detailed_route`` again on the routed database, with the
same pass limit. Run 35 is that step on run 30's ``5_2_route.odb`` and its
six markers, seven threads on seven cores:

- A first try also freed every net with a pin on a cell within 1.5 um of
  a marker: 298 nets, many of them the cost tables' gated clock leaves.
  The router stopped 40% into its first pass with
  ``[ERROR DRT-1231] Pin u_decision.u_costs.gen_skip_size\[2\].gen_ctx\[9\].gen_value\[0\].value_q\[9\]$_DFF_P_/D does not have access point``,
  a net it had not been asked to change. Started again in the same
  session, it carried the stopped pass's markers and ended its first pass
  at 6,333; it was stopped. The step now frees only the named nets (a
  margin of 0), and a round that meets DRT-1231 writes the pin to a file
  and fails, so that the next round starts in a new session from the
  router's own database.
- Round 1 (the six markers' nets and the D pin's net, 7 nets): the first
  pass went over the whole block again (20 minutes, about as much
  processor time as the first pass of the original route) and left 701
  markers; 1,899 s in, the second pass stopped on DRT-1231 at
  ``...gen_ctx\[5\].gen_value\[1\].value_q\[1\]$_DFF_P_/SE``.
- Round 2 (8 nets): 745 markers after the first pass and 611 after the
  second, about 20 minutes each. It was stopped in its third pass.

Round 2's first two passes took 2 h 14 min and 2 h 08 min of processor
time (19.5 and 18.7 minutes), against 2 h 03 min and 3 h 38 min for the
first two passes of run 30's own route: the router works over the whole
block again, however few nets are bare, and the six markers became
hundreds that take passes of about 20 minutes each to clear. Whether it
keeps the other nets' wires as they were was not read. The step stays out of ``make signoff``; the target
remains for a block where it pays. Markers left at the pass limit are
mended by routing to convergence (twenty passes, ``e408fe7``) or at their
cause, the grid's via stacks (run 36).


Run 36: the channel pair in place of the denser grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 36 builds the top of commit ``c3ef02b`` in a clean clone with
``TXS_M5_PITCH=10.8 TXS_M5_EXTRA=159.3`` on make's command line, the grid
that commit ``4b7eb80`` makes the default: M5 pairs every 10.8 um as in
run 24, and one more pair at 159.3 um from the core's west edge, in the
middle of the channel between the bank pairs. The north pins keep off
its column. Seven threads on seven cores (``taskset -c 8-14``), beside run
34; the lane is run 34's, its routed files copied in.

To global route the top took 927 s: no overflow, 286,802 um, setup
+10.3 ps and hold +10.0 ps after repair (run 34: 287,224 um, +8.8 and
+10.0 ps). The floorplan check passes on its placed database (all items,
among them 296 signal pins on their edge and layer and 54.3% of the core).

Its detailed routing follows run 24's more closely than run 34's:

=====  ========  ========  ========  ===============
Pass   run 24    run 34    run 36    run 36, minutes
=====  ========  ========  ========  ===============
0      11,255    12,171    11,595    17.0
1      2,370     3,253     2,555     29.2
2      1,934     2,692     2,114     24.4
3      223       663       387       28.7
4      42        418       121       21.1
5      11        246       104       15.9
6      4         190       47        15.7
7      4         155
8      0         93
=====  ========  ========  ========  ===============

Run 36 was stopped at the start of its eighth pass, with 47 markers; it
has no sign-off. It is well ahead of run 34
but behind run 24. Its report after the fifth pass
(``5_route_drc.rpt-5.rpt``, 104 markers) puts every marker between x 40
and 80 um and y 40 and 80 um, 68 of them in the 20 um square at x 40 to
60 and y 40 to 60: north of lane 0, among the cost tables' gated clock
branches, the spot of run 30's six markers. (An earlier version of this
record gave 18 ``BUFx12f`` there; counted by name and place on run 36's
tree database, that 20 um square holds 127 ``BUFx12f``, 115 of them the
tree builder's under the cost tables' clock gates, which have 441
``BUFx12f`` and 147 dummy loads in all; see run 38.) By type: 33 end-of-line keep-out, 30 metal
spacing, 14 shorts, 10 cut spacing; by layer: M4 33, M2 24, M3 23, M5 9.
The grid was the cause of the slower convergence everywhere else; that
spot is a cause of its own, and spreading those buffers is the next fix
to judge at the first passes.

Drop. The sign-off's supply script, as it was written for run 24's
sign-off (the same grid solver, sources and layer resistances, and run
24's power by instance name), run on run 36's tree database reads 0.88%
on VDD and 0.86% on VSS, the worst at lane 2's VSS pin. The lanes and the
banks take 66.4 of the script's 71.4 mW by name; of the top's own cells,
15,468 of run 36's 24,464 instances match a name of run 24's, so part of
the top's remaining 5 mW is left out. The earlier trial on run 24's own
tree database, with the channel pair drawn there again by ``pdngen``,
read 1.00% and 1.62%. Both are estimates under the 2% limit; the
sign-off's ``ir`` on a routed top decides.

Run 37: make signoff of the grid with the channel pair, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 37 is one ``make signoff`` from a clean checkout of ``955d0d9`` on
eight cores (``taskset -c 0-7``). Its top repeated run 36 up to the tree
step (register clock arrival 387.0 ps over 5,088 pins, 361.1 to 413.9 ps,
as in run 36), and it was stopped there after 23 minutes for the trial of
run 38. It decided nothing beyond showing that run 36's top, built on
seven threads, is what the commit builds on eight.

Run 38: clock gates driving their registers directly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted by name and place on run 36's tree database, the tree builder had
put a root ``BUFx12f``, two leaf ``BUFx12f`` and a dummy load under each
of the cost tables' 147 clock gates of 13 registers (588 cells), 115 of
the ``BUFx12f`` in the 20 um square of run 36's markers. Commit
``cbafa4a`` removes them (``TXS_GATE_DIRECT_SINKS``,
``flow/linnet_txs/cts_balance.tcl``): a gate whose branch ends in 16
registers or fewer drives them itself, as ``TXS_GATE_DIRECT_MASTER``. The
gate size was read on run 36's tree database (placement parasitics, SS),
the builder's cells removed and the 78 skip-table gates swapped in turn:

=====================  =====================  ==================
Gate driving 13        Median arrival of the  Worst slew at a
registers              skip tables (ps)       gate's output (ps)
=====================  =====================  ==================
the builder's tree     377.2                  50
ICGx1_R (synthesized)  453.3                  372
ICGx2_L                366.0                  154
ICGx3_L                349.7                  105
ICGx4_L                342.4                  81
=====================  =====================  ==================

The free registers' median was 369.4 ps. ``ICGx3_L`` became the default.
A first attempt without the swap (ICGx1) took the 95th percentile of the
register arrivals from 406.7 to 468.6 ps and the leaf balance to 974
delay buffers; it was stopped in the tree step.

Run 38 builds the tree step, global route and detailed routing of
``cbafa4a`` on run 36's placement (its ``3_place.odb`` copied in, the
lane of run 34, seven threads, ``taskset -c 8-14``), so that it differs
from run 36 in the tree step only:

=================================================  ============  ============  ============
Figure                                             run 24        run 36        run 38
=================================================  ============  ============  ============
Builder's cells under the cost tables' gates       n/a           588           0
Leaf balance delay buffers                         n/a           4             130
Hold buffers after the tree step (by name)         7,103         1,406         1,301
Cells in x 40-80, y 40-75 um (no taps)             5,576         4,486         4,121
Their area, share of the window                    71.7%         66.0%         61.8%
Global route: overflow, wire length                0, 292,549    0, 286,802    0, 279,157
Setup / hold after the global-route repair (ps)    +10.5/+5.4    +10.3/+10.0   +7.0/+10.1
Cell area (no taps or fillers)                     4,182 um2     3,790 um2     3,688 um2
Detailed routing, pass 0                           11,255        11,595        15,117
Pass 1                                             2,370         2,555         4,171
Pass 2                                             1,934         2,114         3,797
=================================================  ============  ============  ============

Its passes took 19.5, 32.8 and 24.1 minutes; it was stopped at the start
of its fourth. Pass 0's increase is in metal spacing on M2 (1,014 against
run 36's 235) and M3 (1,433 against 707) and in shorts on M3 (603
against 214); the router writes no marker report before its fifth pass,
so where they lie was not read. Two readings of the tree step: the leaf
balance took the 13-register nets, now driven by a gate, for free leaves
and put 130 ``BUFx12f`` back, 121 of them north of lane 0, each at its
gate; and run 24, which routed to no markers, was denser in that window
than runs 36 and 38. Cell density there is therefore not the cause of
runs 30 and 36's spot, and the change is off by default (``92c5348``).
Run 39, a ``make signoff`` of ``cbafa4a``, repeated run 38's figures to
global route and was stopped in its first routing pass.

What differs between run 24 and runs 30 and 36 in that window: the
``HB4xp67`` delay cells of the tree step's hold repair (run 36: 1,404,
117 of them in the window; run 24: none), and the chains stitched again
by leaf after the tree, which lengthen the scan wire north of lane 0
(x 36 to 100 um) from 16,901 um after placement to 22,380 um after the
tree in run 36 (half-perimeter of the nets into scan inputs). Run 27,
with both and neither the fanout limit nor the channel pair, read 11,732,
2,773 and 2,335 markers in its first passes against run 24's 11,255,
2,370 and 1,934. Which of the two makes the spot was not separated.

Run 40: make signoff with run 24's hold buffering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``92c5348`` turns the restitch and the tree step's delay cells
off, as in run 24, and keeps the grid with the channel pair (for the
drop) and the fanout limit of 40 (for run 24's slew miss). Run 40 is one
``make signoff`` from a clean checkout of it on eight cores (``taskset -c
0-7``), started at 12:04 UTC. Its top's tree database holds 6,785 hold
buffers (run 24's: 7,103) and global route added 367 more; global route
has no overflow, 302,354 um of wire, 28.52% of the resources, and setup
-2.8 ps and hold +9.0 ps after its repair; cell area 4,172 um2.

Detailed routing reached no marker after eight passes, in 2 h 2 min on
seven threads:

=====  ========  ========  ========  ========  ===============
Pass   run 24    run 36    run 40    run 41    run 40, minutes
=====  ========  ========  ========  ========  ===============
0      11,255    11,595    11,332    11,281    17.5
1      2,370     2,555     2,476     2,852     29.0
2      1,934     2,114     1,818     2,220     21.9
3      223       387       165       419       17.8
4      42        121       97                  13.5
5      11        104       23                  15.7
6      4         47        14                  3.8
7      4                   0                   0.8
8      0
=====  ========  ========  ========  ========  ===============

Run 40's report after pass 5 (``5_route_drc.rpt-5.rpt``) puts its 23
markers in x 40 to 80 and y 40 to 60 um, the spot of runs 30 and 36;
passes 6 and 7 cleared them. The ECO stage (``5_4_eco.rpt``) found setup -16.5 ps and hold +2.2
ps on the routed top and kept 36 flavour swaps (15 for setup, 4 for hold,
17 for slew at lane pins), for setup +2.3 ps and hold +3.1 ps.

Sign-off (``signoff run signoff/linnet_txs.toml`` in ``make signoff``):
``SIGNOFF PASS txs_lane`` (27 passed) and for the top:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        42 of 42 items passed, 67 s
   PASS  routing      5 of 5 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  ir           2 of 2 items passed, 292 s
   PASS  drc          3 of 3 items passed, 548 s
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 4172.4, recorded as 3797 (within 75.9)
           fail wire_length_um: 2.4694e+05, recorded as 2.364e+05 (within 4.73e+03)
   SIGNOFF FAIL linnet_txs (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check but ``record`` passes: setup +2.3 ps at SS
(``u_bridge_core.access_address[1]`` to ``u_regfile.cost_value_q[7]``),
hold +3.1 ps, no pin over the slew limit (worst ``_20694_/Y`` at 300.5 ps
at SS), IR drop 0.90% on VDD at ``clkbuf_regs_0_core_clk`` (102.5, 37.3)
and 0.88% on VSS, power 71.36 mW on the workload. ``record`` compares with
run 30's figures, which ``runs/signoff.csv`` held: the hold buffering of
run 24 takes the cell area 9.9% and the routed wire 4.5% above them.

Run 41: the restitch alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 41 separates the two hold settings that runs 27, 30, 34 and 36 had
together. It builds the tree step, global route and detailed routing of
``92c5348`` with ``TXS_SCAN_RESTITCH=1`` on run 40's placement (its
``3_place.odb`` and lane copied in; eight threads a stage, seven in
detailed routing, ``taskset -c 8-14``), beside run 40, so that it differs
from run 40 in the restitch only. Its tree database holds 3,268 hold
buffers and global route added 111; global route has no overflow, 300,564
um, setup +8.0 ps and hold +10.0 ps after its repair; cell area 3,894
um2. Its passes read 11,281, 2,852, 2,220 and 419 markers (run 40's
column above) in 17.2, 29.4, 24.7 and 28.3 minutes; it was stopped in
its fifth pass once run 40 had routed. From the third pass on it follows
run 36 (both settings) more closely than run 40 (neither), so the
restitch alone slows the router as much as both did; whether the delay
cells alone do was not run.

Run 42: the ECO with 10 ps of setup margin, to sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 40's flat timing check (``scripts/check_flat_timing.sh``, the lanes'
own netlist and wires in place of their timing view) failed at SS:

.. code-block:: text

   worst setup, across a lane boundary:
          -4.1 ps  gen_lane[1].u_lane/res_eob[3]$_DFFE_PP_/QN -> u_decision.eob_cost_in_q[0]$_DFF_P_/D
          -3.6 ps  gen_lane[1].u_lane/res_eob[3]$_DFFE_PP_/QN -> u_decision.eob_cost_in_q[6]$_DFF_P_/D
   func  slow  setup WNS    -4.12 TNS     -10.34 (4)  ...  FAIL (negative setup slack)

The sign-off, on the lanes' timing view, read the whole top at +2.3 ps,
the ECO's margin of 2 ps having stopped there. Commit ``d9dde75`` keeps 10
ps of setup margin in the ECO, records run 40's figures (the ``--record``
sign-off above) and empties ``signoff/pending`` (the netlist four-state
check passes on run 40's routed netlists). Run 42 runs ``make top-eco
top-final handoff`` and ``scripts/signoff.sh`` again in run 40's folder
with that commit's Makefile, records and pending list (``taskset -c
0-13``), 32 min 37 s. The ECO (``5_4_eco.rpt``) read setup -16.5 ps and
hold +2.2 ps and kept 56 swaps, for setup +10.1 ps and hold +3.1 ps.

.. code-block:: text

   signoff: txs_lane passed in 278 s: SIGNOFF PASS txs_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff: linnet_txs passed in 606 s: SIGNOFF PASS linnet_txs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: flat_timing passed in 288 s: flat timing: PASS
   signoff: 10 passed, 0 failed

=======================================  ==================  ==================
Figure                                   run 40              run 42
=======================================  ==================  ==================
ECO swaps kept                           36                  56
Sign-off setup at SS / hold at FF        +2.3 / +3.1 ps      +10.1 / +3.1 ps
Flat timing setup at SS                  -4.1 ps (FAIL)      +2.7 ps
IR drop VDD / VSS                        0.90% / 0.88%       0.90% / 0.88%
Worst slew (SS)                          300.5 ps            300.5 ps
Power on the workload                    71.36 mW            71.36 mW
Hold buffers on the routed top           7,152               7,152
Top sign-off                             FAIL (``record``)   PASS
Project checks                           8 of 10             10 of 10
=======================================  ==================  ==================

The sign-off's worst setup path after the ECO is lane 1's ``res_eob[3]``
to ``u_decision.base_eob_in_q[2]`` (+10.1 ps), the flat check's +2.7 ps:
the lanes' view reads such paths about 7 ps better than the lanes' own
netlist. Run 42 is not one ``make signoff`` from a clean checkout; the
stages before the ECO are run 40's.
