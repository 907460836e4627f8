Lane sign-off
=============

The first routed lane (``lane_route.rst``) ended in ``SIGNOFF FAIL`` on
three misses. We rebuilt the lane from synthesis with the fixes below, and
then from its clock tree once more when the memory clock buffers came to be
chosen by measured arrival. Both builds passed the whole sign-off, and the
second is the recorded one. Every stage ran on four threads.

.. code-block:: text

   make lane-place lane-cts lane-grt lane-route lane-final NUM_CORES=4
   make -j3 lane-views NUM_CORES=1
   signoff run signoff/txs_lane.toml -j 6 --record

Scan enable
-----------

The flow had read the functional SDC, which holds ``scan_en`` at 0 by case
analysis, so neither the port buffer nor ``repair_design`` touched its 1,305
loads. The flow now reads ``constraints/txs_lane_flow.sdc``, the functional
constraints with the enable left free. The enable is buffered like any other
input, and the chains' scan-in paths are repaired for hold along with the
functional ones. Sign-off still reads the func and shift files.

Memory clock pins
-----------------

The memory clock pins used to hang on the nearest register leaf, and the
base-cost memory's pin pulled that leaf's slew to 69.2 ps at TT. Each
memory clock pin now gets a ``BUFx12f`` of its own beside the memory. We
rank the tree nets by their arrival plus an estimate for the buffer and the
wire, hang the buffer on each of the six best in turn, and keep the one
whose arrival at the memory pin comes nearest the registers' mean. No leaf
carries a memory pin any more.

.. code-block:: text

   register clock arrival 159.3 ps over 1304 pins, 154.2 to 166.9 ps
   u_base_costs.u_macro/clk on clknet_3_4_0_core_clk: 163.5 ps at the pin against 159.3 ps, 7.4 um away
   u_range_costs.u_macro/wclk on clknet_3_0_0_core_clk: 168.0 ps at the pin against 159.3 ps, 27.2 um away
   u_range_costs.u_macro/rclk on clknet_3_1_0_core_clk: 168.5 ps at the pin against 159.3 ps, 23.0 um away
   [INFO RSZ-0032] Inserted 493 hold buffers.

A first try of the script read the latest arrival of either edge, which is
the falling edge 500 ps into the cycle, and gave 653.7 ps for the
registers. It now reads the rising edge only. The first rebuild picked the
net by estimate alone and clocked the memories about 30 ps after the
flops.

Mutant run
----------

The lane's mutant check had failed with no mutant on. The cause was not in
the lane. In the bench built around the lane as Yosys reads it, Verilator
5.046 placed a second copy of the read sequencer's pass-state block and
compiled ``2'(int'(count) / LANES)`` there as a signed 3-bit division, so a
count of 7 gave 0 rounds left instead of 1. A block of eight candidates then
ended its pass after four.

.. code-block:: text

   wrong copy:   last_round_q = 3U & VL_DIVS_III(3,  count, 4U)
   normal copy:  last_round_q = 3U & VL_DIVS_III(32, count, 4U)

The round limit is now the unsigned ``count / 3'(LANES)``, which gives the
same value for every count and compiles to a shift in both copies. The top's
netlist changed with it, so the top was synthesized again.

Results
-------

The figures are sign-off's, from its own extraction, one corner a session.

==============================  ======================  ======================
Figure                          First routed lane       This run
==============================  ======================  ======================
Setup WNS, SS                   +6.5 ps                 +8.2 ps
Hold WNS, FF                    +2.4 ps                 +4.0 ps
Scan-enable slew, SS            19.21 ns                0.25 ns or less
Clock-pin slew, TT              69.2 ps                 29.3 ps
Clock latency / skew, SS        135.7 ps / 35.0 ps      133.9 ps / 14.6 ps
Port skew, SS                   7.1 ps                  7.1 ps
Standard cell area              1,550.6 um2             1,548.8 um2
Detailed route                  17 min, 0 DRC           10 min, 0 DRC
Power, IR drop                  14.88 mW, 0.78%         14.90 mW, 0.78%
Mutants caught                  not run                 28 of 30, 18 of 20
Verdict                         ``SIGNOFF FAIL``        ``SIGNOFF PASS``
==============================  ======================  ======================

The first whole run on the first rebuild failed only on the two pending
rows for the old slew misses, since nothing failed under them any more.
With the rows removed it passed, and so did the run on the second rebuild,
which is the one recorded in ``runs/signoff.csv``.

The fast corner's hold slack is still thin (+4.0 ps). Flat timing of the
top reads hold inside a block a few picoseconds worse than the block alone,
so that figure is checked again there.
