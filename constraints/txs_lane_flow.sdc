# txs_lane, the constraints that the flow reads (ps, fF)

# These are the functional constraints with the scan enable left free. With
# scan_en held at 0 the flow would leave its fanout on the bare input and
# skip the shift paths. Free, the enable net is buffered and the scan-in
# paths of the stitched chains get hold repair with the functional ones.
# Sign-off reads the func and shift files, not this one.
# The flow copies this file into its results folder, so the path is taken
# from the configuration.
source $::env(TXS_ROOT)/constraints/txs_lane_func.sdc
unset_case_analysis [get_ports scan_en]

# Each chain leaves through an AND with scan_en, which joins the enable to
# scan_out through two cells. The enable only changes between modes, and
# with both port budgets the path cannot fit a core cycle, so setup on it
# is left to the shift mode's sign-off. Hold stays in for the repair.
set_false_path -setup -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
