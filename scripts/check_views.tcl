# env: TECH_LEF, VIEW_LEF, VIEW_LIBERTY, RTL_TOP, DESIGN
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc give_up {message} {
  puts "FAIL $message"
  puts "check_views: could not run"
  exit 1
}

foreach name {TECH_LEF VIEW_LEF VIEW_LIBERTY RTL_TOP DESIGN} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
foreach name {TECH_LEF VIEW_LEF VIEW_LIBERTY RTL_TOP} {
  if {![file readable $::env($name)]} {
    give_up "$::env($name) cannot be read"
  }
}
set design $::env(DESIGN)

# ports of the rtl top
set source [open $::env(RTL_TOP)]
set text [read $source]
close $source
regsub -all {/\*.*?\*/} $text { } text
regsub -all -line {//.*$} $text { } text
if {![regexp "module\\s+$design\\s*(#\\s*\\(\[^()\]*\\)\\s*)?\\((\[^;\]*)\\)\\s*;" $text -> parameters port_list]} {
  give_up "no header of module $design in $::env(RTL_TOP)"
}
set ports [dict create]
foreach item [split $port_list ,] {
  set item [string trim [regsub -all {\s+} $item { }]]
  if {[regexp {^(input|output|inout) (?:(?:logic|wire|reg) )?(?:\[ ?(\d+) ?: ?(\d+) ?\] ?)?(\w+)$} $item -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name [list $direction {}]
    } else {
      set bits {}
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend bits $bit
      }
      dict set ports $name [list $direction $bits]
    }
  } else {
    give_up "cannot read the port declaration '$item' of $design"
  }
}
if {[dict size $ports] == 0} {
  give_up "$design has no ports in $::env(RTL_TOP)"
}
set bit_count 0
dict for {name port} $ports {
  incr bit_count [expr {max(1, [llength [lindex $port 1]])}]
}
pass "RTL top $design: [dict size $ports] ports, $bit_count bits"

# a view's pins, as name -> direction, against the rtl ports
proc compare_ports {view pins} {
  global ports
  set groups [dict create]
  dict for {pin direction} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
      dict lappend groups $base [list $bit $direction]
    } else {
      dict lappend groups $pin [list {} $direction]
    }
  }
  set errors 0
  dict for {name port} $ports {
    lassign $port direction bits
    if {![dict exists $groups $name]} {
      fail "$view has no pin $name"
      incr errors
      continue
    }
    set found [lsort -integer [lmap entry [dict get $groups $name] {
      if {[lindex $entry 0] eq ""} { continue }
      lindex $entry 0
    }]]
    set scalar [llength [lsearch -all -index 0 -exact [dict get $groups $name] {}]]
    if {$bits eq "" && ($scalar != 1 || [llength $found] != 0)} {
      fail "$view has $name as a bus of [llength $found] bits, the RTL as a single bit"
      incr errors
    } elseif {$bits ne "" && ($scalar != 0 || $found ne $bits)} {
      set missing [lmap bit $bits { if {$bit in $found} continue; set bit }]
      set extra [lmap bit $found { if {$bit in $bits} continue; set bit }]
      set detail {}
      if {[llength $missing]} { lappend detail "missing [lrange $missing 0 7]" }
      if {[llength $extra]} { lappend detail "extra [lrange $extra 0 7]" }
      fail "$view has $name with [llength $found] bits against [llength $bits] in the RTL ([join $detail {, }])"
      incr errors
    }
    set wrong [lsearch -all -inline -not -index 1 -exact [dict get $groups $name] $direction]
    if {[llength $wrong]} {
      fail "$view has [llength $wrong] bits of $name as [lindex $wrong 0 1], the RTL as $direction"
      incr errors
    }
  }
  dict for {name entries} $groups {
    if {![dict exists $ports $name]} {
      fail "$view has pin $name, which the RTL does not have"
      incr errors
    }
  }
  if {$errors == 0} {
    pass "$view: every RTL port with its direction and width, and no other signal pin"
  }
}

# block lef
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  give_up "$::env(VIEW_LEF) has no macro $design"
}
set units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]
pass [format "LEF macro %s of %.3f x %.3f um" $design $width $height]

set lef_pins [dict create]
set shapes [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend boxes [list [expr {$layer eq "NULL" ? "none" : [$layer getName]}] \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] $boxes]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  dict set shapes $name $boxes
}
compare_ports LEF $lef_pins

