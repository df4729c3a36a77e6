source $::env(COMMON_FLOW_DIR)/block_diodes.tcl
block_diodes
