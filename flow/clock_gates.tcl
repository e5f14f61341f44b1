# The six regional gates sit at the hub in the centre of the core, and each capture gate in the middle of
# its core's pin stretch beside the valid pins. All are fixed before global placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set regional {}
set capture {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_hub.*u_gate_(\w+)} $name]} {
    lappend regional $inst
  } elseif {[regexp {g_core\[(\d)\].*u_capture_gate} $name -> core_index]} {
    set capture_gate($core_index) $inst
  }
}
set regional [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regional]
if {[llength $regional] != 6 || [array size capture_gate] != 8} {
  error "expected 6 regional and 8 capture clock gates, found [llength $regional] and [array size capture_gate]"
}

# Places a cell on the row that holds y, at the first free site from x, on the row's orientation.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      break
    }
    set row ""
  }
  if {$row eq ""} {
    error "no row at [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] for [$inst getName]"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set blocked {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend blocked [list [$other_box xMin] [$other_box xMax]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    set free 1
    foreach span $blocked {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free && $x + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
    set x [expr {$x + $site}]
  }
  error "no free site near the target of [$inst getName]"
}

# hub: two rows of three gates about the centre
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spacing [expr {2 * $units}]
set index 0
foreach inst $regional {
  set column [expr {$index % 3 - 1}]
  set row [expr {$index / 3}]
  set height [[$inst getMaster] getHeight]
  place_fixed $inst [expr {$centre_x + $column * $spacing}] [expr {$centre_y + ($row - 1) * $height + $height / 2}]
  incr index
}

# capture gates: at the mean x of their valid pins, three rows inside the edge
set inset [expr {3 * [[[lindex $regional 0] getMaster] getHeight]}]
for {set core_index 0} {$core_index < 8} {incr core_index} {
  set sum 0
  for {set bit [expr {8 * $core_index}]} {$bit < 8 * $core_index + 8} {incr bit} {
    set pin [$block findBTerm "mon_valid\[$bit\]"]
    set box [[lindex [$pin getBPins] 0] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {$sum / 8}]
  if {$core_index < 4} {
    set y [expr {[$core yMax] - $inset}]
  } else {
    set y [expr {[$core yMin] + $inset}]
  }
  place_fixed $capture_gate($core_index) $x $y
}
puts "clock gates: [llength $regional] at the hub, [array size capture_gate] at the pin stretches"
