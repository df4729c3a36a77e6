TOP_WORK ?= $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sbs_top/base
TOP_FLOORPLAN = $(TOP_WORK)/floorplan
TOP_LANE_VIEWS ?= $(TOP_WORK)/lane_views
TOP_CORES ?= 4
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) LANE_VIEWS=$(TOP_LANE_VIEWS)

# Lane views, from a copy of the routed lane, one corner a session
# The lane of record is the post-route round that met the margins (record).
LANE_RECORD ?= $(CURDIR)/build/lane/results/ihp-sg13g2/sbs_lane/record
LANE_ABSTRACT_SOURCE ?= 6_final
# Views of a placed lane (CI's early checks) use the placement estimate.
LANE_ROUTED = $(filter 6_final,$(LANE_ABSTRACT_SOURCE))
LANE_ABSTRACT_WORK = $(TOP_WORK)/lane_abstract
LANE_ABSTRACT_RESULTS = $(LANE_ABSTRACT_WORK)/results/ihp-sg13g2/sbs_lane/base
LANE_ABSTRACT_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
                     WORK_HOME=$(LANE_ABSTRACT_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) \
                     ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)

.PHONY: top-finish top-clock-phase top-lane-views top-synth top-floorplan top-place top-cts top-global-route top-route top-check-floorplan \
        top-check-duty top-check-clock

# The views are written from an SDC without driving cells, since the timing
# model would count the clock port's driver into every arc. They read the
# lane's extraction with each corner's capacitance factor. Without it the
# abstract step estimated from placement and put coef_rdata's clock to output
# at 3.25 ns where extraction gives 2.37. Each Liberty file gets a library
# name of its own, so that the corners don't collide. The lane is built by its
# own targets: while it is rebuilt, the views in hand stay.
#
# A routed lane's models come from the hand-off's model writer, one corner a
# session, with sign-off's derates in every arc and an early twin of each
# clock-to-output arc, and each is checked against OpenSTA's timing of the
# lane. The abstract step then gives only the LEF. A placed lane (CI's early
# checks) keeps the abstract step's models.
top-lane-views: $(TOP_LANE_VIEWS)/sbs_lane.lef

