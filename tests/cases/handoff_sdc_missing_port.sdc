# txs_lane hand-off SDC with a port that the lane does not have (res_ready).
# scripts/check_handoff_sdc.sh must fail on it.
current_design txs_lane
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 30.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 123.5786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {pass_start}]
set_input_delay 749.2414 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {pass_start}]
set_output_delay -123.5786 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {res_ready}]
set_output_delay 450.7586 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {res_ready}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
