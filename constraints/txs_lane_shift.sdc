# txs_lane, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Every scan flop takes SI while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
# The tester gets 2000 ps of the 10 ns shift period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The cost memories have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
