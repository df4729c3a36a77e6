source $::env(SCRIPTS_DIR)/util.tcl

# CLOCK BALANCE ON THE ROUTED TOP
# A session of its own, in wide mode at the slow and fast corners with the
# database extracted as sign-off extracts it, chooses the delay buffers that
# the ECO takes out.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(COMMON_FLOW_DIR)/layer_rc.tcl
source $::env(COMMON_FLOW_DIR)/extract.tcl
extract_corners $::env(RESULTS_DIR)/6_0_clock_balance
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/top_wide.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation

source $::env(TOP_FLOW)/clock_rebalance.tcl
set list [open $::env(REBALANCE_LIST) w]
puts $list $::rebalance_buffers
close $list
