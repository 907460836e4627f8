# Linnet-TXS top level: the specification's limits.
kind = "block"
kit = "asap7"

# Own cells of the top level, twice its estimate of 14,000 (lanes are hardened).
cells = 28000

[limits]
# 3% static drop per rail, shared with the lane partition's 1%.
ir_drop_pct = 2.0

[routing]
# Signals on M1 to M7, power on M8 and M9.
top_layer = "M7"

[power]
# SRAM power for IR analysis, per instance. Each 256x128 coefficient bank
# is two fakeram_256x64 halves enabled together, so its 5 mW is split.
macro_mw.fakeram_256x64 = 2.5

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.120, 0.120]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Coefficient port
[[timing.port]]
name = ["coef_valid", "coef_data*", "coef_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Decision port
[[timing.port]]
name = ["dec_valid", "dec_data*", "dec_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Register port
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_rdata*", "cfg_ack"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port in shift mode, scan pins included: 20% of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads on every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput: eight 16x16 candidates per block, three lanes
[[goal]]
figure = "bench_block_cycles"
max = 768

# Outline at the specification's 54% starting utilization and 4:1 aspect:
# 12,460 um2 of cells and SRAMs at placement (three lanes counted by their
# contents) need a 303.5 x 75.9 um core; the die adds its rail margins.
[[goal]]
figure = "die_area_um2"
max = 23300
