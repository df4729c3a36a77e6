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

# DELAY BUFFERS
# Each buffer goes in front of the group's root, beside the one before it.
# The next buffer's effect is predicted from the last one's.
report_balance before
foreach {group root pins reference} $groups {
  set added 0
  set ranges [group_ranges $pins $reference]
  set step {}
  while {[group_early $ranges] && ($added == 0 || [group_margin $ranges $step] > [group_margin $ranges])} {
    if {$added == 40} {
      error "clock balance: $group still early after 40 delay buffers"
    }
    set box [[$block findInst $root] getBBox]
    set x [expr {([$box xMin] - ($added + 1) * $delay_width) / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects [get_pins $root/A]] \
      -load_pins [get_pins $root/A] -location [list $x $y] \
      -buffer_name ${root}_delay -net_name ${root}_delayed
    incr added
    estimate_parasitics -placement
    set before $ranges
    set ranges [group_ranges $pins $reference]
    set step {}
    foreach corner $::balance_corners {
      set delay [expr {[lindex [dict get $ranges $corner] 3] - [lindex [dict get $before $corner] 3]}]
      if {$delay <= 0.0} {
        error "clock balance: a delay buffer in front of $root added no delay ($corner)"
      }
      dict set step $corner $delay
    }
  }
  puts [format "clock balance: %d delay buffers in front of %s, margin %.3f ns" $added $root [group_margin $ranges]]
}
report_balance after
