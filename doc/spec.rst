Linnet-TXS specification
========================

Linnet-TXS picks the AV1 transform type with the lowest rate-distortion cost
for one square luma transform block (4x4, 8x8 or 16x16). The forward
transform sends a descriptor and the coefficients of up to eight candidate
types. We store them in one of two coefficient banks, quantize and cost each
candidate in one of three lanes at one coefficient per lane per cycle, form
each candidate's RD cost in one decision pipeline and send the winner as one
128-bit record. The lane count is the parameter ``LANES`` of ``linnet_txs``,
3 by default, and a four-lane block can still be built from it. Everything
runs on ``core_clk`` at 1.0 GHz except the register port, which runs on
``cfg_clk`` at 250 MHz.

Port, descriptor, record and register layouts are in the Linnet-TXS
interface specification. This page gives the arithmetic, the scans and
contexts, the cost model, the micro-architecture, the floorplan and the
clocking.
The C model in ``model/`` implements the arithmetic of this page and is the
reference for every record.

Arithmetic
----------

Each candidate is processed coefficient by coefficient. For a coefficient
``c`` (signed 16 bits) with the block's ``quant``, ``round`` and ``dequant``
(unsigned 16 bits each):

.. code-block:: text

   a     = |c|                                  (0 to 32768)
   level = min(((a + round) * quant) >> 16, 32767)
   dq    = min(level * dequant, 32767)
   e     = a - dq                               (signed, -32767 to 32768)
   D    += e * e

``level`` can be nonzero for ``c = 0`` when ``round * quant`` is at least
65536. The sign of a coefficient is 1 when ``c < 0``. A nonzero level of a
zero coefficient is coded with sign 0.

The level map stores ``min(level, 15)``. The neighbor sums below read it.

Scans
-----

Positions are ``(r, c)`` with row ``r`` and column ``c`` in ``0 .. N-1``,
where ``N`` is 4, 8 or 16. The scan index runs from 0 (DC) to ``N*N - 1``.
The transform type (AV1 numbering, 0 to 15) selects a class and a scan:

=============================================  ==========  =================
Types                                          Class       Scan
=============================================  ==========  =================
0 to 9 (``DCT_DCT`` to ``IDTX``)               2D          zig-zag
10, 12, 14 (``V_DCT``, ``V_ADST``,             vertical    row by row
``V_FLIPADST``)
11, 13, 15 (``H_DCT``, ``H_ADST``,             horizontal  column by column
``H_FLIPADST``)
=============================================  ==========  =================

The zig-zag scan orders positions by diagonal ``d = r + c``. Within an odd
diagonal the row increases and within an even diagonal it decreases. For 4x4
this gives 0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15 as
``r*4 + c``. The row-by-row scan is raster order (``index = r*N + c``) and
the column-by-column scan is its transpose (``index = c*N + r``).

Coefficients arrive, and are stored, in scan order. Lanes walk each candidate
in reverse scan order, from index ``N*N - 1`` down to 0.

Contexts
--------

Every neighbor named here comes later in scan order than the position that
reads it, so in the reverse walk it has already been processed. Neighbors
outside the block read as level 0. ``m(p)`` is the stored level of
position ``p`` (at most 15).

Base-level context (positions below the end of block). The five neighbors
depend on the class:

==========  =================================================
Class       Neighbors as (row, column) offsets
==========  =================================================
2D          (0,1), (1,0), (1,1), (0,2), (2,0)
horizontal  (0,1), (1,0), (0,2), (0,3), (0,4)
vertical    (0,1), (1,0), (2,0), (3,0), (4,0)
==========  =================================================

.. code-block:: text

   s   = sum of min(m, 3) over the five neighbors
   mag = min((s + 1) >> 1, 4)
   2D:          ctx = 0 at DC, else mag + (1 if r+c < 2, 6 if r+c < 4, else 21)
   horizontal:  ctx = mag + 26 + 5 * min(c, 2)
   vertical:    ctx = mag + 26 + 5 * min(r, 2)

The context is 0 to 40, so a size needs 42 words of the base-cost table
with word 41 unused.

Range context (every position whose level is 3 or more, the end-of-block
position included). Three neighbors:

