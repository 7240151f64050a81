# Hulun-XMV build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

include flow/config.mk
include $(wildcard mk/*.mk)

B := $(BUILD_DIR)
R := $(RESULTS_DIR)
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
export CORE_WIDTH CORE_HEIGHT ROUTING_ADJUSTMENT HOLD_MARGIN SETUP_MARGIN MIN_CLOCK_LAYER FILL_CELLS GDS_ALLOW_EMPTY
export CTS_SLEW_TARGET PORT_SKEW_TARGET ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_SLEW
export DESIGN_NAME BUILD_DIR RESULTS_DIR NUM_CORES PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_NAMES SLOW_LIB_FILES FAST_LIB_FILES DRIVER_LIB_SLOW DRIVER_LIB_FAST DONT_USE_CELLS SYNTH_LIB_FILES DFF_LIB_FILE ADDER_MAP_FILE SYNTH_ARGS ABC_AREA PRIMARY_VT_TAG TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS ABC_DRIVER_CELL ABC_LOAD_IN_FF SDC_FUNC SDC_SHIFT RTL_FILES CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE MACRO_HALO TAP_CELL_NAME TAP_DISTANCE PIN_ORDER_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PLACE_DENSITY PLACE_PAD SCAN_FLOP_PATTERN

.PHONY: FORCE platform synth floorplan place cts grt route eco gds clock-report tcl check-withdrawn check-withdrawn-selftest \
        check-floorplan check-floorplan-selftest check-overflow-selftest clock-report-selftest early
FORCE:

# A stage reruns when the content of its inputs or its settings change, never on dates.
# Its stamp holds their hash and is rewritten only when the hash differs. The hash goes through
# a file of the make process's own, so that makes side by side can judge the same stamp.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach v,$(1),"$(v)=$($(v))"); } \
	  | sha256sum > $@.next.$$PPID
	@if cmp -s $@.next.$$PPID $@; then rm $@.next.$$PPID; else mv $@.next.$$PPID $@; echo "$@: inputs changed"; fi
endef

# platform copy without the withdrawn macro
PLATFORM_STAMP = $(PLATFORM_DIR)/.content-hash
platform:
	flow/setup_platform.sh $(PLATFORM_DIR)
$(PLATFORM_STAMP): FORCE
	@flow/setup_platform.sh $(PLATFORM_DIR)

# synthesis
SYNTH_SETTINGS = RTL_FILES ASAP7_USE_VT CORNER DONT_USE_CELLS ADDER_MAP_FILE SYNTH_ARGS ABC_AREA \
                 TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS ABC_DRIVER_CELL ABC_LOAD_IN_FF
$(B)/synth.stamp: $(RTL_FILES) flow/synth.tcl $(SDC_FUNC) $(PLATFORM_STAMP) FORCE
	$(call content_stamp,$(SYNTH_SETTINGS))
$(R)/synth.v: $(B)/synth.stamp
	@mkdir -p $(R)
	yosys -q -l $(B)/synth.log -c flow/synth.tcl
	flow/check_withdrawn.sh $@
	flow/cell_count.sh $(B)/synth_stat.rpt > $(B)/synth_cells.rpt
	cat $(B)/synth_cells.rpt
synth: $(R)/synth.v

# floorplan, pins, taps, power grid and scan flops
FLOORPLAN_SETTINGS = ASAP7_USE_VT DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_HALO \
                     TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
FLOORPLAN_SCRIPTS = flow/load.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl $(PIN_ORDER_FILE)
$(B)/floorplan.stamp: $(R)/synth.v $(FLOORPLAN_SCRIPTS) $(SDC_FUNC) $(PLATFORM_STAMP) FORCE
	$(call content_stamp,$(FLOORPLAN_SETTINGS))
$(R)/floorplan.odb: $(B)/floorplan.stamp
	$(OPENROAD) -log $(B)/floorplan.log flow/floorplan.tcl
	flow/check_withdrawn.sh $(R)/floorplan.v
floorplan: $(R)/floorplan.odb

# global and detailed placement
PLACE_SETTINGS = ASAP7_USE_VT DONT_USE_CELLS PLACE_DENSITY PLACE_PAD NUM_CORES PLACE_IMAGE ROUTING_ADJUSTMENT
$(B)/place.stamp: $(R)/floorplan.odb flow/load.tcl flow/place.tcl flow/store_region.tcl flow/scan_stitch.tcl flow/layout_image.py $(SDC_FUNC) FORCE
	$(call content_stamp,$(PLACE_SETTINGS))
$(R)/place.odb: $(B)/place.stamp
	$(OPENROAD) -log $(B)/place.log flow/place.tcl
	flow/check_withdrawn.sh $(R)/place.v
	$(PYTHON_EXE) flow/layout_image.py $(R)/place.def $(PLACE_IMAGE) $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) 2> $(B)/place_image.log
place: $(R)/place.odb

# the scan chains as stitched, written with the placed database
$(B)/scan_chains_place.rpt: $(R)/place.odb
	@test -s $@

# clock trees and timing repair
CTS_SETTINGS = ASAP7_USE_VT DONT_USE_CELLS PLACE_PAD NUM_CORES HOLD_MARGIN SETUP_MARGIN CTS_SLEW_TARGET PORT_SKEW_TARGET
$(B)/cts.stamp: $(R)/place.odb $(B)/scan_chains_place.rpt flow/load.tcl flow/cts.tcl flow/scan_reorder.tcl \
                flow/clock_slew.tcl flow/port_registers.tcl flow/cts_repair.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(CTS_SETTINGS))
$(R)/cts.odb: $(B)/cts.stamp
	$(OPENROAD) -log $(B)/cts.log flow/cts.tcl
	$(OPENROAD) -log $(B)/cts_repair.log flow/cts_repair.tcl
	flow/check_withdrawn.sh $(R)/cts.v
cts: $(R)/cts.odb

# global route with repair; detailed routing starts only without overflow
GRT_SETTINGS = ASAP7_USE_VT DONT_USE_CELLS NUM_CORES HOLD_MARGIN SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
               MIN_CLOCK_LAYER ROUTING_ADJUSTMENT
$(B)/grt.stamp: $(R)/cts.odb flow/load.tcl flow/global_route.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(GRT_SETTINGS))
$(R)/grt.odb: $(B)/grt.stamp
	$(OPENROAD) -log $(B)/global_route.log flow/global_route.tcl
	flow/check_overflow.sh $(B)/global_route.log
grt: $(R)/grt.odb

# detailed route
ROUTE_SETTINGS = ROUTE_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
$(B)/route.stamp: $(R)/grt.odb flow/load.tcl flow/detail_route.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(ROUTE_SETTINGS))
$(R)/route.odb: $(B)/route.stamp
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(B)/detail_route.log \
	  flow/detail_route.tcl
route: $(R)/route.odb

# ECO on the routed database: repair at extracted parasitics, incremental detailed route, filler
# cells, and the final database, netlist and constraints
ECO_SETTINGS = ROUTE_CORES FILL_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_SLEW CTS_SLEW_TARGET \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
$(B)/eco.stamp: $(R)/route.odb flow/load.tcl flow/extract.tcl flow/eco.tcl flow/clock_slew.tcl $(SDC_FUNC) FORCE
	$(call content_stamp,$(ECO_SETTINGS))
$(R)/final.odb: $(B)/eco.stamp
	$(OPENROAD) -log $(B)/extract.log flow/extract.tcl
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(B)/eco.log \
	  flow/eco.tcl
	flow/check_withdrawn.sh $(R)/final.v
eco: $(R)/final.odb $(ROUTE_IMAGE)

# picture of the routed block
$(ROUTE_IMAGE): $(R)/final.odb flow/route_image.py
	$(PYTHON_EXE) flow/route_image.py $(R)/final.def $@ $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) 2> $(B)/route_image.log

# GDS, streamed by KLayout from the final DEF with the cells' layouts; the SRAMs have none
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(B)/klayout.lyt: $(PLATFORM_STAMP)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)) --reference-dir $(abspath $(R))
$(R)/final.gds: $(R)/final.odb $(B)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(R)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/gds.log
	@if grep -q "ERROR\|Traceback" $(B)/gds.log; then echo "gds: errors in $(B)/gds.log"; rm -f $@; exit 1; fi
gds: $(R)/final.gds

# clock trees at each corner: skew, insertion delay and arrivals at the port registers
#
# A report reads the SPEF of the sign-off run of its own configuration, and that run must have
# judged the database as it is now, because the SPEF of an earlier build describes other wires.
# The report never estimates parasitics: on estimates R6's skid leaves read under 60 ps, against
# 75.3 ps extracted.
CLOCK_CORNERS = SS TT FF
CLOCK_DB ?= $(R)/final.odb
CLOCK_SIGNOFF = build/signoff/xmv

# database judged by the sign-off run (database, run folder)
clock_judged = recorded=$$(jq -r --arg database $(1) '.inputs[$$database] // "nothing"' $(2)/report.json) && \
  test "$$recorded" = "$$(sha256sum < $(1) | cut -d ' ' -f 1)" || \
  { echo "clock report: the sign-off run in $(2) did not judge $(1) as it is now"; exit 1; }

# one corner (database, run folder)
define clock_report
@$(call clock_judged,$(1),$(2))
CLOCK_DB=$(1) CLOCK_CORNER=$* CLOCK_REPORT=$@ \
  CLOCK_LIBS="$(call corner_libs,$*) $(MACRO_LIBS) $(subst _SS_,_$*_,$(DRIVER_LIB_SLOW))" \
  CLOCK_SPEF=$(2)/parasitics/$*.spef \
  $(OPENROAD) -log $(@D)/clock_$*.log flow/clock_report.tcl
endef

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(B)/clock_$(corner).rpt)
	flow/clock_summary.py $^
$(foreach corner,$(CLOCK_CORNERS),$(B)/clock_$(corner).rpt): $(B)/clock_%.rpt: $(CLOCK_SIGNOFF)/parasitics/%.spef \
  $(CLOCK_SIGNOFF)/report.json $(CLOCK_DB) flow/clock_report.tcl flow/port_registers.tcl
	$(call clock_report,$(CLOCK_DB),$(CLOCK_SIGNOFF))
$(CLOCK_SIGNOFF)/%:
	$(error clock report: $@ is missing. It comes from the sign-off run of xmv, and the report never estimates parasitics)

# checks
NETLISTS = $(wildcard $(R)/*.v)
check-withdrawn: $(R)/synth.v
	flow/check_withdrawn.sh $(NETLISTS)

check-withdrawn-selftest:
	@if flow/check_withdrawn.sh tests/cases/withdrawn_macro.v; then \
	  echo "check_withdrawn passed a netlist that names the withdrawn macro"; exit 1; \
	else echo "check_withdrawn failed on tests/cases/withdrawn_macro.v, as it must"; fi

check-overflow-selftest:
	@if flow/check_overflow.sh tests/cases/global_route_overflow.log; then \
	  echo "check_overflow passed a route with overflow"; exit 1; \
	else echo "check_overflow failed on tests/cases/global_route_overflow.log, as it must"; fi

# The sign-off folder of the bad inputs has no SPEF, and its report.json records a run that read
# tests/cases/clock_FF.rpt empty. Make runs with -n for the missing SPEF, so that no database is
# needed.
CLOCK_FAULTS = $(B)/clock_faults
clock-report-selftest:
	@if flow/clock_summary.py tests/cases/clock_FF.rpt; then \
	  echo "clock_summary passed a report without hclk figures"; exit 1; \
	else echo "clock_summary failed on tests/cases/clock_FF.rpt, as it must"; fi
	@mkdir -p $(CLOCK_FAULTS)
	@if $(MAKE) --no-print-directory -n clock-report CLOCK_SIGNOFF=tests/cases/clock_signoff \
	  > $(CLOCK_FAULTS)/clock-report.log 2>&1; then echo "clock-report ran without its sign-off SPEF"; exit 1; fi; \
	grep -m 1 'clock_signoff/parasitics/SS.spef is missing' $(CLOCK_FAULTS)/clock-report.log || \
	  { tail -n 3 $(CLOCK_FAULTS)/clock-report.log; echo "clock-report failed, but not on the missing SPEF"; exit 1; }
	@if ($(call clock_judged,tests/cases/clock_FF.rpt,tests/cases/clock_signoff)) > $(CLOCK_FAULTS)/stale.log; then \
	  echo "the clock report took the SPEF of a sign-off run that judged other content"; exit 1; fi; \
	cat $(CLOCK_FAULTS)/stale.log
	@if CLOCK_SPEF=tests/cases/clock_signoff/parasitics/SS.spef $(OPENROAD) flow/clock_report.tcl \
	  > $(CLOCK_FAULTS)/script.log 2>&1; then echo "clock_report.tcl ran without a SPEF"; exit 1; fi; \
	grep -m 1 'clock_report: no SPEF' $(CLOCK_FAULTS)/script.log || \
	  { tail -n 3 $(CLOCK_FAULTS)/script.log; echo "clock_report.tcl failed, but not on the missing SPEF"; exit 1; }
	@echo "the clock report failed without its SPEF and on a sign-off run of other content, as it must"

check-floorplan: $(R)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl

check-floorplan-selftest: $(R)/place.odb
	$(OPENROAD) -log $(B)/floorplan_faults.log tests/cases/floorplan_faults.tcl
	@if CHECK_PLACED_DB=$(B)/floorplan_faults.odb MAX_ROUTING_LAYER=M9 $(OPENROAD) flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed the damaged floorplan"; exit 1; \
	else echo "check_floorplan failed on the damaged floorplan, as it must"; fi

early: $(R)/place.odb
	signoff run signoff/xmv.toml --early $(R)/place.odb

# a Tcl file in OpenROAD with the flow's settings, for inspection (make tcl SCRIPT=file)
tcl:
	$(OPENROAD) $(SCRIPT)
