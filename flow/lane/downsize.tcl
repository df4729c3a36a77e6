source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES AND DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
source $::env(COMMON_FLOW_DIR)/layer_rc.tcl
source $::env(COMMON_FLOW_DIR)/extract.tcl
read_corners $::env(RESULTS_DIR)/6_0_down_input

# CONSTRAINTS
# The flow's SDC bounds all three sign-off modes in one session. It is wide
# mode with scan enable free, so its setup slack is at most that of wide,
# narrow (a longer period) and shift (the same paths at 40 ns), and it holds
# every hold check of the three, which do not depend on the period. A cell
# that keeps its margins here keeps them in every mode.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
foreach sram {u_coef_u u_coef_l u_acc0 u_acc1 u_acc2} {
  set_clock_uncertainty -hold 0.05 [get_pins $sram/u_macro/A_CLK]
  set_clock_uncertainty -hold 0.05 [get_pins $sram/u_macro/B_CLK]
}

source $::env(COMMON_FLOW_DIR)/eco_electrical.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set candidate_slack $::env(DOWNSIZE_SLACK)

# Rerouting the nets of 1,600 resized cells cost 0.05 to 0.12 ns of setup on
# the lane, so the resizing keeps DOWNSIZE_GUARD above both margins. What
# rerouting takes beyond that is left to the rounds after this stage.
set setup_limit [expr {$setup_margin + $::env(DOWNSIZE_GUARD)}]
set hold_limit [expr {$hold_margin + $::env(DOWNSIZE_GUARD)}]

proc report_lane {} {
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -format end -group_path_count 3
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_capacitance -max_slew -max_fanout -violators
}

proc lane_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / double($micron * $micron)}
}

report_lane
puts "standard cell area before: [format %.1f [lane_area]] um2"

# SMALLER TWINS
# A twin has the same name but a lower drive, the same pins and the same
# height, and is not on the dont-use list.
proc master_pins {master} {
  lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}
set family {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] -> base drive]} continue
    if {[lsearch -exact $::env(DONT_USE_CELLS) [$master getName]] >= 0} continue
    dict lappend family $base [list $drive $master]
  }
}
proc smaller_twin {master} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] -> base drive]} { return "" }
  set best ""
  set best_drive 0
  foreach entry [dict get $::family $base] {
    lassign $entry size twin
    if {$size >= $drive || $size <= $best_drive} continue
    if {[$twin getHeight] != [$master getHeight] || [master_pins $twin] ne [master_pins $master]} continue
    set best $twin
    set best_drive $size
  }
  return $best
}

# CANDIDATES
# Clock tree cells, tie cells, fillers, taps, diodes and macros are never
# resized. They either have no twin or are on a clock net. Registers are left
# alone too: a smaller twin loads the tree's leaf less, and moves the clock of
# every other register on it.
proc on_clock {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}
proc worst_setup {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
# OpenSTA escapes the brackets in hierarchical names, so cells are named
# as the database names them.
proc db_name {inst} {
  [sta::sta_to_db_inst $inst] getName
}
set sta_cell {}
foreach inst [sta::network_leaf_instances] {
  dict set sta_cell [db_name $inst] $inst
}

# The logic between the lane's ports and its first or last registers is
# timed alone against a port budget and a driving cell; at the top the real
# driver and load differ. In one run the stage took the scan_in port buffer
# from buf_2 to buf_1 and the wire buffer after it from buf_8 to buf_2, and
# flat timing of the block then missed setup by 0.057 ns on that path, which
# the lane alone met. Cells on such port paths keep their size.
proc port_path_cells {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend nets [list $net [$bterm getIoType]]
  }
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net direction
      foreach iterm [$net getITerms] {
        # Forward from inputs through loads, backward from outputs through drivers
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] 1
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [list $other_net $direction]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set port_cells [port_path_cells]
puts "port paths: [dict size $port_cells] cells keep their size"

proc candidates {} {
  set found {}
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch] || [dict exists $::frozen [$db_inst getName]]} continue
    if {[dict exists $::port_cells [$db_inst getName]]} continue
    set twin [smaller_twin [$db_inst getMaster]]
    if {$twin eq "" || [on_clock $inst]} continue
    if {[worst_setup $inst] <= $::candidate_slack} continue
    lappend found [list $inst $twin]
  }
  return $found
}

# CHECKS
# An endpoint is short where it misses a margin. One that was short before
# the edits must not get worse, and every other one must stay clear. Each
# search frees the paths of the one before, so the resized cells on a path
# are collected at once.
proc short_endpoints {setup_margin hold_margin} {
  set short {}
  foreach {side margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set key [list $side [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if {![dict exists $short $key] || $slack < [lindex [dict get $short $key] 0]} {
        dict set short $key [list $slack [path_culprits $path]]
      }
    }
  }
  return $short
}
# The worst slew or load slack of each driver over a limit. A driver that
# was over before must not get worse.
proc electrical_slack {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set worst {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
      set driver_name [db_name $inst]
      if {![dict exists $worst $driver_name] || $slack < [dict get $worst $driver_name]} {
        dict set worst $driver_name $slack
      }
    }
  }
  return $worst
}

# A weaker driver also slows the edges of the stages after it, so a driver
# over its limit is traced back two stages.
proc electrical_culprits {name} {
  set culprits {}
  set stage [list [dict get $::sta_cell $name]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $stage {
      set inst_name [db_name $inst]
      if {[dict exists $::resized $inst_name]} { dict set culprits $inst_name 1 }
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend next [get_cells -of_objects $driver]
        }
      }
    }
    set stage $next
  }
  dict keys $culprits
}

