# linnet_txs, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, from its own port at the shift rate
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 120 [get_clocks cfg_clk]

# Mode
# Every scan flop takes SI and every clock gate is open while the chains
# shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Tester budgets
# The tester gets 2000 ps of the 10 ns shift period on every pin, each way.
# The register port is timed on cfg_clk and every other pin on core_clk.
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set cfg_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set core_inputs [get_ports {coef_valid coef_data[*] dec_ready scan_en scan_in[*] core_rst_n}]
set core_outputs [get_ports {coef_ready dec_valid dec_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
# Reset pins reach the set and reset pins of their synchronizer's first two
# flops in any phase of the clock. The bound is the tester's 2000 ps plus
# the same 1000 ps for the wire as in functional mode, and the hold check is
# dropped because a synchronizer does not need it.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Bridge, cfg_clk to core_clk
# The bridge is idle while the chains shift, and its crossings keep their
# functional bounds. The request level goes straight into a two-flop
# synchronizer. We bound the wire to 1000 ps to keep the synchronizer's
# settling time, and drop hold, which has no meaning between the two clocks.
set request_cfg [get_cells {u_regport.request_level*}]
set request_sync [get_pins {u_bridge_core.u_request_sync.meta_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from $request_cfg -to $request_sync
set_false_path -hold -from $request_cfg -to $request_sync

# The held write flag, address and write data are loaded with the request
# and copied by the core at least two core_clk cycles after it sees the
# request. They are stable at the copy, so 1000 ps bounds them with margin
# and hold is dropped.
set held_cfg [get_cells {u_regport.held_write* u_regport.held_address* u_regport.held_write_data*}]
set_max_delay 1000 -ignore_clock_latency -from $held_cfg -to [get_clocks core_clk]
set_false_path -hold -from $held_cfg -to [get_clocks core_clk]

# Bridge, core_clk to cfg_clk
# The acknowledge level and the core-in-reset flag each go straight into a
# two-flop synchronizer on cfg_clk, bounded and without hold as above.
set ack_core [get_cells {u_bridge_core.ack_level*}]
set ack_sync [get_pins {u_regport.u_ack_sync.meta_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from $ack_core -to $ack_sync
set_false_path -hold -from $ack_core -to $ack_sync

set core_reset_flag [get_cells {u_core_reset_sync.reset*}]
set core_reset_sync [get_pins {u_regport.u_core_reset_sync.meta_q*/D}]
# Core-in-reset flag into its cfg_clk synchronizer, bounded to one core cycle
set_max_delay 1000 -ignore_clock_latency -from $core_reset_flag -to $core_reset_sync
# Flag crossing has no hold relation between the two clocks
set_false_path -hold -from $core_reset_flag -to $core_reset_sync

# The read data is loaded in the cycle the acknowledge rises and is sampled
# on cfg_clk only after the acknowledge has passed its synchronizer, at
# least one cfg_clk period later. It is stable at the sample, so 1000 ps
# bounds it with margin and hold is dropped.
set read_core [get_cells {u_bridge_core.ack_read_data*}]
set_max_delay 1000 -ignore_clock_latency -from $read_core -to [get_clocks cfg_clk]
set_false_path -hold -from $read_core -to [get_clocks cfg_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The coefficient banks have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64}]
