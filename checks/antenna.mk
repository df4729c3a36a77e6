# STRICT ANTENNA DECK
# The kit's antenna deck takes a net as protected wherever a diode or a
# driver is on it, even one that only a higher metal joins, and sign-off's
# check_antennas does not see the metal inside a hardened block. This copy of
# the deck, made at run time, counts a layer's metal as drained only where a
# diode or driver is joined on that layer or below. It runs on the lane's
# GDS and on the top's, whose lanes then carry the top's wires.
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK = $(CURDIR)/build/checks_antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200

.PHONY: check-antenna-lane check-antenna-top check-antenna-case

$(ANTENNA_WORK)/strict.drc: $(ANTENNA_DECK_DIR)/antenna.drc
	mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 4 || { echo "the kit's antenna deck changed: strict copy not made"; exit 1; }
	mv $@.tmp $@

# $(1) name, $(2) GDS, $(3) top cell, $(4) extra arguments of the marker list
define antenna_deck
check-antenna-$(1): $(ANTENNA_WORK)/strict.drc
	test -f $(2)
	rm -rf $(ANTENNA_WORK)/$(1)
	mkdir -p $(ANTENNA_WORK)/$(1)
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(2) -rd topcell=$(3) \
	    -rd report=$(ANTENNA_WORK)/$(1)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_WORK)/$(1)/klayout.log 2>&1
	python3 checks/antenna_strict.py $(4) $(ANTENNA_WORK)/$(1)/antenna.lyrdb | tee $(ANTENNA_WORK)/$(1)/markers.txt; \
	    exit $$$${PIPESTATUS[0]}
endef

$(eval $(call antenna_deck,lane,$(CHECK_LANE_GDS),sbs_lane,))
$(eval $(call antenna_deck,top,$(CHECK_TOP_GDS),sbs_top,))

# A gate on a long Metal2 wire, bare and with a diode: the deck must mark
# the bare one alone.
$(ANTENNA_WORK)/case_input/case.gds: tests/cases/antenna/long_wire.py
	mkdir -p $(dir $@)
	$(CHECK_LAYOUT_PYTHON) $< --out $@

check-antenna-case: $(ANTENNA_WORK)/case_input/case.gds
$(eval $(call antenna_deck,case,$(ANTENNA_WORK)/case_input/case.gds,antenna_case,--expect-marked gate_bare))
