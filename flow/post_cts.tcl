set flow_dir [file dirname [info script]]
source $flow_dir/clock_balance.tcl
detailed_placement
source $flow_dir/scan_restitch.tcl

# Port budgets follow the tree. The mean arrival that they count from reads the clock wires, so these
# are estimated before the constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A trial layout may hold back repair on the nets from named input ports to their first registers, to
# show what sign-off needs there: the port nets and the nets of the single-output cells they drive stay
# untouchable through the later repairs.
if {[info exists ::env(HOLD_HELD_BACK)] && $::env(HOLD_HELD_BACK) ne ""} {
  set held_nets {}
  foreach port [get_ports $::env(HOLD_HELD_BACK)] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    lappend held_nets $net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![[$inst getMaster] isSequential] && [llength [lsearch -all -inline [lmap term [$inst getITerms] {$term isOutputSignal}] 1]] == 1} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend held_nets [$term getNet] }
        }
      }
    }
  }
  set held_nets [lsort -unique $held_nets]
  foreach net $held_nets { $net setDoNotTouch 1 }
  puts "held back: [llength $held_nets] nets from ports $::env(HOLD_HELD_BACK)"
}

# Each monitor input needs about 40 ps of delay at FF, because its input delay counts from a reference
# register whose clock path earns no reconvergence credit against the capture flop's. Repair would chain
# hold buffers behind the port buffer, so each input gets one delay cell, the smallest that meets hold with
# the flow's margin and keeps setup: the port buffer itself where it feeds only registers, else a cell
# before the register loads, so that the valid inputs' capture-gate enables stay fast.
proc size_delay {cell pin} {
  set kept [get_property $cell ref_name]
  foreach master $::env(PORT_DELAY_CELLS) {
    if {[get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN)} break
    replace_cell $cell $master
    if {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
      replace_cell $cell $kept
      break
    }
    set kept $master
  }
  return $kept
}
if {[info exists ::env(PORT_DELAY_PORTS)] && $::env(PORT_DELAY_PORTS) ne ""} {
  set sized [dict create]
  set inserted 0
  foreach port [get_ports $::env(PORT_DELAY_PORTS)] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set buffer [get_cells -of_objects [lindex $loads 0]]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [get_property $buffer ref_name]]} {
      dict incr sized "no port buffer"
      continue
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set fanout [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set data_pins [lmap pin $fanout {expr {[get_property [get_cells -of_objects $pin] is_sequential] ? $pin : [continue]}}]
    if {[llength $data_pins] == [llength $fanout]} {
      dict incr sized [size_delay $buffer $output]
    } elseif {[llength $data_pins] && [get_property $output slack_min] < $::env(HOLD_SLACK_MARGIN)} {
      set name "port_delay_[incr inserted]"
      set cell [insert_buffer -buffer_cell [lindex $::env(PORT_DELAY_CELLS) 0] -load_pins $data_pins \
        -buffer_name $name -net_name ${name}_net]
      dict incr sized "[size_delay $cell [get_pins -of_objects $cell -filter {direction == output}]] before the registers"
    }
  }
  puts "port delay cells: [join [lmap {cell count} $sized {list $count $cell}] {, }]"
}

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
