Integration notes
=================

Linnet-TXS is one hard block for each encoder core. It sits between the
forward transform to the north and reconstruction to the south, and talks to
firmware over a 250 MHz register port on its west edge. This page gives what
the chip needs to place, clock, power, test and bring up the block. Ports,
registers and the handshakes are in the Linnet-TXS interface specification.

Every figure on this page is from run 54, the ``make signoff`` of release
1.4 (commit ``8e75a13``), which signed off both levels, unless another run
is named. The figures of earlier runs stay with their run records, the
top's drop by run in ``runs/top_last_misses.rst`` (Static drop at the top,
runs 21 to 43).

Placement and pins
------------------

The block is a strip of 302.4 x 75.6 um (22,861 um2, 4:1), under the
23,300 um2 limit. Its core is 301.968 x 75.06 um in 278 rows. The
Linnet-TXS specification (Floorplan) derives the outline, and the block
was sized to start at 54.6% of its core (run 16's placement). Lane 0 sits
in the south-west corner with open rows above it, lanes 1 and 2 are
stacked at the east end, and the four bank halves stand along the north
edge in the middle.

Its signal pins are on three edges (positions in um from the die's
south-west corner, read from the hand-off LEF):

======  =====  =====  ==========================  ==========================================================
Edge    Layer  Pins   Span                        Signals
======  =====  =====  ==========================  ==========================================================
north   M5     66     x 150.576 to 162.456        ``coef_valid``, ``coef_ready``, ``coef_data``
south   M5     130    x 120.288 to 194.616        ``dec_valid``, ``dec_ready``, ``dec_data``
west    M4     100    y 39.168 to 74.184          clocks, resets, register port, ``scan_en``, scan chains
east                                              none
======  =====  =====  ==========================  ==========================================================

The north pins stand over the gap between the two bank pairs, where the
ingress is, and the west pins beside the open rows north of lane 0.
Signals use M1 to M7 inside the block, and no top-level wire runs over a
lane.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, each
1.6 um wide and running the full width or height of the core. Their
centres, in um from the die's south-west corner:

=====  =============================  ==============================
Net    M8, 7 horizontal straps        M9, 14 vertical straps
=====  =============================  ==============================
VDD    y = 6.57 + 10.8 k (k = 0..6)   x = 9.216 + 21.6 k (k = 0..13)
VSS    y = 2.97 + 10.8 k (k = 0..6)   x = 5.616 + 21.6 k (k = 0..13)
=====  =============================  ==============================

The chip grid must join them from above. Inside, the block's grid has M5
pairs every 10.8 um, one more pair in the channel between the bank pairs
and three pairs of its own over each bank half.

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

Power and IR drop
-----------------

The static drop is shared out as 2% at the top and 1% in the lane, 3% per
rail in all. The analysis feeds the top's M9 straps (and the lane's M5
supply pins) as ideal sources, so the chip's own drop up to the block's
supply pins comes on top of these figures.

===============  ===============================  =====================  =====================
Level            Static drop VDD                  Static drop VSS        Power (workload, TT)
===============  ===============================  =====================  =====================
``txs_lane``     0.78% (limit 1%)                 0.73%                  15.0 mW
``linnet_txs``   1.16% (limit 2%), at a leaf      0.93%                  71.3 mW with its
                 clock buffer near (181.9, 75.1)                         three lanes
===============  ===============================  =====================  =====================

