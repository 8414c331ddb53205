# ==========================================================================
# pictures.mk
# Floorplan pictures by unit, routing congestion and ECO
# ==========================================================================

# The pictures are drawn from what the layout left in FLOW_DIR and never
# start a stage of it, so a missing database fails here. The worst setup
# path is read from the sign-off's timing report. The congestion map needs
# a global route, which the router repeats, because the open tool cannot
# read the router's databases. The ECO picture compares the ECO's final
# layout with the one it started from and takes its paths from the ECO's
# own sign-off.

PICTURES_DIR   ?= $(BUILD)/pictures
PICTURES_OUT   ?= doc
PICTURE_RUN    ?=
PICTURE_TIMING ?= $(BUILD)/signoff/$(TOP)/timing/func/slow_1p08V_125C/setup.rpt
PICTURE_PYTHON ?= $(PYTHON_EXE)
PICTURE_GCELLS := $(PICTURES_DIR)/gcells.tsv

PICTURE_ECO_START  ?= $(ECO_START_DEF)
PICTURE_ECO_DEF    ?= $(ECO_FLOW_DIR)/final.def
PICTURE_ECO_TIMING ?= $(ECO_SIGNOFF_DIR)/timing/func/slow_1p08V_125C/setup.rpt
PICTURE_ECO_RUN    ?=

PICTURE_LEFS         = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                       $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PICTURE_SCRIPTS      = scripts/layout_pictures.py scripts/check_floorplan.py $(FLOW_SETTINGS)
PICTURE_KLAYOUT      = $(shell $(PICTURE_PYTHON) -c "import klayout.db; print(klayout.db.__version__)" 2>/dev/null)
PICTURE_SETTINGS     = $(PICTURE_PYTHON) run $(PICTURE_RUN) | $(PICTURE_KLAYOUT)
PICTURE_ECO_SETTINGS = $(PICTURE_PYTHON) run $(PICTURE_ECO_RUN) | $(PICTURE_KLAYOUT)

GCELLS_INPUTS     = flow/congestion.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/clock_tree.odb $(FLOW_SDC)
UNITS_INPUTS      = $(PICTURE_SCRIPTS) $(PICTURE_LEFS) $(FLOW_DIR)/final.def $(PICTURE_TIMING)
CONGESTION_INPUTS = $(PICTURE_SCRIPTS) $(PICTURE_LEFS) $(FLOW_DIR)/placed.def $(PICTURE_GCELLS)
PICTURE_ECO_INPUTS = $(PICTURE_SCRIPTS) $(PICTURE_LEFS) $(PICTURE_ECO_START) $(PICTURE_ECO_DEF) $(PICTURE_ECO_TIMING)

$(eval $(call content_stamp,$(PICTURES_DIR)/gcells.sum,GCELLS_INPUTS,LAYOUT_SETTINGS,))
$(eval $(call content_stamp,$(PICTURES_DIR)/units.sum,UNITS_INPUTS,PICTURE_SETTINGS,))
$(eval $(call content_stamp,$(PICTURES_DIR)/congestion.sum,CONGESTION_INPUTS,PICTURE_SETTINGS,$(PICTURE_GCELLS)))
$(eval $(call content_stamp,$(PICTURES_DIR)/eco.sum,PICTURE_ECO_INPUTS,PICTURE_ECO_SETTINGS,))

# --------------------------------------------------------------------------
# Gcell usage
# --------------------------------------------------------------------------

$(PICTURE_GCELLS): $(PICTURES_DIR)/gcells.sum
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	rm -f $@
	PICTURE_GCELLS=$@ $(LAYOUT) flow/congestion.tcl > $(PICTURES_DIR)/congestion.log 2>&1 \
	  || { tail -n 30 $(PICTURES_DIR)/congestion.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(PICTURES_DIR)/congestion.log
	grep "^gcells:" $(PICTURES_DIR)/congestion.log

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

$(PICTURES_OUT)/layout_units.png: $(PICTURES_DIR)/units.sum
	$(if $(PICTURE_PYTHON),,$(error PICTURE_PYTHON is not set))
	rm -f $@
	$(PICTURE_PYTHON) scripts/layout_pictures.py --run '$(PICTURE_RUN)' \
	  units $(FLOW_DIR)/final.def $(PICTURE_TIMING) $@
	test -s $@

$(PICTURES_OUT)/layout_congestion.png: $(PICTURES_DIR)/congestion.sum
	$(if $(PICTURE_PYTHON),,$(error PICTURE_PYTHON is not set))
	rm -f $@
	$(PICTURE_PYTHON) scripts/layout_pictures.py --run '$(PICTURE_RUN)' \
	  congestion $(FLOW_DIR)/placed.def $(PICTURE_GCELLS) $@ --database $(FLOW_DIR)/clock_tree.odb
	test -s $@

$(PICTURES_OUT)/layout_eco.png: $(PICTURES_DIR)/eco.sum
	$(if $(PICTURE_PYTHON),,$(error PICTURE_PYTHON is not set))
	rm -f $@
	$(PICTURE_PYTHON) scripts/layout_pictures.py --run '$(PICTURE_ECO_RUN)' \
	  eco $(PICTURE_ECO_START) $(PICTURE_ECO_DEF) $(PICTURE_ECO_TIMING) $@
	test -s $@

.PHONY: flow-picture-units flow-picture-congestion flow-picture-eco

flow-picture-units:      $(PICTURES_OUT)/layout_units.png
flow-picture-congestion: $(PICTURES_OUT)/layout_congestion.png
flow-picture-eco:        $(PICTURES_OUT)/layout_eco.png
