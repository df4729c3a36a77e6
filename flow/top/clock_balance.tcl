# CLOCK BALANCE
# A lane's flops see their clock between the lane's min_clock_tree_path and
# max_clock_tree_path (its Liberty views) after its clk_core pin. The top's
# clk_core registers must see theirs within that window, so buffers are put
# in front of the north tap and of the channel driver while each buffer
# widens the narrowest margin between a group's registers and the window's
# edges, over the slow and fast corners. These buffers scale with the corner
# more than the lane's tree does, so one count can't centre both corners.
#
# clk_axi's tree is then delayed in the same way to clk_core's registers,
# both counted from their test muxes. In the shift mode clk_scan drives both
# trees, and the bridge crossings and the AXI ports are timed as one clock.
source $::env(TOP_FLOW)/clock_groups.tcl

# DELAY PAIRS
# Delay goes in front of the group's root as pairs of identical inverters, so
# that both edges of clk_core cross them alike. Buffers stretch one phase: a
# chain of sixteen sg13g2_buf_2 took 84 ps from the low phase at the slow
# corner. Each pair goes at the head of the chain, left of the one before it,
# so every inverter but the last drives its neighbour. The next pair's effect
# is predicted from the last one's.
proc insert_delay_pair {head root index x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::delay_master]
  set load [[$block findInst $head] findITerm A]
  set net [$load getNet]
  $load disconnect
  foreach stage {first second} offset [list 0 [$master getWidth]] {
    set inst [odb::dbInst_create $block $master ${root}_delay${index}_$stage]
    $inst setOrient [[$block findInst $root] getOrient]
    $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${root}_delayed${index}_$stage]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $load connect $net
  return ${root}_delay${index}_first
}

report_balance before
foreach {group root pins reference} $groups {
  set added 0
  set ranges [group_ranges $pins $reference]
  set step {}
  set head $root
  while {[group_early $ranges] && ($added == 0 || [group_margin $ranges $step] > [group_margin $ranges])} {
    if {$added == 40} {
      error "clock balance: $group still early after 40 delay pairs"
    }
    set box [[$block findInst $root] getBBox]
    set x [expr {([$box xMin] - ($added + 1) * $delay_width) / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set head [insert_delay_pair $head $root $added $x $y]
    incr added
    estimate_parasitics -placement
    set before $ranges
    set ranges [group_ranges $pins $reference]
    set step {}
    foreach corner $::balance_corners {
      set delay [expr {[lindex [dict get $ranges $corner] 3] - [lindex [dict get $before $corner] 3]}]
      if {$delay <= 0.0} {
        error "clock balance: a delay pair in front of $root added no delay ($corner)"
      }
      dict set step $corner $delay
    }
  }
  puts [format "clock balance: %d delay pairs in front of %s, margin %.3f ns" $added $root [group_margin $ranges]]
}
report_balance after
