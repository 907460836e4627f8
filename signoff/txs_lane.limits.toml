# Linnet-TXS lane partition: the specification's limits.
kind = "block"
kit = "asap7"

# Cells of one lane, twice its estimate of 9,000.
cells = 18000

[limits]
# The lane's share of the 3% static drop per rail; the top takes 2%.
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power]
# SRAM power for IR analysis, per instance.
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
