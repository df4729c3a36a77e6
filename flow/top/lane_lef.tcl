# LANE ABSTRACT
# The flow's abstract covers every layer that the lane uses with one
# obstruction, TopMetal1 too, where the lane has only its supply straps. Those
# straps are its supply pins, and the top lands its TopMetal2 straps on them,
# so the TopMetal1 obstruction is dropped and the pins stand alone.
set input [open $::env(LANE_LEF_IN)]
set text [read $input]
close $input

foreach name {VDD VSS} {
  if {![regexp "\n  PIN $name\n.*?LAYER TopMetal1 ;.*?\n  END $name\n" $text]} {
    error "$::env(LANE_LEF_IN) has no $name pin on TopMetal1"
  }
}
if {![regsub {(\n  OBS\n(?:    LAYER Metal\d ;\n     RECT [^\n]*\n)*)    LAYER TopMetal1 ;\n     RECT [^\n]*\n} $text {\1} text]} {
  error "$::env(LANE_LEF_IN) has no TopMetal1 obstruction to drop"
}

# PIN ANTENNA AREAS
# Each signal pin carries the gate area and the diffusion area that its net
# reaches inside the lane, so that the top's antenna check counts the lane's
# inputs and outputs. The areas are the cells' antenna models as the lane's
# database holds them. odb's Tcl interface returns no antenna lists, so they
# are read from its own LEF writer. Each area is given on the highest layer
# of the pin and its wiring in the lane, where the connection is complete.
read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set models $::env(LANE_LEF_OUT).models

proc antenna_areas {path} {
  set stream [open $path]
  set areas {}
  set key ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s+PIN (\S+)$} $line -> pin]} { set key $master/$pin }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([\d.eE+-]+)} $line -> kind area]} {
      set kind [string tolower $kind]
      if {![dict exists $areas $key $kind] || $area > [dict get $areas $key $kind]} {
        dict set areas $key $kind $area
      }
    }
  }
  close $stream
  return $areas
}

set areas {}
foreach library [[ord::get_db] getLibs] {
  odb::write_lef $library $models
  set areas [dict merge $areas [antenna_areas $models]]
}
file delete $models
if {![dict size $areas]} { error "the cells of $::env(LANE_ODB) carry no antenna models" }

proc highest {layers} {
  set top ""
  foreach layer $layers {
    if {[$layer getType] ne "ROUTING"} continue
    if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
  }
  return $top
}

set statements {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $areas $key gate]} { set gate [expr {$gate + [dict get $areas $key gate]}] }
    if {[dict exists $areas $key diff]} { set diff [expr {$diff + [dict get $areas $key diff]}] }
  }
  if {$gate == 0 && $diff == 0} { error "pin $name reaches no gate and no diffusion in the lane" }

  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [$box getTechLayer] }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        lappend layers [$decoder getLayer]
      }
    }
  }
  set layer [[highest $layers] getName]

  set lines {}
  if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer] }
  if {$gate > 0} { lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer] }
  dict set statements $name $lines
}

# The statements go between a pin's USE and its first PORT.
set edited {}
set pin ""
foreach line [split $text \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} { set placed 0 }
  if {$line eq "    PORT" && [dict exists $statements $pin] && !$placed} {
    lappend edited {*}[dict get $statements $pin]
    set placed 1
    dict unset statements $pin
  }
  lappend edited $line
}
if {[dict size $statements]} { error "no PIN in $::env(LANE_LEF_IN) for [lrange [dict keys $statements] 0 4]" }
set text [join $edited \n]

set output [open $::env(LANE_LEF_OUT) w]
puts -nonewline $output $text
close $output

# READ BACK
# OpenROAD must find the same areas on the abstract's own pins. odb's
# writer keeps six significant digits.
set written [antenna_areas $::env(LANE_LEF_OUT)]
set before [[ord::get_db] getLibs]
read_lef -library $::env(LANE_LEF_OUT)
set added [lmap library [[ord::get_db] getLibs] { expr {$library in $before ? [continue] : $library} }]
if {[llength $added] != 1} { error "reading $::env(LANE_LEF_OUT) gave [llength $added] libraries" }
odb::write_lef [lindex $added 0] $models
set read [antenna_areas $models]
file delete $models
set pins 0
dict for {key kinds} $written {
  incr pins
  dict for {kind area} $kinds {
    if {![dict exists $read $key $kind] || abs([dict get $read $key $kind] - $area) > max(1e-4, 1e-5 * $area)} {
      error "OpenROAD reads $key $kind area [expr {[dict exists $read $key $kind] ? [dict get $read $key $kind] : "none"}], written $area"
    }
  }
}
puts "LANE LEF antenna areas on $pins pins, read back by OpenROAD"
