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

![Routed top level, run 43, commit de7c9f3 (GDS): lane 0 south-west, lanes 1 and 2 east, the four bank halves on the north edge and the spine between them](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the reference model in
`doc/model.rst`. The runs are listed in `runs/index.rst` and the releases
in `runs/releases.rst`.

## Status

Both levels are signed off by one `make signoff` from a clean checkout of
commit `de7c9f3` (run 43, eight cores, 3 h 6 min 31 s): **SIGNOFF PASS for the
lane** (27 checks) and **SIGNOFF PASS for the top** (29 checks, `record`
included), and the project's own checks pass, 10 of 10. The commits after
`de7c9f3` add run records and documents only. The top's closure is
recorded in `runs/top_last_misses.rst` and `runs/top_hold_buffers.rst`.

**RTL freeze: commit `f14807c`**, with one change since, named in its
commit for a failing test: `4a1382d` (the lane sums' cleared operand, for
the netlist four-state check). Runs 13 to 30 are built from `f14807c`'s
RTL, runs 33 to 46 from the current RTL.

The figures below are run 43's (every stage on eight threads, the top's
detailed routing on seven) unless the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | setup +9.1 ps at SS, hold +6.7 ps at FF | lane sign-off |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml`, runs 40, 42 and 43 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `record` included | `signoff run signoff/linnet_txs.toml`, runs 42 and 43 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup +10.1 ps at SS, hold +3.1 ps at FF | sign-off `slack` |
| Top, flat timing across the lanes | setup and hold >= 0 | PASS in both modes, worst setup +2.7 ps at SS, hold +3.1 ps at FF | `scripts/check_flat_timing.sh` |
| Top, global route | no overflow | 0 overflow, 28.52% of the resources | flow |
| Top, detailed routing | no markers | 0 after eight passes, 2 h 2 min on seven threads | flow |
| Top, routing rules | clean | 0 violations, no short, no open | sign-off `routing` |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% VDD, 0.73% VSS; top 0.90% VDD, 0.88% VSS | sign-off `ir` |
| Slew | 320 ps | no pin over; top worst 300.5 ps at SS, lane 278.2 ps | sign-off `electrical` |
| Power | reported | lane 15.0 mW, top 71.4 mW with its lanes, on the sign-off's workload (estimates: SRAM views typical only) | sign-off `power` |
| DRC, LVS | clean | clean at both levels (the deck on the tool's sample of windows; LVS traces metal to the cells' pins, no device extraction) | sign-off `drc`, `lvs` |
| Hold buffers at the top | well under 2,000 | 7,152 (MISSED); 2,346 with `TXS_SCAN_TILE=5.4 TXS_HOLD_DELAY_CELLS=1`, not default (run 45) | `scripts/hold_buffers.tcl`, runs 43 and 45 |
| Die area | at most 23,300 um2 | 22,861 um2 (302.4 x 75.6 um) | `flow/linnet_txs/config.mk` |
| Starting utilization | 54% | 54.6% (lanes counted by their contents) | `scripts/check_floorplan.tcl`, run 16 |
| Aspect | 4:1 | 4.0 | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5; no top wire over a lane | `scripts/check_floorplan.tcl` |
| SLVT share | at most 25% | 10.3% of 73,342 cells over all levels (fillers and taps included) | `scripts/check_floorplan.tcl` |
| Throughput, eight 16x16 candidates | 768 cycles with three lanes | 768 cycles (516 with four lanes) | bench `workload`; `scripts/check_four_lanes.sh` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | every case record, every bench run | bench `case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | sign-off `mutants`, `runs/mutants.rst` |
| Control outputs after reset | never unknown | none unknown on the RTL and the routed netlists of both levels | `scripts/check_xprop.sh` |
| Scan shift, every chain | passes | 8 chains of 647 flops on the routed top, 2 on the lane | `scripts/check_scan_shift.sh` |
| Broadcast registers | clone where needed | one copy keeps 434 ps or more to every lane, no clone | `runs/broadcast_clones.rst`, run 16 |
| `make signoff` from a clean checkout | within five hours | 3 h 6 min 31 s on eight cores | `runs/top_last_misses.rst` |

