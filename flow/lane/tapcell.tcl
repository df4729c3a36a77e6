# ROUTING CORRIDORS
# The channels beside the SRAMs carry every net between the bands, and cells
# placed there took the vertical tracks that those nets need. Each channel is
# kept free of cells over the height of its SRAM and halo. The turned
# coefficient macros stand at the core's edge and have no channel.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MX MY R180}} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] - $margin}]
  set high [expr {[$box yMax] + $margin}]
  odb::dbBlockage_create $block [$core xMin] $low [$box xMin] $high
  odb::dbBlockage_create $block [$box xMax] $low [$core xMax] $high
}

# MACRO KEEP-OUTS
# The kit needs no tap cells. Rows are cut around each SRAM by the halo, which
# keeps its pin channel and its sides free of cells.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
