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

![Routed top level, run 40, commit 92c5348 (GDS): lane 0 west, lanes 1 and 2 east, the four bank halves on the north edge](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`.

## Status

Both levels are signed off on the databases of run 42: **SIGNOFF PASS
for the lane** (27 checks) and **SIGNOFF PASS for the top** (29 checks,
`record` included), and the project's own checks pass, 10 of 10. Run 42
is not a whole `make signoff` from a clean checkout: it takes run 40's
databases up to the routed top and runs the timing ECO and every stage
after it again with commit `d9dde75`, as described below. One `make
signoff` from a clean checkout of the release commit, which would build
the same databases, has not been run yet.

Run 40 is one `make signoff` from a clean checkout of commit `92c5348`
on eight cores: 3 h 4 min 34 s. It gave **SIGNOFF PASS for the lane** (27
checks) and, for the top, 28 passes and one failure, `record`: the
commit's hold buffering (below) took the cell area 9.9% and the routed
wire 4.5% away from run 30's figures, which `runs/signoff.csv` held. A
sign-off of the same top with `--record` gave SIGNOFF PASS (28 passed) and
wrote its figures into `runs/signoff.csv`. Of the project's own checks, 8
passed and 2 failed: the top's sign-off (`record`) and the flat timing
across the lanes, which reads the lanes' own netlist and wires: setup
-4.1 ps at SS on four endpoints, from lane 1's `res_eob[3]` into
`u_decision.eob_cost_in_q`, where the sign-off on the lanes' timing view
read +2.3 ps. Detailed routing of the top reached no marker after eight
passes (2 h 2 min), and every other sign-off check passed: setup +2.3 ps
at SS, hold +3.1 ps, IR drop 0.90% on VDD and 0.88% on VSS, no pin over
the slew limit, routing, DRC and LVS clean.

Since `d9dde75` the timing ECO keeps 10 ps of setup margin in place of
2 ps, for that path. Run 42 runs the stages from the ECO on again in run
40's folder, with that commit's Makefile and recorded figures. The
stages before the ECO do not read the margin, and at a fixed thread count
the flow repeats itself (runs 37 and 39 repeated runs 36 and 38 to the
tree step and to global route), which is why run 40's databases stand in
for that commit's up to the routed top; a clean run has not checked it.
In run 42 the ECO kept 56 flavour swaps (setup -16.5 ps to +10.1 ps, hold
+3.1 ps), and `scripts/signoff.sh` gave SIGNOFF PASS for both
levels and 10 of 10 project checks; the flat timing reads +2.7 ps of
setup at SS (32 min 37 s for the stages from the ECO on).

What moved the top to a routed, converging layout (`runs/top_last_misses.rst`,
runs 36 to 41):

- The chains stitched again by leaf after the tree (`TXS_SCAN_RESTITCH`)
  and the R delay cells in the tree step's hold repair
  (`TXS_HOLD_DELAY_CELLS`) are off since `92c5348`, as in run 24. Every
  run with them (27, 30, 34, 36) routed more slowly than run 24, and runs
  30 and 36 left their last markers among the cost tables north of lane 0.
  With both off, run 40 routed in eight passes (11,332, 2,476, 1,818,
  165, 97, 23, 14, 0); run 41, with the restitch alone on run 40's
  placement, read 11,281, 2,852, 2,220 and 419 in its first four, as run
  36 did with both. The price is the hold buffering of run 24: 7,152 hold
  buffers on the routed top, against the plan's aim of well under 2,000
  (open below).
- The grid keeps M5 pairs every 10.8 um and one more pair in the channel
  between the bank pairs (`4b7eb80`), and the flow's fanout limit of 40
  stays; run 40 passes `ir` and `electrical` with them.
- Clock gates driving their 13 registers directly, without the tree
  builder's three `BUFx12f` and dummy load each (`TXS_GATE_DIRECT_SINKS`,
  `cbafa4a`), made the router's first passes worse on run 36's placement
  (run 38: 15,117, 4,171 and 3,797 markers against 11,595, 2,555 and
  2,114) and are off.

**RTL freeze: commit `f14807c`**, with one change since, named in its
commit for a failing test: `4a1382d` (the lane sums' cleared operand, for
the netlist four-state check). Runs 13 to 30 are built from `f14807c`'s
RTL, runs 33 to 42 from the current RTL.

The figures below are run 42's (run 40's databases to the routed top,
then the ECO and later stages again with `d9dde75`'s Makefile; every
stage on eight threads and the top's detailed routing on seven) unless the
source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | setup +9.1 ps at SS, hold +6.7 ps at FF | lane sign-off, run 42 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml`, runs 40 and 42 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `record` included (run 42); run 40: 28 passed, `record` failed against run 30's figures, SIGNOFF PASS with `--record` | `signoff run signoff/linnet_txs.toml`, runs 40 and 42 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +10.1 ps at SS, hold +3.1 ps at FF (run 40, before the wider ECO margin: +2.3 and +3.1 ps) | sign-off `slack`, run 42 |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS at SS and FF in both modes (worst setup +2.7 ps at SS, hold +3.1 ps at FF); run 40 FAIL, setup -4.1 ps at SS on four lane-to-decision endpoints | `scripts/check_flat_timing.sh`, runs 40 and 42 |
| Top, global route | no overflow | 0 overflow, 28.52% of the resources | run 40 |
| Top, detailed routing | no markers | 0 after eight passes, 2 h 2 min on seven threads | run 40 |
| Top, routing rules | clean | 0 violations, no short, no open | sign-off `routing`, run 42 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% VDD, 0.73% VSS; top 0.90% VDD, 0.88% VSS | sign-off `ir`, run 42 |
| Slew | 320 ps | no pin over at either level; top worst 300.5 ps at SS, lane 278.2 ps | sign-off `electrical`, run 42 |
| Power | reported | lane 15.0 mW, top 71.4 mW with its lanes, on the sign-off's simulated workload; estimates, the SRAM views being typical only | sign-off `power`, run 42 |
| DRC, LVS | clean | clean at both levels: the deck on the tool's sample of windows, LVS as the tool runs it for ASAP7 (metal traced to the cells' pins, no device extraction) | sign-off `drc`, `lvs`, run 42 |
| Hold buffers at the top | well under 2,000 | 7,152 on the routed top (run 30: 1,481, with the restitch and the delay cells) (MISSED) | `scripts/hold_buffers.tcl`, run 42 |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16's placement |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` on run 42's routed top |
| SLVT share | at most 25% | 10.3% of 73,342 cells over all levels (fillers and taps included) | `scripts/check_floorplan.tcl` on run 42's routed top |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `+test=workload`, `bench_block_cycles`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL and on the routed netlists of both levels | `scripts/check_xprop.sh`, runs 40 and 42 |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh`, run 42 |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |
| `make signoff` from a clean checkout | within five hours | 3 h 4 min 34 s (run 40) | `runs/top_last_misses.rst` |

