# txs_lane, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Shift is off in functional mode, so the scan multiplexers pass D.
set_case_analysis 0 [get_ports scan_en]

# Input drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Output loads
# Each output carries the top's extracted wire and pin load on the worst of
# the three lanes in run 43, rounded up to the next fF.
set_load 21 [get_ports res_valid]
set_load 26 [get_ports {res_rate[*]}]
set_load 29 [get_ports {res_dist[*]}]
set_load 26 [get_ports {res_eob[*]}]
set_load 21 [get_ports {res_eob_level[*]}]
set_load 24 [get_ports res_dc_nz]
set_load 19 [get_ports res_dc_sign]
set_load 16 [get_ports {tbl_rdata[*]}]
set_load 30 [get_ports {scan_out[*]}]

# Pin budgets
# Every input is registered at the pins and every output comes from a flop.
# We give the top 600 ps of the 1000 ps period on each side of the pins, which
# covers its longest run from the spine to the far lane (about 125 um) and a
# stage of logic. The lane keeps 400 ps for its pin wire and setup, or for
# clock-to-output and the wire out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 600 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The cost memories have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
