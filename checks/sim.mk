CHECKS_TOP_NETLIST ?= $(CURDIR)/build/top_eco/results/ihp-sg13g2/sbs_top/record/6_final.v
CHECKS_LANE_NETLIST ?= $(CURDIR)/build/lane/results/ihp-sg13g2/sbs_lane/record/6_final.v
CHECKS_RTL ?= $(CURDIR)/build/eco/rtl
CHECKS_CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_CELL_PRIMITIVES ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECKS_SRAM_MODEL ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CHECKS_SRAM_CORE ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_SIM_DIR ?= $(CURDIR)/build/checks_sim
CHECKS_SIM_JOBS ?= 2
CHECKS_SIM_TIMEOUT ?= 3600

CHECKS_DELAYED_CELLS = $(CHECKS_SIM_DIR)/cells/sg13g2_stdcell_qdelay.v
CHECKS_KIT_MODELS = --cells $(CHECKS_DELAYED_CELLS) --udp $(CHECKS_CELL_PRIMITIVES) \
                    --sram $(CHECKS_SRAM_MODEL) --sram-core $(CHECKS_SRAM_CORE)

.PHONY: check-scan-flush check-reset-x

# CELL MODELS
# Icarus runs the kit's models with zero delay, and a flop behind a deeper
# clock buffer chain then takes its neighbour's new Q in the same time step
# and a scan chain loses a bit. Every flop output gets 100 ps in a copy of the
# models, which is longer than any zero-delay clock tree.
$(CHECKS_DELAYED_CELLS): $(CHECKS_CELL_MODELS)
	mkdir -p $(@D)
	sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' $< > $@.tmp
	test $$(grep -c 'buf #(0.1) (Q' $@.tmp) -ge 10
	mv $@.tmp $@

# SCAN SHIFT THROUGH EVERY CHAIN
check-scan-flush: $(CHECKS_DELAYED_CELLS)
	python3 checks/scan/scan_flush.py --top $(CHECKS_TOP_NETLIST) --lane $(CHECKS_LANE_NETLIST) \
	    $(CHECKS_KIT_MODELS) --work $(CHECKS_SIM_DIR)/scan --timeout $(CHECKS_SIM_TIMEOUT)

# FOUR-STATE RESET SIMULATION
# The RTL and the routed netlists both run, and either failing fails the target.
check-reset-x: $(CHECKS_DELAYED_CELLS)
	status=0; \
	python3 checks/reset/reset_x.py --rtl $(CHECKS_RTL) $(CHECKS_KIT_MODELS) \
	    --work $(CHECKS_SIM_DIR)/reset --jobs $(CHECKS_SIM_JOBS) --timeout $(CHECKS_SIM_TIMEOUT) || status=1; \
	python3 checks/reset/reset_x.py --top $(CHECKS_TOP_NETLIST) --lane $(CHECKS_LANE_NETLIST) \
	    $(CHECKS_KIT_MODELS) --work $(CHECKS_SIM_DIR)/reset --jobs $(CHECKS_SIM_JOBS) \
	    --timeout $(CHECKS_SIM_TIMEOUT) || status=1; \
	exit $$status
