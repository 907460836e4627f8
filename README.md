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

![Routed top level, run 24, release 1.1 (GDS): lane 0 west, lanes 1 and 2 east, the four bank halves on the north edge](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`.

## Status

The design is **not signed off**. Release 1.1 is commit `529dbe1`: one
`make signoff` from a clean checkout of it (run 24) rebuilt both levels
from the sources in 3 h 41 min and gave **SIGNOFF PASS for the lane** and
**SIGNOFF FAIL for the top**. The top passes 27 checks, routing, timing,
DRC, LVS and equivalence among them, and fails two: `ir` (2.82% of drop on
VDD against 2%, at a clock buffer in the channel between the two bank
pairs, which one M5 supply pair 7.7 um away feeds) and `electrical` (19
pins over the 320 ps slew limit at FF, up to 344.4 ps, all loads of one
66-load net north of lane 0). Run 23's routing violations are gone with
their cause. See Release 1.1 below and `runs/top_last_misses.rst`.

Commit `dd08f80`, after the release, turns on by default the four
settings that runs 25 to 29 judged at global route (chains stitched again
by leaf after the tree, the R delay cells for the tree step's hold repair,
M5 supply pairs every 5.4 um, a fanout limit of 40). It has not yet been
through a whole `make signoff`; every figure below is still release 1.1's.

**RTL freeze: commit `f14807c`.** Both levels of runs 13 to 27 are built
from it: three lanes, banks of two `fakeram_256x64`, the register file's
registered read decode and the lane's 32-bit table buses. From here an RTL
change needs a reason from a report, a review finding or a failing test,
and names it in its commit.

The figures below are run 24's (release 1.1, commit `529dbe1`, every stage
on eight threads and the top's detailed routing on seven) unless the
source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | +13.8 ps at SS, +6.8 ps at FF | lane sign-off, runs 13 and 24 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml`, runs 13 and 24 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed, `ir` and `electrical` failed (not signed off) | `signoff run signoff/linnet_txs.toml`, run 24 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +6.0 ps at SS, hold +3.0 ps at FF | sign-off `slack`, run 24 |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS at SS and FF in both modes | `scripts/check_flat_timing.sh`, run 24 |
| Top, global route | no overflow | 0 overflow, 27.8% of the resources | run 24 |
| Top, detailed routing | no markers | 0 after 9 passes, 2 h 49 min on seven threads | run 24 |
| Top, routing rules | clean | clean (run 23's four violations fixed at their cause) | sign-off `routing`, run 24 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% (estimate, run 13); top 2.82% VDD (FAIL), 1.89% VSS | sign-off `ir`, run 24 |
| Slew | 320 ps | lane: none over; top: 19 pins over at FF, worst 344.4 ps, one 66-load net (FAIL) | sign-off `electrical`, run 24 |
| Power | reported | lane 15.0 mW, top 71.4 mW with its lanes, on the sign-off's simulated workload; estimates, the SRAM views being typical only | sign-off `power`, run 24 |
| DRC, LVS | clean | lane clean; top deck clean on 50 of 248 windows (the tool's sample); LVS clean as the tool runs it for ASAP7 (metal traced to the cells' pins, no device extraction) | sign-off `drc`, `lvs`, run 24 |
| Hold buffers at the top | well under 2,000 | 7,578, 4,381 of them on `core_clk` scan inputs (not met); 1,519 at global route with the trial switches of `aed0db0` (run 27, not yet signed off) | `scripts/hold_buffers.tcl`, runs 24 and 27 |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16's placement |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` on run 24's routed top |
| SLVT share | at most 25% | 13.5% of 51,546 cells over all levels | `scripts/check_floorplan.tcl`, run 16 |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `+test=workload`, `bench_block_cycles`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL; the netlist run fails on run 24's routed netlists and passes on the synthesized, placed and tree netlists since runs 31 and 32 (routed not yet run) | `scripts/check_xprop.sh`, runs 24, 31 and 32 |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh`, run 24 |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |
| `make signoff` from a clean checkout | within five hours | 3 h 41 min 30 s (run 24), 4 h 39 min 19 s (run 23) | `runs/top_last_misses.rst` |

Closed: the three-lane RTL (frozen), its specification, interface, review
round and integration notes, the bench with the 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
re-hardened and signed off (again from a clean checkout in run 24), the
top's floorplan for three lanes (54.6% at 4:1, every lane's pins facing
the spine), global route with no overflow, detailed routing with no
marker, the top's routing rules (run 23's four violations fixed at their
cause: the M5 edge pins now keep off the M5 supply pairs' columns, so the
grid generator keeps every rail's via stack), the timing ECO stage (which
times as sign-off does: hold +3.0 ps at FF), GDS, DRC and LVS, flat
timing, scan shift and the floorplan check on the routed top, the
broadcast record, `make handoff` with SPEF at each corner, and
`make signoff` from a clean checkout within five hours.

