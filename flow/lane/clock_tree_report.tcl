# CLOCK ARRIVALS AT THE SINKS
# Rise arrival over every register and SRAM clock pin, and the delay of the
# fall behind the rise beyond half a period. Read it with one corner loaded,
# since arrivals of several corners in one session are mixed.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set rises {}
set duties {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} continue
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} continue
  lappend rises $rise
  lappend duties [expr {$fall - $rise - $half_period}]
}

proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

lassign [summary $rises] earliest mean latest
puts [format "clock arrival: %.4f to %.4f ns, mean %.4f ns, spread %.4f ns, at %d clock pins" \
  $earliest $latest $mean [expr {$latest - $earliest}] [llength $rises]]
lassign [summary $duties] least mean most
puts [format "clock duty: fall later than rise by %.4f to %.4f ns, mean %.4f ns" $least $most $mean]

# TREE CELLS
set tree_cells 0
set tree_area 0.0
set frontier [list [get_nets clk_core]]
set seen [dict create]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $seen $name] || [get_property $pin is_register_clock]} continue
      dict set seen $name 1
      set cell [get_property $inst ref_name]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} continue
      incr tree_cells
      set tree_area [expr {$tree_area + [get_property [lindex [get_lib_cells */$cell] 0] area]}]
      lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
  set frontier $next
}
puts [format "clock tree: %d buffers and inverters, %.1f um2" $tree_cells $tree_area]

# TRUNK TAPS
# Taps that the tree put inside a unit carry its path, which get_pins
# -hierarchical with a bare pattern does not match, so the names come from
# the database.
set tap_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_tap_* [lindex [split [$inst getName] /] end]]} {
    lappend tap_pins [get_pins [$inst getName]/A]
  }
}
set tap_rises [lmap pin $tap_pins {get_property $pin arrival_max_rise}]
if {[llength $tap_rises]} {
  lassign [summary $tap_rises] earliest mean latest
  puts [format "clock taps: %.4f to %.4f ns at %d tap inputs" $earliest $latest [llength $tap_rises]]
}
