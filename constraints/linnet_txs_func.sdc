# linnet_txs, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, asynchronous to core_clk
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 120 [get_clocks cfg_clk]

# Mode
# Shift is off in functional mode, so the scan multiplexers pass D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Coefficient port
set coef_inputs [get_ports {coef_valid coef_data[*]}]
set_input_delay {*}$core_outside -max 400 $coef_inputs
set_input_delay {*}$core_outside -min 0 $coef_inputs
set_output_delay {*}$core_outside -max 400 [get_ports coef_ready]
set_output_delay {*}$core_outside -min 0 [get_ports coef_ready]

# Decision port
set_input_delay {*}$core_outside -max 450 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_outside -max 450 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan pins
# The chains are idle in functional mode. The pins get the coefficient
# port's budget only so that no path through them is left unconstrained.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous. The zero arrival only marks the pins as
# timed, and the bound below is what each pin must meet.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]

# Reset pins reach the set and reset pins of their synchronizer's first two
# flops in any phase of the clock. We bound the wire to 1000 ps so that the
# assertion stays prompt, and drop the hold check, which a synchronizer does
# not need.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Bridge, cfg_clk to core_clk
# The request level goes straight into a two-flop synchronizer. We bound the
# wire to 1000 ps to keep the synchronizer's settling time, and drop hold,
# which has no meaning between the two clocks.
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

# Scan lockup latches
# Each lockup latch sits where a chain passes from cfg_clk to core_clk, and
# drives only the SI pin of the next flop in its chain. With scan_en held at
# 0 no scan multiplexer selects SI, so the latch's output reaches no state
# in functional mode, whatever the two clocks' phase. As at the bridge, the
# wire is bounded to 1000 ps and hold, which has no meaning between the two
# clocks, is dropped. The latches exist only in the scan netlist, hence the
# test.
set lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $lockups] > 0} {
  set_max_delay 1000 -ignore_clock_latency -from $lockups -to [get_clocks core_clk]
  set_false_path -hold -from $lockups -to [get_clocks core_clk]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The coefficient banks have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64}]
