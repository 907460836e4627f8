Linnet-TXS interface
====================

This page gives everything that is seen at the block's ports and registers.
The arithmetic behind the record fields is in the Linnet-TXS specification.

Ports
-----

==================  ===  =====  =========  ==================  ===============================================
Port                Dir  Width  Clock      Edge, layer         Use
==================  ===  =====  =========  ==================  ===============================================
``coef_valid``      in   1      core_clk   north, M5           descriptor or coefficient beat valid
``coef_ready``      out  1      core_clk   north, M5           beat taken when both are high
``coef_data``       in   64     core_clk   north, M5           descriptor word or four coefficients
``dec_valid``       out  1      core_clk   south, M5           record valid
``dec_ready``       in   1      core_clk   south, M5           record taken when both are high
``dec_data``        out  128    core_clk   south, M5           decision record
``cfg_req``         in   1      cfg_clk    west, M4            access request, held until ``cfg_ack``
``cfg_we``          in   1      cfg_clk    west, M4            write when high
``cfg_addr``        in   12     cfg_clk    west, M4            32-bit word address
``cfg_wdata``       in   32     cfg_clk    west, M4            write data
``cfg_rdata``       out  32     cfg_clk    west, M4            read data, valid with ``cfg_ack``
``cfg_ack``         out  1      cfg_clk    west, M4            one-cycle pulse that ends the access
``core_clk``        in   1                 west, M4            core clock, 1.0 GHz
``cfg_clk``         in   1                 west, M4            register-port clock, 250 MHz, asynchronous
``core_rst_n``      in   1                 west, M4            core reset, active low, asynchronous
``cfg_rst_n``       in   1                 west, M4            register-port reset, active low, asynchronous
``scan_en``         in   1                 west, M4            shift enable, 0 in functional mode
``scan_in``         in   8                 west, M4            scan chain inputs
``scan_out``        out  8                 west, M4            scan chain outputs, 0 while ``scan_en`` is low
==================  ===  =====  =========  ==================  ===============================================

Coefficient port
----------------

A beat moves in a cycle where ``coef_valid`` and ``coef_ready`` are both high.
The sender holds ``coef_data`` while ``coef_valid`` is high and
``coef_ready`` low. ``coef_ready`` may fall without a beat. The sender may
drop ``coef_valid`` without a beat. A block is four descriptor beats
followed by the coefficient beats of its candidates, in candidate order,
with nothing between blocks.

Descriptor
~~~~~~~~~~

======  =========  ============  ==============================================
Beat    Bits       Field         Meaning
======  =========  ============  ==============================================
0       1:0        SIZE          0 = 4x4, 1 = 8x8, 2 = 16x16, 3 reserved
0       4:2        COUNT         number of candidates minus one (1 to 8)
0       8:5        SKIP_CTX      skip context, 0 to 12
0       10:9       DC_CTX        DC sign context, 0 to 2
0       15:11      reserved
0       31:16      QUANT         quantizer multiplier
0       47:32      ROUND         rounding offset
0       63:48      DEQUANT       dequantizer step
1       15:0       LAMBDA        RD multiplier
1       47:16      TYPE          candidate ``k``'s AV1 transform type in bits ``16 + 4k + 3 .. 16 + 4k``
1       63:48      reserved
2       63:0       TYPE_COST     candidate ``k`` (0 to 3) in bits ``16k + 12 .. 16k``, bits ``16k + 15 .. 16k + 13`` ignored
3       63:0       TYPE_COST     candidate ``k`` (4 to 7) in bits ``16(k-4) + 12 .. 16(k-4)``
======  =========  ============  ==============================================

Reserved bits are ignored. A reserved code is processed as the nearest
defined one and sets ``STATUS.DESC_ERR`` within two ``core_clk`` cycles of
descriptor beat 0: SIZE 3 runs as 16x16, SKIP_CTX 13 to 15 as 12 and
DC_CTX 3 as 2. The block then has 16x16 length and its
record is formed normally.

