# The tree builder balances each tap net on its own, so the branches below the hub are balanced here
# against each other by delay buffers at their roots, one buffer a round, until every root's mean leaf
# arrival is within the tolerance of the root that was latest at the start. That root takes no delay,
# and its mean of each round is the target, since the others' buffers and the new routes move it.
source [file join [file dirname [info script]] clock_report.tcl]

proc leaf_pins {net {skip {}}} {
  set pins {}
  foreach pin [clock_sinks $net] {
    if {![string match *u_icg/CLK $pin] && $pin ni $skip} {
      lappend pins $pin
    }
  }
  return $pins
}

proc instance_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# the trunk is held against the tree builder and repairs, and released here for the changes below
set trunk [get_nets [[[[instance_named clk_root*] findITerm Y] getNet] getName]]
unset_dont_touch $trunk

# droop flops without a leaf gate behind the droop gate again
set direct_buffer [instance_named clk_droop_direct*]
set direct_input [$direct_buffer findITerm A]
set droop_net [[[instance_named u_hub.u_gate_droop.u_icg] findITerm GCLK] getNet]
$direct_buffer setDoNotTouch 0
$direct_input disconnect
$direct_input connect $droop_net
$direct_buffer setDoNotTouch 1
if {[[$direct_input getNet] getName] ne [$droop_net getName]} {
  error "the droop flops without a leaf gate are not behind the droop gate"
}

# An SRAM clock pin loads 25 fF, as much as 40 flops, so each one gets a buffer of its own beside it,
# driven from the net above the nearest leaf buffer of its region's tree.
proc nearest_leaf_buffer {net x y} {
  set best ""
  set best_distance 1e12
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      lappend nets $out
      set leaf 1
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$leaf && $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach macro_pin $::clock_macro_pins {
  lassign $macro_pin macro pin gate
  set box [[$macro findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf_buffer [[$gate findITerm GCLK] getNet] $x $y]
  if {$leaf eq ""} {
    error "no leaf buffer for [$macro getName]/$pin"
  }
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_LEAF_CELL) \
    -load_pins [list "[string map {\\ {}} [$macro getName]]/$pin"] \
    -buffer_name clk_macro -net_name clk_macro -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
  set input [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
  $input disconnect
  $input connect [[$leaf findITerm A] getNet]
  set_dont_touch $buffer
}

# roots: {name net leaves pin}; delay goes behind a gate, or in front of a branch buffer so that the
# delay buffer drives one pin and not the tree below it
set roots {}
set direct_leaves [leaf_pins [[[instance_named clk_droop_direct*] findITerm Y] getNet]]
foreach region {input reduce droop hist trace cal} {
  set net [[[instance_named u_hub.u_gate_$region.u_icg] findITerm GCLK] getNet]
  lappend roots [list $region $net [leaf_pins $net $direct_leaves] ""]
}
foreach {name pattern} {droop_direct clk_droop_direct* capture {clk_capture[0-9]*} ungated clk_free*} {
  set buffer [instance_named $pattern]
  set net [[$buffer findITerm Y] getNet]
  lappend roots [list $name $net [leaf_pins $net] "[string map {\\ {}} [$buffer getName]]/A"]
}

set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set added 0
# Placement estimates made the droop tree 26 ps slower than global routes did, so every round is
# judged on a fresh global route of the legalized placement.
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set means {}
  foreach root $roots {
    lassign $root name net leaves pin
    dict set means $name [lindex [clock_spread $leaves] 2]
  }
  if {$round == 0} {
    set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
  }
  set target [dict get $means $latest]
  puts "clock balance round $round: target [format %.1f $target] ps ($latest), [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }]"
  set balanced 1
  foreach root $roots {
    lassign $root name net leaves pin
    if {$name eq $latest || $target - [dict get $means $name] <= $tolerance} {
      continue
    }
    set balanced 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    # the driver is held, so it is released for the insertion and held again
    $driver setDoNotTouch 0
    if {$pin eq ""} {
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [$net getName] \
        -buffer_name clk_delay_$name -net_name clk_delay_$name -location $location]
    } else {
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list $pin] \
        -buffer_name clk_delay_$name -net_name clk_delay_$name -location $location]
    }
    $driver setDoNotTouch 1
    set_dont_touch $buffer
    incr added
  }
  if {$balanced} {
    break
  }
}
set_dont_touch $trunk
puts "clock balance: $added delay buffers"
