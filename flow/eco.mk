# ==========================================================================
# eco.mk
# Release 1.1 as an ECO on the 1.0 layout
# ==========================================================================

ECO_DIR           ?= $(BUILD)/eco
ECO_SOURCE        := $(ECO_DIR)/src
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_NETLIST       := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH         := $(ECO_DIR)/patch.tcl
ECO_FLOW_DIR      := $(ECO_DIR)/flow
ECO_VIEWS_DIR     := $(ECO_DIR)/views
ECO_SCAN_DIR      := $(ECO_DIR)/scan
ECO_START         ?= $(BUILD)/flow/final.odb
ECO_START_DEF     ?= $(BUILD)/flow/final.def
ECO_START_NETLIST ?= $(BUILD)/flow/final.v
ECO_DESIGN        ?= designs/$(TOP)_eco.json
ECO_CONFIG        := signoff/eco/$(TOP).toml
ECO_SIGNOFF_DIR   := $(BUILD)/signoff/$(TOP)-eco
ECO_VIEWS_KEPT    := views/1.1

export ECO_START ECO_PATCH

ECO_FINAL := $(addprefix $(ECO_FLOW_DIR)/,final.odb final.def final.v)
ECO_GDS   := $(ECO_FLOW_DIR)/final.gds

# The nested makes below run the 1.0 recipes with the ECO's folders. They
# get ECO_NESTED, which keeps the rules of this file out of them.
ECO_MAKE = $(MAKE) --no-print-directory ECO_NESTED=1

# In a make whose FLOW_DIR is the ECO's folder, the 1.0 stage rules name
# eco.odb and final.* too. Those files are given as made (-o), so that such
# a make never rebuilds them with the 1.0 scripts.
ECO_FLOW_MAKE = $(ECO_MAKE) FLOW_DIR=$(ECO_FLOW_DIR) FLOW_NETLIST=$(ECO_NETLIST) -o $(ECO_FLOW_DIR)/eco.odb

ifndef ECO_NESTED

# --------------------------------------------------------------------------
# 1.1 sources
# --------------------------------------------------------------------------

# The patches are applied in the order of their names. A hunk that needs
# fuzz or lands at an offset was made from another tree, so it stops the
# copy as a reject does.
ECO_PATCHES         ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS     := rtl model tb tests
ECO_SOURCE_FILES     = $(shell find $(ECO_SOURCE_DIRS) -name __pycache__ -prune -o -type f -print | LC_ALL=C sort)
ECO_SOURCE_INPUTS    = $(ECO_SOURCE_FILES) $(ECO_PATCHES)
ECO_SOURCE_SETTINGS  = $(ECO_SOURCE_DIRS) | $(shell patch --version | head -n 1)
ECO_APPLIED         := $(ECO_DIR)/src.applied

$(eval $(call content_stamp,$(ECO_DIR)/src.sum,ECO_SOURCE_INPUTS,ECO_SOURCE_SETTINGS,))

$(ECO_APPLIED): $(ECO_DIR)/src.sum
	$(if $(strip $(ECO_PATCHES)),,$(error eco-source: eco/ holds no patch))
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -R $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 --forward --fuzz=0 -d $(ECO_SOURCE) < $$patch"; \
	  output=$$(patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch 2>&1); \
	  status=$$?; \
	  printf '%s\n' "$$output"; \
	  if [ $$status -ne 0 ] || printf '%s\n' "$$output" | grep -qiE 'offset|fuzz|failed|reversed|malformed'; then \
	    echo "eco-source: $$patch does not apply exactly to the 1.0 sources"; \
	    exit 1; \
	  fi; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# --------------------------------------------------------------------------
# Synthesis of the copy
# --------------------------------------------------------------------------

# The 1.0 recipe, script, constraints and settings, with the RTL list of
# the ECO's design file. The nested make decides from its input sums.
$(ECO_NETLIST): $(ECO_APPLIED) FORCE
	$(ECO_MAKE) DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) $@

# --------------------------------------------------------------------------
# Functional patch
# --------------------------------------------------------------------------

# The patch may take nets of the 1.0 layout's netlist, where buffers of the
# layout drive what synthesis drove.
ECO_PATCH_INPUTS   = scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_START_NETLIST) $(FLOW_SETTINGS) \
                     $(SLOW_CELLS) $(SLOW_MACROS)
