source [file join [file dirname [info script]] session.tcl]

# Port budgets follow the mean clock arrival of the routed tree, so the
# constraints are read on the extracted database at one corner and written
# out as numbers, with their reference pins.
handoff_load
handoff_constrain [handoff_env HANDOFF_SDC]

set output [handoff_env HANDOFF_OUT]
file delete -force $output
write_sdc -no_timestamp -digits 6 $output.body
handoff_require $output.body SDC

# write_sdc gives values in the session's units without naming them. A
# set_units line first lets the reader check them against its libraries.
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
set flags {}
foreach quantity {time capacitance resistance} {
  if {![regexp "$quantity 1(\\S+)" $units -> unit]} { handoff_fail "report_units gave no $quantity unit" }
  lappend flags -$quantity $unit
}
set input [open $output.body]
set body [read $input]
close $input
set stream [open $output w]
puts $stream "set_units $flags"
puts -nonewline $stream $body
close $stream
file delete $output.body
puts "HANDOFF wrote $output"
