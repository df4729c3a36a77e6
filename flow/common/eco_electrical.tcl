# SLEW AND LOAD ON A ROUTED DATABASE
# Nets that an ECO adds have no extracted parasitics, and the resizer judges
# them by wire load models, which here means no wire at all: repair_design put
# a buf_1 on a 0.44 pF net in one lane round (2.8 ns of slew). So slew and load
# are mended by sizing drivers up, which keeps every net and its extraction, or
# by a strong buffer where a driver has no larger size.
proc size_up {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} { return 0 }
  set choices {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^${base}_(\\d+)\$" [$candidate getName] -> size] && $size > $drive &&
          [lsearch -exact $::env(DONT_USE_CELLS) [$candidate getName]] < 0} {
        lappend choices [list $size [$candidate getName]]
      }
    }
  }
  if {![llength $choices]} { return 0 }
  set choice [lindex [lsort -integer -index 0 $choices] 0 1]
  replace_cell [get_cells [$inst getName]] $choice
  return 1
}

proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![[$inst getMaster] isBlock]} { dict set drivers [$inst getName] $inst }
    }
  }
  return [dict values $drivers]
}

# A driver that has no stronger size (sg13g2_xor2_1 drove 0.24 pF at 3.1 ns)
# gets a buf_8 beside it, which carries the long wire.
proc buffer_driver {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [$inst getLocation]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name eco_driver_buffer_[incr ::eco_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] \
      -buffer_name $name -net_name ${name}_net \
      -location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]]
    incr count
  }
  return $count
}

proc mend_electrical {} {
  set ::eco_buffers 0
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [electrical_drivers]
    set mended 0
    foreach inst $drivers {
      if {[size_up $inst]} {
        incr mended
      } else {
        incr mended [buffer_driver $inst]
      }
    }
    puts "electrical round $round: [llength $drivers] drivers, $mended mended"
    if {!$mended} break
  }
}


# Slew, load and fanout violations as sign-off counts them: an antenna diode
# on a net is no load for fanout, so a driver is over its fanout limit only
# by the gates that it drives.
proc electrical_violations {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+(\d+)\s+\d+\s+.*\(VIOLATED\)} $line -> name limit]} continue
    # A port's net carries the port's name.
    set net [expr {[get_pins -quiet $name] ne "" ? [get_nets -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
    if {$net eq ""} { error "electrical_violations: no net on $name" }
    set loads 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} { incr loads }
    }
    if {$loads > $limit} { incr count }
  }
  return $count
}
