# SLVT share of a netlist against the specification's limit (make vt-mix NETLIST=file)

VT_MIX_DIR = build/vtmix
NETLIST ?= $(RESULTS_DIR)/final.v

.PHONY: vt-mix vt-mix-selftest

vt-mix:
	@mkdir -p $(VT_MIX_DIR)
	flow/vt_mix.py $(NETLIST) | tee $(VT_MIX_DIR)/$(notdir $(NETLIST)).rpt

# Each case must fail for its own reason, not on a parse error.
vt-mix-selftest:
	@mkdir -p $(VT_MIX_DIR)
	@if flow/vt_mix.py tests/cases/vt_mix_slvt_heavy.v > $(VT_MIX_DIR)/slvt_heavy.log; then \
	  cat $(VT_MIX_DIR)/slvt_heavy.log; echo "vt_mix passed tests/cases/vt_mix_slvt_heavy.v"; exit 1; fi
	@grep 'FAIL' $(VT_MIX_DIR)/slvt_heavy.log
	@grep -q '^vt_mix: FAIL SLVT share' $(VT_MIX_DIR)/slvt_heavy.log
	@echo "vt_mix failed on tests/cases/vt_mix_slvt_heavy.v, as it must"
	@if flow/vt_mix.py tests/cases/vt_mix_no_cells.v > $(VT_MIX_DIR)/no_cells.log; then \
	  cat $(VT_MIX_DIR)/no_cells.log; echo "vt_mix passed tests/cases/vt_mix_no_cells.v"; exit 1; fi
	@grep 'FAIL' $(VT_MIX_DIR)/no_cells.log
	@grep -q 'no standard cells' $(VT_MIX_DIR)/no_cells.log
	@echo "vt_mix failed on tests/cases/vt_mix_no_cells.v, as it must"
