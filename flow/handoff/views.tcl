source [file join [file dirname [info script]] session.tcl]

# The flow's own list of physical-only masters. Its helpers file reads
# REPORTS_DIR when it is sourced.
if {![info exists ::env(REPORTS_DIR)]} { set ::env(REPORTS_DIR) [pwd] }
source $::env(FLOW_HOME)/scripts/util.tcl

handoff_load 0
set block [ord::get_db_block]
set cell [handoff_env HANDOFF_CELL]
if {[$block getName] ne $cell} { handoff_fail "the database holds [$block getName], not $cell" }
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
set physical [find_physical_only_masters]
set netlist [handoff_env HANDOFF_NETLIST]
set power_netlist [handoff_env HANDOFF_POWER_NETLIST]
write_verilog -remove_cells $physical $netlist
write_verilog -include_pwr_gnd -remove_cells $physical $power_netlist
handoff_require $netlist netlist
handoff_require $power_netlist "netlist with supplies"
puts "HANDOFF netlists without [llength $physical] physical-only masters"

# ABSTRACT
# The abstract covers each layer in use with one obstruction. Over the
# supply pins on HANDOFF_PIN_LAYER, which the parent's grid lands on, that
# obstruction is cut into the rectangles between the pins, so the rest of
# the layer stays closed to the parent's wiring. Without HANDOFF_PIN_LAYER
# the abstract is left as written.
set lef [handoff_env HANDOFF_LEF]
write_abstract_lef -bloat_occupied_layers $lef
handoff_require $lef abstract

if {[info exists ::env(HANDOFF_PIN_LAYER)] && $::env(HANDOFF_PIN_LAYER) ne ""} {
  set pin_layer $::env(HANDOFF_PIN_LAYER)
  set layer [[ord::get_db_tech] findLayer $pin_layer]
  if {$layer eq "NULL"} { handoff_fail "no layer $pin_layer" }
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  if {![llength $pins]} { handoff_fail "no pin of $cell lies on $pin_layer" }

  set input [open $lef]
  set text [read $input]
  close $input
  # Obstruction layers are indented by four spaces, pin layers by six.
  set section "\n    LAYER $pin_layer ;\n     RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;\n"
  if {[regexp -all $section $text] != 1} { handoff_fail "$lef has no single obstruction on $pin_layer" }
  regexp $section $text -> left bottom right top
  set cover [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]

  # Cells of the grid through every edge, kept where no pin covers them and
  # joined along each row
  set xs [lsort -integer -unique [concat [lindex $cover 0] [lindex $cover 2] \
    [lmap pin $pins { lindex $pin 0 }] [lmap pin $pins { lindex $pin 2 }]]]
  set ys [lsort -integer -unique [concat [lindex $cover 1] [lindex $cover 3] \
    [lmap pin $pins { lindex $pin 1 }] [lmap pin $pins { lindex $pin 3 }]]]
  proc um {value} { regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] "" }
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    if {$y0 < [lindex $cover 1] || $y1 > [lindex $cover 3]} continue
    set run ""
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      set open [expr {$x0 < [lindex $cover 0] || $x1 > [lindex $cover 2]}]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} { set open 1 }
      }
      if {!$open && $run eq ""} { set run $x0 }
      if {$open && $run ne ""} {
        lappend rects "     RECT  [um $run] [um $y0] [um $x0] [um $y1] ;"
        set run ""
      }
    }
    if {$run ne ""} { lappend rects "     RECT  [um $run] [um $y0] [um [lindex $xs end]] [um $y1] ;" }
  }
  regsub $section $text "\n    LAYER $pin_layer ;\n[join $rects \n]\n" text
  set output [open $lef w]
  puts -nonewline $output $text
  close $output
  puts "HANDOFF abstract with [llength $pins] pin shapes on $pin_layer, obstructed between them by [llength $rects] rectangles"
}

# SPECTRAL PIN ORDER
# Position is the pin's centre along its edge. The table follows the order
# of HANDOFF_PIN_ORDER, whose "middle" pins are the control pins.
if {[info exists ::env(HANDOFF_PIN_ORDER)] && $::env(HANDOFF_PIN_ORDER) ne ""} {
  handoff_require $::env(HANDOFF_PIN_ORDER) "pin order"
  set die [$block getDieArea]
  set lane_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sbs_lane"} continue
    if {![regexp {(\d+)$} [$inst getName] -> slot]} continue
    set box [$inst getBBox]
    dict set lane_spans $slot [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }

  set table [open $::env(HANDOFF_PIN_ORDER)]
  if {[gets $table] ne "order,pin,edge,slot"} { handoff_fail "$::env(HANDOFF_PIN_ORDER): unexpected header" }
  set rows {}
  while {[gets $table line] >= 0} {
    if {[string trim $line] ne ""} { lappend rows [split $line ,] }
  }
  close $table

  set listed {}
  set lines [list "order,pin,side,position_um,layer,slot"]
  set previous ""
  foreach row $rows {
    lassign $row order name edge slot
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { handoff_fail "$cell has no pin $name" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} { handoff_fail "$name has more than one shape" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
                    [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    if {$side ne $edge} { handoff_fail "$name lies on the $side side, the pin order puts it $edge" }
    set position [expr {$side in {south north} ? $x : $y}]
    if {$previous ne "" && $position <= $previous} { handoff_fail "$name (order $order) does not follow the pin before it" }
    set previous $position
    if {$slot eq "middle"} {
      set slot control
    } elseif {![dict exists $lane_spans $slot]} {
      handoff_fail "$name: no lane in slot $slot"
    } else {
      lassign [dict get $lane_spans $slot] west east
      if {$position < $west || $position > $east} { handoff_fail "$name at $position um lies outside lane $slot ($west to $east um)" }
    }
    lappend lines [join [list $order $name $side [format %.3f $position] [[$box getTechLayer] getName] $slot] ,]
    lappend listed $name
  }
  foreach bterm [$block getBTerms] {
    if {[string match spec_* [$bterm getName]] && [lsearch -exact $listed [$bterm getName]] < 0} {
      handoff_fail "spectral pin [$bterm getName] is missing from the pin order"
    }
  }
  set output [open [handoff_env HANDOFF_PIN_TABLE] w]
  puts $output [join $lines \n]
  close $output
  puts "HANDOFF pin table with [llength $listed] spectral pins"
}
