set lane_period 7.2727

# Wide mode with scan enable left free, so the flow repairs hold on the shift
# paths as well.
source $::env(LANE_CONSTRAINTS)/lane_common.tcl

# Scan enable only switches between shift and capture, which run on the scan
# clock (40 ns, more than five wide periods), as shift mode times it. Its hold
# check stays on the launching edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# SRAM INPUT HOLD
# After detailed routing the extracted clock reaches the SRAMs up to 0.2 ns
# later than the flow's estimate, and their hold times grow with the clock
# slew. Their inputs are repaired against 0.4 ns of hold uncertainty, so
# that sign-off's extraction still meets hold at the slow and fast corners.
foreach sram {u_coef_u u_coef_l u_acc0 u_acc1 u_acc2} {
  set_clock_uncertainty -hold 0.40 [get_pins $sram/u_macro/A_CLK]
  set_clock_uncertainty -hold 0.40 [get_pins $sram/u_macro/B_CLK]
}
# An uncertainty on a pin replaces the clock's own there, so the setup
# uncertainty is given again on the same pins.
foreach sram {u_coef_u u_coef_l u_acc0 u_acc1 u_acc2} {
  set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_pins $sram/u_macro/A_CLK]
  set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_pins $sram/u_macro/B_CLK]
}
