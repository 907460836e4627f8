Mutants
=======

``signoff run signoff/linnet_txs.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. The first run on the bench passed with
five survivors. One of them, a stuck-at on bank 1's complete flag in
``STATUS.BUSY``, showed that no test held a block complete in the second
bank while nothing else kept BUSY high. The ``tables`` run now holds back a
block's last beat and reads STATUS while the beat is released at each of
24 offsets, for blocks in both banks, and catches it.

Held low half
-------------

With the lane's table buses narrowed to 32 bits (RTL of f14807c), the lane
holds the low half of a table word until its high half arrives. The first
mutant run on that RTL, with the bench of fad49ed, passed its bars but left a
control mutant alive that lets a high-half write replace the held half::

   survivor 101 (control): rtl/txs_lane.sv:282: 'tbl_we && !tbl_half' stuck at 1, in the logic of gen_lane[2].u_lane.table_low

Every high half in the bench followed its own low half, so the mutant never
showed. The interface (Cost-memory window) says that only a write with
``POINTER[0] = 0`` is held, and that neither a core reset nor a TABLE_PTR
write changes the held half. A high half written alone therefore takes the
last low half written. The ``tables`` run now writes one full base word and
then three high halves alone: after a TABLE_PTR write, into the range table,
and after a window read. Each high half differs from the held one. The four
words are then read back from every lane, and the low half of the last three
must be the first word's. On the mutant the run fails at the first reused
low half read from lane 2::

   BENCH FAIL read of 013 returned 59a85012, expected 442ecb57 (mask ffffffff) (core cycle 80644, 80644.342 ns)

The mutant list records it as ``101,control,caught,"test=tables,seed=4"``.
The run was ``signoff run signoff/linnet_txs.toml --only
lock,design,bench,mutants -j 3`` on commit 47718a0, and it passed (SIGNOFF PARTIAL, bench 16 of 16, mutants 2 of 2).

=====================  ===================  ===================  ==================  ====================
Figure                 first run            with the BUSY test   three lanes         with the held-half
                                                                 (fad49ed)           test (47718a0)
=====================  ===================  ===================  ==================  ====================
all modules            passed, bar 26/30    27 of 30 (90%)       28 of 30 (93%)      28 of 30 (93%)
control logic          passed, bar 14/20    19 of 20 (95%)       18 of 20 (90%)      19 of 20 (95%)
=====================  ===================  ===================  ==================  ====================

The tool classed three more mutants of the 47718a0 run as equivalent (one
over all modules, two in control logic) and left them out of the counts.

Survivors
---------

The three survivors of the 47718a0 run have no effect at the ports for a host
that follows the interface. We traced each again on the three-lane RTL:

* ``rtl/txs_regport.sv:130``, the refusal branch's next state (WAIT_DROP
  turned into IDLE). The branch is reached only with the acknowledge low, and
  WAIT_DROP goes to IDLE a cycle later while it stays low. It does stay low.
  The bridge's acknowledge level rises no later than the core-reset flag and
  is cleared one ``core_clk`` cycle after it, so once the port sees the flag
  without the acknowledge it never sees that acknowledge. In the cycle
  between, no access can start, because the port has not yet seen
  ``cfg_req`` low.
* ``rtl/txs_lane.sv:316`` (304 before the buses narrowed), the range memory
  read in every cycle. The rate stage uses the memory's data two cycles after
  its own read, and the table port two cycles after its read. An extra read
  changes the wrapper's held data only a cycle after that. A range term with
  no read behind it is selected to 0.
* ``rtl/txs_clock_gate.sv:10``, an inverted clock at the gate of one cost
  register (BASE_EOB at 0x145). The register loads at the falling edge of the
  write cycle instead of the next rising edge. Its enable is a flop and its
  data is the bridge's held write data, which changes only when an access
  starts, so it loads the same value half a cycle earlier. The engine reads the cost registers only while
  it runs, and writes are refused then.

The earlier survivor on the range memory's write clock
(``rtl/txs_rf_64x64.sv:16``) was not drawn in this run.

This reasoning was traced by hand and not proved. The sign-off's own
analysis left them as survivors. Coverage, the netlist simulations and the
four-lane bench were not rerun with the new test.

Lane partition
--------------

