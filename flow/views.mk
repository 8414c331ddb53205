# ==========================================================================
# views.mk
# Hand-off views, clock report and broadcast table
# ==========================================================================

# Every session loads a single corner, named by TIMING_CORNER, and reads
# the final database of the layout with the parasitics of the views.

VIEWS_DIR   ?= build/views
REPORTS_DIR ?= build/reports
FINAL_ODB   := $(FLOW_DIR)/final.odb
VIEWS_SDC   := $(VIEWS_DIR)/func_without_drivers.sdc
VIEWS_SPEF  := $(VIEWS_DIR)/$(TOP).spef

export VIEWS_DIR VIEWS_SDC REPORTS_DIR

# corner, script, log
define run_corner
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	@mkdir -p $(dir $(3))
	TIMING_CORNER=$(1) $(LAYOUT) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	$(LAYOUT_LOG_CHECK) $(3)
endef

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

VIEWS_INPUTS = flow/views.tcl $(FLOW_SETTINGS) $(FINAL_ODB) $(FLOW_SDC) /opt/signoff/sdc.tcl

$(eval $(call content_stamp,$(VIEWS_DIR)/inputs.sum,VIEWS_INPUTS,LAYOUT_SETTINGS,$(FINAL_ODB)))

# The timing models are written from a copy of the SDC without its
# drivers, since the model would count the clock port's driver into
# every arc.
$(VIEWS_SDC): $(VIEWS_DIR)/inputs.sum
	grep -v '^set_driving_cell ' $(FLOW_SDC) > $@
	if grep -n 'set_driving_cell' $@; then echo "views: $@ still sets a driver"; rm -f $@; exit 1; fi

$(VIEWS_DIR)/$(TOP).sdc: $(VIEWS_DIR)/inputs.sum
	cp $(FLOW_SDC) $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP)_slow.lib &: $(VIEWS_DIR)/inputs.sum $(VIEWS_SDC)
	rm -f $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP)_slow.lib
	$(call run_corner,slow,flow/views.tcl,$(VIEWS_DIR)/views_slow.log)

$(VIEWS_DIR)/$(TOP)_fast.lib: $(VIEWS_DIR)/inputs.sum $(VIEWS_SDC) $(VIEWS_SPEF)
	rm -f $@
	$(call run_corner,fast,flow/views.tcl,$(VIEWS_DIR)/views_fast.log)

# The GDS is handed off once nothing of it is found in the notch that the
# abstract leaves open.
NOTCH_INPUTS   = scripts/check_notch_gds.py $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).lef
NOTCH_SETTINGS = $(PYTHON_EXE)

$(eval $(call content_stamp,$(VIEWS_DIR)/gds.sum,NOTCH_INPUTS,NOTCH_SETTINGS,$(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).lef))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/gds.sum
	$(if $(PYTHON_EXE),,$(error PYTHON_EXE is not set))
	rm -f $@
	$(PYTHON_EXE) scripts/check_notch_gds.py $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).lef --top $(TOP)
	cp $(FLOW_DIR)/final.gds $@

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef .sdc _slow.lib _fast.lib)

# --------------------------------------------------------------------------
# Clock report
# --------------------------------------------------------------------------

CLOCK_REPORT_INPUTS = scripts/clock_report.tcl $(FLOW_SETTINGS) $(FINAL_ODB) $(FLOW_SDC) $(VIEWS_SPEF)

$(eval $(call content_stamp,$(REPORTS_DIR)/clock.sum,CLOCK_REPORT_INPUTS,LAYOUT_SETTINGS,$(FINAL_ODB) $(VIEWS_SPEF)))

$(REPORTS_DIR)/clock_%.txt: $(REPORTS_DIR)/clock.sum
	rm -f $@
	$(call run_corner,$*,scripts/clock_report.tcl,$(REPORTS_DIR)/clock_$*.log)
	cat $@

# --------------------------------------------------------------------------
# Broadcast table
# --------------------------------------------------------------------------

BROADCAST_INPUTS = scripts/broadcast_table.tcl $(FLOW_SETTINGS) $(FINAL_ODB) $(FLOW_SDC) $(VIEWS_SPEF)

$(eval $(call content_stamp,$(REPORTS_DIR)/broadcast.sum,BROADCAST_INPUTS,LAYOUT_SETTINGS,$(FINAL_ODB) $(VIEWS_SPEF)))

$(REPORTS_DIR)/broadcast_%.txt: $(REPORTS_DIR)/broadcast.sum
	rm -f $@
	$(call run_corner,$*,scripts/broadcast_table.tcl,$(REPORTS_DIR)/broadcast_$*.log)

doc/broadcast_table.rst: scripts/format_broadcast_table.py $(REPORTS_DIR)/broadcast_slow.txt $(REPORTS_DIR)/broadcast_fast.txt
	$(PYTHON) scripts/format_broadcast_table.py $(REPORTS_DIR)/broadcast_slow.txt $(REPORTS_DIR)/broadcast_fast.txt --output $@

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: views clock-report broadcast-table

views:           $(VIEWS)
clock-report:    $(REPORTS_DIR)/clock_slow.txt $(REPORTS_DIR)/clock_fast.txt
broadcast-table: doc/broadcast_table.rst
