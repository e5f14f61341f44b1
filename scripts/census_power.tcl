set platform $::env(PLATFORM_DIR)
set database $::env(POWER_DB)
set dump $::env(POWER_VCD)
set inverter_table $::env(POWER_INVERTERS)
set table_path $::env(POWER_TABLE)

proc fail_now {message} {
  puts "census_power: FAIL $message"
  exit 1
}

foreach path [list $database $dump $inverter_table $::env(MODE_SDC) $::env(POWER_LOG) \
    {*}[expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}

# workload window and dump time step, as the idle power check reads them
set log [open $::env(POWER_LOG)]
set text [read $log]
close $log
foreach figure {workload_start_ns workload_end_ns} {
  if {![regexp -line "^FIGURE $figure (\[0-9.\]+)$" $text -> value]} {
    fail_now "the workload run printed no $figure"
  }
  set window($figure) $value
}
set file [open $dump]
set head [read $file 4096]
close $file
if {![regexp {\$timescale\s*(1|10|100)\s*(fs|ps|ns)} $head -> step unit]} {
  fail_now "no time scale in the head of $dump"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]

# typical corner
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF [file tail $::env(POWER_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

read_vcd -scope bourne_avs_tb/dut -nets -begin_time [expr {round($window(workload_start_ns) * $steps_per_ns)}] \
  -end_time [expr {round($window(workload_end_ns) * $steps_per_ns)}] $dump
set work_dir [file dirname $table_path]
report_activity_annotation > $work_dir/annotation.txt
set file [open $work_dir/annotation.txt]
set counts [regexp -all -inline -line {^\S+\s+\d+$} [read $file]]
close $file
set annotated [tcl::mathop::+ 0 {*}[lmap line $counts {lindex $line 1}]]
set unannotated [lindex [lsearch -inline $counts unannotated*] 1]
if {$annotated == 0 || $unannotated eq "" || $unannotated > 0.05 * $annotated} {
  fail_now "the dump gives activity on [expr {$annotated - $unannotated}] of $annotated pins, so the dump and the database differ"
}

# standard-cell total as the idle power check takes it
report_power -format json -digits 6 > $work_dir/power.json
set file [open $work_dir/power.json]
set report [read $file]
close $file
foreach group {Total Macro Pad} {
  if {![regexp [format {"%s":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $group] $report -> value]} {
    fail_now "no $group power in the report"
  }
  set reported($group) $value
}
set cell_total [expr {1000.0 * ($reported(Total) - $reported(Macro) - $reported(Pad))}]

# clock tree: buffers and inverters from the clock ports to the sinks, through the gates
set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail_now "clock [get_name $clock] has no port net"
    }
    lappend pending [$port getNet]
  }
}
set tree {}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      dict set tree [string map {\\ {}} [$inst getName]] 1
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
if {![dict size $tree]} {
  fail_now "no clock tree buffers found from the clock ports"
}

# polarity inverters from the census of the same netlist
set file [open $inverter_table]
set lines [split [string trimright [read $file] \n] \n]
close $file
set header [split [lindex $lines 0] \t]
foreach column {instance driver load unit own_hold_mux} {
  set at($column) [lsearch $header $column]
  if {$at($column) < 0} {
    fail_now "$inverter_table has no column $column"
  }
}
set polarity {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[lindex $fields $at(driver)] eq "register QN"} {
    dict set polarity [lindex $fields $at(instance)] \
      [list [lindex $fields $at(load)] [lindex $fields $at(unit)] [lindex $fields $at(own_hold_mux)]]
  }
}
if {![dict size $polarity]} {
  fail_now "$inverter_table lists no inverter behind a register QN"
}

# groups, the first that fits
set groups {clock_gates clock_tree clock_pins registers polarity hold other physical}
foreach group [concat $groups sram] {
  set power($group) {0.0 0.0 0.0 0.0}
  set members($group) 0
}
proc add {group values} {
  set ::power($group) [lmap sum $::power($group) value $values {expr {$sum + $value}}]
}
set scene [sta::cmd_scene]
set registers {}
set found_tree 0
set found_polarity 0
set polarity_by {}
set other_by {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set cell_power [sta::instance_power $cell $scene]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set group sram
  } elseif {[get_property $cell is_clock_gate]} {
    set group clock_gates
  } elseif {[get_property $cell is_sequential]} {
    set group registers
    lappend registers $cell
  } elseif {[dict exists $tree $name]} {
    set group clock_tree
    incr found_tree
  } elseif {[dict exists $polarity $name]} {
    set group polarity
    incr found_polarity
    lassign [dict get $polarity $name] load unit own
    dict lappend polarity_by "load $load" [lindex $cell_power 3]
    dict lappend polarity_by "unit $unit" [lindex $cell_power 3]
    if {$own} {
      dict lappend polarity_by "feeding their own hold mux" [lindex $cell_power 3]
    }
  } elseif {[string match hold* $name] && [regexp {^(BUF|HB)} $master]} {
    set group hold
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    set group physical
  } else {
    set group other
    set kind [expr {[get_property $cell is_inverter] ? "inverters" : [get_property $cell is_buffer] ? "buffers" : "logic"}]
    dict lappend other_by $kind [lindex $cell_power 3]
  }
  set cell_group($name) $group
  set instance_total($name) [lindex $cell_power 3]
  incr members($group)
  add $group $cell_power
}
if {$found_tree != [dict size $tree]} {
  fail_now "[expr {[dict size $tree] - $found_tree}] clock tree cells of the database are missing from the timing graph"
}
if {$found_polarity != [dict size $polarity]} {
  fail_now "[expr {[dict size $polarity] - $found_polarity}] polarity inverters of $inverter_table are not in $database"
}
set summed [expr {1000.0 * [tcl::mathop::+ {*}[lmap group $groups {lindex $power($group) 3}]]}]
if {abs($summed - $cell_total) > 0.001 * $cell_total} {
  fail_now [format "the instances sum to %.3f mW against %.3f mW reported" $summed $cell_total]
}

