set platform $::env(PLATFORM_DIR)
set results $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, every threshold, macros last
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libraries

# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs one for every flop
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# registers stay one to one with the RTL so that sign-off and the equivalence check pair them by name
set_design_rules -same_polarity -keep_tap_names
set_reset_inputs {mclk_rst_n pmc_rst_n ring_rst_n}
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN_NAME) -parameter DROOP_WINDOW=$::env(DROOP_WINDOW) {*}$::env(RTL_FILES)
link_design

# the regional and capture clock gates are placed by hand and must survive as instantiated
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset synchronizers keep their borders, so that the scan-mode bypass stays a cell of its own that
# case analysis shuts. Merged into the logic behind it, the bypass let sign-off's crossing check trace
# mclk_rst_n into 360 functional registers.
set_dont_touch [get_cells -hierarchical {*u_*_reset_sync *u_*_reset_mclk *u_mclk_reset_pmc *u_mclk_reset_ring}]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -effort max -stages $results/stages

report_results
report_cell_usage > $results/cell_usage.txt
report_checks -path_count 20 > $results/worst_paths.txt
write_netlist $results/bourne_avs.v
