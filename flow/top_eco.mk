TOP_ECO_SOURCE ?= $(CURDIR)/build/top/results/ihp-sg13g2/sbs_top/base
TOP_ECO_SPEF ?= $(CURDIR)/build/signoff/top-route/parasitics
TOP_ECO_WORK ?= $(CURDIR)/build/top_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/ihp-sg13g2/sbs_top/base
TOP_ECO_CORES ?= 4
TOP_ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
               WORK_HOME=$(TOP_ECO_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_ECO_CORES) \
               LANE_VIEWS=$(CURDIR)/build/top/lane_views

.PHONY: top-eco top-route-parasitics

# Sign-off's own extraction of the routed top, which the ECO times against
top-route-parasitics:
	signoff run signoff/top.toml -D top_results=$(TOP_ECO_SOURCE) --only parasitics \
	    --out build/signoff/top-route

# Clock balance, hold, slew and load ECO on the routed top, timed on the sign-off parasitics
# of that database in every mode. The result is a variant of its own whose
# 6_1_fill.odb the flow's final steps report and stream.
top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_rebalance_plan.tcl RUN_LOG_NAME_STEM=6_0_clock_balance \
	    ECO_ODB=$(TOP_ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF) \
	    TOP_CONSTRAINTS=$(CURDIR)/constraints REBALANCE_LIST=$(TOP_ECO_RESULTS)/clock_balance.txt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ODB=$(TOP_ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF) \
	    TOP_CONSTRAINTS=$(CURDIR)/constraints REBALANCE_LIST=$(TOP_ECO_RESULTS)/clock_balance.txt
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report do-gds
