# LANE PIN DIODES
# The lane's abstract carries no antenna areas, so the router can't see the
# gates behind a lane input or the driver behind a lane output, and a top wire
# into either can break the antenna rule in the merged GDS. Each lane input
# gets a diode beside its pin, and each top gate that a lane output drives gets
# one beside it, before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $::env(TOP_MACRO_HALO) halo_x halo_y
set clearance [expr {round(($halo_y + 1.0) * $dbu)}]

proc add_diode {block master net x y} {
  set name "lane_diode_[incr ::lane_diode_count]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::lane_diode_count 0
set input_diodes 0
set load_diodes 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} continue
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      # Beside the pin, outside the halo on the pin's edge
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - $clearance - $row_height}]
      } else {
        set y [expr {[$box yMax] + $clearance}]
      }
      add_diode $block $diode_master $net $x $y
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set location [[$load getInst] getLocation]
        add_diode $block $diode_master $net [lindex $location 0] [lindex $location 1]
        incr load_diodes
      }
    }
  }
}
puts "lane pin diodes: $input_diodes at lane inputs, $load_diodes at gates driven by lanes"

global_connect
detailed_placement
check_placement -verbose
