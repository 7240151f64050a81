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