==========  ==========================
Class       Neighbors
==========  ==========================
2D          (0,1), (1,0), (1,1)
horizontal  (0,1), (1,0), (0,2)
vertical    (0,1), (1,0), (2,0)
==========  ==========================

.. code-block:: text

   mag = min((sum of m over the three neighbors + 1) >> 1, 6)
   ctx = mag                     at DC
   ctx = mag + 7                 2D: r < 2 and c < 2;  horizontal: c = 0;  vertical: r = 0
   ctx = mag + 14                otherwise

The range context is 0 to 20.

End-of-block context. The end of block ``eob`` is one more than the scan
index of the last nonzero level, or 0 when every level is 0. With
``i = eob - 1``:

.. code-block:: text

   eob_ctx = 0 if i = 0,  1 if i <= N*N/8,  2 if i <= N*N/4,  else 3

``eob_pt`` groups the end of block: 1 for ``eob = 1``, 2 for 2, and
``k + 2`` for ``2^k < eob <= 2^(k+1)``. A group ``eob_pt >= 3`` carries
``eob_pt - 2`` extra bits. A 4x4 block has groups 1 to 5, 8x8 1 to 7 and
16x16 1 to 9.

Costs
-----

All costs are 13-bit unsigned values in units of 1/512 bit, loaded by
firmware from the frame's adapted CDFs. The size index ``s`` is 0 for 4x4,
1 for 8x8 and 2 for 16x16.

==================  ===================================  ======================
Table               Index                                Held in
==================  ===================================  ======================
base                ``[s][ctx 0..41][level 0..3]``       lane base-cost SRAM
range               ``[s][ctx 0..20][symbol 0..3]``      lane range-cost SRAM
end of block        ``[s][eob_pt 1..9]``                 decision flops
base at EOB         ``[s][eob_ctx 0..3][level 1..3]``    decision flops
skip                ``[s][skip_ctx 0..12][0..1]``        decision flops
DC sign             ``[dc_ctx 0..2][sign 0..1]``         decision flops
type                per candidate, from the descriptor   decision pipeline
==================  ===================================  ======================

The rate of a coefficient with level ``L`` at scan index ``i``:

.. code-block:: text

   base   = base[s][ctx][min(L, 3)]             for i < eob - 1
   range  = q * range[s][rctx][3] + (k < 12 ? range[s][rctx][k - 3q] : 0)
            with k = min(L - 3, 12), q = min(k / 3, 4)      for L >= 3
   golomb = (2 * n - 1) * 512, n = bit length of (L - 14)   for L >= 15
   sign   = 512                                  for L > 0 and i > 0

The lane adds these over the positions ``i <= eob - 1`` (the base term only
below ``eob - 1``). Positions at and above ``eob`` add distortion and no
rate. The decision unit completes the rate:

.. code-block:: text

   eob = 0:  R = skip[s][skip_ctx][1]
   eob > 0:  R = skip[s][skip_ctx][0] + type_cost + eob_cost[s][eob_pt]
                 + 512 * max(eob_pt - 2, 0)
                 + base_eob[s][eob_ctx][min(L_eob, 3)]
                 + (L_dc > 0 ? dc_sign[dc_ctx][sign_dc] : 0)
                 + lane rate

``L_eob`` is the level at scan index ``eob - 1`` and ``L_dc`` the level at
index 0. The RD cost is

.. code-block:: text

   cost = ((R * lambda + 256) >> 9) + 128 * D

The winner is the candidate with the lowest cost. On equal cost the lower
candidate index wins.

Bounds. A coefficient adds at most 8191 + 4 * 8191 + 29 * 512 + 8191 =
63,994 to the rate, so 256 coefficients with the end-of-block, skip and type
terms stay below 16,410,700 < 2^24. ``e * e`` is at most 2^30, so D over
256 coefficients is at most 2^38 < 2^39 (every coefficient -32768 with a
dequantized value of 0 reaches it). ``R * lambda`` is below 2^40, and the
cost is below 2^31 + 2^45 < 2^48. No field of the record can overflow.

Where we differ from AV1
------------------------

* The first extra bit of the end-of-block group is costed at 512 like the
  others, not from its own CDF.
* Only square sizes up to 16x16 and the luma plane are supported, so there
  is one table set for each of three sizes.
