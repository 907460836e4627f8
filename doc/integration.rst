Integration notes
=================

Linnet-TXS is one hard block for each encoder core. It sits between the
forward transform to the north and reconstruction to the south, and talks to
firmware over a 250 MHz register port on its west edge. This page gives what
the chip needs to place, clock, power, test and bring up the block. Ports,
registers and the handshakes are in the Linnet-TXS interface specification.

Placement and pins
------------------

The block is a strip of 302.4 x 75.6 um (22,861 um2, 4:1), under the
23,300 um2 limit. Its core is 301.968 x 75.06 um in 278 rows, and the block
starts at 54.6% of it on the placement of run 16. The Linnet-TXS
specification (Floorplan) derives the outline from the placed contents of
runs 13 and 14. Lane 0 sits in the south-west corner with open rows above
it, lanes 1 and 2 are stacked at the east end, and the four bank halves
stand along the north edge in the middle.

Its pins are on three edges (positions in um from the die's south-west
corner, as placed by the floorplan script):

======  =====  =====  ==========================  ==========================================================
Edge    Layer  Pins   Span                        Signals
======  =====  =====  ==========================  ==========================================================
north   M5     66     x 150.5 to 162.5            ``coef_valid``, ``coef_ready``, ``coef_data``
south   M5     130    x 120 to 195                ``dec_valid``, ``dec_ready``, ``dec_data``
west    M4     100    y 38.99 to 74.33            clocks, resets, register port, ``scan_en``, scan chains
east                                              none
======  =====  =====  ==========================  ==========================================================

The north pins stand over the gap between the two bank pairs, where the
ingress is, and the west pins beside the open rows north of lane 0.
Signals use M1 to M7 inside the block. The supply pins ``VDD`` and ``VSS``
are the block's M8 and M9 straps, 1.6 um wide, M8 every 10.8 um and M9
every 21.6 um, which the chip grid must join from above.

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
rail in all. The lane of run 13 reads 0.78%, an estimate because the
memories' power rests on typical-only views. The top of run 23 (release
1.0), with three M5 supply pairs of its own over each bank half, reads
1.26% on VDD and 1.36% on VSS, within its 2%; run 21, without them, read
2.12% and 2.07%. The top of run 24 (release 1.1), on the same grid, reads
2.82% on VDD (over its 2%) and 1.89% on VSS, worst at a clock buffer in
the channel between the bank pairs, which one M5 pair fed. With the
block's M5 pairs every 5.4 um the top of run 30 reads 0.88% on VDD and
0.99% on VSS. The current grid has pairs every 10.8 um and one more pair
in the channel; the top of run 40 reads 0.90% on VDD and 0.88% on VSS on
it. The analysis feeds the block's M9 straps as ideal sources, so the chip's own drop up to the block's M8 and M9 supply pins
comes on top of these figures.

With three lanes, eight 16x16 candidates take 768 cycles a block sustained,
and the block holds ``coef_ready`` low while both coefficient banks are
full. The bench on the three-lane RTL passes in the lane's sign-off of
run 13 and measures 768 cycles a block (``workload``).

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
``core_clk`` through a lockup latch. Every chain, in the top and in a lane,
leaves through an AND with ``scan_en`` ahead of its port buffer, because
its last flops have no reset. ``scan_out`` is therefore 0 in functional
mode from power-up, and follows the chain while ``scan_en`` is high.

Views
-----

The hand-off views (GDS, LEF, Liberty at the slow, typical and fast
corners, the scan netlist, SPEF and the SDC of each mode) are built by the
Makefile from the routed database. ``make handoff`` built them from run
43's routed top and routed lane, both signed off (SIGNOFF PASS), in one
``make signoff`` from a clean checkout of release 1.3.

Open
----

Both levels are signed off by one ``make signoff`` from a clean checkout
of release 1.3 (run 43), and the project's checks pass. The top meets
timing at every corner in both modes (setup +10.1 ps at SS, hold +3.1 ps
at FF; the flat timing with the lanes' own netlist reads +2.7 ps of
setup), IR drop (0.90% on VDD, 0.88% on VSS) and slew (worst 300.5 ps
against 320 ps). Still open:

* The top holds 7,152 hold buffers, against the plan's aim of well under
  2,000. Chains that keep each clock gate's flops together in 5.4 um
  tiles, with delay cells in the tree step's hold repair, gave 2,346 and
  passed sign-off in run 45, but are not the default yet.
* The lanes' timing view reads the lane-to-decision paths about 7 ps
  better than the lanes' own netlist does; the ECO's margin covers that
  on the paths that it mends.
* The scan shift simulation has no delays.

Power on the sign-off's workload is 71.4 mW for the top with its lanes and
15.0 mW for one lane (run 43), estimates since the SRAM views are typical
only.
