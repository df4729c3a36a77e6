# POST-ROUTE ROUNDS ON THE LANE
# The routed lane is first downsized into the variant down. Each round then
# extracts the lane as sign-off does, ends if it already meets the margins,
# and otherwise repairs it into a flow variant of its own (eco1, eco2 and so
# on), whose 6_1_fill.odb the flow's final steps report and stream. The
# first result that meets the margins has its clock taps balanced again
# (lane-rebalance), and the rounds go on from there to the next result that
# meets them, or fail after LANE_ECO_ROUNDS. If the rebalance itself fails,
# the result before it is taken. record links to the lane of record.
LANE_VARIANT_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/sbs_lane
LANE_ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
                WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_CORES)
LANE_ECO_ROUNDS ?= 5
LANE_ECO_SETUP_MARGIN ?= 0.05
LANE_ECO_HOLD_MARGIN ?= 0.05
LANE_RECORD_LINK = $(LANE_VARIANT_RESULTS)/record
LANE_DOWN_RESULTS = $(LANE_VARIANT_RESULTS)/down
# Cells with this much setup slack at both corners are tried one drive lower,
# in up to LANE_DOWNSIZE_PASSES steps, and are kept where every endpoint stays
# LANE_DOWNSIZE_GUARD clear of the margins before rerouting.
LANE_DOWNSIZE_SLACK ?= 0.5
LANE_DOWNSIZE_PASSES ?= 2
LANE_DOWNSIZE_GUARD ?= 0.1

.PHONY: lane-eco lane-eco-round lane-downsize lane-rebalance

# DOWNSIZING
# Cells with setup slack to spare go down to a smaller twin, so long as every
# endpoint keeps the margins and no slew or load limit is broken.
lane-downsize:
	test -f $(LANE_VARIANT_RESULTS)/base/6_final.odb
	rm -rf $(LANE_DOWN_RESULTS)
	mkdir -p $(LANE_DOWN_RESULTS)
	cp $(LANE_VARIANT_RESULTS)/base/6_final.sdc $(LANE_DOWN_RESULTS)/6_1_fill.sdc
	cp $(LANE_VARIANT_RESULTS)/base/6_final.sdc $(LANE_DOWN_RESULTS)/6_final.sdc
	$(LANE_ECO_ORFS) FLOW_VARIANT=down run RUN_SCRIPT=$(CURDIR)/flow/common/extract_db.tcl RUN_LOG_NAME_STEM=6_0_extract \
	    ECO_ODB=$(LANE_VARIANT_RESULTS)/base/6_final.odb EXTRACT_BASE=$(LANE_DOWN_RESULTS)/6_0_down_input
	$(LANE_ECO_ORFS) FLOW_VARIANT=down run RUN_SCRIPT=$(CURDIR)/flow/lane/downsize.tcl RUN_LOG_NAME_STEM=6_0_downsize \
	    ECO_ODB=$(LANE_VARIANT_RESULTS)/base/6_final.odb \
	    ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
	    DOWNSIZE_SLACK=$(LANE_DOWNSIZE_SLACK) DOWNSIZE_PASSES=$(LANE_DOWNSIZE_PASSES) \
	    DOWNSIZE_GUARD=$(LANE_DOWNSIZE_GUARD)
	cat $(LANE_DOWN_RESULTS)/down_status.txt
	$(LANE_ECO_ORFS) FLOW_VARIANT=down do-6_report do-gds

# CLOCK REBALANCE: FROM=VARIANT
# The taps of a lane that meets the margins are moved by pairs of delay
# inverters on its extraction into the variant rebalance. A move that would
# leave a path under the margins below is held back by the stage's estimate,
# and the round after it judges the result.
LANE_REBALANCE_RESULTS = $(LANE_VARIANT_RESULTS)/rebalance
LANE_REBALANCE_SETUP_MARGIN ?= 0.10
LANE_REBALANCE_HOLD_MARGIN ?= 0.05

