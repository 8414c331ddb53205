# ==========================================================================
# power.mk
# Power tables of the sign-off power reports
# ==========================================================================

POWER_DIR          ?= $(BUILD)/signoff/$(TOP)-eco/power
POWER_COMPARE      ?=
POWER_OTHER_LAYOUT ?= $(BUILD)/signoff/$(TOP)/layout
POWER_BAD          := $(BUILD)/power_bad

.PHONY: power-table power-table-bad power-compare-1.2 power-compare-1.3

power-table:
	$(PYTHON) scripts/power_table.py $(POWER_DIR) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))

# Release 1.2 against the 1.1 ECO, both from their own sign-off
power-compare-1.2:
	$(PYTHON) scripts/power_table.py $(BUILD)/signoff/$(TOP)-eco/power \
	  --compare $(BUILD)/signoff/$(TOP)-1.2/power --labels 1.1 1.2

# Release 1.3 against 1.2, both from their own sign-off
power-compare-1.3:
	$(PYTHON) scripts/power_table.py $(BUILD)/signoff/$(TOP)-1.2/power \
	  --compare $(BUILD)/signoff/$(TOP)-1.3/power --labels 1.2 1.3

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

# --------------------------------------------------------------------------
# SRAM power from counted accesses
# --------------------------------------------------------------------------

# The sign-off charges an SRAM access at the product of its pins' duties.
# This estimate counts the accesses at the macros' clock edges in the
# workload run instead, and prices them with the macro's typical Liberty.
SRAM_POWER_DIR     := $(BUILD)/sram_power
SRAM_POWER_LIBERTY := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_POWER_MONITOR := tb/power/sram_access_monitor.sv
SRAM_POWER_SCRIPT  := $(PYTHON) scripts/sram_power_estimate.py
SRAM_POWER_BAD     := $(SRAM_POWER_DIR)/bad

SRAM_POWER_1_3_DESIGN  := designs/$(TOP)_1_3.json
SRAM_POWER_1_3_SIGNOFF := $(BUILD)/signoff/$(TOP)-1.3

# label, design file, sign-off folder
SRAM_POWER_RELEASES  = 1.0:designs/$(TOP).json:$(BUILD)/signoff/$(TOP) \
                       1.1:$(ECO_DESIGN):$(BUILD)/signoff/$(TOP)-eco \
                       1.2:$(RELEASE_1_2_DESIGN):$(BUILD)/signoff/$(TOP)-1.2

sram_power_field = $(word $(2),$(subst :, ,$(1)))
sram_power_args  = $(foreach release,$(1),--release $(call sram_power_field,$(release),1) \
                     $(call sram_power_field,$(release),2) $(SRAM_POWER_DIR)/$(call sram_power_field,$(release),1)/counts.txt \
                     $(call sram_power_field,$(release),3))

.PHONY: sram-power-counts sram-power-estimate sram-power-estimate-bad sram-power-mbist sram-power-estimate-1.3

# $(call sram_power_count,LABEL,DESIGN,CASE) runs the design's own bench on
# the case with the monitor bound into every SRAM wrapper. A case below a
# folder of tests/cases writes its log into a folder of that name.
define sram_power_count
rm -rf $(SRAM_POWER_DIR)/$(1)
mkdir -p $(SRAM_POWER_DIR)/$(1)
$(SRAM_POWER_SCRIPT) --bench-run $(2) $(3) > $(SRAM_POWER_DIR)/$(1)/run.txt
mkdir -p $$(dirname $(SRAM_POWER_DIR)/$(1)/bench_$$(cut -d ' ' -f 1 $(SRAM_POWER_DIR)/$(1)/run.txt))
$(MAKE) --no-print-directory sim-bench DESIGN=$(2) SIM_DIR=$(SRAM_POWER_DIR)/$(1) \
  CASE=$$(cut -d ' ' -f 1 $(SRAM_POWER_DIR)/$(1)/run.txt) \
  BENCH_FILES="$$($(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" $(2)) \
    $(SRAM_POWER_MONITOR) $$(cut -s -d ' ' -f 2- $(SRAM_POWER_DIR)/$(1)/run.txt) \
    +sram_counts=$(SRAM_POWER_DIR)/$(1)/counts.txt"
test -s $(SRAM_POWER_DIR)/$(1)/counts.txt
endef

sram-power-counts: eco-source
	$(call sram_power_count,1.0,designs/$(TOP).json,workload)
	$(call sram_power_count,1.1,$(ECO_DESIGN),workload)
	$(call sram_power_count,1.2,$(RELEASE_1_2_DESIGN),workload)

sram-power-estimate: sram-power-counts
	$(SRAM_POWER_SCRIPT) --liberty $(SRAM_POWER_LIBERTY) $(call sram_power_args,$(SRAM_POWER_RELEASES)) \
	  --output $(SRAM_POWER_DIR)/estimate.rst

# One MBIST run of release 1.3 from its definition, for the top's test budget
sram-power-mbist:
	$(SRAM_POWER_SCRIPT) --liberty $(SRAM_POWER_LIBERTY) --mbist --output $(SRAM_POWER_DIR)/mbist.rst

