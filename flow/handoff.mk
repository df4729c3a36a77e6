# HAND-OFF VIEWS
# The databases of record are those that sign-off judges, so their folders
# come from the sign-off configurations.
toml_var = $(shell sed -n 's/^$(2) *= *"\(.*\)" *$$/\1/p' $(1))
HANDOFF_LANE_RESULTS ?= $(addprefix $(CURDIR)/,$(call toml_var,signoff/lane.toml,lane_results))
HANDOFF_TOP_RESULTS ?= $(addprefix $(CURDIR)/,$(call toml_var,signoff/top.toml,top_results))
HANDOFF_LANE_VIEWS ?= $(addprefix $(CURDIR)/,$(call toml_var,signoff/top.toml,lane_views))
HANDOFF_LANE_SPEF_DIR ?= $(CURDIR)/build/signoff/lane/parasitics
HANDOFF_TOP_SPEF_DIR ?= $(CURDIR)/build/signoff/top/parasitics
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 1800
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_LANE_ODB = $(HANDOFF_LANE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_LANE = $(HANDOFF_DIR)/lane
HANDOFF_TOP = $(HANDOFF_DIR)/top
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SESSION = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CHECK = timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PYTHON) flow/handoff/check_views.py

# CORNERS
# The kit's SRAM views are characterized at -55 C for the fast corner.
HANDOFF_CORNERS = slow typ fast
HANDOFF_TIMING_MODES = wide narrow
HANDOFF_MODES = wide narrow shift
HANDOFF_PVT_slow = slow_1p08V_125C
HANDOFF_PVT_typ = typ_1p20V_25C
HANDOFF_PVT_fast = fast_1p32V_m40C
HANDOFF_SRAM_PVT_slow = slow_1p08V_125C
HANDOFF_SRAM_PVT_typ = typ_1p20V_25C
HANDOFF_SRAM_PVT_fast = fast_1p32V_m55C
HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
handoff_lane_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib \
                    $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_2P_256x32_c2_bm_bist_$(HANDOFF_SRAM_PVT_$(1)).lib
handoff_top_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib $(HANDOFF_LANE_VIEWS)/sbs_lane_$(1).lib

# VIEWS
# A model's name ends in its mode and corner (sbs_lane_wide_slow.lib).
handoff_mode = $(word 3,$(subst _, ,$(basename $(notdir $(1)))))
handoff_corner = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
HANDOFF_LANE_MODELS = $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/sbs_lane_$(mode)_$(corner).lib))
HANDOFF_TOP_MODELS = $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/sbs_top_$(mode)_$(corner).lib))
HANDOFF_LANE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/sbs_lane_$(HANDOFF_PVT_$(corner)).spef)
HANDOFF_TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/sbs_top_$(HANDOFF_PVT_$(corner)).spef)
HANDOFF_LANE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LANE)/sbs_lane_$(mode).sdc)
HANDOFF_TOP_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/sbs_top_$(mode).sdc)
HANDOFF_LANE_FIXED = $(addprefix $(HANDOFF_LANE)/sbs_lane,.v .pg.v .lef)
HANDOFF_TOP_FIXED = $(addprefix $(HANDOFF_TOP)/sbs_top,.v .pg.v .lef _spectral_pins.csv)
HANDOFF_VIEWS = $(HANDOFF_LANE)/sbs_lane.gds $(HANDOFF_LANE_FIXED) $(HANDOFF_LANE_MODELS) $(HANDOFF_LANE_SPEFS) $(HANDOFF_LANE_SDCS) \
                $(HANDOFF_TOP)/sbs_top.gds $(HANDOFF_TOP_FIXED) $(HANDOFF_TOP_MODELS) $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_SDCS)

HANDOFF_INPUTS = $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_RESULTS)/6_final.gds \
                 $(HANDOFF_LANE_VIEWS)/sbs_lane.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lane_libs,$(corner)) $(call handoff_top_libs,$(corner)) \
                   $(HANDOFF_LANE_SPEF_DIR)/$(HANDOFF_PVT_$(corner)).spef $(HANDOFF_TOP_SPEF_DIR)/$(HANDOFF_PVT_$(corner)).spef) \
                 $(HANDOFF_LANE_SPEF_DIR)/../report.json $(HANDOFF_TOP_SPEF_DIR)/../report.json
