source [file join [file dirname [info script]] session.tcl]

handoff_load
handoff_constrain [handoff_env HANDOFF_SDC] 0

set output [handoff_env HANDOFF_OUT]
file delete -force $output
write_timing_model -library_name [handoff_env HANDOFF_LIBRARY] -cell_name [handoff_env HANDOFF_CELL] $output
handoff_require $output "timing model"

# CLOCK INSERTION
# write_timing_model leaves a block's internal clock latency out of the
# clock-tree arcs, so on the top the late insertion ends at the lane pins
# (0.57 ns at the fast corner, where the lanes' registers see 2.00 ns). The
# arcs are taken from the session's latency report, which adds it, with the
# derates off as in the rest of the model.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set input [open $output]
set lines [split [read $input] \n]
close $input

set changed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clocks $clock -digits 5
  set report [sta::redirect_string_end]
  set latency {}
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} { set edges $from,$to }
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
      dict set latency $edges min $early
      dict set latency $edges max $late
    }
  }

  set inside 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match "    pin(\"$name\") \{" $line]} { set inside 1 }
    if {!$inside} continue
    if {$line eq "    \}"} break
    regexp {timing_sense : (\w+);} $line -> sense
    if {[regexp {timing_type : (\w+);} $line -> type]} { set side [lindex [regexp -inline {^(min|max)_clock_tree_path$} $type] 1] }
    if {[regexp {^\s+cell_(rise|fall)\(scalar\)} $line -> edge]} { set to $edge }
    if {![regexp {^(\s+values\(")([-\d.]+)("\);)$} $line -> head value tail] || $side eq ""} continue
    set from [expr {($sense eq "negative_unate") == ($to eq "rise") ? "fall" : "rise"}]
    if {![dict exists $latency $from,$to $side]} { handoff_fail "no $from to $to latency of $name" }
    set measured [dict get $latency $from,$to $side]
    if {abs($measured - $value) > 0.001} {
      lset lines $index "$head$measured$tail"
      puts "HANDOFF clock_tree $name $side $to $value -> $measured"
      incr changed
    }
  }
}
set stream [open $output w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "HANDOFF wrote $output with $changed clock-tree values from the latency report"
