set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock wire estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# gates by name
set regional {}
set capture {}
set entry {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_hub\.u_gate_\w+\.u_icg$} $name]} {
    lappend regional $inst
  } elseif {[regexp {u_capture_gate\.u_icg$} $name]} {
    lappend capture $inst
  } elseif {[regexp {\.u_\w+_gate\.u_icg$} $name]} {
    lappend entry $inst
  } else {
    error "clock gate $name is neither a regional, a capture nor a leaf gate"
  }
}
if {[llength $regional] != 6 || [llength $capture] != 8} {
  error "expected 6 regional and 8 capture clock gates, found [llength $regional] and [llength $capture]"
}
puts "clock trunk: [llength $regional] regional gates, [llength $capture] capture gates, [llength $entry] leaf gates"

# Every gate drives a tree, or flops spread over up to 20 um, and an ICGx1 is too weak for that at SS:
# the flops of one droop window entry saw 170 ps behind their gate. The gates are sized up here.
set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [concat $regional $capture $entry] {
  $inst setDoNotTouch 0
  $inst swapMaster $gate_cell
  $inst setDoNotTouch 1
}

proc output_net_of {inst} {
  return [[$inst findITerm GCLK] getNet]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# mclk sinks: the regional gates, the capture gates and the ungated flops
set mclk [[$block findBTerm mclk] getNet]
set free_pins {}
set capture_pins {}
foreach iterm [$mclk getITerms] {
  set inst [$iterm getInst]
  set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
  if {$inst in $capture} {
    lappend capture_pins $pin
  } elseif {$inst ni $regional} {
    lappend free_pins $pin
  }
}

# hub position from the regional gates
set hub_x 0
set hub_y 0
foreach inst $regional {
  lassign [centre_of $inst] x y
  incr hub_x $x
  incr hub_y $y
}
set hub_x [expr {$hub_x / 6.0 / $units}]
set hub_y [expr {$hub_y / 6.0 / $units}]

# root buffer beside the mclk pin
set pin_box [[lindex [[$block findBTerm mclk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set root_x [expr {[$core xMin] / double($units) + 1.0}]
set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -net mclk \
  -buffer_name clk_root -net_name clk_trunk -location [list $root_x $pin_y]]

proc net_behind {buffer} {
  [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet
}
set trunk [net_behind $root]

# ungated branch and capture branch, both rooted beside the hub; the capture gates are released for
# the move and held again
set free [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_CELL) -load_pins $free_pins \
  -buffer_name clk_free -net_name clk_free -location [list [expr {$hub_x - 4.0}] $hub_y]]
foreach inst $capture {
  $inst setDoNotTouch 0
}
set capture_root [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_CELL) -load_pins $capture_pins \
  -buffer_name clk_capture -net_name clk_capture -location [list [expr {$hub_x + 4.0}] $hub_y]]
foreach inst $capture {
  $inst setDoNotTouch 1
}

# In a region with leaf gates (droop windows and state, threshold and settings words, calibration stages),
# the flops without a leaf gate get their own buffer beside the region's gate, to be delayed to meet the
# flops behind the leaf gates. The buffer hangs on the trunk while the tree builder works, so that the
# gate's tree serves the leaf gates alone, and is moved behind the gate after the tree.
set direct_buffers {}
foreach gate $regional {
  set direct_pins {}
  set leaf_gates 0
  foreach iterm [[output_net_of $gate] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$inst in $entry} {
      incr leaf_gates
    } elseif {![[$inst getMaster] isBlock]} {
      lappend direct_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {!$leaf_gates || ![llength $direct_pins]} {
    continue
  }
  regexp {u_gate_(\w+)\.} [string map {\\ {}} [$gate getName]] -> region
  lassign [centre_of $gate] x y
  set direct [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_CELL) -load_pins $direct_pins \
    -buffer_name clk_${region}_direct -net_name clk_${region}_direct \
    -location [list [expr {$x / double($units) + 1.0}] [expr {$y / double($units) + 1.0}]]]
  set direct_input [[$block findInst [get_full_name $direct]] findITerm A]
  $direct_input disconnect
  $direct_input connect $trunk
  lappend direct_buffers $direct
  puts "clock trunk: $region region, $leaf_gates leaf gates and [llength $direct_pins] flops without one"
}

# The tree builder clocks the SRAMs about 50 ps ahead of their region's flops. Their clock pins hang on
# the trunk while the trees are built, and get buffers of their own in the region's tree afterwards.
set ::clock_macro_pins {}
foreach inst $regional {
  foreach iterm [[output_net_of $inst] getITerms] {
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      lappend ::clock_macro_pins [list $sink [[$iterm getMTerm] getName] $inst]
      $iterm disconnect
      $iterm connect $trunk
    }
  }
}

# The trunk is routed at double width and spacing, which halves its resistance and keeps the gate
# arrival inside its budget.
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk getName]
foreach inst [list $root $free $capture_root {*}$direct_buffers] {
  set_dont_touch $inst
}
set_dont_touch [get_nets [$trunk getName]]

# Leaf buffers behind a gate, each over a run of its flops along the longer side of their spread.
proc drive_by_leaves {gate fanout} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set flops {}
  foreach iterm [[output_net_of $gate] getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
      lassign [centre_of $flop] x y
      lappend flops [list $x $y "[string map {\\ {}} [$flop getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  set xs [lmap flop $flops { lindex $flop 0 }]
  set ys [lmap flop $flops { lindex $flop 1 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set flops [lsort -integer -index $along $flops]
  set groups [expr {int(ceil([llength $flops] / double($fanout)))}]
  set size [expr {int(ceil([llength $flops] / double($groups)))}]
  $gate setDoNotTouch 0
  for {set first 0} {$first < [llength $flops]} {incr first $size} {
    set group [lrange $flops $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 0 }]] / double([llength $group]) / $units}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / double([llength $group]) / $units}]
    set leaf [insert_buffer -buffer_cell $::env(CLOCK_LEAF_CELL) -load_pins [lmap flop $group { lindex $flop 2 }] \
      -buffer_name clk_leaf -net_name clk_leaf -location [list $x $y]]
    set_dont_touch $leaf
  }
  $gate setDoNotTouch 1
}

