Lane clock tree and routing
===========================

We took the lane from its placed database to GDS with the quant multiply
split into four 17x4 slices (placed WNS -11.8 ps), then wrote its views and
ran its sign-off. Every stage ran on four threads.

.. code-block:: text

   make lane-place lane-cts lane-grt lane-route lane-final NUM_CORES=4
   make lane-views NUM_CORES=1
   signoff run signoff/txs_lane.toml -j 4

Clock tree
----------

The tree is built from BUFx12f with clock wires estimated on M5. The three
memory clock pins are taken off the clock net before the tree is built and
put on the nearest register leaf afterwards, so the memories are clocked
with the flops around them. Timing is then repaired at both corners after
the SDC has been read again against the built tree. Most hold buffers went
on the table port and the memory address and data inputs, which need about
50 ps of hold.

.. code-block:: text

   connect u_base_costs.u_macro/clk to clknet_leaf_16_core_clk, 6.8 um from its driver
   connect u_range_costs.u_macro/wclk to clknet_leaf_0_core_clk, 6.9 um from its driver
   [INFO RSZ-0040] Inserted 21 buffers.
   [INFO RSZ-0032] Inserted 598 hold buffers.
   worst slack max 0.5
   worst slack min 10.0

Global route had no overflow, and its own repair left -1.4 ps.

.. code-block:: text

   M2               60035         28332           47.19%             0 /  0 /  0
   M3               87022         39419           45.30%             0 /  0 /  0
   Total           276307         83079           30.07%             0 /  0 /  0
   wns max -1.38
   tns max -2.73

Memories off the supply grid
----------------------------

The first pass routed clean, but the final report stopped on the supply
check.

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_range_costs.u_macro/VDD at location (4.396um, 29.616um).
   [WARNING PSM-0039] Unconnected instance u_base_costs.u_macro/VDD at location (8.576um, 56.736um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The memory grid had M5 straps of its own over each memory, and the lane's
M5 straps were cut at the memory halo. Both sets sit on the same columns, but
the memory straps end 2 um inside the halo (16.51 um against 14.54 um for
the lane strap below the range memory), so both memories and their straps
formed islands. The memories have no obstruction on M5, so we dropped the
memory grid's straps. The lane's straps now run the full height over the
memories, and the memory grid only adds the M4 to M5 vias onto their
supply bars. The lane was rebuilt from the floorplan, and placement and
the clock tree came out the same as before.

========================  =====================  ====================
Figure                    Memory straps          Lane straps only
========================  =====================  ====================
VDD connectivity          two memories floating  connected
Global route WNS / TNS    -1.92 / -3.57 ps       -1.38 / -2.73 ps
Detailed route            4 iterations, 13 min   9 iterations, 17 min
Final report              stopped (PSM-0069)     passed
========================  =====================  ====================

The longer detailed route came from two M3 markers (a spacing and an
end-of-line keep-out) that lasted through four stubborn-tile iterations
before they cleared.

Routed lane
-----------

The figures are sign-off's, from its own extraction, one mode and corner a
session.

==============================  ======================
Figure                          Routed lane
==============================  ======================
Setup WNS / TNS, SS             +6.5 ps / 0
Hold WNS, FF                    +2.4 ps
Global route overflow           0
DRC after detailed route        0 (router), 0 (deck)
Standard cell area              1,550.6 um2
Memory area                     595.2 um2
Clock latency / skew            135.7 ps / 35.0 ps
Port skew                       7.1 ps
==============================  ======================

The fast corner's hold slack is close to zero because the flow's final
report reads one SPEF for both corners and saw the 10 ps hold margin
erode only to 0.5 ps. The deck also left 9,230 markers in 12 rules that
stock blocks break, which it does not judge.

Sign-off
--------

The first whole run could not build the bench, because the lane's
configuration had no model for the coefficient bank (``fakeram_256x128``)
that the top's bench instantiates. With that model added to
``signoff/txs_lane.toml``, the second run (8.6 minutes on four threads)
passed bench, gate simulation, coverage, power and IR drop along with
timing slack, routing, DRC, LVS, grid, placement, macros and equivalence.
It still ended in ``SIGNOFF FAIL``.

==============  =================================================================
Check           Result
==============  =================================================================
electrical      1,305 scan-enable pins with 19.21 ns slew at SS (limit 0.32 ns)
clocks          clock-pin slew 69.2 ps at TT (limit 60 ps), 7 of 1,304 pins
mutants         the workload run fails on the RTL as Yosys reads it (record 0
                mismatch), before any mutant is applied
record          ``runs/signoff.csv`` has no row for the lane
==============  =================================================================

.. code-block:: text

   PASS  ir           2 of 2 items passed, 345 s
   figures: bench_block_cycles=516 ... power_mw=14.88 ... setup_slack_ns=0.006493 hold_slack_ns=0.002442
   SIGNOFF FAIL txs_lane (not signed off): 24 passed; failed: mutants, clocks, electrical, record

IR drop was 0.78% (5.4 mV) against the lane's 1% share, with the memory
power taken from the specification, so it is an estimate.

The scan enable is held at 0 by case analysis in the SDC that the flow
reads, so the port buffer and repair_design both leave its 1,305 loads on
the bare input. The flow has to see the enable free so that it is buffered
and shift paths get hold repair. That means a rebuild from placement,
which has not been run yet. The clock slew miss is on the leaf near the
base-cost memory that also took the memory's clock pin. Smaller sink
clusters, or a buffer of its own for each memory pin, should clear it. The
mutant run's failure is in the bench on Yosys's reading of the RTL and is
not a layout matter.
