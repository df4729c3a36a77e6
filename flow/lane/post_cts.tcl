# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are
# read again on the built tree before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REGISTERS ON TRUNK NETS
# The tree builder can hang a few registers straight on a long net that also
# drives clock buffers, some of which cross the SRAM rows, and their clock
# slew reached 320 ps at the typical corner. Each such register gets a
# buffer of its own beside it, as its neighbours have at the leaves. Below
# the planned trunk's taps such nets stay within a group of registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_net [expr {200 * $dbu}]
set count 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set registers {}
  set buffers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      lappend registers $iterm
    } elseif {![$master isBlock]} {
      incr buffers
    }
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$buffers == 0 || $span < $long_net} continue
  foreach iterm $registers {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_16 \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name trunk_sink_buffer_$count -net_name trunk_sink_clk_$count
    incr count
  }
}
puts "buffered $count registers on trunk nets"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK ARRIVALS AND DUTY
# The slow corner sets the arrivals that the session reports.
source [file join [file dirname [info script]] clock_tree_report.tcl]