# Every resized cell on an offending path, and every resized load of a net on
# it, goes back. A smaller load speeds up the driver ahead of it, which is
# how a hold check that no resized cell lies on gets worse.
# A path through a port has points that belong to no leaf cell, and
# sta_to_db_inst refuses them.
proc path_culprits {path} {
  set culprits {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![catch {db_name [get_cells -quiet -of_objects $pin]} name] && [dict exists $::resized $name]} {
      dict set culprits $name 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![catch {db_name [get_cells -quiet -of_objects $load]} name] && [dict exists $::resized $name]} {
        dict set culprits $name 1
      }
    }
  }
  dict keys $culprits
}

proc restore {name} {
  replace_cell [dict get $::sta_cell $name] [[dict get $::resized $name] getName]
  dict unset ::resized $name
  dict set ::frozen $name 1
}

# RESIZING
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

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

set resized {}
set frozen {}
set short_at_margins [short_endpoints $setup_margin $hold_margin]
set short_before [short_endpoints $setup_limit $hold_limit]
set electrical_before [electrical_slack]
puts "before: [dict size $short_before] endpoints within $::env(DOWNSIZE_GUARD) ns of the margins,\
  [dict size $electrical_before] drivers over slew or load"

for {set pass 1} {$pass <= $::env(DOWNSIZE_PASSES)} {incr pass} {
  set chosen [candidates]
  puts "pass $pass: [llength $chosen] cells with more than $candidate_slack ns of setup slack and a smaller twin"
  if {![llength $chosen]} break
  set this_pass {}
  foreach entry $chosen {
    lassign $entry inst twin
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    if {![dict exists $resized $name]} { dict set resized $name [$db_inst getMaster] }
    replace_cell $inst [$twin getName]
    dict set this_pass $name 1
  }

  for {set round 1} {$round <= 10} {incr round} {
    set culprits {}
    set offending 0
    set orphans {}
    dict for {key entry} [short_endpoints $setup_limit $hold_limit] {
      lassign $entry slack names
      if {[dict exists $short_before $key] && $slack >= [lindex [dict get $short_before $key] 0] - 0.0005} continue
      incr offending
      foreach name $names { dict set culprits $name 1 }
      if {![llength $names]} { puts "  no resized cell on or beside $key ($slack ns)"; lappend orphans [lindex $key 1] }
    }
    dict for {name slack} [electrical_slack] {
      if {[dict exists $electrical_before $name] && $slack >= [dict get $electrical_before $name] - 0.0005} continue
      incr offending
      set names [electrical_culprits $name]
      foreach culprit $names { dict set culprits $culprit 1 }
      if {![llength $names]} { puts "  no resized cell ahead of driver $name" }
    }
    puts "pass $pass round $round: $offending offending endpoints or drivers, [dict size $culprits] cells restored"
    if {!$offending} break
    # Where no resized cell lies on or beside an offending path, the resized
    # cells in its fan-in cone go back.
    foreach endpoint $orphans {
      set target [get_pins -quiet $endpoint]
      if {$target eq ""} { set target [get_ports $endpoint] }
      foreach inst [get_fanin -to $target -flat -only_cells] {
        set name [db_name $inst]
        if {[dict exists $resized $name]} { dict set culprits $name 1 }
      }
    }
    if {![dict size $culprits]} {
      dict for {name _} $this_pass {
        if {[dict exists $resized $name]} { dict set culprits $name 1 }
      }
    }
    dict for {name _} $culprits { restore $name }
  }
  if {$offending} { error "downsize: pass $pass still has $offending offending endpoints or drivers" }
}

# RESIZED CELLS
set listing [open $::env(RESULTS_DIR)/downsized.tsv w]
set counts {}
dict for {name first} $resized {
  set now [[[ord::get_db_block] findInst $name] getMaster]
  if {$now eq $first} continue
  puts $listing "$name\t[$first getName]\t[$now getName]"
  dict incr counts "[$first getName] -> [$now getName]"
}
close $listing
dict for {change count} $counts { puts "  $change: $count" }
puts "downsized cells: [tcl::mathop::+ 0 {*}[dict values $counts]]"
report_lane

# LEGALIZATION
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
# A twin's pins lie elsewhere in the cell, so every net of a resized or moved
# cell is routed again.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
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
puts "downsize: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_downsize_drc.rpt -output_maze $::env(RESULTS_DIR)/downsize_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
if {[repair_antennas -iterations 5]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_downsize_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "standard cell area after: [format %.1f [lane_area]] um2"

# RESULT
# Timing is judged again on a fresh extraction of the routed result.
extract_corners $::env(RESULTS_DIR)/6_0_down_output
report_lane
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [electrical_violations]
set worse 0
dict for {key entry} [short_endpoints $setup_margin $hold_margin] {
  if {![dict exists $short_at_margins $key] || [lindex $entry 0] < [lindex [dict get $short_at_margins $key] 0] - 0.0005} {
    incr worse
  }
}
set verdict [expr {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0 ? "met" : "short"}]
set status [open $::env(RESULTS_DIR)/down_status.txt w]
puts $status "$verdict setup $setup hold $hold electrical $electrical worse $worse"
close $status
puts "downsize status: $verdict setup $setup hold $hold electrical $electrical worse $worse"
