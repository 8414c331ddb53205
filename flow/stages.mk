# ==========================================================================
# stages.mk
# Layout stages from the netlist to placement
# ==========================================================================

# LAYOUT is the command line of the router, which runs the Tcl script named
# last. OPENROAD draws the picture, because the router draws none.

FLOW_DIR     ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= $(SYNTH_SDC)
OPENROAD     ?= openroad

export FLOW_DIR FLOW_NETLIST FLOW_SDC

FLOW_SETTINGS := flow/settings.tcl

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# script, log name
define run_stage
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	$(if $(FLOW_NETLIST),,$(error FLOW_NETLIST is not set))
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -n 30 $(FLOW_DIR)/$(2).log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(FLOW_DIR)/$(2).log
endef

# Each stage reruns when the content of its script, the settings, its
# database or netlist, or the router's version changes.
LAYOUT_SETTINGS  = $(LAYOUT) | $(LAYOUT_VERSION)
FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST) $(FLOW_SDC)
SCAN_INPUTS      = flow/scan_insert.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.odb
GRID_INPUTS      = flow/power_grid.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan.odb
PLACE_INPUTS     = flow/place.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/grid.odb $(FLOW_SDC)

$(eval $(call content_stamp,$(FLOW_DIR)/floorplan.sum,FLOORPLAN_INPUTS,LAYOUT_SETTINGS,$(FLOW_NETLIST)))
$(eval $(call content_stamp,$(FLOW_DIR)/scan.sum,SCAN_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/floorplan.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/grid.sum,GRID_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/scan.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/place.sum,PLACE_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/grid.odb))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum
	$(call run_stage,flow/scan_insert.tcl,scan_insert)

$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/grid.sum
	$(call run_stage,flow/power_grid.tcl,power_grid)

$(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v &: $(FLOW_DIR)/place.sum
	$(call run_stage,flow/place.tcl,place)

# --------------------------------------------------------------------------
# Picture and check
# --------------------------------------------------------------------------

doc/layout_placed.png: flow/picture.tcl $(FLOW_DIR)/placed.def
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/picture.log; exit 1; }
	test -s $@

.PHONY: flow-floorplan flow-scan flow-grid flow-place flow-picture flow-check

flow-floorplan: $(FLOW_DIR)/floorplan.odb
flow-scan:      $(FLOW_DIR)/scan.odb
flow-grid:      $(FLOW_DIR)/grid.odb
flow-place:     $(FLOW_DIR)/placed.odb
flow-picture:   doc/layout_placed.png

flow-check: $(FLOW_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/placed.def
