Reference model
===============

The reference model is a C99 program that computes the record Linnet-TXS
sends for every block, bit for bit. It takes the same inputs as the block: a
sequence of register writes that loads the cost tables, and the beats of the
coefficient port. For each block it decodes the descriptor, quantizes and
dequantizes every candidate, walks the candidate in reverse scan order with
the contexts and costs of the Linnet-TXS specification, completes the rate,
forms the RD cost and keeps the first candidate of lowest cost. Layouts,
reserved codes and addresses are those of the Linnet-TXS interface.

Table writes go through a model of the register map, not straight into
arrays. The cost-memory window therefore has its staging register (in the
block, the low half held in every lane), its auto-increment and the wrap of
``POINTER``, and a cost register keeps bits 12:0 of the written data. A window or cost-register write made while
``CTRL.ENABLE`` is set is dropped, as in the block. After the last write the
beats are processed as if the engine had been enabled.

The walk records which positions it has visited, and the model stops with an
error if a context reads a neighbor that the walk has not reached yet. This
is the property that lets a lane reuse its line buffers without clearing
them, and no case has hit the error.

Building and running
--------------------

``make -C model`` compiles ``model/txs_model.c`` with ``cc -O2 -std=c99
-Wall`` into ``build/model/txs_model``. It needs no library beyond libc.

==============================================  =====================================================
Command                                         Result
==============================================  =====================================================
``txs_model run TABLES BEATS``                  records on standard output, in the records format
``txs_model run --stats FILE TABLES BEATS``     also one line per candidate in ``FILE``: block,
                                                candidate, type, EOB, R, D and cost, in decimal
``txs_model gen --seed N --kind KIND --out P``  ``P.tables``, ``P.beats`` and ``P.records``, and a
                                                summary of the case on standard error
``txs_model scan N CLASS``                      the scan of size ``N`` and class ``2d``,
                                                ``horizontal`` or ``vertical``, as ``r*N + c``
``make -C model cases``                         regenerates the cases in ``tests/cases``
``make -C model check``                         regenerates the cases in ``build/model`` and runs
                                                the self-checks below
==============================================  =====================================================

For example, the expected records of the mixed case are printed by::

   build/model/txs_model run tests/cases/mixed.tables tests/cases/mixed.beats

Random numbers come from a 64-bit SplitMix generator, and the generator uses
integer arithmetic only, so a seed gives the same files on every host.

File formats
------------

Every file is read by ``$readmemh``. An optional first line starting with
``//`` says that the file is generated and by which command. Then each line
holds one hex value without a prefix. The first value is the number of
entries that follow, and we write it at the width of an entry.

============  ======  ===================================================================
File          Digits  Entry
============  ======  ===================================================================
``.tables``   11      one register write, ``{address[11:0], data[31:0]}``, in write order
``.beats``    16      one 64-bit beat of the coefficient port, in port order
``.records``  32      the 128-bit record of one block, in block order
============  ======  ===================================================================

A table load writes ``TABLE_PTR`` = 0x000 and then 256 ``TABLE_DATA`` words
for the base memory (low half first), ``TABLE_PTR`` = 0x100 and 128 words for
the range memory, and then every mapped cost register in address order. That
is 533 writes. Each write reaches every lane, so the files carry no lane
number. The testbench sets ``CTRL.ENABLE`` after the load, because the
tables file does not.

Test cases
----------

=============  ====  ======  ===  ===  =====  ========  ==========  =====
Case           Seed  Blocks  4x4  8x8  16x16  SIZE = 3  Candidates  Beats
=============  ====  ======  ===  ===  =====  ========  ==========  =====
``mixed``      1     40      18   13   9      0         120         2824
``sustained``  2     6       0    0    6      0         48          3096
``extremes``   3     32      11   9    7      5         162         5768
``worked``     none  1       1    0    0      0         3           16
=============  ====  ======  ===  ===  =====  ========  ==========  =====

Every generated case has one table set of random 13-bit costs. Descriptors
of the mixed and sustained cases, and of some extreme blocks, carry random
data in their reserved bits, and the type and type-cost slots of absent
candidates hold random values.

``mixed`` draws size, count (1 to 8) and all 16 types for most blocks. Two
thirds of the blocks take realistic parameters (dequantizer 4 to 1800 on a
log scale, ``quant = 65536 / dequant``, rounding 20% to 50% of the step,
lambda 32 to 65535) and the rest replace some of them with any 16-bit value.
Coefficients fall off along the scan, and a few blocks are all zero. Blocks
12 to 23 are back-to-back 4x4 and 8x8 blocks of one to three candidates.
Because a record shows only the winner, blocks 24 to 32 each hold a single
sparse candidate, one for every size and class.

``sustained`` is six blocks of eight 16x16 candidates with realistic
parameters and spread, which keeps the lanes busy for the throughput run.

