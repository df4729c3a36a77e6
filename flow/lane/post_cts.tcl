# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are
# read again on the built tree before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REGISTERS ON TRUNK NETS
# The tree builder hangs a few registers straight on trunk nets, some of
# which cross the SRAM rows, and their clock slew reached 320 ps at the
# typical corner. Each such register gets a buffer of its own beside it,
# as its neighbours have at the leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match clknet_leaf_* [$net getName]]} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_16 \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name trunk_sink_buffer_$count -net_name trunk_sink_clk_$count
    incr count
  }
}
puts "buffered $count registers on trunk nets"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK DUTY AT THE REGISTERS
# The fall of clk_core reaches a register half a clk_wide period after its
# rise at the pin. Any delay beyond that is lost from the low phase.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set lost {}
foreach pin [get_pins -hierarchical */CLK] {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} continue
  lappend lost [expr {$fall - $rise - $half_period}]
}
set lost [lsort -real $lost]
set total 0.0
foreach value $lost { set total [expr {$total + $value}] }
puts [format "clock duty: fall later than rise by %.4f to %.4f ns, mean %.4f ns, at %d register clock pins" \
  [lindex $lost 0] [lindex $lost end] [expr {$total / [llength $lost]}] [llength $lost]]
