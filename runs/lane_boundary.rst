Lane boundary loads (runs 52, 53 and 55 to 58)
==============================================

Up to release 1.3 the lane's SDC loaded every output with 5 fF, while the
top hangs up to about 29 fF of wire on them. The lane's view read run
43's worst lane-to-decision path 7.4 ps better than the flat timing of
both levels, and ``runs/top_worst_path.rst`` places that gap on the
lane's output net: the view drives it from the pin's table with 127.1 ps
of ramp at the lane select, the flat timing from the lane's own
``BUFx2_ASAP7_75t_L`` with 140.5 ps.

Loads by pin group
------------------

``scripts/lane_pin_loads.tcl`` reads run 43's routed top with its SPEF at
SS and writes, for every lane output pin, the wire and pin capacitance of
the top net on it. The lane's SDCs now load each pin group with the
largest figure over the three lanes, rounded up to the next fF (21 to
30 fF on the results and scan outputs, 16 fF on ``tbl_rdata``; the
table is in the specification, Lane boundary), and
``signoff/txs_lane.toml`` names the same loads, so that the sign-off holds
the SDC to them. An early sign-off of run 43's placed lane with the new
SDCs passed ``sdc`` (20 of 20, ``load/func`` and ``load/shift``
included).

Re-hardening
------------

Run 52 builds the lane with the new loads (the SDCs of commit
``8e75a13``) from its sources to its views, four threads a stage. Its routed
netlist and its slow view are identical to run 43's (``cmp`` on
``6_final.v``, the same checksum of ``txs_lane_slow.lib``), and so is the
lane of the release run, built with eight threads. Every output keeps
the ``BUFx2_ASAP7_75t_L`` that port buffering put there: the output
paths keep ample slack (165.3 ps on ``res_eob[3]``), so neither repair
has a reason to touch them, and the load only changes what the lane's
sign-off times. On the routed lane that buffer drives ``res_eob[3]`` at
177.2 ps of slew into 27.6 fF at SS:

.. code-block:: text

     Cap   Slew  Delay   Time   Description
           24.6    0.0  151.0 ^ res_eob[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1.7   33.7   68.1  219.1 v res_eob[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     2.1   38.8   30.7  249.8 ^ _10314_/Y (INVx1_ASAP7_75t_R)
    27.6  177.2   94.0  343.8 ^ output276/Y (BUFx2_ASAP7_75t_L)
          178.9   10.5  354.3 ^ res_eob[3] (out)
                        165.3   slack (MET)

Run 53 adds a slew limit of 80 ps on every output to the same SDCs. The
repair found 111 slew violations at the output ports after placement and
mended none, at every stage (the port buffers stayed ``BUFx2``), and the
sign-off's ``electrical`` check would fail on the SDC's own limit. It was
stopped in detailed routing and the limit was dropped.

Run 55 builds the lane of ``8e75a13`` with its 111 output port buffers
swapped to ``BUFx4f_ASAP7_75t_L`` after global placement (a trial hook,
not committed), four threads a stage. Run 56 puts its views under run
45's placed top and builds the tree step and global route of the same
flow, as run 50 did with run 43's lanes:

=============================================  ==========  ==========
Figure                                         run 50      run 56
=============================================  ==========  ==========
Lane output buffers                            BUFx2       BUFx4f
Hold buffers after the tree step               1,656       1,652
Hold buffers after global route                1,790       1,841
- ``core_clk`` data inputs                     336         368
Setup / hold after the global-route repair     +10.4 /     +6.2 /
                                               +6.0 ps     +5.6 ps
Worst setup path                               inside the  lane 0
                                               decision    ``res_valid``
                                               unit        to ``base_eob_in_q[6]``
=============================================  ==========  ==========

The stronger buffer sharpens the result net (51.8 ps of slew at lane 0's
``res_valid`` into 18.9 fF on the view, and 94.6 ps for the lane select),
but the view now reads 243.3 ps from the lane's clock pin to that pin,
because the same ``INVx1`` drives the larger buffer's input, and the top's
worst path loses 4.2 ps. The extra hold buffers stand on lane-to-top data
inputs. So the buffer alone is no gain, and run 56 was not routed. Sizing
the inverter and the buffer together needs the lane to see these paths as
critical. Run 57 tries that: the lane of ``8e75a13`` with 780 ps of
output budget in its functional SDC in place of 600 ps, four threads a
stage. The flow then sized the output buffers up (33 ``BUFx24``, 69
``BUFx6f``, 7 ``BUFx10``) but the lane ended 16.4 ps short of its own
setup, and run 58, its views under run 45's placed top as in run 56, read
+9.8 ps of setup after the global-route repair (lane 0 to
``u_decision.base_eob_in_q[12]``), +4.3 ps of hold and 1,811 hold
buffers, no better than run 50. Neither budget was kept.

Run 54, the release run
-----------------------

Run 54, the ``make signoff`` of ``8e75a13``, built the lane again with
the new loads, identical to run 43's, and its sign-off gave SIGNOFF PASS
(27 checks). ``scripts/lane_path_gap.sh`` on run 54's build tree reads
the ten worst lane-to-decision paths:

====  ===================  ===========================  ======  ======  =====
Rank  Lane pin             Register                     Flat    View    Gap
                                                        (ps)    (ps)    (ps)
====  ===================  ===========================  ======  ======  =====
1     lane 0 res_valid     ``base_eob_in_q[2]``         +7.78   +10.87  3.09
2     lane 0 res_valid     ``base_eob_in_q[4]``         +11.68  +14.77  3.09
3     lane 1 res_eob[2]    ``base_eob_in_q[10]``        +14.26  +18.46  4.20
4     lane 1 res_eob[2]    ``base_eob_in_q[6]``         +15.53  +19.72  4.19
5     lane 1 res_eob[2]    ``base_eob_in_q[12]``        +16.66  +20.85  4.19
6     lane 1 res_eob[2]    ``eob_cost_in_q[6]``         +17.68  +21.88  4.20
7     lane 1 res_eob[2]    ``base_eob_in_q[9]``         +17.69  +21.88  4.19
8     lane 1 res_eob[2]    ``eob_cost_in_q[10]``        +18.57  +22.78  4.21
9     lane 1 res_eob[2]    ``base_eob_in_q[3]``         +19.35  +23.54  4.19
10    lane 1 res_eob[2]    ``base_eob_in_q[0]``         +21.32  +25.51  4.19
====  ===================  ===========================  ======  ======  =====

Against run 43 (``runs/top_worst_path.rst``: +2.66 to +11.51 ps flat,
gaps of 7.39 and 3.09 ps) the worst flat slack rose by 5.1 ps and the
largest gap fell to 4.2 ps. The lane is the same, so the change comes
from the top: its new placement of the result nets and clock (chains by
gate, memories clocked early, fewer hold buffers) took lane 1's
``res_eob[3]`` off the list. A ``res_valid`` pin reads a gap of 3.09 ps
in both runs (lane 1's in run 43, lane 0's in run 54), so the view's
error follows the pin and the net that the top hangs on it.

What is open
------------

The view's gap on the lane-to-decision paths stays: up to 4.2 ps in run
54, 7.4 ps in run 43. The
flat timing check of both levels is what guards those paths at sign-off,
and the routed ECO's 10 ps setup margin covers the gap only on the paths
that it mends.
