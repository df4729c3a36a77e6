# DIODES AT HARDENED MACRO PINS
# repair_antennas places a diode by the gate that breaks the rule and lets the
# legalizer find a site. At an SRAM's pin there is no site nearby, so the
# diode lands hundreds of microns away, on a branch that the router may join
# above the layer that breaks the rule: on the lane of release 1.2 an address
# net kept 322 um of Metal3 along u_acc0's lower edge at a ratio of 323.83
# after three such repairs. Here each pin of a macro that a check_antennas
# report names as violated gets an sg13g2_antennanp on the row just outside
# the macro edge that carries the pin, in front of the pin. The caller
# legalizes the diodes and routes their nets.
#
# macro_pin_diodes REPORT returns the nets that got a diode.
proc macro_pin_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "macro_pin_diodes: no sg13g2_antennanp master" }

  set height [$master getHeight]
  set width [$master getWidth]
  set nets {}
  foreach pin [violated_pins $report] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "macro_pin_diodes: pin $pin of the report is not in the database" }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { continue }
    set net [$iterm getNet]
    set pbox [$iterm getBBox]
    set mbox [$inst getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    # The macro edge nearest to the pin carries it
    set edges [list \
      [list [expr {$py - [$mbox yMin]}] $px [expr {[$mbox yMin] - $height}]] \
      [list [expr {[$mbox yMax] - $py}] $px [$mbox yMax]] \
      [list [expr {$px - [$mbox xMin]}] [expr {[$mbox xMin] - $width}] $py] \
      [list [expr {[$mbox xMax] - $px}] [$mbox xMax] $py]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set name "ANTENNA_MACRO_[string map {/ _ \[ _ \] _} $pin]"
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation [expr {$x - $width / 2}] $y
    $diode setPlacementStatus PLACED
    lappend ::antenna_movable $diode
    [$diode findITerm A] connect $net
    dict set nets [$net getName] $net
    puts "macro_pin_diodes: $name on [$net getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for $pin"
  }
  return [dict values $nets]
}

# LARGER GATES AT PINS THAT DIODES DID NOT MEND
# A diode protects a wire only if the router joins it below the layer that
# breaks the rule. On the lane of release 1.2, three diodes beside the
# repeater wire13005 were joined through a Metal3 bridge, and its input kept
# 306 um of Metal2 in a macro corridor at a ratio of 297 against 200 over
# three repairs. The ratio counts against the gate's area, so the cell whose
# input a report names a second time is swapped for the drive 8 twin of its
# family (sg13g2_buf_2 to sg13g2_buf_8: 0.2132 to 0.7254 um2 of gate).
#
# larger_gates REPORT SEEN returns the nets to route again.
proc violated_pins {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set violated {}
  set pin ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} { continue }
    if {$pin ne "" && [string match {*(VIOLATED)*} $line]} { dict set violated $pin 1 }
  }
  return [dict keys $violated]
}
proc larger_gates {report seen} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [violated_pins $report] {
    if {[lsearch -exact $seen $pin] < 0} continue
    set iterm [$block findITerm $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] -> base drive] || $drive >= 8} continue
    set twin [[ord::get_db] findMaster ${base}_8]
    if {$twin eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$twin getName]] >= 0} continue
    if {[lsort [lmap m [$twin getMTerms] { $m getName }]] ne [lsort [lmap m [$master getMTerms] { $m getName }]]} continue
    $inst swapMaster $twin
    lappend ::antenna_movable $inst
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
    puts "larger_gates: [$inst getName] from [$master getName] to [$twin getName] for $pin"
  }
  return [dict values $nets]
}

# ANTENNA REPAIR ON A ROUTED DATABASE
# Called after detailed routing and before filling. Each pass checks the
# antenna rules and, if a net breaks them, puts diodes at the macro pins that
# the check names and swaps the cells whose inputs it names a second time,
# legalizes those alone and routes their nets; where neither applies,
# repair_antennas places the diodes. Routing a diode's net can leave another
# net over its ratio, so up to PASSES passes run. The number of nets still
# over their ratio is returned.
proc repair_antennas_routed {route_args report passes} {
  set block [ord::get_db_block]
  set seen {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set violations [check_antennas -report_file $report]
    puts "repair_antennas_routed: pass $pass, $violations nets over their ratio"
    if {$violations == 0} { return 0 }
    global_route -start_incremental
    set ::antenna_movable {}
    set nets [concat [macro_pin_diodes $report] [larger_gates $report $seen]]
    set seen [concat $seen [violated_pins $report]]
    if {[llength $nets]} {
      # Only the new diodes and the swapped cells move.
      set status {}
      foreach inst [$block getInsts] {
        if {[lsearch -exact $::antenna_movable $inst] >= 0} {
          $inst setPlacementStatus PLACED
          continue
        }
        dict set status $inst [$inst getPlacementStatus]
        if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
      }
      detailed_placement
      dict for {inst placement} $status { $inst setPlacementStatus $placement }
      foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
    global_route -end_incremental
    if {![llength $nets]} {
      repair_antennas -iterations 5
    }
    detailed_route {*}$route_args
  }
  return [check_antennas -report_file $report]
}
