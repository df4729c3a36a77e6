# REGISTERS AT THE MACRO AND PORT EDGES
# The placer pulls registers toward their loads, which left SRAM read
# registers far from the macro outputs (over the pins' load limit) and the
# coefficient write data registers in band C, behind the detour around u_acc2.
# Each register listed below is moved next to the pin that feeds it, and
# detailed placement legalizes it later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(LANE_MACRO_HALO) halo_x halo_y
set ::lane_gap [expr {round(($halo_y + 2.0) * $dbu)}]
set ::lane_row [[[lindex [$block getRows] 0] getSite] getHeight]

proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [list cell $other] }
  }
  return {}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# A flop's own tie cell (the scan twin's RESET_B) moves with it.
proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        $tie setLocation [expr {$x + [$master getWidth] / 2}] $y
        $tie setPlacementStatus PLACED
      }
    }
  }
}

# Beside the macro edge that holds pin, outside the halo.
proc macro_target {iterm} {
  set gap $::lane_gap
  lassign [pin_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [list $x [expr {[$box yMin] - $gap - 2 * $::lane_row}]]
  }
  return [list $x [expr {[$box yMax] + $gap}]]
}

# SRAM READ REGISTERS
set moved 0
set read_targets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^(u_[^/]+)/([ab])_read_data\[(\d+)\]} [plain_name $inst] -> wrapper port bit]} continue
  set source [driver_of [$inst findITerm D]]
  if {[lindex $source 0] ne "cell" || ![[[[lindex $source 1] getInst] getMaster] isBlock]} continue
  set target [macro_target [lindex $source 1]]
  move_to $inst {*}$target
  dict set read_targets $wrapper/$port/$bit $target
  incr moved
}
puts "moved $moved SRAM read registers"

# FORWARD REGISTERS
# The forwarded write data meets port A's read data in one multiplexer, so
# each forward data register joins the read register of its bit. The forward
# delay line stays where the placer put it, beside the products it feeds.
set moved 0
foreach {side wrapper} {upper u_coef_u lower u_coef_l} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp "^forward_${side}_data\\\[4\\\]\\\[(\\d+)\\\]" [plain_name $inst] -> bit]} continue
    if {[dict exists $read_targets $wrapper/a/$bit]} {
      move_to $inst {*}[dict get $read_targets $wrapper/a/$bit]
      incr moved
    }
  }
}
puts "moved $moved forward registers"

# COEFFICIENT WRITE DATA AND MASK
# These capture the north ports at half a period and feed only the SRAM
# inputs, a whole period away. Each register goes under its data port, with
# the gates between the port and its D input that feed nothing else. The
# other access registers take part in the issue logic and stay where the
# placer put them.
set row_top [expr {[$core yMax] - 3 * $::lane_row}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_coefficient_port/access_data*} [$inst getName]] &&
      ![string match {u_coefficient_port/access_mask*} [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  set cone [list $inst]
  set port {}
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set source [driver_of $iterm]
      if {$source eq {}} continue
      if {[lindex $source 0] eq "port"} {
        set name [[lindex $source 1] getName]
        if {$port eq {} || $name ne "coef_req"} { set port [lindex $source 1] }
        continue
      }
      set gate [[lindex $source 1] getInst]
      if {[[$gate getMaster] isSequential]} continue
      set loads 0
      foreach other [[[lindex $source 1] getNet] getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      if {$loads == 1} { lappend cone $gate }
      foreach input [$gate getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set frontier $next
  }
  if {$port eq {}} continue
  lassign [pin_centre $port] x y
  foreach cell $cone { move_to $cell $x $row_top }
  incr moved
}
puts "moved $moved coefficient write data and mask registers"
