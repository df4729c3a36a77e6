# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set spectral_inputs [get_ports -filter "direction == input" spec_in_*]
set spectral_outputs [get_ports -filter "direction == output" spec_out_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set clock_ports [get_ports {clk_wide clk_narrow clk_axi clk_scan}]
set other_inputs [get_ports {clk_sel rst_core_n rst_axi_n test_mode scan_en scan_in*}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $spectral_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $other_inputs
set_load 0.020 $spectral_outputs
set_load 0.010 $axi_outputs
set_load 0.010 [get_ports scan_out*]

# CLOCK SELECTION CROSSINGS
# Each side's gate enable reaches the other side's two-flop synchronizer, and
# clk_sel reaches the request synchronizers of both sides and the sequencer's.
# These are the only paths between clk_wide and clk_narrow. Each is bounded by
# one clk_wide period, the shortest capture period, so a level is seen within
# one cycle of the fastest synchronizer, and hold is not checked because the
# levels are sampled asynchronously.
set wide_period 7.2727
set wide_enable [get_cells {u_clock_select/u_wide_enable_sync/stage[1]*}]
set wide_on_first [get_pins {u_clock_select/u_wide_on_sync/stage[0]*/D}]
set narrow_enable [get_cells {u_clock_select/u_narrow_enable_sync/stage[1]*}]
set narrow_on_first [get_pins {u_clock_select/u_narrow_on_sync/stage[0]*/D}]

# Wide gate enable into the narrow side's synchronizer
set_max_delay $wide_period -ignore_clock_latency -from $wide_enable -to $wide_on_first
# Asynchronous level, no hold relation
set_false_path -hold -from $wide_enable -to $wide_on_first
# Narrow gate enable into the wide side's synchronizer
set_max_delay $wide_period -ignore_clock_latency -from $narrow_enable -to $narrow_on_first
# Asynchronous level, no hold relation
set_false_path -hold -from $narrow_enable -to $narrow_on_first
# clk_sel into the request synchronizers and the sequencer's synchronizer
set_max_delay $wide_period -ignore_clock_latency -from [get_ports clk_sel]
# Asynchronous level, no hold relation
set_false_path -hold -from [get_ports clk_sel]

# SPECTRAL PORT
source /opt/signoff/sdc.tcl
# Flat timing of the whole block, where the lanes are netlists, gives its own
# reference over the top's registers (port_reference in its script), as the
# top's sign-off takes it with the lanes as blocks.
proc port_budget_reference {clock} {
  if {[info commands ::port_reference] ne ""} { return [::port_reference $clock] }
  return [at_mean_arrival $clock]
}
set core_outside [port_budget_reference $core_clock]
set spectral_budget [expr {$spectral_share * $core_period}]
set_input_delay {*}$core_outside -max $spectral_budget $spectral_inputs
set_input_delay {*}$core_outside -min 0.0 $spectral_inputs
set_output_delay {*}$core_outside -max $spectral_budget $spectral_outputs
set_output_delay {*}$core_outside -min 0.0 $spectral_outputs

# AXI PORT
set axi_outside [port_budget_reference $axi_clock]
set axi_budget [expr {$axi_share * $axi_period}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN PORTS
# Chain 9 is the top's clk_axi chain, the others run on clk_core.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set core_scan_budget [expr {0.5 * $core_period}]
set axi_scan_budget [expr {0.5 * $axi_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[9]}]

# BRIDGE CROSSINGS
# In the functional modes the two halves of the bridge run on different clocks
# and meet only here (request and acknowledge toggles, held request and
# response, ready levels). Each path is bounded by one clk_core period, which
# is shorter than the two clk_core cycles a toggle spends in its three-flop
# synchronizer, so held fields settle before the toggle is seen. It is also
# shorter than a clk_axi cycle, so a ready level never arrives after a toggle
# that changed with it. The receiving side samples only after a synchronizer,
# so hold is not checked.
if {$core_clock ne $axi_clock} {
  if {![info exists axi_half_launch]} {
    set axi_half_launch [get_cells {u_bridge_axi/req_toggle* u_bridge_axi/axi_ready* u_bridge_axi/held_*}]
    set core_half_launch [get_cells {u_bridge_core/ack_toggle* u_bridge_core/ready* u_bridge_core/response_data*}]
  }

  # Toggle, held request and ready level into the core half
  set_max_delay $core_period -ignore_clock_latency -from $axi_half_launch -to [get_clocks $core_clock]
  # Sampled only after the synchronized toggle or through a synchronizer
  set_false_path -hold -from $axi_half_launch -to [get_clocks $core_clock]
  # Toggle, held response and ready level into the AXI half
  set_max_delay $core_period -ignore_clock_latency -from $core_half_launch -to [get_clocks $axi_clock]
  # Sampled only after the synchronized toggle or through a synchronizer
  set_false_path -hold -from $core_half_launch -to [get_clocks $axi_clock]
}
