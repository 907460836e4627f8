Top: run 21's last three sign-off misses, and runs 22 and 23
============================================================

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
53 loads between x 44 and 62 um and y 42 and 72 um, 28.4 fF of wire. The
far end reads 322.7 ps at FF and 307.3 ps at SS in sign-off. The repair at
global route had left it under its 300 ps aim on estimated wires, and its
driver has no faster flavour, so no swap can mend it. The repair now aims
at 280 ps (``flow/linnet_txs/global_route.tcl``, commit ``293627b``), 12.5%
under the limit, which asks for a split of such nets before routing.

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
the block's M6 (``flow/linnet_txs/pdn.tcl``, commit ``293627b``).
