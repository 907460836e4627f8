Broadcast registers: clones
===========================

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
