# Revision 3: spare cell islands and a revision field set by wiring, as an all-layer ECO on
# revision 2's routed database
#
# Release 1.0's and revision 2's sources and scripts stay as they are. The RTL and bench changes
# are patches applied to a copy in build/rev3, whose synthesis is the reference for equivalence.
# The ECO script works on revision 2's final database and writes its own.

REV3 = build/rev3
REV3_RESULTS = $(REV3)/results
REV3_RTL = $(addprefix $(REV3)/,$(RTL_FILES))
REV3_IMAGE = runs/xmv_rev3_routed.png

# the ECO's own thread count, pinned so that its route repeats exactly
REV3_CORES = $(ROUTE_CORES)
# the layout revision that the field is wired to
REV3_REVISION = 0x03
# islands to insert (0: every island that the cover takes; 1: the one-island trial)
REV3_ISLANDS = 0
# Fast islands cover the cells of the known-risk regions whose worst setup slack at SS lies
# between the cost of a fix with a fast spare at the fast reach (SLVT NAND2x2 at 20 um, 42.1 ps)
# and the cost of a fix with a standard spare at the standard reach (LVT NAND2x1 at 30 um,
# 87.0 ps): those are the cells that a fast island can serve and a standard one cannot
# (specification, Revision 3, Cost of a spare fix; the figures are eco/rev3/spare_cost.py's).
REV3_FAST_ABOVE = 42
REV3_FAST_BELOW = 87
REV3_FAST_REACH = 20
export REV3_REVISION REV3_ISLANDS REV3_FAST_ABOVE REV3_FAST_BELOW REV3_FAST_REACH

.PHONY: rev3 rev3-sources rev3-synth rev3-gds

