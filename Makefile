SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_JOBS ?= 4

.PHONY: all ci bench vectors vectors-swap model-test clean

all: lane-place top-place

# VERIFICATION
vectors:
	python3 model/make_vectors.py

vectors-swap:
	python3 model/make_vectors.py --swap

model-test:
	python3 model/test_model.py

bench: eco-sources
	signoff run signoff/lane.toml --only lock,design,bench --out build/signoff-bench/lane -j $(SIGNOFF_JOBS)
	signoff run signoff/top.toml --only lock,design,bench --out build/signoff-bench/top -j $(SIGNOFF_JOBS)

# FLOW
include flow/lane.mk
include flow/lane_eco.mk
include flow/top.mk
include flow/top_eco.mk
include flow/eco.mk
include flow/signoff.mk
-include flow/handoff.mk
-include flow/picture.mk
include checks/layout.mk
include checks/antenna.mk
include checks/sim.mk
include checks/pulse.mk
include checks/flat.mk

# CONTINUOUS INTEGRATION
ci:
	bash .ci/checks

clean:
	rm -rf build/lane build/top build/signoff build/signoff-*