Closed: the three-lane RTL, specification, interface, review and
integration notes, the bench with its 768-cycle sustained run,
back-pressure and register-timing checks, the four-lane bench, the lane
signed off, the top's three-lane floorplan (54.6% at 4:1, every lane's
pins facing the spine), global and detailed routing to no overflow and no
marker, IR drop and slew on the current grid (the slew at
`scan_out_buffer_0/A` included), the netlist four-state check
(`signoff/pending` is empty), the timing ECO, GDS, the DRC deck on the
tool's sample, scan shift and the floorplan check on the routed top, the
broadcast record, `make handoff` with SPEF at each corner, and one `make
signoff` from a clean checkout within five hours that signs off both
levels and passes the project's checks (run 43).

Open:

- Hold buffers: 7,152 on the routed top against the plan's aim of well
  under 2,000. Run 45's settings (`TXS_SCAN_TILE=5.4
  TXS_HOLD_DELAY_CELLS=1`) give 2,346 and route faster, but are not the
  default until one `make signoff` from a clean checkout has built them,
  with their figures recorded for `record`. 2,346 still misses the aim,
  and of them 424 meet `cfg_clk`'s 120 ps of uncertainty and 212 the
  memories' 50 ps of hold. Tiles of 10.8 um (run 46) took the scan inputs
  within the margin from 842 to 502 but the hold buffers only to 2,224 at
  global route, since more data inputs needed them on the new placement,
  and routed no faster (stopped in its sixth pass).
- Sign-off on the lanes' timing view reads the lane-to-decision paths
  better than the flat timing with the lanes' own netlist and wires, by
  6.4 ps in run 40, 7.4 ps in run 43 (+10.1 against +2.7 ps) and 3.2 ps in
  run 45. On run 43's worst path (lane 1's `res_eob[3]` to
  `u_decision.base_eob_in_q[2]`) the two agree at the lane's pin within
  3.5 ps, the view being later. The gap lies in the next stage, where the
  lane's `BUFx2` output buffer drives 20.7 fF of top wire into an
  `AO222x2` (135.2 ps flat, 124.4 ps on the view). Why the delay
  calculation differs across that boundary was not read further. The
  ECO's 10 ps setup margin covers the gap on the paths that it mends, and
  the view's accuracy is not otherwise bounded.
- The scan shift simulation has no delays, so it proves order and
  polarity, not shift timing.
- The cost tables sit in the open rows north of lane 0, not in the
  spine's south band as the plan has them (`runs/top_three_lanes.rst`
  gives the measured reason). The router's last markers of runs 30, 36
  and 40 stood among them.
- Repairing markers on the routed database (run 35, `make
  top-route-repair`) routed the whole block again and is not in `make
  signoff`. A route ECO that splits a long net by a buffer on the routed
  top was tried once and stopped in its first detailed-route pass, and its
  outcome is unknown.
- Run 38's first-pass markers with the gates driving their registers
  directly (M2 and M3 metal spacing four and two times run 36's) were not
  located, since the router writes no report before its fifth pass.

## Release 1.3

Release 1.3 is commit `de7c9f3`, signed off by run 43 (2026-12-26) with
the verdicts and figures above. `signoff/pending` is empty, and `make
handoff` built the hand-off views from run 43's databases. The commits
after `de7c9f3` changed run records and documents only.
`runs/releases.rst` lists the checks of this and the earlier releases.

To build release 1.3 exactly, check out `de7c9f3` in a clean clone and run
`make signoff` (run 43 took 3 h 6 min 31 s on eight cores).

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
GDS, LEF, Liberty and SPEF at each corner, the scan netlist and the SDC of
each mode in `build/handoff/`. Each stage also runs alone (`make
lane-place` to `lane-views`, and the same `top-` targets). `$PYTHON_EXE
scripts/gds_image.py GDS PNG WIDTH` draws a GDS cropped to its die. The
top's closure settings are make variables, and `flow/linnet_txs/config.mk`
gives the values that build earlier releases and trials.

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
