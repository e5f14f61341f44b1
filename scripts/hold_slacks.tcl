# Hold slack of every endpoint under 40 ps at one corner, from a stage's estimates or a SPEF, one line
# an endpoint, for comparing the repair's view of hold with the extracted one.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
source $::env(LAYER_RC)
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
    if {![file exists $::env(VIEW_PARASITICS)]} {
      error "no parasitics $::env(VIEW_PARASITICS)"
    }
    read_spef $::env(VIEW_PARASITICS)
  }
}

set out [open $::env(SLACK_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  incr count
}
close $out
puts "hold_slacks: $count endpoints under 40 ps"
if {$count == 0} {
  exit 1
}
