# Density and routing-usage maps of the placed block, from a global route of a copy of place.odb

MAPS_WORK = $(BUILD_DIR)/maps
MAPS_DIR = runs/maps

.PHONY: maps

# The route runs on a copy, so the placed database is never written.
$(MAPS_WORK)/gcells.txt: $(RESULTS_DIR)/place.odb flow/load.tcl flow/region_maps.tcl
	@mkdir -p $(MAPS_WORK)
	cp $(RESULTS_DIR)/place.odb $(MAPS_WORK)/place.odb
	MAPS_WORK=$(MAPS_WORK) $(OPENROAD) -log $(MAPS_WORK)/route.log flow/region_maps.tcl
	rm $(MAPS_WORK)/place.odb

maps: $(MAPS_WORK)/gcells.txt flow/region_maps.py
	@mkdir -p $(MAPS_DIR)
	$(PYTHON_EXE) flow/region_maps.py $(MAPS_WORK) $(MAPS_DIR) \
	  "xmv placement at $$(git describe --always --dirty), make place"
