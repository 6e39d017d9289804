# Hunza-DIV limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size of about 31,000 cells, held as a ceiling of twice that
cells = 62000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, in all five modes, since each OCC runs on its functional clock throughout test
[[timing.clock]]
name = ["clk_adc"]
modes = ["func", "shift", "cap_adc", "cap_dsp", "cap_hclk"]
period_ns = 15.38
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func", "shift", "cap_adc", "cap_dsp", "cap_hclk"]
period_ns = 8.203
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift", "cap_adc", "cap_dsp", "cap_hclk"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "cap_adc", "cap_dsp", "cap_hclk"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# port budgets
[[timing.port]]
name = ["tun*"]
modes = ["func", "cap_adc", "cap_dsp", "cap_hclk"]
input_ns = [0.0, 6.9]

[[timing.port]]
name = ["fft_*"]
modes = ["func", "cap_adc", "cap_dsp", "cap_hclk"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["mrc_*"]
modes = ["func", "cap_adc", "cap_dsp", "cap_hclk"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.1]
load_ff = 20.0

[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "cap_adc", "cap_dsp", "cap_hclk"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput and latency from the testbench's workload
[[goal]]
figure = "bench_dvbt_cycles_per_sample"
max = 13

[[goal]]
figure = "bench_isdbt_cycles_per_sample"
max = 15

[[goal]]
figure = "bench_mrc_cycles_per_carrier"
max = 4

[[goal]]
figure = "bench_mrc_latency_cycles"
max = 6

# outline at RTL freeze: 53% utilization of the frozen netlist's cells and memories, 1.3:1
[[goal]]
figure = "die_area_um2"
max = 3990000
