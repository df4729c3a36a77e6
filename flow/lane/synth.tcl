# AREA MAPPING
# The flow's area script maps with a delay bias (map -B) and then buffers
# and upsizes toward the least delay, since the script holds no {D} for the
# clock period to stop at. Every unit is mapped with LANE_ABC_SCRIPT
# instead, except the modules in LANE_DELAY_MAPPED, which keep the flow's
# script. Timing repair after placement sizes the paths that need it.
yosys -import
rename abc flow_abc

proc abc {args} {
  set area_args $args
  set index [lsearch -exact $area_args -script]
  lset area_args [expr {$index + 1}] $::env(LANE_ABC_SCRIPT)

  foreach pattern $::env(LANE_DELAY_MAPPED) {
    flow_abc {*}$args $pattern
  }
  flow_abc {*}$area_args
}

source $::env(SCRIPTS_DIR)/synth.tcl
