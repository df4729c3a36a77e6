# DESIGN AND PARASITICS
foreach library $::env(PULSE_LIBERTY) {
  read_liberty $library
}
read_db $::env(PULSE_ODB)

# The extraction names nets with its own divider, which the reader must share.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PULSE_SPEF)] 1]
read_spef $::env(PULSE_SPEF)
sta::set_path_divider /

# A driver without parasitics is allowed only where nothing listens, as on the
# tree's dummy loads and unused ports. Anything else means the extraction is
# not of this database.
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

# The mode constraints give the ports their drivers and loads, and the
# spectral budgets their reference register. With the tree built, the SDC
# procedures of the sign-off command propagate the clocks and pick that register.
set ::clock_tree_built 1
read_sdc $::env(PULSE_SDC)

# Both sides of the clock selection and the test mux must carry delays, so the
# case analysis of the mode is lifted. The derates belong to the timing
# checks, not to the simulation.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_clock_select/u_narrow_gate/u_cell/GATE]
unset_timing_derate

write_sdf -include_typ -no_timestamp -no_version -digits 4 $::env(PULSE_SDF)

# CLOCK ARRIVALS
# The bench compares these with the simulated arrivals, which shows that the
# clock selection and the tree took their delays from the SDF.
set probe [get_pins u_clock_select/u_core_test_mux/u_cell/X]
set reference [lindex $core_outside 3]
if {[llength $probe] != 1 || [llength $reference] != 1} {
  puts "PULSE_STA error: no probe pin or no reference register"
  exit 1
}
puts "PULSE_STA reference [get_full_name $reference]"

# test_mode is held low here, as in the simulation: its own path to the test
# mux's select (1.03 ns on one routed top) would otherwise count as an arrival
# at the probe.
set_case_analysis 0 [get_ports test_mode]
foreach port {clk_wide clk_narrow} idle {narrow wide} {
  set half [expr {[get_property [get_clocks $port] period] / 2.0}]
  set_case_analysis 0 [get_pins u_clock_select/u_${idle}_gate/u_cell/GCLK]
  set rise [get_property $probe arrival_max_rise]
  set fall [expr {[get_property $probe arrival_max_fall] - $half}]
  set latency [get_property $reference arrival_max_rise]
  puts [format "PULSE_STA %s probe_rise %.4f probe_fall %.4f latency %.4f" $port $rise $fall $latency]
  unset_case_analysis [get_pins u_clock_select/u_${idle}_gate/u_cell/GCLK]
}