The power is the sign-off's on the bench's sustained run (``workload``),
from activity without cell delays, so glitch power is left out. The
memories' power and timing rest on typical-only views, so power and drop
are estimates. Of the top's 71.3 mW, 66.3 mW is drawn by the lanes and
the bank memories (the sign-off's macro power).

Timing
------

The block is closed at 1.0 GHz on ``core_clk`` and 250 MHz on
``cfg_clk``, setup at SS and hold at every corner, with 5% OCV, in the
functional and the scan shift mode:

=============================================  ====================================
Figure                                         Run 54
=============================================  ====================================
Top setup at SS (sign-off, lanes as views)     +10.9 ps
Top hold at FF                                 +3.1 ps
Top setup at SS, flat with the lanes' netlist  +7.8 ps
Lane setup at SS, hold at FF                   +9.1 ps, +6.7 ps
Worst output setup, output hold                +88.8 ps at SS, +5.7 ps at FF
Worst slew (limit 320 ps)                      298.7 ps at SS
=============================================  ====================================

The worst flat setup path runs from lane 0's ``res_valid`` to the
decision unit. The lanes' timing view reads such paths up to 4.2 ps
better than the flat timing does (``runs/lane_boundary.rst``), and the
timing ECO keeps 10 ps of setup margin for it.

Clocks arrive at the block's registers, on average, after:

============  ========  ========  ========
Clock         SS        TT        FF
============  ========  ========  ========
``core_clk``  319.1 ps  239.2 ps  195.3 ps
``cfg_clk``   65.7 ps   48.0 ps   37.9 ps
============  ========  ========  ========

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
block's registers (the table above), with a BUFx2 driving each input and
5 fF on each output.

A register access that goes to the core crosses to ``core_clk`` and back,
so the host waits several ``cfg_clk`` cycles for ``cfg_ack``. The interface
specification gives the bound by case (Register port, Access time). The
register file registers its read decode, which adds one ``core_clk`` cycle
to every core access but leaves the count in ``cfg_clk`` cycles unchanged.

With three lanes, eight 16x16 candidates take 768 cycles a block
sustained, as the bench measures in the sign-off of both levels, and the
block holds ``coef_ready`` low while both coefficient banks are full.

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
are stitched by location and balanced within 10%, 647 flops each on the
top. Each lane carries two chain segments, so with three lanes six of the
chains pass through a lane and two stay in the top. A chain that starts on
``cfg_clk`` flops crosses to ``core_clk`` through a lockup latch. Every
chain, in the top and in a lane, leaves through an AND with ``scan_en``
ahead of its port buffer, because its last flops have no reset.
``scan_out`` is therefore 0 in functional mode from power-up, and follows
the chain while ``scan_en`` is high. The scan shift simulation on the
routed top has no delays, so it proves the order and polarity of every
chain but not its shift timing.

Views
-----

``make handoff`` built the hand-off views from run 54's routed top and
routed lane, both signed off, in ``build/handoff/``:

==========================================  ==============================================
File (for each level)                       Contents
==========================================  ==============================================
``LEVEL.gds``                               layout (the top's holds its lanes)
``LEVEL.lef``                               abstract with pins and supply straps
``LEVEL_{slow,typical,fast}.lib``           timing at SS, TT and FF
``LEVEL_{slow,typical,fast}.spef``          extracted parasitics at each corner
``LEVEL.v``                                 scan netlist
``LEVEL_{func,shift}_{slow,typical,fast}``  constraints of each mode and corner (``.sdc``)
==========================================  ==============================================

The constraint files are plain SDC and source nothing. The port budgets
count from the mean clock arrival at the level's registers, so each
input and output delay is written as its budget plus the routed clock's
arrival at the register nearest that mean, and that arrival differs by
corner. Read the file of the same corner as the Liberty and SPEF. Its
header names the register and the arrivals. ``make handoff`` reads each
file in plain OpenSTA with the delivered netlist, Liberty and SPEF, fails
on any warning, and compares its worst setup and hold slack with the
project's own constraints (``scripts/check_handoff_sdc.sh``). In shift
mode OpenSTA times no register behind an ``ICG`` cell with the kit's
Liberty as delivered, because the condition on the gate's falling arc
disables its clock arc. The sign-off and that check read the kit's
libraries with the condition removed.

Open
----

The lanes' timing view reads the lane-to-decision paths up to 4.2 ps
better than the lanes' own netlist and wires do (Timing). The flat timing
check of both levels guards them at sign-off, and the ECO's margin covers
the gap only on the paths that it mends.
