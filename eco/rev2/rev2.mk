# Revision 2: the ID register's revision field, as an ECO on release 1.0's routed database
#
# The frozen design's sources stay as they are. The RTL and bench changes are patches that are
# applied to a copy in build/rev2, whose synthesis is the reference for equivalence. The ECO
# script works on the frozen design's final database and writes its own.

REV2 = build/rev2
REV2_RESULTS = $(REV2)/results
REV2_RTL = $(addprefix $(REV2)/,$(RTL_FILES))
REV2_IMAGE = runs/xmv_rev2_routed.png
REV2_ECO_IMAGE = runs/xmv_rev2_eco_region.png

# the ECO's own thread count, pinned so that its route repeats exactly
REV2_CORES = $(ROUTE_CORES)

.PHONY: rev2 rev2-sources rev2-synth rev2-gds

# patched copy of rtl/ and tb/, and its design description
$(REV2)/sources.stamp: $(filter-out tb/models,$(wildcard rtl/* tb/* tb/models/*)) design.json eco/rev2/rtl.patch eco/rev2/bench.patch FORCE
	$(call content_stamp,)
$(REV2)/design.json: $(REV2)/sources.stamp
	rm -rf $(REV2)/rtl $(REV2)/tb
	cp -r rtl tb $(REV2)/
	patch -d $(REV2) -p1 --quiet < eco/rev2/rtl.patch
	patch -d $(REV2) -p1 --quiet < eco/rev2/bench.patch
	jq --arg dir $(REV2) '.files |= map($$dir + "/" + .) | .bench.files |= map(if startswith("tb/") then $$dir + "/" + . else . end) | .bench.inc |= map(if . == "tb" then $$dir + "/tb" else . end)' design.json > $@
rev2-sources: $(REV2)/design.json

# synthesis of the patched RTL with the frozen design's script and settings; it is not placed
$(REV2)/synth.stamp: $(REV2)/sources.stamp flow/synth.tcl $(SDC_FUNC) $(PLATFORM_DIR)/.content-hash FORCE
	$(call content_stamp,$(SYNTH_SETTINGS))
$(REV2_RESULTS)/synth.v: $(REV2)/synth.stamp $(REV2)/design.json
	@mkdir -p $(REV2_RESULTS)
	BUILD_DIR=$(REV2) RESULTS_DIR=$(REV2_RESULTS) RTL_FILES="$(REV2_RTL)" yosys -q -l $(REV2)/synth.log -c flow/synth.tcl
	flow/check_withdrawn.sh $@
rev2-synth: $(REV2_RESULTS)/synth.v

# the ECO on the frozen design's final database, with its own thread count: netlist change,
# placement and route, then the filler cells and the final database
ECO_SETTINGS_REV2 = REV2_CORES FILL_CELLS TAP_CELL_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
ECO_ENV_REV2 = ECO_START=$(RESULTS_DIR)/final.odb ECO_DIR=$(REV2) ECO_RESULTS=$(REV2_RESULTS) NUM_CORES=$(REV2_CORES)
$(REV2)/eco.stamp: $(RESULTS_DIR)/final.odb flow/load.tcl eco/rev2/eco.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(ECO_SETTINGS_REV2))
$(REV2)/route.odb: $(REV2)/eco.stamp
	$(ECO_ENV_REV2) openroad -no_init -no_splash -exit -threads $(REV2_CORES) -log $(REV2)/eco.log eco/rev2/eco.tcl
$(REV2)/finish.stamp: $(REV2)/route.odb flow/load.tcl eco/rev2/finish.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(ECO_SETTINGS_REV2))
$(REV2_RESULTS)/final.odb: $(REV2)/finish.stamp
	@mkdir -p $(REV2_RESULTS)
	$(ECO_ENV_REV2) openroad -no_init -no_splash -exit -threads $(REV2_CORES) -log $(REV2)/finish.log eco/rev2/finish.tcl
	flow/check_withdrawn.sh $(REV2_RESULTS)/final.v

# GDS of revision 2, streamed as the frozen design's
$(REV2)/klayout.lyt: $(PLATFORM_DIR)/.content-hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)) --reference-dir $(abspath $(REV2_RESULTS))
$(REV2_RESULTS)/final.gds: $(REV2_RESULTS)/final.odb $(REV2)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(REV2_RESULTS)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REV2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REV2)/gds.log
	@if grep -q "ERROR\|Traceback" $(REV2)/gds.log; then echo "gds: errors in $(REV2)/gds.log"; rm -f $@; exit 1; fi
rev2-gds: $(REV2_RESULTS)/final.gds

rev2: $(REV2_RESULTS)/synth.v $(REV2_RESULTS)/final.gds $(REV2)/timing.rpt $(REV2_IMAGE) $(REV2_ECO_IMAGE)

# own checks on revision 2: the scan flush and Vt mix of its final netlist, the withdrawn
# macro in its netlists, and the four-state reset run of its RTL
.PHONY: scan-flush-rev2 vt-mix-rev2 check-withdrawn-rev2 fourstate-rev2
scan-flush-rev2: $(REV2_RESULTS)/final.odb
	$(MAKE) scan-flush NETLIST=$(REV2_RESULTS)/final.v SCAN_FLUSH_DIR=$(REV2)/scanflush
vt-mix-rev2: $(REV2_RESULTS)/final.odb
	$(MAKE) vt-mix NETLIST=$(REV2_RESULTS)/final.v VT_MIX_DIR=$(REV2)/vtmix
check-withdrawn-rev2: $(REV2_RESULTS)/synth.v $(REV2_RESULTS)/final.odb
	flow/check_withdrawn.sh $(REV2_RESULTS)/synth.v $(REV2_RESULTS)/final.v
fourstate-rev2: $(REV2)/design.json
	@mkdir -p $(REV2)/fourstate
	$(MAKE) fourstate FOURSTATE_DIR=$(REV2)/fourstate FOURSTATE_RTL="$(REV2_RTL)"

# pictures: the whole routed block, and the ECO region with its rerouted nets
$(REV2_IMAGE): $(REV2_RESULTS)/final.odb flow/route_image.py
	$(PYTHON_EXE) flow/route_image.py $(REV2_RESULTS)/final.def $@ $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) 2> $(REV2)/route_image.log
$(REV2_ECO_IMAGE): $(REV2_RESULTS)/final.odb eco/rev2/region_image.py
	$(PYTHON_EXE) eco/rev2/region_image.py $(REV2_RESULTS)/final.def $@ $(REV2)/rerouted_nets.txt \
	  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) 2> $(REV2)/region_image.log

# every path through the new cells at extracted parasitics; the check stops on a miss
$(REV2)/timing.rpt: $(REV2_RESULTS)/final.odb eco/rev2/timing.tcl
	$(ECO_ENV_REV2) $(OPENROAD) -log $(REV2)/timing.log eco/rev2/timing.tcl
	grep '^eco timing' $(REV2)/timing.log > $@

# A margin of a whole period must fail every path, and the check with it.
.PHONY: eco-timing-selftest
eco-timing-selftest: $(REV2_RESULTS)/final.odb
	@if ECO_TIMING_MARGIN=1000 $(ECO_ENV_REV2) $(OPENROAD) eco/rev2/timing.tcl > $(REV2)/timing_fault.log 2>&1; then \
	  echo "eco timing passed with a margin of 1000 ps"; exit 1; fi
	@grep -m 1 'eco timing: 5 checks through the new cells miss' $(REV2)/timing_fault.log || \
	  { tail -n 3 $(REV2)/timing_fault.log; echo "eco timing failed, but not on its margin"; exit 1; }
	@echo "eco timing failed with a margin of 1000 ps, as it must"
