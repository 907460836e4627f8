Top: hold buffers, chains stitched by leaf and delay cells (runs 25 to 27)
==========================================================================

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

===========================================  ==========  =========  =========  =========
Figure                                       529dbe1     run 25     run 26     run 27
===========================================  ==========  =========  =========  =========
Chains                                       location    leaves,    leaves,    leaves,
                                                         columns    tours      tours
Delay cells in the tree step's repair        no          no         no         yes
Scan connections on one leaf                 1,040       4,597      4,598      4,598
Scan wire                                    15,368 um   30,391 um  21,290 um  21,290 um
Hold buffers after the tree step             7,103       3,321      3,512      1,480
- ``core_clk`` scan inputs                   4,018       325        477        349
- ``core_clk`` data inputs                   990         939        966        466
- ``cfg_clk`` data inputs                    991         978        979        286
- ``cfg_clk`` scan inputs                    134         133        133        128
- memory pins                                521         546        547        214
- output ports                               363         363        363        32
Global route overflow                        0           21         0          0
Global route wire length                     292,549 um  311,196 um 293,851 um 285,333 um
Setup / hold after the global-route repair   +10.5 /     +1.3 /     +12.5 /    +12.1 /
                                             +5.4 ps     +10.0 ps   +7.8 ps    +10.0 ps
Hold buffers after global route              7,578       not read   3,670      1,519
Scan shift on the global-route database     not run     not run    PASS       PASS
(``scripts/check_scan_shift.sh``)
===========================================  ==========  =========  =========  =========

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