ECO_PATCH_SETTINGS = $(PYTHON)

$(eval $(call content_stamp,$(ECO_DIR)/patch.sum,ECO_PATCH_INPUTS,ECO_PATCH_SETTINGS,$(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_START_NETLIST)))

$(ECO_PATCH): $(ECO_DIR)/patch.sum
	rm -f $@
	$(PYTHON) scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_NETLIST) --liberty $(SLOW_CELLS) --liberty $(SLOW_MACROS) \
	  --settings $(FLOW_SETTINGS) --layout $(ECO_START_NETLIST) --output $@ > $(ECO_DIR)/patch.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO_DIR)/patch.log; exit 1; }
	grep -m 3 '^patch:' $(ECO_DIR)/patch.log
	test -s $@

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# Each stage reads the database of the one before, starting from the 1.0
# final database, and reruns when the content of its inputs changes. The
# route stage also reads the 1.0 DEF beside that database.
ECO_LOGIC_INPUTS  = flow/eco_logic.tcl $(FLOW_SETTINGS) $(ECO_START) $(ECO_PATCH) $(ECO_NETLIST) $(FLOW_SDC)
ECO_SPARES_INPUTS = flow/eco_spares.tcl flow/eco_common.tcl flow/spare_procs.tcl $(FLOW_SETTINGS) $(ECO_FLOW_DIR)/logic.odb $(ECO_NETLIST) $(FLOW_SDC)
ECO_REPAIR_INPUTS = flow/eco_repair.tcl flow/eco_common.tcl $(FLOW_SETTINGS) $(ECO_FLOW_DIR)/spares.odb $(ECO_NETLIST) $(FLOW_SDC) \
                    constraints/shift.sdc
ECO_ROUTE_INPUTS  = flow/eco_route.tcl flow/eco_common.tcl $(FLOW_SETTINGS) $(ECO_FLOW_DIR)/repaired.odb $(ECO_NETLIST) $(FLOW_SDC) \
                    constraints/shift.sdc $(ECO_START_DEF)

$(eval $(call content_stamp,$(ECO_FLOW_DIR)/logic.sum,ECO_LOGIC_INPUTS,LAYOUT_SETTINGS,$(ECO_START) $(ECO_PATCH) $(ECO_NETLIST)))
$(eval $(call content_stamp,$(ECO_FLOW_DIR)/spares.sum,ECO_SPARES_INPUTS,LAYOUT_SETTINGS,$(ECO_FLOW_DIR)/logic.odb))
$(eval $(call content_stamp,$(ECO_FLOW_DIR)/repair.sum,ECO_REPAIR_INPUTS,LAYOUT_SETTINGS,$(ECO_FLOW_DIR)/spares.odb))
$(eval $(call content_stamp,$(ECO_FLOW_DIR)/route.sum,ECO_ROUTE_INPUTS,LAYOUT_SETTINGS,$(ECO_FLOW_DIR)/repaired.odb $(ECO_START_DEF)))

# The folder and netlist are private to the stages, so that the 1.0 layout
# that they start from is never built with them.
ECO_STAGES := $(addprefix $(ECO_FLOW_DIR)/,logic.odb spares.odb repaired.odb eco.odb)

$(ECO_STAGES): private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_STAGES): private FLOW_NETLIST := $(ECO_NETLIST)

$(ECO_FLOW_DIR)/logic.odb: $(ECO_FLOW_DIR)/logic.sum
	$(call run_stage,flow/eco_logic.tcl,logic)

$(ECO_FLOW_DIR)/spares.odb: $(ECO_FLOW_DIR)/spares.sum
	$(call run_stage,flow/eco_spares.tcl,spares)

$(ECO_FLOW_DIR)/repaired.odb: $(ECO_FLOW_DIR)/repair.sum
	$(call run_stage,flow/eco_repair.tcl,repair)

$(ECO_FLOW_DIR)/eco.odb: $(ECO_FLOW_DIR)/route.sum
	$(call run_stage,flow/eco_route.tcl,route)

# The 1.0 finish script and stream, each rerun by its own input sums.
$(ECO_FINAL) &: $(ECO_FLOW_DIR)/eco.odb FORCE
	$(ECO_FLOW_MAKE) $(ECO_FLOW_DIR)/final.def

$(ECO_GDS): $(ECO_FINAL) FORCE
	$(ECO_FLOW_MAKE) $(addprefix -o ,$(ECO_FINAL)) $@

