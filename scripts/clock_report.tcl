set corner $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
set database $::env(CLOCK_DB)
set table_path $::env(CLOCK_TABLE)
set insertion_limit 350.0
set skew_limit 80.0
set gate_limit 110.0
set share_limit 90.0

proc fail_now {message} {
  puts "clock_report $::corner: FAIL $message"
  exit 1
}

foreach path [list $database $::env(MODE_SDC) {*}[expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}

# libraries of the corner
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail_now "cannot read $library"
  }
  read_liberty $library
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database

set block [ord::get_db_block]
set port [$block findBTerm mclk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail_now "no mclk port in $database"
}

# clock network from the port, each load tagged with its region
set gate_names {input input reduce {reduction and throttle} droop droop hist histogram trace trace cal {calibration and loop}}
set regions [concat [dict values $gate_names] {{capture gates} ungated}]
foreach region $regions {
  set sinks($region) {}
  set flops($region) 0
  set leaf_gates($region) {}
}
set regional_gates {}
set capture_gates {}
# leaf gate groups by name, in the order of the report
set leaf_groups {
  {window entry gates} *u_entry_gate*
  {droop state gates} *u_state_gate*
  {threshold word gates} u_thresh.*u_word_gate*
  {settings word gates} u_regs.*u_word_gate*
  {calibration stage gates} u_cal.u_*_gate*
}
foreach {group pattern} $leaf_groups {
  set group_pins($group) {}
}
set buffers 0
set widest 0
set widest_net ""
set pending [list [list [$port getNet] ungated]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net region
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set below $region
      if {[regexp {^u_hub\.u_gate_(\w+)\.} $name -> gate]} {
        set below [dict get $gate_names $gate]
        lappend regional_gates [list $below $iterm]
      } elseif {[string match *u_capture_gate* $name]} {
        set below {capture gates}
        lappend capture_gates $iterm
      } else {
        lappend leaf_gates($region) $iterm
        set grouped 0
        foreach {group pattern} $leaf_groups {
          if {[string match $pattern $name]} {
            lappend group_pins($group) $iterm
            set grouped 1
            break
          }
        }
        if {!$grouped} {
          fail_now "leaf gate $name fits no group of the report"
        }
      }
      lappend pending [list [[$inst findITerm GCLK] getNet] $below]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr buffers
      lappend pending [list [[$inst findITerm Y] getNet] $region]
    } elseif {[[$inst getMaster] isBlock] || [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      lappend sinks($region) $iterm
      if {![[$inst getMaster] isBlock]} {
        incr flops($region)
      }
    } else {
      puts "note: $name/$pin ($master) on the mclk network is neither a gate, a buffer nor a clock pin"
    }
  }
  if {$fanout > $widest} {
    set widest $fanout
    set widest_net [$net getName]
  }
}

# A tree is taken as built when no clock net drives more than 64 pins. The port budgets of the
# constraints then follow the built tree.
set tree_built [expr {$widest <= 64 && $buffers > 0}]
set ::clock_tree_built $tree_built

proc load_parasitics {} {
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    return "SPEF [file tail $::env(CLOCK_SPEF)]"
  } elseif {[[$::port getNet] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    return "extracted"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# The input and output delays count from the register nearest the mean clock arrival, which the
# constraints pick while they are read. The parasitics are loaded first, or that register is chosen
# from arrivals without wires and can sit well off the mean (7.1 ps late on the monitor valids of run 15
# at SS). They are loaded again after the constraints, because the output loads set there are only
# timed once the parasitics are read anew.
if {$tree_built} {
  source $platform/setRC.tcl
  load_parasitics
}
read_sdc $::env(MODE_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics]
} else {
  set parasitics "none, ideal clocks"
}

# Enable slack of the gates, with the constraints' derates. Their clock pins are nodes of the tree and
# not sinks, and sign-off times their enables, so the figures are given here without a limit.
set gate_groups [list {regional gates} [lmap entry $regional_gates { lindex $entry 1 }] {capture gates} $capture_gates]
foreach {group pattern} $leaf_groups {
  lappend gate_groups $group $group_pins($group)
}
set enable_rows {}
foreach {group clock_pins} $gate_groups {
  if {![llength $clock_pins]} {
    fail_now "no $group on the mclk network of $database"
  }
  if {!$tree_built} {
    lappend enable_rows [list $group [llength $clock_pins] - - - -]
    continue
  }
  set worst {setup {} hold {}}
  foreach clock_pin $clock_pins {
    set inst [$clock_pin getInst]
    set enable [$inst findITerm ENA]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      fail_now "[string map {\\ {}} [$inst getName]] has no enable net"
    }
    set pin [sta::db_to_sta_pin $enable]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail_now "the enable of [string map {\\ {}} [$inst getName]] is not timed ($check slack $slack)"
      }
      if {![llength [dict get $worst $check]] || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack [string map {\\ {}} [$inst getName]]]
      }
    }
  }
  lassign [dict get $worst setup] setup setup_gate
  lassign [dict get $worst hold] hold hold_gate
  lappend enable_rows [list $group [llength $clock_pins] [format %.1f $setup] $setup_gate [format %.1f $hold] $hold_gate]
}

