Netlist four-state check (runs 31 to 33)
========================================

``scripts/check_xprop.sh --netlist`` runs the four-state reset check on
the netlists of both levels. Release 1.1 left it failing for two causes
(``signoff/pending``). Both are fixed at the cause, with no reset added.

Lane accumulators
-----------------

The rate and distortion sums (``u_rate.rate``, ``u_dist.distortion``) have
no reset and are cleared by the candidate's first coefficient. On the
lane's synthesized netlist the first record still read unknown::

    xprop: error at 17534.00 ns: record 0 is 0XX000XxxxxxXXX0000XxxX0XXxX0XxX, expected 0000000035db8000000091003c1a02d9

We traced the lane's sums cycle by cycle. At the first coefficient the
cleared operand was 0 and the term known, yet bits 17, 19 and 20 of
``rate`` came out unknown. ABC maps the clear, the adder and the hold
multiplexer of the enable as one cone, and bit 20 became
``OA21(QN, ..., OAI21(..., QN))``, which is ``QN & ~QN`` once the clear is
applied. A kept net for the cleared operand did not help: the
``keep`` wire is only an extra output of ABC's cone, and ABC still read the
flops directly for the carries (the check failed the same way).

The cleared operand now comes from ``rtl/txs_lane_clear.sv``, which carries
``keep_hierarchy``, so ABC maps it apart and the adder sees it as an input.
Each bit becomes an ``AND2`` with the inverted first flag (24 and 39 of
them, with an inverter and a few buffers for the flag). ABC maps the rest
of the lane afresh as well, to 10,620 cells and 1,911.6 um2 against 10,903
cells and 1,950.1 um2 before. The mutant runs of the lane and of the top
leave the same surviving sites as ``runs/mutants.rst``, none in the new
module. The placed lane keeps +94 ps on ``rate`` and +126 ps on
``distortion``.

Scan outputs
------------

The stitched chains end on flops without a reset, so ``scan_out[6:0]``
were unknown from the end of reset (668 errors, every sample). Each chain
now passes an ``AND2x2`` (``scan_out_gate_N``) whose other input is the
enable at the chain's last flop, ahead of the port's buffer
(``scan_out_buffer_N``), at both levels. The buffer stays because every
port must be driven by one. The lane's flow SDC drops setup from
``scan_en`` to ``scan_out``, a path that only the mode change uses. Without
it, placement read -377 ps on it.

The restitch after the tree keeps the gate and frees only its chain input.
On the first tree run the timing repair swapped the gate's inputs on three
chains (0, 2 and 3), and the scan tracers lost those chains::

    scan: chain 2 from scan_in[2] ends in an open link after 647 flops
    FAIL  every chain ends on its own scan_out pin (broken: 0 2 3)

Marking the gate do-not-touch is no way out, because the database then
refuses the stitch's own connections (``ODB-0369``). So the tracers pass
either input of the gate, and the restitch frees the input that
``scan_en`` does not reach through buffers and stops with an error unless
there is exactly one. Restitching that tree database again kept the
enable on pin A of the three swapped gates, and scan shift and the
floorplan check then passed.

Equivalence holds ``scan_en`` at 0 and does not compare ``scan_out``
(``[[inserted]]`` of both configurations), so the gate changes nothing
there. Equivalence, RTL comparison and structure on the placed databases
pass with the tool's notes "compared only with scan_en = 0" and "outputs
not compared: scan_out[0], scan_out[1]".

Results
-------

=============================================  ===================================  ==========
Netlists (top, lane)                           Before                               After
=============================================  ===================================  ==========
synthesized top of run 24, synthesized lane    FAIL, 2 errors (record 0 unknown)    PASS
placed top, placed lane                        FAIL, 668 errors (``scan_out``)      PASS
placed top with the gates, lane before fix     FAIL, 2 errors (record 0 unknown)
top after the tree (run 32), placed lane       n/a                                  PASS
routed top and lane of run 24                  FAIL, 668 errors                     not run
=============================================  ===================================  ==========

The placed "before" netlists are both levels placed at commit ``dd08f80``,
and the third row takes the placed top of this flow with that lane, which
shows each cause alone. The RTL check, the bench, coverage and mutants of
both levels, the lane's gate-level simulation, both latencies, the
four-lane bench, scan shift on both placed levels and on the top after
the tree, the floorplan check and the early sign-off of both placed
levels pass. The top placed with +9.9 ps of setup (+11.8 ps at
``dd08f80``).

Run 31 is the lane placed on this flow. Its worst setup path, -1.1 ps with
ideal clocks, is the quant multiplier (``u_quant.product_s4``), which ABC
mapped differently once the lane's netlist changed (+11.7 ps at ``dd08f80``).
Run 32 takes the top through the tree on views of the placed lane, which
carry no clock latency. The lanes' clock pins were hung about 490 ps
after the decision unit's registers, so the lane-to-decision paths fail
setup by up to 334 ps and the hold repair stops at -347 ps. We read these
as an effect of the placed views, because the failing paths start at the
lanes' clock pins, which neither fix touches. The lane is not yet routed
and the top not yet routed on it, so the routed netlist check, sign-off
timing and the ``electrical`` check of the gated ports were not run.

Run 33: the lane routed and signed off, the top at global route
---------------------------------------------------------------

Run 33 builds commit ``637448b`` in a clean clone on seven cores (eight
threads a stage): the lane to GDS and its views from the routed database,
the lane's whole sign-off, and the top from synthesis to global route on
those views. The lane passes every check but ``record``, whose figures it
moves, as expected for a changed netlist::

   FAIL  record       13 of 15 items passed, 0 s
           fail synth_cells: 10618, recorded as 10903 (within 218)
           fail wire_length_um: 48716, recorded as 51215 (within 1.02e+03)
   SIGNOFF FAIL txs_lane (not signed off): 26 passed; failed: record

The placed lane's -1.1 ps is gone after the tree and routing. With the
top's netlist at global route and the routed lane's netlist, the netlist
four-state check passes, and scan shift passes through all eight chains
of the top's global-route database.

==========================================  =================  ==============
Figure                                      before             run 33
==========================================  =================  ==============
Lane setup / hold at sign-off               +13.8 / +6.8 ps    +9.1 / +6.7 ps
Lane cells after synthesis                  10,903             10,618
Lane wire length                            51,215 um          48,716 um
Top overflow at global route                0                  0
Top setup / hold after global route         +8.1 / +10.0 ps    +8.8 / +10.0 ps
Top hold buffers at global route            1,481              1,624
Top standard-cell area at global route      3,797 um2          3,821 um2
Netlist four-state check                    668 errors         PASS
Scan shift, eight chains                    PASS               PASS
==========================================  =================  ==============

A second whole sign-off of run 33's lane with ``--record`` wrote its
figures to ``runs/signoff.csv`` and gave SIGNOFF PASS (26 passed, the
rest N/A). The "before" column holds the lane of runs 24 and 30, the top
of run 30 at global route (``dd08f80``, the same figures as run 29) and
run 24's routed netlists for the four-state check. The top has not been
routed on the new lane.
