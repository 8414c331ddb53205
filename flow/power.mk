# ==========================================================================
# power.mk
# Power tables of the sign-off power reports
# ==========================================================================

POWER_DIR          ?= $(BUILD)/signoff/$(TOP)-eco/power
POWER_COMPARE      ?=
POWER_OTHER_LAYOUT ?= $(BUILD)/signoff/$(TOP)/layout
POWER_BAD          := $(BUILD)/power_bad

.PHONY: power-table power-table-bad power-compare-1.2

power-table:
	$(PYTHON) scripts/power_table.py $(POWER_DIR) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))

# Release 1.2 against the 1.1 ECO, both from their own sign-off
power-compare-1.2:
	$(PYTHON) scripts/power_table.py $(BUILD)/signoff/$(TOP)-eco/power \
	  --compare $(BUILD)/signoff/$(TOP)-1.2/power --labels 1.1 1.2

# Each broken report must stop the table. The target fails if any passes.
# case, power folder
define power_must_fail
	@if $(PYTHON) scripts/power_table.py $(2) > /dev/null; then echo "power-table-bad: $(1) passed"; exit 1; fi
	@echo "power-table-bad: $(1) failed as it must"
endef

# case folder with the report's layout beside it
define power_bad_case
	mkdir -p $(POWER_BAD)/$(1)/power
	ln -sfn $(abspath $(POWER_DIR)/../layout) $(POWER_BAD)/$(1)/layout
endef

power-table-bad:
	rm -rf $(POWER_BAD)

	$(call power_bad_case,missing)
	$(call power_must_fail,a folder without instances.tsv,$(POWER_BAD)/missing/power)

	$(call power_bad_case,empty)
	head -n 1 $(POWER_DIR)/instances.tsv > $(POWER_BAD)/empty/power/instances.tsv
	$(call power_must_fail,a table with its header alone,$(POWER_BAD)/empty/power)

	$(call power_bad_case,cut_line)
	awk -F '\t' 'NR == 100 {NF = 4} {print}' OFS='\t' $(POWER_DIR)/instances.tsv > $(POWER_BAD)/cut_line/power/instances.tsv
	$(call power_must_fail,a line cut to four fields,$(POWER_BAD)/cut_line/power)

	$(call power_bad_case,text_value)
	sed '200s/\t[^\t]*$$/\tn\/a/' $(POWER_DIR)/instances.tsv > $(POWER_BAD)/text_value/power/instances.tsv
	$(call power_must_fail,a total that is not a number,$(POWER_BAD)/text_value/power)

	mkdir -p $(POWER_BAD)/no_layout/power
	cp $(POWER_DIR)/instances.tsv $(POWER_BAD)/no_layout/power/
	$(call power_must_fail,a report without its layout,$(POWER_BAD)/no_layout/power)

	mkdir -p $(POWER_BAD)/other_layout/power
	cp $(POWER_DIR)/instances.tsv $(POWER_BAD)/other_layout/power/
	ln -sfn $(abspath $(POWER_OTHER_LAYOUT)) $(POWER_BAD)/other_layout/layout
	$(call power_must_fail,a report with the layout of release 1.0,$(POWER_BAD)/other_layout/power)

	@echo "power-table-bad: every broken report failed"
