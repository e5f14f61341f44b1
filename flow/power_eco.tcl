# Metal-only ECO on the routed database: M8 straps over the register-file bank, joined to the M9 pins
# and the M7 straps of their net, and by cut stacks straight down to the register files' M6 straps.
# M8 and M9 carry no signal wire (the routing's top layer is M7); a cut array at an M7 strap lands inside
# it, and a stack's M7 pad keeps clear of every other M7 shape, so no signal wire is displaced. The
# script checks that no signal wire lies above M7 and that no cell was added, removed, resized or moved.
set block_in $::env(POWER_ECO_DB)
set block_out $::env(POWER_ECO_DB_OUT)
set report_path $::env(POWER_ECO_REPORT)

proc fail_now {message} {
  puts "power_eco: FAIL $message"
  exit 1
}
proc um {dbu} {
  return [format %.3f [expr {$dbu / 1000.0}]]
}

read_db $block_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set supplies [list [$block findNet VDD] [$block findNet VSS]]

# cell placements before the edit, to prove afterwards that none changed
set placements {}
foreach inst [$block getInsts] {
  lappend placements [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the bank: every register file, as one box
set bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(POWER_ECO_MACRO)} {
    set box [$inst getBBox]
    if {$bank eq ""} {
      set bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $bank x0 y0 x1 y1
      set bank [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    incr macros
  }
}
if {$bank eq ""} {
  fail_now "no $::env(POWER_ECO_MACRO) in the design"
}
lassign $bank bank_x0 bank_y0 bank_x1 bank_y1
puts "bank: $macros register files in [um $bank_x0] [um $bank_y0] [um $bank_x1] [um $bank_y1]"

# straps of each supply net by layer, as boxes
proc straps {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
foreach net $supplies {
  set name [$net getName]
  set m7_straps($name) [lsort -integer -index 0 [lmap box [straps $net $m7] {
    expr {[lindex $box 0] < $bank_x1 && [lindex $box 2] > $bank_x0 ? $box : [continue]}
  }]]
  set m9_straps($name) [lsort -integer -index 0 [straps $net $m9]]
  set m8_straps($name) [straps $net $m8]
}

# The new straps keep the rules' wide-metal spacing, and span the bank
# from its first M7 strap to the first M9 strap of each net past its east edge, so that each is fed from
# both sides of the bank.
set m8_all [concat $m8_straps(VDD) $m8_straps(VSS)]
set spacing [expr {round(1000 * $::env(POWER_ECO_M8_SPACING))}]
set x_start [expr {min([lindex [lindex $m7_straps(VDD) 0] 0], [lindex [lindex $m7_straps(VSS) 0] 0])}]
set x_end $bank_x1
foreach name {VDD VSS} {
  foreach box $m9_straps($name) {
    if {[lindex $box 0] >= $bank_x1} {
      set x_end [expr {max($x_end, [lindex $box 2])}]
      break
    }
  }
}
puts "M8 straps at [um $spacing] spacing, x [um $x_start] to [um $x_end]"

# the grid's own cut arrays, the largest of each level
proc block_via {bottom top} {
  set best ""
  set best_cuts 0
  foreach via [$::block getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
      set cuts 0
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
      }
      if {$cuts > $best_cuts} {
        set best $via
        set best_cuts $cuts
      }
    }
  }
  if {$best eq ""} {
    fail_now "no $bottom-$top via in the grid"
  }
  return [list $best $best_cuts]
}
lassign [block_via M8 M9] via89 cuts89
lassign [block_via M7 M8] via78 cuts78
lassign [block_via M6 M7] via67 cuts67
# A stack is the M7-M8 array over the M6-M7 array; the M7 of the first covers the second's. It keeps
# clear of every other M7 shape by the clearance, and stacks stand a stack pitch apart.
# Where M7 is too busy for that stack, a narrow one: the same arrays with fewer columns, on an M7 pad of
# the next smaller width that M7 allows.
proc narrow_via {base cols m7_width} {
  set params [$base getViaParams]
  set extent [expr {$cols * [$params getXCutSize] + ($cols - 1) * [$params getXCutSpacing]}]
  set enclosure [expr {($m7_width - $extent) / 2}]
  $params setNumCutCols $cols
  if {[[$base getBottomLayer] getName] eq "M7"} {
    $params setXBottomEnclosure $enclosure
  } else {
    $params setXTopEnclosure $enclosure
  }
  set name "[$base getName]_narrow"
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$base getViaGenerateRule]
  $via setViaParams $params
  return $via
}
set narrow_width [expr {round(1000 * $::env(POWER_ECO_NARROW_PAD))}]
set narrow78 [narrow_via $via78 $::env(POWER_ECO_NARROW_CUTS78) $narrow_width]
set narrow67 [narrow_via $via67 $::env(POWER_ECO_NARROW_CUTS67) $narrow_width]
set cuts_narrow [expr {[[$narrow78 getViaParams] getNumCutRows] * [[$narrow78 getViaParams] getNumCutCols] +
  [[$narrow67 getViaParams] getNumCutRows] * [[$narrow67 getViaParams] getNumCutCols]}]
