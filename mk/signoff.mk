# Release 1.0, revision 2 and revision 3 from a clean checkout to GDS, then sign-off of all three
# and the project's own checks
#
# signoff judges each routed block in both modes at SS, TT and FF and records its figures in
# runs/signoff.csv. The own checks cover what it does not measure. Every step runs, and the
# target fails at the end if any of them failed.
#
# The run is arranged by the stage times of the revision 3 run record, to end within six hours.
# Each revision's ECO starts from the final database of the one before, so the builds follow one
# another. Once a layout is built, its sign-off run (at SIGNOFF_SIDE_JOBS) and its own checks go
# on beside the next layout's ECO, whose route the revision 3 record's memory trial showed to
# fit beside them. Revision 3's sign-off run comes last, at SIGNOFF_JOBS, then its own checks and
# the views of all three layouts. Each side line writes its output to a file of its own in
# build/signoff-side, and its failures to build/signoff-side/failed.

OWN_CHECKS = scan-flush scan-flush-selftest fourstate fourstate-selftest vt-mix vt-mix-selftest \
             check-withdrawn check-withdrawn-selftest check-floorplan check-floorplan-selftest clock-report \
             clock-report-selftest check-overflow-selftest
OWN_CHECKS_REV2 = scan-flush-rev2 fourstate-rev2 vt-mix-rev2 check-withdrawn-rev2 clock-report-rev2 eco-timing-selftest
OWN_CHECKS_REV3 = scan-flush-rev3 fourstate-rev3 vt-mix-rev3 check-withdrawn-rev3 clock-report-rev3 check-floorplan-rev3 \
                  check-floorplan-rev3-selftest reach reach-selftest eco-timing-rev3-selftest
OWN_CHECKS_VIEWS = views check-views check-views-selftest

# signoff runs its checks side by side: alone on the machine at SIGNOFF_JOBS, beside an ECO at
# SIGNOFF_SIDE_JOBS
SIGNOFF_JOBS ?= 12
SIGNOFF_SIDE_JOBS ?= 4
SIDE = build/signoff-side

.PHONY: signoff signoff-all signoff-run signoff-run-rev2 signoff-run-rev3 own-checks

XMV_BUILT = $(RESULTS_DIR)/final.gds $(ROUTE_IMAGE)
REV2_BUILT = $(REV2_RESULTS)/synth.v $(REV2_RESULTS)/final.gds $(REV2)/timing.rpt $(REV2_IMAGE) $(REV2_ECO_IMAGE)
REV3_BUILT = $(REV3_RESULTS)/synth.v $(REV3_RESULTS)/final.gds $(REV3)/timing.rpt $(REV3_IMAGE)

# one side line: a sign-off run and the own checks of one layout (name, sign-off target, checks,
# the side line whose sign-off run must have ended first, since each run writes runs/signoff.csv)
define signoff_side
( $(if $(4),while [ ! -e $(SIDE)/$(4).signed ]; do sleep 20; done;) \
  $(MAKE) $(2) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) > $(SIDE)/$(1).signoff.out 2>&1 || echo $(2) >> $(SIDE)/failed; \
  touch $(SIDE)/$(1).signed; \
  tail -n 1 $(SIDE)/$(1).signoff.out; echo "make signoff: $(1) signed off at $$(date -u +%T)"; \
  for check in $(3); do \
    $(MAKE) $$check >> $(SIDE)/$(1).checks.out 2>&1 || echo $$check >> $(SIDE)/failed; \
  done; echo "make signoff: own checks of $(1) ended at $$(date -u +%T)" ) &
endef

signoff:
	@rm -rf $(SIDE); mkdir -p $(SIDE); touch $(SIDE)/failed; failed=""; \
	echo "make signoff: started at $$(date -u +%T)"; \
	$(MAKE) $(XMV_BUILT) || exit 1; \
	echo "make signoff: release 1.0 built at $$(date -u +%T)"; \
	$(call signoff_side,xmv,signoff-run,$(OWN_CHECKS)) \
	$(MAKE) $(REV2_BUILT) || failed="$$failed rev2"; \
	echo "make signoff: revision 2 built at $$(date -u +%T)"; \
	$(call signoff_side,xmv_rev2,signoff-run-rev2,$(OWN_CHECKS_REV2),xmv) \
	$(MAKE) $(REV3_BUILT) || failed="$$failed rev3"; \
	echo "make signoff: revision 3 built at $$(date -u +%T)"; \
	wait; \
	$(MAKE) signoff-run-rev3 || failed="$$failed signoff-run-rev3"; \
	echo "make signoff: xmv_rev3 signed off at $$(date -u +%T)"; \
	for check in $(OWN_CHECKS_REV3) $(OWN_CHECKS_VIEWS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	failed="$$failed $$(tr '\n' ' ' < $(SIDE)/failed)"; \
	for side in $(SIDE)/*.signoff.out; do echo "$$side: $$(grep '^SIGNOFF' $$side | tail -n 1)"; done; \
	echo "make signoff: ended at $$(date -u +%T)"; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: signoff and every own check ran; the verdicts are the last lines of signoff-run, signoff-run-rev2 and signoff-run-rev3"

# the same, one step after another, for a machine that cannot take the side lines
signoff-all: $(XMV_BUILT) $(REV2_BUILT) $(REV3_BUILT)
	@failed=""; \
	$(MAKE) signoff-run || failed="$$failed signoff-run"; \
	$(MAKE) signoff-run-rev2 || failed="$$failed signoff-run-rev2"; \
	$(MAKE) signoff-run-rev3 || failed="$$failed signoff-run-rev3"; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_REV2) $(OWN_CHECKS_REV3) $(OWN_CHECKS_VIEWS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-all: failed:$$failed"; exit 1; fi; \
	echo "make signoff-all: signoff and every own check ran; the verdicts are the last lines of signoff-run, signoff-run-rev2 and signoff-run-rev3"

signoff-run: $(RESULTS_DIR)/final.gds
	signoff run signoff/xmv.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD_DIR)/signoff.log

signoff-run-rev2: $(REV2_RESULTS)/synth.v $(REV2_RESULTS)/final.gds
	signoff run signoff/xmv_rev2.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(REV2)/signoff.log

signoff-run-rev3: $(REV3_RESULTS)/synth.v $(REV3_RESULTS)/final.gds
	signoff run signoff/xmv_rev3.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(REV3)/signoff.log

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_REV2) $(OWN_CHECKS_REV3) $(OWN_CHECKS_VIEWS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