* The scans are defined above by rule. The bitstream specification's tables
  were not available on this machine, so the match of the 8x8 and 16x16
  zig-zag direction against them has not been checked.
* Distortion is the plain sum of squared differences of transform
  coefficients, with no shift for the transform's scaling.

Data flow
---------

Ingress. The first beat after reset, and every beat after a block's last
coefficient beat, is descriptor beat 0. The ingress keeps one descriptor
copy for each bank, pairs coefficient beats into 128-bit bank words and
writes word ``candidate * 32 + index / 8`` of the free bank every second
cycle. A block is complete after its last coefficient beat. The ingress takes
a block's descriptor only when that bank's descriptor copy has been consumed,
and a coefficient word only when that bank is not being read. Otherwise
``coef_ready`` is low.

Passes. A pass reads one complete block from its bank. The read sequencer
counts cycles in groups of four slots, and lane ``k`` owns slot ``k`` of
every group. In round ``r`` lane ``k`` walks candidate ``r * LANES + k``
and, in each of its slots, reads the half word (four coefficients) that it
needs next, from the last half word of its candidate to the first. A lane
whose candidate number is past the block's count stays idle for that round.
A 16x16 candidate is 64 half words, so a round takes 256 cycles with any
number of lanes.

With three lanes slot 3 carries no read, and it is where a pass starts. The
sequencer ends a pass and starts the next one in the slot-3 cycle of the
pass's last group, so the next pass reads in the very next slot 0. A round
therefore starts in the cycle after the last read of the round before, both
within a pass and across the bank swap, and the read schedule has no
bubble. Eight 16x16 candidates take three rounds, 3 x 256 = 768 cycles a
block. A pass starts only once the next block is complete in the other bank,
and a pass that starts from idle waits up to three cycles for slot 3.

The ingress takes such a block in 4 + 512 beats at one beat a cycle, faster
than the lanes. It fills the free bank early and then holds ``coef_ready``
low while both banks are full. This back-pressure costs no lane cycle,
because the next block is complete before the pass ahead of it ends.

With ``LANES`` = 4, lane 3 reads in slot 3 and the next pass starts in the
cycle of that read. Eight 16x16 candidates then take two rounds (512
cycles), and the port, at 516 beats a block, sets the rate at 516 cycles.

Broadcast. At a pass start the read sequencer registers the pass's size,
quant, round and dequant on a parameter bus that holds them for the whole
pass, and sends ``pass_start``. Each lane registers the bus at
``pass_start``, and each lane stage takes the value that came with its
candidate's first coefficient, so passes run back to back without a gap.

Lanes. A lane takes a half word every four cycles and feeds its four
coefficients through one pipeline, highest scan index first. It keeps the
levels of the candidate's last five lines (diagonals, rows or columns by
class) in line buffers that hold exactly the neighbors named above, and it
sends its result (lane rate, D, eob, ``min(L_eob, 3)``, DC level nonzero and
DC sign) from flops once the candidate's DC coefficient is summed.

Decision. Lane results arrive one per cycle in candidate order, since lane
``k``'s reads sit in slot ``k``. At a pass start the block's lambda, types,
type costs, skip and DC sign contexts, size and count enter a four-entry
parameter queue. At the decision input each candidate result takes its own
copy of the block's parameters, and the entry is freed with the block's last
candidate. One pipeline completes R, multiplies by lambda in two stages,
forms the cost, compares against the block's best so far (strictly less
than) and writes the record register.

Output queue and stall. The record queue holds four records. A pass may
start only while the records queued plus the blocks in flight (started, no
record yet) are fewer than four. ``stall`` is this condition, registered,
and it holds back only the start of a pass. A pass that has started always
runs to its end, so no bank read, cost-memory read or lane register is ever
frozen. With ``dec_ready`` held high at most three blocks are in flight, so
the stall never costs throughput. This replaces the plan's stall that froze
every register at its own depth: the queue needs one slot more, and the
hazard of a frozen read disappears.

Latency
-------

Cycle numbers count from the bank read of a half word (cycle 0).

