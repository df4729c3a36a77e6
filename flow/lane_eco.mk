# POST-ROUTE ROUNDS ON THE LANE
# Each round reads sign-off's extraction of the round before and writes a flow
# variant of its own (eco1 to eco3), whose 6_1_fill.odb the flow's final steps
# report and stream. The third round's result is the lane of record.
LANE_VARIANT_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/sbs_lane
LANE_ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
                WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_CORES)
LANE_FINAL = $(LANE_VARIANT_RESULTS)/eco3

.PHONY: lane-eco1 lane-eco2 lane-eco3 lane-eco

# $(1) round, $(2) the variant it starts from
define lane_eco_round
lane-eco$(1):
	test -f $(LANE_VARIANT_RESULTS)/$(2)/6_final.odb
	signoff run signoff/lane.toml -D lane_results=$(LANE_VARIANT_RESULTS)/$(2) --only parasitics \
	    --out build/signoff/lane-route-$(2)
	mkdir -p $(LANE_VARIANT_RESULTS)/eco$(1)
	cp $(LANE_VARIANT_RESULTS)/$(2)/6_final.sdc $(LANE_VARIANT_RESULTS)/eco$(1)/6_1_fill.sdc
	cp $(LANE_VARIANT_RESULTS)/$(2)/6_final.sdc $(LANE_VARIANT_RESULTS)/eco$(1)/6_final.sdc
	$(LANE_ECO_ORFS) FLOW_VARIANT=eco$(1) run RUN_SCRIPT=$(CURDIR)/flow/lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ODB=$(LANE_VARIANT_RESULTS)/$(2)/6_final.odb ECO_SPEF_DIR=$(CURDIR)/build/signoff/lane-route-$(2)/parasitics
	test -f $(LANE_VARIANT_RESULTS)/eco$(1)/6_1_fill.odb
	$(LANE_ECO_ORFS) FLOW_VARIANT=eco$(1) do-6_report do-gds
endef

$(eval $(call lane_eco_round,1,base))
$(eval $(call lane_eco_round,2,eco1))
$(eval $(call lane_eco_round,3,eco2))

lane-eco: lane-finish
	$(MAKE) lane-eco1
	$(MAKE) lane-eco2
	$(MAKE) lane-eco3