Closed: the three-lane RTL, its specification, interface, review round
and integration notes, the bench with the 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
re-hardened and signed off (runs 24, 30, 33, 40 and 42), the top's
floorplan for three lanes (54.6% at 4:1, every lane's pins facing the
spine), global route with no overflow, the top's detailed routing to no
marker within the flow's passes (run 40), its IR drop and slew on the
current grid, the netlist four-state check on the routed netlists (run
40; `signoff/pending` is empty), the slew at `scan_out_buffer_0/A` (no
pin over the limit; the worst is elsewhere), the timing ECO stage, GDS,
the DRC deck on the tool's sample, scan shift and the floorplan check on
the routed top, the broadcast record, `make handoff` with SPEF at each
corner, and `make signoff` from a clean checkout within five hours
(run 40). Both levels pass sign-off and the project's checks on run 42's databases.

Open:

- One `make signoff` from a clean checkout of the release commit: run 42
  ran the stages from the ECO on again in run 40's folder, so the
  one-command result for the release commit itself is not yet measured.
- Hold buffers: 7,152 on the routed top against the plan's aim of well
  under 2,000. The two settings that reached 1,481 in run 30 are off
  because they slowed detailed routing; run 41 shows the restitch alone
  doing so, and the delay cells alone were not run.
- Sign-off on the lanes' timing view read run 40's worst lane-to-decision
  path 6.4 ps better than the flat timing with the lanes' own netlist and
  wires; the ECO's 10 ps setup margin covers that gap on the paths that
  it mends, and the view's accuracy is not otherwise bounded.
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
handoff` were built from run 42's databases in that run. Not yet run: one
`make signoff` from a clean checkout of `d9dde75` (about 3 h 10 min
expected from run 40's 3 h 4 min 34 s and run 42's ECO and later stages).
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
databases). From a clean checkout it took 3 h 4 min 34 s on eight cores
(run 40). The top's closure settings are make variables
(`flow/linnet_txs/config.mk`): `TXS_SCAN_RESTITCH`, `TXS_HOLD_DELAY_CELLS`
and `TXS_GATE_DIRECT_SINKS` are off by default, `TXS_M5_PITCH=10.8`,
`TXS_M5_EXTRA=159.3` and `TXS_MAX_FANOUT=40` on;
`make signoff TXS_M5_EXTRA= TXS_MAX_FANOUT=0` builds release 1.1's flow,
and `make signoff TXS_SCAN_RESTITCH=1 TXS_HOLD_DELAY_CELLS=1` run 36's.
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
| `scripts/` | CI, sign-off driver, latency probe, four-state check, four-lane bench, scan shift, flat timing, floorplan check, hold-buffer count |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes, review table, model |
