# FULL SIGN-OFF
# Both levels are rebuilt to GDS with their post-route rounds, then the
# sign-off command runs at each level and the project's own checks follow.
# Every step runs even after a failure, and the target fails if any did,
# or if a level's verdict is anything but SIGNOFF PASS.
# It takes hours, so it runs outside CI, from a fresh checkout.
OWN_CHECKS = check-flat-timing check-clock-skew check-pulse check-scan-flush check-reset-x \
             check-tm2-spacing check-outline top-check-duty

.PHONY: signoff signoff-build signoff-checks

signoff-build:
	$(MAKE) lane-eco
	$(MAKE) top-lane-views
	$(MAKE) top-finish
	$(MAKE) top-route-parasitics
	$(MAKE) top-eco

signoff-checks:
	status=0; \
	for level in lane top; do \
	    signoff run signoff/$$level.toml --out build/signoff/$$level -j $(SIGNOFF_JOBS) | tee build/signoff-$$level.log; \
	    tail -1 build/signoff-$$level.log | grep -q '^SIGNOFF PASS' || { echo "NOT SIGNED OFF $$level"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

signoff:
	$(MAKE) signoff-build
	$(MAKE) signoff-checks