======  =============================================================
Cycle   Stage
======  =============================================================
0       bank samples the address
1       crossbar register (bank and half select)
2       lane input register, four coefficients
3+j     coefficient j (0 to 3): abs, + round, quant multiply, first half
4+j     product >> 16, clamp: level, written to the line buffer
5+j     neighbor sums, contexts, cost SRAM addresses; dequant multiply, first half
6+j     cost SRAM read, data registered in the wrapper; dequant second half, clamp
7+j     level select, rate terms; error, square first half
8+j     rate sum; square second half
9+j     distortion sum
======  =============================================================

The last coefficient of a half word is in both sums at cycle 12, against the
limit of 13. A block's record then takes the lane result flops (13), the
decision input (14), R complete (15), R x lambda (16, 17), the cost (18),
the compare (19) and the record register (20), against the limit of 21.

Memories
--------

=====================  ==========================  =======  ===========================================
Wrapper                Macro                       Macros   Organization
=====================  ==========================  =======  ===========================================
``txs_sram_256x128``   two ``fakeram_256x64``      4        bank word: 8 scan positions of one candidate
``txs_sram_128x64``    ``fakeram7_128x64``         1/lane   base costs, word ``s*42 + ctx``
``txs_rf_64x64``       ``fakeregfile_64x64``       1/lane   range costs, word ``s*21 + ctx``
=====================  ==========================  =======  ===========================================

A coefficient bank is one ``txs_sram_256x128`` with the ports of a 256x128
memory. It holds two ``fakeram_256x64`` macros (16.72 x 42 um each), one for
bits 63:0 and one for bits 127:64 of the word, which share chip enable,
write enable and address, so they are always enabled together. With the
lanes' cost memories the block has ten SRAM macros: four bank halves, three
``fakeram7_128x64`` and three ``fakeregfile_64x64``. For IR analysis each
``fakeram_256x64`` is charged 2.5 mW, the 5 mW of a 256x128 bank split over
its two halves, each ``fakeram7_128x64`` 2 mW and each
``fakeregfile_64x64`` 1.5 mW.

A cost word holds four costs, cost ``j`` in bits ``16j + 12 .. 16j``, and
bits ``16j + 15 .. 16j + 13`` are ignored. The cost-memory wrappers register
their read data in the cycle after the read and hold it until the next read.
The bank wrapper passes the macros' output through, because the crossbar
register loads the selected half word in the cycle after each bank read and
is its capture register.

We write the simulation models of all three macros (``sim/``). The kit's
``fakeram`` models OR new data into a rewritten word, which would corrupt a
bank on its second fill. Ours overwrite a written word, and drive X on the
read output after a cycle with chip enable low, as the kit's do. The kit
gives these macros a typical timing view only, so their timing is an
estimate.

Clocks and resets
-----------------

``cfg_clk`` clocks the register port and the ``cfg_clk`` half of the bridge.
Everything else is on ``core_clk``. The bridge is a four-phase level
handshake: the request level and the acknowledge level each cross through a
two-flop synchronizer, and address, write data and read data are held
stable in flops without reset behind them.

Each reset enters through ``txs_reset_sync``: two non-scan flops
(``DFFASRHQNx1``) that set asynchronously and release on the clock, followed
by two ordinary flops on the same clock. The output of the last flop is the
domain's reset. It asserts at the second clock edge after the pin falls and
releases at the fourth edge after the pin rises, so every flop of the domain
sees one clean edge. The handshake outputs (``coef_ready``, ``dec_valid``,
``cfg_ack``) are flops cleared from the third flop's output, so they fall at
the same edge as the domain's reset asserts and no transfer is accepted in
the cycle that the domain enters reset. A port accepts nothing while its
domain's reset is asserted.

================  ==========================================  ===========
Reset             What it clears                              Minimum low
================  ==========================================  ===========
``core_rst_n``    ingress, passes, lanes, decision pipeline,  32 ns
                  record queue, CTRL, STATUS, TABLE_PTR
``cfg_rst_n``     register port, PORT_STATUS, bridge          32 ns
                  request
================  ==========================================  ===========

Both lengths are eight ``cfg_clk`` cycles. For the core reset that covers
its own assertion (3 ns), the core-in-reset flag crossing to ``cfg_clk``
(12 ns), the port ending an outstanding access and dropping its request
(4 ns) and margin, so the core sees the request low before it leaves reset.
For the register-port reset it covers the assertion (12 ns), the core seeing
the request fall (3 ns), the core finishing an access already under way
(8 ns) and its acknowledge falling, so the port sees the acknowledge low when
it leaves reset.

