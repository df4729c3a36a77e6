export DESIGN_NAME = sbs_top
export DESIGN_NICKNAME = sbs_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TOP_FLOW := $(TOP_ROOT)/flow/top
COMMON_FLOW := $(TOP_ROOT)/flow/common
export COMMON_FLOW_DIR = $(COMMON_FLOW)

# SOURCES
# The lane is a hard macro here. Its Liberty view stands for sbs_lane, so its
# RTL, which names the SRAM, stays out of the list.
# rtl/ with the patches of eco/, as make eco-sources copies them
TOP_RTL_DIR ?= $(TOP_ROOT)/build/eco/rtl
TOP_UNITS = sbs_pkg sync_cell reset_sync cell_clock_gate cell_clock_or cell_clock_mux cell_clock_buffer \
            clock_select spectral_port lane_distribution walsh_sequencer axi_regs \
            bridge_axi bridge_core sbs_top
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(TOP_RTL_DIR)/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# The flow's SDC times both functional clocks at once. TOP_SDC is read again
# after the clock tree, when SDC_FILE is unset.
export TOP_CONSTRAINTS = $(TOP_ROOT)/constraints
export TOP_SDC = $(TOP_ROOT)/constraints/top_flow.sdc
export SDC_FILE = $(TOP_SDC)

# LANE VIEWS
# Abstract of the routed lane of record, one Liberty file a corner
# (make top-lane-views).
export LANE_VIEWS ?= $(WORK_HOME)/lane_views
export LANE_LEF = $(LANE_VIEWS)/sbs_lane.lef
export ADDITIONAL_LEFS = $(LANE_LEF)
LANE_GDS ?= $(TOP_ROOT)/build/lane/results/ihp-sg13g2/sbs_lane/record/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/sbs_lane_typ.lib

# CORNERS
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(LANE_VIEWS)/sbs_lane_slow.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(LANE_VIEWS)/sbs_lane_fast.lib
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(LANE_VIEWS)/sbs_lane_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The die follows the lane outline (flow/top/outline.py on the lane LEF).
TOP_FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(TOP_FLOORPLAN_DIR)/outline.mk
export TOP_LANE_ROW_TCL = $(TOP_FLOORPLAN_DIR)/lanes.tcl
export TOP_PIN_ORDER = $(TOP_FLOW)/spectral_pin_order.csv
export TOP_PIN_LAYER_SOUTH = Metal4
export TOP_PIN_LAYER_NORTH = Metal4
export MACRO_PLACE_HALO = 15 15
# Later stages no longer see MACRO_PLACE_HALO.
export TOP_MACRO_HALO = $(MACRO_PLACE_HALO)
export TOP_PORT_BAND = 75
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/strips.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
# Estimates at each corner with the capacitance factor of sign-off's extraction
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_start.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/check_clock_chain.tcl

# CLOCK TREE
# The trunk from the probe point to the lanes and the strips' taps is built by
# flow/top/clock_trunk.tcl, so the tree builder works only on the taps and on
# clk_axi_int. CTS_ARGS replaces the cluster and distance settings, which are
# repeated here for the kit's fanout limit of 8. Each level of sg13g2_buf_16
# delays a fall 3 to 8 ps more than a rise, and sg13g2_buf_8 about 4 ps.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_start.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
                  -sink_clustering_size 8 -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 \
                  -clk_nets {clk_core_north_tap clk_core_south_tap0 clk_core_south_tap1 \
                             clk_core_south_tap2 clk_core_south_tap3 clk_axi_int}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Global routing's estimate takes the platform's resistance for Metal2 and
# Metal3 (2.5 and 1.5 ohm/um), where extraction gives 0.44 ohm/um on the top's
# long nets. Repair at that stage chases delays that extraction doesn't show
# (270 hold buffers and a clock 0.9 ns late in the south strip), so timing is
# repaired after the tree and judged on extraction after detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1
# Diodes at the lanes' inputs and beside the gates that their outputs drive
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/check_clock_chain.tcl
