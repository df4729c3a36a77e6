# FLAT TIMING AND CLK_CORE SKEW
# One OpenSTA session for each mode and corner reads the top's and the lane's
# final netlists with their SPEFs, so the four lanes are timed as netlists.
# Both checks judge the same sessions, which run again when an input changes.
FLAT_TOP_NETLIST ?= $(CURDIR)/build/top_eco/results/ihp-sg13g2/sbs_top/record/6_final.v
FLAT_TOP_SPEF_DIR ?= $(CURDIR)/build/signoff/top/parasitics
FLAT_LANE_NETLIST ?= $(CURDIR)/build/lane/results/ihp-sg13g2/sbs_lane/record/6_final.v
FLAT_LANE_SPEF_DIR ?= $(CURDIR)/build/signoff/lane/parasitics
FLAT_WORK ?= $(CURDIR)/build/checks_flat
FLAT_JOBS ?= 2
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 1800
FLAT_UNANNOTATED_LIMIT ?= 0

FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) \
              $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_DIR)/$(corner).spef $(FLAT_LANE_SPEF_DIR)/$(corner).spef) \
              constraints/top_wide.sdc constraints/top_narrow.sdc constraints/top_shift.sdc constraints/top_common.tcl \
              checks/flat_timing.tcl checks/flat_timing.py
FLAT = python3 checks/flat_timing.py --out $(FLAT_WORK) \
       --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) \
       --top-spef-dir $(FLAT_TOP_SPEF_DIR) --lane-spef-dir $(FLAT_LANE_SPEF_DIR)

.PHONY: check-flat check-flat-timing check-clock-skew flat-inputs

check-flat: check-flat-timing check-clock-skew

# The list of inputs is rewritten only when it changes, so that other paths
# given on the command line run the sessions again.
$(FLAT_WORK)/inputs.txt: flat-inputs
	mkdir -p $(@D)
	echo '$(FLAT_INPUTS)' > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# A missing input is passed on to the script, which names it and fails.
$(FLAT_WORK)/sessions.done: $(FLAT_WORK)/inputs.txt $(wildcard $(FLAT_INPUTS)) \
                            $(if $(filter-out $(wildcard $(FLAT_INPUTS)),$(FLAT_INPUTS)),flat-inputs)
	rm -f $@
	$(FLAT) run --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT)
	touch $@

check-flat-timing: $(FLAT_WORK)/sessions.done
	$(FLAT) timing --unannotated-limit $(FLAT_UNANNOTATED_LIMIT)

check-clock-skew: $(FLAT_WORK)/sessions.done
	$(FLAT) skew --unannotated-limit $(FLAT_UNANNOTATED_LIMIT)
