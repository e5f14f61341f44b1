set corner $::env(CENSUS_CORNER)
set mode $::env(CENSUS_MODE)
set platform $::env(PLATFORM_DIR)
set database $::env(CENSUS_DB)
set spef $::env(CENSUS_SPEF)
set margin $::env(CENSUS_MARGIN)
set report_path $::env(CENSUS_REPORT)

proc fail_now {message} {
  puts "hold_census $::mode: FAIL $message"
  exit 1
}

if {$spef eq ""} {
  fail_now "no SPEF given: the census times the extracted layout only"
}
foreach path [list $database $::env(MODE_SDC) $spef {*}$::env(CENSUS_STAGES)] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}

# libraries of the corner
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_views {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32}
foreach macro $macro_views {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail_now "cannot read $library"
  }
  read_liberty $library
}

read_db $database
set block [ord::get_db_block]

# hold buffers of the layout
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
set holds {}
set not_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    if {[is_buffer $inst]} {
      lappend holds $inst
    } else {
      lappend not_buffers [$inst getName]
    }
  }
}
if {[llength $not_buffers]} {
  fail_now "instances named hold* that are no buffers: [lrange $not_buffers 0 9]"
}
if {![llength $holds]} {
  fail_now "no hold buffers (instances hold*) in $database, nothing to classify"
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  fail_now "cannot read $spef: $message"
}

# A SPEF without its net sections reads without an error and leaves every driver unannotated.
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
}
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail_now "no parasitic annotation count in: $text"
}
if {$unannotated > 0.01 * $signal_nets} {
  fail_now "$unannotated drivers have no parasitics from $spef, more than 1% of $signal_nets signal nets"
}

# stage lists
set stages {}
foreach list_path $::env(CENSUS_STAGES) {
  set list_file [open $list_path]
  set lines [split [string trimright [read $list_file] \n] \n]
  close $list_file
  if {![regexp {^stage (\S+) instances (\d+)$} [lindex $lines 0] -> stage instances]} {
    fail_now "$list_path has no stage line"
  }
  if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
    fail_now "$list_path is cut off"
  }
  set names {}
  foreach line [lrange $lines 1 end-1] {
    dict set names [lindex $line 0] [lindex $line 1]
  }
  lappend stages $stage
  set stage_names($stage) $names
  set stage_instances($stage) $instances
}
if {![llength $stages]} {
  fail_now "no stage lists given"
}

# stage that inserted each buffer
set step_names {
  3_place {placement} 4_1_cts {repair after the clock tree} 4_cts {shift-mode hold repair}
  5_1_grt {repair at global route} 5_route {detailed route} 5_4_eco {routed repair (ECO)} 6_final {finish}
}
set step_modes {3_place - 4_1_cts func 4_cts shift 5_1_grt func 5_route - 5_4_eco func 6_final -}
set gaps {}
foreach inst $holds {
  set name [$inst getName]
  set first ""
  foreach stage $stages {
    if {[dict exists $stage_names($stage) $name]} {
      if {$first eq ""} {
        set first $stage
      }
    } elseif {$first ne ""} {
      lappend gaps "$name (in $first, not in $stage)"
    }
  }
  if {$first eq ""} {
    set first "after [lindex $stages end]"
  }
  set inserted($name) $first
}
set stage_rows {}
set previous {}
foreach stage $stages {
  set added 0
  set kept 0
  set removed 0
  dict for {name master} $stage_names($stage) {
    if {![dict exists $previous $name]} {
      incr added
      if {[info exists inserted($name)] && $inserted($name) eq $stage} {
        incr kept
      }
    }
  }
  dict for {name master} $previous {
    if {![dict exists $stage_names($stage) $name]} {
      incr removed
    }
  }
  set step [expr {[dict exists $step_names $stage] ? [dict get $step_names $stage] : "-"}]
  set step_mode [expr {[dict exists $step_modes $stage] ? [dict get $step_modes $stage] : "-"}]
  lappend stage_rows [list $stage $step $step_mode $stage_instances($stage) [dict size $stage_names($stage)] \
    $added $removed $kept]
  set previous $stage_names($stage)
}
set late 0
foreach inst $holds {
  if {[string match after* $inserted([$inst getName])]} {
    incr late
  }
}

