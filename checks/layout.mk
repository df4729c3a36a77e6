# CHECKS ON THE FINAL LAYOUT
# Both read the lane of record and the top of record. Either fails when an
# input is missing, a tool stops, or the run outlasts the time-out.
CHECK_TOP_RESULTS ?= $(CURDIR)/build/top_eco/results/ihp-sg13g2/sbs_top/record
CHECK_LANE_RESULTS ?= $(CURDIR)/build/lane/results/ihp-sg13g2/sbs_lane/record
CHECK_TOP_GDS ?= $(CHECK_TOP_RESULTS)/6_final.gds
CHECK_LANE_GDS ?= $(CHECK_LANE_RESULTS)/6_final.gds
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_LANE_ODB ?= $(CHECK_LANE_RESULTS)/6_final.odb
CHECK_LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_LAYOUT_THREADS ?= 2
CHECK_LAYOUT_TIMEOUT ?= 300

.PHONY: check-tm2-spacing check-outline

# KLayout's Python module comes with the flow's Python
check-tm2-spacing:
	timeout $(CHECK_LAYOUT_TIMEOUT) $(CHECK_LAYOUT_PYTHON) checks/tm2_spacing.py \
	    --top $(CHECK_TOP_GDS) --lane $(CHECK_LANE_GDS)

check-outline:
	OUTLINE_THREADS=$(CHECK_LAYOUT_THREADS) timeout $(CHECK_LAYOUT_TIMEOUT) python3 checks/outline.py \
	    --lane-odb $(CHECK_LANE_ODB) --top-odb $(CHECK_TOP_ODB)
