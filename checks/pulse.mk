# CLK_CORE PULSE CHECK
# Netlist simulation of the routed top with SDF from its database and
# sign-off's extraction, at the slow and fast corners. The lanes run as their
# routed netlist with SDF from the lane's database, one slot a simulation,
# and the other three slots run the lane's RTL behind its timing view, so
# that every lane's netlist sees the whole switch vectors in one of four
# simulations a corner. PULSE_NETLIST_LANES=0123 puts all four netlists into
# one simulation, which took about four hours a corner.
# PULSE_SDF and PULSE_LANE_SDF, when given, are simulated in place of the SDF
# written from the databases, to try a changed delay.
# PULSE_LANE_FORM=rtl runs every lane as RTL behind the lane's timing view,
# which is quicker for work on the clock selection but is no check of record.
PULSE_RESULTS ?= $(CURDIR)/build/top_eco/results/ihp-sg13g2/sbs_top/record
PULSE_ODB ?= $(PULSE_RESULTS)/6_final.odb
PULSE_NETLIST ?= $(PULSE_RESULTS)/6_final.v
PULSE_SPEF_DIR ?= $(CURDIR)/build/signoff/top/parasitics
PULSE_LANE_VIEWS ?= $(CURDIR)/build/top/lane_views
PULSE_SDC ?= $(CURDIR)/constraints/top_wide.sdc
PULSE_LANE_RESULTS ?= $(CURDIR)/build/lane/results/ihp-sg13g2/sbs_lane/record
PULSE_LANE_ODB ?= $(PULSE_LANE_RESULTS)/6_final.odb
PULSE_LANE_NETLIST ?= $(PULSE_LANE_RESULTS)/6_final.v
PULSE_LANE_SPEF_DIR ?= $(CURDIR)/build/signoff/lane/parasitics
PULSE_LANE_SDC ?= $(CURDIR)/constraints/lane_wide.sdc
PULSE_LANE_FORM ?= sdf
PULSE_CASE ?= $(CURDIR)/tests/cases/switch/swap
PULSE_RTL ?= $(CURDIR)/build/eco/rtl
PULSE_WORK ?= $(CURDIR)/build/checks_pulse
PULSE_CORNERS ?= slow,fast
PULSE_NETLIST_LANES ?= 0,1,2,3
PULSE_JOBS ?= 8
PULSE_LIMIT_NS ?= 3.6
# With one netlist lane a simulation ran the 17,324 ticks of the switch
# vectors in about an hour, eight of them side by side.
PULSE_SIM_TIMEOUT ?= 14400
PULSE_LANE_RTL = $(addprefix $(PULSE_RTL)/,sram_2p_256x32.sv complex_multiplier.sv sideband_former.sv \
                 accumulator_update.sv lms_step.sv coefficient_port.sv lane_clear.sv sbs_lane.sv)

.PHONY: check-pulse

check-pulse:
	python3 checks/pulse/run_pulse.py --odb $(PULSE_ODB) --netlist $(PULSE_NETLIST) --spef-dir $(PULSE_SPEF_DIR) \
	    --lane-views $(PULSE_LANE_VIEWS) --sdc $(PULSE_SDC) --case $(PULSE_CASE) --package $(PULSE_RTL)/sbs_pkg.sv \
	    --lane-form $(PULSE_LANE_FORM) --netlist-lanes $(PULSE_NETLIST_LANES) --lane-netlist $(PULSE_LANE_NETLIST) --lane-odb $(PULSE_LANE_ODB) \
	    --lane-spef-dir $(PULSE_LANE_SPEF_DIR) --lane-sdc $(PULSE_LANE_SDC) --lane-rtl $(PULSE_LANE_RTL) \
	    --work $(PULSE_WORK) --corners $(PULSE_CORNERS) --jobs $(PULSE_JOBS) --limit $(PULSE_LIMIT_NS) \
	    --sim-timeout $(PULSE_SIM_TIMEOUT) $(if $(PULSE_SDF),--sdf-override $(PULSE_SDF)) \
	    $(if $(PULSE_LANE_SDF),--lane-sdf-override $(PULSE_LANE_SDF))
