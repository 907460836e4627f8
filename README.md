# Linnet-TXS

Linnet-TXS is the AV1 transform-type and quantization search engine of an
encoder core, in ASAP7 at 1.0 GHz. For each square luma transform block
(4x4, 8x8 or 16x16) it takes a four-beat descriptor and up to eight
candidate transform types' coefficients on a 64-bit valid/ready port,
quantizes, dequantizes and costs every candidate in four lanes at one
coefficient per lane per cycle, and sends the candidate with the lowest RD
cost as one 128-bit record. Results match the C model in `model/` bit for
bit. The block is a 4:1 strip of about 62,500 cells and ten SRAM macros,
with the coefficients entering on the north edge and the records leaving on
the south edge.

![Placed top level: lanes in blue, banks in orange, spine logic in the middle](runs/linnet_txs_place.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the
reference model in `doc/model.rst`.

## Status

The design is **not signed off**. The lane signs off on its own: its whole
sign-off run on the routed lane gives SIGNOFF PASS (`runs/lane_signoff.rst`,
recorded in `runs/signoff.csv`). The top is placed, has its clock tree and
is globally routed, and its detailed routing, GDS and sign-off run have not
finished yet. The figures below come from the runs in `runs/index.rst` on the
RTL and flow of commit `3f0560c`, four threads (eight for the top's routing).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | +8.2 ps at SS, +4.0 ps at FF | lane sign-off, run 8 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml` |
| Top, after the clock tree | setup and hold >= 0 | +0.5 ps setup, hold met with 6,478 buffers | run 9, `runs/top_clock_tree.rst` |
| Top, routed, sign-off timing | setup and hold >= 0 | not run yet | |
| Configuration clock | 250 MHz | met after the clock tree | run 9 |
| Throughput, eight 16x16 candidates | 520 cycles | 516 cycles | bench `+test=workload`, `bench_block_cycles` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | 79 of 79 case records, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane), passes at the top | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants` |
| Control outputs after reset | never unknown | none unknown (RTL, Icarus) | `scripts/check_xprop.sh` |
| Scan shift, every chain | passes | 2 chains of 652 on the routed lane, 8 of 1,304 or 1,305 on the top after its tree | `scripts/check_scan_shift.sh` |
| Starting utilization | 54% | 44.3% (open) | `scripts/check_floorplan.tcl` |
| Aspect | 4:1 | 4.0 (365.04 x 91.26 um) | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5 | `scripts/check_floorplan.tcl` |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% (estimate), top not run | lane sign-off |
| DRC, LVS | clean | lane clean, top not run | lane sign-off |

Closed: specification, reference model and cases, RTL of every unit, the
self-checking testbench, constraints for both modes at both levels, the
lane from RTL to a signed-off GDS with its views, the top's placement and
clock tree, the four-state reset check and the scan shift simulation (both
in CI), coverage in CI, and the `handoff` and `signoff` targets.

Open:

- The top's detailed routing, GDS, IR drop, DRC and LVS and its whole
  sign-off run. Its global route ends with 392 cells over capacity, all on
  M6 over lanes 1 and 2, because the global router takes M6 capacity off
  above the lanes' M5 wiring in their abstract; without those obstructions
  the same top routes with no overflow (`runs/top_route.rst`). A lane with
  signals on M2 to M4 overflowed on M3, so the fix is still open. Detailed
  routing of the current top was started on eight threads and was still
  reducing its markers (14,294, 3,010, 2,533 and 359 after the first four
  passes, about 156 late in the fifth, 2 h 10 min in) when the session's
  runs stopped, so the top has no GDS yet.
- At the top, the clock gates' branches arrive 40 to 70 ps after the free
  registers. Hold repair pays for it with 6,478 buffers, and the repair cap
  had to be raised to 40% of the instances.
- Flat timing of the top across the hierarchy (`scripts/check_flat_timing.sh`,
  OpenSTA with both levels' netlists and SPEFs) needs the routed top and has
  not run on it. It fails when an input is missing.
- The four-state check runs on the RTL only, where Icarus reads an unknown
  condition as false. A netlist run was not made.
- The scan shift simulation has no delays, so it proves order and polarity,
  not shift timing.
- The utilization target (54%) is missed, listed in `signoff/pending`.
- The RTL is not frozen, since the top's routed runs may still call for RTL
  changes. The path from each lane's results through the decision unit's
  select (16 cells) is the first candidate.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (asap7
platform), Verilator, Icarus Verilog and a C compiler. `build/` holds every
result and is not tracked.

Test command, as run by CI:

    bash scripts/ci.sh

It checks the C model and its cases, runs the bench, its coverage and its
mutants through `signoff`, measures both latencies, runs the four-state
reset check, places both levels, runs `signoff run --early` on each placed
level, holds the placed databases to the floorplan and scan targets and
shifts a pattern through every chain of both placed levels. It takes about
20 minutes.

Other targets: `make -C model cases` regenerates the test cases,
`make lane-place` and `make top-place` run the flow through global
placement, `make lane-cts lane-grt lane-route lane-final lane-views` and
`make top-cts top-grt top-route top-final top-views` take each level on to
GDS and its views, each from the database that the stage before saved, and
`make check-floorplan` runs the floorplan check. `make handoff` collects
GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in
`build/handoff/`. `make signoff` rebuilds both levels from the sources to
GDS and runs `scripts/signoff.sh`, which runs the sign-off command on each
level and the project's own checks (latency, four-state, scan shift on the
routed databases, flat timing, floorplan). It takes hours.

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
| `scripts/` | CI, sign-off driver, latency probe, four-state check, scan shift, flat timing, floorplan check |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, review table, model |
