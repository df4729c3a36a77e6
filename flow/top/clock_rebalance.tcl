# CLOCK BALANCE ON THE ROUTED TOP
# On sign-off's extraction the south branch ran 0.38 ns later than the balance
# after the tree had estimated, and the port registers saw the clock after
# the lanes' latest flop. So delay buffers come out of a group's chain where
# that widens its narrowest margin to the lane window over both corners. Each
# buffer's share is its own stage delay on the extraction. The buffers are
# chosen here and taken out in the ECO's repair step. The delay elements are
# pairs of inverters, so a pair is the unit taken out.
source $::env(TOP_FLOW)/clock_groups.tcl

# The delay buffers in front of ROOT, the nearest first
proc delay_chain {root} {
  set chain {}
  set inst [[ord::get_db_block] findInst $root]
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match ${root}_delay* [$driver getName]]} break
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

report_balance routed
set ::rebalance_buffers {}
foreach {group root pins} {north clk_core_north_tap_buffer ::north_pins south clk_core_channel_buffer ::south_pins} {
  set ranges [group_ranges $pins lanes]
  set chain [delay_chain $root]
  set best 0
  set best_margin [group_margin $ranges]
  set shift {}
  foreach corner $::balance_corners { dict set shift $corner 0.0 }
  # The chain holds pairs of inverters, which come out two at a time
  for {set count 1} {$count <= [llength $chain]} {incr count} {
    set delay_cell [lindex $chain [expr {$count - 1}]]
    set buffer [$delay_cell getName]
    set input [arrival_range [list $buffer/A] $::core_clock]
    set output [arrival_range [list $buffer/[[[$delay_cell getFirstOutput] getMTerm] getName]] $::core_clock]
    foreach corner $::balance_corners {
      set stage [expr {[lindex [dict get $output $corner] 1] - [lindex [dict get $input $corner] 1]}]
      dict set shift $corner [expr {[dict get $shift $corner] - $stage}]
    }
    if {$count % 2} continue
    set margin [group_margin $ranges $shift]
    if {$margin > $best_margin} {
      set best $count
      set best_margin $margin
    }
  }
  puts [format "clock balance: %s takes %d of %d delay inverters out, margin %.3f to %.3f ns" \
          $group $best [llength $chain] [group_margin $ranges] $best_margin]
  foreach inst [lrange $chain 0 [expr {$best - 1}]] { lappend ::rebalance_buffers [$inst getName] }
}