Coefficient beats
~~~~~~~~~~~~~~~~~

Candidate ``k`` follows in ``N*N/4`` beats (4, 16 or 64). Beat ``b`` carries
scan indices ``4b`` to ``4b + 3`` of that candidate's own scan, index
``4b + i`` in bits ``16i + 15 .. 16i`` as a two's-complement value.

Decision port
-------------

A record moves in a cycle where ``dec_valid`` and ``dec_ready`` are both
high. ``dec_data`` is held while ``dec_valid`` is high and ``dec_ready``
low. Every block gives exactly one record, in block order.

=========  ======  ==================================================
Bits       Field   Meaning
=========  ======  ==================================================
2:0        INDEX   winning candidate
6:3        TYPE    its transform type
15:7       EOB     its end of block, 0 to 256
39:16      RATE    R, in 1/512 bit
78:40      DIST    D
126:79     COST    RD cost
127                0
=========  ======  ==================================================

With ``dec_ready`` high, a block's record is valid at most 21 cycles after
the block's last bank read. With ``coef_valid`` and ``dec_ready`` held high,
eight 16x16 candidates take 768 cycles a block with three lanes (516 with
four), and, with three lanes, ``coef_ready`` is low for part of each block
while both banks are full.

Register port
-------------

An access starts when the port sees ``cfg_req`` high. The host holds
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack``. ``cfg_ack`` is
high for one cycle and ``cfg_rdata`` is valid in that cycle (0 on a write).
The host then drops ``cfg_req``, and the port starts the next access only
after it has seen ``cfg_req`` low. The host holds ``cfg_req`` low while
``cfg_rst_n`` is low.

Registers at 0x000 and 0x001 are in the ``cfg_clk`` domain and answer
without the core. Every other address is a core access. Its request level
crosses to ``core_clk`` through a two-flop synchronizer, the core's register
file carries out the access, and the acknowledge level crosses back through
another synchronizer. The register file registers its read decode: in the
access's first ``core_clk`` cycle it captures which register is read and the
decision unit's cost-register read data, and its read data register takes
the selected value one cycle later. A window read also waits for the lane's
table read.

While the core is in reset a core access ends with ``cfg_ack``, read data 0
and no effect, and sets ``PORT_STATUS.REFUSED``. An unmapped address reads
0 and ignores writes, and unused register bits read 0. The core-in-reset
flag reaches the port at most 19 ns after ``core_rst_n`` falls and clears
at most 19 ns after it rises. An access still open then ends refused at the
next ``cfg_clk`` edge. One acknowledged before then completed
normally, but the reset may undo its effect (CTRL, for example).

=============  ===========  ====  ===============================================================
Address        Name         Dom.  Contents
=============  ===========  ====  ===============================================================
0x000          ID           cfg   read only, 0x54585301
0x001          PORT_STATUS  cfg   bit 0 CORE_RESET (read only), bit 1 REFUSED (sticky, write 1 clears)
0x010          CTRL         core  bit 0 ENABLE, reset 0
0x011          STATUS       core  bit 0 BUSY (read only), bit 1 TABLE_ERR, bit 2 DESC_ERR (sticky, write 1 clears)
0x012          TABLE_PTR    core  bits 7:0 POINTER, bit 8 TABLE (0 base, 1 range), bits 10:9 LANE, reset 0
0x013          TABLE_DATA   core  cost-memory window, see below
0x100 + i      EOB_COST     core  ``eob_cost[s][p]`` at ``i = 16s + p - 1``, bits 12:0
0x140 + i      BASE_EOB     core  ``base_eob[s][ctx][L]`` at ``i = 16s + 4ctx + L - 1``
0x180 + i      SKIP_COST    core  ``skip[s][ctx][v]`` at ``i = 32s + 2ctx + v``
0x1E0 + i      DC_SIGN      core  ``dc_sign[ctx][sign]`` at ``i = 2ctx + sign``
=============  ===========  ====  ===============================================================