# reset synchronizers: the flops of every reset_sync, and the sync_2ff copies of the delayed mclk reset
set reset_pattern {^u_hub\.u_\w+_(reset_\w+\.u_sync|held_\w+)\.}
set reset_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $reset_pattern [$inst getName]]} {
    incr reset_flops
  }
}
if {$reset_flops == 0} {
  fail_now "no reset synchronizer flop matches $reset_pattern"
}

# endpoints with a hold-timed path from an input port in this mode, by port group
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups {reset *_rst_n monitor mon_* pmc pmc_* ring ring_* scan scan_*}
set grouped {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set found ""
  foreach {group pattern} $port_groups {
    if {[string match $pattern $name]} {
      set found $group
      break
    }
  }
  if {$found eq ""} {
    fail_now "input port $name belongs to no port group"
  }
  dict lappend grouped $found $port
}
set port_fed {}
dict for {group ports} $grouped {
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $port_fed $endpoint] || $group ni [dict get $port_fed $endpoint]} {
      dict lappend port_fed $endpoint $group
    }
  }
}

# forward trace from each hold buffer to the timing endpoints it feeds
proc endpoint_of {object {macro 0}} {
  set pin [sta::db_to_sta_pin $object]
  set name [get_full_name $pin]
  set ::endpoint_pin($name) $pin
  set ::endpoint_macro($name) $macro
  return $name
}

proc reach {net} {
  set key [$net getName]
  if {[info exists ::reached($key)]} {
    return $::reached($key)
  }
  set ::reached($key) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      dict set found [endpoint_of $iterm [$master isBlock]] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach endpoint [reach [$output getNet]] {
          dict set found $endpoint 1
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found [endpoint_of $bterm] 1
    }
  }
  set ::reached($key) [dict keys $found]
}

set through_logic 0
set buffer_ends {}
foreach inst $holds {
  set ends {}
  set logic 0
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set ends [endpoint_of $iterm [$master isBlock]] 1
      } elseif {[is_buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        set logic 1
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach endpoint [reach [$output getNet]] {
              dict set ends $endpoint 1
            }
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [endpoint_of $bterm] 1
      }
    }
  }
  incr through_logic $logic
  dict set buffer_ends [$inst getName] [dict keys $ends]
}

# endpoint classes, the first that fits
proc endpoint_class {endpoint} {
  set pin $::endpoint_pin($endpoint)
  if {[get_property $pin is_port]} {
    return [expr {[dict exists $::port_fed $endpoint] ? "input" : "output"}]
  }
  if {$::endpoint_macro($endpoint)} {
    return sram
  }
  set inst [get_property $pin instance]
  if {[get_property $pin name] eq "SI"} {
    return scan
  }
  if {[regexp $::reset_pattern [get_full_name $inst]]} {
    return reset
  }
  if {[dict exists $::port_fed $endpoint]} {
    return input
  }
  return register
}

set endpoint_buffers {}
set buffer_classes {}
dict for {name ends} $buffer_ends {
  set classes {}
  foreach endpoint $ends {
    dict lappend endpoint_buffers $endpoint $name
    set class [endpoint_class $endpoint]
    if {$class ni $classes} {
      lappend classes $class
    }
  }
  if {![llength $classes]} {
    set classes none
  }
  dict set buffer_classes $name $classes
}
set class_endpoints {}
dict for {endpoint names} $endpoint_buffers {
  dict lappend class_endpoints [endpoint_class $endpoint] $endpoint
}

# timing of each endpoint at this corner, on the worst hold path
proc clock_leaf {pin} {
  set object [sta::sta_to_db_pin $pin]
  foreach iterm [[$object getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  return -
}

proc clock_pin {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc ui {seconds} {
  sta::time_sta_ui $seconds
}

# The worst hold path of an endpoint can pass none of its hold buffers, when they sit on another path
# into it. The figures are then taken from the worst path through them, which is the one they mend.
proc path_figures {path_end} {
  set on_path 0
  set buffer_delay 0.0
  set input_arrival ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^hold\d+/(\w+)$} $name -> pin]} {
      if {$pin eq "Y" && $input_arrival ne ""} {
        incr on_path
        set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - $input_arrival}]
      }
      set input_arrival [expr {$pin eq "Y" ? "" : [get_property $point arrival]}]
    }
  }
  list [get_property $path_end slack] $on_path $buffer_delay
}

