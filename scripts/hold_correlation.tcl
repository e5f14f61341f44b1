# Hold slack of every endpoint at the fast corner as the routed repair reads it: both corners in one
# session, parasitics of the routed layout read before and after the constraints.
set directory $::env(HOLD_DIR)
file mkdir $directory

proc fail_now {message} {
  puts "hold_correlation: FAIL $message"
  exit 1
}

if {![file readable $::env(HOLD_DB)]} {
  fail_now "cannot read $::env(HOLD_DB)"
}

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(HOLD_DB)
source $::env(LAYER_PARASITICS_FILE)

# parasitics: the repair's open extraction, or the layout tool's own for comparison
switch $::env(HOLD_EXTRACTION) {
  open {
    source [file join [file dirname [info script]] .. flow parasitics.tcl]
    if {[catch {extract_routed $directory routed} spef]} {
      fail_now $spef
    }
  }
  layout {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $directory/routed.spef
    write_spef $spef
  }
  default {
    fail_now "HOLD_EXTRACTION is open or layout, not $::env(HOLD_EXTRACTION)"
  }
}
read_spef $spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

foreach clock [all_clocks] {
  set words [at_mean_arrival $clock]
  if {[llength $words] == 4} {
    puts "reference [get_name $clock] [get_full_name [lindex $words 3]]"
  }
}

# every endpoint, one line each
set table [open $directory/flow_hold.tsv w]
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1] {
  puts $table "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  incr count
}
close $table
if {$count == 0} {
  fail_now "no hold endpoints at the fast corner"
}

# full paths of the sampled endpoints
set paths $directory/flow_paths.rpt
file delete $paths
foreach pin $::env(HOLD_PATHS) {
  report_checks -path_delay min -scenes fast -to $pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> $paths
}
puts "hold_correlation: $count endpoints at the fast corner, worst [format %.2f [get_property \
  [lindex [find_timing_paths -path_delay min -scenes fast] 0] slack]] ps"
