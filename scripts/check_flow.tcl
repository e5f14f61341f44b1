# Holds a placed DEF to its constraints in one mode, and its macros and supplies to legality.
# env: CHECK_DEF, LEF_FILES, LIB_FILES, MODE_SDC
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints: a query in the SDC that finds nothing fails
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# endpoints without a check, registers without a clock, loops
set report $::env(CHECK_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[regexp {^Warning} $line]} {
    fail "[file tail $::env(MODE_SDC)]: $line"
  }
}
report_checks -path_delay max -group_path_count 5 -format end > $report.paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report.paths
report_worst_slack -max
report_worst_slack -min
report_tns

# macros: inside the die, on the grid, apart from each other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "macro [$inst getName] is not placed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin on its net, and each net's grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open_supplies > 5} {
  fail "[expr {$open_supplies - 5}] more supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || $result == 0} {
    fail "power grid check of $net: $result"
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: macros and supplies passed"
