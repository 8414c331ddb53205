# ==========================================================================
# handoff.mk
# Top-level check of the block's hand-off views
# ==========================================================================

# The notch and the flat timing come from the final layout of FLOW_DIR.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BAD ?= $(HANDOFF_DIR)/bad
LAYER_MAP   := $(KIT_TECH)/sg13g2.map
comma       := ,

HANDOFF_VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.lef .gds .spef _slow.lib _fast.lib _slow.sdc _fast.sdc) \
                $(VIEWS_DIR)/port_slack_slow.txt $(VIEWS_DIR)/port_slack_fast.txt $(VIEWS_DIR)/read_back.ok

# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

# Each command runs in a subshell of its own, so that the cases of
# handoff-check-bad can see it fail.

# part, start stamp
define part_time
	@echo "handoff-check: $(1) took $$(echo "$$(date +%s.%N) - $$(cat $(2))" | bc | xargs printf '%.1f') s"
endef

# LEF, output folder
define netlists_command
( mkdir -p $(2) && $(PYTHON) scripts/handoff_netlists.py $(1) --settings $(FLOW_SETTINGS) --top $(TOP) \
  --clock clk --reset rst_n --wrapper $(2)/wrapper.v --minimal-top $(2)/top.v )
endef

# LEF, output folder
define lef_command
( mkdir -p $(2) && $(PYTHON_EXE) scripts/check_handoff_lef.py $(1) $(VIEWS_DIR)/$(TOP).gds $(FLOW_DIR)/final.def \
  --layer-map $(LAYER_MAP) --top $(TOP) )
endef

# view, corner, output folder, model, SDC
define timing_command
( HANDOFF_DIR=$(3) HANDOFF_LIB=$(4) HANDOFF_SDC=$(5) TIMING_CORNER=$(2) HANDOFF_VIEW=$(1) \
  $(LAYOUT) flow/handoff_timing.tcl > $(3)/timing_$(1)_$(2).log 2>&1 \
  || { tail -n 20 $(3)/timing_$(1)_$(2).log; exit 1; } )
endef

# view, corner
define timing_run
	$(call timing_command,$(1),$(2),$(HANDOFF_DIR),$(VIEWS_DIR)/$(TOP)_$(2).lib,$(VIEWS_DIR)/$(TOP)_$(2).sdc)
	$(LAYOUT_LOG_CHECK) $(HANDOFF_DIR)/timing_$(1)_$(2).log
endef

# output folder, corners
define compare_command
( $(PYTHON) scripts/compare_handoff_timing.py $(1) $(VIEWS_DIR) --corners $(2) > $(1)/timing.txt; \
  status=$$?; cat $(1)/timing.txt; exit $$status )
endef

# LEF, output folder
define top_command
( HANDOFF_DIR=$(2) HANDOFF_LEF=$(1) $(LAYOUT) flow/handoff_top.tcl > $(2)/top.log 2>&1 \
  || { tail -n 20 $(2)/top.log; exit 1; } )
endef

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

.PHONY: handoff-check handoff-check-bad handoff-netlists handoff-lef handoff-timing handoff-top

handoff-netlists: $(VIEWS_DIR)/$(TOP).lef
	$(call netlists_command,$(VIEWS_DIR)/$(TOP).lef,$(HANDOFF_DIR))

# Pins against the GDS labels, and obstructions over the L alone
handoff-lef: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR) && date +%s.%N > $(HANDOFF_DIR)/lef.start
	$(call lef_command,$(VIEWS_DIR)/$(TOP).lef,$(HANDOFF_DIR))
	$(call part_time,pins and obstructions,$(HANDOFF_DIR)/lef.start)

# Every port arc of both models against the flat block, and the top SDC
# against the committed one, one corner to a session
handoff-timing: handoff-netlists $(HANDOFF_VIEWS)
	@date +%s.%N > $(HANDOFF_DIR)/timing.start
	$(call timing_run,flat,slow)
	$(call timing_run,model,slow)
	$(call timing_run,flat,fast)
	$(call timing_run,model,fast)
	$(call compare_command,$(HANDOFF_DIR),slow$(comma)fast)
	$(call part_time,timing arcs and top SDC,$(HANDOFF_DIR)/timing.start)

