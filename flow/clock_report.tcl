# Per-region mclk latency, spread and gate arrival. A region is everything behind its gate: buffers are
# followed, and leaf gates count as sinks and are followed to their flops. report_clock_skew reads gated
# trees badly, so the spread is taken from the clock pin arrivals directly.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![[$inst getMaster] isBlock]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $sinks
}

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Returns {count min mean max} of the late arrivals at the pins.
proc clock_spread {pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  list $count $low [expr {$sum / $count}] $high
}

# {name gate net} for each region, then the capture gates and the ungated branch
proc clock_regions {} {
  set block [ord::get_db_block]
  set regions {}
  set capture {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_hub\.u_gate_(\w+)\.u_icg$} $name -> region]} {
      lappend regions [list $region $name [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {u_capture_gate\.u_icg$} $name]} {
      lappend capture $name
    }
    if {[string match clk_free* $name]} {
      set free [[$inst findITerm Y] getNet]
    }
  }
  set regions [lsort -index 0 $regions]
  lappend regions [list capture $capture {}]
  lappend regions [list ungated {} $free]
  return $regions
}

proc report_clock_regions {{file ""}} {
  set all {}
  set lines {}
  lappend lines [format "%-10s %6s %9s %9s %9s %9s %9s" region sinks gate_ps min_ps mean_ps max_ps spread_ps]
  set capture_sinks {}
  foreach region [clock_regions] {
    lassign $region name gates net
    if {$name eq "capture"} {
      set gate_pins [lmap gate $gates { string cat $gate /CLK }]
      set sinks {}
      foreach gate $gates {
        set inst [[ord::get_db_block] findInst $gate]
        lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
      }
      set capture_sinks [concat $gate_pins $sinks]
    } elseif {$name eq "ungated"} {
      set sinks {}
      foreach pin [clock_sinks $net] {
        if {$pin ni $capture_sinks} {
          lappend sinks $pin
        }
      }
      set gate_pins {}
    } else {
      set gate_pins [list $gates/CLK]
      set sinks [clock_sinks $net]
    }
    set gate_arrival [lindex [clock_spread $gate_pins] 3]
    lassign [clock_spread $sinks] count low mean high
    lappend all {*}$sinks
    lappend lines [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $count $gate_arrival $low $mean $high [expr {$high - $low}]]
  }
  lassign [clock_spread $all] count low mean high
  lappend lines [format "%-10s %6d %9s %9.1f %9.1f %9.1f %9.1f" all $count - $low $mean $high [expr {$high - $low}]]
  set leaves [lsearch -all -inline -not $all *u_icg/CLK]
  lassign [clock_spread $leaves] count low mean high
  lappend lines [format "%-10s %6d %9s %9.1f %9.1f %9.1f %9.1f" leaves $count - $low $mean $high [expr {$high - $low}]]
  foreach port {pmc_clk ring_clk} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    lassign [clock_spread [clock_sinks $net]] count low mean high
    lappend lines [format "%-10s %6d %9s %9.1f %9.1f %9.1f %9.1f" $port $count - $low $mean $high [expr {$high - $low}]]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}
