set platform $::env(PLATFORM_DIR)
set database $::env(POWER_DB)
set dump $::env(POWER_VCD)
set limit 14.0

proc fail_now {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

foreach path [list $database $dump $::env(MODE_SDC) $::env(POWER_LOG) {*}[expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}

# windows from the workload run
set log [open $::env(POWER_LOG)]
set text [read $log]
close $log
foreach figure {workload_start_ns workload_end_ns idle_start_ns idle_end_ns} {
  if {![regexp -line "^FIGURE $figure (\[0-9.\]+)$" $text -> value]} {
    fail_now "the workload run printed no $figure"
  }
  set window($figure) $value
}

# dump time steps a nanosecond
set file [open $dump]
set head [read $file 4096]
close $file
if {![regexp {\$timescale\s*(1|10|100)\s*(fs|ps|ns)} $head -> step unit]} {
  fail_now "no time scale in the head of $dump"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]

# typical corner
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF [file tail $::env(POWER_SPEF)]"
} elseif {[[[[ord::get_db_block] findBTerm mclk] getNet] getWire] ne "NULL"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# standard cells: the total less macros and pads
proc cell_power {name from to} {
  read_vcd -scope bourne_avs_tb/dut -nets -begin_time [expr {round($from * $::steps_per_ns)}] -end_time [expr {round($to * $::steps_per_ns)}] $::dump
  set path [file join [file dirname $::dump] annotation_$name.txt]
  report_activity_annotation > $path
  set file [open $path]
  set counts [regexp -all -inline -line {^\S+\s+\d+$} [read $file]]
  close $file
  set total [tcl::mathop::+ 0 {*}[lmap line $counts {lindex $line 1}]]
  set unannotated [lindex [lsearch -inline $counts unannotated*] 1]
  if {$total == 0 || $unannotated eq "" || $unannotated > 0.05 * $total} {
    fail_now "the dump gives the $name window activity on [expr {$total - $unannotated}] of $total pins, so the dump and the database differ"
  }
  set path [file join [file dirname $::dump] power_$name.json]
  report_power -format json -digits 6 > $path
  set file [open $path]
  set report [read $file]
  close $file
  set values {}
  foreach group {Total Macro Pad} {
    set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $group]
    if {![regexp $pattern $report -> value]} {
      fail_now "no $group power in the report of the $name window"
    }
    dict set values $group $value
  }
  expr {1000.0 * ([dict get $values Total] - [dict get $values Macro] - [dict get $values Pad])}
}
set workload [cell_power workload $window(workload_start_ns) $window(workload_end_ns)]
set idle [cell_power idle $window(idle_start_ns) $window(idle_end_ns)]
if {$workload <= 0.0} {
  fail_now "the workload window gives $workload mW"
}
set ratio [expr {100.0 * $idle / $workload}]

puts [format "corner TT, parasitics %s" $parasitics]
puts [format "workload %.1f to %.1f ns: %.3f mW standard cells" $window(workload_start_ns) $window(workload_end_ns) $workload]
puts [format "idle     %.1f to %.1f ns: %.3f mW standard cells" $window(idle_start_ns) $window(idle_end_ns) $idle]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "idle_power: %s idle %.2f%% of workload standard-cell power (target: at most %.0f%%)" $verdict $ratio $limit]
exit [expr {$verdict ne "PASS"}]
