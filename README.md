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

Placement figures are from runs 5 and 6 of `runs/index.rst` (the RTL of the
commit that added them, the flow of commit `abd3dd9`), four threads. The
lane is routed to GDS and its whole sign-off run (run 7) gives SIGNOFF FAIL
with three listed misses. The top is placed only. The design is **not signed
off**.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, WNS >= 0 | lane -11.8 ps, top +19.6 ps after global placement, ideal clocks | `make place`, `3_place_summary.rpt` |
| Lane, routed, sign-off timing | setup and hold >= 0 | +6.5 ps at SS, +2.4 ps at FF, no overflow, no DRC marker | `signoff run signoff/txs_lane.toml`, `runs/signoff.csv` |
| Hold at FF, top | >= 0 | not judged yet (no clock tree at the top) | |
| Configuration clock | 250 MHz | met after placement | `make place` |
| Port budgets, both modes | 400, 450, 2000 ps; shift 2000 ps | constraints pass | `signoff run --early`, both levels |
| Throughput, eight 16x16 candidates | 520 cycles | 516 cycles | bench `+test=workload`, `bench_block_cycles` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | 79 of 79 case records, every bench run | bench `+test=case` |
| Mutants | 26 of 30, 14 of 20 | passed, 5 survivors | `signoff run --only mutants` |
| Starting utilization | 54% | 44.3% (open) | `scripts/check_floorplan.tcl` |
| Aspect | 4:1 | 4.0 (365.04 x 91.26 um) | `flow/linnet_txs/config.mk` |
| SLVT share | <= 25% of cells | lane 14.0%, top 7.8%, about 12% over all levels | `3_place_summary.rpt` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5 | `scripts/check_floorplan.tcl` |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% (estimate), top not run | lane sign-off |
| DRC, LVS | clean | lane clean, top not run | lane sign-off |

Closed: specification, reference model and cases, RTL of every unit, the
self-checking testbench, constraints for both modes at both levels, both
levels placed on the designed floorplan, and the lane routed to GDS with
setup and hold met. Open, each with its figure in `signoff/pending`: the 54%
utilization, the lane's scan-enable slew, its clock-pin slew at TT, and its
mutant run, which fails on the lane RTL as Yosys reads it. Not built yet:
the top's clock tree, routing and GDS, the top's sign-off run, flat timing,
the scan shift and four-state simulations, and the hand-off views. The RTL
is not frozen.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (asap7
platform), Verilator, Icarus Verilog and a C compiler. `build/` holds every
result and is not tracked.

Test command, as run by CI:

    bash scripts/ci.sh

It checks the C model and its cases, runs the bench and its mutants through
`signoff`, measures both latencies, places both levels, runs
`signoff run --early` on each placed level and holds the placed databases to
the floorplan and scan targets. It takes about 20 minutes.

Other targets: `make -C model cases` regenerates the test cases,
`make lane-place` and `make top-place` run the flow through global
placement, `make lane-cts lane-grt lane-route lane-final lane-views` take the
lane on to GDS and its views, each from the database that the stage before
saved, and `make check-floorplan` runs the floorplan check.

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
| `scripts/` | CI, latency probe, floorplan check |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, review table, model |
