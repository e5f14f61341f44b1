set mclk_period 943
set pmc_period 2000
set ring_period 10000

# clocks
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name pmc_clk -period $pmc_period [get_ports pmc_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $mclk_period}] [get_clocks mclk]
set_clock_uncertainty -setup [expr {0.03 * $pmc_period}] [get_clocks pmc_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_mode low selects the synchronized resets
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every flop on its functional input and lets the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# monitor inputs and throttle outputs
set mclk_outside [at_mean_arrival mclk]
set monitor_ports [get_ports {mon_code[*] mon_valid[*] mon_edge[*]}]
set_input_delay {*}$mclk_outside -max [expr {0.5 * $mclk_period}] $monitor_ports
set_input_delay {*}$mclk_outside -min 0 $monitor_ports
set_output_delay {*}$mclk_outside -max [expr {0.5 * $mclk_period}] [get_ports {thr_level[*]}]
set_output_delay {*}$mclk_outside -min 0 [get_ports {thr_level[*]}]

# power-management interface
set pmc_outside [at_mean_arrival pmc_clk]
set pmc_inputs [get_ports {pmc_req_ready pmc_volt_valid pmc_volt_code[*]}]
set pmc_outputs [get_ports {pmc_req_valid pmc_req_data[*] pmc_volt_ready}]
set_input_delay {*}$pmc_outside -max [expr {0.4 * $pmc_period}] $pmc_inputs
set_input_delay {*}$pmc_outside -min 0 $pmc_inputs
set_output_delay {*}$pmc_outside -max [expr {0.4 * $pmc_period}] $pmc_outputs
set_output_delay {*}$pmc_outside -min 0 $pmc_outputs

# configuration ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# A reset is asserted asynchronously, and its bound below ignores clock latency. Its input delay is
# therefore taken from the clock edge itself, not from the tree's mean arrival, which the bound would
# otherwise count on top of the delay.
set_input_delay -clock mclk -max [expr {0.5 * $mclk_period}] [get_ports mclk_rst_n]
set_input_delay -clock mclk -min 0 [get_ports mclk_rst_n]
set_input_delay -clock pmc_clk -max [expr {0.4 * $pmc_period}] [get_ports pmc_rst_n]
set_input_delay -clock pmc_clk -min 0 [get_ports pmc_rst_n]
set_input_delay -clock ring_clk -max [expr {0.4 * $ring_period}] [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
# Each reset is asserted asynchronously and goes to reset synchronizers in all three domains, so its
# paths are bounded by the period of its own clock.
set_max_delay -ignore_clock_latency $mclk_period -from [get_ports mclk_rst_n]
# asynchronous reset input, no hold check
set_false_path -hold -from [get_ports mclk_rst_n]
# asynchronous reset input, bounded by the pmc_clk period
set_max_delay -ignore_clock_latency $pmc_period -from [get_ports pmc_rst_n]
# asynchronous reset input, no hold check
set_false_path -hold -from [get_ports pmc_rst_n]
# asynchronous reset input, bounded by the ring_clk period
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# asynchronous reset input, no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# Every crossing is a four-phase handshake whose request and acknowledge pass sync_2ff stages and
# whose data is held until the far side acknowledges. The skew between the bits of a word must stay
# below one mclk period, so each direction is bounded by it.
set_max_delay -ignore_clock_latency $mclk_period -from [get_clocks mclk] -to [get_clocks pmc_clk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pmc_clk]
# voltage code and its request, held until acknowledged
set_max_delay -ignore_clock_latency $mclk_period -from [get_clocks pmc_clk] -to [get_clocks mclk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks pmc_clk] -to [get_clocks mclk]
# register access from the ring, held until acknowledged
set_max_delay -ignore_clock_latency $mclk_period -from [get_clocks ring_clk] -to [get_clocks mclk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks mclk]
# read data and status for the ring, held until acknowledged
set_max_delay -ignore_clock_latency $mclk_period -from [get_clocks mclk] -to [get_clocks ring_clk]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks mclk] -to [get_clocks ring_clk]

# scan ports
# Scan data only moves while scan_en is high, but the chain ends keep a budget in this mode too, so
# the first and last flop of each chain stay timed against their own clock.
set scan_mclk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_mclk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$mclk_outside -max [expr {0.4 * $mclk_period}] $scan_mclk_inputs
set_input_delay {*}$mclk_outside -min 0 $scan_mclk_inputs
set_output_delay {*}$mclk_outside -max [expr {0.4 * $mclk_period}] $scan_mclk_outputs
set_output_delay {*}$mclk_outside -min 0 $scan_mclk_outputs
set_input_delay {*}$pmc_outside -max [expr {0.4 * $pmc_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$pmc_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pmc_outside -max [expr {0.4 * $pmc_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$pmc_outside -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[17]}]