``extremes`` holds coefficients of -32768 and 32767, quant, round, dequant
and lambda at 0 and 65535, levels from 0 to 32767 (including a sweep over
the range and Golomb boundaries), all-zero candidates, end-of-block positions
on both sides of group and context boundaries, reserved SIZE, SKIP_CTX and DC_CTX
codes, and type costs of 0 and 8191. Nine blocks contain candidates of equal
cost, for example identical coefficients under two horizontal types, so the
tie rule decides the record. Its table set has every 16x16 base cost of
level 3, range cost of symbol 3 and end-of-block cost at 8191, and several
4x4 costs at 0. It also puts noise in bits 31:13 of the cost-register writes.
The first block reaches D = 2^38 and R = 14,439,915.

Worked example
--------------

The worked case is small enough to follow by hand, and its expected record
and per-candidate values were typed in from the working below. Its tables
come from a formula (``model/worked_tables.awk``):

=====================  ===============================
Table                  Cost
=====================  ===============================
base, word ``w``       ``1000 * level + w``
range, word ``w``      ``300 * (symbol + 1) + w``
``eob_cost[s][p]``     ``3000 + 100 * s + p``
``base_eob[s][c][L]``  ``500 * L + 10 * c + s``
``skip[s][c][v]``      ``700 + 1000 * v + 10 * c + s``
``dc_sign[c][sign]``   ``150 + 100 * sign + 10 * c``
=====================  ===============================

The block is 4x4 with three candidates, SKIP_CTX 3 and DC_CTX 1. With quant
4096, round 8 and dequant 16 the level is ``(|c| + 8) >> 4`` and the
dequantized value is ``16 * level``. Lambda is 300.

Candidate 1 is ``H_DCT`` (type 11), so it uses the column scan and the
horizontal templates. Its end of block is 5, and only these positions count:

=====  ======  ====  =====  =====  ===========================================
Index  (r, c)  c     Level  e*e    Rate
=====  ======  ====  =====  =====  ===========================================
4      (0, 1)  50    3      4      end of block, range context 14: 314, sign 512
1      (1, 0)  -8    1      64     base context 26: 1026, sign 512
3      (3, 0)  0     0      0      base context 26: 26
2      (2, 0)  0     0      0      base context 26: 26
0      (0, 0)  100   6      16     base context 28: 3028, range context 2:
                                   1202 + 302
7      (3, 1)  -6    0      36
8      (0, 2)  3     0      9
13     (1, 3)  -4    0      16
=====  ======  ====  =====  =====  ===========================================

At the DC the base neighbors (0,1) and (1,0) hold 3 and 1, so the sum is 4,
the magnitude 2 and the context 2 + 26. The level 6 gives ``k = 3`` and
``q = 1``, so the range cost is one symbol 3 plus symbol 0. The lane rate is
6948 and D is 145. End of block 5 is group 4 with two extra bits and context
2, so

.. code-block:: text

   R    = 730 + 2000 + 3004 + 1024 + 1520 + 160 + 6948 = 15386
   cost = ((15386 * 300 + 256) >> 9) + 128 * 145 = 9015 + 18560 = 27575

where 730 is the skip cost, 2000 the type cost, 1520 the base-at-EOB cost of
level 3 and 160 the DC sign cost of a positive DC.

====  ===================  ===  =====  ===  =====
Cand  Type                 EOB  R      D    Cost
====  ===================  ===  =====  ===  =====
0     0 (``DCT_DCT``)      6    22508  254  45700
1     11 (``H_DCT``)       5    15386  145  27575
2     12 (``V_ADST``)      0    1730   257  33910
====  ===================  ===  =====  ===  =====

Candidate 2 has no nonzero level, so its rate is the skip cost 1730 alone.
Candidate 1 wins, and the record is
``0000000035db8000000091003c1a02d9``.

Self-checks
-----------

``make -C model check`` fails if any of these fails, and a file that is
missing counts as a failure.

===================  ==========================================================
Check                Passes when
===================  ==========================================================
regenerate           the three generated cases and the worked tables regenerate
                     byte for byte equal to ``tests/cases``
run                  ``run`` on the committed inputs gives the committed records
zig-zag 4x4          ``scan 4 2d`` is 0 1 4 8 5 2 3 6 9 12 13 10 7 11 14 15
worked example       the record and the per-candidate R, D and cost of the
                     worked case equal the values above
bounds               R < 2^24 and D < 2^39 for every candidate of every case
===================  ==========================================================

The option ``--perturb`` changes one value inside the model, so that each
check can be seen to fail. ``PERTURB=zigzag`` swaps entries 1 and 2 of the
4x4 zig-zag scan, ``PERTURB=rate`` adds 1 to the rate of the first candidate
evaluated, and ``PERTURB=dist`` adds 2^39 to its distortion. For example,
``make -C model check PERTURB=dist`` fails the bounds, worked-example,
regenerate and run checks.
