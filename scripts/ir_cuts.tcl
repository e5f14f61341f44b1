# Cut arrays and cuts of each supply net at each via level over every SRAM: V4 to V7 inside its
# outline, and V8 on the M8 straps that cross it, between the nearest M9 straps of the net on either side.
set database $::env(CUTS_DB)
set table_path $::env(CUTS_TABLE)

proc fail_now {message} {
  puts "ir_cuts: FAIL $message"
  exit 1
}
if {![file readable $database]} {
  fail_now "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set levels {V4 V5 V6 V7 V8}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
    [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}]
}

set table [open $table_path w]
puts $table "sram\tnet\t[join [lmap level $levels {string cat $level _arrays \t $level _cuts}] \t]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set m9 {}
    set m8 {}
    set vias {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          set cuts 0
          set level ""
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getType] eq "CUT"} {
              incr cuts
              set level [[$via_box getTechLayer] getName]
            }
          }
          lappend vias [list $level $cuts $rect]
        } elseif {[[$shape getTechLayer] getName] eq "M9"} {
          lappend m9 $rect
        } elseif {[[$shape getTechLayer] getName] eq "M8"} {
          lappend m8 $rect
        }
      }
    }
    # the V8 window: from the nearest M9 strap west of the outline's centre to the nearest east of it
    set centre [expr {([lindex $outline 0] + [lindex $outline 2]) / 2}]
    set west -1e12
    set east 1e12
    foreach strap $m9 {
      set x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
      if {$x <= $centre} { set west [expr {max($west, [lindex $strap 0])}] }
      if {$x > $centre} { set east [expr {min($east, [lindex $strap 2])}] }
    }
    set crossing {}
    foreach strap $m8 {
      if {[lindex $strap 1] < [lindex $outline 3] && [lindex $strap 3] > [lindex $outline 1]} {
        lappend crossing [list $west [lindex $strap 1] $east [lindex $strap 3]]
      }
    }
    set row [list [string map {\\ {}} [$inst getName]] $name]
    foreach level $levels {
      set arrays 0
      set cuts 0
      foreach entry $vias {
        lassign $entry via_level via_cuts rect
        if {$via_level ne $level} continue
        set inside [expr {$level eq "V8" ? 0 : [overlaps $rect $outline]}]
        if {$level eq "V8"} {
          foreach window $crossing {
            if {[overlaps $rect $window]} { set inside 1 }
          }
        }
        if {$inside} {
          incr arrays
          incr cuts $via_cuts
        }
      }
      lappend row $arrays $cuts
    }
    puts $table [join $row \t]
  }
}
close $table
puts "ir_cuts: table $table_path"