# Place and route of the top around the block
handoff-top: handoff-netlists $(HANDOFF_VIEWS)
	@date +%s.%N > $(HANDOFF_DIR)/top.start
	$(call top_command,$(VIEWS_DIR)/$(TOP).lef,$(HANDOFF_DIR))
	$(LAYOUT_LOG_CHECK) $(HANDOFF_DIR)/top.log
	grep '^handoff top:' $(HANDOFF_DIR)/top.log
	$(call part_time,top place and route,$(HANDOFF_DIR)/top.start)

handoff-check: handoff-lef handoff-timing handoff-top
	@echo "handoff-check: the top takes the block from its views"

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each broken view must stop its part of the check. The target fails if
# any of them passes.
MOVED_PIN := eq_i[5]

# case, command that must fail
define must_fail
	@if $(2); then echo "handoff-check-bad: $(1) passed"; exit 1; fi
	@echo "handoff-check-bad: $(1) failed as it must"
endef

handoff-check-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD)

	awk -v pin='$(MOVED_PIN)' '$$0 == "  PIN " pin {inside = 1} inside && $$1 == "RECT" {$$3 += 4.2; $$5 += 4.2; inside = 0} {print}' \
	  $(VIEWS_DIR)/$(TOP).lef > $(HANDOFF_BAD)/moved_pin.lef
	@if cmp -s $(VIEWS_DIR)/$(TOP).lef $(HANDOFF_BAD)/moved_pin.lef; then echo "handoff-check-bad: no pin $(MOVED_PIN) moved"; exit 1; fi
	$(call must_fail,a LEF with $(MOVED_PIN) moved,$(call lef_command,$(HANDOFF_BAD)/moved_pin.lef,$(HANDOFF_BAD)/moved_pin))

	awk '/^  SIZE / {size = $$2 " " $$4} {print} /^  OBS$$/ {inside = 1} \
	  inside && $$0 == "    LAYER Metal2 ;" {print "      RECT 0.000 0.000 " size " ;"; inside = 0}' \
	  $(VIEWS_DIR)/$(TOP).lef > $(HANDOFF_BAD)/closed_notch.lef
	@if cmp -s $(VIEWS_DIR)/$(TOP).lef $(HANDOFF_BAD)/closed_notch.lef; then echo "handoff-check-bad: no obstruction added"; exit 1; fi
	$(call must_fail,a LEF that obstructs the notch,$(call lef_command,$(HANDOFF_BAD)/closed_notch.lef,$(HANDOFF_BAD)/closed_notch))
	$(call netlists_command,$(HANDOFF_BAD)/closed_notch.lef,$(HANDOFF_BAD)/closed_notch)
	$(call must_fail,a top around a LEF that obstructs the notch,$(call top_command,$(HANDOFF_BAD)/closed_notch.lef,$(HANDOFF_BAD)/closed_notch))

	$(call netlists_command,$(VIEWS_DIR)/$(TOP).lef,$(HANDOFF_BAD)/slow_as_fast)
	$(call timing_command,flat,fast,$(HANDOFF_BAD)/slow_as_fast,$(VIEWS_DIR)/$(TOP)_fast.lib,$(VIEWS_DIR)/$(TOP)_fast.sdc)
	$(call timing_command,model,fast,$(HANDOFF_BAD)/slow_as_fast,$(VIEWS_DIR)/$(TOP)_slow.lib,$(VIEWS_DIR)/$(TOP)_fast.sdc)
	$(call must_fail,the slow model passed as the fast one,$(call compare_command,$(HANDOFF_BAD)/slow_as_fast,fast))

	$(call netlists_command,$(VIEWS_DIR)/$(TOP).lef,$(HANDOFF_BAD)/slow_sdc)
	$(call timing_command,flat,fast,$(HANDOFF_BAD)/slow_sdc,$(VIEWS_DIR)/$(TOP)_fast.lib,$(VIEWS_DIR)/$(TOP)_slow.sdc)
	$(call timing_command,model,fast,$(HANDOFF_BAD)/slow_sdc,$(VIEWS_DIR)/$(TOP)_fast.lib,$(VIEWS_DIR)/$(TOP)_slow.sdc)
	$(call must_fail,the slow top SDC at the fast corner,$(call compare_command,$(HANDOFF_BAD)/slow_sdc,fast))
