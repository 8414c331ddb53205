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

# The mode is functional unless the further environment names another.
# corner, script, log, further environment
define run_corner
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	@mkdir -p $(dir $(3))
	TIMING_MODE=func $(4) TIMING_CORNER=$(1) $(LAYOUT) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	$(LAYOUT_LOG_CHECK) $(3)
endef

# A top SDC may source no file and call none of the sign-off's helpers.
define check_resolved
	if grep -nE '^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/' $(1); then \
	  echo "views: $(1) still depends on the sign-off's helper"; exit 1; fi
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
	$(call check_resolved,$(VIEWS_DIR)/$(TOP)_$*.sdc)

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

# --------------------------------------------------------------------------
# Scan shift views
# --------------------------------------------------------------------------

# The shift mode gets its own top SDC and timing model at each corner,
# built as the functional ones are from constraints/shift.sdc. Its files
# carry _shift_ in their names.
SHIFT_SDC        := constraints/shift.sdc
SHIFT_VIEWS_SDC  := $(VIEWS_DIR)/shift_without_drivers.sdc
SHIFT_ENVIRONMENT = TIMING_MODE=shift VIEWS_SDC=$(SHIFT_VIEWS_SDC)

SHIFT_MODEL_INPUTS = flow/views.tcl $(FLOW_SETTINGS) $(FINAL_ODB) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(VIEWS_SPEF)
SHIFT_SDC_INPUTS   = flow/top_sdc.tcl $(FLOW_SETTINGS) $(FINAL_ODB) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(VIEWS_SPEF)

$(eval $(call content_stamp,$(VIEWS_DIR)/shift_model.sum,SHIFT_MODEL_INPUTS,LAYOUT_SETTINGS,$(FINAL_ODB) $(VIEWS_SPEF)))
$(eval $(call content_stamp,$(VIEWS_DIR)/shift_sdc.sum,SHIFT_SDC_INPUTS,LAYOUT_SETTINGS,$(FINAL_ODB) $(VIEWS_SPEF)))

$(SHIFT_VIEWS_SDC): $(VIEWS_DIR)/shift_model.sum
	grep -v '^set_driving_cell ' $(SHIFT_SDC) > $@
	if grep -n 'set_driving_cell' $@; then echo "views: $@ still sets a driver"; rm -f $@; exit 1; fi

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/shift_model.sum $(SHIFT_VIEWS_SDC)
	rm -f $@
	$(call run_corner,$*,flow/views.tcl,$(VIEWS_DIR)/views_shift_$*.log,$(SHIFT_ENVIRONMENT))

$(VIEWS_DIR)/$(TOP)_shift_%.sdc $(VIEWS_DIR)/port_slack_shift_%.txt: $(VIEWS_DIR)/shift_sdc.sum
	rm -f $(VIEWS_DIR)/$(TOP)_shift_$*.sdc $(VIEWS_DIR)/port_slack_shift_$*.txt
	$(call run_corner,$*,flow/top_sdc.tcl,$(VIEWS_DIR)/top_sdc_shift_$*.log,TIMING_MODE=shift)
	$(call check_resolved,$(VIEWS_DIR)/$(TOP)_shift_$*.sdc)

SHIFT_VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP)_shift_,slow.sdc fast.sdc slow.lib fast.lib)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef _slow.sdc _fast.sdc _slow.lib _fast.lib) \
         $(VIEWS_DIR)/read_back.ok $(SHIFT_VIEWS)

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

# --------------------------------------------------------------------------
# Scan shift check
# --------------------------------------------------------------------------

# The shift models are held to flat timing as the functional ones are, by
# the same timing script and comparison. Each check SDC is the top's shift
# SDC with the port groups that the timing script reads. Only the scan
# ports are grouped (scan_en among the inputs); the other ports' shift
# arcs are not compared.
SHIFT_CHECK_DIR ?= $(BUILD)/handoff_shift
SHIFT_GROUPS    := 'set branch_inputs {}' 'set equalized_outputs {}' 'set axi_inputs {}' 'set axi_outputs {}' \
                   'set scan_inputs [get_ports {scan_in scan_en}]' 'set scan_outputs [get_ports scan_out]'
SHIFT_RECORDS   := $(VIEWS_DIR)/port_slack_shift_slow.txt $(VIEWS_DIR)/port_slack_shift_fast.txt
SHIFT_CHECKED   := $(SHIFT_VIEWS) $(SHIFT_RECORDS) $(addprefix $(VIEWS_DIR)/$(TOP),.lef .spef _slow.lib)

# folder
define shift_check_inputs
	$(call netlists_command,$(VIEWS_DIR)/$(TOP).lef,$(1))
	mkdir -p $(1)/record
	for corner in slow fast; do \
	  { cat $(VIEWS_DIR)/$(TOP)_shift_$$corner.sdc; printf '\n# port groups of the check\n'; printf '%s\n' $(SHIFT_GROUPS); } \
	    > $(1)/check_$$corner.sdc; \
	  cp $(VIEWS_DIR)/port_slack_shift_$$corner.txt $(1)/record/port_slack_$$corner.txt; \
	done
endef

# folder, corner, model
define shift_timing
	$(call timing_command,flat,$(2),$(1),$(3),$(1)/check_$(2).sdc)
	$(LAYOUT_LOG_CHECK) $(1)/timing_flat_$(2).log
	$(call timing_command,model,$(2),$(1),$(3),$(1)/check_$(2).sdc)
	$(LAYOUT_LOG_CHECK) $(1)/timing_model_$(2).log
endef

# folder, corners
define shift_compare
( $(PYTHON) scripts/compare_handoff_timing.py $(1) $(1)/record --corners $(2) > $(1)/timing.txt; \
  status=$$?; cat $(1)/timing.txt; exit $$status )
endef

.PHONY: handoff-shift handoff-shift-bad

handoff-shift: $(SHIFT_CHECKED)
	@mkdir -p $(SHIFT_CHECK_DIR) && date +%s.%N > $(SHIFT_CHECK_DIR)/timing.start
	$(call shift_check_inputs,$(SHIFT_CHECK_DIR))
	$(call shift_timing,$(SHIFT_CHECK_DIR),slow,$(VIEWS_DIR)/$(TOP)_shift_slow.lib)
	$(call shift_timing,$(SHIFT_CHECK_DIR),fast,$(VIEWS_DIR)/$(TOP)_shift_fast.lib)
	$(call shift_compare,$(SHIFT_CHECK_DIR),slow$(comma)fast)
	$(call part_time,shift arcs and top shift SDC,$(SHIFT_CHECK_DIR)/timing.start)

# The functional model has no arc on scan_en, which its mode holds at 0.
handoff-shift-bad: $(SHIFT_CHECKED)
	$(call shift_check_inputs,$(SHIFT_CHECK_DIR)/slow_as_fast)
	$(call shift_timing,$(SHIFT_CHECK_DIR)/slow_as_fast,fast,$(VIEWS_DIR)/$(TOP)_shift_slow.lib)
	$(call must_fail,the slow shift model passed as the fast one,$(call shift_compare,$(SHIFT_CHECK_DIR)/slow_as_fast,fast))

	$(call shift_check_inputs,$(SHIFT_CHECK_DIR)/functional_model)
	$(call shift_timing,$(SHIFT_CHECK_DIR)/functional_model,slow,$(VIEWS_DIR)/$(TOP)_slow.lib)
	$(call must_fail,the functional model in shift mode,$(call shift_compare,$(SHIFT_CHECK_DIR)/functional_model,slow))
