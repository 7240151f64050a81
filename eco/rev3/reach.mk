# Spare reach of revision 3: every placed standard cell within the specification's 30 um of a
# spare of each kind, and the worst setup slack at SS of the cells that each island serves

# revision 3's final database at the slow corner's SPEF of its sign-off run
REACH_DB ?= build/rev3/results/final.odb
REACH_SIGNOFF = build/signoff/xmv_rev3
REACH_SPEF ?= $(REACH_SIGNOFF)/parasitics/SS.spef
REACH_DIR ?= build/rev3/reach
REACH_PLACED = build/reach/placed
REACH_SCRIPTS = eco/rev3/reach_dump.tcl eco/rev3/reach.py

# The check is light, so it keeps to a few threads and can run beside a sign-off run.
REACH_CORES = 4
REACH_OPENROAD = NUM_CORES=$(REACH_CORES) openroad -no_init -no_splash -exit -threads $(REACH_CORES)

.PHONY: reach reach-selftest reach-selftest-placed

# the SPEF of a sign-off run describes the database that the run judged (database, run folder)
reach_judged = recorded=$$(jq -r --arg database $(1) '.inputs[$$database] // "nothing"' $(2)/report.json) && \
  test "$$recorded" = "$$(sha256sum < $(1) | cut -d ' ' -f 1)" || \
  { echo "reach: FAIL the sign-off run in $(2) did not judge $(1) as it is now"; exit 1; }

# cells, spares and slacks of one database (database, output folder, parasitics)
define reach_dump
@mkdir -p $(2)
REACH_DB=$(1) REACH_OUT=$(2) $(3) $(REACH_OPENROAD) eco/rev3/reach_dump.tcl > $(2)/dump.log 2>&1 || \
  { grep -m 3 'Error' $(2)/dump.log; echo "reach: FAIL the dump of $(1) stopped, see $(2)/dump.log"; exit 1; }
@grep '^reach_dump:' $(2)/dump.log
endef

# the check on a copy of a database without one island, which must fail on the reach
# (database with spares, folder that holds the whole database's report, parasitics)
define reach_removed
REACH_FIXTURE_DB=$(1) REACH_FIXTURE_REPORT=$(2)/whole.rpt REACH_FIXTURE_OUT=$(2)/removed.odb \
  $(REACH_OPENROAD) tests/cases/reach_fixture.tcl > $(2)/fixture.log 2>&1 || { tail -n 3 $(2)/fixture.log; exit 1; }
@grep '^reach_fixture:' $(2)/fixture.log
$(call reach_dump,$(2)/removed.odb,$(2)/removed,$(3))
@if $(PYTHON_EXE) eco/rev3/reach.py $(2)/removed/cells.tsv $(2)/removed/spares.tsv $(2)/removed.rpt \
  > $(2)/removed.log; then cat $(2)/removed.log; echo "reach passed $(2)/removed.odb, which lacks an island"; exit 1; fi
@grep -A 3 '^worst cells beyond' $(2)/removed.log
@grep -E '^reach: FAIL [0-9]+ of [0-9]+ cells beyond 30 um' $(2)/removed.log || \
  { tail -n 3 $(2)/removed.log; echo "reach failed on $(2)/removed.odb, but not on the reach"; exit 1; }
@echo "reach failed on $(2)/removed.odb, which lacks an island, as it must"
endef

# revision 3
reach: $(REACH_DB) $(REACH_SCRIPTS)
	$(if $(filter $(REACH_SIGNOFF)/%,$(REACH_SPEF)),@$(call reach_judged,$(REACH_DB),$(REACH_SIGNOFF)))
	$(call reach_dump,$(REACH_DB),$(REACH_DIR)/block,REACH_ESTIMATE=0 REACH_SPEF=$(REACH_SPEF))
	$(PYTHON_EXE) eco/rev3/reach.py $(REACH_DIR)/block/cells.tsv $(REACH_DIR)/block/spares.tsv $(REACH_DIR)/reach.rpt

# Revision 3's final database, whole and less one island, at its sign-off parasitics. The SPEF
# still holds the nets of the island that was taken out, which the dump reads past.
REACH_SELFTEST = $(REACH_DIR)/selftest
reach-selftest: $(REACH_DB) $(REACH_SCRIPTS) tests/cases/reach_fixture.tcl tests/cases/reach_input_faults.sh
	$(if $(filter $(REACH_SIGNOFF)/%,$(REACH_SPEF)),@$(call reach_judged,$(REACH_DB),$(REACH_SIGNOFF)))
	$(call reach_dump,$(REACH_DB),$(REACH_SELFTEST)/whole,REACH_ESTIMATE=0 REACH_SPEF=$(REACH_SPEF))
	$(PYTHON_EXE) eco/rev3/reach.py $(REACH_SELFTEST)/whole/cells.tsv $(REACH_SELFTEST)/whole/spares.tsv \
	  $(REACH_SELFTEST)/whole.rpt | tail -n 1
	$(call reach_removed,$(REACH_DB),$(REACH_SELFTEST),REACH_ESTIMATE=0 REACH_SPEF=$(REACH_SPEF))
	tests/cases/reach_input_faults.sh $(REACH_SELFTEST)/whole $(REACH_SELFTEST)/faults

# The placed database has no spares and no SPEF, so the islands of the revision 3 ECO go into a
# copy of it and the slacks are placement estimates. Without REACH_ESTIMATE the dump must refuse
# to run without a SPEF.
$(REACH_PLACED)/islands.odb: $(RESULTS_DIR)/place.odb eco/rev3/islands.tcl tests/cases/reach_islands.tcl
	@mkdir -p $(@D)
	REACH_FIXTURE_DB=$< REACH_FIXTURE_OUT=$@ $(REACH_OPENROAD) tests/cases/reach_islands.tcl > $(@D)/islands.log 2>&1 || \
	  { tail -n 3 $(@D)/islands.log; exit 1; }
	@grep '^reach_islands:' $(@D)/islands.log

reach-selftest-placed: $(REACH_PLACED)/islands.odb $(REACH_SCRIPTS) tests/cases/reach_fixture.tcl tests/cases/reach_input_faults.sh
	@if REACH_DB=$< REACH_OUT=$(REACH_PLACED)/no_spef REACH_ESTIMATE=0 REACH_SPEF=$(REACH_PLACED)/none.spef \
	  $(REACH_OPENROAD) eco/rev3/reach_dump.tcl > $(REACH_PLACED)/no_spef.log 2>&1; then \
	  echo "reach_dump ran without a SPEF"; exit 1; fi
	@grep -m 1 'reach_dump: no SPEF' $(REACH_PLACED)/no_spef.log || \
	  { tail -n 3 $(REACH_PLACED)/no_spef.log; echo "reach_dump failed, but not on the missing SPEF"; exit 1; }
	$(call reach_dump,$<,$(REACH_PLACED)/whole,REACH_ESTIMATE=1)
	$(PYTHON_EXE) eco/rev3/reach.py $(REACH_PLACED)/whole/cells.tsv $(REACH_PLACED)/whole/spares.tsv \
	  $(REACH_PLACED)/whole.rpt | tail -n 1
	$(call reach_removed,$<,$(REACH_PLACED),REACH_ESTIMATE=1)
	tests/cases/reach_input_faults.sh $(REACH_PLACED)/whole $(REACH_PLACED)/faults
