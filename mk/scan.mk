# Scan flush: a shift through every chain of a gate-level netlist

SCAN_FLUSH_DIR = build/scanflush
NETLIST ?= $(RESULTS_DIR)/final.v
CHAINS ?= $(BUILD_DIR)/scan_chains.rpt

.PHONY: scan-flush scan-flush-selftest

scan-flush:
	tb/scan_flush.sh $(NETLIST) $(CHAINS) $(SCAN_FLUSH_DIR)/flush

# The flush must fail every chain that tests/cases/scan_chain_break.py breaks.
scan-flush-selftest:
	@mkdir -p $(SCAN_FLUSH_DIR)/broken
	tests/cases/scan_chain_break.py $(NETLIST) $(CHAINS) $(SCAN_FLUSH_DIR)/broken/xmv_broken.v \
	  | tee $(SCAN_FLUSH_DIR)/broken/faults.txt
	@if tb/scan_flush.sh $(SCAN_FLUSH_DIR)/broken/xmv_broken.v $(CHAINS) $(SCAN_FLUSH_DIR)/broken; then \
	  echo "scan_flush passed a netlist with broken chains"; exit 1; fi
	@for chain in $$(sed -n 's/^chain \([0-9]*\):.*/\1/p' $(SCAN_FLUSH_DIR)/broken/faults.txt); do \
	  if ! grep -E "^chain +$$chain length [0-9]+: FAIL" $(SCAN_FLUSH_DIR)/broken/flush.log; then \
	    echo "scan_flush did not fail chain $$chain of the broken netlist"; exit 1; fi; \
	done
	@echo "scan_flush failed on every broken chain, as it must"
