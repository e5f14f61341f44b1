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
read_sdc $::env(MODE_SDC)

# nominal arrivals, without the constraints' derates
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay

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

# a tree is taken as built when no clock net drives more than 64 pins
set tree_built [expr {$widest <= 64 && $buffers > 0}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
  } elseif {[[$port getNet] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} else {
  set parasitics "none, ideal clocks"
}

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
puts $table [format "\n%d of %d mclk flops (%.1f%%) are behind a regional gate.\n" $gated_flops $total_flops $share]
close $table
foreach row $rows {
  puts [format "%-24s %6s %8s %8s %8s %7s %8s  %s" {*}$row]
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
