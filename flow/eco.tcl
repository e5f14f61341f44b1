define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

source $::env(LAYER_PARASITICS_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(ECO_DONT_USE)

# extracted parasitics, read before the constraints so that the budgets' reference register is picked
# from the routed clock wires
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source [file join [file dirname [info script]] parasitics.tcl]
set spef [extract_routed $report_dir routed]
read_spef $spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# Sign-off checks slew and load on nets that case analysis holds constant, which the flow's timer
# leaves out, so the electrical checks and repair run with the test ports free.
set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_before.rpt
puts "before: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]\
 fanout [sta::max_fanout_violation_count]"

# fill and masters before the edits
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers [$master getName] 1
  }
}
set fillers [dict keys $fillers]
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair; the monitor inputs, held since the tree, are released for the slew and load repair, and then
# get their delay cells sized again and are held against the timing repair
global_route -start_incremental
source [file join [file dirname [info script]] port_delay.tcl]
port_delay_release
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $test_ports
port_delay_repair $::env(ECO_PORT_HOLD_MARGIN) $::env(ECO_PORT_HOLD_PORTS)
# Only the ends under the margin get cells (HOLD_REPAIR_ARGS): the layout tool's repair otherwise also
# pads ends that meet it narrowly, 803 buffers in run 24, for coupling and variation that sign-off does
# not model.
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < $hold_margin} {
  repair_timing -setup_margin 0 -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
}

# Changed cells are placed among the locked rest and their nets routed again.
proc place_and_route_changes {masters fillers report_dir} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "changed cells: [llength $changed]"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "rerouted nets: [dict size $touched]"

  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $fillers
  global_connect
  check_placement
}

proc electrical_misses {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  puts "after: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]\
 fanout [sta::max_fanout_violation_count]"
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

place_and_route_changes $masters $fillers $report_dir

# check on the new wires
read_spef [extract_routed $report_dir eco]
unset_case_analysis $test_ports
set misses [electrical_misses $report_dir/electrical_after.rpt]

# A hold cell of this repair can drive a wire that routes longer than its estimate and miss its slew
# limit (run 33: an HB2xp67 into 24 um to a register file pin, 321 ps at SS against 320). Such misses get
# one more slew and load repair on the extracted wires, and their nets are routed again.
if {$misses > 0} {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  place_and_route_changes $masters $fillers $report_dir
  read_spef [extract_routed $report_dir eco]
  set misses [electrical_misses $report_dir/electrical_after.rpt]
}
set_case_analysis 0 $test_ports
report_worst_slack -max
report_worst_slack -min
if {$misses > 0} {
  error "eco: $misses electrical violations remain"
}

write_db $::env(ECO_DB_OUT)
