kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["wide"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "clk_core"
modes = ["narrow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_core"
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

# Outline at 52% utilization: (standard cells 0.514 mm2 + five SRAMs 0.481 mm2) / 0.52
# over the core, at the stack's height of 2,071 um.
[[goal]]
figure = "die_area_um2"
max = 1945000
