# LAYOUT PICTURE
# runs/top_layout.png is written by flow/layout_picture.py from the top of
# record, the ECO top from release 1.3, and the lane of record.
PICTURE_TOP_GDS ?= $(CURDIR)/build/top_eco/results/ihp-sg13g2/sbs_top/record/6_final.gds
PICTURE_LANE_GDS ?= $(CURDIR)/build/lane/results/ihp-sg13g2/sbs_lane/record/6_final.gds
PICTURE_OUT ?= runs/top_layout.png
PICTURE_WIDTH ?= 900
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture

# KLayout's Python module comes with the flow's Python
picture:
	$(PICTURE_PYTHON) flow/layout_picture.py --top-gds $(PICTURE_TOP_GDS) --lane-gds $(PICTURE_LANE_GDS) \
	    --width $(PICTURE_WIDTH) --out $(PICTURE_OUT)
