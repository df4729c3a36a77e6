# DIODES AT HARDENED BLOCK EDGES
# check_antennas sees only the metal outside a hardened block, and it counts
# a block's output driver from the bottom layer up. In the GDS an SRAM's own
# wire to an input gate takes up to 41% of the ratio, and a lane output's
# driver is joined only by the lane's wire to its pin. So nets across a
# block's edge broke the antenna rule in the GDS while the check passed (the
# run record Antennas at hardened blocks). Before global routing every input
# of a block gets an sg13g2_antennanp in front of its pin, and every gate that
# a block output drives gets one beside the gate, so that the router joins
# each on the lowest layers. Clock pins get none: their leaf drivers sit at
# the pin and a diode would load the phase budget. Nets held by a tie cell
# get none either, since the tie cell is placed at its load.
#
# block_diodes returns the number of diodes it added.
proc block_diode_location {iterm master} {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set block_box [$inst getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set height [$master getHeight]
  set width [$master getWidth]

  # The block edge nearest to the pin carries it
  set edges [list \
    [list [expr {$py - [$block_box yMin]}] [expr {$px - $width / 2}] [expr {[$block_box yMin] - $height}]] \
    [list [expr {[$block_box yMax] - $py}] [expr {$px - $width / 2}] [$block_box yMax]] \
    [list [expr {$px - [$block_box xMin]}] [expr {[$block_box xMin] - $width}] [expr {$py - $height / 2}]] \
    [list [expr {[$block_box xMax] - $px}] [$block_box xMax] [expr {$py - $height / 2}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc block_diode_skipped {iterm net} {
  if {[$net getSigType] in {CLOCK POWER GROUND}} { return 1 }
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { error "block_diodes: STA finds no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  if {[sta::is_clock $pin]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc block_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "block_diodes: no sg13g2_antennanp master" }

  set placed {}
  set inputs 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [block_diode_skipped $iterm $net]} continue

      # Inputs: one diode in front of the pin
      if {[$iterm isInputSignal]} {
        lassign [block_diode_location $iterm $master] x y
        lappend placed [list $net $x $y]
        incr inputs
        continue
      }

      # Outputs: one diode beside each gate on the net
      if {![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} continue
        if {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [$load getAvgXY] found x y
        if {!$found} {
          set box [$load_inst getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        lappend placed [list $net $x $y]
        incr gates
      }
    }
  }

  # Create the diodes, then legalize them alone
  set diodes {}
  set is_diode {}
  foreach entry $placed {
    lassign $entry net x y
    set diode [odb::dbInst_create $block $master "block_diode_[llength $diodes]"]
    dict set is_diode [$diode getName] 1
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
  }
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $is_diode [$inst getName]] || ![$inst isPlaced]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status { $inst setPlacementStatus $placement }
  global_connect

  # Distance from each diode to the spot it was meant for
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  foreach diode $diodes entry $placed {
    lassign $entry net x y
    set box [$diode getBBox]
    set moved [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    set worst [expr {max($worst, $moved)}]
  }
  puts [format "block_diodes: %d diodes, %d at block inputs and %d beside gates that blocks drive, moved at most %.1f um by legalization" \
    [llength $diodes] $inputs $gates $worst]
  return [llength $diodes]
}
