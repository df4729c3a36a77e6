export DESIGN_NAME = sbs_lane
export DESIGN_NICKNAME = sbs_lane
export PLATFORM = ihp-sg13g2

LANE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
LANE_FLOW := $(LANE_ROOT)/flow/lane
COMMON_FLOW := $(LANE_ROOT)/flow/common
export COMMON_FLOW_DIR = $(COMMON_FLOW)

# SOURCES
# rtl/ with the patches of eco/, as make eco-sources copies them
LANE_RTL_DIR ?= $(LANE_ROOT)/build/eco/rtl
LANE_MODULES = sbs_pkg sbs_lane lane_clear sideband_former complex_multiplier \
               accumulator_update lms_step coefficient_port sram_2p_256x32
export VERILOG_FILES = $(foreach module,$(LANE_MODULES),$(LANE_RTL_DIR)/$(module).sv)
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# The flow times wide mode with scan enable free. LANE_SDC is read again after
# the clock tree, when SDC_FILE is no longer set.
export LANE_CONSTRAINTS = $(LANE_ROOT)/constraints
export LANE_SDC = $(LANE_FLOW)/flow.sdc
export SDC_FILE = $(LANE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 7272.7

# SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# CORNERS
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The stock speed script gave slower logic than the flow's area script.
# -noabc drops the generic ABC pass ahead of the library mapping.
# Booth encoding of the eight products took 3.6% off the standard cell area.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_ARGS = -noabc -booth
# Every unit is mapped for area except the LMS step and its multiplier.
# Mapped for area, the multiplier's operand select missed setup at global
# routing by 0.8 ns, and by 0.29 ns with only the multiplier mapped for
# delay (runs record Lane area and clock tree).
export SYNTH_SCRIPT = $(LANE_FLOW)/synth.tcl
export LANE_ABC_SCRIPT = $(LANE_FLOW)/abc_area.script
export LANE_DELAY_MAPPED = lms_step* complex_multiplier?sbs_lane.u_update.*

# FLOORPLAN
# The outline comes from flow/floorplan.py, run on the synthesized area.
LANE_FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(LANE_FLOORPLAN_DIR)/outline.mk
export LANE_STACK_TCL = $(LANE_FLOORPLAN_DIR)/stack.tcl
export LANE_PIN_TABLE = $(LANE_FLOW)/pins.tsv
export LANE_PIN_LAYER = Metal4
export MACRO_PLACE_HALO = 10 15
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export TAPCELL_TCL = $(LANE_FLOW)/tapcell.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
# Estimates at each corner with the capacitance factor of sign-off's extraction
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_replace.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# The placement stage no longer sees MACRO_PLACE_HALO.
export LANE_MACRO_HALO = $(MACRO_PLACE_HALO)
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/global_place_post.tcl

# Sign-off's extracted loads ran up to half again over the flow's estimate on
# long nets, and an SRAM input's slew limit at the typical corner is 80% of
# its limit at the slow one, which the flow repairs.
export SLEW_MARGIN = 20
export CAP_MARGIN = 25

# CLOCK TREE
# A trunk of inverter pairs reaches a tap for each group of registers and
# each SRAM at one depth, and the tree builder builds below the taps alone
# with the settings that clock_tree.tcl passes in CTS_ARGS.
export PRE_CTS_TCL = $(LANE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Sign-off's extracted setup slack ran up to 0.15 ns under the flow's
# estimate at global routing on paths that detour around the SRAMs.
export SETUP_SLACK_MARGIN = 0.15

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Diodes at the SRAMs' inputs and beside the gates that their outputs drive
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/global_route_pre.tcl

# FILL
# Fill goes in after detailed routing, where decap cells can break spacing to
# the wires, so only the plain fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
