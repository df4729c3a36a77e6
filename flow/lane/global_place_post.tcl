# AFTER GLOBAL PLACEMENT
# Registers move to their pins first, so the chains are stitched in their
# final order.
set lane_flow [file dirname [info script]]
source $lane_flow/place_registers.tcl
source $::env(COMMON_FLOW_DIR)/share_ties.tcl
source $lane_flow/scan_stitch.tcl
