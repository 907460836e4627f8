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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"