set clearance [expr {round(1000 * $::env(POWER_ECO_M7_CLEARANCE))}]
set stack_pitch [expr {round(1000 * $::env(POWER_ECO_STACK_PITCH))}]
set track [[$tech findLayer M7] getPitch]
puts "cut arrays: [$via89 getName] ($cuts89 cuts), [$via78 getName] ($cuts78 cuts), [$via67 getName] ($cuts67 cuts)"

# Rows for the new straps fill each gap between the grid's M8 straps over the bank, as many as the
# wide-metal spacing allows, with the nets alternating from the south. Within the slack of its gap, each
# row moves to the first place where it lies over an M6 strap of its net, so that stacks can join the two.
set rows_width [expr {round(1000 * $::env(POWER_ECO_M8_WIDTH))}]
set grid [expr {[$tech getManufacturingGrid]}]
foreach name {VDD VSS} {
  set m6_straps($name) {}
  foreach box [straps [$block findNet $name] [$tech findLayer M6]] {
    lassign $box x0 y0 x1 y1
    if {$x0 < $bank_x1 && $x1 > $bank_x0 && $y0 >= $bank_y0 && $y1 <= $bank_y1} {
      lappend m6_straps($name) $box
    }
  }
}
foreach box [$via78 getBoxes] {
  if {[[$box getTechLayer] getName] eq "M7"} {
    set pad_half [expr {([$box xMax] - [$box xMin]) / 2}]
    set pad_reach [expr {([$box yMax] - [$box yMin]) / 2}]
  }
  if {[[$box getTechLayer] getName] eq "M8"} {
    set m8_reach [expr {([$box yMax] - [$box yMin]) / 2}]
  }
}
set m6_half 0
foreach name {VDD VSS} {
  foreach box $m6_straps($name) {
    set m6_half [expr {max($m6_half, ([lindex $box 3] - [lindex $box 1]) / 2)}]
  }
}
set slide [expr {$rows_width / 2 - $m8_reach}]
set reach [expr {$slide + $pad_reach - $m6_half}]
proc aligned_y {name low high} {
  set best ""
  foreach box $::m6_straps($name) {
    set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set y [expr {max($low, $centre - $::reach - $::rows_width / 2)}]
    if {$y <= $high && $y <= $centre + $::reach - $::rows_width / 2 && ($best eq "" || $y < $best)} {
      set best $y
    }
  }
  return [expr {$best eq "" ? $low : $best}]
}
set edges [list [list 0 [expr {[[$block getCoreArea] yMin] - $spacing}]]]
foreach box $m8_all {
  if {[lindex $box 0] < $x_end && [lindex $box 2] > $x_start} {
    lappend edges [list [lindex $box 1] [lindex $box 3]]
  }
}
set edges [lsort -integer -index 0 $edges]
set added {}
set next_net VDD
for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
  set low [expr {[lindex [lindex $edges $i] 1] + $spacing}]
  set high [expr {min([lindex [lindex $edges $i+1] 0] - $spacing, $bank_y1 + $spacing)}]
  if {$low >= $bank_y1} break
  set rows [expr {int(floor(double($high - $low + $spacing) / ($rows_width + $spacing)))}]
  for {set row 0} {$row < $rows} {incr row} {
    set latest [expr {$high - ($rows - $row) * $rows_width - ($rows - $row - 1) * $spacing}]
    set y [aligned_y $next_net $low $latest]
    set y [expr {int(ceil($y / $grid)) * $grid}]
    lappend added [list $next_net $y]
    set low [expr {$y + $rows_width + $spacing}]
    set next_net [expr {$next_net eq "VDD" ? "VSS" : "VDD"}]
  }
}

# obstacles on M7 for the stacks: signal wires and vias, and the other net's straps
set obstacles {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMax] < $bank_x0 || [$shape xMin] > $x_end || [$shape yMax] < $bank_y0 || [$shape yMin] > $bank_y1} continue
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] ni {M6 M7} && [[$via getTopLayer] getName] ni {M7}} continue
    } elseif {[[$shape getTechLayer] getName] ne "M7"} {
      continue
    }
    lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