$(TOP_LANE_VIEWS)/sbs_lane.lef: $(wildcard $(LANE_RECORD)/$(LANE_ABSTRACT_SOURCE).odb)
	@test -f $(LANE_RECORD)/$(LANE_ABSTRACT_SOURCE).odb || \
	    { echo "no lane database $(LANE_ABSTRACT_SOURCE).odb: build the lane first"; exit 1; }
	mkdir -p $(LANE_ABSTRACT_RESULTS) $(TOP_LANE_VIEWS)
	cp $(LANE_RECORD)/$(LANE_ABSTRACT_SOURCE).odb $(LANE_ABSTRACT_RESULTS)/
	grep -v '^set_driving_cell' $(LANE_RECORD)/$(LANE_ABSTRACT_SOURCE).sdc > $(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).sdc
	$(if $(LANE_ROUTED),$(LANE_ABSTRACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_db.tcl RUN_LOG_NAME_STEM=6_0_extract \
	    ECO_ODB=$(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb EXTRACT_BASE=$(LANE_ABSTRACT_RESULTS)/extraction)
	$(if $(LANE_ROUTED),cp $(LANE_ABSTRACT_RESULTS)/extraction_slow.spef $(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).spef && \
	    $(LANE_ABSTRACT_ORFS) CORNERS=slow do-generate_abstract,\
	for corner in slow fast typ; do \
	    $(LANE_ABSTRACT_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	    sed 's/^library (sbs_lane)/library (sbs_lane_'$$corner')/' $(LANE_ABSTRACT_RESULTS)/sbs_lane_$$corner.lib \
	        > $(TOP_LANE_VIEWS)/sbs_lane_$$corner.lib; \
	done)
	$(if $(LANE_ROUTED),$(foreach corner,slow fast typ,\
	HANDOFF_ODB=$(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb HANDOFF_LIBERTY="$(call handoff_lane_libs,$(corner))" \
	HANDOFF_SPEF=$(LANE_ABSTRACT_RESULTS)/$(if $(filter typ,$(corner)),extraction,extraction_$(corner)).spef \
	HANDOFF_SDC=$(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).sdc \
	HANDOFF_LIBRARY=sbs_lane_$(corner) HANDOFF_CELL=sbs_lane HANDOFF_OUT=$(TOP_LANE_VIEWS)/sbs_lane_$(corner).lib \
	    openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/handoff/timing_model.tcl \
	    > $(LANE_ABSTRACT_RESULTS)/sbs_lane_$(corner)_model.log 2>&1 || \
	    { tail -5 $(LANE_ABSTRACT_RESULTS)/sbs_lane_$(corner)_model.log; rm -f $(TOP_LANE_VIEWS)/sbs_lane_$(corner).lib; exit 1; }; \
	python3 flow/handoff/check_views.py arcs --model $(TOP_LANE_VIEWS)/sbs_lane_$(corner).lib \
	    --odb $(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb \
	    --spef $(LANE_ABSTRACT_RESULTS)/$(if $(filter typ,$(corner)),extraction,extraction_$(corner)).spef \
	    --sdc $(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).sdc --liberty $(call handoff_lane_libs,$(corner)) \
	    --log $(LANE_ABSTRACT_RESULTS)/sbs_lane_$(corner)_arcs.log --threads $(TOP_CORES) || \
	    { rm -f $(TOP_LANE_VIEWS)/sbs_lane_$(corner).lib; exit 1; };))
	LANE_LEF_IN=$(LANE_ABSTRACT_RESULTS)/sbs_lane.lef LANE_LEF_OUT=$@ LANE_ODB=$(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb \
	    openroad -no_init -exit flow/top/lane_lef.tcl

top-synth: eco-sources $(TOP_LANE_VIEWS)/sbs_lane.lef
	$(TOP_ORFS) synth

# The outline follows the lane's abstract, so a new outline clears the old floorplan.
top-floorplan: top-synth
	python3 flow/top/outline.py --lef $(TOP_LANE_VIEWS)/sbs_lane.lef --out $(TOP_FLOORPLAN)
	if [ $(TOP_FLOORPLAN)/outline.mk -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then \
	    $(TOP_ORFS) clean_floorplan; fi
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-global-route: top-cts
	$(TOP_ORFS) grt

top-route: top-global-route
	$(TOP_ORFS) route

top-finish: top-route
	$(TOP_ORFS) finish

# The floorplan check reads the placed top unless TOP_FLOORPLAN_ODB names
# another database, as make signoff does with the final tops.
TOP_FLOORPLAN_ODB ?= $(TOP_RESULTS)/3_place.odb
top-check-floorplan:
	python3 flow/check_floorplan_top.py --odb $(TOP_FLOORPLAN_ODB) \
	    --config flow/top/config.mk --pins flow/top/spectral_pin_order.csv

# CHECKS ON THE LAYOUT
# Both read the top with its SPEF, its extraction or its global routes where
# the stage has them (flow/top/load_top.tcl). The clock check reads the
# newest database of the run. The duty check also takes a synthesized clock
# selection alone, as DUTY_NETLIST=FILE DUTY_DESIGN=clock_select.
TOP_CHECK_ODB ?= $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb)))
TOP_CHECK = TOP_FLOW=$(CURDIR)/flow/top TOP_CONSTRAINTS=$(CURDIR)/constraints LANE_VIEWS=$(TOP_LANE_VIEWS) \
            TOP_ODB=$(TOP_CHECK_ODB) openroad -no_init -no_splash -exit -threads $(TOP_CORES)

# The duty check reads the top's database of record, the one that sign-off
# judges (top_results in signoff/top.toml, through flow/handoff.mk), and not
# the flow's base database ahead of the ECO rounds.
top-check-duty:
	TOP_FLOW=$(CURDIR)/flow/top TOP_CONSTRAINTS=$(CURDIR)/constraints LANE_VIEWS=$(TOP_LANE_VIEWS) \
	TOP_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/top/check_duty.tcl

# The top tree's share of the clk_core phase budget, reported at both corners
# on sign-off's extraction. The phase at every sink, lanes included, is
# judged by check-clock-skew.
top-clock-phase:
	status=0; for corner in slow fast; do \
	    spef=$$(ls $(CURDIR)/build/signoff/top/parasitics/$${corner}_*.spef); \
	    CORNER=$$corner TOP_SPEF=$$spef TOP_FLOW=$(CURDIR)/flow/top TOP_CONSTRAINTS=$(CURDIR)/constraints \
	    LANE_VIEWS=$(TOP_LANE_VIEWS) TOP_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/top/clock_phase_report.tcl || status=1; \
	done; exit $$status

top-check-clock:
	status=0; for mode in wide narrow; do MODE=$$mode $(TOP_CHECK) flow/top/check_clock.tcl || status=1; done; exit $$status
