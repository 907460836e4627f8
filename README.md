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

![Routed top level, run 54, commit 8e75a13 (GDS): lane 0 south-west, lanes 1 and 2 east, the four bank halves on the north edge and the spine between them](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`. The runs are listed in `runs/index.rst` and the releases
in `runs/releases.rst`.

## Status

Both levels are signed off by one `make signoff` from a clean checkout of
commit `8e75a13` (run 54, eight cores, 3 h 59 min 11 s): **SIGNOFF PASS for
the lane** (27 checks) and **SIGNOFF PASS for the top** (28 checks) once
the top's new figures were recorded, and the project's other nine checks
pass. That is release 1.4 (below). The commits after `8e75a13` add run
records, documents, the recorded figures and a reading script
(`scripts/lane_path_gap.sh`) that the release does not run. The top's
closure is recorded in `runs/top_last_misses.rst` and
`runs/top_hold_buffers.rst`.

**RTL freeze: commit `f14807c`**, with one change since, named in its
commit for a failing test: `4a1382d` (the lane sums' cleared operand, for
the netlist four-state check). Runs 13 to 30 are built from `f14807c`'s
RTL, runs 33 on from the current RTL.

The figures below are run 54's (every stage on eight threads) unless the
source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | setup +9.1 ps at SS, hold +6.7 ps at FF | lane sign-off |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml` |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, figures recorded (Release 1.4) | `signoff run signoff/linnet_txs.toml` |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +10.9 ps at SS, hold +3.1 ps at FF | sign-off `slack` |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS in both modes, worst setup +7.8 ps at SS, hold +3.1 ps at FF | `scripts/check_flat_timing.sh` |
| Top, global route | no overflow | 0 overflow, 26.75% of the resources | flow |
| Top, detailed routing | no markers | 0 after six passes, 2 h 33 min on eight threads | flow |
| Top, routing rules | clean | 0 violations, no short, no open | sign-off `routing` |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% VDD, 0.73% VSS; top 1.16% VDD, 0.93% VSS | sign-off `ir` |
| Slew | 320 ps | no pin over; top worst 298.7 ps at SS, lane 278.2 ps | sign-off `electrical` |
| Power | reported | lane 15.0 mW, top 71.3 mW with its lanes, on the sign-off's workload (estimates: SRAM views typical only) | sign-off `power` |
| DRC, LVS | clean | clean at both levels (the deck on the tool's sample of windows; LVS traces metal to the cells' pins, no device extraction) | sign-off `drc`, `lvs` |
| Hold buffers at the top | well under 2,000 | 1,790 (run 43: 7,152); 358 of them on `cfg_clk` inputs, 169 on memory pins | `scripts/hold_buffers.tcl` |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16 |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` |
| SLVT share | at most 25% | 11.2% of 67,079 cells over all levels (taps, end caps and fillers left out) | `scripts/check_floorplan.tcl` |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `workload`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | sign-off `mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL and the routed netlists of both levels | `scripts/check_xprop.sh` |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh` |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |
| `make signoff` from a clean checkout | within five hours | 3 h 59 min 11 s on eight cores | `runs/top_hold_buffers.rst` |

Closed: the three-lane RTL, specification, interface, review and
integration notes, the bench with its 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
signed off with the top's measured loads on its outputs, the top's
three-lane floorplan (54.6% at 4:1, every lane's pins facing the spine),
global and detailed routing to no overflow and no marker, IR drop and
slew on the current grid, the netlist four-state check
(`signoff/pending` is empty), the timing ECO, GDS, the DRC deck on the
tool's sample, scan shift and the floorplan check on the routed top, the
broadcast record, the top's hold buffers under the plan's 2,000
(`runs/top_hold_buffers.rst`), `make handoff` with SPEF and a
stand-alone SDC at each corner, checked in plain OpenSTA
(`runs/handoff_constraints.rst`), and one `make signoff` from a clean
checkout within five hours that signs off both levels, the top once its
new figures were recorded on the same databases (run 54).

Open:

- Sign-off on the lanes' timing view reads the lane-to-decision paths
  better than the flat timing with the lanes' own netlist and wires, by
  7.4 ps in run 43 and up to 4.2 ps in run 54. The gap lies on the lane's
  output net, which the view drives from the pin's table and the flat
  timing from the lane's `BUFx2` (`runs/top_worst_path.rst`). The
  measured loads in the lane's SDC leave its layout unchanged, and
  stronger output buffers or a tighter output budget gave the top
  nothing at global route (`runs/lane_boundary.rst`). The flat timing
  check guards these paths at sign-off.
- The scan shift simulation has no delays, so it proves order and
  polarity, not shift timing.
- The cost tables sit in the open rows north of lane 0, not in the
  spine's south band as the plan has them (`runs/top_three_lanes.rst`
  gives the measured reason). The top's worst path reaches them from lane
  1 across the strip; a register stage after the lane select would give
  it about 320 ps at the cost of the last spare cycle of decision latency
  (`runs/top_worst_path.rst`), and was not built.
- Repairing markers on the routed database (run 35, `make
  top-route-repair`) routed the whole block again and is not in `make
  signoff`.
- The gated clock branches still arrive after the free registers; a
  balance toward them (run 47) needed more hold buffers, not fewer.

## Release 1.4

Release 1.4 is commit `8e75a13`, signed off by run 54 (2026-12-27) with
the verdicts and figures above. Against release 1.3 it changes the flow
only: chains kept by clock gate in 5.4 um tiles, delay cells in the tree
step's hold repair, the memories clocked 40 ps before the registers'
mean, a hold margin of 6 ps, the top's measured loads on the lane's
outputs, and stand-alone hand-off SDCs. The RTL is unchanged.
In the run itself the top's `record` check failed against release
1.3's recorded figures (cell area 3,836.4 against 4,172.4 um2, wire
232,141 against 246,943 um), so the project's checks read 9 of 10.
`signoff run signoff/linnet_txs.toml --record` on the same databases then
gave SIGNOFF PASS (28 checks) and wrote the new figures to
`runs/signoff.csv`, which the release's record commit carries.
`signoff/pending` is empty, and `make handoff` built the hand-off views
and the stand-alone SDCs in the run, and their check passed. `runs/releases.rst` lists the checks of this and the earlier
releases.

## Building and testing

The project needs the machine's `signoff` command, Yosys with read_slang,
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (asap7 platform),
Verilator, Icarus Verilog and a C compiler. `build/` holds every result
and is not tracked. The test command, as run by CI (about 20 minutes):

    bash scripts/ci.sh

It checks the C model, runs the bench with coverage and mutants, both
latencies, the four-state check and the four-lane bench, and places both
levels for `signoff run --early` and the floorplan and scan checks.

`make signoff` rebuilds both levels from the sources to GDS, with the
timing ECO and the hand-off views, and runs `scripts/signoff.sh` (the
sign-off of each level and the project's own checks). `make handoff` puts
GDS, LEF, Liberty, SPEF and a stand-alone SDC of each mode at each
corner, and the scan netlist, in `build/handoff/`, and checks the SDCs in
plain OpenSTA. Each stage also runs alone (`make
lane-place` to `lane-views`, and the same `top-` targets). `$PYTHON_EXE
scripts/gds_image.py GDS PNG WIDTH` draws a GDS cropped to its die. The
top's closure settings are make variables, set and explained in
`flow/linnet_txs/config.mk`.

To build release 1.3 exactly, check out `de7c9f3` in a clean clone and run
`make signoff` (run 43 took 3 h 6 min 31 s on eight cores).

## Repository layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | top-level testbench and its reference package |
| `model/` | C reference model and case generator |
| `tests/cases/` | generated cases and the hand-worked block |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan and power grid of each level |
| `designs/`, `signoff/` | sign-off descriptions, configurations, limits, open items |
| `scripts/` | CI, sign-off driver and the project's own checks |
| `runs/` | run table, run records, releases and layout pictures |
| `doc/` | specification, interface, integration notes, review table, model |
