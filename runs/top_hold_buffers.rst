Top: hold buffers, chains stitched by leaf or by gate, and delay cells (runs 25 to 27 and 44 to 46)
===================================================================================================

The plan aims at well under 2,000 hold buffers at the top. Run 23 (release
1.0) held 7,295, 4,378 of them on ``core_clk`` scan inputs
(``runs/top_last_misses.rst``). Runs 25 to 27 are trials of two causes.
The first column below is a top-only build of commit ``529dbe1`` from its
floorplan, on the routed lane's views, in a folder of its own beside run
24 (the release run of that commit); its global route read the same
usage (27.79%), wire length and slacks as run 24's, and it was stopped in
detailed routing once run 24 had passed it. Runs 25 to 27 take its placed
database through the tree step and global route on the flow of commit
``aed0db0`` with its trial switches on, seven threads a stage (the tree
step of run 27 three). The hold buffers are counted
in each database by ``scripts/hold_buffers.tcl``; the scan wire is the
sum of the Manhattan distances between each scan input's flop and the
register or latch that drives it (cell origins, through buffers), read
by a scratch script on the tree step's database.

Cause 1: chains stitched by location, before the tree
-----------------------------------------------------

``flow/common/scan_stitch.tcl`` stitches the chains after global placement
by location, in 10.8 um columns. The tree of ``529dbe1`` has 572 leaf nets over the
top's 5,176 scan flops (4 to 27 flops a leaf, 7 in the middle), and only
1,040 of the 5,168 flop-to-flop scan connections join flops on the same
leaf (``529dbe1`` column). Every other connection crosses from one leaf to another, and the
repair buffered 4,018 scan inputs at the tree step.

``flow/common/scan_restitch.tcl`` (``TXS_SCAN_RESTITCH=1``, sourced by
``flow/common/cts_post.tcl`` after the macros are hung on the tree and
before the repair) takes the chains apart and stitches them again with
the same rules (``cfg_clk`` flops first with one lockup latch into
``core_clk``, a synchronizer's first flop before its second, the same
eight chains of 647 flops, the six lane segments), but each clock's flops
go leaf by leaf. Run 25 put the leaves in 10.8 um columns by their flops'
centroid and each leaf's flops the same way; its scan wire doubled and
global route overflowed. Run 26 takes the leaves in a nearest-neighbour
tour of their centroids from the south-west corner, and each leaf's flops
in a tour that starts at the flop nearest the last one.

Cause 2: 120 ps of hold uncertainty met with BUFx2
--------------------------------------------------

After run 26 the largest class is ``cfg_clk`` register data inputs (979).
The specification gives ``cfg_clk`` an uncertainty of 120 ps, and
the sign-off limits hold it for hold as well as setup, so every ``cfg_clk``
path needs 120 ps more than its clock skew. On run 26's tree the report
of one such path, from ``cfg_we`` to ``u_regport.held_write``, reads
eleven ``BUFx2_ASAP7_75t_R`` at 11 to 14 ps each in front of the flop,
with 120.0 ps of clock uncertainty in the required time. The port budgets
(363 buffers) and the memories' 50 ps of hold (about 550) are met the same
way. The flow's don't-use list bars every ``xp`` cell of the kit, and with
them the delay cells ``HB1xp67`` to ``HB4xp67``. Run 27
(``TXS_HOLD_DELAY_CELLS=1`` as well) frees the R flavour's delay cells for
the tree step's repair only (``unset_dont_use`` in
``flow/common/cts_post.tcl``); the repair on the global routes keeps the
stock list.

Figures
-------

===========================================  ==========  ==========  ==========  ==========
Figure                                       529dbe1     run 25      run 26      run 27
===========================================  ==========  ==========  ==========  ==========
Chains                                       location    leaves,     leaves,     leaves,
                                                         columns     tours       tours
Delay cells in the tree step's repair        no          no          no          yes
Scan connections on one leaf                 1,040       4,597       4,598       4,598
Scan wire                                    15,368 um   30,391 um   21,290 um   21,290 um
Hold buffers after the tree step             7,103       3,321       3,512       1,480
- ``core_clk`` scan inputs                   4,018       325         477         349
- ``core_clk`` data inputs                   990         939         966         466
- ``cfg_clk`` data inputs                    991         978         979         286
- ``cfg_clk`` scan inputs                    134         133         133         128
- memory pins                                521         546         547         214
- output ports                               363         363         363         32
Global route overflow                        0           21          0           0
Global route wire length                     292,549 um  311,196 um  293,851 um  285,333 um
Setup / hold after the global-route repair   +10.5 /     +1.3 /      +12.5 /     +12.1 /
                                             +5.4 ps     +10.0 ps    +7.8 ps     +10.0 ps
