# FULL SIGN-OFF
# The lane and the top are rebuilt to GDS with their post-route rounds from
# the release's sources (make eco-sources). The sign-off command runs on both,
# and the project's own checks follow on the block, the lane's floorplan and
# supply checks on the placed lane and the top's floorplan check on the top of
# record. The lane's sign-off and its strict antenna deck run beside the top's
# build, and the top's deck beside the project's checks.
# Every step runs even after a failure, and the target fails if any did, or
# if a verdict is anything but SIGNOFF PASS.
# It takes hours, so it runs outside CI, from a fresh checkout.
# SIGNOFF_ARGS passes more options to the sign-off command (--record).
SIGNOFF_ARGS ?=
OWN_CHECKS = check-flat-timing check-clock-skew check-pulse check-scan-flush check-reset-x \
             check-tm2-spacing check-outline top-check-duty lane-check-floorplan lane-check-supply \
             top-check-floorplan
OWN_CHECK_VARS = TOP_FLOORPLAN_ODB=$(CHECK_TOP_ODB)

.PHONY: signoff signoff-build signoff-top-build signoff-lane signoff-top signoff-checks

signoff-top-build:
	$(MAKE) top-lane-views
	$(MAKE) top-finish
	$(MAKE) top-eco

# $(1) level
define signoff_level
signoff-$(1):
	signoff run signoff/$(1).toml --out build/signoff/$(1) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) | tee build/signoff-$(1).log
	tail -1 build/signoff-$(1).log | grep -q '^SIGNOFF PASS' || { echo "NOT SIGNED OFF $(1)"; exit 1; }
endef
$(eval $(call signoff_level,lane))
$(eval $(call signoff_level,top))

signoff-build:
	$(MAKE) lane-eco
	$(MAKE) signoff-top-build

signoff-checks:
	status=0; \
	for target in signoff-lane signoff-top; do \
	    $(MAKE) $$target || { echo "FAILED $$target"; status=1; }; \
	done; \
	for target in $(OWN_CHECKS) check-antenna-lane check-antenna-top; do \
	    $(MAKE) $$target $(OWN_CHECK_VARS) || { echo "FAILED $$target"; status=1; }; \
	done; \
	exit $$status

signoff:
	$(MAKE) eco-sources
	$(MAKE) lane-eco
	status=0; \
	$(MAKE) signoff-lane > build/signoff-lane.make.log 2>&1 & lane=$$!; \
	$(MAKE) check-antenna-lane > build/check-antenna-lane.log 2>&1 & lane_antenna=$$!; \
	$(MAKE) signoff-top-build || status=1; \
	wait $$lane || { echo "FAILED signoff-lane"; status=1; }; \
	$(MAKE) signoff-top || { echo "FAILED signoff-top"; status=1; }; \
	$(MAKE) check-antenna-top > build/check-antenna-top.log 2>&1 & top_antenna=$$!; \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) $$target $(OWN_CHECK_VARS) || { echo "FAILED $$target"; status=1; }; \
	done; \
	wait $$lane_antenna || { echo "FAILED check-antenna-lane"; status=1; }; \
	wait $$top_antenna || { echo "FAILED check-antenna-top"; status=1; }; \
	cat build/check-antenna-lane.log build/check-antenna-top.log; \
	exit $$status
