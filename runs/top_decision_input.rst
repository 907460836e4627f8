Top placement: decision input stage
===================================

With the wider spine the worst path started at a lane's ``res_valid`` pin,
which selects among the four lanes' results (fanout 49 behind one buffer),
and ended at ``u_decision.rate_in_q`` after the 24-bit add of the lane rate,
type cost, skip cost and DC sign cost.

.. code-block:: text

   gen_lane[1].u_lane/res_valid (txs_lane)     124.0
   place4953/Y (BUFx2_ASAP7_75t_L)             255.9   fanout 49
   _19434_/Y (AO22x1_ASAP7_75t_R)              374.4
   ...                                                  carry chain
   u_decision.rate_in_q[17]$_DFF_P_/D         1059.9
   slack (VIOLATED)                            -118.0

The lane's pin comes from up to 100 um away, so the select alone used a
quarter of the cycle. We moved the add out of the input stage: cycle 14 now
registers the selected lane result, the sum of the type and skip costs
(both from flops) and the DC sign cost, and cycle 15 completes R in one
six-operand add. The record still leaves 20 cycles after the block's last
bank read, and the bench passes unchanged.

=============  ===========  ===========
Figure         before       after
=============  ===========  ===========
WNS            -118.0 ps    +15.2 ps
TNS            -2,544 ps    0
Cells          20,052       20,304
=============  ===========  ===========

The worst path is now the same select into the end-of-block cost lookup
(``u_decision.eob_cost_in_q``) at +15.2 ps. It has no margin for the clock
tree, so a register on each lane result beside the spine is the next step
if routing takes the slack away.