Hold buffers after global route              7,578       not read    3,670       1,519
Scan shift on the global-route database      not run     not run     PASS        PASS
(``scripts/check_scan_shift.sh``)
===========================================  ==========  ==========  ==========  ==========

Of run 27's 1,519 hold buffers, 1,478 are ``HB4xp67_ASAP7_75t_R``, 40
``BUFx2_ASAP7_75t_R`` and one ``BUFx4_ASAP7_75t_SL``. The delay cells
carry their own delay and so need no wire, and run 27's global routes are
2.5% shorter than those of ``529dbe1``.

What is not known yet
---------------------

Neither switch is in a run that reached sign-off: run 24, the release run,
was built with both off, and the switches stay off by default until a
``make signoff`` from a clean checkout has taken them through. Run 27's
detailed routing, on seven threads, was stopped in its fourth pass, after
11,732, 2,773 and 2,335 markers in its first three (run 24: 11,255, 2,370
and 1,934); whether it converges as run 24's did is not known. Sign-off has not yet read a layout with ``HB4xp67`` cells; the
kit's Liberty and layout have them, and the slew, setup and hold of
paths through them are the sign-off's to judge at SS and FF.


Runs 44 and 45: the delay cells alone, and chains kept by gate in tiles
-----------------------------------------------------------------------

Run 40, the ``make signoff`` of ``92c5348``, was built with both switches
off and holds 7,152 hold buffers on its routed top. Runs 27, 30, 34, 36
and 41 routed more slowly with the restitch, which lengthens the scan wire
among the cost tables (``runs/top_last_misses.rst``).

