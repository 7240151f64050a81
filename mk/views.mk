# Hand-off views of the final database, and the check of their timing models and abstract
# against it

VIEWS = $(BUILD_DIR)/views
VIEW_CORNERS = SS TT FF
view_libs = $(call corner_libs,$(1)) $(MACRO_LIBS) $(subst _SS_,_$(1)_,$(DRIVER_LIB_SLOW))

.PHONY: views check-views check-views-selftest

# Each Liberty model is written in a session of its own, because with several corners loaded
# every model gets the slow corner's clock to output. The first corner's session also writes
# the LEF, the netlist and the SDC. Flow variables stay apart from the script's environment
# (VIEW_DIR and so on), so that a hand-run `make tcl` keeps the folder it is given.
views: $(RESULTS_DIR)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xmv_$(corner).lib)
	cp $(RESULTS_DIR)/final.gds $(VIEWS)/xmv.gds
	ls -l $(VIEWS)

$(VIEWS)/xmv_%.lib: $(RESULTS_DIR)/final.odb flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEWS)
	VIEW_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_FIRST=$(if $(filter $*,$(firstword $(VIEW_CORNERS))),1,0) \
	  VIEW_LIBS="$(call view_libs,$*)" \
	  $(OPENROAD) -log $(BUILD_DIR)/views_$*.log flow/views.tcl

# The check reads the views in CHECKED_VIEWS and builds none, so `make check-views
# CHECKED_VIEWS=folder` judges any set of them against the final database.
CHECKED_VIEWS ?= $(VIEWS)
VIEW_CHECK_DIR = $(BUILD_DIR)/check_views
VIEW_FILES = xmv.gds xmv.lef xmv.v xmv_func.sdc xmv_shift.sdc \
             $(foreach corner,$(VIEW_CORNERS),xmv_$(corner).lib xmv_$(corner).spef)

# one port of each interface
VIEW_CHECK_PORTS = fab_rd_data[0] fab_req_valid fab_req_ready st_valid st_ready op_valid op_ready \
                   cpl_valid cpl_ready walk_req_valid walk_req_ready walk_rsp_valid walk_rsp_ready \
                   hsel hrdata[0] scan_in[0] scan_out[0]

# Model against flat timing (ps), derived in Hulun-XMV integration notes, Hand-off views
VIEW_TOLERANCE = 2.0

# The pin order places a pin on the free track nearest its place in the span, which takes it
# up to a few tracks past the span's end next to a strap.
PIN_REACH = 0.5

view_check_timing = flow/check_views.py timing --corner $(1) --tolerance $(VIEW_TOLERANCE) \
  --lib $(2) --flat $(3) $(foreach port,$(VIEW_CHECK_PORTS),'$(port)')
view_check_lef = flow/check_views.py lef --lef $(1) --pins $(PIN_ORDER_FILE) --horizontal $(PIN_LAYER_HORIZONTAL) \
  --vertical $(PIN_LAYER_VERTICAL) --reach $(PIN_REACH) --supply M9 --obstructed M1 M2 M3 M4 M5 M6 M7 M8

# flat timing of a final database at one corner, with that corner's SPEF from its views
# (database, views)
define view_flat
CHECK_DB=$(1) CHECK_CORNER=$* CHECK_SPEF=$(2)/xmv_$*.spef CHECK_REPORT=$@ \
  CHECK_LIBS="$(call view_libs,$*)" CHECK_PORTS="$(VIEW_CHECK_PORTS)" \
  $(OPENROAD) -log $(@D)/flat_$*.log flow/check_views.tcl
endef
$(VIEW_CHECK_DIR)/flat_%.rpt: FORCE
	@mkdir -p $(@D)
	$(call view_flat,$(RESULTS_DIR)/final.odb,$(CHECKED_VIEWS))

