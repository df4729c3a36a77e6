source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES AND DATABASE
# The routed top is read with its filler, as sign-off reads it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted as sign-off extracts it, in a session of its own
# (extract_db.tcl), and read at each corner with sign-off's capacitance factor.
source $::env(COMMON_FLOW_DIR)/layer_rc.tcl
source $::env(COMMON_FLOW_DIR)/extract.tcl
read_corners $::env(RESULTS_DIR)/6_0_eco_input

# MODE
# One mode a round, the one that binds (ECO_MODE). The other modes are
# checked on the result, each in a session of its own, before the round's
# database is taken. The flow's own constraints, which time both functional
# clocks with scan enable free, serve the first round.
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "flow"} {
  read_sdc $::env(TOP_CONSTRAINTS)/top_flow.sdc
} else {
  read_sdc $::env(TOP_CONSTRAINTS)/top_$::env(ECO_MODE).sdc
}
set_propagated_clock [all_clocks]

# CLOCK BALANCE
# The delay buffers to take out come from a session of their own
# (clock_rebalance_plan.tcl), in the first round only.
set ::rebalance_buffers {}
if {[info exists ::env(REBALANCE_LIST)] && $::env(REBALANCE_LIST) ne ""} {
  set list [open $::env(REBALANCE_LIST)]
  set ::rebalance_buffers [string trim [read $list]]
  close $list
}

proc report_mode {} {
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -format end -group_path_count 3
  report_worst_slack -min
  report_worst_slack -max
  report_check_types -max_capacitance -max_slew -max_fanout -violators
}

report_mode

# REPAIR
remove_fillers
source $::env(FASTROUTE_TCL)

# A removed buffer joins two nets, so each cell's connections are recorded too.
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

# Each delay buffer is taken out by hand ahead of incremental routing, which
# stopped on the joined net's old route (GRT-0703) when remove_buffers ran
# inside it. The joined net loses its wires and is marked for routing below.
set joined {}
foreach name $::rebalance_buffers {
  set buffer [[ord::get_db_block] findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer getFirstOutput] getNet]
  if {[llength [$output getBTerms]]} {
    error "clock balance: $name drives a port"
  }
  # The second inverter of a pair takes out the net that the first one joined
  set joined [lsearch -all -inline -not -exact $joined $output]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
  lappend joined $input
}
puts "clock balance: [llength $::rebalance_buffers] delay inverters taken out"

global_route -start_incremental
foreach net $joined {
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
}


# The step register's outputs run to every lane and load its double-drive
# flops beyond their limit, so each gets a strong buffer beside it. repair_design
# is not used: new nets have no parasitics here, and on wire-load estimates it
# put single-drive buffers on these long wires, far over their own limit.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
# Later rounds find the buffers in place.
set step_registers [get_cells {u_walsh_sequencer/ctl_step[*]*}]
if {[get_cells -quiet ctl_step_buffer_*] ne ""} { set step_registers {} }
foreach inst $step_registers {
  set location [[sta::sta_to_db_inst $inst] getLocation]
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/Q]]
  regexp {ctl_step\[([0-9]+)\]} [get_full_name $inst] -> bit
  # Without -buffer_name and -net_name, insert_buffer crashes in this version.
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
    -buffer_name ctl_step_buffer_$bit -net_name ctl_step_buffered_$bit \
    -location [list [expr {[lindex $location 0] / $micron}] [expr {[lindex $location 1] / $micron}]]
}

# Other drivers over their slew or load limit on sign-off's extraction (a
# lane distribution flop at 306.7 fF against 300 in one run) are sized up.
source $::env(COMMON_FLOW_DIR)/eco_electrical.tcl
mend_electrical

# Paths under the setup margin and 0.02 ns more in this round's mode are
# repaired by sizing and buffering before hold is, since the top flow's own
# repair judges its estimate, not this extraction (one run's top met the
# flow's checks and left a path from u_walsh_sequencer to u_bridge_core at
# +0.006 ns here, through gates at 1.2 and 1.9 ns of slew).
repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN) + 0.02}]

repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 0.02}] -setup_margin 0.0

# HOLD ENDPOINTS OF THE LAST CHECKS
# The checks time each mode at one corner, as sign-off does, and list the
# endpoints below the hold margin (eco_check.tcl). This session holds both
# corners, where an input's port budget counts from another reference
# register and the same endpoint can read as met. Each listed endpoint gets
# sg13g2_dlygate4sd1_1 cells in front of it, beside it, until its hold slack
# here has risen by what the checks missed plus 0.02 ns, six at most. An
# endpoint with less than 1 ns of setup slack, or whose hold this mode does
# not time, is left to the next round.
proc mend_hold_list {list_file} {
  set worst {}
  set file [open $list_file]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} continue
    lassign $line pin slack
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
  }
  close $file
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set index 0
  dict for {name slack} $worst {
    set need [expr {$::env(ECO_HOLD_MARGIN) + 0.02 - $slack}]
    if {$need <= 0.0} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "hold list: no pin $name" }
    set setup [get_property $pin slack_max]
    if {$setup < 1.0} {
      puts "hold list: $name left, setup slack $setup ns"
      continue
    }
    # A mode can leave an endpoint's hold untimed (the removal at
    # rst_axi_n's synchronizer is timed in shift mode alone), and then
    # nothing here can measure a delay cell, so the endpoint is left to a
    # round in a mode that times it.
    set start [get_property $pin slack_min]
    if {$start > 1e30} {
      puts "hold list: $name left, hold not timed in mode $::env(ECO_MODE)"
      continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]]
    set cells 0
    while {[get_property $pin slack_min] - $start < $need && $cells < 6} {
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name $net] -load_pins [list $pin] \
        -buffer_name hold_list_$index -net_name hold_list_net_$index -location $location
      incr index
      incr cells
    }
    puts [format "hold list: %s missed by %.3f ns, %d delay cells, hold slack here %.3f to %.3f ns" \
      $name [expr {-$slack}] $cells $start [get_property $pin slack_min]]
  }
}
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  mend_hold_list $::env(HOLD_LIST)
}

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
# Every net on a new, resized, moved, rewired or removed cell loses its wires
# and is routed again.
set touched {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [connections $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name facts} $original {
  if {[$block findInst $name] ne "NULL" && [lindex $facts 3] eq [connections [$block findInst $name]]} continue
  foreach net_name [lindex $facts 3] {
    set net [expr {$net_name eq "-" ? "NULL" : [$block findNet $net_name]}]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
  }
}
puts "ECO: [llength [dict keys $touched]] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A hold buffer placed at its load can be fed by a long Metal2 wire (a ratio
# of 236 in one run), so antennas are repaired after detailed routing, with
# diodes in front of the lanes' pins where a net into a lane breaks the rule.
source $::env(COMMON_FLOW_DIR)/macro_pin_diodes.tcl
repair_antennas_routed $route_args $::env(REPORTS_DIR)/6_0_eco_antenna_pass.log 3
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# ROUTER VIOLATIONS
source $::env(COMMON_FLOW_DIR)/route_drc.tcl
set router_left [route_until_clean $route_args $::env(REPORTS_DIR)/6_0_eco_drc.rpt 1]
set route_status [open $::env(RESULTS_DIR)/eco_route.txt w]
puts $route_status "router violations $router_left"
close $route_status

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_mode
write_db $::env(RESULTS_DIR)/6_1_fill.odb
