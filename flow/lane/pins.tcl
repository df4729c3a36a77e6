# PIN TABLE
# Each row gives an edge and a port, scalar or with its bits, in order from
# west to east. South pins spread over band A; north pins sit at a
# fixed pitch around clk_core, which lands on the middle of the edge.
set table [open $::env(LANE_PIN_TABLE)]
gets $table
set order {south {} north {}}
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line "\t"] edge port bits
  if {$bits eq "-"} {
    set names [list $port]
  } else {
    lassign [split $bits :] first last
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pin table names $name, which the netlist does not have"
    }
    dict lappend order $edge $name
  }
}
close $table

set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni [dict get $order south] && $name ni [dict get $order north]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "pins missing from the table: $missing"
}

# PLACEMENT
set layer $::env(LANE_PIN_LAYER)
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set track 0.48
set pin_size {0.24 0.96}

set centre [expr {round(($core_west + $core_east) / 2 / $track) * $track}]

# South pins spread between the coefficient columns
source $::env(LANE_STACK_TCL)
lassign $lane_south_span south_west south_east
set south [dict get $order south]
set span [expr {$south_east - $south_west - 40.0}]
set pitch [expr {floor($span / ([llength $south] - 1) / $track) * $track}]
set x [expr {$centre - (([llength $south] - 1) / 2) * $pitch}]
foreach name $south {
  place_pin -pin_name $name -layer $layer -location [list $x $die_south] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set north [dict get $order north]
set pitch [expr {8 * $track}]
set x [expr {$centre - [lsearch -exact $north clk_core] * $pitch}]
foreach name $north {
  place_pin -pin_name $name -layer $layer -location [list $x $die_north] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
