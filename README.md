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

![Routed top level, run 23, release 1.0 (GDS): lane 0 west, lanes 1 and 2 east, the four bank halves on the north edge](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`.

## Status

The design is **not signed off**. Release 1.0 is commit `b9b3f08`: one
`make signoff` from a clean checkout of it (run 23) rebuilt both levels
from the sources in 4 h 39 min and gave **SIGNOFF PASS for the lane** and
**SIGNOFF FAIL for the top**. The top fails two checks and passes 27,
timing, IR, DRC, LVS, equivalence and power among them: `routing` (four
LEF-rule violations where a supply-via stack, added after detailed routing,
meets the wire of `coef_data[20]`) and `electrical` (the pending slew row,
written from run 21, had no pin left to hold: no pin is over the slew
limit). See Release 1.0 below and `runs/top_last_misses.rst`.

**RTL freeze: commit `f14807c`.** Both levels of runs 13 to 23 are built
from it: three lanes, banks of two `fakeram_256x64`, the register file's
registered read decode and the lane's 32-bit table buses. From here an RTL
change needs a reason from a report, a review finding or a failing test,
and names it in its commit.

The figures below are run 23's (release 1.0, commit `b9b3f08`, every stage
on eight threads and the top's detailed routing on seven) unless the
source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | +13.8 ps at SS, +6.8 ps at FF | lane sign-off, runs 13 and 23 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml`, runs 13 and 23 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed, `routing` and `electrical` failed (not signed off) | `signoff run signoff/linnet_txs.toml`, run 23 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +7.5 ps at SS, hold +2.8 ps at FF | sign-off `slack`, run 23 |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS at SS and FF in both modes | `scripts/check_flat_timing.sh`, run 23 |
| Top, global route | no overflow | 0 overflow, 27.9% of the resources | run 23 |
| Top, detailed routing | no markers | 0 after 9 passes, 3 h 32 min on seven threads | run 23 |
| Top, routing rules | clean | 4 violations: supply-via stack against `coef_data[20]` at (154.15, 75.30) um (FAIL) | sign-off `routing`, run 23 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% (estimate, run 13); top 1.26% VDD, 1.36% VSS | sign-off `ir`, run 23 |
| Slew | 320 ps | no pin over, either level | sign-off `electrical`, run 23 |
| Power | reported | lane 15.0 mW, top 71.4 mW with its lanes, on the sign-off's simulated workload; estimates, the SRAM views being typical only | sign-off `power`, run 23 |
| DRC, LVS | clean | lane clean; top deck clean on 50 of 248 windows (the tool's sample); LVS clean as the tool runs it for ASAP7 (metal traced to the cells' pins, no device extraction) | sign-off `drc`, `lvs`, run 23 |
| Hold buffers at the top | well under 2,000 | 7,295, 4,378 of them on `core_clk` scan inputs (not met) | `scripts/hold_buffers.tcl`, run 23 |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16's placement |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` on run 23's routed top |
| SLVT share | at most 25% | 13.5% of 51,546 cells over all levels | `scripts/check_floorplan.tcl`, run 16 |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `+test=workload`, `bench_block_cycles`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL; the netlist run fails (open) | `scripts/check_xprop.sh`, run 23 |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh`, run 23 |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |
| `make signoff` from a clean checkout | within five hours | 4 h 39 min 19 s (run 23), 4 h 22 min 36 s (run 22) | `runs/top_last_misses.rst` |

Closed: the three-lane RTL (frozen), its specification, interface, review
round and integration notes, the bench with the 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
re-hardened and signed off (again from a clean checkout in run 23), the
top's floorplan for three lanes (54.6% at 4:1, every lane's pins facing
the spine), global route with no overflow, detailed routing with no
marker, the timing ECO stage (which now times as sign-off does: hold
+2.8 ps at FF), the banks' supply grid (IR 1.36% against 2%), slew, GDS,
DRC and LVS, flat timing, scan shift and the floorplan check on the
routed top, the broadcast record, `make handoff` with SPEF at each corner,
and `make signoff` from a clean checkout within five hours.

Open (`signoff/pending` lists the netlist four-state item):

- Top routing rules: four violations (one V3 cut-spacing, three M3
  end-of-line keep-out) between the VSS via stack that
  `flow/common/supply_vias.tcl` adds after detailed routing, at x 154.116
  um on the VSS rail at y 75.33 um, and the wire of `coef_data[20]`. The
  power grid generator drops that stack beside the north-edge pins
  (PDN-0195), and the ECO stage puts it back where the router did not see
  it. Adding it in the flow's `POST_PDN_TCL` hook, before placement and
  routing, is the fix; it is not yet run.
- The pending slew row of release 1.0 had no pin to hold in runs 22 and
  23 and so failed the `electrical` check; it has left `signoff/pending`
  since the release commit. Run 21's miss (7 pins up to 322.7 ps at FF, on
  one 53-load net that global route estimated at 217.8 ps) depends on how
  that net is routed; splitting such nets before routing is not built.
- Hold buffers: 7,295 at the top, against the plan's aim of well under
  2,000. Earlier figures of 810 to 905 were read from the repair's own
  count, which wraps. Most (4,378) feed scan inputs between `core_clk`
  registers on different branches of the tree: the chains are stitched by
  location before the tree and not again after it.
- The four-state check on the netlists fails: two lane accumulators without
  a reset (`u_rate.rate`, `u_dist.distortion`) keep an unknown in
  four-state simulation, because synthesis folds their clear into logic of
  the form `Q & ~Q` (hardware is not affected; a reset would change the
  signed-off lane), and on the routed netlist `scan_out[6:0]` are unknown
  from the end of reset, because the stitched chains end on flops without
  a reset. Gating the scan_out buffers with `scan_en` would give a defined
  0 and is not yet built.
- 18 `BUFx12f` clock buffers of the cost tables' gated branches sit side by
  side north of lane 0 and make the router's slowest spot (run 23's last
  markers were there); spreading them changes the tree and was not run.
- The scan shift simulation has no delays, so it proves order and polarity,
  not shift timing.
- The cost tables sit in the open rows north of lane 0, not in the spine's
  south band as the plan has them (`runs/top_three_lanes.rst` gives the
  measured reason).
- A route ECO that splits a long net by a buffer on the routed top was
  tried once and stopped in its first detailed-route pass, to keep runs 22
  and 23 within memory; its outcome is unknown.

## Release 1.0

Release 1.0 is commit `b9b3f08`. One `make signoff` from a clean checkout
of it (run 23, 2026-12-25, seven cores) took 4 h 39 min 19 s and gave:

| Level | Verdict | Checks |
|---|---|---|
| `txs_lane` | SIGNOFF PASS | 27 passed; `lock` N/A (no locked copy beside a fresh clone), the rest N/A as in run 13 |
| `linnet_txs` | SIGNOFF FAIL | 27 passed; failed `routing` (4 violations, supply-via stack against `coef_data[20]`) and `electrical` (the slew row in `signoff/pending` had nothing to hold); `lock` N/A as above |
| Project checks | 8 passed, 2 failed | failed: the top's sign-off and the netlist four-state check |

Items in `signoff/pending` at the release commit:

- `linnet_txs:electrical:slew/*`: written from run 21 (7 pins up to
  322.7 ps at FF on one 53-load net); run 23 has no pin over 320 ps, so
  the row itself failed. It has since left `signoff/pending`.
- `xprop_netlist`: the netlist four-state check, 668 errors on the routed
  netlist (`scan_out[6:0]`) and unknown accumulator bits in the lanes'
  synthesized netlists, as listed under Open.

The design is not signed off at this release. Commits after `b9b3f08`
change only documents, run records, `runs/signoff.csv`, the new counting
script `scripts/hold_buffers.tcl`, the layout picture and
`signoff/pending`; the flow, constraints and RTL are the release's. The
hand-off views of `make handoff` were built from run 23's databases in
that run.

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
databases). From a clean checkout it took 4 h 39 min 19 s on seven cores
(run 23).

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
