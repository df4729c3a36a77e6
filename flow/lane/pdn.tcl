# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The vertical TopMetal1 straps are the lane's supply pins. The top lands its
# TopMetal2 straps on them. The floorplan script keeps them out of the side
# channels, since the via stacks down to Metal1 would take vertical tracks
# that the nets between the bands need.
# The script gives left edges from the core's west side, and pdngen places a
# strap by its centre.
source $::env(LANE_STACK_TCL)
set strap_width 4.0
set half [expr {$strap_width / 2}]
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
lassign $lane_straps strap_left strap_pitch strap_count
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 28.0 -pitch $strap_pitch \
  -offset [expr {$strap_left + $half}] -number_of_straps $strap_count

# Straps over the coefficient columns, each placed to cross its share of
# the turned supply bars
foreach {net left} $lane_column_straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $core_width \
    -offset [expr {$left + $half}] -number_of_straps 1 -nets $net
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Horizontal Metal5 straps cross the SRAM's vertical Metal4 supply pins
# (VDD!, VDDARRAY! and VSS!) and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -orient {R0 MX MY R180} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TURNED SRAM GRID
# In the coefficient columns the Metal4 supply pins run east to west, along
# the Metal5 straps, so the TopMetal1 straps over each column reach every
# pin through a stacked via.
define_pdn_grid -name sram_turned -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