set timing {}
set untimed {}
foreach endpoint [dict keys $endpoint_buffers] {
  set pin $::endpoint_pin($endpoint)
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    lappend untimed $endpoint
    continue
  }
  set worst [get_property $path_end slack]
  lassign [path_figures $path_end] slack on_path buffer_delay
  set via worst
  if {$on_path == 0} {
    set outputs [lmap name [dict get $endpoint_buffers $endpoint] {get_pins $name/Y}]
    set through [lindex [find_timing_paths -through $outputs -to $pin -path_delay min -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$through ne "" && ![$through is_unconstrained]} {
      set path_end $through
      lassign [path_figures $path_end] slack on_path buffer_delay
      set via buffered
    }
  }
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]
  set launch_pin ""
  set launch_leaf -
  set launch ""
  if {[get_property $start is_port]} {
    set launch_leaf "port $start_name"
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
  } else {
    set launch_pin [clock_pin [get_property $start instance]]
    if {$launch_pin ne ""} {
      set launch_leaf [clock_leaf $launch_pin]
      set launch [get_property $launch_pin arrival_min_rise]
    }
    set start_name [get_full_name [get_property $start instance]]
  }
  set capture_path [$path_end target_clk_path]
  set capture_pin ""
  set capture_leaf -
  set capture ""
  if {$capture_path ne "NULL"} {
    set capture_pin [$capture_path pin]
    set capture_leaf [clock_leaf $capture_pin]
    set capture [ui [$path_end target_clk_arrival]]
  }
  set clock_pins($endpoint) [list $launch_pin $capture_pin]
  set skew [expr {$capture eq "" || $launch eq "" ? "" : $capture - $launch}]
  dict set timing $endpoint [dict create worst $worst via $via slack $slack on_path $on_path \
    buffer_delay $buffer_delay without [expr {min($worst, $slack - $buffer_delay)}] start $start_name \
    launch_leaf $launch_leaf capture_leaf $capture_leaf launch $launch capture $capture skew $skew \
    crpr [expr {abs([ui [$path_end check_crpr]])}] hold [ui [$path_end margin]] underated "" tree ""]
}

# samples: five endpoints a class, by the slack that they would have without their hold buffers
set class_names {
  scan {scan input (SI)} sram {SRAM input pin} reset {reset synchronizer} input {fed by an input port}
  register {register to register} output {register to output port} none {no endpoint}
}
set samples {}
set paths_file [open $::env(CENSUS_PATHS) w]
foreach {class label} $class_names {
  if {![dict exists $class_endpoints $class]} {
    continue
  }
  set ranked {}
  foreach endpoint [dict get $class_endpoints $class] {
    if {[dict exists $timing $endpoint]} {
      lappend ranked [list $endpoint [dict get $timing $endpoint without]]
    }
  }
  set ranked [lsort -real -index 1 [lsort -index 0 $ranked]]
  set picked {}
  foreach quantile {0 0.25 0.5 0.75 1} {
    set index [expr {round($quantile * ([llength $ranked] - 1))}]
    if {[llength $ranked] && $index ni $picked} {
      lappend picked $index
      set endpoint [lindex $ranked $index 0]
      dict lappend samples $class $endpoint
      puts $paths_file "### $label: $endpoint"
      set through {}
      if {[dict get $timing $endpoint via] eq "buffered"} {
        set through [list -through [lmap name [dict get $endpoint_buffers $endpoint] {get_pins $name/Y}]]
      }
      with_output_to_variable text {report_checks -path_delay min {*}$through -to $::endpoint_pin($endpoint) \
        -format full_clock_expanded -digits 2}
      puts $paths_file $text
    }
  }
}
close $paths_file

