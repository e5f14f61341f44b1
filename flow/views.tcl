# One session a corner: with both corners loaded, the fast view takes the slow clock-to-output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set corner $::env(VIEW_CORNER)
set flow_dir [file dirname [info script]]
set constraints [file normalize $flow_dir/../constraints]

# The port driving cells would be counted into every arc of the timing model, so the view is written
# from a copy of the constraints without them.
set ::clock_tree_built 1
set source [open $constraints/bourne_avs_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $source
set copy [file join $::env(VIEW_DIR) view_$corner.sdc]
set channel [open $copy w]
puts $channel $text
close $channel
source $copy
file delete $copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/bourne_avs_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bourne_avs.lef
}
