include = "signoff/linnet_txs.limits.toml"
design = "designs/linnet_txs.json"

[files]
synth = "build/flow/linnet_txs/results/asap7/linnet_txs/base/1_2_yosys.v"
odb = "build/flow/linnet_txs/results/asap7/linnet_txs/base/6_final.odb"
gds = "build/flow/linnet_txs/results/asap7/linnet_txs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/linnet_txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/linnet_txs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "txs_lane"
lef = "build/flow/txs_lane/views/txs_lane.lef"
gds = "build/flow/txs_lane/results/asap7/txs_lane/base/6_final.gds"
lib = { slow = "build/flow/txs_lane/views/txs_lane_slow.lib", fast = "build/flow/txs_lane/views/txs_lane_fast.lib", typical = "build/flow/txs_lane/views/txs_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own domain's synchronizer"

# Scan pins carry no data in functional mode. The functional SDC gives them
# the coefficient port's budget on core_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