# nominal arrivals, without the constraints' derates
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay

proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc spread {iterms} {
  if {![llength $iterms] || !$::tree_built} {
    return {- - - -}
  }
  set times [lmap iterm $iterms {arrival $iterm}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lmap value [list $low $mean $high [expr {$high - $low}]] {format %.1f $value}
}

# table
set failures {}
set rows {}
set all_sinks {}
set gated_flops 0
set total_flops 0
foreach region $regions {
  lassign [spread $sinks($region)] low mean high skew
  set gate_arrival -
  foreach entry $regional_gates {
    lassign $entry gate_region iterm
    if {$gate_region eq $region} {
      set gate_arrival [lindex [spread [list $iterm]] 2]
      if {$gate_arrival ne "-" && $gate_arrival > $gate_limit} {
        lappend failures "$region gate arrival $gate_arrival ps"
      }
    }
  }
  if {$region eq "capture gates"} {
    set gate_arrival [lindex [spread $capture_gates] 2]
  }
  lassign [spread $leaf_gates($region)] leaf_low - leaf_high
  set leaf [expr {$leaf_low eq "-" ? "-" : "$leaf_low to $leaf_high"}]
  lappend rows [list $region [llength $sinks($region)] $low $mean $high $skew $gate_arrival $leaf]
  lappend all_sinks {*}$sinks($region)
  incr total_flops $flops($region)
  if {$region ni {{capture gates} ungated}} {
    incr gated_flops $flops($region)
  }
}
lassign [spread $all_sinks] low mean high skew
lappend rows [list {all sinks} [llength $all_sinks] $low $mean $high $skew - -]
if {[llength $regional_gates] != 6} {
  lappend failures "found [llength $regional_gates] regional gates, not 6"
}
if {[llength $capture_gates] != 8} {
  lappend failures "found [llength $capture_gates] capture gates, not 8"
}
if {$total_flops == 0} {
  fail_now "no flop on the mclk network"
}
set share [expr {100.0 * $gated_flops / $total_flops}]
if {!$tree_built} {
  lappend failures "no clock tree is built ($widest_net drives $widest pins, $buffers clock buffers)"
} else {
  if {$high > $insertion_limit} {
    lappend failures "insertion delay $high ps"
  }
  if {$skew > $skew_limit} {
    lappend failures "skew $skew ps"
  }
}
if {$share < $share_limit} {
  lappend failures [format "gated share %.1f%%" $share]
}

# Insertion by stage, each stage a cell and the wire it drives, for the sink behind a regional gate that
# is nearest the mean arrival, and for the latest sink. The port's drive and the trunk wire count with
# the trunk. The roots are the balance's delay buffers and the root buffers of the branches at the hub
# and of the SRAMs, and a leaf gate is a capture gate or any gate behind a regional one.
proc stage_kind {inst last} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_hub\.u_gate_} $name]} {
    return {regional gate}
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    return {leaf gate}
  } elseif {[string match clk_root* $name]} {
    return trunk
  } elseif {$last} {
    return leaf
  } elseif {[regexp {^clk_(delay|free|capture|\w+_direct|sram_)} $name]} {
    return {root and delay}
  }
  return branch
}

proc insertion_stages {sink} {
  set stages {}
  set load $sink
  while {[$load getNet] ne [$::port getNet]} {
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail_now "no driver above [string map {\\ {}} [[$load getInst] getName]] on the mclk network"
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      fail_now "cannot trace the clock through [string map {\\ {}} [$inst getName]]"
    }
    set kind [stage_kind $inst [expr {$load eq $sink}]]
    set stages [linsert $stages 0 [list $kind [expr {[arrival $load] - [arrival $input]}]]]
    set load $input
  }
  linsert $stages 0 [list trunk [arrival $load]]
}

