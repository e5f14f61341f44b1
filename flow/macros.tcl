set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $units}]
set core_x1 [expr {[$core xMax] / $units}]
set core_y0 [expr {[$core yMin] / $units}]
set core_y1 [expr {[$core yMax] / $units}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The pins of every SRAM lie on its west edge. MY turns them to the east without rotating the macro.
# place_macro puts the pins on tracks, which can move the macro a little past the core edge, so it is
# moved back in by the overshoot and placed again.
proc place_at {inst x y orientation} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
    set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
    if {$dx == 0 && $dy == 0} {
      $inst setPlacementStatus FIRM
      return
    }
    set x [expr {$x + 2.0 * $dx / $units}]
    set y [expr {$y + 2.0 * $dy / $units}]
  }
  error "[$inst getName] does not fit inside the core at its corner"
}

# trace SRAMs flush with the east edge, pins to the west, odd half in the north-east corner
set trace [macros_of fakeram_256x64]
if {[llength $trace] != 2} {
  error "expected two fakeram_256x64 trace SRAMs, found [llength $trace]"
}
foreach inst $trace {
  set x [expr {$core_x1 - [width_of $inst]}]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *odd* $name] || [string match {*u_ram\[1\]*} $name]} {
    place_at $inst $x [expr {$core_y1 - [height_of $inst]}] R0
  } else {
    place_at $inst $x $core_y0 R0
  }
}

# calibration SRAM in the north-west corner, pins to the east
set calibration [macros_of fakeram7_256x32]
if {[llength $calibration] != 1} {
  error "expected one fakeram7_256x32 calibration SRAM, found [llength $calibration]"
}
set inst [lindex $calibration 0]
place_at $inst $core_x0 [expr {$core_y1 - [height_of $inst]}] MY

# histogram banks in the south-west corner, cores 0 to 3 above cores 4 to 7, pins to the east
set banks [macros_of fakeregfile_32x46]
if {[llength $banks] != 8} {
  error "expected eight fakeregfile_32x46 histogram banks, found [llength $banks]"
}
# The upper row stands clear of the lower by M4's wide-metal spacing, in whole M4 pitches to keep its pins on
# tracks. Abutted, its lowest VSS stripe lies 0.048 um above the lower file's M4 obstruction, and the grid
# generator drops the cuts to that stripe for their spacing. One pitch apart, the two obstructions break
# the wide-metal spacing of 0.072 um.
set m4 [[ord::get_db_tech] findLayer M4]
set row_gap [expr {int(ceil(double([$m4 getSpacing 1000 1000]) / [$m4 getPitch])) * [$m4 getPitch] / $units}]
foreach inst $banks {
  if {![regexp {(?:g_hist|u_hist)\[(\d)\]} [string map {\\ {}} [$inst getName]] -> core]} {
    error "no core index in histogram bank [$inst getName]"
  }
  set column [expr {$core % 4}]
  set row [expr {$core < 4 ? 1 : 0}]
  set x [expr {$core_x0 + $column * ([width_of $inst] + $::env(HIST_CHANNEL))}]
  set y [expr {$core_y0 + $row * ([height_of $inst] + $row_gap)}]
  place_at $inst $x $y MY
}
