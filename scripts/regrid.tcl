# A routed layout with its supply grid drawn again by another grid script, for trials of the grid
# against a known placement and power; signal wires are left as they are.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(REGRID_DEF)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "regrid: FAIL no net $name"
    exit 1
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
source $::env(REGRID_PDN)
pdngen
write_def $::env(REGRID_OUT)
puts "regrid: $::env(REGRID_OUT) with the grid of $::env(REGRID_PDN)"
