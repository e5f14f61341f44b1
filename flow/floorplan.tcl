# the netlist's area, flops at their scan twins' area, which replace them right after the floorplan
set database [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_}]
  if {$twin ne [$master getName]} {
    set master [$database findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen as coordinates. It was sized from the netlist of release 1.3: 7,496.7 um2 of cells
# (flops at their scan twins' area) and 2,572.8 um2 of macros at 54% give 18,647 um2 of core. In a 2:1
# rectangle that rounds to 358 rows of 0.27 um by 3,580 sites of 0.054 um (18,686 um2). Four rows of margin
# on every side leave room for the pins and the ends of the power straps.
set ::env(CORE_AREA) "1.080 1.080 194.400 97.740"
set ::env(DIE_AREA) "0 0 195.480 98.820"
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# the clock gates are placed by script and keep their cells through every repair
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
