Mutants
=======

``signoff run signoff/linnet_txs.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. The first run on the bench passed with
five survivors. One of them, a stuck-at on bank 1's complete flag in
``STATUS.BUSY``, showed that no test held a block complete in the second
bank while nothing else kept BUSY high. The ``tables`` run now holds back a
block's last beat and reads STATUS while the beat is released at each of
24 offsets, for blocks in both banks, and catches it.

=====================  ===================  ===================
Figure                 first run            with the BUSY test
=====================  ===================  ===================
all modules            passed, bar 26/30    27 of 30 (90%)
control logic          passed, bar 14/20    19 of 20 (95%)
=====================  ===================  ===================

The four survivors have no effect at the ports for a host that follows the
interface:

* ``rtl/txs_regport.sv:130``, the refusal branch's next state. The branch is
  reached only with the acknowledge low, and the other state goes to the
  same place a cycle later. In that cycle no access can start, because the
  port has not seen ``cfg_req`` low.
* ``rtl/txs_lane.sv:304``, the range memory read in every cycle. Only the
  wrapper's held data changes between the reads that are used.
* ``rtl/txs_rf_64x64.sv:16`` and ``rtl/txs_clock_gate.sv:10``, an inverted
  write clock on a cost memory or a cost-register gate. The write lands half
  a cycle earlier from inputs that are stable all cycle, and the tables are
  written only while the engine is stopped.

This reasoning was traced by hand and not proved; the sign-off's own
analysis left them as survivors.
