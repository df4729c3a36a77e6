kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_wide"
modes = ["wide", "narrow", "shift"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "clk_narrow"
modes = ["wide", "narrow", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_axi"
modes = ["wide", "narrow"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.436]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["wide"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "*"
modes = ["narrow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["spec_in_*", "spec_out_*"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["spec_in_*", "spec_out_*"]
modes = ["wide", "narrow"]
input_pct = [0, 65]
output_pct = [0, 65]
against = "mean"

[[timing.port]]
name = ["axi_*"]
modes = ["wide", "narrow"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "mean"

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"

[[timing.port]]
name = ["clk_wide", "clk_narrow", "clk_axi", "clk_scan"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_spectrum_cycles"
max = 256

# Outline of four lanes at 52% utilization, 30 um channels and the port strips.
[[goal]]
figure = "die_area_um2"
max = 9250000
