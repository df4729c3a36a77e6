LANE_WORK = $(CURDIR)/build/lane
LANE_CORES ?= 8
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/sbs_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/ihp-sg13g2/sbs_lane/base
LANE_FLOORPLAN = $(LANE_WORK)/floorplan
LANE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
            WORK_HOME=$(LANE_WORK) FLOW_VARIANT=base NUM_CORES=$(LANE_CORES)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-finish lane-check-floorplan lane-check-supply \
        lane-clock-report

lane-synth: eco-sources
	$(LANE_ORFS) synth

# The outline and the stack follow the synthesized area, so a change to either
# clears the old floorplan.
lane-floorplan: lane-synth
	python3 flow/floorplan.py --level lane --stat $(LANE_REPORTS)/synth_stat.txt \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --out $(LANE_FLOORPLAN)
	if [ $(LANE_FLOORPLAN)/outline.mk -nt $(LANE_RESULTS)/2_1_floorplan.odb ] || \
	   [ $(LANE_FLOORPLAN)/stack.tcl -nt $(LANE_RESULTS)/2_1_floorplan.odb ]; then \
	    $(LANE_ORFS) clean_floorplan; fi
	$(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place

lane-cts: lane-place
	$(LANE_ORFS) cts

lane-grt: lane-cts
	$(LANE_ORFS) grt

lane-route: lane-grt
	$(LANE_ORFS) route

lane-finish: lane-route
	$(LANE_ORFS) finish

lane-check-floorplan:
	python3 flow/check_floorplan.py --odb $(LANE_RESULTS)/3_place.odb \
	    --config flow/lane/config.mk --work $(LANE_WORK)

# Every supply net of the placed lane by check_power_grid, and a via on every
# supply bar of each SRAM
LANE_SUPPLY_ODB ?= $(LANE_RESULTS)/3_place.odb
lane-check-supply:
	CHECK_SUPPLY_THREADS=2 timeout 600 python3 flow/check_supply.py --odb $(LANE_SUPPLY_ODB)

# The clock tree's spread and duty on the lane of record, with sign-off's
# extraction, at the slow and fast corners
LANE_SIGNOFF_SPEF_DIR ?= $(CURDIR)/build/signoff/lane/parasitics
lane-clock-report:
	status=0; for corner in slow fast; do \
	    CORNER=$$corner LANE_ODB=$(LANE_WORK)/results/ihp-sg13g2/sbs_lane/record/6_final.odb \
	    LANE_SPEF=$$(ls $(LANE_SIGNOFF_SPEF_DIR)/$${corner}_*.spef) LANE_SDC=$(CURDIR)/constraints/lane_wide.sdc \
	    SRAM_LIB_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
	    openroad -no_init -no_splash -exit -threads 1 flow/lane/clock_report_routed.tcl || status=1; \
	done; exit $$status