Which scan inputs need buffers. ``scripts/scan_pairs.tcl`` reads run 40's
tree database, takes its 6,752 tree-step hold buffers out (loads moved to
each buffer's input; those on a port stay), estimates the wires from
placement, reads the flow's SDC as the tree step does, and writes each scan
flop's hold slack at its scan input with the flop that drives it, its leaf
and its clock gate. Under the repair's margin of 10 ps lie:

==============================================  ==========  ====================
Scan input fed from a flop                      inputs      under 10 ps
==============================================  ==========  ====================
on the same leaf                                953         46
on another leaf of the same clock gate          484         60
under another clock gate, or a free register    3,730       2,174
==============================================  ==========  ====================

Pairs under two gates lose most of their common clock path, so the 5%
derates of both branches count against hold, and the cost tables' gates
arrive later than the free registers (a mean of 264 ps against 239 ps at
the scan flops in this reading). ``scripts/scan_order_model.py`` takes
these shares by class of pair, and for the pairs under two gates by their
difference of clock arrival in 5 ps steps, and applies them to other
orders of the same flops at the same places:

==============================  ======================  ============  ===================
Order                           inputs expected under   scan wire     of which among the
                                the margin                            cost tables
==============================  ======================  ============  ===================
columns (as stitched)           2,233                   17,515 um     4,692 um
leaf tours (the restitch)       524                     21,310 um     9,951 um
gates within tiles of 2.7 um    1,312                   17,684 um     4,477 um
gates within tiles of 5.4 um    1,107                   19,588 um     5,630 um
gates within tiles of 10.8 um   895                     22,434 um     7,791 um
==============================  ======================  ============  ===================

The restitch owes its low count to the leaf tours, which double the scan
wire among the cost tables, where runs 30 and 36 left their last markers.
Commit ``de7c9f3`` adds ``TXS_SCAN_TILE``: the chains are stitched at
placement as before, in 10.8 um columns, but within each tile of that
many um of a column's height the flops of one clock gate follow each
other, starting with the gate that ended the tile before
(``flow/common/scan_stitch.tcl``). It needs no tree, because a gated flop
hangs on its gate's output before the tree is built, and the placer and
every later stage see the chains as they stay.

Run 44 builds the tree step, global route and detailed routing of
``de7c9f3`` with ``TXS_HOLD_DELAY_CELLS=1`` alone on run 40's placement
(its databases copied in, eight threads a stage and seven in detailed
routing, ``taskset -c 8-14``). It was stopped in its second pass of
detailed routing, to free the cores for run 45. Run 45 builds
``de7c9f3`` with ``TXS_SCAN_TILE=5.4`` and ``TXS_HOLD_DELAY_CELLS=1`` from
run 40's input placement (``3_2_place_iop.odb``) on: global placement with
the new chains, the tree step, global route, detailed routing, the timing
ECO, GDS, the hand-off views and ``scripts/signoff.sh``, with the thread
counts of ``make signoff``. Run 40's stages before global placement read
neither switch.

===============================================  ================  ================  ================
Figure                                           run 40            run 44            run 45
===============================================  ================  ================  ================
Chains                                           columns           columns           gates in
                                                                                     5.4 um tiles
Delay cells in the tree step's repair            no                yes               yes
Scan inputs under 10 ps without hold buffers     2,284             as run 40         842
Scan wire (flop to flop, tree database)          15,117 um         as run 40         17,862 um
- among the cost tables                          4,170 um          as run 40         5,074 um
Register clock arrival at SS, tree step          361.1 to          361.1 to          367.7 to
                                                 413.9 ps          413.9 ps          427.3 ps
Hold buffers after the tree step                 6,785             3,678             2,246
- ``core_clk`` scan inputs                       4,033             2,764             1,125
- ``core_clk`` data inputs                       739               240               358
- ``cfg_clk`` data and scan inputs               1,126             425               424
- memory pins                                    486               208               212
- output ports                                   363               22                22
Global route: overflow, usage, wire length       0, 28.52%,        0, 26.96%,        0, 27.03%,
                                                 302,354 um        283,642 um        284,084 um
Setup / hold after the global-route repair       -2.8 / +9.0 ps    +8.1 / +7.4 ps    +11.7 / +10.0 ps
Hold buffers on the routed top                   7,152             not routed        2,346
Detailed routing, markers by pass                11,332, 2,476,    10,797, then      10,483, 2,116,
                                                 1,818, 165, 97,   stopped           1,912, 158, 12,
                                                 23, 14, 0                           1, 1, 0
Detailed routing time (seven threads)            2 h 2 min         not finished      1 h 38 min
Timing ECO: swaps, setup / hold after            56, +10.1 /       not run           30, +13.2 /
                                                 +3.1 ps                             +6.0 ps
Sign-off of the top                              PASS              not run           FAIL, record
                                                                                     only
Cell area, routed wire (sign-off figures)        4,172.4 um2,      not run           3,897.8 um2,
                                                 246,943 um                          234,510 um
IR drop VDD / VSS                                0.90 / 0.88%      not run           1.17 / 1.01%
Worst slew (SS)                                  300.5 ps          not run           298.5 ps
Flat timing: setup at SS / hold at FF            +2.7 / +3.1 ps    not run           +10.0 / +3.8 ps
SLVT share over all levels                       10.3%             not run           11.1%
===============================================  ================  ================  ================

From the timing ECO on, the first column is run 42's, which ran the ECO
(10 ps of setup margin, as in run 45) and every later stage again on run
40's routed top; its sign-off compares against run 40's recorded figures.
Run 45's sign-off (``signoff run signoff/linnet_txs.toml``) passed 28
checks and failed ``record`` alone, against run 40's figures:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 3897.8, recorded as 4172.4 (within 83.4)
           fail wire_length_um: 2.3451e+05, recorded as 2.4694e+05 (within 4.94e+03)
   SIGNOFF FAIL linnet_txs (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's sign-off gave SIGNOFF PASS (27), and of the project's checks
nine passed and the top's sign-off failed (on ``record``): latency,
four-state on the RTL and the routed netlists, scan shift through all
eight chains of the routed top (and two of the lane), flat timing and the
floorplan check on the placed and the routed top. The sign-off's worst
setup path at SS is lane 0's ``res_valid`` to
``u_decision.base_eob_in_q[12]`` (+13.2 ps), its worst hold at FF
``u_decision.cost_q[41]`` to ``u_decision.best_q[120]`` (+6.0 ps).
A second sign-off of run 45's top with ``--record`` (``signoff run
signoff/linnet_txs.toml --record``) gave ``SIGNOFF PASS linnet_txs: 28
passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``
and wrote, in that run's checkout only, these figures in place of run
40's: ``cell_area_um2`` 3897.8, ``wire_length_um`` 234510,
``setup_slack_ns`` 0.013245, ``hold_slack_ns`` 0.006001 and ``power_mw``
71.3129. ``runs/signoff.csv`` here keeps run 40's, which the default flow
builds.

Reading. The delay cells alone halve the tree step's hold buffers and
shorten the global routes by 6%, and run 44's first pass read fewer
markers than run 40's. With the chains kept by gate as well, the scan
inputs that need buffers fall from 2,284 to 842 and the hold buffers on
the routed top from 7,152 to 2,346, and detailed routing reached no
marker in eight passes, 24 minutes sooner than run 40. The plan's aim of
well under 2,000 is still missed: besides 1,186 scan-input buffers, 424
stand on ``cfg_clk`` inputs for its 120 ps of uncertainty and 212 on the
memories' 50 ps of hold, which no chain order changes. Read on run 45's
own tree, the model expects 839 scan inputs within the margin for its
5.4 um tiles, where 842 are, and 661 for tiles of 10.8 um, for 16% more
scan wire (21,463 um against 18,449) and 44% more among the cost tables
(7,423 um against 5,139); that was not run.

Neither setting is a default yet: both stay off in ``flow/linnet_txs/config.mk``
until one ``make signoff`` from a clean checkout has built them (``make
signoff TXS_SCAN_TILE=5.4 TXS_HOLD_DELAY_CELLS=1``), with run 45's
figures recorded first so that ``record`` compares against them.

Run 46: tiles of 10.8 um
------------------------

Run 46 builds the top of ``a758381`` (the flow of ``de7c9f3``) as run 45
did, with ``TXS_SCAN_TILE=10.8 TXS_HOLD_DELAY_CELLS=1``, from run 40's
input placement into detailed routing (eight threads a stage, seven in
detailed routing, ``taskset -c 0-7``). It was stopped in its sixth pass
of detailed routing, to leave room for this record; the ECO and sign-off
were not run.

==============================================  ================  ================
Figure                                          run 45 (5.4 um)   run 46 (10.8 um)
==============================================  ================  ================
Scan inputs under 10 ps without hold buffers    842               502
Scan wire (flop to flop, tree database)         17,862 um         20,714 um
- among the cost tables                         5,074 um          7,239 um
Hold buffers after the tree step                2,246             2,117
- ``core_clk`` scan inputs                      1,125             949
- ``core_clk`` data inputs                      358               494
Global route: overflow, usage, wire length      0, 27.03%,        0, 27.35%,
                                                284,084 um        287,042 um
Setup / hold after the global-route repair      +11.7 / +10.0 ps  +5.9 / +8.1 ps
Hold buffers after global route                 2,346             2,224
Cell area (no taps or fillers)                  3,897.8 um2       3,874.3 um2
Detailed routing, markers by pass               10,483, 2,116,    11,301, 2,268,
                                                1,912, 158, 12,   1,946, 205, 69,
                                                1, 1, 0           then stopped
Detailed routing time (seven threads)           1 h 38 min,       1 h 40 min for
                                                eight passes      five passes
==============================================  ================  ================

The model's 661 for this order (read on run 45's tree) came out at 502
on run 46's own tree, but the data inputs that need buffers rose with
the new placement, so the hold buffers fell by 5% only, and the repair on
the global routes stopped 1.9 ps short of its hold margin. The aim of
well under 2,000 is not reached by chain order alone; the classes left
are the scan inputs (1,001 after global route), the data inputs of
``core_clk`` registers (548), those of ``cfg_clk`` (282) and the
memories' pins (207). Its first five passes of detailed routing took as
long as run 40's (17.2, 27.5, 21.7, 21.2 and 12.8 minutes) and left more
markers than run 45's after the fourth and fifth (205 and 69 against 158
and 12), so the wider tiles buy little and route no faster.