A cost-register write keeps bits 12:0 of the data, and a read returns them
with 0 above. Addresses inside these ranges that name no cost (for example
0x109) are unmapped.

BUSY is 1 while a block is anywhere past the ingress (a pass started or due,
a result in the decision pipeline, or a record queued) and while the ingress
holds part of a block. BUSY rises at the ``core_clk`` edge that takes a
block's first beat and falls at the edge that takes the last record. The
engine is running while ``ENABLE`` or ``BUSY`` is 1.

Clearing ``ENABLE`` drops ``coef_ready`` from the next cycle. Blocks that are
complete in a bank are still processed and their records sent. A block that
the ingress holds in part stays there, and the ingress continues it where it
stopped once ``ENABLE`` is set again.

Access time
~~~~~~~~~~~

A core access ends with ``cfg_ack`` in cycle 5 at the earliest and cycle 12
at the latest, over every phase of ``core_clk`` against ``cfg_clk``, with
``cfg_rst_n`` released clear of a ``cfg_clk`` edge (see below). Cycles
are counted from the cycle in which ``cfg_req`` is first high (cycle 0), so
``cfg_ack`` in cycle ``n`` was registered at the ``n``-th rising edge of
``cfg_clk`` after ``cfg_req`` rose. By case:

===============================================  =========  ====================  ====================
Access                                           Port idle  After a core access   After a port reset
===============================================  =========  ====================  ====================
ID, PORT_STATUS, or refused while core in reset  1          2                     7
Core access other than a window read             5          6                     11
TABLE_DATA read while the engine is stopped      6          7                     12
===============================================  =========  ====================  ====================

"After a core access" is a request raised in the cycle after ``cfg_req``
fell from a core access, the earliest that the host can raise it. A request
raised later, or after a refused access, gets the port-idle count. A window
read while the engine runs takes the second row's count. "After a port
reset" is a request raised in the cycle after the first ``cfg_clk``
edge after ``cfg_rst_n`` rises.

The counts do not depend on the clock phase. For a register read to an idle
port, the port samples ``cfg_req`` at edge 1 (4 ns) and raises its request
level. The core's synchronizer takes it at the first ``core_clk`` edge,
within 1 ns, and the core's acknowledge level rises six ``core_clk`` cycles
after that edge: one for the synchronizer's second flop, one for the
bridge to start the access, three in the register file and one for the
bridge's acknowledge. It rises between 10 and 11 ns, and the port's
synchronizer takes it at edge 3 (12 ns) at any phase, so ``cfg_ack`` is
registered at edge 5. Before the read decode was registered the
acknowledge rose between 9 and 10 ns, and the count was the same. A window
read adds three ``core_clk`` cycles for the lane, so its acknowledge rises
between 13 and 14 ns and is taken at edge 4.

The port waits for the acknowledge of a core access to fall before it takes
the next request, which costs one cycle when the host raises ``cfg_req`` in
the cycle after it fell. A core reset between the two accesses can remove
that cycle. A register-port reset leaves the port in that same
wait with its acknowledge synchronizer set. Counting from the first
``cfg_clk`` edge after ``cfg_rst_n`` rises as edge 1, the domain's reset is
released at edge 4 and the port takes a request at edge 8, six edges later
than an idle port would. If ``cfg_rst_n`` rises within the recovery window
of an edge, the synchronizer may release one edge later, and the figures of
the last column grow by one.

Cost-memory window
~~~~~~~~~~~~~~~~~~

The window addresses 32-bit halves of the 64-bit cost words: word
``POINTER >> 1``, low half when ``POINTER[0]`` is 0. The range table uses
words 0 to 63, so ``POINTER[7]`` is ignored there.

