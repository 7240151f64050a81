# RTL simulation of the top-level testbench (make sim, or make sim TEST=name)

SIM_DIR = build/sim
SIM_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
TEST ?=

SIM_TOP := $(shell jq -r '.bench.top' design.json)
SIM_RTL := $(shell jq -r '.files[]' design.json)
SIM_BENCH := $(shell jq -r '.bench.files[]' design.json)
SIM_INC := $(addprefix -I,$(shell jq -r '.bench.inc[]' design.json))
SIM_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
# The sign-off bench check brings its own models of kit cells and macros; these serve make sim.
SIM_MODELS = tb/models/fakeram7_128x64.sv tb/models/ICGx2_ASAP7_75t_L.sv $(SIM_DIR)/fakeram_256x128.v
SIM_BIN = $(SIM_DIR)/obj/V$(SIM_TOP)

.PHONY: sim sim-build

# The kit's fakeram_256x128 model ORs each write into the old word; the copy writes it.
$(SIM_DIR)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(wildcard tb/*.svh) design.json
	@mkdir -p $(SIM_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_JOBS) --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/obj $(SIM_INC) \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

sim-build: $(SIM_BIN)

# Each run is one plusargs entry of design.json; its log is build/sim/NAME.log.
sim: $(SIM_BIN)
	@if [ -n "$(TEST)" ]; then runs="+test=$(TEST)"; \
	else runs=$$(jq -r '.bench.plusargs[]' design.json); fi; \
	passed=0; failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) +verilator+quiet > $$log 2>&1 || true; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$ms ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$ms ms): $$(grep -m 1 'BENCH FAIL\|%Error' $$log || tail -n 1 $$log)"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done <<< "$$runs"; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Proof that u_fetch.advance needs no !line_first term, and that the fetch unit never reads
# entry_pass where it differs from a flag set by every decision (make fetch-proof). The RTL's own
# assertions use $stable, which read_slang does not take, so the proof reads copies without them.
PROOF_DIR = $(SIM_DIR)/fetch_proof
PROOF_RTL = xmv_op_queue xmv_fault_priority xmv_fetch

.PHONY: fetch-proof fetch-proof-selftest fetch-proof-sources

fetch-proof-sources:
	@mkdir -p $(PROOF_DIR)
	for name in $(PROOF_RTL); do \
	  sed -E '/^ *[a-z_]+: assert property/d' rtl/$$name.sv > $(PROOF_DIR)/$$name.sv; \
	  if grep -q 'assert' $(PROOF_DIR)/$$name.sv; then echo "$$name.sv: an assertion is left in the copy"; exit 1; fi; \
	done
	cp rtl/xmv_pkg.sv rtl/xmv_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/xmv_fetch_proof.sv \
	  tb/xmv_fetch_proof.sby $(PROOF_DIR)/

# Prove and cover must both pass, and a timeout or an undecided induction fails.
fetch-proof: fetch-proof-sources
	cd $(PROOF_DIR) && timeout 1800 sby -f xmv_fetch_proof.sby prove cover

# passes only when both checks find their counterexamples
fetch-proof-selftest: fetch-proof-sources
	cd $(PROOF_DIR) && timeout 1800 sby -f xmv_fetch_proof.sby selftest selftest_pass

# The case checks must refuse tests/cases/preload_faults.txt (make sim-case-selftest).
CASE_FAULTS = 'a third preload into one set' 'is preloaded twice' "set of the preload's scratch page" \
              'preload_faults.txt not run: 5 malformed lines'

.PHONY: sim-case-selftest

sim-case-selftest: $(SIM_BIN)
	@log=$(SIM_DIR)/case_selftest.log; \
	$(SIM_BIN) +test=hold +case_list=tests/cases/case_faults.list +period_ns=$(SIM_PERIOD) \
	  +verilator+quiet > $$log 2>&1 || true; \
	for message in $(CASE_FAULTS); do \
	  if ! grep -q "$$message" $$log; then echo "no report of: $$message (see $$log)"; exit 1; fi; \
	done; \
	echo "the case checks refused tests/cases/preload_faults.txt, as they must"
