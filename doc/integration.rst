Integration notes
=================

Linnet-TXS is one hard block for each encoder core. It sits between the
forward transform to the north and reconstruction to the south, and talks to
firmware over a 250 MHz register port on its west edge. This page gives what
the chip needs to place, clock, power, test and bring up the block. Ports,
registers and the handshakes are in the interface specification.

Placement and pins
------------------

The block is a 365.04 x 91.26 um strip. Its pins are on three edges:

======  =====  ==========================================================
Edge    Layer  Pins
======  =====  ==========================================================
north   M5     ``coef_valid``, ``coef_ready``, ``coef_data``
south   M5     ``dec_valid``, ``dec_ready``, ``dec_data``
west    M4     clocks, resets, register port, ``scan_en``, scan chains
east           none
======  =====  ==========================================================

Signals use M1 to M7 inside the block. The supply pins ``VDD`` and ``VSS``
are the block's M8 and M9 straps (1.6 um wide at a 21.6 um pitch), which
the chip grid must join from above.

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

Test
----

``scan_en`` high selects shift on eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. Both clocks shift at 10 ns from their pins. The chains
are stitched by location and balanced within 10%, and each passes through
one lane. A chain that starts on ``cfg_clk`` flops crosses to ``core_clk``
through a lockup latch.

Views
-----

The hand-off views (GDS, LEF, Liberty at the slow, typical and fast
corners, the scan netlist, SPEF and the SDC of each mode) are built by the
Makefile from the routed database. The block is not routed yet, so none is
delivered at this stage.
