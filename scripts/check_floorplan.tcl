# Holds a floorplan or placed DEF and the flow settings to the floorplan and scan targets.
# env: CHECK_DEF, CHECK_STAGE (floorplan or placed), LEF_FILES, FLOW_CONFIG
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed routed}} {
  puts "check_floorplan: unknown stage $stage"
  exit 1
}
set failures 0
set waived 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# An item named in CHECK_WAIVED is still judged and printed, with the reason from CHECK_WAIVED_REASON,
# but does not fail the check.
proc fail_unless_waived {item message} {
  global failures waived
  if {[info exists ::env(CHECK_WAIVED)] && $item in $::env(CHECK_WAIVED)} {
    puts "FAIL $message (waived: $::env(CHECK_WAIVED_REASON))"
    incr waived
  } else {
    fail $message
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
  string map {\\ {}} $name
}

# flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {CORE_UTILIZATION_TARGET 0.54 CORE_ASPECT 2.0 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MACRO_KEEPOUT 2.0 HIST_CHANNEL 4.0} {
  if {![dict exists $settings $name] || [dict get $settings $name] != $expected} {
    fail "setting $name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $expected"
  } else {
    pass "setting $name = $expected"
  }
}
set keepout [dict get $settings MACRO_KEEPOUT]
set channel [dict get $settings HIST_CHANNEL]

# outline and utilization
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
set die [$block getDieArea]
set outline [format "die %.3f %.3f %.3f %.3f core %.3f %.3f %.3f %.3f" \
  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] $core_x0 $core_y0 $core_x1 $core_y1]
if {$outline ne "die 0.000 0.000 195.480 98.820 core 1.080 1.080 194.400 97.740"} {
  fail "outline moved: $outline"
} else {
  pass $outline
}
if {abs($aspect - 2.0) > 0.01} {
  fail [format "core is %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [expr {100.0 * [dict get $settings CORE_UTILIZATION_TARGET]}]
if {$stage eq "floorplan"} {
  set low [expr {$target - 1.0}]
  set high [expr {$target + 1.0}]
} else {
  set low [expr {$target - 1.0}]
  set high [expr {$target + 8.0}]
}
if {$utilization < $low || $utilization > $high} {
  fail_unless_waived utilization-$stage [format "utilization %.2f%% outside %.1f to %.1f%% at the %s stage" \
    $utilization $low $high $stage]
} else {
  pass [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
}

# macros
proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
# flush with an edge, allowing for the macro's pins being put on tracks
proc near {a b} {
  expr {abs($a - $b) < 0.1}
}
set counts [dict create fakeram_256x64 0 fakeram7_256x32 0 fakeregfile_32x46 0]
foreach inst $macros {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  lassign [box_of $inst] x0 y0 x1 y1
  dict incr counts $master
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  switch $master {
    fakeram_256x64 {
      set ok [expr {$orientation eq "R0" && [near $x1 $core_x1] && ([near $y0 $core_y0] || [near $y1 $core_y1])}]
      set want "R0, flush with the east edge in a corner"
    }
    fakeram7_256x32 {
      set ok [expr {$orientation eq "MY" && [near $x0 $core_x0] && [near $y1 $core_y1]}]
      set want "MY, in the north-west corner"
    }
    fakeregfile_32x46 {
      set ok [expr {$orientation eq "MY" && $x1 < $core_x0 + 0.25 * $core_width && $y1 < $core_y0 + 0.5 * $core_height}]
      set want "MY, in the south-west corner"
    }
    default {
      set ok 0
      set want "a known SRAM"
    }
  }
  if {$ok} {
    pass "$name $master $orientation at [format %.3f $x0] [format %.3f $y0]"
  } else {
    fail "$name $master is $orientation at [format %.3f $x0] [format %.3f $y0], wanted $want"
  }
}
foreach {master expected} {fakeram_256x64 2 fakeram7_256x32 1 fakeregfile_32x46 8} {
  if {[dict get $counts $master] != $expected} {
    fail "[dict get $counts $master] instances of $master, expected $expected"
  }
}

# histogram banks: flush with the west and south edges, a pin channel east of each
set banks [lsearch -all -inline -regexp [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : ""}}] {.}]
foreach inst $banks {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$ox0 < $x1 + $channel - 0.001 && $ox1 > $x1 && $oy0 < $y1 && $oy1 > $y0} {
      fail "[plain [$other getName]] lies in the pin channel east of [plain [$inst getName]]"
    }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      fail "[plain [$other getName]] overlaps [plain [$inst getName]]"
    }
  }
}
set west [lmap inst $banks {lindex [box_of $inst] 0}]
set south [lmap inst $banks {lindex [box_of $inst] 1}]
if {[llength $banks] && (![near [tcl::mathfunc::min {*}$west] $core_x0] || ![near [tcl::mathfunc::min {*}$south] $core_y0])} {
  fail "histogram banks are not flush with the west and south core edges"
}

