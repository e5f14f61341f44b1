set database $::env(NAMES_DB)
set stage [file rootname [file tail $database]]
if {![file readable $database]} {
  puts "hold_names $stage: FAIL cannot read $database"
  exit 1
}
read_db $database

# hold buffers of the stage
set block [ord::get_db_block]
set instances 0
set names {}
foreach inst [$block getInsts] {
  incr instances
  if {[string match hold* [$inst getName]]} {
    lappend names "[$inst getName] [[$inst getMaster] getName]"
  }
}

# The last line closes the list, so that the census can tell a cut-off file from a short one.
set list_file [open $::env(NAMES_OUT) w]
puts $list_file "stage $stage instances $instances"
foreach line [lsort $names] {
  puts $list_file $line
}
puts $list_file "end [llength $names]"
close $list_file
puts "hold_names $stage: [llength $names] hold buffers of $instances instances"
