# Release 1.0, revision 2 and revision 3 from a clean checkout to GDS, then sign-off of all three
# and the project's own checks
#
# signoff judges each routed block in both modes at SS, TT and FF and records its figures in
# runs/signoff.csv. The own checks cover what it does not measure. Every step runs, and the
# target fails at the end if any of them failed.

OWN_CHECKS = scan-flush scan-flush-selftest fourstate fourstate-selftest vt-mix vt-mix-selftest \
             check-withdrawn check-withdrawn-selftest check-floorplan check-floorplan-selftest clock-report \
             clock-report-selftest check-overflow-selftest views check-views check-views-selftest
OWN_CHECKS_REV2 = scan-flush-rev2 fourstate-rev2 vt-mix-rev2 check-withdrawn-rev2 clock-report-rev2 eco-timing-selftest
OWN_CHECKS_REV3 = scan-flush-rev3 fourstate-rev3 vt-mix-rev3 check-withdrawn-rev3 clock-report-rev3 check-floorplan-rev3 \
                  check-floorplan-rev3-selftest reach reach-selftest eco-timing-rev3-selftest

# signoff runs its checks side by side; it has the machine to itself
SIGNOFF_JOBS ?= 12

.PHONY: signoff signoff-run signoff-run-rev2 signoff-run-rev3 own-checks

signoff: $(RESULTS_DIR)/final.gds $(REV2_RESULTS)/synth.v $(REV2_RESULTS)/final.gds $(REV2)/timing.rpt $(REV2_IMAGE) $(REV2_ECO_IMAGE) \
         $(REV3_RESULTS)/synth.v $(REV3_RESULTS)/final.gds $(REV3)/timing.rpt $(REV3_IMAGE)
	@failed=""; \
	$(MAKE) signoff-run || failed="$$failed signoff-run"; \
	$(MAKE) signoff-run-rev2 || failed="$$failed signoff-run-rev2"; \
	$(MAKE) signoff-run-rev3 || failed="$$failed signoff-run-rev3"; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_REV2) $(OWN_CHECKS_REV3); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: signoff and every own check ran; the verdicts are the last lines of signoff-run, signoff-run-rev2 and signoff-run-rev3"

signoff-run: $(RESULTS_DIR)/final.gds
	signoff run signoff/xmv.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD_DIR)/signoff.log

signoff-run-rev2: $(REV2_RESULTS)/synth.v $(REV2_RESULTS)/final.gds
	signoff run signoff/xmv_rev2.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(REV2)/signoff.log

signoff-run-rev3: $(REV3_RESULTS)/synth.v $(REV3_RESULTS)/final.gds
	signoff run signoff/xmv_rev3.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(REV3)/signoff.log

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_REV2) $(OWN_CHECKS_REV3); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
