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

![Routed top level, every drawn layer of the GDS (run 12)](runs/linnet_txs_route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the
reference model in `doc/model.rst`.

## Status

The design is **not signed off**. The lane signs off on its own: its whole
sign-off run on the routed lane gives SIGNOFF PASS (run 8,
`runs/lane_signoff.rst`, recorded in `runs/signoff.csv`). The top has been
rebuilt on the signed-off lane and routed to GDS (run 12,
`runs/top_rebuild.rst`), and its whole sign-off run fails on five checks (slack, electrical,
routing, drc, lvs), each miss listed in `signoff/pending` with its
figure. The run's equiv and rtl errors came from a configuration entry;
with it fixed both pass on the same database (`runs/top_rebuild.rst`).

**RTL freeze: commit `793c7e3`.** Both levels of runs 8 and 12 are built from
it. From here an RTL change needs a reason from a report, a review finding
or a failing test, and names it in its commit.

The figures below come from the runs in `runs/index.rst`: the lane's from
run 8 (RTL `793c7e3`, flow of commit `a9bd218`, four threads), the top's
from run 12 (RTL `793c7e3`, flow of commit `c67abd5`, eight threads and
twelve for detailed routing, sign-off constraints of commit `8534bdf`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane, routed, sign-off timing | setup and hold >= 0 | +8.2 ps at SS, +4.0 ps at FF | lane sign-off, run 8 |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/txs_lane.toml`, run 8 |
| Top, routed, sign-off timing | setup and hold >= 0 | setup -33.0 ps at SS (5 endpoints, open), hold met at every corner | run 12 sign-off |
| Top, flat timing across the lanes | setup and hold >= 0 | func slow setup -32.99 ps (open), hold +0.80 ps at fast; shift passes | `scripts/check_flat_timing.sh`, run 12 |
| Top, detailed routing | no markers | 4 M5 shorts through the lanes' obstruction (open) | run 12, 59 passes, 5 h 13 min |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.78% (estimate), top 1.46% VDD and 1.62% VSS, fed at its 17 M9 pin shapes a rail | run 12 sign-off `ir` |
| DRC, LVS | clean | lane clean; top 2 M5.S.1 markers in lane 2 and one short group (the routing shorts), open | run 12 sign-off |
| Clock port skew | 50 ps | 28.2 ps at SS (core_clk) | run 12 sign-off `clocks` |
| Configuration clock | 250 MHz | met | run 12 sign-off |
| Throughput, eight 16x16 candidates | 520 cycles | 516 cycles | bench `+test=workload`, `bench_block_cycles` |
| Bank read to both sums | 13 cycles | 12 | `scripts/check_latency.sh` |
| Last bank read to record | 21 cycles | 20 | `scripts/check_latency.sh` |
| Records against the C model | bit for bit | 79 of 79 case records, every bench run | bench `+test=case` |
| Coverage | 90% of lines and branches | 100% and 100% (lane), passes at the top | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30 and 19 of 20, lane 28 of 30 and 18 of 20 | `signoff run --only mutants` |
| Control outputs after reset | never unknown | none unknown (RTL, Icarus) | `scripts/check_xprop.sh` |
| Scan shift, every chain | passes | 2 chains of 652 on the routed lane, 8 chains on the routed top (run 12) | `scripts/check_scan_shift.sh` |
| Starting utilization | 54% | 44.3% (open) | `scripts/check_floorplan.tcl` |
| Aspect | 4:1 | 4.0 (365.04 x 91.26 um) | `flow/linnet_txs/config.mk` |
| Signal layers | M1 to M7 | M2 to M7, lane M2 to M5 | `scripts/check_floorplan.tcl` |

Closed: specification, reference model and cases, RTL of every unit (frozen),
the self-checking testbench, constraints for both modes at both levels, the
lane from RTL to a signed-off GDS with its views (one corner a session, from
the routed database), the top from RTL to GDS on the lane's views with eight
balanced scan chains through the lanes, the four-state reset check and the
scan shift simulation (both in CI), coverage in CI, the whole sign-off run of
each level on its routed database, and the `handoff` and `signoff` targets.

Open (each sign-off miss stands in `signoff/pending` with its figure):

- The top's setup at SS: -33.0 ps on 5 endpoints from the bridge's access
  address to the register file's read data (sign-off and flat timing
  agree). Two repair buffers are 1.2 and 0.4 ps over the 320 ps slew limit.
  Both are for an ECO on the routed database.
- Four M5 shorts: wires of the top to lanes 0 and 3 cross lanes 1 and 2 on
  M6 and drop through the lanes' M5 where the top's M6 supply pair covers
  the lanes' centre line (`runs/top_rebuild.rst`). LVS sees them as one
  short group. The ECO stage (`make top-eco`) that routes such nets again
  has not yet run to its end; its test took 26 minutes for a first pass.
- Two M5.S.1 markers inside lane 2, read on the 74 windows that the deck
  draws: the top's M5 supply stripes run over the lanes (18 segments),
  beside the lanes' own M5 wires, because the M5 obstruction over each lane
  is made after the grid. The flow now makes it before the grid (commit
  `7dc7dc1`); on run 12's floorplan that leaves no stripe over a lane and
  keeps all 504 vias to the lanes' supply pins, but the top has not been
  built again on it.
- The top's detailed routing takes five hours on twelve threads, no faster
  than on eight.
- The four-state check runs on the RTL only, where Icarus reads an unknown
  condition as false. A netlist run was not made.
- The scan shift simulation has no delays, so it proves order and polarity,
  not shift timing.
- The utilization target (54%) is missed, listed in `signoff/pending`.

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
`make check-floorplan` runs the floorplan check. `make top-eco`, run between
`top-route` and `top-final`, routes the nets on the detailed router's last
markers again (`flow/linnet_txs/eco_route.tcl`); it is not yet part of
`make signoff`. `$PYTHON_EXE scripts/gds_image.py GDS PNG WIDTH` draws a
GDS for the run records. `make handoff` collects
GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in
`build/handoff/`. `make signoff` rebuilds both levels from the sources to
GDS and runs `scripts/signoff.sh`, which runs the sign-off command on each
level and the project's own checks (latency, four-state, scan shift on the
routed databases, flat timing, floorplan). It takes about seven hours, five
of them in the top's detailed routing.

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