A core reset alone. Blocks and records in flight are lost, and the engine
comes back disabled (``CTRL.ENABLE = 0``). The cost memories, the cost
registers and the lanes' held half of a table word keep their contents,
because they have no reset. The register
port answers every core access with ``cfg_ack`` and no effect while the core
is in reset, sets ``PORT_STATUS.REFUSED``, and ends an access already
outstanding the same way. The access may have taken effect in the core
before the reset, so firmware repeats it. For a ``TABLE_DATA`` access it
writes ``TABLE_PTR`` again and repeats the load from the low half of that
word.

A register-port reset alone. The core keeps running. An access that the
core side has already seen completes in the core and its acknowledge is
dropped. After the reset the port serves a request only if it saw
``cfg_req`` low while its reset was asserted, or later. The host holds
``cfg_req`` low while ``cfg_rst_n`` is low, so a request raised in the first
cycle after the reset ends is served once the port leaves reset, and an
access cut by the reset is never repeated.

Scan
----

Eight chains of scan flops (``SDFHx1``) are stitched by location after
global placement and balanced within 10%. Each lane carries two chain
segments, and each of the first six top chains ends in one of them, so with
three lanes two chains stay in the top. The reset synchronizers' first two
flops stay out of the chains. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1. Clock gates take ``scan_en`` as their test enable.

Sizes
-----

The first synthesis (commit ``abd3dd9``, ``make place``) counted 10,609
cells for a lane and 20,068 of the top's own, 62,504 in all with four lanes.
With three lanes the count is about 51,900, near the 50,000 cells that the
requirements estimate, and the requirements accept 768 cycles a block for
three lanes. ``LANES`` is therefore 3. The decision unit is about three
quarters of the top's logic, most of it the 147 cost registers (1,911
flops, each register behind its own clock gate).

Floorplan
---------

A 7 nm FinFET process does not allow an SRAM to be turned by 90 degrees,
so every macro is placed R0, MY, MX or R180. An upright
``fakeram_256x128`` is 84 um tall, more than the core height that 54% at
4:1 gives, which is why each bank is built from two 42 um halves. The first
full pass (runs 9 to 12) kept the 84 um bank, so its core was 90.72 um
high and its die 365.04 x 91.26 um, and it started at 44.3% with an empty
east end.

The outline was sized from the first placement of the three-lane top
(run 14), with each lane counted by its contents at its own placement in
run 13:

=====================  ==========  ==============================================
Contents               Area (um2)  Basis
=====================  ==========  ==============================================
top's own cells        3,318       run 14 placement (3,326 in run 16)
four bank halves       2,809       4 x 16.72 x 42 um
three lanes, cells     4,387.5     3 x 1,462.5, lane placement of run 13
three lanes, memories  1,785       3 x 595
total with tap cells   12,364      run 14
=====================  ==========  ==============================================

The plan had estimated 12,460 um2 and an outline of about 304 x 76.4 um.
On that outline (303.912 x 76.41 um) run 14 started at 53.7%, under the
54% start, so the outline was cut. At 54% the contents need a core of
12,364 / 0.54 = 22,900 um2. The core height comes from the east block,
where lanes 1 and 2 (36.72 um each) stack with 1.62 um of halo between
them: 75.06 um, or 278 rows of 0.27 um. The die adds 0.27 um above and
below and 0.216 um at each end for the outer rails, so it is 75.6 um high
and, at 4:1, 302.4 um wide.

========  ===================  ==========
Outline   Size                 Area (um2)
========  ===================  ==========
die       302.4 x 75.6 um      22,861
core      301.968 x 75.06 um   22,666
========  ===================  ==========

The die stays under the 23,300 um2 limit. The block starts at 54.5% with
the contents of run 14, and ``scripts/check_floorplan.tcl`` reads 54.6% on
the placement of run 16. The check counts each lane by its placed cells and
memories, not by its outline.

From west to east the die holds six full-height regions (x from the die's
west edge):

