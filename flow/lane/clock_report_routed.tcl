# CLOCK ARRIVALS ON THE ROUTED LANE
# The lane of record with sign-off's extraction at one corner (CORNER, slow
# or fast), since arrivals of several corners in one session are mixed.
set corner $::env(CORNER)
set libraries [dict create \
  slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $::env(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $::env(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  puts "FAIL: corner $corner is neither slow nor fast"
  exit 1
}
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(LANE_ODB)
read_spef $::env(LANE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
puts "lane of record at the $corner corner, sign-off's extraction"
source [file join [file dirname [info script]] clock_tree_report.tcl]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