Where the hold buffers stand at release 1.3
-------------------------------------------

On run 40's tree, 2,174 of the 3,730 scan inputs fed from a flop under
another clock gate lay within the repair's 10 ps margin, against 46 of the
953 fed from a flop on the same leaf. Since ``de7c9f3``, ``TXS_SCAN_TILE``
keeps each gate's flops together within tiles of a column when the chains
are stitched at placement. Run 45 (``TXS_SCAN_TILE=5.4
TXS_HOLD_DELAY_CELLS=1``, the stages from global placement on, on run
40's input placement) has 2,346 hold buffers on its routed top, routed in
eight passes in 1 h 38 min (run 40: 2 h 2 min), and passed every sign-off
check of the top but ``record`` (cell area 3,897.8 um2 and wire 234,510 um
against run 40's recorded 4,172.4 and 246,943), with SIGNOFF PASS once its
figures were recorded, and 9 of the 10 project checks (all but the top's
sign-off). Both settings stay off by default until one ``make signoff``
from a clean checkout has built them, so release 1.3 (run 43) holds 7,152.

Runs 47 to 51: the remaining classes at their causes
----------------------------------------------------

Runs 47 to 51 take run 45's placed top (chains kept by gate in 5.4 um
tiles, built from run 40's input placement) through the tree step and
global route with one change each, four threads a stage, on the lanes of
run 43. The hold buffers are counted by ``scripts/hold_buffers.tcl``,
which now follows a register's clock through the balance's
``leaf_delay`` buffers to the tree, so that a register behind one counts
as ``core_clk``. Run 43, the release run of release 1.3, is the first
column, counted on its routed top.

The causes, as read on run 45. At sign-off (SS, routed) its free
registers' median clock arrival was 330.3 ps and the gated registers'
355.3 ps, so a scan or data path from a free register into a gated one
must cover 25 ps of skew. The memories need 50 ps of hold at every pin.
The ``cfg_clk`` paths carry 120 ps of hold uncertainty. The repair's
margin of 10 ps gave +10.0 ps after the repair on the global routes,
+6.0 ps at sign-off and +3.8 ps in the flat check, and 842 scan inputs
lay under 10 ps without hold buffers on run 45's tree against 489 under
5 ps and 528 under 6 ps.

Run 47 balances the early register leaves toward the gated branches'
median, within 5 ps, once the macros' clock wires have repeaters
(``TXS_BALANCE_GATED=1``, ``flow/linnet_txs/cts_balance.tcl``), and frees
the delay cells for the repair on the global routes as well. The balance
took four rounds and 546 ``BUFx12f`` and left the registers between 362.5
and 391.9 ps at the tree step's estimate, but the hold buffers rose. The
causes were not separated. A likely one is that the delay added to the
early leaves lies off every common clock path, where the 5% derates count
it against hold on both sides. After the reroute one path, from
``u_bridge_core.access_address[2]`` to ``u_regfile.cost_value_q[3]``,
missed setup by 13.6 ps (launch clock 383.9 ps, capture 329.9 ps). Run 48
repeats run 47's global route with the delay cells barred there, as
before: 19 more buffers and +10.3 ps of setup. So the delay cells stay in
the tree step's repair only, and the balance is left off. The routed
ECO swaps flavours and inserts no cell, so it has no use for them.

Run 49 lowers the repair's margin to 7 ps. Run 50 lowers it to 6 ps and
clocks the memories 40 ps before the registers' mean
(``TXS_MEMORY_CLOCK_ADVANCE=40``, ``flow/common/cts_post.tcl``); on run
45's routed top every memory input kept 345 ps of setup slack or more and
every read path 414 ps. Run 51 is run 50 at 7 ps.

==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          run 43      run 45      run 47      run 48      run 49      run 50      run 51
==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Repair margin                   10 ps       10 ps       10 ps       10 ps       7 ps        6 ps        7 ps
Memory clock advance            none        none        none        none        none        40 ps       40 ps
Balance toward gated branches   no          no          yes         yes         no          no          no
Delay cells on global routes    no          no          yes         no          yes         no          no
Hold buffers, tree step         6,785       2,246       2,461       2,461       1,904       1,656       1,796
Hold buffers, global route      7,152       2,346       2,620       2,639       2,002       1,790       1,996
(run 43 routed)
- ``core_clk`` scan inputs      4,378       1,252       1,534       1,537       952         862         994
- ``core_clk`` data inputs      798         435         479         495         408         336         399
- ``cfg_clk`` data inputs       1,001       281         281         281         265         256         265
- ``cfg_clk`` scan inputs       125         143         143         143         119         102         119
- memory pins                   487         213         161         161         211         169         172
- output ports                  363         22          22          22          47          65          47
Setup / hold after the          -2.8 /      +11.7 /     -13.6 /     +10.3 /     +7.0 /      +10.4 /     +10.5 /
global-route repair (ps)        +9.0        +10.0       +9.0        +9.6        +5.9        +6.0        +3.2
Global route wire (um)          302,354     284,084     286,300     286,300     280,984     280,506     280,094
==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Run 43's column before its routed count is run 40's, whose databases run
43 built again. The ``core_clk`` data inputs include the clock gates'
enables (17 in run 43, 4 in run 48, 1 in run 50).

Run 50's settings are the default since ``8e75a13``: 1,790 hold buffers
after global route, 556 fewer than run 45, with the setup and hold of run
45 at global route less the 4 ps of margin. The margin is not monotonic
in the count: run 51, at 7 ps, needed more buffers after global route
than run 50 and ended 3.8 ps short of its margin. The ``cfg_clk`` inputs
(358) and the memory pins (169) stay, as the uncertainty and the
memories' hold require.

Release run
-----------

Run 54 is one ``make signoff`` of commit ``8e75a13`` from a clean
checkout on eight cores (``taskset -c 0-7``), with run 50's settings as
the default. Its tree step and global route gave run 50's database again
(1,790 hold buffers, +10.4 / +6.0 ps, 280,506 um). Against run 43, the
release run of release 1.3:

==============================================  ================  ================
Figure                                          run 43            run 54
==============================================  ================  ================
Hold buffers on the routed top                  7,152             1,790
- ``core_clk`` scan inputs                      4,378             862
- ``core_clk`` data inputs and gate enables     798               336
- ``cfg_clk`` data inputs                       1,001             256
- ``cfg_clk`` scan inputs                       125               102
- memory pins                                   487               169
- output ports                                  363               65
Hold buffers in the lane (each of three)        386               386
Register clock arrival at SS, routed: free      326.3 ps          324.3 ps
registers' median, gated registers' median      348.0 ps          351.9 ps
All registers, earliest to latest               290.4 to          298.4 to
                                                375.4 ps          383.4 ps
Sign-off clock skew and insertion at SS         79.7 ps,          76.7 ps,
                                                312.8 ps          319.1 ps
Top's cell area (sign-off)                      4,172.4 um2       3,836.4 um2
Routed wire (sign-off)                          246,943 um        232,141 um
Detailed routing, markers by pass               11,332, 2,476,    10,591, 2,348,
                                                1,818, 165, 97,   1,830, 226, 47,
                                                23, 14, 0         0
Detailed routing time                           2 h 2 min         2 h 33 min
Timing ECO: swaps, setup / hold after           56, +10.1 /       38, +10.9 /
                                                +3.1 ps           +3.1 ps
Power on the sign-off's workload (TT)           71.36 mW          71.27 mW
- leakage                                       0.565 mW          0.564 mW
- clock network                                 2.72 mW           2.72 mW
Static drop VDD / VSS                           0.90 / 0.88%      1.16 / 0.93%
Worst slew (SS)                                 300.5 ps          298.7 ps
==============================================  ================  ================

The lane is the same as run 43's (its routed netlist is identical), so
its 386 hold buffers are too: 177 on data inputs, 63 on scan inputs and
146 on memory pins. The clock arrivals are read from each routed
database with its SPEF at SS, latest rising edge at each register's clock
pin, the same way for both runs. The gated branches still arrive after
the free registers, by 27.6 ps at the median against 21.7 ps in run 43,
so the fall in hold buffers comes from the chain order, the delay cells,
the memories' clock and the margin, not from a smaller skew.

The power barely moves, because the memories and lanes draw 66.3 of the
71.3 mW and the hold buffers are small cells. Leakage and total power are
at TT, the sign-off's power corner. The drop on VDD rose from 0.90% to
1.16%, worst at a leaf clock buffer under the north edge, and stays under
the top's 2%.

Detailed routing took six passes but 31 minutes longer than run 43's
eight, and run 45 (the chains by gate, seven threads) took 1 h 38 min.
The machine's other seven cores ran trials and CI during run 54's
routing, which may account for part of it; the cause was not measured.
