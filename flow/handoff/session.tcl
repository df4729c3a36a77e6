proc handoff_fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

proc handoff_require {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    handoff_fail "no $what ($path)"
  }
}

proc handoff_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { handoff_fail "$name is not set" }
  return $::env($name)
}

# One corner only, since with several loaded a fast view gets the slow
# corner's delays
proc handoff_load {{with_spef 1}} {
  set odb [handoff_env HANDOFF_ODB]
  handoff_require $odb database
  foreach library [handoff_env HANDOFF_LIBERTY] {
    handoff_require $library Liberty
    read_liberty $library
  }
  read_db $odb

  if {!$with_spef} return
  set spef [handoff_env HANDOFF_SPEF]
  handoff_require $spef SPEF
  # Sign-off's SPEF divides hierarchy with '|', while the flat names hold '/'.
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*NAME_MAP*} $line]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # A driver without loads (a dummy clock load, an unused SRAM output) has no
  # wire in the SPEF. Any other unannotated driver means that the SPEF was
  # extracted from another database.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $text -> unannotated listing]} {
    handoff_fail "report_parasitic_annotation gave no count"
  }
  set loaded {}
  foreach name [split $listing \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { handoff_fail "unannotated driver $name not found" }
    if {[handoff_loads $pin]} { lappend loaded $name }
  }
  puts "HANDOFF annotation unannotated_drivers $unannotated with_loads [llength $loaded]"
  if {[llength $loaded]} {
    handoff_fail "$spef leaves [llength $loaded] driven nets of $odb without parasitics ([lrange $loaded 0 4])"
  }
}

proc handoff_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

# The mode's constraints as sign-off reads them after the tree. With
# drivers 0 every set_driving_cell is skipped, since a timing model would
# count the port's driver into each of its arcs.
proc handoff_constrain {sdc {drivers 1}} {
  handoff_require $sdc SDC
  set ::clock_tree_built 1
  set ::handoff_skipped_drivers 0
  if {!$drivers} {
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} { incr ::handoff_skipped_drivers }
  }
  set here [pwd]
  if {[catch { uplevel #0 [list source $sdc] } message]} {
    handoff_fail "$sdc: $message"
  }
  cd $here
  if {!$drivers} {
    rename ::set_driving_cell ""
    rename ::handoff_set_driving_cell ::set_driving_cell
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  puts "HANDOFF constraints $sdc skipped_driving_cells $::handoff_skipped_drivers"
}

# Sign-off's derates, early and late, unless HANDOFF_DERATES gives others
proc handoff_derates {} {
  if {[info exists ::env(HANDOFF_DERATES)] && $::env(HANDOFF_DERATES) ne ""} { return $::env(HANDOFF_DERATES) }
  return {0.95 1.05}
}

proc handoff_report {args} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  if {$failed} { handoff_fail "$args: $message" }
  return $text
}
