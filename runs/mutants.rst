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
lock,design,bench,mutants --out build/mut_helper/so1 -j 3`` on commit
47718a0, and it passed (SIGNOFF PARTIAL, bench 16 of 16, mutants 2 of 2).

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
