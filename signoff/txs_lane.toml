include = "signoff/txs_lane.limits.toml"
design = "designs/txs_lane.json"

[files]
synth = "build/flow/txs_lane/results/asap7/txs_lane/base/1_2_yosys.v"
odb = "build/flow/txs_lane/results/asap7/txs_lane/base/6_final.odb"
gds = "build/flow/txs_lane/results/asap7/txs_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_lane_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The lane is tested inside the top's bench, which also builds the banks.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

# Pin budgets of the partition. Every input is registered at its pin and
# every output driven from a flop, so the top keeps 600 ps of each cycle.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Outputs carry the top's extracted load, by pin group
[[timing.port]]
name = ["res_valid"]
load_ff = 21.0

[[timing.port]]
name = ["res_rate*"]
load_ff = 26.0

[[timing.port]]
name = ["res_dist*"]
load_ff = 29.0

[[timing.port]]
name = ["res_eob[*"]
load_ff = 26.0

[[timing.port]]
name = ["res_eob_level*"]
load_ff = 21.0

[[timing.port]]
name = ["res_dc_nz"]
load_ff = 24.0

[[timing.port]]
name = ["res_dc_sign"]
load_ff = 19.0

[[timing.port]]
name = ["tbl_rdata*"]
load_ff = 16.0

[[timing.port]]
name = ["scan_out*"]
load_ff = 30.0
