rtl/avs_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/config_word.sv
rtl/clock_hub.sv
rtl/mon_input.sv
rtl/threshold_bank.sv
rtl/slack_calc.sv
rtl/core_min.sv
rtl/throttle.sv
rtl/cluster_min.sv
rtl/droop_filter.sv
rtl/hist_ram.sv
rtl/hist_bank.sv
rtl/trace_ram.sv
rtl/trace_unit.sv
rtl/cal_ram.sv
rtl/calibration.sv
rtl/volt_loop.sv
rtl/pmc_if.sv
rtl/ring_if.sv
rtl/reg_access.sv
rtl/bourne_avs.sv
