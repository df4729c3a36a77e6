# DESIGN AND PARASITICS
foreach library $::env(PULSE_LIBERTY) {
  read_liberty $library
}
read_db $::env(PULSE_ODB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PULSE_SPEF)] 1]
read_spef $::env(PULSE_SPEF)
sta::set_path_divider /

# As for the top, a driver without parasitics is allowed only where nothing
# listens.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "PULSE_STA unannotated $name"
    incr unannotated
  }
}
puts "PULSE_STA unannotated_drivers $unannotated"

# The lane's constraints give the input slews and output loads, and their
# port budgets pick the register at the mean clock arrival, which serves as
# the lane's reference register here.
set ::clock_tree_built 1
read_sdc $::env(PULSE_SDC)
unset_case_analysis [get_ports scan_en]
unset_timing_derate

write_sdf -include_typ -no_timestamp -no_version -digits 4 $::env(PULSE_SDF)

# CLOCK ARRIVAL
# Rise and fall are each taken from the same edge at the clk_core port, as the
# simulation measures them from the lane's clock pin.
set reference [lindex $outside 3]
set port [sta::get_port_pin [get_ports clk_core]]
if {[llength $reference] != 1} {
  puts "PULSE_STA error: no reference register"
  exit 1
}
puts "PULSE_STA lane_reference [get_full_name $reference]"
set rise [expr {[get_property $reference arrival_max_rise] - [get_property $port arrival_max_rise]}]
set fall [expr {[get_property $reference arrival_max_fall] - [get_property $port arrival_max_fall]}]
puts [format "PULSE_STA lane_clock rise %.4f fall %.4f" $rise $fall]
