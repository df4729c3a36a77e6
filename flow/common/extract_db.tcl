source $::env(SCRIPTS_DIR)/util.tcl

# EXTRACTION OF A ROUTED DATABASE
# Writes EXTRACT_BASE.spef and one copy a corner with sign-off's capacitance
# factor, for a session that routes afterwards.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(COMMON_FLOW_DIR)/extract.tcl
extract_corners $::env(EXTRACT_BASE)
