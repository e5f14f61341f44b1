# The tree builder balances each tap net on its own, so the branches below the hub are balanced here
# against each other by delay buffers at their roots, one buffer a round, until every root's mean leaf
# arrival is within the tolerance of the root that was latest at the start. That root takes no delay,
# and its mean of each round is the target, since the others' buffers and the new routes move it. The
# SRAMs of a region then get delay of their own against the region's flops.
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

# flops without a leaf gate behind their region's gate again
set direct_buffers {}
foreach region {input reduce droop hist trace cal} {
  set direct_buffer ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_${region}_direct* [$inst getName]]} {
      set direct_buffer $inst
    }
  }
  if {$direct_buffer eq ""} {
    continue
  }
  set direct_input [$direct_buffer findITerm A]
  set gate_net [[[instance_named u_hub.u_gate_$region.u_icg] findITerm GCLK] getNet]
  $direct_buffer setDoNotTouch 0
  $direct_input disconnect
  $direct_input connect $gate_net
  $direct_buffer setDoNotTouch 1
  if {[[$direct_input getNet] getName] ne [$gate_net getName]} {
    error "the $region flops without a leaf gate are not behind the $region gate"
  }
  lappend direct_buffers [list $region $direct_buffer]
}

# An SRAM clock pin loads 25 fF, as much as 40 flops, and the pins of a histogram bank face a channel
# that the keepouts close to cells, so a buffer there stands up to 25 um from its pins. Hung from the
# region's tree beside a leaf buffer, an SRAM came 20 to 35 ps after the region's flops: its buffer and
# wire take longer than a leaf buffer and its flops, and the new loads slowed the branch they hung on.
# So each macro gets a buffer of its own beside its pins, and the buffers of a region hang on a branch
# buffer beside the root of the region's tree, fed from the gate. The branch is a root of its own and
# shares the route from the hub with its region, so that the SRAMs follow their region over corners.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set macros_of {}
set pins_of {}
foreach macro_pin $::clock_macro_pins {
  lassign $macro_pin macro pin gate
  dict lappend macros_of $gate $macro
  dict lappend pins_of $macro $pin
}
set sram_roots {}
set sram_leaves {}
foreach gate [dict keys $macros_of] {
  set buffers {}
  set leaves {}
  foreach macro [lsort -unique [dict get $macros_of $gate]] {
    set pins [dict get $pins_of $macro]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[$macro findITerm $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units / [llength $pins]}]
    }
    set pins [lmap pin $pins { string cat [string map {\\ {}} [$macro getName]] / $pin }]
    lappend buffers [insert_buffer -buffer_cell $::env(CLOCK_SRAM_CELL) -load_pins $pins \
      -buffer_name clk_sram -net_name clk_sram -location [list $x $y]]
    lappend leaves {*}$pins
  }
  regexp {u_gate_(\w+)\.} [string map {\\ {}} [$gate getName]] -> region
  set x 0.0
  set y 0.0
  set tree_roots [lsearch -all -inline -not -exact [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
  foreach iterm $tree_roots {
    lassign [centre_of [$iterm getInst]] root_x root_y
    set x [expr {$x + $root_x / double($units) / [llength $tree_roots]}]
    set y [expr {$y + $root_y / double($units) / [llength $tree_roots]}]
  }
  set branch [insert_buffer -buffer_cell $::env(CLOCK_SRAM_CELL) \
    -load_pins [lmap buffer $buffers { string cat [get_full_name $buffer] /A }] \
    -buffer_name clk_sram_$region -net_name clk_sram_$region -location [list $x $y]]
  set branch [[ord::get_db_block] findInst [get_full_name $branch]]
  set input [$branch findITerm A]
  $input disconnect
  $input connect [[$gate findITerm GCLK] getNet]
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  $branch setDoNotTouch 1
  lappend sram_roots [list ${region}_sram [[$branch findITerm Y] getNet] $leaves \
    [list "[string map {\\ {}} [$branch getName]]/A"] $region]
  lappend sram_leaves {*}$leaves
}

# roots: {name net leaves pins}, each delayed by buffers in front of its pins. A region's pins are
# those of its tree on the gate's net, so that the other roots behind the gate keep delays of their own.
set roots {}
set direct_leaves {}
set behind_gates {}
foreach entry $direct_buffers {
  lappend direct_leaves {*}[leaf_pins [[[lindex $entry 1] findITerm Y] getNet]]
  lappend behind_gates [lindex $entry 1]
}
foreach root $sram_roots {
  lappend behind_gates [instance_named [lindex [split [lindex $root 3 0] /] 0]]
}
foreach region {input reduce droop hist trace cal} {
  set net [[[instance_named u_hub.u_gate_$region.u_icg] findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $behind_gates} {
      lappend pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  lappend roots [list $region $net [leaf_pins $net [concat $direct_leaves $sram_leaves]] $pins]
}
foreach entry $direct_buffers {
  lassign $entry region buffer
  set net [[$buffer findITerm Y] getNet]
  lappend roots [list ${region}_direct $net [leaf_pins $net] [list "[string map {\\ {}} [$buffer getName]]/A"]]
}
foreach {name pattern} {capture {clk_capture[0-9]*} ungated clk_free*} {
  set buffer [instance_named $pattern]
  set net [[$buffer findITerm Y] getNet]
  lappend roots [list $name $net [leaf_pins $net] [list "[string map {\\ {}} [$buffer getName]]/A"]]
}

# Delay buffers in front of the pins of a root and beside them, so that the long route from the hub is
# driven by the gate or a root buffer and not by a delay buffer. The instances of the pins are held, so
# they are released for the insertion and held again.
proc delay_root {root count} {
  lassign $root name net leaves pins
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set loads [lmap pin $pins { [ord::get_db_block] findInst [lindex [split $pin /] 0] }]
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [centre_of $load] load_x load_y
    set x [expr {$x + $load_x / double($units) / [llength $loads]}]
    set y [expr {$y + $load_y / double($units) / [llength $loads]}]
  }
  set location [list $x $y]
  set held [lmap load $loads { $load isDoNotTouch }]
  foreach load $loads {
    $load setDoNotTouch 0
  }
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pins \
      -buffer_name clk_delay_$name -net_name clk_delay_$name -location $location]
    set_dont_touch $buffer
    lappend buffers [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  foreach load $loads hold $held {
    $load setDoNotTouch $hold
  }
  return $buffers
}

proc remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $buffer setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set hold [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $hold
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Placement estimates made the droop tree 26 ps slower than global routes did, so every round is
# judged on a fresh global route of the legalized placement.
proc route_and_measure {roots} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set spreads {}
  foreach root $roots {
    dict set spreads [lindex $root 0] [clock_spread [lindex $root 2]]
  }
  return $spreads
}

set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set added 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set means [dict map {name spread} [route_and_measure $roots] { lindex $spread 2 }]
  if {$round == 0} {
    set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
  }
  set target [dict get $means $latest]
  puts "clock balance round $round: target [format %.1f $target] ps ($latest), [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }]"
  set balanced 1
  foreach root $roots {
    set name [lindex $root 0]
    if {$name eq $latest || $target - [dict get $means $name] <= $tolerance} {
      continue
    }
    set balanced 0
    delay_root $root 1
    incr added
  }
  if {$balanced} {
    break
  }
}

# The SRAMs of a region are delayed until their latest pin is within the tolerance before the mean of
# the region's flops, by as many buffers a round as the step of the last round allows. A buffer that
# puts them past the mean is taken out again, since a late SRAM needs more hold buffers on its inputs.
set pending [lmap root $sram_roots { lindex $root 0 }]
set last {}
for {set round 0} {[llength $pending]} {incr round} {
  if {$round >= $::env(CLOCK_BALANCE_ROUNDS)} {
    error "clock balance: $pending not balanced after $round rounds"
  }
  set spreads [route_and_measure [concat $roots $sram_roots]]
  foreach root $sram_roots {
    lassign $root name net leaves pins region
    if {$name ni $pending} {
      continue
    }
    set lead [expr {[lindex [dict get $spreads $region] 2] - [lindex [dict get $spreads $name] 3]}]
    puts [format "clock balance round %d: %s latest pin %.1f ps before the mean of the flops" $round $name $lead]
    if {$lead < 0 && [dict exists $last $name]} {
      remove_delay [lindex [dict get $last $name] 0 end]
      incr added -1
      set pending [lsearch -all -inline -not -exact $pending $name]
    } elseif {$lead < 0} {
      puts [format "clock balance: %s is %.1f ps late and takes no delay" $name [expr {-$lead}]]
      set pending [lsearch -all -inline -not -exact $pending $name]
    } elseif {$lead <= $tolerance} {
      set pending [lsearch -all -inline -not -exact $pending $name]
    } else {
      set count 1
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] buffers before
        set step [expr {($before - $lead) / [llength $buffers]}]
        if {$step > 1.0} {
          set count [expr {max(1, int($lead / $step))}]
        }
      }
      dict set last $name [list [delay_root $root $count] $lead]
      incr added $count
    }
  }
}

set spreads [route_and_measure [concat $roots $sram_roots]]
foreach root $sram_roots {
  lassign $root name net leaves pins region
  lassign [dict get $spreads $name] count low mean high
  puts [format "clock balance: %s pins at %.1f to %.1f ps, mean of the flops %.1f ps" $name $low $high \
    [lindex [dict get $spreads $region] 2]]
}
set_dont_touch $trunk
puts "clock balance: $added delay buffers"
