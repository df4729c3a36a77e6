# PERIODS AND BUDGET SHARES
set core_clock clk_scan
set core_period 40.0
set axi_clock clk_scan
set axi_period 40.0
set spectral_share 0.50
set axi_share 0.50

# CLOCKS
# clk_scan reaches both domains through the test muxes. clk_wide and clk_narrow
# keep running into the clock selection's synchronizers, and clk_axi is
# stopped at its test mux, so it is not created.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
create_clock -name clk_wide -period 7.2727 [get_ports clk_wide]
create_clock -name clk_narrow -period 10.0 [get_ports clk_narrow]

set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -setup 0.218 [get_clocks clk_wide]
set_clock_uncertainty -setup 0.300 [get_clocks clk_narrow]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_scan clk_wide clk_narrow}]

# MODE
# Test mode selects clk_scan for clk_core and for the AXI domain, and bypasses
# the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is left free, as in the lane, so shift, capture and the
# enable's own paths are all timed at the scan clock. In capture the bridge's
# two halves run on clk_scan, so their crossings are timed as synchronous
# paths here.

source [file join [file dirname [info script]] top_common.tcl]

# RESETS
# In test mode the tester drives both resets straight to the registers, so
# they are timed against clk_scan like every other input.
set reset_ports [get_ports {rst_core_n rst_axi_n}]
set reset_budget [expr {0.5 * $core_period}]
set_input_delay {*}$core_outside -max $reset_budget $reset_ports
set_input_delay {*}$core_outside -min 0.0 $reset_ports

# rst_core_n still clears the clock selection's synchronizers, which run on
# clk_wide and clk_narrow. The bound counts from clk_scan's edge, so it is the
# pin's budget plus one clk_wide period for the route.
set clock_select_resets [get_pins {u_clock_select/*/stage*/RESET_B}]
set_max_delay [expr {$reset_budget + $wide_period}] -ignore_clock_latency \
  -from [get_ports rst_core_n] -to $clock_select_resets
# Asynchronous to clk_wide and clk_narrow
set_false_path -hold -from [get_ports rst_core_n] -to $clock_select_resets