# Release 1.3 beside 1.2, with its MBIST case counted as well
sram-power-estimate-1.3:
	@test -d rtl/release_1_3 && test -f $(SRAM_POWER_1_3_DESIGN) \
	  || { echo "sram-power-estimate-1.3: no release 1.3 RTL or $(SRAM_POWER_1_3_DESIGN)"; exit 1; }
	$(call sram_power_count,1.2,$(RELEASE_1_2_DESIGN),workload)
	$(call sram_power_count,1.3,$(SRAM_POWER_1_3_DESIGN),workload)
	$(call sram_power_count,1.3-mbist,$(SRAM_POWER_1_3_DESIGN),mbist)
	$(SRAM_POWER_SCRIPT) --liberty $(SRAM_POWER_LIBERTY) \
	  $(call sram_power_args,1.2:$(RELEASE_1_2_DESIGN):$(BUILD)/signoff/$(TOP)-1.2 1.3:$(SRAM_POWER_1_3_DESIGN):$(SRAM_POWER_1_3_SIGNOFF)) \
	  --mbist --mbist-counts $(SRAM_POWER_DIR)/1.3-mbist/counts.txt --output $(SRAM_POWER_DIR)/estimate_1_3.rst

# Each broken input must stop the estimate with its own message. The target
# fails if any passes or fails for another reason.
# case, expected message, arguments
define sram_power_must_fail
	@if $(SRAM_POWER_SCRIPT) $(3) > /dev/null 2> $(SRAM_POWER_BAD)/message.txt; then \
	  echo "sram-power-estimate-bad: $(1) passed"; exit 1; fi
	@grep -q -e '$(2)' $(SRAM_POWER_BAD)/message.txt \
	  || { echo "sram-power-estimate-bad: $(1) failed for another reason:"; cat $(SRAM_POWER_BAD)/message.txt; exit 1; }
	@echo "sram-power-estimate-bad: $(1) failed as it must: $$(cat $(SRAM_POWER_BAD)/message.txt)"
endef

SRAM_POWER_GOOD_1_2 = --liberty $(SRAM_POWER_LIBERTY) $(call sram_power_args,1.2:$(RELEASE_1_2_DESIGN):$(BUILD)/signoff/$(TOP)-1.2)
SRAM_POWER_WRITE_WHEN := when : "A_MEN  & A_WEN  & !A_REN"

sram-power-estimate-bad: sram-power-counts
	rm -rf $(SRAM_POWER_BAD)
	mkdir -p $(SRAM_POWER_BAD)

	$(SRAM_POWER_SCRIPT) $(SRAM_POWER_GOOD_1_2) > /dev/null
	@echo "sram-power-estimate-bad: the good inputs of 1.2 pass"

	$(call sram_power_must_fail,a missing counts file,counts.txt: missing,\
	  --liberty $(SRAM_POWER_LIBERTY) --release 1.2 $(RELEASE_1_2_DESIGN) $(SRAM_POWER_BAD)/counts.txt $(BUILD)/signoff/$(TOP)-1.2)

	sed '2s/ [0-9]*$$/ 3x00/' $(SRAM_POWER_DIR)/1.2/counts.txt > $(SRAM_POWER_BAD)/unparsed.txt
	$(call sram_power_must_fail,a count line that does not parse,unparsed.txt:2: cannot parse,\
	  --liberty $(SRAM_POWER_LIBERTY) --release 1.2 $(RELEASE_1_2_DESIGN) $(SRAM_POWER_BAD)/unparsed.txt $(BUILD)/signoff/$(TOP)-1.2)

	sed '2s/ [01]\{4\} / xxxx /' $(SRAM_POWER_DIR)/1.2/counts.txt > $(SRAM_POWER_BAD)/unknown.txt
	$(call sram_power_must_fail,an edge with an unknown pin state,unknown.txt:2: .* unknown pin state,\
	  --liberty $(SRAM_POWER_LIBERTY) --release 1.2 $(RELEASE_1_2_DESIGN) $(SRAM_POWER_BAD)/unknown.txt $(BUILD)/signoff/$(TOP)-1.2)

	$(call sram_power_must_fail,the counts of 1.0 against the sign-off of 1.2,transitions in,\
	  --liberty $(SRAM_POWER_LIBERTY) --release 1.2 $(RELEASE_1_2_DESIGN) $(SRAM_POWER_DIR)/1.0/counts.txt $(BUILD)/signoff/$(TOP)-1.2)

	line=$$(grep -n -m 1 -F '$(SRAM_POWER_WRITE_WHEN)' $(SRAM_POWER_LIBERTY) | cut -d : -f 1) && \
	  sed "$$((line - 1)),$$((line + 7))d" $(SRAM_POWER_LIBERTY) > $(SRAM_POWER_BAD)/no_write_when.lib
	$(call sram_power_must_fail,a Liberty without the write condition of A_CLK,pin A_CLK: no when-condition holds,\
	  --liberty $(SRAM_POWER_BAD)/no_write_when.lib $(call sram_power_args,1.2:$(RELEASE_1_2_DESIGN):$(BUILD)/signoff/$(TOP)-1.2))

	mkdir -p $(SRAM_POWER_BAD)/no_report/power
	ln -sfn $(abspath $(BUILD)/signoff/$(TOP)-1.2/activity) $(SRAM_POWER_BAD)/no_report/activity
	$(call sram_power_must_fail,a missing sign-off power report,instances.tsv: missing,\
	  --liberty $(SRAM_POWER_LIBERTY) --release 1.2 $(RELEASE_1_2_DESIGN) $(SRAM_POWER_DIR)/1.2/counts.txt $(SRAM_POWER_BAD)/no_report)

	@echo "sram-power-estimate-bad: every broken input failed"
