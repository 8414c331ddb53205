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
PYTHON       ?= python3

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
endef

$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST) $(FLOW_SDC)
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(FLOW_DIR)/scan.odb: flow/scan_insert.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.odb
	$(call run_stage,flow/scan_insert.tcl,scan_insert)

$(FLOW_DIR)/grid.odb: flow/power_grid.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan.odb
	$(call run_stage,flow/power_grid.tcl,power_grid)

$(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def &: flow/place.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/grid.odb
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
