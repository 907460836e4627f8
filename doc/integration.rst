Integration notes
=================

Linnet-TXS is one hard block for each encoder core. It sits between the
forward transform to the north and reconstruction to the south, and talks to
firmware over a 250 MHz register port on its west edge. This page gives what
the chip needs to place, clock, power, test and bring up the block. Ports,
registers and the handshakes are in the Linnet-TXS interface specification.

Placement and pins
------------------

The block is a strip of about 304 x 76.4 um, derived for 54% starting
utilization at 4:1 in the Linnet-TXS specification (Floorplan). That outline
is the plan's estimate from trial synthesis. No run has placed the
three-lane design yet, and its first placement will set the final figure,
within the 23,300 um2 that the limits allow. The last routed top (run 12)
was the four-lane design on a 365.04 x 91.26 um die.

Its pins are on three edges:

======  =====  =====  ==========================================================
Edge    Layer  Pins   Signals
======  =====  =====  ==========================================================
north   M5     66     ``coef_valid``, ``coef_ready``, ``coef_data``
south   M5     130    ``dec_valid``, ``dec_ready``, ``dec_data``
west    M4     100    clocks, resets, register port, ``scan_en``, scan chains
east                  none
======  =====  =====  ==========================================================

Signals use M1 to M7 inside the block. The supply pins ``VDD`` and ``VSS`` are the block's M8 and
M9 straps (1.6 um wide, M9 at a 21.6 um pitch in run 12), which the chip
grid must join from above.

Contents
--------

The block holds three lane partitions (``txs_lane``, the parameter
``LANES`` = 3; a four-lane block can still be built from it) and ten SRAM
macros:

======================  =====  ===============================  =================
Macro                   Count  Use                              Power for IR
======================  =====  ===============================  =================
``fakeram_256x64``      4      two halves of each of two banks  2.5 mW each
``fakeram7_128x64``     3      base costs, one in each lane     2 mW each
``fakeregfile_64x64``   3      range costs, one in each lane    1.5 mW each
======================  =====  ===============================  =================

The static drop is shared out as 2% at the top and 1% in the lane, 3% per
rail in all. Run 12 read 1.46% on VDD and 1.62% on VSS at the top of the
four-lane design, and run 8 read 0.78% in the lane. Both come from the
previous floorplan, so for the three-lane block they are only estimates.

With three lanes, eight 16x16 candidates take 768 cycles a block sustained,
and the block holds ``coef_ready`` low while both coefficient banks are
full. No bench run of the three-lane RTL is recorded yet. The four-lane
design measured 516 cycles a block (bench ``workload``).

Clocks and resets
-----------------

================  =======  ===============================================
Input             Period   Notes
================  =======  ===============================================
``core_clk``      1.0 ns   every register except the register port's
``cfg_clk``       4.0 ns   register port only, asynchronous to core_clk
``core_rst_n``    32 ns    minimum low time, asynchronous assertion
``cfg_rst_n``     32 ns    minimum low time, asynchronous assertion
================  =======  ===============================================

Either reset can be asserted alone. Each is synchronized inside the block,
so it needs no synchronizer outside. The host must hold ``cfg_req`` low
while ``cfg_rst_n`` is low. The port budgets that the block is closed to
are 400 ps outside on the coefficient port, 450 ps on the decision port and
2.0 ns on the register port, counted from the mean clock arrival at the
block's registers, with a BUFx2 driving each input and 5 fF on each output.

A register access that goes to the core crosses to ``core_clk`` and back,
so the host waits several ``cfg_clk`` cycles for ``cfg_ack``. The interface
specification gives the bound by case (Register port, Access time). The
register file now registers its read decode, which adds one ``core_clk``
cycle to every core access but leaves the count in ``cfg_clk`` cycles as it
was. The change answers the -33.0 ps setup miss of run 12 on the read path
from ``u_bridge_core.access_address`` to ``u_regfile.access_read_data``.

Bring-up
--------

After reset the engine is disabled and ``coef_ready`` is low. Firmware:

1. Reads ID (0x000) and PORT_STATUS (0x001). CORE_RESET must be 0.
2. Loads the base and range cost memories through TABLE_PTR and TABLE_DATA,
   low half then high half of each word. Every lane gets the same data.
3. Writes the end-of-block, base-at-EOB, skip and DC sign cost registers.
4. Sets CTRL.ENABLE.

The cost tables keep their contents through a core reset, so after one only
step 4 is needed. Tables can only be changed while ENABLE and BUSY are both
0. A write while the engine runs is dropped and sets STATUS.TABLE_ERR.
Readback selects a lane with TABLE_PTR.LANE (0 to 2), and a lane number of 3
reads 0.

Test
----

``scan_en`` high selects shift on eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. Both clocks shift at 10 ns from their pins. The chains
are stitched by location and balanced within 10%. Each lane carries two
chain segments, so with three lanes six of the chains pass through a lane
and two stay in the top. A chain that starts on ``cfg_clk`` flops crosses to
``core_clk`` through a lockup latch.

Views
-----

The hand-off views (GDS, LEF, Liberty at the slow, typical and fast
corners, the scan netlist, SPEF and the SDC of each mode) are built by the
Makefile from the routed database. The three-lane design has not been
routed yet, so no views of it are delivered.

Open
----

The block is not signed off. These items are open for the three-lane
design, and none of the runs they need has been made yet:

* Synthesis and placement, which replace the plan's outline and region
  widths with measured figures and show whether 54% holds. The four-lane
  floorplan of runs 9 to 12 started at 44.3%.
* The lane hardened again on about 84 x 36.7 um with its 279 pins on one
  short edge, placed and routed with no pin-access marker.
* The top's global route with no overflow and no top net over a lane, and
  its detailed route with no marker inside a lane. Run 12 ended with four
  M5 shorts inside lanes 1 and 2 from nets that crossed them.
* Placed timing at SS of the decision input paths, whose cost tables stay
  in the spine within about 75 um of every lane's pins.
* The power grid with M7 straps over the lanes and an M6 supply pair on each
  lane row, through the top's ``ir`` and ``drc`` checks.
* A clock tree that balances the gated branches against the free registers,
  with the chains stitched again after it. Run 9 needed 6,478 hold buffers,
  and the aim is well under 2,000.
* The bench on the three-lane RTL: the sustained 768-cycle workload with
  both latencies, the back-pressure on ``coef_ready`` costing no lane
  cycle, the register access times, and table load and readback through
  every lane.
* Timing of the register read path with its registered decode, at SS on the
  routed top.