# supply pins: the M9 straps
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "LEF has no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] type boxes
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  if {$type ne $use} {
    fail "LEF supply pin $name is used as $type, not $use"
  } elseif {$layers ne "M9"} {
    fail "LEF supply pin $name on [expr {$layers eq {} ? {no layer} : $layers}], not M9 alone"
  } else {
    pass "LEF supply pin $name: [llength $boxes] straps on M9"
  }
}
dict for {name supply} $supplies {
  if {$name ni {VDD VSS}} {
    fail "LEF has a supply pin $name besides VDD and VSS"
  }
}

# pin plan: edge of each port and layer of each edge
set plan [dict create]
foreach name {thr_level pmc_clk pmc_rst_n pmc_req_valid pmc_req_data pmc_req_ready pmc_volt_valid pmc_volt_code pmc_volt_ready} {
  dict set plan $name east
}
foreach name {mclk mclk_rst_n ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data scan_mode scan_en scan_in scan_out} {
  dict set plan $name west
}
set edge_layer {north M5 south M5 east M4 west M4}

proc monitor_of {pin} {
  if {[regexp {^mon_code\[(\d+)\]$} $pin -> bit]} {
    return [expr {$bit / 12}]
  }
  if {[regexp {^mon_(?:valid|edge)\[(\d+)\]$} $pin -> bit]} {
    return $bit
  }
  return -1
}

proc box_edge {box} {
  global width height
  lassign $box layer x0 y0 x1 y1
  set edges {}
  if {abs($y1 - $height) < 1e-6} { lappend edges north }
  if {abs($y0) < 1e-6} { lappend edges south }
  if {abs($x0) < 1e-6} { lappend edges west }
  if {abs($x1 - $width) < 1e-6} { lappend edges east }
  return $edges
}

