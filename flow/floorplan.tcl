# Size the outline from the netlist before the floorplan is made. Flops are counted with the area of
# their scan twins, which replace them right after the floorplan.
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

set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
foreach library [$database getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# die edge to core: room for the pins and the power straps' ends
set margin [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the clock gates are placed by script and keep their cells through every repair
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
