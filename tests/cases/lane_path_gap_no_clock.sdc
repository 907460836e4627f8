# Functional constraints without a clock: no path is timed, and scripts/lane_path_gap.sh must fail
set_case_analysis 0 [get_ports scan_en]
