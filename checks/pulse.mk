# CLK_CORE PULSE CHECK
# Netlist simulation of the routed top with SDF from sign-off's extraction at
# the slow and fast corners. The lanes run as their RTL behind the lane's
# timing view, since each lane has a gate-level bench of its own in sign-off.
# PULSE_SDF, when given, is simulated in place of the SDF written from the
# database, to try a changed delay.
PULSE_RESULTS ?= $(CURDIR)/build/top_eco/results/ihp-sg13g2/sbs_top/base
PULSE_ODB ?= $(PULSE_RESULTS)/6_final.odb
PULSE_NETLIST ?= $(PULSE_RESULTS)/6_final.v
PULSE_SPEF_DIR ?= $(CURDIR)/build/signoff/top/parasitics
PULSE_LANE_VIEWS ?= $(CURDIR)/build/top/lane_views
PULSE_SDC ?= $(CURDIR)/constraints/top_wide.sdc
PULSE_CASE ?= $(CURDIR)/tests/cases/switch
PULSE_WORK ?= $(CURDIR)/build/checks_pulse
PULSE_CORNERS ?= slow,fast
PULSE_JOBS ?= 2
PULSE_LIMIT_NS ?= 3.6
PULSE_SIM_TIMEOUT ?= 1800
PULSE_LANE_RTL = $(addprefix $(CURDIR)/rtl/,sbs_pkg.sv sram_2p_256x32.sv complex_multiplier.sv sideband_former.sv \
                 accumulator_update.sv lms_step.sv coefficient_port.sv lane_clear.sv sbs_lane.sv)

.PHONY: check-pulse

check-pulse:
	python3 checks/pulse/run_pulse.py --odb $(PULSE_ODB) --netlist $(PULSE_NETLIST) --spef-dir $(PULSE_SPEF_DIR) \
	    --lane-views $(PULSE_LANE_VIEWS) --sdc $(PULSE_SDC) --case $(PULSE_CASE) --lane-rtl $(PULSE_LANE_RTL) \
	    --work $(PULSE_WORK) --corners $(PULSE_CORNERS) --jobs $(PULSE_JOBS) --limit $(PULSE_LIMIT_NS) \
	    --sim-timeout $(PULSE_SIM_TIMEOUT) $(if $(PULSE_SDF),--sdf-override $(PULSE_SDF))
