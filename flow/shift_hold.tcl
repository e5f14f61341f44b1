# The flow repairs with the functional constraints, where the reset inputs carry no hold check. In the
# shift mode the tester drives them against the clock, so their hold is repaired here in that mode,
# without smaller cells, so that no functional path gets slower.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(HOLD_DB)
source [file join [file dirname [info script]] layer_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(HOLD_DONT_USE)
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -skip_size_down {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
report_worst_slack -min
write_db $::env(HOLD_DB)