* A write with ``POINTER[0] = 0`` is held in every lane as the low half of
  the next word. A write with ``POINTER[0] = 1`` writes the held low half
  and the data as one 64-bit word into that table in every lane at once.
  The held half has no reset, so neither a core reset, a TABLE_PTR
  write nor a read changes it, and a high-half write with no low-half
  write since power-up writes an undefined low half.
* A read returns the addressed half of the word from the lane that ``LANE``
  selects, or 0 when ``LANE`` names no lane (3 in a three-lane block).
* Every window access, read or write, then adds 1 to ``POINTER`` (modulo
  256).

While the engine is running a window access or a cost-register write has no
effect (cost registers can still be read), leaves ``POINTER`` unchanged, reads 0 and sets ``STATUS.TABLE_ERR``.
Writes to CTRL, STATUS and TABLE_PTR are always taken.

Requests that meet
~~~~~~~~~~~~~~~~~~

* The register port takes one access at a time, so accesses are strictly
  ordered.
* A core register access and the engine never write the same flop. The only
  shared resources are the cost memories and cost registers, and the rule
  above settles them: firmware access wins while the engine is stopped, and
  the engine wins while it runs.
* Writing CTRL.ENABLE = 1 and a beat in the same cycle: the beat is taken
  from the cycle after the write reaches the core.
* A record handshake and a core reset: ``dec_valid`` falls with the reset's
  internal assertion, and a record not yet taken is lost.

Lane partition pins
-------------------

The lane ``txs_lane`` registers every input at its pins and drives every
output but ``scan_out`` from a flop. It has 279 pins.

=================  ===  =====  ===============================================
Pin                Dir  Width  Use
=================  ===  =====  ===============================================
``core_clk``       in   1      core clock
``lane_rst``       in   1      synchronous reset, active high
``scan_en``        in   1      shift enable
``scan_in``        in   2      two chain segments
``scan_out``       out  2      chain segment outputs, 0 while ``scan_en`` is low
``rd_valid``       in   1      a half word for this lane
``rd_data``        in   64     four coefficients, lowest scan index in 15:0
``rd_first``       in   1      first half word of the candidate (its highest indices)
``rd_last``        in   1      last half word of the candidate (indices 0 to 3)
``rd_class``       in   2      0 2D, 1 horizontal, 2 vertical
``pass_start``     in   1      parameter bus is new
``prm_size``       in   2      0 4x4, 1 8x8, 2 16x16
``prm_quant``      in   16
``prm_round``      in   16
``prm_dequant``    in   16
``tbl_we``         in   1      table write of one half word
``tbl_re``         in   1      table read of one half word
``tbl_sel``        in   1      0 base, 1 range
``tbl_half``       in   1      0 bits 31:0, 1 bits 63:32 of the 64-bit table word
``tbl_addr``       in   7      word address
``tbl_wdata``      in   32     write data
``tbl_rdata``      out  32     read data, the half that ``tbl_half`` named
``res_valid``      out  1      result valid, one cycle
``res_rate``       out  24     lane rate
``res_dist``       out  39     D
``res_eob``        out  9      end of block
``res_eob_level``  out  2      ``min(L_eob, 3)``, 0 when eob is 0
``res_dc_nz``      out  1      DC level nonzero
``res_dc_sign``    out  1      DC sign
=================  ===  =====  ===============================================

The table port moves 32 bits at a time. A write with ``tbl_half`` = 0 is
held in the lane, and ``tbl_sel`` and ``tbl_addr`` are ignored for it. A
write with ``tbl_half`` = 1 writes ``tbl_wdata`` and the held half as one
64-bit word into the memory that ``tbl_sel`` names, at ``tbl_addr``. The
held half must be written at least one cycle before the high half. A read
returns on ``tbl_rdata`` the half of the word that ``tbl_half`` names, valid
from the fourth cycle after the cycle in which ``tbl_re`` is high until the
fourth cycle after the next read. The table port is used only while the
engine is stopped, and it then takes priority over the lane's own reads.