lane-rebalance:
	test -f $(LANE_VARIANT_RESULTS)/$(FROM)/6_final.odb
	rm -rf $(LANE_REBALANCE_RESULTS)
	mkdir -p $(LANE_REBALANCE_RESULTS)
	cp $(LANE_VARIANT_RESULTS)/$(FROM)/6_final.sdc $(LANE_REBALANCE_RESULTS)/6_1_fill.sdc
	cp $(LANE_VARIANT_RESULTS)/$(FROM)/6_final.sdc $(LANE_REBALANCE_RESULTS)/6_final.sdc
	$(LANE_ECO_ORFS) FLOW_VARIANT=rebalance run RUN_SCRIPT=$(CURDIR)/flow/common/extract_db.tcl RUN_LOG_NAME_STEM=6_0_extract \
	    ECO_ODB=$(LANE_VARIANT_RESULTS)/$(FROM)/6_final.odb EXTRACT_BASE=$(LANE_REBALANCE_RESULTS)/6_0_rebalance_input
	$(LANE_ECO_ORFS) FLOW_VARIANT=rebalance run RUN_SCRIPT=$(CURDIR)/flow/lane/clock_rebalance_routed.tcl \
	    RUN_LOG_NAME_STEM=6_0_rebalance ECO_ODB=$(LANE_VARIANT_RESULTS)/$(FROM)/6_final.odb \
	    REBALANCE_SPEF_BASE=$(LANE_REBALANCE_RESULTS)/6_0_rebalance_input \
	    REBALANCE_SETUP_MARGIN=$(LANE_REBALANCE_SETUP_MARGIN) REBALANCE_HOLD_MARGIN=$(LANE_REBALANCE_HOLD_MARGIN)
	test -f $(LANE_REBALANCE_RESULTS)/6_1_fill.odb
	$(LANE_ECO_ORFS) FLOW_VARIANT=rebalance do-6_report do-gds

# One round: ROUND=N FROM=VARIANT
lane-eco-round:
	test -f $(LANE_VARIANT_RESULTS)/$(FROM)/6_final.odb
	rm -rf $(LANE_VARIANT_RESULTS)/eco$(ROUND)
	mkdir -p $(LANE_VARIANT_RESULTS)/eco$(ROUND)
	cp $(LANE_VARIANT_RESULTS)/$(FROM)/6_final.sdc $(LANE_VARIANT_RESULTS)/eco$(ROUND)/6_1_fill.sdc
	cp $(LANE_VARIANT_RESULTS)/$(FROM)/6_final.sdc $(LANE_VARIANT_RESULTS)/eco$(ROUND)/6_final.sdc
	$(LANE_ECO_ORFS) FLOW_VARIANT=eco$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_db.tcl RUN_LOG_NAME_STEM=6_0_extract \
	    ECO_ODB=$(LANE_VARIANT_RESULTS)/$(FROM)/6_final.odb EXTRACT_BASE=$(LANE_VARIANT_RESULTS)/eco$(ROUND)/6_0_eco_input
	$(LANE_ECO_ORFS) FLOW_VARIANT=eco$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ODB=$(LANE_VARIANT_RESULTS)/$(FROM)/6_final.odb \
	    ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN)
	test -f $(LANE_VARIANT_RESULTS)/eco$(ROUND)/eco_status.txt
	if ! grep -q '^input' $(LANE_VARIANT_RESULTS)/eco$(ROUND)/eco_status.txt; then \
	    test -f $(LANE_VARIANT_RESULTS)/eco$(ROUND)/6_1_fill.odb && \
	    $(LANE_ECO_ORFS) FLOW_VARIANT=eco$(ROUND) do-6_report do-gds; fi

lane-eco: lane-finish
	rm -f $(LANE_RECORD_LINK)
	$(MAKE) lane-downsize
	source=down; record=; rebalanced=; \
	for round in $$(seq 1 $(LANE_ECO_ROUNDS)); do \
	    $(MAKE) lane-eco-round ROUND=$$round FROM=$$source || exit 1; \
	    status=$(LANE_VARIANT_RESULTS)/eco$$round/eco_status.txt; \
	    cat $$status; \
	    met=; \
	    if grep -q '^input' $$status; then met=$$source; \
	    else source=eco$$round; if grep -q '^met' $$status; then met=$$source; fi; fi; \
	    if [ -z "$$met" ]; then continue; fi; \
	    if [ -n "$$rebalanced" ]; then record=$$met; break; fi; \
	    if ! $(MAKE) lane-rebalance FROM=$$met; then \
	        echo "lane rounds: the clock rebalance failed, $$met stays the lane of record"; record=$$met; break; fi; \
	    rebalanced=$$met; source=rebalance; \
	done; \
	test -n "$$record" || { echo "lane rounds: margins not met after $(LANE_ECO_ROUNDS) rounds"; exit 1; }; \
	ln -sfn $$record $(LANE_RECORD_LINK); \
	echo "lane of record: $$record"
