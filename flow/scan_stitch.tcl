# A first global placement gives the flops their places, and the chains are stitched along them. Each
# chain keeps to one clock domain, and the mclk flops are cut into equal chains along a serpentine
# through the die, so each chain covers one band of it.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_pin [$inst findITerm CLK]
    set iterm [expr {$clock_pin ne "NULL" ? $clock_pin : [lindex $inputs 0]}]
    if {$clock_pin eq "NULL" && [llength $inputs] != 1} {
      return ""
    }
  }
  return ""
}

set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops($clock) [list $band $key $inst]
}

proc is_first_stage {inst} {
  string match *meta_q* [$inst getName]
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![info exists flops($clock)]} {
    error "no scan flops in the $clock domain"
  }
  set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $flops($clock)]] {lindex $item 2}]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # a chain never ends on the first stage of a synchronizer
    set last [expr {[llength $members] - 1}]
    if {[is_first_stage [lindex $members $last]]} {
      for {set index $last} {$index >= 0 && [is_first_stage [lindex $members $index]]} {incr index -1} {}
      if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $moved]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $members {
      connect [$inst findITerm SI] $previous
      connect [$inst findITerm SE] $scan_enable
      set previous [output_net $inst]
    }

    # the RTL ties scan_out low, so the tie cell loses its load
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }

    puts $report "chain $chain $clock [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "scan chain $chain: $clock, [llength $members] flops"
    incr chain
  }
}
close $report