=============  ================  ===================================================================
Region         x (um)            Contents
=============  ================  ===================================================================
west column    0 to 10.80        clock entry, register-port pins, ``cfg_clk`` half of the bridge
west block     10.80 to 94.82    lane 0 (R0, pins east) in the south half; in the open rows north of
                                 it the core half of the bridge, the register file, the table
                                 loader, the table readback select and the end-of-block and
                                 base-EOB cost tables
channel        94.82 to 100.22   lane 0's pin vias and repair buffers, soft blockage beside lane 0
spine          100.22 to 212.76  the four bank halves along the north edge with the ingress between
                                 the two pairs; below them the read sequencer and crossbar; the rest
                                 of the decision unit in the south band
channel        212.76 to 218.16  pin vias and repair buffers of lanes 1 and 2, soft blockage
east block     218.16 to 302.18  lane 1 (MY) against the north edge, lane 2 (MY) against the south
                                 edge, pins west
=============  ================  ===================================================================

Each lane is 84.024 x 36.72 um. Lanes 0 and 2 sit on the core's south
edge and lane 1 on its north edge, 1.62 um above lane 2. That gap is all
halo, so its rows are removed. Each bank is a pair of upright halves whose
pin edges face each other across 11.88 um, the west half mirrored, and the
two pairs stand against the north edge with a 14.04 um gap between them
for the ingress.

Three rules hold: macros upright, no lane behind another lane, and a path
in rows from the west column to the spine. No lane's nets cross another
lane, and no net of the top runs over a lane. In run 12 lanes 0 and 3 sat
behind lanes 1 and 2, every net to them crossed a lane on M6, and the
detailed router needed 59 passes and still left four M5 shorts inside
lanes 1 and 2. Here every lane's pin edge faces top logic, and the register
port's nets reach the spine through the open rows north of lane 0. The
crossbar and broadcast registers reach each lane from the spine's nearest
edge. On the placed top of run 16 every broadcast register keeps 434 ps or
more to every lane with one copy, so none is cloned (run record Broadcast
registers: clones, Three lanes).

The end-of-block and base-EOB cost tables (1,856 flops) are not in the
spine's south band, where the plan put them, but in the open rows north of
lane 0, where the placer puts them when left free. Held in the south band
by a placement region (run 15), they filled its rows and pushed about
1,000 flops of the ingress's descriptor copies and the decision unit's
parameter entries out to the open rows. Their buses then crossed the west
bank pair, where M2 and M4 are closed, and global route was left with
4,939 congested cells. The decision input's lookup does not need the
tables near the lanes, because its path is deep logic (17 cells and one
net of fanout 50) rather than distance. At placement it kept +19.4 ps with
the tables free in run 16, against -5.3 ps with the region in run 15. The
placed slack of each arrangement is in the run record Top on the
three-lane floorplan (Cost tables).

The coefficient pins (66) are on the north edge over the gap between the
bank pairs, and the decision pins (130) on the south edge between x 120
and 195 um, both on M5. Clocks, the register port, resets and scan pins
(100) are on the west edge on M4, from y 38.99 to 74.33 um, beside the open
rows rather than lane 0.

The lane (run 13) has its 279 pins on M4 along its east edge, because M5
runs vertically. At 342 pins that edge would have filled about 47% of its
M4 tracks, so the table write and readback buses are 32 bits wide and the
lane assembles its 64-bit table word itself. Both cost memories stand
upright at the west end, mirrored so that their pin edges face east into
the logic and no east-west wire has to pass them. The range memory is
against the north edge and the base memory against the south edge, 7.9 um
further east. With the pin edges facing each other across a 13 um channel,
or with the range memory 40 um in, global route overflowed (453 and 1,611).
Each memory sits 0.54 um above a multiple of 2.16 um and 0.216 um east of
a multiple of 0.432 um, as run 8's did, so that its M4 pins meet the
tracks the same way. Off that alignment a base-memory pin beside the
memory's own M4 supply bar kept a short through 20 passes of detailed
routing, and on it the route ended clean after four. The lane's
utilization is 70.6% (cells and memories). The top places it R0 west of the spine and MY east
of it, so that its pin edge faces the spine. The lane routes signals on M2
to M5 only, and its abstract is written without layer bloat, so M6 and M7
over every lane belong to the top, which uses them for power only.

Lane boundary
-------------

