Broadcast registers: clones
===========================

Three lanes (run 16)
--------------------

On the three-lane floorplan the spine fans the pass parameters, the read
bus and the register file's table port out to all three lanes: lane 0 west
of the spine, lanes 1 and 2 east of it. Each register below has one copy,
which drives the same pin of every lane (a fanout of three lane pins, and
buffers where repair put them). Worst setup slack from each register to
each lane, at the slow corner on the placed top of run 16 (ideal clocks,
the lane's routed views of run 13):

.. code-block:: text

   make top-broadcast, flow/common/broadcast_report.tcl

===============  =====  ========  ========  ========
Register         Bits   lane 0    lane 1    lane 2
===============  =====  ========  ========  ========
``start_q``      1      494.6 ps  454.9 ps  452.7 ps
``size_q``       2      648.7 ps  563.0 ps  562.7 ps
``quant_q``      16     584.1 ps  607.3 ps  610.5 ps
``rounding_q``   16     599.4 ps  604.8 ps  609.1 ps
``dequant_q``    16     676.9 ps  594.4 ps  597.5 ps
``rd_data``      64     591.9 ps  625.2 ps  626.6 ps
``tbl_we``       1      566.3 ps  492.8 ps  497.2 ps
``tbl_re``       1      688.0 ps  613.3 ps  617.9 ps
``tbl_sel``      1      696.5 ps  595.7 ps  603.7 ps
``tbl_half``     1      527.4 ps  434.4 ps  441.5 ps
``tbl_addr``     7      680.9 ps  581.1 ps  589.9 ps
``tbl_wdata``    32     648.3 ps  547.4 ps  555.6 ps
===============  =====  ========  ========  ========

Every lane registers these inputs at its pins, so each broadcast has a whole
cycle less the lane's setup, and one copy keeps 434 ps or more to every
lane. No register is cloned: the RTL keeps one copy of each, and the
per-lane copies of the pass parameters written in the read sequencer's
generate block are merged by synthesis as before. Stall is not broadcast to
the lanes in this RTL, because it holds back pass starts only. The
routed figures are in the top's sign-off (``runs/top_three_lanes.rst``).

Four lanes (run 5)
------------------

The read sequencer drives the pass parameters (size, quant, round, dequant)
and ``pass_start`` to all four lanes, from the spine out to lanes 0 and 3
about 100 um away on each side. The first top placement had one copy of each
register for every lane, kept apart in synthesis, so that placed timing could
show which copies are needed. We placed the same RTL a second time with the
copies left to merge (one register set for all lanes) and compared the
worst setup slack from each register at the slow corner.

.. code-block:: text

   make top-place top-broadcast, flow/common/broadcast_report.tcl
   start_q      lane 3    1 flops  slack   397.6 ps  to gen_lane[0].u_lane/pass_start
   quant_q      lane 3   16 flops  slack   542.8 ps  to gen_lane[0].u_lane/prm_quant[9]

==========  =====  =======================  ==========================
Register    Bits   One copy, worst lane     Four copies, worst copy
==========  =====  =======================  ==========================
start_q     1      397.6 ps (lane 0)        457.3 ps (lane 3)
size_q      2      646.9 ps (lane 3)        682.4 ps (lane 3)
quant_q     16     542.8 ps (lane 0)        566.9 ps (lane 0)
rounding_q  16     576.4 ps (lane 0)        598.0 ps (lane 0)
dequant_q   16     611.0 ps (lane 0)        591.7 ps (lane 0)
==========  =====  =======================  ==========================

Every lane registers these inputs at its pins, so a broadcast has a whole
cycle less the lane's setup. A single copy keeps 400 ps or more, and the
copies gained at most 60 ps. We therefore clone none of them. The RTL keeps
a copy per lane in its per-lane generate block but no longer marks them
keep, so synthesis merges them into one set. That saves 153 scan flops, and
the top placed with WNS +19.6 ps against +15.2 ps with the copies.

We also tried writing the single set outside the per-lane block. The
testbench then failed in Verilator (wrong distortion from the first record
on) while the same RTL passed the Icarus latency run on the sustained case.
The two forms are the same logic, so the difference points at a simulation
ordering question that is not understood yet. We kept the form that passes
both simulators and list the question as open.

Not checked here: the slack after the clock tree and routing. The record is
to be renewed on the routed top, and a register whose slack falls below
100 ps there gets its clone.
