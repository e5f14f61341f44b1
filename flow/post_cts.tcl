set flow_dir [file dirname [info script]]
source $flow_dir/clock_balance.tcl
detailed_placement
source $flow_dir/scan_restitch.tcl

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock figures
report_clock_regions $::env(REPORTS_DIR)/4_clock_regions.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
