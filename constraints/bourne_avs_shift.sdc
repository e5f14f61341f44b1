set shift_period 10000

# clocks
create_clock -name mclk -period $shift_period [get_ports mclk]
create_clock -name pmc_clk -period $shift_period [get_ports pmc_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
# scan_mode high bypasses the reset synchronizers, so the tester holds every reset directly
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every flop and forces every clock gate open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM models have one timing view for every corner
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set port_budget [expr {0.4 * $shift_period}]

# mclk ports and chains 0 to 15
set mclk_outside [at_mean_arrival mclk]
set mclk_inputs [get_ports {mon_code[*] mon_valid[*] mon_edge[*] mclk_rst_n scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set mclk_outputs [get_ports {thr_level[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$mclk_outside -max $port_budget $mclk_inputs
set_input_delay {*}$mclk_outside -min 0 $mclk_inputs
set_output_delay {*}$mclk_outside -max $port_budget $mclk_outputs
set_output_delay {*}$mclk_outside -min 0 $mclk_outputs

# pmc_clk ports and chain 16
set pmc_outside [at_mean_arrival pmc_clk]
set pmc_inputs [get_ports {pmc_rst_n pmc_req_ready pmc_volt_valid pmc_volt_code[*] scan_in[16]}]
set pmc_outputs [get_ports {pmc_req_valid pmc_req_data[*] pmc_volt_ready scan_out[16]}]
set_input_delay {*}$pmc_outside -max $port_budget $pmc_inputs
set_input_delay {*}$pmc_outside -min 0 $pmc_inputs
set_output_delay {*}$pmc_outside -max $port_budget $pmc_outputs
set_output_delay {*}$pmc_outside -min 0 $pmc_outputs

# ring_clk ports and chain 17
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[17]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[17]}]
set_input_delay {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# clock domain crossings
# Chains never leave their clock domain, but the functional handshakes between domains stay
# asynchronous in this mode too. Each direction is bounded by one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks mclk] -to [get_clocks pmc_clk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pmc_clk]
# voltage code and its request, held until acknowledged
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pmc_clk] -to [get_clocks mclk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks pmc_clk] -to [get_clocks mclk]
# register access from the ring, held until acknowledged
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks mclk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks mclk]
# read data and status for the ring, held until acknowledged
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks mclk] -to [get_clocks ring_clk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks mclk] -to [get_clocks ring_clk]