Open (`signoff/pending` lists the netlist four-state item):

- Top IR drop, VDD 2.82% against 2% (run 24; run 23 read 1.26% on a grid
  that is the same). The worst node is a `BUFx12f` clock buffer at
  (161.8, 38.9) um in the 14 um channel between the two bank pairs, whose
  rows get supply only from the block grid's M5 pair 7.7 um west, over
  the M2 followpins; run 23's worst node was in the same channel. With the
  block grid's M5 pairs every 5.4 um in place of 10.8 um, sign-off's
  supply script read 1.00% on VDD and 1.39% on VSS on run 24's tree
  database (3.13% and 2.11% with run 24's grid). Not yet in the flow; to
  be judged at global route, since it doubles the M2-to-M5 via stacks.
  It is the trial switch `TXS_M5_PITCH=5.4` of commit `08e4998` (off by
  default); with it the top routed globally with no overflow (runs 28 and
  29, `runs/top_last_misses.rst`).
- Top slew: 19 pins over 320 ps at FF (12 at SS and TT), worst 344.4 ps,
  all loads of `net3485`, a `BUFx10` with 66 loads spread over 29 x 25 um
  north of lane 0, as in run 21 (`net3455`, 53 loads). The repair on the
  global routes reads such nets well under the limit; the ECO already
  gives the buffer its fastest flavour. The trial switch
  `TXS_MAX_FANOUT=40` of commit `08e4998` (off by default) caps every
  signal net at 40 loads in the flow's repairs; at global route it left
  no net over 40 with no overflow and setup +8.1 ps (run 29). Its routed
  slew is not yet known.
- Hold buffers: 7,578 at the top (run 24), against the plan's aim of well
  under 2,000; 4,381 feed `core_clk` scan inputs between flops on
  different leaves of the tree, 991 `cfg_clk` data inputs (120 ps of hold
  uncertainty met with `BUFx2`), 549 memory pins and 363 output ports.
  Two trial switches of commit `aed0db0`, off by default, stitch the
  chains again leaf by leaf after the tree (`TXS_SCAN_RESTITCH=1`) and
  free the R delay cells for the tree step's hold repair
  (`TXS_HOLD_DELAY_CELLS=1`). Together they gave 1,519 hold buffers at
  global route with no overflow, setup +12.1 ps and hold +10.0 ps, and
  scan shift passes on that database (run 27, `runs/top_hold_buffers.rst`).
  They have not been through detailed routing to the end or sign-off;
  run 27's detailed routing was stopped in its fourth pass (2,335 markers
  after the third, run 24 1,934).
- The four-state check on the netlists failed on release 1.1 for two
  causes, both fixed since without a reset: the lane's rate and distortion
  sums take their cleared operand from `txs_lane_clear`, which synthesis
  keeps as its own level so that ABC no longer folds the clear into logic
  of the form `Q & ~Q`, and every chain leaves through an AND with
  `scan_en`, so `scan_out` is 0 in functional mode. The check passes on
  the synthesized, placed and tree netlists (runs 31 and 32,
  `runs/xprop_netlist.rst`), and has not yet run on a routed netlist. The
  lane changes with it and must be routed and signed off again.
- 18 `BUFx12f` clock buffers of the cost tables' gated branches sit side by
  side north of lane 0 and make the router's slowest spot; spreading them
  changes the tree and was not run.
- The scan shift simulation has no delays, so it proves order and polarity,
  not shift timing.
- The cost tables sit in the open rows north of lane 0, not in the spine's
  south band as the plan has them (`runs/top_three_lanes.rst` gives the
  measured reason).
- A route ECO that splits a long net by a buffer on the routed top was
  tried once and stopped in its first detailed-route pass; its outcome is
  unknown.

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

The IR and slew misses are not in `signoff/pending`; each is listed under
Open with its figure and cause. The design is not signed off at this
release. Commits after `529dbe1` change documents, run records,
`runs/signoff.csv` (written by a second sign-off run of the top with
`--record` on run 24's databases), the layout picture, and add four
trial switches (commits `aed0db0` and `08e4998`), which are off by
default, so that the flow of every stage is the release's. The hand-off views of `make
handoff` were built from run 24's databases in that run.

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
databases). From a clean checkout it took 3 h 41 min 30 s on eight cores
(run 24). Four closure settings of the top are make variables, on by
default since commit `dd08f80` (`flow/linnet_txs/config.mk`):
`make signoff TXS_M5_PITCH=10.8 TXS_SCAN_RESTITCH=0 TXS_HOLD_DELAY_CELLS=0 TXS_MAX_FANOUT=0`
builds release 1.1's flow; the lane's configuration keeps the tree step's
two settings off.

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
