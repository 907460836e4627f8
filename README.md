# Linnet-TXS

Linnet-TXS is the AV1 transform-type and quantization search engine of an
encoder core, in ASAP7 at 1.0 GHz. For each square luma transform block
(4x4, 8x8 or 16x16) it takes a four-beat descriptor and up to eight
candidate transform types' coefficients on a 64-bit valid/ready port,
quantizes, dequantizes and costs every candidate in three lanes at one
coefficient per lane per cycle, and sends the candidate with the lowest RD
cost as one 128-bit record. Results match the C model in `model/` bit for
bit. The block is a 4:1 strip of 302.4 x 75.6 um with about 51,500 cells
and ten SRAM macros, with the coefficients entering on the north edge and
the records leaving on the south edge.

![Routed top level, run 43, commit de7c9f3 (GDS): lane 0 west, lanes 1 and 2 east, the four bank halves on the north edge](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`.

## Status

Both levels are signed off by one `make signoff` from a clean checkout of
commit `de7c9f3` (run 43, eight cores, 3 h 6 min 31 s): **SIGNOFF PASS for the
lane** (27 checks) and **SIGNOFF PASS for the top** (29 checks, `record`
included), and the project's own checks pass, 10 of 10. Run 43 built the
databases of runs 40 and 42 again: its top's detailed routing read the
same markers in each pass (11,332, 2,476, 1,818, 165, 97, 23, 14, 0,
reaching none), its timing ECO kept the same 56 swaps, and its sign-off
figures equal run 42's. The commits after `de7c9f3` add run records and
documents only.

What moved the top to a routed, converging layout (`runs/top_last_misses.rst`,
runs 36 to 43):

- The chains stitched again by leaf after the tree (`TXS_SCAN_RESTITCH`)
  and the R delay cells in the tree step's hold repair
  (`TXS_HOLD_DELAY_CELLS`) are off by default since `92c5348`, as in run
  24. Every run with the restitch (27, 30, 34, 36, 41) routed more slowly
  than run 24, and runs 30 and 36 left their last markers among the cost
  tables north of lane 0. With both off, runs 40 and 43 routed in eight
  passes. The price is the hold buffering of run 24: 7,152 hold buffers
  on the routed top, against the plan's aim of well under 2,000 (below).
- The grid keeps M5 pairs every 10.8 um and one more pair in the channel
  between the bank pairs (`4b7eb80`), and the flow's fanout limit of 40
  stays; runs 40 and 43 pass `ir` and `electrical` with them.
- The timing ECO keeps 10 ps of setup margin (`d9dde75`), because the
  lanes' timing view reads the lane-to-decision paths about 7 ps better
  than the flat timing with the lanes' own netlist and wires (run 40:
  -4.1 ps flat against +2.3 ps in sign-off; runs 42 and 43: +2.7 ps flat).
- Clock gates driving their 13 registers directly (`TXS_GATE_DIRECT_SINKS`,
  `cbafa4a`) made the router's first passes worse (run 38) and are off.

Hold buffers (`runs/top_hold_buffers.rst`, runs 44 to 46): on run 40's
tree, 2,174 of the 3,730 scan inputs fed from a flop under another clock
gate lay within the repair's 10 ps margin, against 46 of the 953 fed
from a flop on the same leaf. Since `de7c9f3`, `TXS_SCAN_TILE` keeps each
gate's flops together within tiles of a column when the chains are
stitched at placement. Run 45 (`TXS_SCAN_TILE=5.4
TXS_HOLD_DELAY_CELLS=1`, the stages from global placement on, on run
40's input placement) has 2,346 hold buffers on its routed top, routed in
eight passes in 1 h 38 min (run 40: 2 h 2 min), and passed every sign-off
check of the top but `record` (cell area 3,897.8 um2 and wire 234,510 um
against run 40's recorded 4,172.4 and 246,943), with SIGNOFF PASS once
its figures were recorded, and 9 of the 10 project checks (all but the
top's sign-off). Both settings stay off by default until one `make
signoff` from a clean checkout has built them.

**RTL freeze: commit `f14807c`**, with one change since, named in its
commit for a failing test: `4a1382d` (the lane sums' cleared operand, for
the netlist four-state check). Runs 13 to 30 are built from `f14807c`'s
RTL, runs 33 to 46 from the current RTL.

The figures below are run 43's (one `make signoff` of `de7c9f3`; every
stage on eight threads and the top's detailed routing on seven) unless
the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | setup +9.1 ps at SS, hold +6.7 ps at FF | lane sign-off, run 43 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml`, runs 40, 42 and 43 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `record` included (runs 42 and 43) | `signoff run signoff/linnet_txs.toml`, runs 42 and 43 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +10.1 ps at SS, hold +3.1 ps at FF | sign-off `slack`, run 43 |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS at SS and FF in both modes (worst setup +2.7 ps at SS, hold +3.1 ps at FF); run 40, with a 2 ps ECO margin, FAIL at -4.1 ps | `scripts/check_flat_timing.sh`, runs 40 and 43 |
| Top, global route | no overflow | 0 overflow, 28.52% of the resources | run 43 |
| Top, detailed routing | no markers | 0 after eight passes, 2 h 2 min on seven threads | run 43 |
| Top, routing rules | clean | 0 violations, no short, no open | sign-off `routing`, run 43 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% VDD, 0.73% VSS; top 0.90% VDD, 0.88% VSS | sign-off `ir`, run 43 |
| Slew | 320 ps | no pin over at either level; top worst 300.5 ps at SS, lane 278.2 ps | sign-off `electrical`, run 43 |
| Power | reported | lane 15.0 mW, top 71.4 mW with its lanes, on the sign-off's simulated workload; estimates, the SRAM views being typical only | sign-off `power`, run 43 |
| DRC, LVS | clean | clean at both levels: the deck on the tool's sample of windows, LVS as the tool runs it for ASAP7 (metal traced to the cells' pins, no device extraction) | sign-off `drc`, `lvs`, run 43 |
| Hold buffers at the top | well under 2,000 | 7,152 on the routed top (MISSED); 2,346 with `TXS_SCAN_TILE=5.4 TXS_HOLD_DELAY_CELLS=1`, not default (run 45) | `scripts/hold_buffers.tcl`, runs 43 and 45 |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16's placement |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` on run 43's routed top |
| SLVT share | at most 25% | 10.3% of 73,342 cells over all levels (fillers and taps included) | `scripts/check_floorplan.tcl` on run 43's routed top |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `+test=workload`, `bench_block_cycles`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL and on the routed netlists of both levels | `scripts/check_xprop.sh`, run 43 |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh`, run 43 |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |
| `make signoff` from a clean checkout | within five hours | 3 h 6 min 31 s (run 43, eight cores) | `runs/top_last_misses.rst` |

