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
# register whose clock path earns no reconvergence credit against the capture flop's.
if {[info exists ::env(PORT_DELAY_PORTS)] && $::env(PORT_DELAY_PORTS) ne ""} {
  source $flow_dir/port_delay.tcl
  port_delay_cells $::env(PORT_DELAY_MARGIN)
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
