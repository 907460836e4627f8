include = "signoff/linnet_txs.limits.toml"
patience = 4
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
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The top is built with the lane's abstract without its M5 obstructions and
# closes M5 over each lane with a routing obstruction (flow/linnet_txs/lane_m5_obstruction.tcl).
[[macro]]
name = "txs_lane"
lef = "build/flow/txs_lane/views/txs_lane_top.lef"
gds = "build/flow/txs_lane/results/asap7/txs_lane/base/6_final.gds"
lib = { slow = "build/flow/txs_lane/views/txs_lane_slow.lib", fast = "build/flow/txs_lane/views/txs_lane_fast.lib", typical = "build/flow/txs_lane/views/txs_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, "gen_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement; the top's chains pass through the lanes' scan_in pins, which synthesis ties to 0 and which carry no data while scan_en is 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own domain's synchronizer"

# Register bridge between cfg_clk and core_clk (specification, Clocking).
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level", "u_bridge_core.ack_level"]
reason = "request and acknowledge levels of the bridge's four-phase handshake, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset"]
reason = "core-in-reset flag, a level out of the core reset synchronizer, into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write", "u_regport.held_address", "u_regport.held_write_data"]
to = ["u_bridge_core.access_write", "u_bridge_core.access_address", "u_bridge_core.access_write_data"]
reason = "held with the request and copied by the core only on its start, which follows the request level's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.ack_read_data"]
to = ["u_regport.cfg_rdata"]
reason = "held with the acknowledge and copied on cfg_clk only once the acknowledge level has passed its synchronizer"

# Scan pins carry no data in functional mode. The functional SDC gives them
# the coefficient port's budget on core_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from cfg_clk registers to core_clk registers; transparent on the low phase, used only in shift"

[[allow]]
what = "constant_output"
names = ["dec_data[126]", "dec_data[127]"]
reason = "record bit 127 is zero by the interface; bit 126 is the cost's top bit, and cost = ((R * lambda + 256) >> 9) + 128 * D stays below 2^47 for any input (specification, Costs), so synthesis ties it"
