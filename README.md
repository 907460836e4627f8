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

![Routed top level, run 30, commit dd08f80 (GDS): lane 0 west, lanes 1 and 2 east, the four bank halves on the north edge](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`.

## Status

The design is **not signed off**. The last whole run is run 30: one
`make signoff` from a clean checkout of commit `dd08f80` on eight cores,
4 h 32 min 7 s. It gave **SIGNOFF PASS for the lane** and **SIGNOFF FAIL for
the top**, which passes 26 checks and fails three:

- `routing` and `lvs`: detailed routing stopped at the flow's limit of ten
  passes with six markers left (44, 37 and 6 in its last three passes),
  all in one spot among the cost tables' clock leaves north of lane 0,
  and sign-off reads two of them as shorts.
- `record`: the closure settings of `dd08f80` moved the figures that
  `runs/signoff.csv` held from run 24 (cell area 9% lower, wire length
  2.6% lower). A second sign-off of run 30's top with `--record` wrote
  them; it read the same 26 passes and the same two other failures.
  `runs/signoff.csv` now holds the top's figures from run 30 and the
  lane's from run 33 (the current lane), each written by `signoff run
  --record`.

Of the project's own checks, 7 pass and 3 fail in run 30: the top's
sign-off, the netlist four-state check (fixed since, see below) and the
floorplan check on the routed top. That check followed `scan_en` back
from each SE pin through `BUF` cells only, and the tree's hold repair,
which may now use delay cells, had put an `HB4xp67` on the enable's
trunk. The check now passes delay cells too; it passes on run 30's routed
top and still fails on a copy with one SE pin moved off `scan_en`
(`runs/checks.rst`).

Release 1.1's two misses are closed with their causes in run 30: the
top's IR drop is 0.88% on VDD and 0.99% on VSS (was 2.82% and 1.89%),
with the block grid's M5 supply pairs every 5.4 um, and no pin is over the
320 ps slew limit (was 19), with a fanout limit of 40 in the flow. Chains
stitched again by leaf after the tree and the R delay cells for the
tree's hold repair take the top from 7,578 hold buffers to 1,481. See
`runs/top_last_misses.rst`.

Run 34, one `make signoff` from a clean checkout of `43f5a0e` (the
commit with the fixes below), was stopped in detailed routing after
4 h 31 min: its passes converged more slowly than run 30's (93 markers
after nine passes against 44), at a pace that would have taken twenty
passes and the sign-off past the five-hour target. It has no sign-off.
Its lane is run 33's, file for file. Since `4b7eb80` the top's grid has
M5 pairs every 10.8 um, as in run 24, and one more pair in the channel
between the bank pairs, in place of pairs every 5.4 um, whose doubled via
stacks slowed the router. Run 36 built the top that way to detailed
routing: 11,595, 2,555, 2,114, 387, 121, 104 and 47 markers in its
first seven passes (run 34: 12,171, 3,253, 2,692, 663, 418, 246 and
190), where it was stopped, with every marker of its fifth pass north
of lane 0 among the cost tables' clock buffers. An estimate of the drop
on its tree database read 0.88% on VDD and 0.86% on VSS. No whole run of `4b7eb80` has been
made. A repair of the last markers on the routed database (run 35,
`make top-route-repair`) routed the whole block again and is not in
`make signoff`. See `runs/top_last_misses.rst`.

Commits after `dd08f80` change the flow, so run 30's databases are not
what the current commit builds:

- The netlist four-state fixes (`runs/xprop_netlist.rst`): the lane's sums
  take their cleared operand from a kept module, and every chain leaves
  through an AND with `scan_en`. The lane with them is routed and signed
  off (run 33, SIGNOFF PASS with `--record`, setup +9.1 ps, hold +6.7 ps),
  and the check passes on the top's global-route netlist on that lane. The
  top has not been routed on it.
- `e408fe7` lets the top's detailed routing run twenty passes.
- `fdfcef4` lets the floorplan check follow `scan_en` through delay cells.
- `4b7eb80` replaces the grid of M5 pairs every 5.4 um by pairs every
  10.8 um and one pair in the channel (`TXS_M5_PITCH`, `TXS_M5_EXTRA`).

**RTL freeze: commit `f14807c`**, with one change since, named in its
commit for a failing test: `4a1382d` (the lane sums' cleared operand, for
the netlist four-state check). Runs 13 to 30 are built from `f14807c`'s
RTL, runs 33, 34 and 36 from the current RTL.

The figures below are run 30's (commit `dd08f80`, every stage on eight
threads and the top's detailed routing on seven) unless the source names
another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | +13.8 ps at SS, +6.8 ps at FF (current RTL: +9.1 and +6.7 ps, run 33) | lane sign-off, runs 30 and 33 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (current RTL: SIGNOFF PASS with `--record`, run 33) | `signoff run signoff/txs_lane.toml`, runs 30 and 33 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed, `routing`, `lvs` and `record` failed (not signed off) | `signoff run signoff/linnet_txs.toml`, run 30 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +15.6 ps at SS, hold +3.5 ps at FF | sign-off `slack`, run 30 |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS at SS and FF in both modes (worst setup +11.0 ps at SS, hold +3.5 ps at FF) | `scripts/check_flat_timing.sh`, run 30 |
| Top, global route | no overflow | 0 overflow, 27.45% of the resources | run 30 |
| Top, detailed routing | no markers | 6 after the flow's limit of 10 passes, 3 h 35 min on seven threads (FAIL) | run 30 |
| Top, routing rules | clean | 6 violations, two of them shorts, north of lane 0 (FAIL) | sign-off `routing`, run 30 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% (estimate); top 0.88% VDD, 0.99% VSS | sign-off `ir`, run 30 |
| Slew | 320 ps | no pin over at either level; top worst 306.8 ps at SS | sign-off `electrical`, run 30 |
| Power | reported | lane 15.0 mW, top 71.3 mW with its lanes, on the sign-off's simulated workload; estimates, the SRAM views being typical only | sign-off `power`, run 30 |
| DRC, LVS | clean | lane clean; top deck clean on 50 of 248 windows (the tool's sample), LVS fails on the two shorts; LVS as the tool runs it for ASAP7 (metal traced to the cells' pins, no device extraction) | sign-off `drc`, `lvs`, run 30 |
| Hold buffers at the top | well under 2,000 | 1,481 (run 24: 7,578) | `scripts/hold_buffers.tcl`, run 30 |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16's placement |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` on run 30's routed top |
| SLVT share | at most 25% | 13.5% of 51,546 cells over all levels | `scripts/check_floorplan.tcl`, run 16 |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `+test=workload`, `bench_block_cycles`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL; run 30's routed netlists fail (668 errors, `scan_out`); with the current RTL and flow the check passes on the top's global-route netlist and the routed lane (run 33) | `scripts/check_xprop.sh`, runs 30 and 33 |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh`, run 30 |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |
| `make signoff` from a clean checkout | within five hours | 4 h 32 min 7 s (run 30), 3 h 41 min 30 s (run 24); run 34 stopped in detailed routing at 4 h 31 min | `runs/top_last_misses.rst` |

Closed: the three-lane RTL, its specification, interface, review round
and integration notes, the bench with the 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
re-hardened and signed off (from a clean checkout in runs 24 and 30, and
with the current RTL in run 33), the top's floorplan for three lanes
(54.6% at 4:1, every lane's pins facing the spine), global route with no
overflow, the top's IR drop and slew, hold buffers well under 2,000, the
timing ECO stage (which times as sign-off does), timing at every corner
in both modes, GDS, the DRC deck on the tool's sample, flat timing,
scan shift and the floorplan check on the routed top, the broadcast record, `make handoff` with SPEF
at each corner, and `make signoff` from a clean checkout within five
hours.

Open (`signoff/pending` lists the netlist four-state item):

- Detailed routing of the top: six markers after ten passes in run 30
  (`routing` and `lvs` fail on them), and run 34, on the same grid, was
  stopped at 93 markers after nine passes, converging more slowly. The
  grid of M5 pairs every 5.4 um doubles the M2-to-M5 via stacks (run 30's
  first pass met 979 M3 spacing markers against run 24's 655). The
  default is now the 10.8 um grid with one pair in the channel
  (`4b7eb80`); run 36's detailed routing on it was stopped at
  47 markers after seven passes, ahead of run 34's but not converged; the
  104 of its fifth pass all lie in the spot north of lane 0 named below. Its IR drop is
  an estimate until a sign-off `ir` on a routed top, and no whole run of
  it exists.
- Repairing markers on the routed database: the router worked over the
  whole block again (run 35: six markers became 701, then 745 and 611 at about
  20 minutes a pass, with two DRT-1231 stops), so `make top-route-repair`
  is not in `make signoff`.
- `record` for the top: written from run 30 by `--record`; a whole run of
  the current commit must land within 2% of it.
- The netlist four-state check: fixed after `dd08f80` and passing on the
  global-route netlist of run 33, not yet on a routed top.
- `scan_out_buffer_0/A` had run 30's worst slew (306.8 ps at SS, limit
  320 ps). In the current flow the new scan gate drives that wire, and its
  slew is not yet read on a routed top.
- 18 `BUFx12f` clock buffers of the cost tables' gated branches sit side by
  side north of lane 0 and make the router's slowest spot: run 30's six
  markers and all 104 of run 36's after its fifth pass lie there (68 in
  the 20 um square at x 40 to 60, y 40 to 60). Spreading them changes the
  tree and was not run.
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
databases). From a clean checkout it took 4 h 32 min 7 s on eight cores
(run 30). Four closure settings of the top are make variables, on by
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
