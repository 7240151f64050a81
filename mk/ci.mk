# Continuous integration: sign-off of the sources, bench and coverage, placement at 1.0 GHz, the
# floorplan and scan checks, and the four-state and Vt checks

.PHONY: ci ci-signoff ci-bench ci-flow ci-vt-mix check-logs check-logs-selftest

ci: ci-signoff ci-bench ci-flow

# the fetch unit's proof and the directed cases' own checks, each with its self-test
ci-bench: fetch-proof fetch-proof-selftest sim-case-selftest

ci-signoff:
	signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage

ci-flow: place check-logs check-floorplan check-floorplan-selftest check-withdrawn \
         check-withdrawn-selftest check-logs-selftest early fourstate fourstate-selftest \
         ci-vt-mix vt-mix-selftest check-overflow-selftest clock-report-selftest

ci-vt-mix: $(RESULTS_DIR)/place.odb
	$(MAKE) vt-mix NETLIST=$(RESULTS_DIR)/place.v

check-logs: $(RESULTS_DIR)/place.odb
	flow/check_logs.sh $(BUILD_DIR)/floorplan.log $(BUILD_DIR)/place.log

check-logs-selftest:
	@if flow/check_logs.sh tests/cases/unmatched_constraint.log; then \
	  echo "check_logs passed a log with an unmatched constraint"; exit 1; \
	else echo "check_logs failed on tests/cases/unmatched_constraint.log, as it must"; fi