foreach name {VDD VSS} {
  foreach box [straps [$block findNet $name] $m7] {
    lappend obstacles [list {*}$box]
  }
}
puts "M7 obstacles over the bank: [llength $obstacles]"
set counts [dict create straps 0 v8_arrays 0 v7_arrays 0 v8_cuts 0 v7_cuts 0 stacks 0 wide 0 narrow 0]
set rows {}
foreach entry $added {
  lassign $entry name y
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m8 $x_start $y $x_end [expr {$y + $rows_width}] STRIPE
  dict incr counts straps
  set yc [expr {$y + $rows_width / 2}]
  set v8 0
  foreach box $m9_straps($name) {
    set xc [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {$xc > $x_start && $xc < $x_end && [lindex $box 1] <= $y && [lindex $box 3] >= $y + $rows_width} {
      odb::dbSBox_create $wire $via89 $xc $yc STRIPE
      incr v8
    }
  }
  set v7 0
  foreach box $m7_straps($name) {
    set xc [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {[lindex $box 1] <= $y && [lindex $box 3] >= $y + $rows_width} {
      odb::dbSBox_create $wire $via78 $xc $yc STRIPE
      incr v7
    }
  }
  # stacks down to each M6 strap of the net under the row, where M7 is clear
  set stacks 0
  set stack_xs {}
  set near [lmap obstacle $obstacles {
    expr {[lindex $obstacle 1] < $y + $rows_width + $clearance && [lindex $obstacle 3] > $y - $clearance ? $obstacle : [continue]}
  }]
  foreach box $m6_straps($name) {
    lassign $box m6_x0 m6_y0 m6_x1 m6_y1
    # the M7-M8 array slides across the row as far as its M8 stays inside, and its M7 must cover the strap
    set m6_y [expr {($m6_y0 + $m6_y1) / 2}]
    set stack_y [expr {max($yc - $slide, min($yc + $slide, $m6_y))}]
    if {$m6_y1 > $stack_y + $pad_reach || $m6_y0 < $stack_y - $pad_reach} continue
    set x [expr {$m6_x0 + $pad_half + $clearance}]
    while {$x + $pad_half + $clearance <= $m6_x1} {
      set placed 0
      foreach {half top bottom kind} [list $pad_half $via78 $via67 wide [expr {$narrow_width / 2}] $narrow78 $narrow67 narrow] {
        set pad [list [expr {$x - $half - $clearance}] [expr {$stack_y - $pad_reach - $clearance}] \
          [expr {$x + $half + $clearance}] [expr {$stack_y + $pad_reach + $clearance}]]
        set free 1
        foreach obstacle $near {
          if {[lindex $obstacle 0] < [lindex $pad 2] && [lindex $obstacle 2] > [lindex $pad 0] &&
              [lindex $obstacle 1] < [lindex $pad 3] && [lindex $obstacle 3] > [lindex $pad 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          odb::dbSBox_create $wire $top $x $stack_y STRIPE
          odb::dbSBox_create $wire $bottom $x $m6_y STRIPE
          lappend near $pad
          lappend stack_xs "[um $x]$kind"
          dict incr counts $kind
          incr stacks
          set placed 1
          break
        }
      }
      set x [expr {$x + ($placed ? $stack_pitch : $track)}]
    }
  }
  if {$v8 == 0 || $v7 + $stacks == 0} {
    fail_now "the $name strap at y [um $y] joins $v8 M9 straps, $v7 M7 straps and $stacks M6 straps"
  }
  dict incr counts stacks $stacks
  dict incr counts v8_arrays $v8
  dict incr counts v7_arrays $v7
  dict incr counts v8_cuts [expr {$v8 * $cuts89}]
  dict incr counts v7_cuts [expr {$v7 * $cuts78}]
  lappend rows [list $name [um $y] [um [expr {$y + $rows_width}]] $v8 $v7 $stacks [join $stack_xs ,]]
}
if {[dict get $counts straps] == 0} {
  fail_now "no free M8 row over the bank"
}

# no signal wire above M7, and no cell changed
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$m7 getRoutingLevel]} {
      fail_now "signal net [$net getName] has a wire on [$layer getName]"
    }
  }
}
set index 0
foreach inst [$block getInsts] {
  if {[list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [lindex $placements $index]} {
    fail_now "instance [$inst getName] changed"
  }
  incr index
}
if {$index != [llength $placements]} {
  fail_now "the instance count changed from [llength $placements] to $index"
}

set report [open $report_path w]
puts $report "net\ty_um\ty_top_um\tm9_joins\tm7_joins\tm6_stacks\tstack_x_um"
foreach row $rows {
  puts $report [join $row \t]
}
close $report
puts "power_eco: added [dict get $counts straps] M8 straps, [dict get $counts v8_arrays] V8 arrays\
 ([dict get $counts v8_cuts] cuts), [dict get $counts v7_arrays] V7 arrays ([dict get $counts v7_cuts] cuts),\
 [dict get $counts stacks] stacks to M6 ([dict get $counts wide] wide, [dict get $counts narrow] narrow,\
 [expr {[dict get $counts wide] * ($cuts78 + $cuts67) + [dict get $counts narrow] * $cuts_narrow}] cuts); no cell changed"
write_db $block_out
