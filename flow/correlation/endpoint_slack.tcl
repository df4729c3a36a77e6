set corner $::env(CORRELATION_CORNER)
define_corners $corner
foreach library $::env(CORRELATION_LIBRARIES) { read_liberty -corner $corner $library }
read_db $::env(CORRELATION_ODB)

# EXTRACTION
# CORRELATION_SCALE 1 reads it as the flow's final report did, at capacitance
# 1.0; corner reads it with sign-off's factor.
set ::env(RCX_RULES) $::env(CORRELATION_RULES)
source $::env(CORRELATION_FLOW)/common/extract.tcl
if {$::env(CORRELATION_SCALE) eq "corner"} {
  extract_corners $::env(CORRELATION_OUT)/extraction
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(CORRELATION_OUT)/extraction.spef
  read_spef -corner $corner $::env(CORRELATION_OUT)/extraction.spef
}

set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

set side [expr {$corner eq "fast" ? "min" : "max"}]
set list [open $::env(CORRELATION_ENDPOINTS)]
set result [open $::env(CORRELATION_OUT)/slack.tsv w]
foreach name [split [string trim [read $list]] "\n"] {
  set paths [find_timing_paths -path_delay $side -to [get_pins $name] -group_path_count 1]
  set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
  puts $result "$name\t$slack"
}
close $list
close $result
