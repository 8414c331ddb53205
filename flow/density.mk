# ==========================================================================
# density.mk
# The kit's density deck on a final layout
# ==========================================================================

# The layout is that of FLOW_DIR, and its results go beside it:
# build/density for build/flow, build/eco/density for build/eco/flow.
DENSITY_DIR     ?= $(patsubst %/flow,%,$(FLOW_DIR))/density
DENSITY_GDS     ?= $(FLOW_DIR)/final.gds
DENSITY_DOC     ?= doc/handoff.rst
DENSITY_THREADS ?= 4
DENSITY_PYTHON  ?= $(PYTHON_EXE)
DENSITY_RUNNER  := $(KIT_TECH)/drc/run_drc.py
DENSITY_RULES   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_BAD     := $(DENSITY_DIR)/bad

# --------------------------------------------------------------------------
# Deck runs
# --------------------------------------------------------------------------

# The runner exits 1 when the deck marks anything, which a block without
# fill always gives. A run counts once the deck has logged its end, and
# its log is kept only then, so that make runs it again after a failure.
# folder, log, further options
define density_run
	$(if $(DENSITY_PYTHON),,$(error DENSITY_PYTHON is not set))
	rm -rf $(1) $(2) && mkdir -p $(1)
	$(DENSITY_PYTHON) $(DENSITY_RUNNER) --path=$(DENSITY_GDS) --topcell=$(TOP) --run_dir=$(1) \
	  --density_only --density_thr=$(DENSITY_THREADS) --mp=1 $(3) > $(2).part 2>&1 || true
	grep -q 'KLayout DRC run for density table completed' $(1)/*_density.log || { tail -n 20 $(2).part; exit 1; }
	grep 'Total DRC Run time' $(2).part
	mv $(2).part $(2)
endef

DENSITY_INPUTS   = $(DENSITY_GDS) $(DENSITY_RUNNER) $(KIT_TECH)/drc/rule_decks/density.drc $(DENSITY_RULES)
DENSITY_SETTINGS = $(DENSITY_PYTHON) $(DENSITY_THREADS) | $(shell klayout -b -v 2>/dev/null)

$(eval $(call content_stamp,$(DENSITY_DIR)/inputs.sum,DENSITY_INPUTS,DENSITY_SETTINGS,$(DENSITY_GDS)))

# The kit's limits, as the deck judges the layout
$(DENSITY_DIR)/rules.log: $(DENSITY_DIR)/inputs.sum
	$(call density_run,$(DENSITY_DIR)/rules,$@)

# Every window minimum at 100%, so that the deck reports each window with
# its density
$(DENSITY_DIR)/survey_rules.json: $(DENSITY_DIR)/inputs.sum
	$(PYTHON) scripts/density_table.py survey-rules $(DENSITY_RULES) $@

$(DENSITY_DIR)/survey.log: $(DENSITY_DIR)/inputs.sum $(DENSITY_DIR)/survey_rules.json
	$(call density_run,$(DENSITY_DIR)/survey,$@,--drc_json=$(DENSITY_DIR)/survey_rules.json)

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

DENSITY_RUNS := $(DENSITY_DIR)/rules.log $(DENSITY_DIR)/survey.log

# folder of the rules run, folder of the survey, further options
define density_table
$(PYTHON) scripts/density_table.py tables $(1) $(2) --gds $(DENSITY_GDS) $(3)
endef

.PHONY: density density-table density-table-bad

density: $(DENSITY_RUNS)
	$(call density_table,$(DENSITY_DIR)/rules,$(DENSITY_DIR)/survey,) > $(DENSITY_DIR)/table.rst
	cat $(DENSITY_DIR)/table.rst

density-table: $(DENSITY_RUNS)
	$(call density_table,$(DENSITY_DIR)/rules,$(DENSITY_DIR)/survey,--update $(DENSITY_DOC))

# Each broken run must stop the table. The target fails if any passes.
# case, command that must fail
define density_must_fail
	@if $(2); then echo "density-table-bad: $(1) passed"; exit 1; fi
	@echo "density-table-bad: $(1) failed as it must"
endef

density-table-bad: $(DENSITY_RUNS)
	rm -rf $(DENSITY_BAD) && mkdir -p $(DENSITY_BAD)

	cp -r $(DENSITY_DIR)/rules $(DENSITY_BAD)/lost_marker
	awk '/<item>/ && !done {skip = 1} !skip {print} skip && /<\/item>/ {skip = 0; done = 1}' \
	  $(DENSITY_DIR)/rules/*_density.lyrdb > $(DENSITY_BAD)/lost_marker/$(notdir $(wildcard $(DENSITY_DIR)/rules/*_density.lyrdb))
	@if cmp -s $(DENSITY_DIR)/rules/*_density.lyrdb $(DENSITY_BAD)/lost_marker/*_density.lyrdb; then \
	  echo "density-table-bad: no marker removed"; exit 1; fi
	$(call density_must_fail,a report with a marker lost,$(call density_table,$(DENSITY_BAD)/lost_marker,$(DENSITY_DIR)/survey,))

	cp -r $(DENSITY_DIR)/rules $(DENSITY_BAD)/lost_layer
	grep -v 'Metal3  ' $(DENSITY_DIR)/rules/*_density.log > $(DENSITY_BAD)/lost_layer/$(notdir $(wildcard $(DENSITY_DIR)/rules/*_density.log))
	$(call density_must_fail,a log without Metal3,$(call density_table,$(DENSITY_BAD)/lost_layer,$(DENSITY_DIR)/survey,))

	$(call density_must_fail,the rules run in place of the survey,$(call density_table,$(DENSITY_DIR)/rules,$(DENSITY_DIR)/rules,))
