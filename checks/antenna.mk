# STRICT ANTENNA DECK
# The kit's antenna deck counts a net as protected wherever a diode is on it,
# even one that only a higher metal joins, so a lane pin whose gate sits inside
# the lane passes unseen. This copy, made at run time, takes the diode's
# protection only where the diode is joined at the layer being counted.
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK = $(CURDIR)/build/checks_antenna
ANTENNA_GDS ?= $(CURDIR)/build/top_eco/results/ihp-sg13g2/sbs_top/base/6_final.gds
ANTENNA_TOP ?= sbs_top
ANTENNA_THREADS ?= 4

.PHONY: check-antenna-strict

check-antenna-strict:
	test -f $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_WORK)
	rm -f $(ANTENNA_WORK)/antenna.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $(ANTENNA_DECK_DIR)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(ANTENNA_WORK)/antenna.lyrdb -rd log=$(ANTENNA_WORK)/antenna.log -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_WORK)/klayout.log 2>&1
	python3 checks/antenna_markers.py $(ANTENNA_WORK)/antenna.lyrdb