HANDOFF_SCRIPTS = $(wildcard flow/handoff/*.tcl flow/handoff/*.py) flow/top/lane_lef.tcl

.PHONY: handoff handoff-views handoff-inputs

# The views are written two sessions at a time, and a run fails on the first
# view that can't be written. The check then reads every view, times a few
# arcs of each model again on its own database, and lists each view in the
# manifest.
handoff:
	$(MAKE) -j$(HANDOFF_JOBS) handoff-views
	@$(HANDOFF_CHECK) check --manifest $(HANDOFF_DIR)/MANIFEST.csv \
	    --view gds $(HANDOFF_LANE)/sbs_lane.gds sbs_lane $(HANDOFF_LANE_RESULTS)/6_final.gds \
	    --view verilog $(HANDOFF_LANE)/sbs_lane.v sbs_lane $(HANDOFF_LANE_ODB) \
	    --view pgverilog $(HANDOFF_LANE)/sbs_lane.pg.v sbs_lane $(HANDOFF_LANE_ODB) \
	    --view abstract $(HANDOFF_LANE)/sbs_lane.lef sbs_lane $(HANDOFF_LANE_ODB) \
	    $(foreach model,$(HANDOFF_LANE_MODELS),--view lib $(model) sbs_lane \
	        $(HANDOFF_LANE_ODB)+$(HANDOFF_LANE_SPEF_DIR)/$(HANDOFF_PVT_$(call handoff_corner,$(model))).spef \
	        --arcs $(model) $(CURDIR)/constraints/lane_$(call handoff_mode,$(model)).sdc $(call handoff_lane_libs,$(call handoff_corner,$(model)))) \
	    $(foreach corner,$(HANDOFF_CORNERS),--view spef $(HANDOFF_LANE)/sbs_lane_$(HANDOFF_PVT_$(corner)).spef sbs_lane \
	        $(HANDOFF_LANE_SPEF_DIR)/$(HANDOFF_PVT_$(corner)).spef+$(HANDOFF_LANE_ODB)) \
	    $(foreach sdc,$(HANDOFF_LANE_SDCS),--view sdc $(sdc) sbs_lane $(HANDOFF_LANE_ODB)+$(HANDOFF_LANE_SPEF_DIR)/$(HANDOFF_PVT_slow).spef) \
	    --view gds $(HANDOFF_TOP)/sbs_top.gds sbs_top $(HANDOFF_TOP_RESULTS)/6_final.gds+$(HANDOFF_LANE_RESULTS)/6_final.gds \
	    --view verilog $(HANDOFF_TOP)/sbs_top.v sbs_top $(HANDOFF_TOP_ODB) \
	    --view pgverilog $(HANDOFF_TOP)/sbs_top.pg.v sbs_top $(HANDOFF_TOP_ODB) \
	    --view lef $(HANDOFF_TOP)/sbs_top.lef sbs_top $(HANDOFF_TOP_ODB) \
	    --view pins $(HANDOFF_TOP)/sbs_top_spectral_pins.csv sbs_top $(HANDOFF_TOP_ODB) \
	    $(foreach model,$(HANDOFF_TOP_MODELS),--view lib $(model) sbs_top \
	        $(HANDOFF_TOP_ODB)+$(HANDOFF_TOP_SPEF_DIR)/$(HANDOFF_PVT_$(call handoff_corner,$(model))).spef+$(HANDOFF_LANE_VIEWS)/sbs_lane_$(call handoff_corner,$(model)).lib \
	        --arcs $(model) $(CURDIR)/constraints/top_$(call handoff_mode,$(model)).sdc $(call handoff_top_libs,$(call handoff_corner,$(model)))) \
	    $(foreach corner,$(HANDOFF_CORNERS),--view spef $(HANDOFF_TOP)/sbs_top_$(HANDOFF_PVT_$(corner)).spef sbs_top \
	        $(HANDOFF_TOP_SPEF_DIR)/$(HANDOFF_PVT_$(corner)).spef+$(HANDOFF_TOP_ODB)) \
	    $(foreach sdc,$(HANDOFF_TOP_SDCS),--view sdc $(sdc) sbs_top $(HANDOFF_TOP_ODB)+$(HANDOFF_TOP_SPEF_DIR)/$(HANDOFF_PVT_slow).spef) \
	    --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS) --timeout $(HANDOFF_TIMEOUT)

handoff-views: $(HANDOFF_VIEWS)

# The list of inputs is rewritten only when it changes, so that other
# databases named on the command line write every view again. It holds the
# resolved paths too, because a results folder of record can be a link that
# is moved to an older variant.
$(HANDOFF_LOGS)/inputs.txt: handoff-inputs
	mkdir -p $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF_LOGS)
	echo '$(HANDOFF_INPUTS) $(realpath $(HANDOFF_INPUTS))' > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

handoff-inputs:
	@missing=0; \
	$(if $(HANDOFF_LANE_RESULTS),,echo "HANDOFF FAIL: no lane_results in signoff/lane.toml"; missing=1;) \
	$(if $(HANDOFF_TOP_RESULTS),,echo "HANDOFF FAIL: no top_results in signoff/top.toml"; missing=1;) \
	$(if $(HANDOFF_LANE_VIEWS),,echo "HANDOFF FAIL: no lane_views in signoff/top.toml"; missing=1;) \
	for file in $(HANDOFF_INPUTS); do \
	    if [ ! -s $$file ]; then echo "HANDOFF FAIL: missing or empty input $$file"; missing=1; fi; \
	done; \
	exit $$missing

HANDOFF_DEPENDS = $(HANDOFF_LOGS)/inputs.txt $(wildcard $(HANDOFF_INPUTS)) $(HANDOFF_SCRIPTS)

# LANE
$(HANDOFF_LANE)/sbs_lane.gds: $(HANDOFF_DEPENDS)
	cp $(HANDOFF_LANE_RESULTS)/6_final.gds $@ || { rm -f $@; exit 1; }

# The lane's abstract is written as the top flow wrote it (flow/top.mk), and
# must equal the one that the top was built with.
$(HANDOFF_LANE_FIXED) &: $(HANDOFF_DEPENDS)
	HANDOFF_ODB=$(HANDOFF_LANE_ODB) HANDOFF_LIBERTY="$(call handoff_lane_libs,typ)" HANDOFF_CELL=sbs_lane \
	HANDOFF_NETLIST=$(HANDOFF_LANE)/sbs_lane.v HANDOFF_POWER_NETLIST=$(HANDOFF_LANE)/sbs_lane.pg.v \
	HANDOFF_LEF=$(HANDOFF_LOGS)/sbs_lane.raw.lef REPORTS_DIR=$(HANDOFF_LOGS) \
	    $(HANDOFF_SESSION) flow/handoff/views.tcl > $(HANDOFF_LOGS)/lane_views.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/lane_views.log; rm -f $(HANDOFF_LANE_FIXED); exit 1; }
	LANE_LEF_IN=$(HANDOFF_LOGS)/sbs_lane.raw.lef LANE_LEF_OUT=$(HANDOFF_LANE)/sbs_lane.lef LANE_ODB=$(HANDOFF_LANE_ODB) \
	    openroad -no_init -exit flow/top/lane_lef.tcl > $(HANDOFF_LOGS)/lane_lef.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/lane_lef.log; rm -f $(HANDOFF_LANE_FIXED); exit 1; }
	cmp $(HANDOFF_LANE)/sbs_lane.lef $(HANDOFF_LANE_VIEWS)/sbs_lane.lef || \
	    { echo "HANDOFF FAIL: the lane's abstract differs from the one the top was built with"; rm -f $(HANDOFF_LANE_FIXED); exit 1; }

$(HANDOFF_LANE)/sbs_lane_%.lib: $(HANDOFF_DEPENDS)
	HANDOFF_ODB=$(HANDOFF_LANE_ODB) HANDOFF_LIBERTY="$(call handoff_lane_libs,$(word 2,$(subst _, ,$*)))" \
	HANDOFF_SPEF=$(HANDOFF_LANE_SPEF_DIR)/$(HANDOFF_PVT_$(word 2,$(subst _, ,$*))).spef \
	HANDOFF_SDC=$(CURDIR)/constraints/lane_$(word 1,$(subst _, ,$*)).sdc \
	HANDOFF_LIBRARY=sbs_lane_$* HANDOFF_CELL=sbs_lane HANDOFF_OUT=$@ \
	    $(HANDOFF_SESSION) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/lane_$*.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/lane_$*.log; rm -f $@; exit 1; }

$(HANDOFF_LANE)/sbs_lane_%.spef: $(HANDOFF_DEPENDS)
	cp $(HANDOFF_LANE_SPEF_DIR)/$*.spef $@ || { rm -f $@; exit 1; }

$(HANDOFF_LANE)/sbs_lane_%.sdc: $(HANDOFF_DEPENDS) $(HANDOFF_LANE)/sbs_lane.v
	HANDOFF_ODB=$(HANDOFF_LANE_ODB) HANDOFF_LIBERTY="$(call handoff_lane_libs,slow)" \
	HANDOFF_SPEF=$(HANDOFF_LANE_SPEF_DIR)/$(HANDOFF_PVT_slow).spef HANDOFF_SDC=$(CURDIR)/constraints/lane_$*.sdc HANDOFF_OUT=$@ \
	    $(HANDOFF_SESSION) flow/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/lane_$*_sdc.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/lane_$*_sdc.log; rm -f $@; exit 1; }
	$(HANDOFF_CHECK) read-back --sdc $@ --netlist $(HANDOFF_LANE)/sbs_lane.v --cell sbs_lane \
	    --liberty $(call handoff_lane_libs,slow) --log $(HANDOFF_LOGS)/lane_$*_read_back.log || { rm -f $@; exit 1; }

# TOP
# The flow's stream already holds the lanes, but the lane of record is
# merged in again so that the file does not depend on the flow's merge.
$(HANDOFF_TOP)/sbs_top.gds: $(HANDOFF_DEPENDS)
	timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PYTHON) flow/handoff/merge_gds.py merge \
	    --top $(HANDOFF_TOP_RESULTS)/6_final.gds --lane $(HANDOFF_LANE_RESULTS)/6_final.gds --out $@ \
	    > $(HANDOFF_LOGS)/top_gds.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/top_gds.log; rm -f $@; exit 1; }

$(HANDOFF_TOP_FIXED) &: $(HANDOFF_DEPENDS) flow/top/spectral_pin_order.csv
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LIBERTY="$(call handoff_top_libs,typ)" HANDOFF_CELL=sbs_top \
	HANDOFF_NETLIST=$(HANDOFF_TOP)/sbs_top.v HANDOFF_POWER_NETLIST=$(HANDOFF_TOP)/sbs_top.pg.v \
	HANDOFF_LEF=$(HANDOFF_TOP)/sbs_top.lef HANDOFF_PIN_LAYER=TopMetal2 REPORTS_DIR=$(HANDOFF_LOGS) \
	HANDOFF_PIN_ORDER=$(CURDIR)/flow/top/spectral_pin_order.csv HANDOFF_PIN_TABLE=$(HANDOFF_TOP)/sbs_top_spectral_pins.csv \
	    $(HANDOFF_SESSION) flow/handoff/views.tcl > $(HANDOFF_LOGS)/top_views.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/top_views.log; rm -f $(HANDOFF_TOP_FIXED); exit 1; }

# The chip times against the top's model, which holds the lanes through the
# same lane views as the top's sign-off.
$(HANDOFF_TOP)/sbs_top_%.lib: $(HANDOFF_DEPENDS)
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LIBERTY="$(call handoff_top_libs,$(word 2,$(subst _, ,$*)))" \
	HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_DIR)/$(HANDOFF_PVT_$(word 2,$(subst _, ,$*))).spef \
	HANDOFF_SDC=$(CURDIR)/constraints/top_$(word 1,$(subst _, ,$*)).sdc \
	HANDOFF_LIBRARY=sbs_top_$* HANDOFF_CELL=sbs_top HANDOFF_OUT=$@ \
	    $(HANDOFF_SESSION) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/top_$*.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/top_$*.log; rm -f $@; exit 1; }

$(HANDOFF_TOP)/sbs_top_%.spef: $(HANDOFF_DEPENDS)
	cp $(HANDOFF_TOP_SPEF_DIR)/$*.spef $@ || { rm -f $@; exit 1; }

$(HANDOFF_TOP)/sbs_top_%.sdc: $(HANDOFF_DEPENDS) $(HANDOFF_TOP)/sbs_top.v
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LIBERTY="$(call handoff_top_libs,slow)" \
	HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_DIR)/$(HANDOFF_PVT_slow).spef HANDOFF_SDC=$(CURDIR)/constraints/top_$*.sdc HANDOFF_OUT=$@ \
	    $(HANDOFF_SESSION) flow/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/top_$*_sdc.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/top_$*_sdc.log; rm -f $@; exit 1; }
	$(HANDOFF_CHECK) read-back --sdc $@ --netlist $(HANDOFF_TOP)/sbs_top.v --cell sbs_top \
	    --liberty $(call handoff_top_libs,slow) --log $(HANDOFF_LOGS)/top_$*_read_back.log || { rm -f $@; exit 1; }