Closed: the three-lane RTL, its specification, interface, review round
and integration notes, the bench with the 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
re-hardened and signed off (runs 24, 30, 33, 40, 42 and 43), the top's
floorplan for three lanes (54.6% at 4:1, every lane's pins facing the
spine), global route with no overflow, the top's detailed routing to no
marker within the flow's passes (runs 40 and 43), its IR drop and slew on
the current grid, the netlist four-state check on the routed netlists
(`signoff/pending` is empty), the slew at `scan_out_buffer_0/A` (no pin
over the limit; the worst is elsewhere), the timing ECO stage, GDS, the
DRC deck on the tool's sample, scan shift and the floorplan check on the
routed top, the broadcast record, `make handoff` with SPEF at each
corner, and one `make signoff` from a clean checkout, within five hours,
that signs off both levels and passes the project's checks (run 43).

Open:

- Hold buffers: 7,152 on the routed top against the plan's aim of well
  under 2,000. Run 45's settings (`TXS_SCAN_TILE=5.4
  TXS_HOLD_DELAY_CELLS=1`) give 2,346 and route faster, but are not the
  default until one `make signoff` from a clean checkout has built them,
  with their figures recorded for `record`; 2,346 still misses the aim,
  and of them 424 meet `cfg_clk`'s 120 ps of uncertainty and 212 the
  memories' 50 ps of hold. Tiles of 10.8 um (run 46) took the scan inputs
  within the margin from 842 to 502 but the hold buffers only to 2,224
  at global route, since more data inputs needed them on the new
  placement, and routed no faster (stopped in its sixth pass).
- Sign-off on the lanes' timing view reads the lane-to-decision paths
  better than the flat timing with the lanes' own netlist and wires: by
  6.4 ps in run 40 and 7.4 ps in run 43 (+10.1 ps against +2.7 ps), by
  3.2 ps in run 45. On run 43's worst path (lane 1's `res_eob[3]` to
  `u_decision.base_eob_in_q[2]`) the two agree at the lane's pin within
  3.5 ps, the view being later, and part in the next stage, where the
  lane's `BUFx2` output buffer drives 20.7 fF of top wire into an
  `AO222x2`: 135.2 ps flat against 124.4 ps on the view. Why the delay
  calculation across that boundary differs was not read further. The
  ECO's 10 ps setup margin covers the gap on the paths that it mends;
  the view's accuracy is not otherwise bounded.
- The scan shift simulation has no delays, so it proves order and polarity,
  not shift timing.
- The cost tables sit in the open rows north of lane 0, not in the spine's
  south band as the plan has them (`runs/top_three_lanes.rst` gives the
  measured reason); the router's last markers of runs 30, 36 and 40 stood
  among them.
- Repairing markers on the routed database (run 35, `make
  top-route-repair`) routed the whole block again and is not in `make
  signoff`. A route ECO that splits a long net by a buffer on the routed
  top was tried once and stopped in its first detailed-route pass; its
  outcome is unknown.
- Run 38's first-pass markers with the gates driving their registers
  directly (M2 and M3 metal spacing four and two times run 36's) were
  not located, since the router writes no report before its fifth pass.

## Release 1.3

Release 1.3 is commit `de7c9f3`; the commit that adds this section adds
run records and documents only. One `make signoff` from a clean checkout
of it (run 43, 2026-12-26, eight cores) took 3 h 6 min 31 s and gave:

| Level | Verdict | Checks |
|---|---|---|
| `txs_lane` | SIGNOFF PASS | 27 passed; `lock` N/A (no locked copy beside a fresh clone), `frozen`, `antenna`, `rebuilt`, `levels`, `goals` and `faults` N/A |
| `linnet_txs` | SIGNOFF PASS | 29 passed, `record` against run 40's recorded figures included; `lock` N/A as above, `frozen`, `antenna`, `rebuilt` and `faults` N/A |
| Project checks | 10 passed, 0 failed | latency, four-state on the RTL and on the routed netlists, scan shift on both routed levels, flat timing, floorplan on the placed and the routed top |

`signoff/pending` is empty at the release, and the hand-off views of
`make handoff` were built from run 43's databases in that run. The top
holds 7,152 hold buffers, above the plan's aim (Open).

## Release 1.2

Release 1.2 is the flow of commit `d9dde75`; the commit that adds this
section adds run records and documents only. Its sign-off is run 42 (run
40's `make signoff` of `92c5348` from a clean checkout up to the routed
top, then the ECO and every later stage again with `d9dde75`, 2026-12-26,
eight cores):

| Level | Verdict | Checks |
|---|---|---|
| `txs_lane` | SIGNOFF PASS | 27 passed; `lock` N/A (no locked copy beside a fresh clone), `frozen`, `antenna`, `rebuilt`, `levels`, `goals` and `faults` N/A |
| `linnet_txs` | SIGNOFF PASS | 29 passed, `record` against run 40's recorded figures included; `lock` N/A as above, `frozen`, `antenna`, `rebuilt` and `faults` N/A |
| Project checks | 10 passed, 0 failed | latency, four-state on the RTL and on the routed netlists, scan shift on both routed levels, flat timing, floorplan on the placed and the routed top |

`signoff/pending` is empty at the release. The hand-off views of `make
handoff` were built from run 42's databases in that run. One `make
signoff` from a clean checkout of `d9dde75` itself was not run; run 43
did so for release 1.3, whose flow differs from it only by a setting that
is off by default.
The top holds 7,152 hold buffers, above the plan's aim (Open).

## Release 1.1

Release 1.1 is commit `529dbe1`. One `make signoff` from a clean checkout
of it (run 24, 2026-12-25, eight cores) took 3 h 41 min 30 s and gave:

| Level | Verdict | Checks |
|---|---|---|
| `txs_lane` | SIGNOFF PASS | 27 passed; `lock` N/A (no locked copy beside a fresh clone), the rest N/A as in run 13 |
| `linnet_txs` | SIGNOFF FAIL | 27 passed; failed `ir` (VDD 2.82% against 2%) and `electrical` (slew, 19 pins at FF up to 344.4 ps on one net); `lock` N/A as above |
| Project checks | 8 passed, 2 failed | failed: the top's sign-off and the netlist four-state check |

Items in `signoff/pending` at the release commit:

- `xprop_netlist`: the netlist four-state check, 668 errors on the routed
  netlist (`scan_out[6:0]`) and unknown accumulator bits in the lanes'
  synthesized netlists, as listed under Open.

The IR and slew misses were not in `signoff/pending`; each was listed
with its figure and cause, and run 30 closed both. The design was not
signed off at this release. The hand-off views of `make handoff` were
built from run 24's databases in that run.

Release 1.0 (commit `b9b3f08`, run 23, 4 h 39 min 19 s) had the lane
signed off and the top failing `routing` (four violations at a supply-via
stack added after routing) and `electrical` (a stale pending slew row);
`runs/top_last_misses.rst` keeps its record.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (asap7
platform), Verilator, Icarus Verilog and a C compiler. `build/` holds every
result and is not tracked.

Test command, as run by CI:

    bash scripts/ci.sh

It checks the C model and its cases, runs the bench, its coverage and its
mutants through `signoff`, measures both latencies, runs the four-state
reset check and the four-lane bench, places both levels, runs
`signoff run --early` on each placed level, holds the placed databases to
the floorplan and scan targets and shifts a pattern through every chain of
both placed levels. It takes about 20 minutes.

Other targets: `make -C model cases` regenerates the test cases,
`make lane-place` and `make top-place` run the flow through global
placement, `make lane-cts lane-grt lane-route lane-final lane-views` and
`make top-cts top-grt top-route top-final top-views` take each level on to
GDS and its views, each from the database that the stage before saved,
`make top-broadcast` writes the broadcast registers' placed slack, and
`make check-floorplan` runs the floorplan check. `make top-eco`, run
between `top-route` and `top-final` and part of `make signoff`, mends
setup and hold misses on the routed top by swapping cells between their
R, L and SL flavours, which share layout and pins, so that no wire changes
(`flow/common/eco_timing.tcl`). `$PYTHON_EXE scripts/gds_image.py GDS PNG WIDTH`
draws a GDS for the run records. `make handoff` collects GDS, LEF, Liberty
and SPEF at each corner, the netlist (which is the scan netlist) and the
SDC of each mode of both levels in `build/handoff/`. `make signoff`
rebuilds both levels from the sources to GDS and runs `scripts/signoff.sh`,
which runs the sign-off command on each level and the project's own checks
(latency, four-state on the RTL and on the netlists, scan shift on the
routed databases, flat timing, floorplan on the placed and the routed
databases). From a clean checkout it took 3 h 6 min 31 s on eight cores
(run 43). The top's closure settings are make variables
(`flow/linnet_txs/config.mk`): `TXS_SCAN_RESTITCH`, `TXS_HOLD_DELAY_CELLS`,
`TXS_GATE_DIRECT_SINKS` and `TXS_SCAN_TILE` are off by default,
`TXS_M5_PITCH=10.8`, `TXS_M5_EXTRA=159.3` and `TXS_MAX_FANOUT=40` on;
`make signoff TXS_M5_EXTRA= TXS_MAX_FANOUT=0` builds release 1.1's flow,
`make signoff TXS_SCAN_RESTITCH=1 TXS_HOLD_DELAY_CELLS=1` run 36's, and
`make signoff TXS_SCAN_TILE=5.4 TXS_HOLD_DELAY_CELLS=1` run 45's top
(whose sign-off then fails `record` against the recorded figures).
`scripts/scan_pairs.tcl` and `scripts/scan_order_model.py` read a tree
database's scan inputs and model other chain orders
(`runs/top_hold_buffers.rst`).
The lane's configuration keeps the tree step's settings off.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | top-level testbench and its reference package |
| `model/` | C reference model and case generator |
| `tests/cases/` | generated cases and the hand-worked block |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan and power grid of each level |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits, open items |
| `scripts/` | CI, sign-off driver, latency probe, four-state check, four-lane bench, scan shift, flat timing, floorplan check, hold-buffer count, scan-pair reading and chain-order model |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes, review table, model |
