# linnet_txs, the constraints that the flow reads (ps, fF)

# These are the functional constraints with the scan enable left free. With
# scan_en held at 0 the flow would leave its fanout on the bare input and
# skip the shift paths. Free, the enable net is buffered and the scan-in
# paths of the stitched chains get hold repair with the functional ones.
# Sign-off reads the func and shift files, not this one.
# The flow copies this file into its results folder, so the path is taken
# from the configuration.
source $::env(TXS_ROOT)/constraints/linnet_txs_func.sdc
unset_case_analysis [get_ports scan_en]

# The enable reaches cfg_clk flops as well, and with the core tree's
# latency its functional input budget then fails setup by about 20 ps on a
# pin that is held in functional mode. Setup from it is left to the shift
# mode's sign-off, and hold stays in, for the repair.
set_false_path -setup -from [get_ports scan_en]

# The flow's repairs split every net of more loads than TXS_MAX_FANOUT (40
# by default in flow/linnet_txs/config.mk; 0 leaves it out). Run 24's slew
# miss was one buffer's 66 loads, run 21's one buffer's 53.
if {[info exists ::env(TXS_MAX_FANOUT)] && $::env(TXS_MAX_FANOUT) > 0} {
  set_max_fanout $::env(TXS_MAX_FANOUT) [current_design]
}

# The lockup latch on chain 0 passes data from cfg_clk to core_clk only while
# the chains shift, at the shift mode's rates. With the functional clocks it
# shows a 270 ps hold miss that no mode has, so the flow leaves it out.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_false_path -from $lockup_latches
}
