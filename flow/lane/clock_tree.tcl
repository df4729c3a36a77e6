# CLOCK TRUNK AHEAD OF THE TREE BUILDER
# The trunk is a balanced binary tree of inverters from the clk_core pin down
# to one tap buffer for each group of about 40 registers and one for each
# SRAM. Every tap sits at the same depth with the same number of stages, and
# the tree builder is then run on the tap nets alone.

# ORFS sources this file inside a procedure, so the values that the
# procedures below share are declared global.
global block dbu macro_boxes macro_margin core_box nodes node_count
global trunk_master trunk_index level_repeaters delay_master delay_index

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(LANE_STACK_TCL)

set trunk_cell sg13g2_inv_16
set tap_cell sg13g2_buf_8
set leaf_cell sg13g2_buf_16
set tap_size 40
set stage_length 200.0
set macro_margin 20.0

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# CLOCK NET AND SINKS
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# SRAMs and the placement blockages of the side channels
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Boxes whose margins meet are merged, so that a point between the two
# SRAMs of a pair leaves both, instead of landing in the gap between them,
# which has no rows.
set merged 1
while {$merged} {
  set merged 0
  set count [llength $macro_boxes]
  for {set i 0} {$i < $count && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
      lassign [lindex $macro_boxes $i] ax0 ay0 ax1 ay1
      lassign [lindex $macro_boxes $j] bx0 by0 bx1 by1
      if {$ax0 - 2 * $macro_margin < $bx1 && $bx0 - 2 * $macro_margin < $ax1 &&
          $ay0 - 2 * $macro_margin < $by1 && $by0 - 2 * $macro_margin < $ay1} {
        set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set macro_boxes [lreplace [lreplace $macro_boxes $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

set register_sinks {}
set macro_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {![get_property $pin is_register_clock] && ![[$inst getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set sink [list $pin [microns $x] [microns $y]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_sinks [$inst getName] $sink
  } else {
    lappend register_sinks $sink
  }
}

# GEOMETRY
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Cells must not land on an SRAM, its halo or a side channel, so a point
# there is moved to the nearest edge, and then into the core. Inside the
# halo the legalizer moved trunk cells up to 175 um, which undid the
# matching.
proc legal_point {x y} {
  global macro_boxes macro_margin core_box
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $macro_margin && $x < $x1 + $macro_margin && $y > $y0 - $macro_margin && $y < $y1 + $macro_margin} {
      set moves [list \
        [list [expr {$y - $y0 + $macro_margin}] $x [expr {$y0 - $macro_margin}]] \
        [list [expr {$y1 + $macro_margin - $y}] $x [expr {$y1 + $macro_margin}]] \
        [list [expr {$x - $x0 + $macro_margin}] [expr {$x0 - $macro_margin}] $y] \
        [list [expr {$x1 + $macro_margin - $x}] [expr {$x1 + $macro_margin}] $y]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  lassign $core_box cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0 + 2.0), $cx1 - 8.0)}]
  set y [expr {min(max($y, $cy0 + 2.0), $cy1 - 6.0)}]
  return [list $x $y]
}

# Halves a list of items ({name x y} or longer) along its wider side, with
# the share of the count given by part.
proc split_points {points part} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set cut [expr {max(1, min([llength $points] - 1, round([llength $points] * $part)))}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc group_points {points count} {
  if {$count <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  set low [expr {$count / 2}]
  lassign [split_points $points [expr {double($low) / $count}]] first second
  return [concat [group_points $first $low] [group_points $second [expr {$count - $low}]]]
}

# REGISTER GROUPS BY BAND
set band_sinks [dict create]
foreach sink $register_sinks {
  set y [lindex $sink 2]
  set best ""
  set best_distance 1e9
  foreach {band low high} $lane_bands {
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $band
      set best_distance $distance
    }
  }
  dict lappend band_sinks $best $sink
}

set groups {}
dict for {band sinks} $band_sinks {
  set count [expr {max(1, round([llength $sinks] / double($tap_size)))}]
  foreach group [group_points $sinks $count] {
    lappend groups $group
  }
}

# TAP BUFFERS
# insert_buffer puts a buffer into the module of its loads and names it
# there, so the new instance is found through the net of its first load.
# The tap net is renamed to a top-level name, since the tree builder finds
# no net whose hierarchical name holds an escaped bracket.
proc insert_tap_buffer {cell pins x y name} {
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $net rename ${name}_net
  return [[[$net getFirstOutput] getInst] getName]
}

# Each SRAM gets two buffers of the leaf cell below its tap, in place of the
# root and leaf buffers that the tree builder puts below a register tap.
set taps {}
set tap_nets {}
set index 0
foreach group $groups {
  lassign [legal_point {*}[centroid $group]] x y
  set pins [lmap sink $group {lindex $sink 0}]
  set tap [insert_tap_buffer $tap_cell $pins $x $y clock_tap_$index]
  lappend taps [list $tap $x $y]
  lappend tap_nets [[[$block findInst $tap] getFirstOutput] getNet]
  incr index
}

dict for {macro sinks} $macro_sinks {
  lassign [centroid $sinks] x y
  set box [[$block findInst $macro] getBBox]
  set outward [expr {$y < ([microns [$box yMin]] + [microns [$box yMax]]) / 2 ? -1.0 : 1.0}]
  set pins [lmap sink $sinks {lindex $sink 0}]
  set names [list clock_sram_leaf_$index clock_sram_root_$index clock_tap_$index]
  set cells [list $leaf_cell $leaf_cell $tap_cell]
  foreach name $names cell $cells step {1 2 3} {
    lassign [legal_point $x [expr {$y + $outward * ($macro_margin + 4.0 * $step)}]] bx by
    set tap [insert_tap_buffer $cell $pins $bx $by $name]
    set pins [get_pins $tap/A]
  }
  lappend taps [list $tap $bx $by]
  incr index
}

# TRUNK TOPOLOGY
# Nodes are dicts keyed by id: position, children and depth. The taps are
# the leaves, and every leaf ends at the same depth.
set nodes [dict create]
set node_count 0

proc build_node {items depth} {
  global nodes node_count
  set id node_[incr node_count]
  if {$depth == 0} {
    dict set nodes $id [dict create tap [lindex $items 0 0] x [lindex $items 0 1] y [lindex $items 0 2] children {}]
    return $id
  }
  if {[llength $items] == 1} {
    set children [list [build_node $items [expr {$depth - 1}]]]
  } else {
    set children [lmap half [split_points $items 0.5] {build_node $half [expr {$depth - 1}]}]
  }
  set xs [lmap child $children {dict get $nodes $child x}]
  set ys [lmap child $children {dict get $nodes $child y}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  dict set nodes $id [dict create tap "" x $x y $y children $children]
  return $id
}

set depth [expr {int(ceil(log([llength $taps]) / log(2)))}]
set root [build_node $taps $depth]

# A node with one child stands halfway between its parent and the child, so
# that its wire matches its neighbours' at that level.
proc place_nodes {id parent_x parent_y level} {
  global nodes
  set node [dict get $nodes $id]
  set children [dict get $node children]
  if {[llength $children] == 1 && [dict get $node tap] eq ""} {
    set child [lindex $children 0]
    dict set nodes $id x [expr {($parent_x + [dict get $nodes $child x]) / 2.0}]
    dict set nodes $id y [expr {($parent_y + [dict get $nodes $child y]) / 2.0}]
  }
  if {[dict get $node tap] eq ""} {
    lassign [legal_point [dict get $nodes $id x] [dict get $nodes $id y]] x y
    dict set nodes $id x $x
    dict set nodes $id y $y
  }
  dict set nodes $id level $level
  foreach child $children {
    place_nodes $child [dict get $nodes $id x] [dict get $nodes $id y] [expr {$level + 1}]
  }
}
place_nodes $root $pin_x $pin_y 0

# REPEATERS
# Every edge of one level gets as many repeaters as its longest edge needs,
# so that all paths keep the same number of stages.
proc edge_length {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set level_repeaters [dict create]
dict for {id node} $nodes {
  foreach child [dict get $node children] {
    set level [dict get $nodes $child level]
    set length [edge_length [dict get $node x] [dict get $node y] [dict get $nodes $child x] [dict get $nodes $child y]]
    set needed [expr {int(ceil($length / $stage_length)) - 1}]
    if {![dict exists $level_repeaters $level] || $needed > [dict get $level_repeaters $level]} {
      dict set level_repeaters $level $needed
    }
  }
}
set spine_repeaters [expr {int(ceil([edge_length $pin_x $pin_y [dict get $nodes $root x] [dict get $nodes $root y]] / $stage_length)) - 1}]
set inverters [expr {$spine_repeaters + $depth}]
dict for {level count} $level_repeaters {
  incr inverters $count
}
if {$inverters % 2} {
  incr spine_repeaters
}

# TRUNK CELLS AND NETS
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_index 0

proc add_trunk_cell {x y input_net} {
  global block trunk_master trunk_index dbu
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$trunk_index]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_net_$trunk_index]
  $net setSigType CLOCK
  incr trunk_index
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Repeaters are spread along a vertical-first route, each moved off the SRAMs.
proc add_repeaters {x0 y0 x1 y1 count input_net} {
  set net $input_net
  set length [edge_length $x0 $y0 $x1 $y1]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count + 1)}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set net [add_trunk_cell {*}[legal_point $x $y] $net]
  }
  return $net
}

proc wire_node {id input_net} {
  global nodes block level_repeaters
  set node [dict get $nodes $id]
  if {[dict get $node tap] ne ""} {
    set iterm [[$block findInst [dict get $node tap]] findITerm A]
    $iterm disconnect
    $iterm connect $input_net
    return
  }
  set net [add_trunk_cell [dict get $node x] [dict get $node y] $input_net]
  foreach child [dict get $node children] {
    set count [dict get $level_repeaters [dict get $nodes $child level]]
    set child_net [add_repeaters [dict get $node x] [dict get $node y] \
      [dict get $nodes $child x] [dict get $nodes $child y] $count $net]
    wire_node $child $child_net
  }
}

set spine_net [add_repeaters $pin_x [lindex $core_box 3] [dict get $nodes $root x] [dict get $nodes $root y] \
  $spine_repeaters $clock_net]
wire_node $root $spine_net

puts [format "clock trunk: %d register taps, %d SRAM taps, depth %d, %d spine repeaters, %d trunk inverters" \
  [llength $groups] [dict size $macro_sinks] $depth $spine_repeaters $trunk_index]
puts "clock trunk repeaters by level: $level_repeaters"

# TRUNK BALANCE
# Trunk branches that detour round the SRAMs reach their taps up to 0.36 ns
# late. Every earlier tap gets pairs of identical delay inverters in front
# of it until it lies within one pair of the latest, since a pair delays
# rise and fall alike.
set delay_master [[ord::get_db] findMaster sg13g2_inv_2]
set delay_index 0

proc add_delay_pair {tap} {
  global block delay_master delay_index dbu
  set iterm [[$block findInst $tap] findITerm A]
  set net [$iterm getNet]
  set box [[$block findInst $tap] getBBox]
  $iterm disconnect
  foreach step {0 1} {
    set inst [odb::dbInst_create $block $delay_master clock_delay_$delay_index]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_delay_net_$delay_index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
    incr delay_index
  }
  $iterm connect $net
}

proc tap_arrivals {taps} {
  estimate_parasitics -placement
  set arrivals {}
  foreach tap $taps {
    set name [lindex $tap 0]
    lappend arrivals $name [get_property [get_pins $name/A] arrival_max_rise]
  }
  return $arrivals
}

detailed_placement
set_propagated_clock [all_clocks]
set arrivals [tap_arrivals $taps]
set first_spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
set pair_delay 0.06
for {set round 0} {$round < 12} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early [dict keys [dict filter $arrivals script {tap arrival} {expr {$latest - $arrival > $pair_delay}}]]
  if {![llength $early]} break
  foreach tap $early {
    add_delay_pair $tap
  }
  detailed_placement
  set before $arrivals
  set arrivals [tap_arrivals $taps]
  set steps [lmap tap $early {expr {[dict get $arrivals $tap] - [dict get $before $tap]}}]
  set pair_delay [expr {max(0.02, [tcl::mathfunc::min {*}$steps] * 0.9)}]
}
unset_propagated_clock [all_clocks]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "clock trunk balance: %d delay inverters, tap arrivals spread %.3f ns, before %.3f ns" \
  $delay_index $spread $first_spread]

# TREE BUILDER BELOW THE TAPS
# CTS_ARGS replaces every other CTS_* setting, so the fanout limit of 8
# comes back as the cluster size. A tap's registers lie within a few hundred
# microns, and the long buffer distance keeps repeaters out of its tree so
# that every tap gets the same depth below it.
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tap_nets {$net getName}] \
  -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 300 -buf_list $leaf_cell]