# keep-outs
set halos {}
foreach macro $macros {
  lassign [box_of $macro] mx0 my0 mx1 my1
  lappend halos [list [expr {$mx0 - $keepout + 0.001}] [expr {$my0 - $keepout + 0.001}] \
    [expr {$mx1 + $keepout - 0.001}] [expr {$my1 + $keepout - 0.001}] [plain [$macro getName]]]
}
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1 macro_name
    if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
      incr intruders
      if {$intruders <= 5} {
        fail "[plain [$inst getName]] lies within $keepout um of $macro_name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $keepout um of a macro"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells within the keep-outs"
}

# pins
set die [$block getDieArea]
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return none
  }
  set box [$bpin getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  set side [pin_side $bterm]
  if {[regexp {^mon_(?:code|valid|edge)\[(\d+)\]$} $name -> bit]} {
    set monitor [expr {[string match mon_code* $name] ? $bit / 12 : $bit}]
    set core_index [expr {$monitor / 8}]
    set expected [expr {$core_index < 4 ? "north" : "south"}]
    lappend stretch($core_index) [list [lindex [pin_centre $bterm] 0] $name]
  } elseif {[regexp {^(thr_level|pmc_)} $name]} {
    set expected east
  } elseif {$name in {VDD VSS}} {
    continue
  } else {
    set expected west
  }
  if {$side ne $expected} {
    incr wrong_side
    fail "$name is on the $side edge, not $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "signal pin $name on $layer"
      }
    }
  }
}
if {$wrong_side == 0} {
  pass "every signal pin on its edge"
}
set previous_end -1
for {set core_index 0} {$core_index < 8} {incr core_index} {
  if {![info exists stretch($core_index)] || [llength $stretch($core_index)] != 112} {
    fail "core $core_index has [expr {[info exists stretch($core_index)] ? [llength $stretch($core_index)] : 0}] monitor pins, not 112"
    continue
  }
  set ordered [lsort -real -index 0 $stretch($core_index)]
  set start [lindex $ordered 0 0]
  set end [lindex $ordered end 0]
  set names [lmap item $ordered {lindex $item 1}]
  set valids [lsearch -all -regexp $names {^mon_valid}]
  if {$valids ne [list 52 53 54 55 56 57 58 59]} {
    fail "the valid pins of core $core_index are not in the middle of its stretch"
  }
  if {$core_index == 4} {
    set previous_end -1
  }
  if {$start <= $previous_end} {
    fail "the pin stretch of core $core_index overlaps or precedes the one west of it"
  }
  set previous_end $end
  set valid_x($core_index) [list [lindex $ordered 52 0] [lindex $ordered 59 0]]
  pass [format "core %d pins from %.2f to %.2f um, valids at the middle" $core_index $start $end]
}
lassign [pin_centre [$block findBTerm mclk]] mclk_x mclk_y
if {abs($mclk_y - ($core_y0 + $core_y1) / 2) > 0.1 * $core_height} {
  fail "mclk enters at y = $mclk_y, not mid-west"
}

# supply pins and layers
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "no special net $net_name"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    fail "$net_name pins on [lsort -unique $pin_layers], not M9 alone"
  } else {
    pass "$net_name pins on M9"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 2.0 * $units} {
        set layers([[$wire getTechLayer] getName]) 1
      }
    }
  }
}
set strap_layers [lsort [array names layers]]
if {$strap_layers ne {M1 M2 M5 M6 M7 M8 M9}} {
  fail "supply straps on $strap_layers, not M1 M2 M5 M6 M7 M8 M9"
} else {
  pass "supply straps on $strap_layers"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
  }
}

# Every M4 supply stripe of every macro needs a cut to the M5 straps above it. The grid generator drops
# cuts that break a spacing rule, and a stripe without one reaches the grid only through the macro.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set cuts {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend cuts [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set stripes 0
  set unjoined 0
  foreach macro $macros {
    set transform [$macro getTransform]
    set mterm [[$macro getMaster] findMTerm $net_name]
    if {$mterm eq "NULL"} {
      fail "[plain [$macro getName]] has no $net_name pin"
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        incr stripes
        set stripe [odb::Rect]
        $stripe init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $stripe
        set joined 0
        foreach cut $cuts {
          lassign $cut cx0 cy0 cx1 cy1
          if {$cx0 < [$stripe xMax] && $cx1 > [$stripe xMin] && $cy0 < [$stripe yMax] && $cy1 > [$stripe yMin]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          incr unjoined
          fail [format "%s %s stripe at y = %.3f um has no cut to M5" [plain [$macro getName]] $net_name [microns [$stripe yMin]]]
        }
      }
    }
  }
  if {$stripes == 0} {
    fail "no M4 $net_name stripes found on the macros"
  } elseif {$unjoined == 0} {
    pass "all $stripes M4 $net_name stripes of the macros joined to M5"
  }
}

