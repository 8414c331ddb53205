# ==========================================================================
# stages.mk
# Layout stages from the netlist to the final layout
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
CLOCK_INPUTS     = flow/clock_tree.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/placed.odb $(FLOW_SDC)
ROUTE_INPUTS     = flow/route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/clock_tree.odb $(FLOW_SDC)
ECO_INPUTS       = flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/routed.odb $(FLOW_SDC) constraints/shift.sdc
FINISH_INPUTS    = flow/finish.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/eco.odb $(FLOW_SDC)

$(eval $(call content_stamp,$(FLOW_DIR)/floorplan.sum,FLOORPLAN_INPUTS,LAYOUT_SETTINGS,$(FLOW_NETLIST)))
$(eval $(call content_stamp,$(FLOW_DIR)/scan.sum,SCAN_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/floorplan.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/grid.sum,GRID_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/scan.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/place.sum,PLACE_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/grid.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/clock_tree.sum,CLOCK_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/placed.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/route.sum,ROUTE_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/clock_tree.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/eco.sum,ECO_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/routed.odb))
$(eval $(call content_stamp,$(FLOW_DIR)/finish.sum,FINISH_INPUTS,LAYOUT_SETTINGS,$(FLOW_DIR)/eco.odb))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum
	$(call run_stage,flow/scan_insert.tcl,scan_insert)

$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/grid.sum
	$(call run_stage,flow/power_grid.tcl,power_grid)

$(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v &: $(FLOW_DIR)/place.sum
	$(call run_stage,flow/place.tcl,place)

$(FLOW_DIR)/clock_tree.odb: $(FLOW_DIR)/clock_tree.sum
	$(call run_stage,flow/clock_tree.tcl,clock_tree)

$(FLOW_DIR)/routed.odb $(FLOW_DIR)/global_route.odb &: $(FLOW_DIR)/route.sum
	$(call run_stage,flow/route.tcl,route)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum
	$(call run_stage,flow/eco.tcl,eco)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/finish.sum
	$(call run_stage,flow/finish.tcl,finish)

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The stream takes the kit's layer map and the drawn layouts of the cells
# and the SRAM from the kit at run time. STREAM_PYTHON needs the klayout
# module.
STREAM_PYTHON ?= $(PYTHON_EXE)
KIT_TECH      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
PLATFORM_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
STREAM_INPUTS  = flow/stream_gds.py $(FLOW_DIR)/final.def $(KIT_TECH)/sg13g2.map \
                 $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                 $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                 $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
STREAM_SETTINGS = $(STREAM_PYTHON) | $(shell $(STREAM_PYTHON) -c "import klayout.db; print(klayout.db.__version__)" 2>/dev/null)

$(eval $(call content_stamp,$(FLOW_DIR)/stream.sum,STREAM_INPUTS,STREAM_SETTINGS,$(FLOW_DIR)/final.def))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/stream.sum
	$(if $(STREAM_PYTHON),,$(error STREAM_PYTHON is not set))
	rm -f $@
	$(STREAM_PYTHON) flow/stream_gds.py $(FLOW_DIR)/final.def $@ --top $(TOP) > $(FLOW_DIR)/stream.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/stream.log; exit 1; }
	grep "^stream:" $(FLOW_DIR)/stream.log

# --------------------------------------------------------------------------
# Picture and check
# --------------------------------------------------------------------------

# DEF, picture, log name
define draw_picture
	rm -f $(2)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/$(3).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/$(3).log; exit 1; }
	test -s $(2)
endef

doc/layout_placed.png: flow/picture.tcl $(FLOW_DIR)/placed.def
	$(call draw_picture,$(FLOW_DIR)/placed.def,$@,picture)

doc/layout_routed.png: flow/picture.tcl $(FLOW_DIR)/final.def
	$(call draw_picture,$(FLOW_DIR)/final.def,$@,picture_routed)

doc/layout.png: flow/picture_gds.py $(FLOW_DIR)/final.gds
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(STREAM_PYTHON) flow/picture_gds.py $(FLOW_DIR)/final.gds $@
	test -s $@

.PHONY: flow-floorplan flow-scan flow-grid flow-place flow-clock flow-route flow-eco flow-final flow-picture flow-picture-routed flow-picture-gds flow-check

flow-floorplan: $(FLOW_DIR)/floorplan.odb
flow-scan:      $(FLOW_DIR)/scan.odb
flow-grid:      $(FLOW_DIR)/grid.odb
flow-place:     $(FLOW_DIR)/placed.odb
flow-clock:     $(FLOW_DIR)/clock_tree.odb
flow-route:     $(FLOW_DIR)/routed.odb
flow-eco:       $(FLOW_DIR)/eco.odb
flow-final:     $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
flow-picture:   doc/layout_placed.png
flow-picture-routed: doc/layout_routed.png
flow-picture-gds: doc/layout.png

flow-check: $(FLOW_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/placed.def