set stage_kinds {trunk {regional gate} {root and delay} branch {leaf gate} leaf}
set breakdown {}
if {$tree_built} {
  set typical ""
  foreach region [dict values $gate_names] {
    foreach iterm $sinks($region) {
      if {$typical eq "" || abs([arrival $iterm] - $mean) < abs([arrival $typical] - $mean)} {
        set typical $iterm
      }
    }
  }
  if {$typical eq ""} {
    fail_now "no sink behind a regional gate"
  }
  set worst [lindex $all_sinks 0]
  foreach iterm $all_sinks {
    if {[arrival $iterm] > [arrival $worst]} {
      set worst $iterm
    }
  }
  foreach kind $stage_kinds {
    set sum(typical,$kind) 0.0
    set sum(worst,$kind) 0.0
    set cells(typical,$kind) 0
    set cells(worst,$kind) 0
  }
  foreach sink {typical worst} {
    set first 1
    foreach stage [insertion_stages [set $sink]] {
      lassign $stage kind delay
      set sum($sink,$kind) [expr {$sum($sink,$kind) + $delay}]
      if {!$first} {
        incr cells($sink,$kind)
      }
      set first 0
    }
  }
  foreach kind $stage_kinds {
    lappend breakdown [list $kind [format "%.1f (%d)" $sum(typical,$kind) $cells(typical,$kind)] \
      [format "%.1f (%d)" $sum(worst,$kind) $cells(worst,$kind)]]
  }
  lappend breakdown [list {sink arrival} [format %.1f [arrival $typical]] [format %.1f [arrival $worst]]]
  set sink_names [lmap iterm [list $typical $worst] {
    string cat [string map {\\ {}} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]
  }]
}

set sink_rule "Sinks are the clock pins of registers and SRAMs. The clock pins of clock gates are nodes of the tree, and sign-off times their enables."

set table [open $table_path w]
puts $table ".. list-table:: mclk at $corner ($parasitics), times in ps"
puts $table "   :header-rows: 1\n"
set header {region sinks {latency min} {latency mean} {latency max} skew {gate arrival} {leaf gates}}
foreach row [concat [list $header] $rows] {
  puts $table "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    puts $table "     - $cell"
  }
}
puts $table [format "\n%d of %d mclk flops (%.1f%%) are behind a regional gate. %s\n" $gated_flops $total_flops $share $sink_rule]

puts $table ".. list-table:: gate enable slack at $corner ($parasitics, derated), in ps"
puts $table "   :header-rows: 1\n"
set header {gates count {worst setup} {setup gate} {worst hold} {hold gate}}
set literal {name { expr {$name eq "-" ? $name : "``$name``"} }}
foreach row [concat [list $header] [lmap row $enable_rows { lreplace $row 3 5 [apply $literal [lindex $row 3]] [lindex $row 4] [apply $literal [lindex $row 5]] }]] {
  puts $table "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    puts $table "     - $cell"
  }
}

if {[llength $breakdown]} {
  puts $table "\n.. list-table:: insertion delay by stage at $corner, in ps (cells)"
  puts $table "   :header-rows: 1\n"
  foreach row [concat [list {stage {typical sink} {latest sink}}] $breakdown] {
    puts $table "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
      puts $table "     - $cell"
    }
  }
  puts $table "\nThe typical sink is ``[lindex $sink_names 0]``, the latest ``[lindex $sink_names 1]``.\n"
}
close $table

foreach row $rows {
  puts [format "%-24s %6s %8s %8s %8s %7s %8s  %s" {*}$row]
}
puts "sinks: $sink_rule"
foreach row $enable_rows {
  puts [format "enable slack %-18s %4d gates: setup %7s (%s), hold %7s (%s)" {*}$row]
}
if {[llength $breakdown]} {
  foreach sink {typical latest} column {1 2} name $sink_names {
    puts [format "insertion %-8s %s: %s" $sink $name [join [lmap row $breakdown { string cat [lindex $row 0] " " [lindex $row $column] }] {, }]]
  }
}
# the other two clocks at their registers, through their buffers
foreach clock_name {pmc_clk ring_clk} {
  set clock_port [$block findBTerm $clock_name]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail_now "no $clock_name port in $database"
  }
  set clock_sinks {}
  set clock_nets [list [$clock_port getNet]]
  while {[llength $clock_nets]} {
    set clock_nets [lassign $clock_nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend clock_nets [$output getNet]
          }
        }
      } else {
        lappend clock_sinks $iterm
      }
    }
  }
  if {![llength $clock_sinks]} {
    fail_now "no register on the $clock_name network"
  }
  lassign [spread $clock_sinks] clock_low clock_mean clock_high
  puts [format "clock %s: %d sinks, arrival %s to %s ps, mean %s ps" $clock_name [llength $clock_sinks] $clock_low $clock_high $clock_mean]
}

set any_gate [expr {$gated_flops + [set "flops(capture gates)"]}]
puts [format "flops behind a regional gate: %d of %d (%.1f%%), behind any gate with the capture gates: %d (%.1f%%)" \
  $gated_flops $total_flops $share $any_gate [expr {100.0 * $any_gate / $total_flops}]]

set figures [format "insertion %s ps (at most %.0f), skew %s ps (at most %.0f), gates at most %.0f ps, gated share %.1f%% (at least %.0f%%)" \
  $high $insertion_limit $skew $skew_limit $gate_limit $share $share_limit]
if {[llength $failures]} {
  puts "clock_report $corner: FAIL [join $failures {, }]; $figures"
  exit 1
}
puts "clock_report $corner: PASS $figures"
