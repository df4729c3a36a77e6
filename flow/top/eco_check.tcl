source $::env(SCRIPTS_DIR)/util.tcl

# ONE MODE AT ONE CORNER
# Each mode and corner is judged in a session of its own, as sign-off times
# them: with several corners loaded, the port budgets' reference arrival and
# the divided clocks mix the corners.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
read_db $::env(ECO_ODB)

# PARASITICS
source $::env(COMMON_FLOW_DIR)/layer_rc.tcl
source $::env(COMMON_FLOW_DIR)/extract.tcl
file mkdir $::env(CHECK_DIR)
extract_corners $::env(CHECK_DIR)/${mode}_$corner

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/top_$mode.sdc
set_propagated_clock [all_clocks]

# FIGURES
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_capacitance -max_slew -max_fanout -violators
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
source $::env(COMMON_FLOW_DIR)/eco_electrical.tcl
set electrical [electrical_violations]
set met [expr {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $electrical == 0}]
set figures [open $::env(CHECK_DIR)/${mode}_$corner.txt w]
puts $figures "[expr {$met ? "met" : "short"}] $mode $corner setup $setup hold $hold electrical $electrical"
close $figures
puts "ECO check: [expr {$met ? "met" : "short"}] $mode $corner setup $setup hold $hold electrical $electrical"
