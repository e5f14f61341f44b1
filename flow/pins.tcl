set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {[$die xMax] / $units}]
set die_y1 [expr {[$die yMax] / $units}]
set core_x0 [expr {[$core xMin] / $units}]
set core_x1 [expr {[$core xMax] / $units}]
set core_y0 [expr {[$core yMin] / $units}]
set core_y1 [expr {[$core yMax] / $units}]
# Pins keep the macros' keep-out from their edges, and 0.1 um more, because the macros move by up to
# 0.06 um when their pins are put on tracks.
set clearance [expr {$::env(MACRO_KEEPOUT) + 0.1}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
}
lassign [master_size fakeram_256x64] trace_width trace_height
lassign [master_size fakeram7_256x32] calibration_width calibration_height
lassign [master_size fakeregfile_32x46] regfile_width regfile_height
set histogram_span [expr {4 * ($regfile_width + $::env(HIST_CHANNEL))}]

# Spreads pins evenly from start to end along one edge, which lies at x or y = edge.
proc place_row {pins layer along start end edge} {
  set pitch [expr {($end - $start) / [llength $pins]}]
  set position [expr {$start + $pitch / 2}]
  foreach pin $pins {
    if {$along eq "x"} {
      set location [list $position $edge]
    } else {
      set location [list $edge $position]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# monitor pins of one core: four monitors, the eight valids, four monitors
proc core_pins {core} {
  set pins {}
  for {set monitor [expr {8 * $core}]} {$monitor < 8 * $core + 8} {incr monitor} {
    if {$monitor == 8 * $core + 4} {
      for {set valid [expr {8 * $core}]} {$valid < 8 * $core + 8} {incr valid} {
        lappend pins "mon_valid\[$valid\]"
      }
    }
    for {set bit [expr {12 * $monitor}]} {$bit < 12 * $monitor + 12} {incr bit} {
      lappend pins "mon_code\[$bit\]"
    }
    lappend pins "mon_edge\[$monitor\]"
  }
  return $pins
}

# north edge, cores 0 to 3 between the calibration and trace SRAMs
set north_start [expr {$core_x0 + $calibration_width + $clearance}]
set north_end [expr {$core_x1 - $trace_width - $clearance}]
set stretch [expr {($north_end - $north_start) / 4}]
for {set core 0} {$core < 4} {incr core} {
  set start [expr {$north_start + $core * $stretch}]
  place_row [core_pins $core] M5 x $start [expr {$start + $stretch}] $die_y1
}

# south edge, cores 4 to 7 between the histogram banks and the trace SRAM
set south_start [expr {$core_x0 + $histogram_span + $clearance}]
set south_end [expr {$core_x1 - $trace_width - $clearance}]
set stretch [expr {($south_end - $south_start) / 4}]
for {set core 4} {$core < 8} {incr core} {
  set start [expr {$south_start + ($core - 4) * $stretch}]
  place_row [core_pins $core] M5 x $start [expr {$start + $stretch}] 0
}

# east edge between the trace SRAMs, from the south: throttle of cores 7 to 4, PMC, throttle of cores 3 to 0
set east_start [expr {$core_y0 + $trace_height + $clearance}]
set east_end [expr {$core_y1 - $trace_height - $clearance}]
set east_pins {}
for {set bit 15} {$bit >= 8} {incr bit -1} {
  lappend east_pins "thr_level\[$bit\]"
}
lappend east_pins pmc_req_valid pmc_req_ready
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend east_pins "pmc_req_data\[$bit\]"
}
lappend east_pins pmc_clk pmc_rst_n pmc_volt_valid pmc_volt_ready
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend east_pins "pmc_volt_code\[$bit\]"
}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend east_pins "thr_level\[$bit\]"
}
place_row $east_pins M4 y $east_start $east_end $die_x1

# west edge between the histogram banks and the calibration SRAM, mclk at mid-height
set m4 [[ord::get_db_tech] findLayer M4]
set row_gap [expr {int(ceil(double([$m4 getSpacing 1000 1000]) / [$m4 getPitch])) * [$m4 getPitch] / $units}]
set west_start [expr {$core_y0 + 2 * $regfile_height + $row_gap + $clearance}]
set west_end [expr {$core_y1 - $calibration_height - $clearance}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set lower {}
set upper {}
for {set chain 17} {$chain >= 0} {incr chain -1} {
  lappend lower "scan_out\[$chain\]" "scan_in\[$chain\]"
}
lappend lower scan_en scan_mode
lappend upper ring_clk ring_rst_n ring_in_valid
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend upper "ring_in_data\[$bit\]"
}
lappend upper ring_out_valid
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend upper "ring_out_data\[$bit\]"
}
place_row $lower M4 y $west_start [expr {$middle - 1.0}] 0
place_pin -pin_name mclk_rst_n -layer M4 -location [list 0 [expr {$middle - 0.5}]] -force_to_die_boundary
place_pin -pin_name mclk -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_row $upper M4 y [expr {$middle + 1.0}] $west_end 0
