# SRAM STACK
# Positions come from flow/floorplan.py. Each macro is found by its instance
# path, and its corner lies on the site and row grid of the core. The macros
# are set through the database, since place_macro sizes a mirrored or R270
# macro as if it were not turned.
source $::env(LANE_STACK_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {name orient x y} $lane_stack {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: found [llength $found] instances"
  }
  set inst [lindex $found 0]
  set left [expr {round($x * $dbu)}]
  set bottom [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  if {[$box xMin] != $left || [$box yMin] != $bottom} {
    error "macro $name: corner at [$box xMin] [$box yMin], wanted $left $bottom"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro $name: [$box xMin] [$box yMin] [$box xMax] [$box yMax] lies outside the core"
  }
  puts [format "macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