# patched copy of rtl/ and tb/, and its design description
$(REV3)/sources.stamp: $(filter-out tb/models,$(wildcard rtl/* tb/* tb/models/*)) design.json eco/rev3/rtl.patch eco/rev3/bench.patch FORCE
	$(call content_stamp,)
$(REV3)/design.json: $(REV3)/sources.stamp
	rm -rf $(REV3)/rtl $(REV3)/tb
	cp -r rtl tb $(REV3)/
	patch -d $(REV3) -p1 --quiet < eco/rev3/rtl.patch
	patch -d $(REV3) -p1 --quiet < eco/rev3/bench.patch
	jq --arg dir $(REV3) '.files |= map($$dir + "/" + .) | .bench.files |= map(if startswith("tb/") then $$dir + "/" + . else . end) | .bench.inc |= map(if . == "tb" then $$dir + "/tb" else . end)' design.json > $@
rev3-sources: $(REV3)/design.json

# synthesis of the patched RTL with the frozen design's script and settings; it is not placed
$(REV3)/synth.stamp: $(REV3)/sources.stamp flow/synth.tcl $(SDC_FUNC) $(PLATFORM_DIR)/.content-hash FORCE
	$(call content_stamp,$(SYNTH_SETTINGS))
$(REV3_RESULTS)/synth.v: $(REV3)/synth.stamp $(REV3)/design.json
	@mkdir -p $(REV3_RESULTS)
	BUILD_DIR=$(REV3) RESULTS_DIR=$(REV3_RESULTS) RTL_FILES="$(REV3_RTL)" yosys -q -l $(REV3)/synth.log -c flow/synth.tcl
	flow/check_withdrawn.sh $@
rev3-synth: $(REV3_RESULTS)/synth.v

# the ECO on revision 2's final database, with its own thread count: the revision field and the
# islands, placement and route, then the filler cells and the final database
ECO_SETTINGS_REV3 = REV3_CORES REV3_REVISION REV3_ISLANDS REV3_FAST_ABOVE REV3_FAST_BELOW REV3_FAST_REACH FILL_CELLS TAP_CELL_NAME \
                    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER MACRO_HALO
ECO_ENV_REV3 = ECO_START=$(REV2_RESULTS)/final.odb ECO_START_SPEF=$(REV2)/final.spef REV3_ROUTE_MAP=$(REV3)/route_map.txt ECO_DIR=$(REV3) \
               ECO_RESULTS=$(REV3_RESULTS) NUM_CORES=$(REV3_CORES)
# wires of the start near which the islands stay
$(REV3)/route_map.txt: $(REV2_RESULTS)/final.odb eco/rev3/route_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/rev3/route_map.py $(REV2_RESULTS)/final.def $@
$(REV3)/eco.stamp: $(REV2_RESULTS)/final.odb $(REV3)/route_map.txt flow/load.tcl eco/rev3/eco.tcl eco/rev3/islands.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(ECO_SETTINGS_REV3))
$(REV3)/route.odb: $(REV3)/eco.stamp
	$(ECO_ENV_REV3) openroad -no_init -no_splash -exit -threads $(REV3_CORES) -log $(REV3)/eco.log eco/rev3/eco.tcl
$(REV3)/finish.stamp: $(REV3)/route.odb flow/load.tcl eco/rev3/finish.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(ECO_SETTINGS_REV3))
$(REV3_RESULTS)/final.odb: $(REV3)/finish.stamp
	@mkdir -p $(REV3_RESULTS)
	$(ECO_ENV_REV3) openroad -no_init -no_splash -exit -threads $(REV3_CORES) -log $(REV3)/finish.log eco/rev3/finish.tcl
	flow/check_withdrawn.sh $(REV3_RESULTS)/final.v

# GDS of revision 3, streamed as the frozen design's
$(REV3)/klayout.lyt: $(PLATFORM_DIR)/.content-hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)) --reference-dir $(abspath $(REV3_RESULTS))
$(REV3_RESULTS)/final.gds: $(REV3_RESULTS)/final.odb $(REV3)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(REV3_RESULTS)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REV3)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REV3)/gds.log
	@if grep -q "ERROR\|Traceback" $(REV3)/gds.log; then echo "gds: errors in $(REV3)/gds.log"; rm -f $@; exit 1; fi
rev3-gds: $(REV3_RESULTS)/final.gds

rev3: $(REV3_RESULTS)/synth.v $(REV3_RESULTS)/final.gds $(REV3)/timing.rpt $(REV3_IMAGE)

# own checks on revision 3: the scan flush and Vt mix of its final netlist, the withdrawn macro
# in its netlists, the four-state reset run of its RTL, and the floorplan and scan targets on
# its final database, where the tied spare flip-flops stand outside the chains
.PHONY: scan-flush-rev3 vt-mix-rev3 check-withdrawn-rev3 fourstate-rev3 check-floorplan-rev3 check-floorplan-rev3-selftest
scan-flush-rev3: $(REV3_RESULTS)/final.odb
	$(MAKE) scan-flush NETLIST=$(REV3_RESULTS)/final.v SCAN_FLUSH_DIR=$(REV3)/scanflush
vt-mix-rev3: $(REV3_RESULTS)/final.odb
	$(MAKE) vt-mix NETLIST=$(REV3_RESULTS)/final.v VT_MIX_DIR=$(REV3)/vtmix
check-withdrawn-rev3: $(REV3_RESULTS)/synth.v $(REV3_RESULTS)/final.odb
	flow/check_withdrawn.sh $(REV3_RESULTS)/synth.v $(REV3_RESULTS)/final.v
fourstate-rev3: $(REV3)/design.json
	@mkdir -p $(REV3)/fourstate
	$(MAKE) fourstate FOURSTATE_DIR=$(REV3)/fourstate FOURSTATE_RTL="$(REV3_RTL)"
check-floorplan-rev3: $(REV3_RESULTS)/final.odb
	CHECK_PLACED_DB=$(REV3_RESULTS)/final.odb $(OPENROAD) flow/check_floorplan.tcl
# A spare flip-flop whose clock joins a clock leaf is a working flop outside the chains, and
# must fail the check that passes the tied ones.
check-floorplan-rev3-selftest: $(REV3_RESULTS)/final.odb
	CHECK_SPARE_DB=$(REV3_RESULTS)/final.odb $(OPENROAD) -log $(REV3)/floorplan_spare_fault.log tests/cases/floorplan_spare_fault.tcl
	@if CHECK_PLACED_DB=$(REV3)/floorplan_spare_fault.odb $(OPENROAD) flow/check_floorplan.tcl > $(REV3)/floorplan_spare_check.log 2>&1; then \
	  cat $(REV3)/floorplan_spare_check.log; echo "check_floorplan passed a clocked spare flip-flop outside the chains"; exit 1; fi
	@grep 'FAIL  17 scan chains' $(REV3)/floorplan_spare_check.log || \
	  { tail -n 5 $(REV3)/floorplan_spare_check.log; echo "check_floorplan failed, but not on the chains"; exit 1; }
	@echo "check_floorplan failed on a clocked spare flip-flop outside the chains, as it must"

# picture of the routed block with the islands marked
$(REV3_IMAGE): $(REV3_RESULTS)/final.odb eco/rev3/island_image.py
	$(PYTHON_EXE) eco/rev3/island_image.py $(REV3_RESULTS)/final.def $@ $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) 2> $(REV3)/route_image.log

# every path through the revision field's cells at extracted parasitics; the check stops on a miss
$(REV3)/timing.rpt: $(REV3_RESULTS)/final.odb eco/rev3/timing.tcl
	$(ECO_ENV_REV3) $(OPENROAD) -log $(REV3)/timing.log eco/rev3/timing.tcl
	grep '^eco timing' $(REV3)/timing.log > $@

# A margin of a whole period must fail every path, and the check with it.
.PHONY: eco-timing-rev3-selftest
eco-timing-rev3-selftest: $(REV3_RESULTS)/final.odb
	@if ECO_TIMING_MARGIN=1000 $(ECO_ENV_REV3) $(OPENROAD) eco/rev3/timing.tcl > $(REV3)/timing_fault.log 2>&1; then \
	  echo "eco timing passed with a margin of 1000 ps"; exit 1; fi
	@grep -m 1 'eco timing: [0-9]* checks through the new cells miss' $(REV3)/timing_fault.log || \
	  { tail -n 3 $(REV3)/timing_fault.log; echo "eco timing failed, but not on its margin"; exit 1; }
	@echo "eco timing failed with a margin of 1000 ps, as it must"

# DRC of revision 3's windows: sign-off's drc with twelve fixed seeds, three at a time, each in a
# folder of its own, outside make signoff; then the window script names the windows that hold a
# new cell or a rerouted net and that no seed judged (it exits 1 if any is left)
REV3_DRC_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12
REV3_DRC_JOBS = 4
.PHONY: drc-seeds-rev3 drc-windows-rev3
drc-seeds-rev3: $(REV3_RESULTS)/final.gds
	printf '%s\n' $(REV3_DRC_SEEDS) | xargs -P 3 -I {} sh -c \
	  'signoff run signoff/xmv_rev3.toml --only drc --seed {} --out build/signoff/drc_rev3_seed{} -j $(REV3_DRC_JOBS) \
	   > build/signoff/drc_rev3_seed{}.log 2>&1; echo "seed {}: $$(grep -m 1 "drc " build/signoff/drc_rev3_seed{}.log)"'
drc-windows-rev3: $(REV3_RESULTS)/final.odb
	$(PYTHON_EXE) eco/rev3/drc_windows.py $(REV3_RESULTS)/final.def $(REV3)/rerouted_nets.txt \
	  $(foreach seed,$(REV3_DRC_SEEDS),build/signoff/drc_rev3_seed$(seed)) | tee $(REV3)/drc_windows.txt