The lane's own sign-off (``signoff run signoff/txs_lane.toml``) makes its
own draw of 30 mutants over ``txs_lane`` and its submodules and 20 in their
control logic. It runs them through the top's testbench, with the mutant in
every lane instance (``gen_lane[k].u_lane``). Its run on the RTL and
testbench of 596fc9e passed both bars with four survivors::

   survivor 9 (all): rtl/txs_lane.sv:316: u_range_costs.read_enable stuck at 1
   survivor 13 (all): rtl/txs_lane.sv:308: '~table_range' stuck at 1 in 'table_write & ~table_range', in the logic of u_base_costs.write
   survivor 98 (control): rtl/txs_lane.sv:103: lane_rst stuck at 0 as the condition of 'slot <= 4'd0;', in the logic of slot
   survivor 108 (control): rtl/txs_lane_rate.sv:47: u_rate.valid_s5 stuck at 1 in 'valid_s5 && (first_s5 || !seen)', in the logic of u_rate.eob

We traced each of them against the interface and the specification. None
can change a record, a register read or a handshake, so no check was added
to the testbench. The tool's own proof runs on the lane alone with free
inputs, where a table write can meet a running candidate, and it reported
mutant 13 as not equivalent in the first frame. The arguments below rest on
what the top allows.

* Survivor 9 is the top's survivor on the same line, and the reasoning given
  above still holds. The extra reads also fall in range-table write cycles,
  where the two-port macro reads a word that nothing uses.
* Survivor 13 raises the base memory's write enable in every range-table
  write. In that cycle the base memory's chip enable is low, because the
  table port does not address the base table and the lane reads its own
  tables only while a candidate is in its pipeline. A macro with its chip
  enable low ignores its write enable. The address would be the walk's, not
  the table port's, in any case. The two could meet only if a window write
  reached the lane while a candidate ran, and the interface (Cost-memory
  window) refuses every window access while the engine is running, which
  lasts until the block's record has been taken. The test that would catch a
  range write landing in the base table, a base load, a range load and a
  base readback from every lane, is already the ``tables`` run's first table
  load, and the mutant passes it.
* Survivor 98 leaves the lane's input slot register (four bits, shifted from
  ``rd_valid``) out of the core reset. The read sequencer clears its
  ``rd_valid`` flops with the same reset, so the register is 0 after five
  reset cycles, while the lane's control pipeline is held clear. The
  shortest core reset that the specification allows (Clocks and resets,
  32 ns) keeps the lane in reset for more than 30 ``core_clk`` cycles. The
  ``reset_alone`` and ``reset_min`` runs reset the core in mid-block and
  send new blocks afterwards, and the mutant passes them.
* Survivor 108 lets the end-of-block tracking load in cycles without a
  coefficient at stage 5 while no nonzero level has been seen. Inside a
  candidate there are no such cycles. The lane reads one half word in its
  slot of every group of four cycles, from the candidate's first half word
  to its last, and a pass that has started always runs to its end
  (specification, Data flow). Back-pressure on either port and gaps in
  ``coef_valid`` only delay the start of a pass. Between candidates the
  loaded values are never used. The result flops take the end of block at
  the edge where the first idle cycle loads, and the next candidate's first
  coefficient loads all three registers again. The ``stall`` run covers
  both kinds of back-pressure and the ``workload`` run back-to-back passes.

To check the three conditions that these arguments rely on, we bound a
monitor into every lane and ran the twelve runs once on 596fc9e. It sat
outside the testbench, which does not look inside the design, and was not
kept. Over 2,492 candidates, 2,889 range-table write cycles and 648 releases
of a lane reset it saw no cycle without a coefficient inside a candidate, no
range-table write in a cycle with a base-memory read, and the slot register
at 0 at every release.

The mutants were run again with ``signoff run signoff/txs_lane.toml --only
lock,design,bench,mutants -j 3`` on 596fc9e. It passed (SIGNOFF PARTIAL,
bench 15 of 15, mutants 2 of 2) with the same draw, the same four
survivors and the same figures. ``signoff run signoff/linnet_txs.toml
--only lock,design,bench -j 3`` passed the top's bench (16 of 16, 768 cycles
a block).

=============  ==================  ==================
Figure         lane sign-off       rerun (596fc9e)
=============  ==================  ==================
all modules    28 of 30 (93%)      28 of 30 (93%)
control logic  18 of 20 (90%)      18 of 20 (90%)
=============  ==================  ==================

Mutant 6, an inverted bit of the range memory wrapper's read data register,
was proved equivalent and left out of the counts. Coverage, the netlist
simulations and the four-lane bench were not rerun, since neither the RTL
nor the testbench changed.
