# CLOCK BUFFERS OVER THE FANOUT LIMIT (clock_fanout.tcl)
source $::env(TOP_FLOW)/clock_fanout.tcl

# CLK_CORE BALANCE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_balance.tcl

# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are
# read again on the balanced tree before setup and hold are repaired. Both
# functional clocks are present, so hold is repaired for either source.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Global routing repairs nothing on this top (config.mk), so slew,
# capacitance and long wires are repaired here, on the tree as built.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(TOP_FLOW)/check_clock_chain.tcl
