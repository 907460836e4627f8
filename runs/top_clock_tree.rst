Top clock tree
==============

The top was placed again on the views of the routed lane, with the read
sequencer's unsigned round limit, and then taken through its clock tree.
Placement and the tree ran on four threads.

.. code-block:: text

   make top-place top-cts NUM_CORES=4

Placement
---------

With the routed lane's views, a lane output's arc includes the lane's own
clock latency (106.5 ps), so placed timing with ideal clocks reads each
lane-to-top path about 100 ps late. The worst path runs from lane 0's
``res_valid`` through the decision unit's result select to
``u_decision.eob_cost_in_q[0]``, 16 cells deep.

.. code-block:: text

   detailed place report_worst_slack
   worst slack max -124.86
   Design area 18874 um^2 57% utilization.

That path is the reason why each lane is clocked early at the top (below).

Scan enable and the lockup latch
--------------------------------

The first tree stalled in setup repair for over 1,800 iterations on
``u_regport.held_write_data[28]``. With the enable free in the flow's SDC,
its functional input budget runs to cfg_clk flops through the core tree's
latency, and misses by 20 ps on a pin that functional mode holds at 0. The
top's flow SDC now drops setup from ``scan_en``. The shift mode's sign-off
still times it, and hold from it stays in the flow.

The lockup latch of chain 0 showed a 266 ps hold miss into the first core
flop, timed with the functional clocks, where cfg_clk's falling edge meets
core_clk's rising edge. The latch only passes data while the chains shift,
so the flow's SDC leaves paths from it out.

Macro clock pins
----------------

Each lane's clock pin hangs on a buffer beside it, taken from the tree net
whose measured arrival at the pin comes nearest the registers' mean less
the lane's latency and a further 25 ps, which pays for the lane-to-decision
path above. The banks are clocked with the registers.

.. code-block:: text

   register clock arrival 378.6 ps over 5135 pins, 343.2 to 425.6 ps
   gen_lane\[0\].u_lane/core_clk on clknet_0_core_clk: 246.0 ps at the pin against 247.1 ps, 116.4 um away
   gen_lane\[3\].u_lane/core_clk on clknet_0_core_clk: 268.8 ps at the pin against 247.1 ps, 132.4 um away
   u_bank_0.u_macro/clk on clknet_leaf_26_core_clk: 395.6 ps at the pin against 378.6 ps, 64.7 um away
   u_bank_1.u_macro/clk on clknet_leaf_25_core_clk: 404.9 ps at the pin against 378.6 ps, 89.8 um away

Hold repair
-----------

The second tree stopped in hold repair at the resizer's cap of 20% of the
instances.

.. code-block:: text

   [INFO RSZ-0046] Found 3723 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5094 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

We timed the tree without repair to see where the misses were. Most are on
scan-in pins (1,356) and flop data pins (796), then the banks' address and
write-data pins (about 300, each needing about 50 ps), and the register
port's 70 inputs and outputs against cfg_clk's 120 ps hold uncertainty.
The first two come from skew between the clock gates' branches and the free
registers.

================================  ======  ==============
Registers                         Count   Arrival, SS
================================  ======  ==============
Free                              1,456   385 ps mean, 337 to 501 ps
Behind the cost gates             1,911   406 to 449 ps
Behind the record and best gates    630   447 to 464 ps
Behind the other gates            1,138   407 to 431 ps
================================  ======  ==============

``-balance_levels`` is obsolete in this OpenROAD and changed nothing. We
also tried moving each gate's clock pin to a tree net earlier by its
branch's lag. With 165 gates on a few upper nets, their loads slowed those
nets and the registers' arrivals spread to 337 to 657 ps, so that script
was dropped. The repair now may add hold buffers up to 40% of the
instances.

.. code-block:: text

   [INFO RSZ-0046] Found 3784 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6478 hold buffers.
   worst slack max 0.5
   worst slack min 10.0

================================  ===================  ===================
Figure                            Before               After
================================  ===================  ===================
Setup WNS after the tree          -19.6 ps, stalled    +0.5 ps
Hold WNS after repair             not reached          +10.0 ps (margin)
Hold buffers                      5,094, at the cap    6,478
================================  ===================  ===================

The skew between gated and free registers is still about 80 ps and costs
about 6,500 hold buffers. Building the gated branches to the free
registers' latency is the open fix.
