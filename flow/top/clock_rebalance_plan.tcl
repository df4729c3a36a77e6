source $::env(SCRIPTS_DIR)/util.tcl

# CLOCK BALANCE ON THE ROUTED TOP
# A session of its own, in wide mode at the slow and fast corners with
# sign-off's extraction, chooses the delay buffers that the ECO takes out.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/top_wide.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation

source $::env(TOP_FLOW)/clock_rebalance.tcl
set list [open $::env(REBALANCE_LIST) w]
puts $list $::rebalance_buffers
close $list