# Clock arrivals without the derates: early launch against late capture, and both late, which is the
# skew that the tree itself leaves.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
foreach endpoint [dict keys $timing] {
  lassign $clock_pins($endpoint) launch_pin capture_pin
  if {$launch_pin ne "" && $capture_pin ne ""} {
    set capture [get_property $capture_pin arrival_max_rise]
    dict set timing $endpoint underated [expr {$capture - [get_property $launch_pin arrival_min_rise]}]
    dict set timing $endpoint tree [expr {$capture - [get_property $launch_pin arrival_max_rise]}]
  }
}

# SRAM pins and the hold checks of their views
set sram_inputs {}
set sram_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::db_to_sta_pin $iterm]
      if {![get_property $pin is_register_clock]} {
        dict incr sram_inputs [$master getName]
      }
    }
  }
  dict incr sram_macros [$master getName]
}
set view_rows {}
foreach view $macro_views {
  set library [open $platform/lib/NLDM/$view.lib]
  set scale 1000.0
  set pin ""
  set check ""
  set hold_pins {}
  set values {}
  foreach line [split [read $library] \n] {
    if {[regexp {time_unit\s*:\s*"1(\w+)"} $line -> unit]} {
      set scale [dict get {ns 1000.0 ps 1.0} $unit]
    }
    if {[regexp {^\s*(pin|bus)\s*\(\s*(\w+)\s*\)} $line -> - pin]} {
      set check ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> check]} {
      if {$check eq "hold_rising"} {
        dict set hold_pins $pin 1
      }
    } elseif {[string match *internal_power* $line]} {
      set check ""
    } elseif {$check eq "hold_rising" && ![string match *index_* $line] && [regexp {"([-0-9.eE, ]+)"} $line -> numbers]} {
      lappend values {*}[lmap value [split $numbers ,] {expr {[string trim $value] * $scale}}]
    }
  }
  close $library
  if {![llength $values]} {
    fail_now "no hold check found in $view.lib"
  }
  lappend view_rows [list $view [expr {[dict exists $sram_macros $view] ? [dict get $sram_macros $view] : 0}] \
    [expr {[dict exists $sram_inputs $view] ? [dict get $sram_inputs $view] : 0}] [join [dict keys $hold_pins] " "] \
    [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

proc median {values} {
  if {![llength $values]} {
    return -
  }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [format %.1f [lindex $sorted $middle]]
  }
  format %.1f [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%-*s " $width $value]
  }
  string trimright $line
}

# report
set report [open $report_path w]
set total [llength $holds]
puts $report "Hold buffers of [file tail $database], $mode mode at $corner, parasitics [file tail $spef]"
puts $report "$total hold buffers (instances hold*), $through_logic of them drive logic before an endpoint.\n"

puts $report "By stage (first stage database that holds the name)"
set widths {10 30 6 10 8 8 8 10}
puts $report [row $widths {stage step mode instances hold added removed in_final}]
foreach stage_row $stage_rows {
  puts $report [row $widths $stage_row]
}
if {$late} {
  puts $report "$late hold buffers are in no stage list, so they came after [lindex $stages end]."
}
if {[llength $gaps]} {
  puts $report "[llength $gaps] names leave a stage and come back (a reused name): [lrange $gaps 0 9]"
}
set by_stage {}
foreach inst $holds {
  dict incr by_stage $inserted([$inst getName])
}
puts $report "\nHold buffers of the layout by inserting stage"
foreach {stage count} $by_stage {
  puts $report [row {30 8} [list $stage $count]]
}

puts $report "\nBy endpoint class. An endpoint falls in the first class that fits, in the order below. A buffer"
puts $report "counts under every class that its endpoints fall in, so the column 'buffers' adds up to more than"
puts $report "$total. 'only' counts the buffers all of whose endpoints are in the class."
set widths {28 9 8 7 6 5 6 8 6 6 7 8 10 8}
puts $report [row $widths {class endpoints buffers only timed one skew {no der.} tree crpr slack without without<0 <margin}]
puts $report [row $widths {{} {} {} {} {} leaf med med med med med med {} {}}]
foreach {class label} $class_names {
  set endpoints [expr {[dict exists $class_endpoints $class] ? [dict get $class_endpoints $class] : {}}]
  set counted 0
  set only 0
  dict for {name classes} $buffer_classes {
    if {$class in $classes} {
      incr counted
      if {[llength $classes] == 1} {
        incr only
      }
    }
  }
  set skews {}
  set underated {}
  set trees {}
  set credits {}
  set slacks {}
  set withouts {}
  set negative 0
  set narrow 0
  set one_leaf 0
  foreach endpoint $endpoints {
    if {![dict exists $timing $endpoint]} {
      continue
    }
    set figures [dict get $timing $endpoint]
    if {[dict get $figures skew] ne ""} {
      lappend skews [dict get $figures skew]
    }
    if {[dict get $figures underated] ne ""} {
      lappend underated [dict get $figures underated]
      lappend trees [dict get $figures tree]
    }
    lappend credits [dict get $figures crpr]
    lappend slacks [dict get $figures slack]
    if {[dict get $figures launch_leaf] eq [dict get $figures capture_leaf]} {
      incr one_leaf
    }
    set without [dict get $figures without]
    lappend withouts $without
    if {$without < 0} {
      incr negative
    } elseif {$without < $margin} {
      incr narrow
    }
  }
  puts $report [row $widths [list $label [llength $endpoints] $counted $only [llength $slacks] $one_leaf \
    [median $skews] [median $underated] [median $trees] [median $credits] [median $slacks] [median $withouts] \
    $negative $narrow]]
}
set shared {}
dict for {name classes} $buffer_classes {
  if {[llength $classes] > 1} {
    dict incr shared [join [lsort $classes] +]
  }
}
if {[dict size $shared]} {
  puts $report "Buffers feeding several classes: [join [lmap {key count} $shared {string cat "$key $count"}] {, }]"
} else {
  puts $report "No buffer feeds endpoints of two classes."
}
puts $report "\nBuffers by inserting stage and class (counted under each class they feed)"
set used_classes [lmap {class label} $class_names {
  expr {[dict exists $class_endpoints $class] ? $class : [continue]}
}]
set widths [concat 30 [lmap class $used_classes {expr 9}]]
puts $report [row $widths [concat stage $used_classes]]
foreach {stage count} $by_stage {
  set values [list "$stage ($count)"]
  foreach class $used_classes {
    set counted 0
    dict for {name classes} $buffer_classes {
      if {$inserted($name) eq $stage && $class in $classes} {
        incr counted
      }
    }
    lappend values $counted
  }
  puts $report [row $widths $values]
}

puts $report "
Times are in ps at $corner, on the worst hold path through the hold buffers of the endpoint (the worst
path into it where none passes them). 'one leaf' counts paths launched and captured under the same
clock leaf (buffer or gate). Skew is the capture clock arrival (late) less the launch clock arrival
(early) under the derates of the mode, 'no der.' the same without derates, 'tree' the late capture
less the late launch without derates, and 'crpr' the reconvergence credit. 'without' is the slack
less the cell delay of the hold buffers on that path, or the worst slack into the endpoint where that
is less: an estimate of the slack without the buffers. '<margin' counts endpoints whose estimate lies
between 0 and the repair margin of $margin ps."
if {[llength $untimed]} {
  puts $report "[llength $untimed] endpoints have no hold check in this mode: [lrange $untimed 0 9]"
}
set reset_d 0
set reset_si 0
dict for {endpoint names} $endpoint_buffers {
  set pin $::endpoint_pin($endpoint)
  if {![get_property $pin is_port] && [regexp $reset_pattern [get_full_name [get_property $pin instance]]]} {
    if {[get_property $pin name] eq "SI"} {
      incr reset_si
    } else {
      incr reset_d
    }
  }
}
puts $report "The design has $reset_flops reset synchronizer flops. Hold buffers reach $reset_d of their data\
 pins and $reset_si of their scan inputs."

puts $report "\nInput-port endpoints by port group (an endpoint reached from two groups counts under both)"
set group_counts {}
foreach endpoint [expr {[dict exists $class_endpoints input] ? [dict get $class_endpoints input] : {}}] {
  foreach group [dict get $port_fed $endpoint] {
    dict incr group_counts $group
  }
}
dict for {group count} $group_counts {
  puts $report [row {10 8} [list $group $count]]
}

puts $report "\nHold buffers per endpoint (every hold buffer whose trace reaches it)"
set bins {1 2 3 4 5 6 8 12}
set widths {28 6 6 6 6 6 6 6 6 6}
puts $report [row $widths {class 1 2 3 4 5 6-7 8-11 12+ max}]
foreach {class label} $class_names {
  if {![dict exists $class_endpoints $class]} {
    continue
  }
  set counts [lmap bin $bins {expr 0}]
  set most 0
  foreach endpoint [dict get $class_endpoints $class] {
    set count [llength [dict get $endpoint_buffers $endpoint]]
    set most [expr {max($most, $count)}]
    for {set index [expr {[llength $bins] - 1}]} {$index > 0 && $count < [lindex $bins $index]} {incr index -1} {}
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  puts $report [row $widths [concat [list $label] $counts $most]]
}

puts $report "\nSamples: five endpoints a class, at the least, lower quartile, median, upper quartile and most"
puts $report "slack without the buffers (paths in [file tail $::env(CENSUS_PATHS)])"
set widths {4 7 7 7 7 7 7 8 6 6 4}
foreach {class label} $class_names {
  if {![dict exists $samples $class]} {
    continue
  }
  puts $report "\n$label"
  foreach endpoint [dict get $samples $class] {
    set figures [dict get $timing $endpoint]
    set values [list [dict get $figures on_path]]
    foreach key {slack buffer_delay without launch capture skew underated tree crpr hold} {
      set value [dict get $figures $key]
      lappend values [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    puts $report "  $endpoint"
    puts $report "    from [dict get $figures start]"
    puts $report "    launch leaf [dict get $figures launch_leaf], capture leaf [dict get $figures capture_leaf]"
    puts $report "    [row $widths {bufs slack delay without launch capture skew {no der.} tree crpr hold}]"
    puts $report "    [row $widths $values]"
    puts $report "    hold buffers reaching it [llength [dict get $endpoint_buffers $endpoint]], inserted at\
 [join [lsort -unique [lmap name [dict get $endpoint_buffers $endpoint] {set inserted($name)}]] {, }]"
  }
}

puts $report "\nSRAM macros and the hold checks of their views (the hold values span all pins and slews, in ps)"
set widths {20 7 12 12 12}
puts $report [row $widths {view macros {input pins} {hold min} {hold max}}]
foreach view_row $view_rows {
  lassign $view_row view macros inputs pins low high
  puts $report [row $widths [list $view $macros $inputs $low $high]]
}
foreach view_row $view_rows {
  puts $report "  [lindex $view_row 0] pins with a hold check: [lindex $view_row 3]"
}
set sram_fed [expr {[dict exists $class_endpoints sram] ? [llength [dict get $class_endpoints sram]] : 0}]
puts $report "[tcl::mathop::+ {*}[dict values $sram_inputs]] SRAM input pins in all, $sram_fed of them behind hold buffers."
close $report

# endpoint table
set table [open $::env(CENSUS_TABLE) w]
set keys {worst via slack on_path buffer_delay without start launch_leaf capture_leaf launch capture skew underated tree
  crpr hold}
puts $table [join [concat {endpoint class groups buffers stages} $keys] \t]
dict for {endpoint names} $endpoint_buffers {
  set class [endpoint_class $endpoint]
  set groups [expr {[dict exists $port_fed $endpoint] ? [join [dict get $port_fed $endpoint] ,] : "-"}]
  set stages_of [join [lsort -unique [lmap name $names {set inserted($name)}]] ,]
  set values [list $endpoint $class $groups [llength $names] $stages_of]
  if {[dict exists $timing $endpoint]} {
    set figures [dict get $timing $endpoint]
    foreach key $keys {
      set value [dict get $figures $key]
      lappend values [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
    }
  }
  puts $table [join $values \t]
}
close $table

set summary [lmap {class label} $class_names {
  string cat "$class " [expr {[dict exists $class_endpoints $class] ? [llength [dict get $class_endpoints $class]] : 0}]
}]
puts "hold_census $mode: $total hold buffers, [dict size $endpoint_buffers] endpoints ([join $summary {, }]),\
 [llength $untimed] untimed; report [file tail $report_path]"
