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
# HOLD ENDPOINTS
# The round's own session holds both corners, and there the port budgets'
# reference register differs from the one that a session of one corner
# takes: in one run an AXI reset input into its synchronizer read -0.121 ns
# here at the slow corner in shift mode, while the round saw no hold
# violation. Every endpoint below the hold margin is listed with its slack
# for the next round (eco.tcl, HOLD_LIST).
set hold_list [open $::env(CHECK_DIR)/${mode}_$corner.hold w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_HOLD_MARGIN)] {
  puts $hold_list "[get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]"
}
close $hold_list

set figures [open $::env(CHECK_DIR)/${mode}_$corner.txt w]
puts $figures "[expr {$met ? "met" : "short"}] $mode $corner setup $setup hold $hold electrical $electrical"
close $figures
puts "ECO check: [expr {$met ? "met" : "short"}] $mode $corner setup $setup hold $hold electrical $electrical"