set misplaced 0
set on_edge [dict create north {} south {} east {} west {}]
dict for {pin boxes} $shapes {
  set base [regsub {\[\d+\]$} $pin {}]
  set monitor [monitor_of $pin]
  if {$monitor >= 0} {
    set expected [expr {$monitor < 32 ? "north" : "south"}]
  } elseif {[dict exists $plan $base]} {
    set expected [dict get $plan $base]
  } else {
    fail "$pin has no edge in the pin plan"
    incr misplaced
    continue
  }
  if {[llength $boxes] == 0} {
    fail "$pin has no shape"
    incr misplaced
    continue
  }
  set layer [dict get $edge_layer $expected]
  foreach box $boxes {
    set edges [box_edge $box]
    if {$edges ne $expected} {
      fail "$pin lies [expr {$edges eq {} ? {inside the outline} : "on the [join $edges { and }] edge"}], not on the $expected edge"
      incr misplaced
    } elseif {[lindex $box 0] ne $layer} {
      fail "$pin is on [lindex $box 0], not $layer as the $expected edge wants"
      incr misplaced
    }
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  set along [expr {$expected in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  set low [expr {$expected in {north south} ? $x0 : $y0}]
  set high [expr {$expected in {north south} ? $x1 : $y1}]
  dict lappend on_edge $expected [list $along $pin $low $high]
}
if {$misplaced == 0} {
  pass "every signal pin on its edge and layer (north and south M5, east and west M4)"
}

# no two pins share a track stretch
foreach edge {north south east west} {
  set ordered [lsort -real -index 0 [dict get $on_edge $edge]]
  set overlaps 0
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set before [lindex $ordered [expr {$index - 1}]]
    set here [lindex $ordered $index]
    if {[lindex $here 2] < [lindex $before 3]} {
      fail "[lindex $before 1] and [lindex $here 1] overlap on the $edge edge"
      incr overlaps
    }
  }
  if {$overlaps == 0} {
    pass "$edge edge: [llength $ordered] pins, none overlapping"
  }
}

# monitor stretches: one a core, cores west to east, valids in the middle
foreach {edge first_core} {north 0 south 4} {
  set ordered [lsort -real -index 0 [dict get $on_edge $edge]]
  set monitors [lmap item $ordered { monitor_of [lindex $item 1] }]
  if {[llength $ordered] != 448 || -1 in $monitors} {
    fail "$edge edge holds [llength $ordered] pins, not the 448 monitor pins of cores $first_core to [expr {$first_core + 3}]"
    continue
  }
  for {set core $first_core} {$core < $first_core + 4} {incr core} {
    set start [expr {($core - $first_core) * 112}]
    set stretch [lrange $ordered $start [expr {$start + 111}]]
    set names [lmap item $stretch { lindex $item 1 }]
    set cores [lsort -integer -unique [lmap name $names { expr {[monitor_of $name] / 8} }]]
    set front [lsort -integer -unique [lmap name [lrange $names 0 51] { monitor_of $name }]]
    set middle [lrange $names 52 59]
    set back [lsort -integer -unique [lmap name [lrange $names 60 end] { monitor_of $name }]]
    set base [expr {8 * $core}]
    set valids [lmap offset {0 1 2 3 4 5 6 7} { set name "mon_valid\[[expr {$base + $offset}]\]" }]
    if {$cores ne $core} {
      fail "the $edge stretch of core $core holds pins of cores $cores"
    } elseif {$middle ne $valids} {
      fail "the middle of the stretch of core $core holds $middle, not the valid pins of monitors $base to [expr {$base + 7}] in order"
    } elseif {$front ne [list $base [expr {$base + 1}] [expr {$base + 2}] [expr {$base + 3}]]} {
      fail "the west half of the stretch of core $core holds monitors $front"
    } elseif {$back ne [list [expr {$base + 4}] [expr {$base + 5}] [expr {$base + 6}] [expr {$base + 7}]]} {
      fail "the east half of the stretch of core $core holds monitors $back"
    } else {
      pass [format "core %d: 112 pins from %.3f to %.3f um on the %s edge, valids in the middle" \
        $core [lindex $stretch 0 2] [lindex $stretch end 3] $edge]
    }
  }
}

# mclk at the middle of the west edge, within two M4 tracks
if {[dict exists $shapes mclk]} {
  lassign [lindex [dict get $shapes mclk] 0] layer x0 y0 x1 y1
  set centre [expr {($y0 + $y1) / 2}]
  if {[box_edge [lindex [dict get $shapes mclk] 0]] ne "west" || abs($centre - $height / 2) > 0.1} {
    fail [format "mclk enters at y = %.3f um, not at the middle of the west edge (%.3f um)" $centre [expr {$height / 2}]]
  } else {
    pass [format "mclk enters the west edge at y = %.3f um, the middle is %.3f um" $centre [expr {$height / 2}]]
  }
}

# liberty: ports and arcs
read_liberty $::env(VIEW_LIBERTY)
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  give_up "$::env(VIEW_LIBERTY) holds [llength $cells] cells named $design, not one"
}
set cell [lindex $cells 0]
set liberty_pins [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  dict set liberty_pins [get_property $pin name] [get_property $pin direction]
}
compare_ports Liberty $liberty_pins

set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  dict lappend arcs [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
}

# inputs need setup and hold at their clock, outputs a clock-to-output arc
set interfaces {
  mclk {mon_code mon_valid mon_edge} {thr_level}
  pmc_clk {pmc_req_ready pmc_volt_valid pmc_volt_code} {pmc_req_valid pmc_req_data pmc_volt_ready}
  ring_clk {ring_in_valid ring_in_data} {ring_out_valid ring_out_data}
}
foreach {clock inputs outputs} $interfaces {
  foreach {names needed} [list $inputs {setup hold} $outputs {{Reg Clk to Q}}] {
    foreach name $names {
      set bad {}
      set pins [dict keys $liberty_pins $name]
      lappend pins {*}[dict keys $liberty_pins "$name\\\[*\\\]"]
      if {[llength $pins] == 0} {
        fail "Liberty has no pin $name to time"
        continue
      }
      foreach pin $pins {
        set have [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
        foreach role $needed {
          if {[list $clock $role] ni $have} {
            lappend bad "$pin ($role)"
          }
        }
      }
      if {[llength $bad]} {
        fail "Liberty lacks [llength $bad] of the arcs from $clock to $name: [join [lrange $bad 0 3] {, }]"
      } else {
        set what [expr {[llength $pins] > 1 ? "all [llength $pins] bits of $name" : $name}]
        pass "Liberty times $what at $clock ([join $needed {, }])"
      }
    }
  }
}

if {$failures} {
  puts "check_views: $failures failures on [file tail $::env(VIEW_LEF)] and [file tail $::env(VIEW_LIBERTY)]"
  exit 1
}
puts "check_views: passed on [file tail $::env(VIEW_LEF)] and [file tail $::env(VIEW_LIBERTY)]"
