source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES AND DATABASE
# The routed lane is read with its filler, as sign-off reads it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The routed lane was extracted as sign-off extracts it (extract_db.tcl), so
# the round judges and repairs on the figures that sign-off will read.
source $::env(COMMON_FLOW_DIR)/layer_rc.tcl
source $::env(COMMON_FLOW_DIR)/extract.tcl
read_corners $::env(RESULTS_DIR)/6_0_eco_input

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# The flow's extra hold uncertainty on the SRAM clock pins stands in for the
# gap between its estimate and extraction. With the database extracted, the
# clock's own 50 ps applies again.
foreach sram {u_coef_u u_coef_l u_acc0 u_acc1 u_acc2} {
  set_clock_uncertainty -hold 0.05 [get_pins $sram/u_macro/A_CLK]
  set_clock_uncertainty -hold 0.05 [get_pins $sram/u_macro/B_CLK]
}

source $::env(COMMON_FLOW_DIR)/eco_electrical.tcl

proc report_lane {} {
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_capacitance -max_slew -max_fanout -violators
}
report_lane

# The round ends where the lane already meets the margins. Hold is held 50 ps
# clear, since flat timing across the top reads a few ps worse inside a lane.
# Antenna nets count too: a round's own routing can leave one over its
# ratio, which sign-off then finds.
# Router violations that a round's routing leaves count too. The lane as it
# comes in has none: its routing passed the router or sign-off's check.
set ::router_left 0
proc lane_figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [electrical_violations] \
    [check_antennas] $::router_left
}
proc lane_meets {figures} {
  lassign $figures setup hold electrical antennas router
  expr {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $electrical == 0 && $antennas == 0 \
    && $router == 0}
}
proc write_status {verdict figures} {
  set status [open $::env(RESULTS_DIR)/eco_status.txt w]
  puts $status "$verdict setup [lindex $figures 0] hold [lindex $figures 1] electrical [lindex $figures 2] antennas [lindex $figures 3] router [lindex $figures 4]"
  close $status
  puts "ECO status: $verdict $figures"
}
set input_figures [lane_figures]
if {[lane_meets $input_figures]} {
  write_status input $input_figures
  exit
}

# REPAIR
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Pin swaps change a cell's connections and nothing else, so the connections
# are recorded too.
proc connections {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }
}
set original {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
    [connections $inst]]
}

# Setup repair only sizes and swaps pins, since new nets would be judged
# without wire, and buffer removal crashed the resizer on this database. Hold
# buffers go beside their loads, on short nets.
mend_electrical

# Rerouting moved slack by up to 0.15 ns between rounds, so setup is repaired
# with that margin.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -sequence "sizeup,swap" -skip_buffer_removal
repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 0.03}] -setup_margin 0.0

# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name]} {
    $inst setPlacementStatus [lindex [dict get $original $name] 2]
  }
}
check_placement -verbose

# ROUTING
# Every net on a new, resized, moved or rewired cell loses its wires and is
# routed again.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [connections $inst]]} {
    continue
  }
  if {[dict exists $original $name]} {
    # A swap leaves the old wire on the nets that the cell no longer has
    foreach net_name [lindex [dict get $original $name] 3] {
      set net [expr {$net_name eq "-" ? "NULL" : [[ord::get_db_block] findNet $net_name]}]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "ECO: [llength [dict keys $touched]] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted long nets can break the antenna rules again, so diodes go in after
# detailed routing and their nets are routed once more (macro_pin_diodes.tcl):
# at an SRAM pin a diode goes on the row in front of the pin, and a cell
# whose input stays over its ratio after a repair gets a larger gate. Up to
# four passes run.
source $::env(COMMON_FLOW_DIR)/macro_pin_diodes.tcl
repair_antennas_routed $route_args $::env(REPORTS_DIR)/6_0_eco_antenna_pass.log 4
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# ROUTER VIOLATIONS
source $::env(COMMON_FLOW_DIR)/route_drc.tcl
set ::router_left [route_until_clean $route_args $::env(REPORTS_DIR)/6_0_eco_drc.rpt 1]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# RESULT
# The repaired lane is extracted again, so the status is the one that
# sign-off will find.
extract_corners $::env(RESULTS_DIR)/6_0_eco_output
report_lane
set output_figures [lane_figures]
write_status [expr {[lane_meets $output_figures] ? "met" : "short"}] $output_figures