# one set of views against the flat reports of its database (views, reports)
define view_checks
for file in $(VIEW_FILES); do \
  test -s $(1)/$$file || { echo "check_views: $(1)/$$file is missing"; failed="$$failed $(1)/$$file"; }; \
done; \
$(foreach corner,$(VIEW_CORNERS),$(call view_check_timing,$(corner),$(1)/xmv_$(corner).lib,$(2)/flat_$(corner).rpt) \
  | tee $(2)/timing_$(corner).txt || failed="$$failed $(1):timing-$(corner)";) \
$(call view_check_lef,$(1)/xmv.lef) | tee $(2)/lef.txt || failed="$$failed $(1):lef";
endef

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/flat_$(corner).rpt)
	@failed=""; \
	$(call view_checks,$(CHECKED_VIEWS),$(VIEW_CHECK_DIR)) \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: $(CHECKED_VIEWS) holds every view, and its models and abstract agree with the final database"

# Each bad input must fail for its own reason. tests/cases/view_faults.py makes them from the
# views: a model with one arc scaled, an abstract with a pin moved to another edge, one with two
# pins swapped, one with a pin under an obstruction, and a flat report without one port.
VIEW_FAULTS = $(VIEW_CHECK_DIR)/faults
view_must_fail = if $(3) > $(VIEW_FAULTS)/$(1).log 2>&1; then cat $(VIEW_FAULTS)/$(1).log; \
  echo "check_views passed $(1)"; exit 1; fi; grep -m 2 -E '$(2)' $(VIEW_FAULTS)/$(1).log || \
  { tail -n 3 $(VIEW_FAULTS)/$(1).log; echo "check_views failed $(1), but not on its fault"; exit 1; }

check-views-selftest: $(VIEW_CHECK_DIR)/flat_SS.rpt
	@mkdir -p $(VIEW_FAULTS)
	tests/cases/view_faults.py $(CHECKED_VIEWS) $(VIEW_CHECK_DIR)/flat_SS.rpt $(VIEW_FAULTS)
	@$(call view_must_fail,scaled_arc,^st_valid +clock_to_output +(rise|fall) .* FAIL,\
	  $(call view_check_timing,SS,$(VIEW_FAULTS)/xmv_SS_scaled.lib,$(VIEW_CHECK_DIR)/flat_SS.rpt))
	@$(call view_must_fail,missing_model,missing.lib is missing,\
	  $(call view_check_timing,SS,$(VIEW_FAULTS)/missing.lib,$(VIEW_CHECK_DIR)/flat_SS.rpt))
	@$(call view_must_fail,cut_report,^cpl_ready +no section,\
	  $(call view_check_timing,SS,$(CHECKED_VIEWS)/xmv_SS.lib,$(VIEW_FAULTS)/flat_SS_cut.rpt))
	@$(call view_must_fail,moved_pin,^FAIL st_valid stands on west,$(call view_check_lef,$(VIEW_FAULTS)/xmv_moved.lef))
	@$(call view_must_fail,swapped_pins,^FAIL op_tag\[1\] at .* comes before op_tag\[0\],\
	  $(call view_check_lef,$(VIEW_FAULTS)/xmv_swapped.lef))
	@$(call view_must_fail,covered_pin,^FAIL pin .* on M5 lies under an obstruction,\
	  $(call view_check_lef,$(VIEW_FAULTS)/xmv_covered.lef))
	@$(call view_must_fail,missing_spef,missing.spef,CHECK_DB=$(RESULTS_DIR)/final.odb CHECK_CORNER=SS \
	  CHECK_SPEF=$(VIEW_FAULTS)/missing.spef CHECK_REPORT=$(VIEW_FAULTS)/flat_missing_spef.rpt \
	  CHECK_LIBS="$(call view_libs,SS)" CHECK_PORTS="$(VIEW_CHECK_PORTS)" $(OPENROAD) flow/check_views.tcl)
	@echo "check_views failed on every bad input, each for its own reason, as it must"