proc span_of {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Each capture gate drives one level of leaf buffers, so that it sees its edge only about a buffer delay
# before its flops.
foreach inst $capture {
  drive_by_leaves $inst $::env(CLOCK_LEAF_FANOUT)
}

# A leaf gate whose flops spread far, or that has many, drives them through leaf buffers too: one whose
# ten flops spanned 92 um reached them with an 87 ps edge at TT, over the 60 ps that clock pins allow.
set spread_gates 0
foreach inst $entry {
  set net [output_net_of $inst]
  if {[span_of $net] > $::env(CLOCK_LEAF_GATE_SPAN) || [llength [$net getITerms]] > $::env(CLOCK_LEAF_GATE_SINKS) + 1} {
    drive_by_leaves $inst $::env(CLOCK_LEAF_GATE_FANOUT)
    incr spread_gates
  }
}
puts "clock trunk: $spread_gates leaf gates drive their flops through leaf buffers"

# A leaf gate that drives more than 12 flops itself takes the strongest gate cell: the threshold words'
# 16 flops saw up to 62.5 ps of edge at TT behind an ICGx4 in run 24.
set strong_cell [[ord::get_db] findMaster $::env(CLOCK_STRONG_GATE_CELL)]
set strong_gates 0
foreach inst $entry {
  if {[llength [[output_net_of $inst] getITerms]] > $::env(CLOCK_STRONG_GATE_SINKS) + 1} {
    $inst setDoNotTouch 0
    $inst swapMaster $strong_cell
    $inst setDoNotTouch 1
    incr strong_gates
  }
}
puts "clock trunk: $strong_gates leaf gates take $::env(CLOCK_STRONG_GATE_CELL)"

# The tree builder makes the trees below these nets only, and the trunk above them stays as built here.
# The leaf gates drive their flops directly and are not listed.
set taps {}
foreach buffer [list $free $capture_root {*}$direct_buffers] {
  lappend taps [[net_behind $buffer] getName]
}
foreach inst $regional {
  lappend taps [[output_net_of $inst] getName]
}
foreach port {pmc_clk ring_clk} {
  lappend taps [[[$block findBTerm $port] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $taps {*}$::env(CLOCK_TREE_ARGS)]
puts "clock trunk: [llength $free_pins] ungated sinks, [llength $taps] tap nets"