# --------------------------------------------------------------------------
# Views and hand-off check of 1.1
# --------------------------------------------------------------------------

ECO_VIEWS_MAKE = $(ECO_FLOW_MAKE) $(addprefix -o ,$(ECO_FINAL) $(ECO_GDS)) \
                 VIEWS_DIR=$(ECO_VIEWS_DIR) REPORTS_DIR=$(ECO_DIR)/reports HANDOFF_DIR=$(ECO_DIR)/handoff \
                 SHIFT_CHECK_DIR=$(ECO_DIR)/handoff_shift

ECO_KEPT_VIEWS := $(addprefix $(ECO_VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)

.PHONY: eco-views eco-views-commit eco-handoff-check

eco-views: $(ECO_FINAL) $(ECO_GDS)
	$(ECO_VIEWS_MAKE) views

eco-handoff-check: $(ECO_FINAL) $(ECO_GDS)
	$(ECO_VIEWS_MAKE) handoff-check

.PHONY: eco-handoff-shift

eco-handoff-shift: $(ECO_FINAL) $(ECO_GDS)
	$(ECO_VIEWS_MAKE) handoff-shift

.PHONY: eco-clock-report eco-density eco-density-table eco-drc-full

# The kit's extra DRC rules on the 1.1 layout, as drc-full runs them on 1.0
eco-drc-full: $(ECO_FINAL) $(ECO_GDS)
	@mkdir -p $(ECO_DIR)/drc_full
	grep -v '^extra_rules' $(ECO_CONFIG) > $(ECO_DIR)/drc_full/$(TOP).toml
	signoff run $(ECO_DIR)/drc_full/$(TOP).toml --only drc --out $(ECO_DIR)/drc_full/run

# The kit's density deck on the 1.1 GDS. The hand-off notes carry the
# table of the release in use, which is 1.1.
eco-density: $(ECO_GDS)
	$(ECO_VIEWS_MAKE) density

eco-density-table: $(ECO_GDS)
	$(ECO_VIEWS_MAKE) density-table

eco-clock-report: $(ECO_FINAL) $(ECO_GDS)
	$(ECO_VIEWS_MAKE) clock-report

eco-views-commit: eco-views
	for view in $(ECO_KEPT_VIEWS); do \
	  head -n 1 $$view | grep -q 'Generated by flow/views.tcl' || { echo "views: $$view has no header"; exit 1; }; \
	done
	mkdir -p $(ECO_VIEWS_KEPT)
	cp $(ECO_KEPT_VIEWS) $(ECO_VIEWS_KEPT)/

# --------------------------------------------------------------------------
# Pins of 1.1 against the 1.0 abstract
# --------------------------------------------------------------------------

# The size and every pin's direction, use and shapes must be those of the
# committed 1.0 abstract. Antenna areas are left out, because they follow
# the cells on each port's net, which the ECO may change.
ECO_PINS_DIR := $(ECO_DIR)/pins

# LEF, output
define lef_pins
awk '/^  SIZE / {print} /^  PIN / {pin = 1} pin && !/ANTENNA/ {print} /^  END / {pin = 0}' $(1) > $(2)
endef

.PHONY: eco-pins-check eco-pins-check-bad

eco-pins-check: eco-views
	@mkdir -p $(ECO_PINS_DIR)
	$(call lef_pins,views/$(TOP).lef,$(ECO_PINS_DIR)/1.0.txt)
	$(call lef_pins,$(ECO_VIEWS_DIR)/$(TOP).lef,$(ECO_PINS_DIR)/1.1.txt)
	test -s $(ECO_PINS_DIR)/1.0.txt
	diff $(ECO_PINS_DIR)/1.0.txt $(ECO_PINS_DIR)/1.1.txt
	@echo "eco-pins-check: $$(grep -c '^  PIN ' $(ECO_PINS_DIR)/1.1.txt) pins as in 1.0"

# One pin of a copy of the 1.1 abstract is moved by a track, as in
# handoff-check-bad, and the comparison must fail on it.
eco-pins-check-bad: eco-views
	@mkdir -p $(ECO_PINS_DIR)/bad
	awk -v pin='$(MOVED_PIN)' '$$0 == "  PIN " pin {inside = 1} inside && $$1 == "RECT" {$$3 += 4.2; $$5 += 4.2; inside = 0} {print}' \
	  $(ECO_VIEWS_DIR)/$(TOP).lef > $(ECO_PINS_DIR)/bad/moved_pin.lef
	$(call lef_pins,views/$(TOP).lef,$(ECO_PINS_DIR)/bad/1.0.txt)
	$(call lef_pins,$(ECO_PINS_DIR)/bad/moved_pin.lef,$(ECO_PINS_DIR)/bad/1.1.txt)
	@if diff -q $(ECO_PINS_DIR)/bad/1.0.txt $(ECO_PINS_DIR)/bad/1.1.txt; then \
	  echo "eco-pins-check-bad: $(MOVED_PIN) moved and the comparison passed"; exit 1; fi
	@echo "eco-pins-check-bad: the moved pin failed the comparison as it must"

# --------------------------------------------------------------------------
# Supply shapes
# --------------------------------------------------------------------------

# The ECO's route must leave every supply wire and via as 1.0 has them.
# The comparison also fails if Metal1 to Metal5 hold no supply shape.
SUPPLY_SHAPES_BEFORE ?= $(ECO_START_DEF)
SUPPLY_SHAPES_AFTER  ?= $(ECO_FLOW_DIR)/final.def
SUPPLY_SHAPES_BAD    := $(ECO_DIR)/supply_shapes_bad/moved_strap.def

.PHONY: supply-shapes-check supply-shapes-check-bad

supply-shapes-check: $(SUPPLY_SHAPES_BEFORE) $(SUPPLY_SHAPES_AFTER)
	$(PYTHON) scripts/compare_supply_shapes.py $(SUPPLY_SHAPES_BEFORE) $(SUPPLY_SHAPES_AFTER)

# The first straight supply stripe below the top layers is moved by 1 um
# across its length. Only exit 1, a difference found, passes the test.
supply-shapes-check-bad: $(SUPPLY_SHAPES_BEFORE) $(SUPPLY_SHAPES_AFTER)
	@mkdir -p $(dir $(SUPPLY_SHAPES_BAD))
	awk '!moved && $$1 == "NEW" && $$2 ~ /^Metal[1-5]$$/ && $$5 == "SHAPE" && $$6 == "STRIPE" && NF == 14 { \
	  if ($$9 == $$13) { $$9 += 1000; $$13 += 1000 } else { $$8 += 1000; $$12 += 1000 } \
	  $$0 = "      " $$0; moved = 1 } {print}' $(SUPPLY_SHAPES_AFTER) > $(SUPPLY_SHAPES_BAD)
	@if cmp -s $(SUPPLY_SHAPES_AFTER) $(SUPPLY_SHAPES_BAD); then echo "supply-shapes-check-bad: no strap moved"; exit 1; fi
	@diff $(SUPPLY_SHAPES_AFTER) $(SUPPLY_SHAPES_BAD) || true
	@$(PYTHON) scripts/compare_supply_shapes.py $(SUPPLY_SHAPES_BEFORE) $(SUPPLY_SHAPES_BAD); status=$$?; \
	if [ $$status -ne 1 ]; then echo "supply-shapes-check-bad: exit $$status, where a moved strap gives 1"; exit 1; fi; \
	echo "supply-shapes-check-bad: the moved strap failed the comparison as it must"

# --------------------------------------------------------------------------
# Exceptions to the frozen placement
# --------------------------------------------------------------------------

# The logic stage lists the 1.0 cells that the patch removed or renamed.
# The committed exceptions of the sign-off must be exactly that list, so
# the sign-off's frozen check finds any other cell that a stage moved or
# removed.
ECO_FROZEN_EXCEPT := signoff/eco/$(TOP).frozen.toml

.PHONY: eco-frozen-except eco-frozen-except-check

eco-frozen-except: $(ECO_FLOW_DIR)/logic.odb
	$(PYTHON) scripts/frozen_except.py $(ECO_FLOW_DIR)/logic_removed.txt --output $(ECO_FROZEN_EXCEPT)

eco-frozen-except-check: $(ECO_FLOW_DIR)/logic.odb
	$(PYTHON) scripts/frozen_except.py $(ECO_FLOW_DIR)/logic_removed.txt --output $(ECO_DIR)/frozen.toml
	diff -u $(ECO_FROZEN_EXCEPT) $(ECO_DIR)/frozen.toml

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The 1.1 synthesized netlist is proved against the 1.1 RTL by the 1.0
# recipe, and the ECO's final netlist against that synthesized netlist. The
# two proofs together tie the layout to the RTL.
NETLIST_EQUIV_DIR       := $(ECO_DIR)/equiv_layout
NETLIST_EQUIV_REFERENCE := $(ECO_NETLIST)
NETLIST_EQUIV_NETLIST   := $(ECO_FLOW_DIR)/final.v
NETLIST_EQUIV_INPUTS     = $(NETLIST_EQUIV_REFERENCE) $(NETLIST_EQUIV_NETLIST) $(SLOW_CELLS) $(SLOW_MACROS) \
                           tools/equivalence.mk tools/remove_port.py

$(eval $(call content_stamp,$(NETLIST_EQUIV_DIR)/inputs.sum,NETLIST_EQUIV_INPUTS,EQUIVALENCE_SETTINGS,$(NETLIST_EQUIV_REFERENCE) $(NETLIST_EQUIV_NETLIST)))

$(NETLIST_EQUIV_DIR)/equivalent: $(NETLIST_EQUIV_DIR)/inputs.sum
	$(run_netlist_equivalence)

.PHONY: eco-equiv-synth eco-equiv-layout

eco-equiv-synth: $(ECO_NETLIST)
	$(ECO_MAKE) equiv DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/equiv_synth

eco-equiv-layout: $(NETLIST_EQUIV_DIR)/equivalent

# --------------------------------------------------------------------------
# Sign-off of the ECO
# --------------------------------------------------------------------------

.PHONY: eco-source eco-synth eco-patch eco-logic eco-spares eco-repair eco-route eco-final
.PHONY: eco-supply-sources-check eco-scan-flush eco-four-state eco-flow-check signoff-eco-run signoff-eco

eco-source: $(ECO_APPLIED)
eco-synth:  $(ECO_NETLIST)
eco-patch:  $(ECO_PATCH)
eco-logic:  $(ECO_FLOW_DIR)/logic.odb
eco-spares: $(ECO_FLOW_DIR)/spares.odb
eco-repair: $(ECO_FLOW_DIR)/repaired.odb
eco-route:  $(ECO_FLOW_DIR)/eco.odb
eco-final:  $(ECO_FINAL) $(ECO_GDS)

# The ECO's configuration includes the 1.0 feed points of the top's straps.
eco-supply-sources-check: $(ECO_FLOW_DIR)/final.def
	$(PYTHON) scripts/supply_sources.py $< --output $(ECO_DIR)/supply_sources.toml
	diff -u $(SUPPLY_SOURCES) $(ECO_DIR)/supply_sources.toml

eco-scan-flush: $(ECO_FLOW_DIR)/final.v
	$(ECO_MAKE) scan-flush SCAN_NETLIST=$< SCAN_DIR=$(ECO_SCAN_DIR) SCAN_BENCH_DIR=$(ECO_SOURCE)/tb

eco-four-state: $(ECO_APPLIED)
	$(ECO_MAKE) four-state DESIGN=$(ECO_DESIGN) SCAN_DIR=$(ECO_SCAN_DIR) SCAN_BENCH_DIR=$(ECO_SOURCE)/tb

# The outline was sized at RTL freeze for the 1.0 netlist and the ECO keeps
# it, so the starting utilization is that of the 1.0 netlist. The 1.1
# netlist's figure on the same rows is printed beside it.
eco-flow-check: $(ECO_FLOW_DIR)/final.def $(ECO_NETLIST) $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(ECO_FLOW_DIR)/final.def --netlist $(SYNTH_NETLIST) --later-netlist $(ECO_NETLIST)

signoff-eco-run: $(ECO_FINAL) $(ECO_GDS) $(ECO_NETLIST) $(ECO_START_DEF)
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR)

signoff-eco:
	scripts/ci_steps.sh $(ECO_SIGNOFF_STEPS)

endif

# Steps of the ECO's sign-off, which make signoff runs after those of 1.0
ECO_SIGNOFF_STEPS := eco-supply-sources-check eco-frozen-except-check eco-views signoff-eco-run eco-equiv-synth eco-equiv-layout \
                     eco-scan-flush eco-four-state eco-flow-check eco-clock-report supply-shapes-check eco-pins-check \
                     eco-handoff-check eco-handoff-shift
