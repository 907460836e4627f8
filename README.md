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

![Routed top level, run 21 (GDS): lane 0 west, lanes 1 and 2 east, the four bank halves on the north edge](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`.

## Status

The design is **not signed off**. The lane signs off on its own: its
whole sign-off run on the routed lane gives SIGNOFF PASS (run 13,
`runs/lane_three_lanes.rst`). The top is routed and whole: run 21 takes
it through detailed routing with no marker left (ten passes, 2 h 42 min),
a timing ECO in two passes, GDS and a whole sign-off run
(`runs/top_detailed_route.rst`).
Its sign-off passes 26 checks, routing, DRC and LVS among them, and fails
three, each in `signoff/pending` with its figure and cause: hold at FF
(-0.4 ps at one scan-in endpoint), slew (7 pins up to 322.7 ps at FF,
against 320 ps; none at SS) and static IR drop (2.12% on VDD and
2.07% on VSS at a bank half, against the top's 2%). The project's own
checks pass on run 21's routed top (scan shift, flat timing, floorplan),
but for the netlist four-state check (listed). With the pending rows the
sign-off's verdict is SIGNOFF OPEN (`build/signoff/linnet_txs`, recorded in
`runs/signoff.csv`), which is not a sign-off.

**RTL freeze: commit `f14807c`.** Both levels of runs 13 to 21 are built
from it: three lanes, banks of two `fakeram_256x64`, the register file's
registered read decode and the lane's 32-bit table buses. From here an RTL
change needs a reason from a report, a review finding or a failing test,
and names it in its commit.

The figures below come from the runs in `runs/index.rst`: the lane's from
run 13 (flow of commit `596fc9e`), the top's from run 21 (RTL of `f14807c`,
global and detailed routing on the flow of commit `03e48aa`, ECO, final and
sign-off on the flow of commit `1038975`), every stage on eight threads and
the top's detailed routing on seven.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | +13.8 ps at SS, +6.8 ps at FF | lane sign-off, run 13 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml`, run 13 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +6.2 ps at SS; hold -0.4 ps at FF, one endpoint (open) | `signoff run signoff/linnet_txs.toml`, run 21 |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS at SS and FF in both modes | `scripts/check_flat_timing.sh`, run 21 |
| Top, global route | no overflow | 0 overflow, 28.1% of the resources | run 21 |
| Top, detailed routing | no markers | 0 after 10 passes, 2 h 42 min on seven threads | run 21 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% (estimate); top 2.12% VDD, 2.07% VSS (open) | sign-off `ir`, runs 13 and 21 |
| Slew | 320 ps | top: none over at SS; 7 pins up to 322.7 ps at FF (open) | sign-off `electrical`, run 21 |
| Power | reported | lane 15.0 mW (run 13), top 71.4 mW (run 21), on the sign-off's simulated workload; estimates, the SRAM views being typical only | sign-off `power` |
| DRC, LVS | clean | lane clean; top clean (deck on 50 of 248 windows, the tool's sample) | sign-off `drc`, `lvs`, runs 13 and 21 |
| Hold buffers at the top | well under 2,000 | 809 (65 at the tree, 744 at global route) | run 21 |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16's placement |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` on run 21's routed top |
| SLVT share | at most 25% | 13.5% of 51,546 cells over all levels | `scripts/check_floorplan.tcl`, run 16 |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `+test=workload`, `bench_block_cycles`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL; the netlist run fails (open) | `scripts/check_xprop.sh` |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh`, run 21 |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |

Closed: the three-lane RTL (frozen), its specification, interface, review
round and integration notes, the bench with the 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
re-hardened and signed off, the top's floorplan for three lanes (54.6% at
4:1, every lane's pins facing the spine), its clock tree with 809 hold
buffers in all, global route with no overflow, detailed routing with no
marker, the timing ECO stage, GDS, the top's routing, DRC and LVS checks,
flat timing, scan shift and the floorplan check on the routed top, the
broadcast record, the top's views from run 21's routed database, and
`make handoff` with SPEF at each corner.

Open (`signoff/pending` lists the first four with their figures):

- Top hold at FF: -0.4 ps at one endpoint, `scan_in[1]` to a cost-table
  entry's SI, in both modes. The timing ECO reads every hold path at
  +6.4 ps or more on the flow's constraints and its own extraction, so it
  does not see this one; the 6.8 ps difference is not yet explained.
- Top slew: 7 pins up to 322.7 ps at FF against 320 ps, after the ECO gave
  the drivers of pins over 310 ps faster flavours (SS was 330.7 ps before
  and is met).
- Top static IR drop: 2.12% on VDD and 2.07% on VSS against the top's 2%,
  worst at bank half `u_bank_0.u_high`.
- The four-state check on the netlists fails: two lane accumulators without
  a reset (`u_rate.rate`, `u_dist.distortion`) keep an unknown in
  four-state simulation, because synthesis folds their clear into logic of
  the form `Q & ~Q` (hardware is not affected; a reset would change the
  signed-off lane), and on run 21's routed netlist `scan_out[6:0]` are
  unknown from the end of reset, because the stitched chains end on flops
  without a reset. Gating the scan_out buffers with `scan_en` would give a
  defined 0 and is not yet built.
- 18 `BUFx12f` clock buffers of the cost tables' gated branches sit side by
  side north of lane 0 and made the router's slowest spot; spreading them
  changes the tree and was not run.
- The scan shift simulation has no delays, so it proves order and polarity,
  not shift timing.
- `make signoff` from a clean checkout has not been run on this build, so
  its duration is not measured. From run 21's stages it would take about
  four hours: the lane about 25 minutes to its views, the top about 25
  minutes to global route, its detailed routing 2 h 42 min, the ECO and
  final about 5 minutes, and the two sign-off runs and checks about
  40 minutes.
- The cost tables sit in the open rows north of lane 0, not in the spine's
  south band as the plan has them (`runs/top_three_lanes.rst` gives the
  measured reason).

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
databases). Its duration on this build is not yet known.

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
| `scripts/` | CI, sign-off driver, latency probe, four-state check, four-lane bench, scan shift, flat timing, floorplan check |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes, review table, model |
