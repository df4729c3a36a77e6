source [file join [file dirname [info script]] session.tcl]

handoff_load
handoff_constrain [handoff_env HANDOFF_SDC] 0

set output [handoff_env HANDOFF_OUT]
file delete -force $output

# CLOCK INSERTION
# write_timing_model takes the clock-tree arcs from the network latency
# alone and drops the internal clock latency that a block's own Liberty
# adds at its clock pin (MakeTimingModel::makeClkTreePaths passes the delay
# term of the clock latency, not its sum). On the top the late insertion
# therefore ends at the lane pins at every corner. The arcs are taken from
# the latency report instead, without derates, since they serve the
# parent's tree and not a check. The model sees no port loads, so neither
# do the reports.
set_load 0 [all_outputs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latency {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach line [split [handoff_report report_clock_latency -include_internal_latency -clocks $clock -digits 5] \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} { set edges $from,$to }
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
      dict set latency $name $edges min $low
      dict set latency $name $edges max $high
    }
  }
}

# DERATES
# Sign-off's on-chip variation, early and late, on cells and nets
lassign [handoff_derates] early late
set_timing_derate -early -cell_delay $early
set_timing_derate -early -net_delay $early
set_timing_derate -late -cell_delay $late
set_timing_derate -late -net_delay $late

# CLOCK TO OUTPUT
# write_timing_model gives each clock-to-output arc the late delay only, so
# the spread between the late and the early arrival at each output is
# measured here and a second arc with the early delay is added below.
set spread {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach line [split [handoff_report report_arrival $port -digits 6] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} continue
    foreach to {rise fall} {
      set low [set ${to}_min]
      set high [set ${to}_max]
      if {[string is double -strict $low] && [string is double -strict $high]} {
        dict set spread $name $clock $edge $to [expr {$high - $low}]
      }
    }
  }
}

# DERATED DELAYS
# write_timing_model sets the derates aside while it builds the arcs, but
# keeps annotated delays. Every cell and net arc is therefore annotated
# with its own delay from this session, the early value scaled by the early
# derate and the late value by the late one, and the derates are cleared.
# Timing checks keep their library values, which the derates leave alone.
# An SDF would not do, since it holds one delay for both input edges of a
# non-unate arc (a mux select), which moved a hold arc by 2 ps.
sta::find_delays
set scene [sta::cmd_scene]
set scaled 0
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set edges [[$vertices next] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[regexp {setup|hold|recovery|removal|width|period|skew|gating|nochange} [$edge role]]} continue
    foreach arc [$edge timing_arcs] {
      set low [$edge arc_delay $arc $scene min]
      set high [$edge arc_delay $arc $scene max]
      sta::set_arc_delay $edge $arc $scene min [expr {$low * $early}]
      sta::set_arc_delay $edge $arc $scene max [expr {$high * $late}]
      incr scaled
    }
  }
  $edges finish
}
$vertices finish
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set annotation [handoff_report report_annotated_delay -cell -net]
if {![regexp {\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $annotation -> arcs annotated missing] || $missing != 0} {
  puts $annotation
  handoff_fail "arcs of the design are left without derated delays"
}
puts "HANDOFF derated delays on $scaled timing arcs, early $early, late $late"

write_timing_model -library_name [handoff_env HANDOFF_LIBRARY] -cell_name [handoff_env HANDOFF_CELL] $output
handoff_require $output "timing model"

# ARCS
# Clock-tree values come from the latency report, and each clock-to-output
# arc is followed by its early twin, flagged for minimum delay only, whose
# values lie below the late ones by the measured spread. OpenSTA ignores
# min_delay_flag and keeps only the first of two timing groups that differ
# in nothing else, so the twin also carries an sdf_cond of its own. OpenSTA
# then keeps both as parallel arcs and takes the early one for minimum
# delay and the late one for maximum delay.
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict lappend clock_of_port [get_full_name $source] [get_full_name $clock]
  }
}

set input [open $output]
set lines [split [read $input] \n]
close $input

set result {}
set clock_tree 0
set early_arcs 0
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin
  if {![regexp {^(\s+)timing\(\) \{$} $line -> indent]} {
    lappend result $line
    continue
  }
  set group {}
  while {[lindex $lines $index] ne "$indent\}"} {
    lappend group [lindex $lines $index]
    incr index
  }
  lappend group "$indent\}"
  set type ""
  set related ""
  set sense positive_unate
  foreach entry $group {
    regexp {timing_type : (\w+);} $entry -> type
    regexp {related_pin : "([^"]+)";} $entry -> related
    regexp {timing_sense : (\w+);} $entry -> sense
  }

  if {[regexp {^(min|max)_clock_tree_path$} $type -> side]} {
    if {[llength [dict get $clock_of_port $pin]] != 1} { handoff_fail "$pin carries more than one clock" }
    set clock [dict get $clock_of_port $pin]
    set to ""
    for {set entry 0} {$entry < [llength $group]} {incr entry} {
      regexp {^\s+cell_(rise|fall)\(scalar\)} [lindex $group $entry] -> to
      if {![regexp {^(\s+values\(")([-\d.]+)("\);)$} [lindex $group $entry] -> head value tail]} continue
      set from [expr {($sense eq "negative_unate") == ($to eq "rise") ? "fall" : "rise"}]
      if {![dict exists $latency $clock $from,$to $side]} { handoff_fail "no $from to $to latency of $clock" }
      set measured [dict get $latency $clock $from,$to $side]
      if {abs($measured - $value) > 0.001} {
        lset group $entry "$head$measured$tail"
        puts "HANDOFF clock_tree $clock $side $to $value -> $measured"
        incr clock_tree
      }
    }
    lappend result {*}$group
    continue
  }

  if {$type eq "combinational"} { handoff_fail "$pin has a combinational arc, which is modelled late only" }
  lappend result {*}$group
  if {![regexp {^(rising|falling)_edge$} $type -> launch]} continue

  # Early twin of a clock-to-output arc
  set edge [expr {$launch eq "rising" ? "^" : "v"}]
  set clocks {}
  foreach clock [dict get $clock_of_port $related] {
    if {[dict exists $spread $pin $clock $edge]} { lappend clocks $clock }
  }
  if {[llength $clocks] != 1} { handoff_fail "$pin: [llength $clocks] clocks of $related launch it" }
  set twin {}
  set to ""
  foreach entry $group {
    if {[string match "*timing_type :*" $entry]} {
      set indent [regsub {\S.*} $entry {}]
      lappend twin $entry "${indent}min_delay_flag : true;" "${indent}sdf_cond : \"early\";"
      continue
    }
    if {[regexp {^\s+(cell|rise_transition|fall_transition)(?:_(rise|fall))?\(} $entry -> table rise_fall]} {
      set to [expr {$table eq "cell" ? $rise_fall : ""}]
    }
    if {$to ne "" && [regexp {^(\s+values\(")([^"]+)("\);)$} $entry -> head values tail]} {
      if {![dict exists $spread $pin $clocks $edge $to]} { handoff_fail "no $to arrival at $pin" }
      set shift [dict get $spread $pin $clocks $edge $to]
      set values [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $shift}] }] ,]
      set entry $head$values$tail
    }
    lappend twin $entry
  }
  lappend result {*}$twin
  incr early_arcs
}

set stream [open $output w]
puts -nonewline $stream [join $result \n]
close $stream
puts "HANDOFF wrote $output with $clock_tree clock-tree values from the latency report and $early_arcs early clock-to-output arcs"