The lane is hardened alone against its pin budgets (600 ps of the period
outside on each side), so its SDC must also say what hangs on its pins.
Each input is driven by a ``BUFx2_ASAP7_75t_R``. Each output carries the
load that the top's extraction puts on it, by pin group: the largest wire
and pin capacitance over the three lanes on run 43's routed top
(``scripts/lane_pin_loads.tcl``), rounded up to the next fF. One view
serves all three lanes, so the worst lane sets the load.

===================  =====  ===========  ===========  =======  =========
Outputs              Pins   Median (fF)  Worst (fF)   Lane     Load (fF)
===================  =====  ===========  ===========  =======  =========
``res_valid``        1      14.7         20.2         0        21
``res_rate``         24     13.0         25.6         1        26
``res_dist``         39     7.1          28.7         0        29
``res_eob``          9      13.4         25.3         1        26
``res_eob_level``    2      13.6         20.8         1        21
``res_dc_nz``        1      15.0         23.3         1        24
``res_dc_sign``      1      14.0         18.8         1        19
``tbl_rdata``        32     11.5         15.2         1        16
``scan_out``         2      22.9         29.3         0        30
===================  =====  ===========  ===========  =======  =========

The result nets run up to 115 um from a lane's pin edge to the decision
unit in the spine's south band, so most of their load is wire (lane 1's
``res_rate`` net of 25.6 fF has 25.1 fF of it). Up to release 1.3 every
output was loaded with 5 fF. The loads change the lane's sign-off, which
now times its outputs into them, but not its layout: every output keeps
the ``BUFx2_ASAP7_75t_L`` that port buffering puts there, because the
output paths keep ample slack (165 ps on ``res_eob[3]``). That buffer drives
27.6 fF at 177 ps of slew at SS (lane 1's ``res_eob[3]``), and the lanes'
view times such a lane-to-decision path about 7 ps better than the flat
timing of both levels (run 43).

Power and clock
---------------

The supply mesh and the block's supply pins are on M8 and M9. Below them
power uses followpins and straps on M5, M6 and M7:

======  ==========  ==========  ==============================================================
Layer   Width (um)  Pitch (um)  Use
======  ==========  ==========  ==============================================================
M1, M2  0.018       row         followpins
M5      0.12        10.8        pairs across the followpins, stopped at each lane,
                                and one more pair in the channel between the bank pairs
M5      0.12        5.4         three pairs over each bank half, across its M4 supply bars
M6      0.288       12.78       pairs joining M5 and the lanes' M5 supply pins
M7      0.288       2.7         straps joining M6 to M8, over the lanes as well as the spine
M8      1.6         10.8        mesh and supply pins
M9      1.6         21.6        mesh and supply pins
======  ==========  ==========  ==============================================================

In run 11 M6 reached the mesh by via stacks alone. Those stacks drew 1.6 um
M7 landings over M7's 0.64 um width limit (68 M7.W.2 markers) and fed each
lane through up to 17 um of M6, for 4.12% of drop on VDD. With the M7
straps run 12 read 1.46% on VDD and 1.62% on VSS, against the top's share
of 2%. On the three-lane grid, run 21's sign-off passes ``drc`` and reads
2.12% on VDD and 2.07% on VSS, over the top's 2%, worst at bank half
``u_bank_0.u_high``: the block's 10.8 um M5 pairs left one pair over each
16.72 um half, whose single strap gathered the half's 2.5 mW from all of
its M4 bars. Each half now has three M5 pairs of its own, 5.4 um apart, in
the banks' macro grid, joined to the block's M6; run 23 reads 1.26% on
VDD and 1.36% on VSS (``runs/top_last_misses.rst``). Run 24 reads 2.82%
on VDD, worst at a clock buffer in the 14 um channel between the bank
pairs, whose rows got supply only from the block's one M5 pair in it.
With the block's M5 pairs every 5.4 um, run 30 reads 0.88% on VDD and
0.99% on VSS, but their doubled via stacks slowed detailed routing (runs
30 and 34). The block's pairs are again every 10.8 um, with one more pair
in the middle of the channel, at 159.3 um from the core's west edge; on
run 36's tree database an estimate with the sign-off's supply script reads
0.88% on VDD and 0.86% on VSS. No sign-off of a routed top with this grid
exists yet.

The supply analysis puts a block's current on its pins' nodes nearest its
centre line, so an M6 pair must cross each lane row on that line. The
rows' centre lines are at y 18.63 um (lanes 0 and 2) and 56.97 um
(lane 1), 38.34 um apart. That is exactly three pitches of 12.78 um, so
the M6 pairs cross both centre lines with one pitch. The M5 and M6 pairs
take under 4% of their layers' tracks.

The lane's signals stay on M2 to M5 and its supply pins are its own M5
straps. The top's M5 supply stripes stop at each lane's edge, because the
M5 routing obstruction over each lane is made before the grid. In run 12
it was made after the grid, 18 stripe segments ran over the lanes and two
M5.S.1 markers followed in lane 2. The top reads the lane's abstract
without its M5 obstructions, because the global router takes M6 capacity
off above a block's own M5 obstructions, and the hand-off abstract keeps
them.

M6 and M7 over each lane carry the top's supply and none of its signals.
The global route step puts routing obstructions on both layers over each
lane, 1 um inside its outline, after the grid is drawn. Made before the
grid, they would stop the M6 pairs and M7 straps at each lane, as the M5
obstruction stops the M5 stripes.

Straps are sized from the SRAM powers above and the workload's logic power
(about 15 mW a lane), against 2% at the top and 1% in the lane, and the
top's IR analysis charges each lane with its own logic and memory power at
its supply pins. Run 13 read 0.78% in the lane, an estimate because the
memories' power rests on typical-only views.

``core_clk`` enters on the west edge and runs through the open rows north
of lane 0 to the spine, where a tree of ``BUFx12f`` buffers starts. The
memories' and lanes' clock pins are taken off the clock net before the tree
is built, so the builder does not give them a macro tree of their own. Once
the tree exists, each such pin gets a clock buffer beside it, hung on the
tree net whose arrival at the pin comes nearest its target. A memory's
target is the registers' mean arrival. A lane clocks its flops one lane
latency after its pin (108.7 ps at the slow corner in run 13's views), so
its target is that much earlier, less a further 25 ps that goes to the
lane-to-decision paths. Once the macros hang on the tree, every clock wire
longer than 60 um gets repeaters. In run 16 the east bank pair's buffers
hung on tree nets 120 to 148 um away, and one of them saw 515 ps of slew at
its input. In run 18 the repeaters took 19 buffers on 12 nets, and the slow
corner gave:

=====================  ================  ==============
Clock pins             Arrival (ps)      Target (ps)
=====================  ================  ==============
lanes 0, 1, 2          264.1, 235.4,     252.8
                       231.6
bank halves            348.1 to 378.7    386.5
=====================  ================  ==============

The top has about 165 clock gates, and their branches arrive after the
free registers (run 45: a median of 355.3 ps against 330.3 ps at SS). A
scan or data path from a free register into a gated one must cover that
skew, and a pair of flops under two gates loses most of its common clock
path to the 5% derates. Three measures keep the hold repair small. The
tree step delays the free registers' earliest leaves to within 45 ps of
the 95th percentile of all arrivals. The chains are stitched at
placement so that each gate's flops follow each other within tiles of
5.4 um of a column (``TXS_SCAN_TILE``). The memories are clocked 40 ps
before the registers' mean (``TXS_MEMORY_CLOCK_ADVANCE``). That covers
most of their 50 ps of hold, and their setup allows it, since every
memory pin kept over 300 ps of setup slack in run 45. The repair after the tree may use the R flavour's
delay cells (``HB1xp67`` to ``HB4xp67``), so that ``cfg_clk``'s 120 ps of
hold uncertainty takes a few cells rather than ten ``BUFx2``. The repair
on the global routes keeps them barred, because there one cost a path
13.6 ps of setup (runs 47 and 48). Both repairs aim at 6 ps of hold, and
the routed ECO mends what falls under 3 ps. The repair's own count of its
hold buffers wraps, so they are counted in the database
(``scripts/hold_buffers.tcl``). Release 1.4's routed top (run 54) holds
1,790, under the plan's aim of 2,000: 862 on ``core_clk`` scan inputs,
336 on its data inputs and gate enables, 358 on ``cfg_clk`` inputs, 169
on memory pins and 65 on output ports. Each lane holds 386.
