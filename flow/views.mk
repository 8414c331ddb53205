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

ABSTRACT_LEF := $(VIEWS_DIR)/$(TOP).abstract.lef
PIN_CELLS    := $(VIEWS_DIR)/$(TOP).pin_cells.txt
SLOW_SESSION := $(ABSTRACT_LEF) $(PIN_CELLS) $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP)_slow.lib

$(SLOW_SESSION) &: $(VIEWS_DIR)/inputs.sum $(VIEWS_SDC)
	rm -f $(SLOW_SESSION)
	$(call run_corner,slow,flow/views.tcl,$(VIEWS_DIR)/views_slow.log)

$(VIEWS_DIR)/$(TOP)_fast.lib: $(VIEWS_DIR)/inputs.sum $(VIEWS_SDC) $(VIEWS_SPEF)
	rm -f $@
	$(call run_corner,fast,flow/views.tcl,$(VIEWS_DIR)/views_fast.log)

# Each signal pin of the abstract gets the gate and diffusion areas of the
# cell pins on its net, from the platform's cell LEF and the kit's SRAM LEF.
ANTENNA_LEFS     := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ANTENNA_TABLE    := $(VIEWS_DIR)/$(TOP).antenna.txt
ANTENNA_INPUTS    = scripts/lef_antenna.py $(ABSTRACT_LEF) $(PIN_CELLS) $(ANTENNA_LEFS)
ANTENNA_SETTINGS := $(PYTHON)

$(eval $(call content_stamp,$(VIEWS_DIR)/lef.sum,ANTENNA_INPUTS,ANTENNA_SETTINGS,$(ABSTRACT_LEF) $(PIN_CELLS)))

$(VIEWS_DIR)/$(TOP).lef $(ANTENNA_TABLE) &: $(VIEWS_DIR)/lef.sum
	rm -f $(VIEWS_DIR)/$(TOP).lef $(ANTENNA_TABLE)
	$(PYTHON) scripts/lef_antenna.py $(ABSTRACT_LEF) $(PIN_CELLS) $(addprefix --cell-lef ,$(ANTENNA_LEFS)) \
	  --top $(TOP) --output $(VIEWS_DIR)/$(TOP).lef --table $(ANTENNA_TABLE)

# The abstract and both models must read back with their headers, and the
# antenna areas read back must be those written.
READ_BACK_INPUTS = scripts/read_back_views.py $(VIEWS_DIR)/$(TOP).lef $(ANTENNA_TABLE) \
                   $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib
READ_BACK_SETTINGS = $(OPENROAD) | $(shell $(OPENROAD) -version 2>/dev/null)

$(eval $(call content_stamp,$(VIEWS_DIR)/read_back.sum,READ_BACK_INPUTS,READ_BACK_SETTINGS,$(VIEWS_DIR)/$(TOP).lef $(ANTENNA_TABLE) $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib))

$(VIEWS_DIR)/read_back.ok: $(VIEWS_DIR)/read_back.sum
	rm -f $@
	TOP=$(TOP) $(OPENROAD) -python -exit -no_splash -no_init scripts/read_back_views.py > $(VIEWS_DIR)/read_back.log 2>&1 \
	  || { tail -n 30 $(VIEWS_DIR)/read_back.log; exit 1; }
	grep '^read back:' $(VIEWS_DIR)/read_back.log
	touch $@

# The top's SDC holds each budget as a number, resolved at one corner from
# the registers' mean clock arrival, so each corner has a file of its own.
TOP_SDC_INPUTS = flow/top_sdc.tcl $(FLOW_SETTINGS) $(FINAL_ODB) $(FLOW_SDC) /opt/signoff/sdc.tcl $(VIEWS_SPEF)

$(eval $(call content_stamp,$(VIEWS_DIR)/top_sdc.sum,TOP_SDC_INPUTS,LAYOUT_SETTINGS,$(FINAL_ODB) $(VIEWS_SPEF)))

$(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/port_slack_%.txt: $(VIEWS_DIR)/top_sdc.sum
	rm -f $(VIEWS_DIR)/$(TOP)_$*.sdc $(VIEWS_DIR)/port_slack_$*.txt
	$(call run_corner,$*,flow/top_sdc.tcl,$(VIEWS_DIR)/top_sdc_$*.log)
	if grep -nE '^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/' $(VIEWS_DIR)/$(TOP)_$*.sdc; then \
	  echo "views: $(VIEWS_DIR)/$(TOP)_$*.sdc still depends on the sign-off's helper"; exit 1; fi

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

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef _slow.sdc _fast.sdc _slow.lib _fast.lib) \
         $(VIEWS_DIR)/read_back.ok

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------

# The abstract and the models are kept in views/ for the top. Each carries
# its header from the build, so the sign-off's comparison of the committed
# and rebuilt copies reads the same first line in both.
COMMITTED_VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib)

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

.PHONY: views views-commit clock-report broadcast-table

views:           $(VIEWS)
clock-report:    $(REPORTS_DIR)/clock_slow.txt $(REPORTS_DIR)/clock_fast.txt
broadcast-table: doc/broadcast_table.rst

views-commit: $(COMMITTED_VIEWS) $(VIEWS_DIR)/read_back.ok
	for view in $(COMMITTED_VIEWS); do \
	  head -n 1 $$view | grep -q 'Generated by flow/views.tcl' || { echo "views: $$view has no header"; exit 1; }; \
	done
	mkdir -p views
	cp $(COMMITTED_VIEWS) views/

# --------------------------------------------------------------------------
# Hand-off check
# --------------------------------------------------------------------------

include flow/handoff.mk
