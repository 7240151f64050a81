# The whole block from a clean checkout to GDS, then sign-off and the project's own checks
#
# signoff judges the routed block in both modes at SS, TT and FF and records its figures in
# runs/signoff.csv. The own checks cover what it does not measure. Every step runs, and the
# target fails at the end if any of them failed.

OWN_CHECKS = scan-flush scan-flush-selftest fourstate fourstate-selftest vt-mix vt-mix-selftest \
             check-withdrawn check-withdrawn-selftest check-floorplan check-floorplan-selftest clock-report \
             clock-report-selftest check-overflow-selftest views check-views check-views-selftest

# signoff runs its checks side by side; it has the machine to itself
SIGNOFF_JOBS ?= 12

.PHONY: signoff signoff-run own-checks

signoff:
	@echo "make signoff: started at $$(date -u +%T)"; \
	$(MAKE) $(RESULTS_DIR)/final.gds $(ROUTE_IMAGE) || exit 1; \
	echo "make signoff: block built at $$(date -u +%T)"; \
	failed=""; \
	$(MAKE) signoff-run || failed="$$failed signoff-run"; \
	echo "make signoff: signoff ended at $$(date -u +%T)"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "make signoff: own checks ended at $$(date -u +%T)"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: signoff and every own check ran; the verdict is the last line of signoff-run"

signoff-run: $(RESULTS_DIR)/final.gds
	signoff run signoff/xmv.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD_DIR)/signoff.log

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
