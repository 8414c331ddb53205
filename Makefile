# ==========================================================================
# Makefile
# Build of the combiner and equalizer block
# ==========================================================================

TOP    := combiner_equalizer
BUILD  := build
DESIGN := designs/$(TOP).json
PYTHON ?= /usr/bin/python3

# RTL files in the order of the design description
RTL_FILES ?= $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN))

.DEFAULT_GOAL := help

.PHONY: help synth equiv FORCE

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage depends on a stamp that holds the sums of its input files and its
# settings. The stamp is rewritten only when they change, so a stage reruns
# when the content of an input changes, and never for a newer date alone.
# $(call content_stamp,STAMP,FILES_VARIABLE,SETTINGS_VARIABLE,BUILT_FIRST)
define content_stamp
$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$$($(3))'; sha256sum $$($(2)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "changed inputs: $$@"; fi
endef

include tools/tools.mk
include tools/mbist_bench.mk

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_SDC     := constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS   = $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SLOW_CELLS) $(SLOW_MACROS) \
                 tools/synthesize.tcl

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sum,SYNTH_INPUTS,SYNTHESIS_SETTINGS,))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	$(if $(strip $(RTL_FILES)),,$(error no RTL files from $(DESIGN)))
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

-include flow/stages.mk
-include flow/views.mk
-include flow/pictures.mk
-include flow/counts.mk
-include flow/density.mk
include flow/power.mk
include flow/eco.mk
include flow/release_1_2.mk
include flow/release_1_2_handoff.mk
include flow/release_1_3.mk
include flow/release_1_3_handoff.mk

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The synthesized netlist by default; the layout's last netlist is given as
# EQUIV_NETLIST, and the stages of synthesis guide the proof of either.
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_INPUTS   = $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SLOW_CELLS) $(SLOW_MACROS) \
                 tools/equivalence.mk tools/remove_port.py

$(eval $(call content_stamp,$(EQUIV_DIR)/inputs.sum,EQUIV_INPUTS,EQUIVALENCE_SETTINGS,$(EQUIV_NETLIST) $(SYNTH_NETLIST)))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sum
	$(run_equivalence)

equiv: $(EQUIV_DIR)/equivalent

# --------------------------------------------------------------------------
# Sign-off and continuous integration
# --------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_CHECKS      := lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-function-eco signoff-function-1.2 signoff-early signoff-early-1.2 equiv-placed equiv-placed-1.2 ci
.PHONY: signoff-function-1.3 signoff-early-1.3 equiv-placed-1.3 steer-fade-netlists-1.3

# Each sign-off run gets a folder of its own, since a run empties it.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_function

