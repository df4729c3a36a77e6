foreach name {HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_CELL HANDOFF_SDC HANDOFF_SDC_AGAIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_CELL)]} { error "$::env(HANDOFF_CELL) does not link" }
puts "HANDOFF linked $::env(HANDOFF_CELL) with [llength [get_cells *]] instances"

read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF read $::env(HANDOFF_SDC) with [llength [all_clocks]] clocks"
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_AGAIN)
