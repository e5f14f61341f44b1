# Static drop of one supply net, with the block fed over its M9 pins, at the power of a sign-off run.
# The database is IR_DB, or IR_DEF read with IR_LEFS; the sheet and cut resistances are the database's,
# or those that an earlier run wrote to IR_OHMS_FILE (a DEF carries none).
# IR_CAUSE=1 also splits the drop at each SRAM feed point and at the worst standard cell by layer:
# the drop is proportional to every resistance together, so the sum of R * dV/dR over the layers is the
# whole drop, and each term is that layer's share (dV/dR by a 2% step of the layer's resistance).
set net_name $::env(IR_NET)
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : $::env(IR_DEF)}]
set power_table $::env(IR_POWER)
set out_dir $::env(IR_DIR)
set cause [expr {[info exists ::env(IR_CAUSE)] && $::env(IR_CAUSE) eq "1"}]
set volts 0.7
set source_args {}
if {[info exists ::env(IR_SOURCE_TYPE)]} {
  set source_args [list -source_type $::env(IR_SOURCE_TYPE)]
}

proc fail_now {message} {
  puts "ir_drop $::net_name: FAIL $message"
  exit 1
}

file mkdir $out_dir
foreach path [list $database $power_table] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}
if {[info exists ::env(IR_DB)]} {
  read_db $database
} else {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail_now "no net $net_name"
}

# Sheet and cut resistances of the database, with the layers above M7 at M7's and V8's, as sign-off reads them.
set layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}
set ohms [dict create]
if {[info exists ::env(IR_OHMS_FILE)]} {
  set stream [open $::env(IR_OHMS_FILE)]
  set ohms [read $stream]
  close $stream
  if {[dict size $ohms] != [llength $layers]} {
    fail_now "$::env(IR_OHMS_FILE) holds [dict size $ohms] of [llength $layers] layers"
  }
} else {
  foreach name $layers {
    dict set ohms $name [[$tech findLayer $name] getResistance]
  }
  dict set ohms M8 [dict get $ohms M7]
  dict set ohms M9 [dict get $ohms M7]
  dict set ohms V9 [dict get $ohms V8]
  dict set ohms Pad [dict get $ohms M7]
  set stream [open $out_dir/ohms.txt w]
  puts $stream $ohms
  close $stream
}
dict for {name value} $ohms {
  if {!($value > 0)} {
    fail_now "no resistance for $name"
  }
}
proc set_ohms {scale_layers scale} {
  foreach name $::layers {
    set value [dict get $::ohms $name]
    if {$name in $scale_layers} {
      set value [expr {$value * $scale}]
    }
    [$::tech findLayer $name] setResistance $value
  }
}

# power of each instance from the sign-off run, plus the configured macro power
set macro_mw [dict create]
foreach {master mw} $::env(IR_MACRO_MW) {
  dict set macro_mw $master $mw
}
set watts [dict create]
set stream [open $power_table]
gets $stream header
if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
  fail_now "unexpected header in $power_table: $header"
}
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail_now "unparsed line in $power_table: $line"
  }
  set value [lindex $fields 5]
  if {[dict exists $macro_mw [lindex $fields 1]]} {
    set value [expr {$value + 1e-3 * [dict get $macro_mw [lindex $fields 1]]}]
  }
  dict set watts [lindex $fields 0] $value
}
close $stream
set missing 0
set sram_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
  } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr missing
  }
  if {[[$inst getMaster] isBlock]} {
    lappend sram_names $name
  }
}
if {$missing > 0} {
  fail_now "$missing placed instances have no power in $power_table"
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# one analysis: the drop at each SRAM feed point and the worst over the standard cells, in mV
proc analyze {tag} {
  set file $::out_dir/$::net_name.$tag.voltage.csv
  analyze_power_grid -net $::net_name -voltage_file $file {*}$::source_args
  set stream [open $file]
  gets $stream header
  set drops [dict create]
  set cell_worst 0.0
  set cell_name ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      fail_now "unparsed line in $file: $line"
    }
    set inst [string map {\\ {}} $inst]
    set drop [expr {1e3 * ($::net_name eq "VSS" ? $voltage : $::volts - $voltage)}]
    if {$inst in $::sram_names} {
      dict set drops $inst $drop
    } elseif {$drop > $cell_worst} {
      set cell_worst $drop
      set cell_name $inst
    }
  }
  close $stream
  if {[dict size $drops] != [llength $::sram_names]} {
    fail_now "$file holds [dict size $drops] of [llength $::sram_names] SRAM feed points"
  }
  dict set drops cells $cell_worst
  return [list $drops $cell_name]
}

set_ohms {} 1.0
lassign [analyze base] base cell_name
set table [open $out_dir/$net_name.drop.tsv w]
puts $table "point\tdrop_mv\tdrop_pct"
set worst 0.0
dict for {point drop} $base {
  puts $table [format "%s\t%.2f\t%.3f" $point $drop [expr {$drop / $volts / 10.0}]]
  if {$drop > $worst} { set worst $drop }
}
close $table
set sram_worst 0.0
foreach name $sram_names {
  set sram_worst [expr {max($sram_worst, [dict get $base $name])}]
}
puts [format "ir_drop %s: worst %.2f mV (%.3f%%), SRAM feed points %.2f mV (%.3f%%), standard cells %.2f mV (%.3f%%) at %s" \
  $net_name $worst [expr {$worst / $volts / 10.0}] $sram_worst [expr {$sram_worst / $volts / 10.0}] \
  [dict get $base cells] [expr {[dict get $base cells] / $volts / 10.0}] $cell_name]

if {$cause} {
  set step 1.02
  set groups [list {M1 V1 M2 V2 M3 V3} M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9]
  set shares [dict create]
  foreach group $groups {
    set_ohms $group $step
    lassign [analyze [join $group _]] scaled
    dict for {point drop} $base {
      dict set shares $point $group [expr {([dict get $scaled $point] - $drop) / ($step - 1.0)}]
    }
  }
  set_ohms {} 1.0
  set table [open $out_dir/$net_name.cause.tsv w]
  puts $table "point\tdrop_mv\t[join [lmap group $groups {join $group +}] \t]\tsum_mv"
  dict for {point drop} $base {
    set row [list $point [format %.2f $drop]]
    set sum 0.0
    foreach group $groups {
      set share [dict get $shares $point $group]
      lappend row [format %.2f $share]
      set sum [expr {$sum + $share}]
    }
    lappend row [format %.2f $sum]
    puts $table [join $row \t]
  }
  close $table
  puts "ir_drop $net_name: cause table $out_dir/$net_name.cause.tsv"
}
