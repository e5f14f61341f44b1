# Timing of a saved stage at one corner, as the stage left it: estimates from placement or global
# routes, or the extracted SPEF.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
source [file join [file dirname [info script]] layer_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
switch $::env(VIEW_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(VIEW_PARASITICS)
  }
}

puts "corner $::env(VIEW_CORNER)"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_regions
