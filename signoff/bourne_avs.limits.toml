kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0, fakeregfile_32x46 = 1.5 }

# functional clocks
[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["pmc_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift on every clock pin
[[timing.clock]]
name = ["mclk", "pmc_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional port budgets
[[timing.port]]
name = ["mon_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["thr_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["pmc_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latencies from the bench
[[goal]]
figure = "bench_codes_per_cycle"
min = 64

[[goal]]
figure = "bench_max_code_to_throttle_cycles"
max = 6

[[goal]]
figure = "bench_max_recalibration_cycles"
max = 80

# eleven macros: eight 32x46, two 256x64, one 256x32
[[goal]]
figure = "macro_area_um2"
min = 2572

# outline frozen with the RTL: 2:1 rectangle at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20068