if {$stage in {placed routed}} {
  # clock gates
  set centre_x [expr {($core_x0 + $core_x1) / 2}]
  set centre_y [expr {($core_y0 + $core_y1) / 2}]
  set regional 0
  set capture 0
  foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain [$inst getName]]
    lassign [box_of $inst] x0 y0 x1 y1
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    if {[regexp {u_hub.*u_gate_} $name]} {
      incr regional
      if {!$fixed} {
        fail "regional gate $name is not fixed"
      }
      if {abs(($x0 + $x1) / 2 - $centre_x) > 5.0 || abs(($y0 + $y1) / 2 - $centre_y) > 5.0} {
        fail "regional gate $name is not at the hub"
      }
    } elseif {[regexp {g_core\[(\d)\].*u_capture_gate} $name -> core_index]} {
      incr capture
      if {!$fixed} {
        fail "capture gate $name is not fixed"
      }
      lassign $valid_x($core_index) valid_start valid_end
      set edge_distance [expr {$core_index < 4 ? $core_y1 - $y1 : $y0 - $core_y0}]
      if {$x1 < $valid_start - 2.0 || $x0 > $valid_end + 2.0 || $edge_distance > 5.0} {
        fail "capture gate $name is not beside the valid pins of core $core_index"
      }
    }
  }
  if {$regional == 6 && $capture == 8} {
    pass "6 regional gates at the hub, 8 capture gates beside their valid pins"
  } else {
    fail "found $regional regional and $capture capture gates"
  }

  # scan chains
  proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[loads_through_buffers [$output getNet]]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }
  proc output_ports {net} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend ports {*}[output_ports [$output getNet]]
          }
        }
      }
    }
    return $ports
  }
  proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set iterm [$driver findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm A]
      }
      if {$iterm eq "NULL"} {
        return ""
      }
    }
    return ""
  }

  set scan_flops 0
  set clock_gates 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      set unchained($inst) 1
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      incr clock_gates
    }
  }
  set chain_lengths {}
  for {set chain 0} {$chain < 18} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set members {}
    set domains {}
    set ended 0
    while {1} {
      set loads [lsearch -all -inline -regexp [lmap iterm [loads_through_buffers $net] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : ""}}] {.}]
      if {[llength $loads] == 0} {
        set ended [expr {"scan_out\[$chain\]" in [output_ports $net]}]
        break
      }
      if {[llength $loads] > 1} {
        fail "chain $chain forks into [llength $loads] scan inputs"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![info exists unchained($inst)]} {
        fail "chain $chain passes [plain [$inst getName]] twice or a second chain holds it"
        break
      }
      unset unchained($inst)
      lappend members $inst
      lappend domains [clock_port $inst]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set domains [lsort -unique $domains]
    set expected [expr {$chain < 16 ? "mclk" : ($chain == 16 ? "pmc_clk" : "ring_clk")}]
    if {!$ended} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    } elseif {$domains ne $expected} {
      fail "chain $chain holds flops of $domains, not $expected alone"
    } elseif {[string match *meta_q* [plain [[lindex $members end] getName]]]} {
      fail "chain $chain ends on the synchronizer stage [plain [[lindex $members end] getName]]"
    } else {
      pass "chain $chain: [llength $members] flops of $expected"
    }
    if {$chain < 16} {
      lappend chain_lengths [llength $members]
    }
  }
  if {[array size unchained]} {
    fail "[array size unchained] of $scan_flops scan flops are on no chain, such as [plain [[lindex [array names unchained] 0] getName]]"
  } else {
    pass "all $scan_flops scan flops are on chains"
  }
  if {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
    fail "mclk chains range from [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops"
  }
  foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match DFFASR* [[$inst getMaster] getName]]} {
      fail "[plain [$inst getName]] is a plain flop with a scan twin"
    }
  }

  # scan enable tree
  set enable [[$block findBTerm scan_en] getNet]
  set se_pins 0
  foreach iterm [loads_through_buffers $enable] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr se_pins
    }
  }
  set widest 0
  set pending [list $enable]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set expected_se [expr {$scan_flops + $clock_gates}]
  if {$se_pins != $expected_se} {
    fail "scan_en reaches $se_pins SE pins, expected $expected_se (every scan flop and clock gate)"
  } elseif {$widest > 64} {
    fail "scan_en has a net with $widest loads, no buffer tree"
  } else {
    pass "scan_en reaches $se_pins SE pins through a tree of at most $widest loads a net"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures on $::env(CHECK_DEF)"
  exit 1
}
if {$waived} {
  puts "check_floorplan: passed on $::env(CHECK_DEF), with $waived waived item"
} else {
  puts "check_floorplan: passed on $::env(CHECK_DEF)"
}