signoff-function-eco: eco-source
	signoff run $(ECO_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_function_eco

signoff-early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff_early

equiv-placed: $(FLOW_DIR)/placed.v
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/placed.v EQUIV_DIR=$(BUILD)/equiv_placed

signoff-function-1.2: eco-source
	signoff run $(RELEASE_1_2_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_function_1.2

signoff-early-1.2: $(RELEASE_1_2_FLOW_DIR)/placed.def
	signoff run $(RELEASE_1_2_CONFIG) --early $(RELEASE_1_2_FLOW_DIR)/placed.def --out $(BUILD)/signoff_early_1.2

equiv-placed-1.2: $(RELEASE_1_2_FLOW_DIR)/placed.v
	$(RELEASE_1_2_MAKE) equiv EQUIV_NETLIST=$(RELEASE_1_2_FLOW_DIR)/placed.v EQUIV_DIR=$(RELEASE_1_2_DIR)/equiv_placed

signoff-function-1.3: eco-source
	signoff run $(RELEASE_1_3_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_function_1.3

signoff-early-1.3: $(RELEASE_1_3_FLOW_DIR)/placed.def
	signoff run $(RELEASE_1_3_CONFIG) --early $(RELEASE_1_3_FLOW_DIR)/placed.def --out $(BUILD)/signoff_early_1.3

equiv-placed-1.3: equiv-synth-1.3 $(RELEASE_1_3_EQUIV_PLACED)/equivalent

# The locked case that the 1.3 bench leaves to an extra run, on the 1.3
# synthesized and final netlists
steer-fade-netlists-1.3: $(RELEASE_1_3_NETLIST) $(RELEASE_1_3_FLOW_DIR)/final.v
	$(MAKE) sim-bench-netlist DESIGN=$(RELEASE_1_3_DESIGN) NETLIST=$(RELEASE_1_3_NETLIST) CASE=steer_fade \
	  CASES=tb/release_1_1/cases/ SIM_DIR=$(RELEASE_1_3_DIR)/netlist_runs/synth
	$(MAKE) sim-bench-netlist DESIGN=$(RELEASE_1_3_DESIGN) NETLIST=$(RELEASE_1_3_FLOW_DIR)/final.v CASE=steer_fade \
	  CASES=tb/release_1_1/cases/ SIM_DIR=$(RELEASE_1_3_DIR)/netlist_runs/final

ci:
	scripts/ci_steps.sh signoff-function flow-place flow-check equiv-placed signoff-early \
	  signoff-function-eco eco-equiv-synth \
	  signoff-function-1.2 gating-bench gating-bench-bad flow-place-1.2 equiv-placed-1.2 signoff-early-1.2 \
	  signoff-function-1.3 mbist-bench mbist-bench-bad mbist-power-up-bench mbist-power-up-bench-bad flow-place-1.3 equiv-placed-1.3 signoff-early-1.3

# The whole sign-off from the netlist to the GDS, then the project's own
# checks of what the sign-off does not measure.
.PHONY: signoff signoff-run scan-flush-final flow-check-final

signoff-run: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP)

scan-flush-final: $(FLOW_DIR)/final.v
	$(MAKE) scan-flush SCAN_NETLIST=$(FLOW_DIR)/final.v

flow-check-final: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/final.def

signoff:
	scripts/ci_steps.sh supply-sources-check views signoff-run scan-flush-final four-state flow-check-final clock-report broadcast-table handoff-check \
	  $(ECO_SIGNOFF_STEPS) $(RELEASE_1_2_SIGNOFF_STEPS) $(RELEASE_1_2_HANDOFF_STEPS) \
	  $(RELEASE_1_3_SIGNOFF_STEPS) $(RELEASE_1_3_HANDOFF_STEPS)

# The sign-off feeds the grid where the top's straps cross its stripes. The
# points follow the grid, so the committed list must match the layout's.
.PHONY: supply-sources supply-sources-check drc-full

SUPPLY_SOURCES := signoff/$(TOP).supply.toml

supply-sources: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/supply_sources.py $(FLOW_DIR)/final.def --output $(SUPPLY_SOURCES)

supply-sources-check: $(FLOW_DIR)/final.def
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/supply_sources.py $(FLOW_DIR)/final.def --output $(BUILD)/supply_sources.toml
	diff -u $(SUPPLY_SOURCES) $(BUILD)/supply_sources.toml

# The kit's extra rules, which a release of this size leaves out, run on
# the final layout from a copy of the configuration that keeps them.
drc-full: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	@mkdir -p $(BUILD)/drc_full
	grep -v '^extra_rules' $(SIGNOFF_CONFIG) > $(BUILD)/drc_full/$(TOP).toml
	signoff run $(BUILD)/drc_full/$(TOP).toml --only drc --out $(BUILD)/drc_full/run

# --------------------------------------------------------------------------
# Help
# --------------------------------------------------------------------------

help:
	@echo "make synth    synthesis at the slow corner into $(SYNTH_DIR)"
	@echo "make equiv    proves EQUIV_NETLIST (default $(SYNTH_NETLIST)) equal to the RTL, in $(EQUIV_DIR)"
	@echo "make flow-place    layout through placement into $(FLOW_DIR)"
	@echo "make flow-check    floorplan and scan targets on the placed design"
	@echo "make flow-picture  doc/layout_placed.png"
	@echo "make flow-final    layout to the GDS: clock tree, route, ECO, finish"
	@echo "make flow-picture-units       doc/layout_units.png, cells by unit and the worst path"
	@echo "make flow-picture-congestion  doc/layout_congestion.png, global-route congestion"
	@echo "make stage-counts  violations by class at each stage, into runs/stage_counts.rst (RUN=Rnn)"
	@echo "make views         hand-off views into build/views"
	@echo "make views-commit  copies the LEF and both Liberty views into views/"
	@echo "make handoff-check a minimal top reads the views; handoff-check-bad must fail"
	@echo "make clock-report  skew and insertion delay per clock and corner"
	@echo "make broadcast-table  doc/broadcast_table.rst"
	@echo "make ci            the checks of continuous integration"
	@echo "make signoff       the whole sign-off and the project's own checks, for 1.0, the 1.1 ECO, 1.2 and 1.3"
	@echo "make eco-final     1.1 sources (eco/README.rst), netlist and ECO stages into $(ECO_DIR)"
	@echo "make eco-views-commit  copies the 1.1 LEF and both Liberty views into $(ECO_VIEWS_KEPT)"
	@echo "make signoff-eco   the ECO's sign-off and own checks alone"
	@echo "make supply-shapes-check  supply wires and vias of the ECO against 1.0; supply-shapes-check-bad must fail"
	@echo "make drc-full      the sign-off's DRC with the kit's extra rules"
	@echo "make flow-final-1.2  release 1.2 from its RTL to the GDS in build/release_1_2"
	@echo "make signoff-1.2     the 1.2 sign-off and its own checks alone"
	@echo "make gating-bench    the 1.2 gating testbench; gating-bench-bad must see each enable mutant fail it"
	@echo "make power-table     power by group and unit of a sign-off run (POWER_COMPARE for a second run)"
	@echo "make arcs-1.2        doc/handoff_arcs_1_2.rst, the 1.2 model arcs that differ from 1.1's"
	@echo "make broadcast-table-1.2  doc/broadcast_table_1_2.rst"
	@echo "make supply-sources  feed points of the top's straps for the sign-off"
	@echo "make flow-final-1.3  release 1.3 from its RTL to the GDS in build/release_1_3"
	@echo "make signoff-1.3     the 1.3 sign-off and its own checks alone"
	@echo "make mbist-bench     the 1.3 self-test testbench; mbist-bench-bad must see each mutant fail it"
	@echo "make mbist-power-up-bench  1.3 power-up from drawn register states; mbist-power-up-bench-bad must fail"
	@echo "make help     this list"
	@echo
	@echo "A stage reruns when the sums of its inputs and settings change (STAGE/inputs.sum)."
	@echo "Tools, versions and thread counts are in tools/tools.mk, described in tools/README.rst."
