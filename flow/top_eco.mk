TOP_ECO_SOURCE ?= $(CURDIR)/build/top/results/ihp-sg13g2/sbs_top/base
TOP_ECO_WORK ?= $(CURDIR)/build/top_eco
TOP_ECO_VARIANTS = $(TOP_ECO_WORK)/results/ihp-sg13g2/sbs_top
TOP_ECO_CORES ?= 4
# A hold endpoint that one mode alone times can wait a round for that mode
# after the round of the mode that binds, so a fourth round is allowed.
TOP_ECO_ROUNDS ?= 4
TOP_ECO_SETUP_MARGIN ?= 0.05
# The round's hold check equals sign-off's, and the block keeps 0.05 ns of hold
# at sign-off at each level.
TOP_ECO_HOLD_MARGIN ?= 0.05
TOP_ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
               WORK_HOME=$(TOP_ECO_WORK) NUM_CORES=$(TOP_ECO_CORES) LANE_VIEWS=$(CURDIR)/build/top/lane_views \
               TOP_CONSTRAINTS=$(CURDIR)/constraints \
               ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
TOP_ECO_MODES = wide narrow shift
TOP_ECO_CORNERS = slow fast
TOP_RECORD_LINK = $(TOP_ECO_VARIANTS)/record

.PHONY: top-eco top-eco-plan top-eco-round top-eco-check

# CLOCK BALANCE PLAN
# A session of its own, in wide mode, chooses the delay buffers that the first
# round takes out of the clk_core tree.
top-eco-plan:
	mkdir -p $(TOP_ECO_VARIANTS)/plan
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_VARIANTS)/plan/6_final.sdc
	$(TOP_ECO_ORFS) FLOW_VARIANT=plan run RUN_SCRIPT=$(CURDIR)/flow/top/clock_rebalance_plan.tcl \
	    RUN_LOG_NAME_STEM=6_0_clock_balance ECO_ODB=$(TOP_ECO_SOURCE)/6_final.odb \
	    REBALANCE_LIST=$(TOP_ECO_VARIANTS)/plan/clock_balance.txt
	test -f $(TOP_ECO_VARIANTS)/plan/clock_balance.txt

# CHECK: every mode at every corner, a session each, on VARIANT's 6_final.odb,
# the modes side by side
top-eco-check:
	rm -rf $(TOP_ECO_VARIANTS)/$(VARIANT)/check
	for mode in $(TOP_ECO_MODES); do \
	    for corner in $(TOP_ECO_CORNERS); do \
	        $(TOP_ECO_ORFS) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_check.tcl \
	            RUN_LOG_NAME_STEM=6_0_check_$${mode}_$${corner} ECO_ODB=$(ECO_ODB) CHECK_MODE=$$mode \
	            CHECK_CORNER=$$corner CHECK_DIR=$(TOP_ECO_VARIANTS)/$(VARIANT)/check NUM_CORES=1; \
	    done & \
	done; wait
	for mode in $(TOP_ECO_MODES); do for corner in $(TOP_ECO_CORNERS); do \
	    cat $(TOP_ECO_VARIANTS)/$(VARIANT)/check/$${mode}_$${corner}.txt || exit 1; \
	done; done

# One repair round: ROUND=N FROM=DATABASE MODE=flow|wide|narrow|shift [REBALANCE=LIST] [HOLDS=LIST]
top-eco-round:
	rm -rf $(TOP_ECO_VARIANTS)/eco$(ROUND)
	mkdir -p $(TOP_ECO_VARIANTS)/eco$(ROUND)
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_VARIANTS)/eco$(ROUND)/6_1_fill.sdc
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_VARIANTS)/eco$(ROUND)/6_final.sdc
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_db.tcl RUN_LOG_NAME_STEM=6_0_extract \
	    ECO_ODB=$(FROM) EXTRACT_BASE=$(TOP_ECO_VARIANTS)/eco$(ROUND)/6_0_eco_input
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco$(ROUND) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ODB=$(FROM) ECO_MODE=$(MODE) REBALANCE_LIST=$(REBALANCE) HOLD_LIST=$(HOLDS)
	test -f $(TOP_ECO_VARIANTS)/eco$(ROUND)/6_1_fill.odb
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco$(ROUND) do-6_report do-gds
	$(MAKE) top-eco-check VARIANT=eco$(ROUND) ECO_ODB=$(TOP_ECO_VARIANTS)/eco$(ROUND)/6_final.odb

# ROUNDS
# The first round takes out the planned clock buffers and repairs in the
# flow's own constraints. Each later round repairs in the mode whose check
# missed by most, and mends the hold endpoints that the last checks listed
# at any mode and corner. A round whose routing left a violation is not the
# top of record, however its checks came out. The rounds stop at the first result that every mode meets
# at both corners, or fail after TOP_ECO_ROUNDS. record links to the top of
# record.
top-eco: top-eco-plan
	rm -f $(TOP_RECORD_LINK)
	from=$(TOP_ECO_SOURCE)/6_final.odb; mode=flow; rebalance=$(TOP_ECO_VARIANTS)/plan/clock_balance.txt; holds=; record=; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	    $(MAKE) top-eco-round ROUND=$$round FROM=$$from MODE=$$mode REBALANCE=$$rebalance HOLDS=$$holds || exit 1; \
	    checks=$(TOP_ECO_VARIANTS)/eco$$round/check; \
	    routed=$$(cat $(TOP_ECO_VARIANTS)/eco$$round/eco_route.txt) || exit 1; echo "$$routed"; \
	    if cat $$checks/*.txt | grep -qv '^met'; then \
	        mode=$$(python3 flow/top/eco_binding.py $$checks $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)) || exit 1; \
	    elif [ "$$routed" = "router violations 0" ]; then record=eco$$round; break; \
	    else mode=wide; fi; \
	    cat $$checks/*.hold > $$checks/hold_list.txt || exit 1; holds=$$checks/hold_list.txt; \
	    from=$(TOP_ECO_VARIANTS)/eco$$round/6_final.odb; rebalance=; \
	done; \
	test -n "$$record" || { echo "top rounds: margins not met after $(TOP_ECO_ROUNDS) rounds"; exit 1; }; \
	ln -sfn $$record $(TOP_RECORD_LINK); \
	echo "top of record: $$record"