# Clock-pin share: each register again with the activity of every pin but the clock set to 0 and its
# duty kept, so that the state conditions of the clock pin's internal power still hold. What remains
# of the internal power is the clock pin's. The duties are all read before the first pin is set, since
# every read after a change propagates the activities anew.
set quiet {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] || [get_property $pin direction] ni {input output}} {
      continue
    }
    set duty [lindex [get_property $pin activity] 1]
    lappend quiet $pin [expr {[string is double -strict $duty] ? $duty : 0.5}]
  }
}
foreach {pin duty} $quiet {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
foreach sample [list [lindex $quiet 0] [lindex $quiet end-1]] {
  if {[lindex [get_property $sample activity] 0] != 0} {
    fail_now "the activity of [get_full_name $sample] stays at [get_property $sample activity] once set to 0"
  }
}
set clock_pins 0.0
foreach cell $registers {
  set clock_pins [expr {$clock_pins + [lindex [sta::instance_power $cell $scene] 0]}]
}
set power(clock_pins) [list $clock_pins 0.0 0.0 $clock_pins]
set members(clock_pins) [llength $registers]
set power(registers) [lmap value $power(registers) share [list $clock_pins 0.0 0.0 $clock_pins] {expr {$value - $share}}]
if {[lindex $power(registers) 0] < 0} {
  fail_now "the clock pins take more internal power than the registers"
}

# tables
set labels {clock_gates {clock gates (ICG)} clock_tree {clock tree and balance buffers} clock_pins {register clock pins}
  registers {registers, less their clock pins} polarity {polarity inverters (input from a register QN)}
  hold {hold buffers (hold*)} other {other standard cells} physical {fill, tap and decap cells}
  sram {SRAM macros, apart}}
set text_path [file rootname $table_path].txt
set text [open $text_path w]
set table [open $table_path w]
puts $table [join {group cells internal_mw switching_mw leakage_mw total_mw share_pct} \t]
puts $text [format "Standard-cell power by group, [file tail $database], TT, workload %.1f to %.1f ns (mW)\n" \
  $window(workload_start_ns) $window(workload_end_ns)]
puts $text [format "%-46s %6s %9s %9s %9s %9s %7s" group cells internal switching leakage total share]
set clock_network 0.0
foreach group [concat $groups sram] {
  lassign [lmap value $power($group) {expr {1000.0 * $value}}] internal switching leakage total
  set share [expr {$group eq "sram" ? "-" : [format %.1f [expr {100.0 * $total / $cell_total}]]}]
  if {$group in {clock_gates clock_tree clock_pins}} {
    set clock_network [expr {$clock_network + $total}]
  }
  set cells [expr {$group eq "clock_pins" ? "($members($group))" : $members($group)}]
  puts $text [format "%-46s %6s %9.3f %9.3f %9.3f %9.3f %7s" [dict get $labels $group] $cells $internal $switching $leakage $total $share]
  puts $table [join [list $group $members($group) [format %.4f $internal] [format %.4f $switching] \
    [format %.4f $leakage] [format %.4f $total] $share] \t]
}
close $table
puts $text [format "%-46s %6s %9s %9s %9s %9.3f %7.1f" {clock network (gates, tree, clock pins)} {} {} {} {} \
  $clock_network [expr {100.0 * $clock_network / $cell_total}]]
puts $text [format "%-46s %6s %9s %9s %9s %9.3f %7s" {standard cells} {} {} {} {} $cell_total 100.0]
puts $text "\nThe register clock pins are the internal power that each register keeps with every other pin quiet\
  ([expr {[llength $quiet] / 2}] pins\nset to no activity at the duty of the dump), taken out of the registers' own power."

proc breakdown {title rows} {
  puts $::text "\n$title"
  foreach key [lsort [dict keys $rows]] {
    set values [dict get $rows $key]
    puts $::text [format "  %-40s %6d %9.3f" $key [llength $values] [expr {1000.0 * [tcl::mathop::+ 0.0 {*}$values]}]]
  }
}
breakdown "Polarity inverters by their loads and by the unit of their register (cells, mW)" $polarity_by
breakdown "Other standard cells by kind (cells, mW)" $other_by
close $text

set instance_file [open [file rootname $table_path]_instances.tsv w]
puts $instance_file "instance\tgroup\ttotal_mw"
foreach name [lsort [array names cell_group]] {
  puts $instance_file "$name\t$cell_group($name)\t[format %.6f [expr {1000.0 * $instance_total($name)}]]"
}
close $instance_file

puts [format "corner TT, parasitics %s, workload %.1f to %.1f ns" $parasitics $window(workload_start_ns) $window(workload_end_ns)]
puts [format "census_power: standard cells %.3f mW (groups sum to %.3f), clock network %.3f mW (%.1f%%), SRAM macros %.3f mW apart; table [file tail $text_path]" \
  $cell_total $summed $clock_network [expr {100.0 * $clock_network / $cell_total}] [expr {1000.0 * [lindex $power(sram) 3]}]]
