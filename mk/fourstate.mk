# Four-state reset simulation in Icarus (make fourstate) and its self-test on a lost reset

FOURSTATE_DIR = build/fourstate
FOURSTATE_BENCH = tb/xmv_reset_x.sv
FOURSTATE_RTL := $(shell jq -r '.files[]' design.json)
FOURSTATE_MODELS = tb/models/fakeram7_128x64.sv tb/models/ICGx2_ASAP7_75t_L.sv $(FOURSTATE_DIR)/fakeram_256x128.v
FOURSTATE_FAULT = tests/cases/reset_sync_stuck.sv
FLOW_HOME ?= /opt/orfs/flow

# Icarus has no concurrent assertions, so -gsupported-assertions leaves those of the RTL out.
# The bench comes first, because its timescale then holds for the RTL as well.
FOURSTATE_COMPILE = iverilog -g2012 -gsupported-assertions -s xmv_reset_x

.PHONY: fourstate fourstate-selftest

# The kit model ORs each write into the old word, and Icarus rejects the edge in its
# specify path. The copy writes the word and has no specify block.
$(FOURSTATE_DIR)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@
	! grep -q 'specify' $@

$(FOURSTATE_DIR)/xmv.vvp: $(FOURSTATE_BENCH) $(FOURSTATE_RTL) $(FOURSTATE_MODELS) design.json
	$(FOURSTATE_COMPILE) -o $@ $(FOURSTATE_BENCH) $(FOURSTATE_RTL) $(FOURSTATE_MODELS) \
	  > $(FOURSTATE_DIR)/xmv_compile.log 2>&1 || { cat $(FOURSTATE_DIR)/xmv_compile.log; exit 1; }

$(FOURSTATE_DIR)/stuck_reset.vvp: $(FOURSTATE_BENCH) $(FOURSTATE_RTL) $(FOURSTATE_MODELS) $(FOURSTATE_FAULT) design.json
	$(FOURSTATE_COMPILE) -o $@ $(FOURSTATE_BENCH) $(filter-out rtl/xmv_reset_sync.sv,$(FOURSTATE_RTL)) \
	  $(FOURSTATE_FAULT) $(FOURSTATE_MODELS) \
	  > $(FOURSTATE_DIR)/stuck_reset_compile.log 2>&1 || { cat $(FOURSTATE_DIR)/stuck_reset_compile.log; exit 1; }

# A run passes only on its PASS line, with no error from the bench or from an RTL check.
fourstate: $(FOURSTATE_DIR)/xmv.vvp
	vvp -n $< > $(FOURSTATE_DIR)/xmv.log 2>&1 || true
	@grep '^FOURSTATE\|^op_ready\|^payload' $(FOURSTATE_DIR)/xmv.log || tail -n 5 $(FOURSTATE_DIR)/xmv.log
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/xmv.log
	@! grep -q '^FOURSTATE ERROR\|^FOURSTATE FAIL\|^ERROR\|^FATAL' $(FOURSTATE_DIR)/xmv.log

fourstate-selftest: $(FOURSTATE_DIR)/stuck_reset.vvp
	vvp -n $< > $(FOURSTATE_DIR)/stuck_reset.log 2>&1 || true
	@grep '^FOURSTATE FAIL' $(FOURSTATE_DIR)/stuck_reset.log || true
	@if grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/stuck_reset.log; then \
	  echo "fourstate passed with $(FOURSTATE_FAULT)"; exit 1; \
	elif ! grep -q '^FOURSTATE FAIL' $(FOURSTATE_DIR)/stuck_reset.log; then \
	  echo "fourstate did not reach a result with $(FOURSTATE_FAULT)"; tail -n 5 $(FOURSTATE_DIR)/stuck_reset.log; exit 1; \
	else echo "fourstate failed with $(FOURSTATE_FAULT), as it must"; fi
