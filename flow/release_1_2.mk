# ==========================================================================
# release_1_2.mk
# Release 1.2 from its RTL through the whole flow
# ==========================================================================

RELEASE_1_2_DIR         := $(BUILD)/release_1_2
RELEASE_1_2_SYNTH_DIR   := $(RELEASE_1_2_DIR)/synth
RELEASE_1_2_FLOW_DIR    := $(RELEASE_1_2_DIR)/flow
RELEASE_1_2_VIEWS_DIR   := $(RELEASE_1_2_DIR)/views
RELEASE_1_2_REPORTS_DIR := $(RELEASE_1_2_DIR)/reports
RELEASE_1_2_SCAN_DIR    := $(RELEASE_1_2_DIR)/scan
RELEASE_1_2_DESIGN      := designs/$(TOP)_1_2.json
RELEASE_1_2_CONFIG      := signoff/release_1_2/$(TOP).toml
RELEASE_1_2_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-1.2
RELEASE_1_2_NETLIST     := $(RELEASE_1_2_SYNTH_DIR)/$(TOP).v

RELEASE_1_2_FINAL := $(addprefix $(RELEASE_1_2_FLOW_DIR)/,final.odb final.def final.v)
RELEASE_1_2_GDS   := $(RELEASE_1_2_FLOW_DIR)/final.gds

# The stages of release 1.2 whose scripts live in flow/release_1_2/
RELEASE_1_2_OWN_STAGES := $(addprefix $(RELEASE_1_2_FLOW_DIR)/,floorplan.odb spares.odb clock_tree.odb eco.odb)

# The nested make runs the 1.0 recipes with the folders of 1.2. It gets
# RELEASE_1_2_NESTED and ECO_NESTED, which keep the rules of this file and
# of the ECO out of it. The stages of flow/release_1_2/ are given as made
# (-o), so that it never builds them with the 1.0 scripts.
RELEASE_1_2_MAKE = $(MAKE) --no-print-directory RELEASE_1_2_NESTED=1 ECO_NESTED=1 \
                   DESIGN=$(RELEASE_1_2_DESIGN) SYNTH_DIR=$(RELEASE_1_2_SYNTH_DIR) \
                   FLOW_DIR=$(RELEASE_1_2_FLOW_DIR) FLOW_NETLIST=$(RELEASE_1_2_NETLIST) \
                   VIEWS_DIR=$(RELEASE_1_2_VIEWS_DIR) REPORTS_DIR=$(RELEASE_1_2_REPORTS_DIR) \
                   SCAN_DIR=$(RELEASE_1_2_SCAN_DIR) SCAN_BENCH_DIR=tb \
                   HANDOFF_DIR=$(RELEASE_1_2_DIR)/handoff SHIFT_CHECK_DIR=$(RELEASE_1_2_DIR)/handoff_shift \
                   $(addprefix -o ,$(RELEASE_1_2_OWN_STAGES))

# The same with the final layout and its GDS given as made, for the steps
# that read them
RELEASE_1_2_VIEWS_MAKE = $(RELEASE_1_2_MAKE) $(addprefix -o ,$(RELEASE_1_2_FINAL) $(RELEASE_1_2_GDS))

ifndef RELEASE_1_2_NESTED

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The 1.0 recipe, script, constraints and settings, with the RTL list of
# the 1.2 design file. The nested make decides from its input sums.
$(RELEASE_1_2_NETLIST): FORCE
	$(RELEASE_1_2_MAKE) $@

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# Floorplan, scan, grid and placement are the 1.0 stages, the floorplan
# through a script that accepts the 1.2 netlist on the 1.0 outline. Spare
# cells come in before the clock tree, which then clocks them like any
# register. Routing is the 1.0 stage, and the repair on the routed wires
# places the decaps before its detailed route.
RELEASE_1_2_FLOORPLAN_INPUTS = flow/release_1_2/floorplan.tcl flow/floorplan.tcl $(FLOW_SETTINGS) \
                               $(RELEASE_1_2_NETLIST) $(FLOW_SDC)
RELEASE_1_2_SPARES_INPUTS    = flow/release_1_2/spares.tcl flow/spare_procs.tcl $(FLOW_SETTINGS) \
                               $(RELEASE_1_2_FLOW_DIR)/placed.odb $(FLOW_SDC)
RELEASE_1_2_CLOCK_INPUTS     = flow/release_1_2/clock_tree.tcl flow/release_1_2/common.tcl flow/spare_procs.tcl \
                               $(FLOW_SETTINGS) $(RELEASE_1_2_FLOW_DIR)/spares.odb $(FLOW_SDC)
RELEASE_1_2_ECO_INPUTS       = flow/release_1_2/eco.tcl flow/eco_common.tcl \
                               $(FLOW_SETTINGS) $(RELEASE_1_2_FLOW_DIR)/routed.odb $(FLOW_SDC) constraints/shift.sdc

$(eval $(call content_stamp,$(RELEASE_1_2_FLOW_DIR)/floorplan.sum,RELEASE_1_2_FLOORPLAN_INPUTS,LAYOUT_SETTINGS,$(RELEASE_1_2_NETLIST)))
$(eval $(call content_stamp,$(RELEASE_1_2_FLOW_DIR)/spares.sum,RELEASE_1_2_SPARES_INPUTS,LAYOUT_SETTINGS,$(RELEASE_1_2_FLOW_DIR)/placed.odb))
$(eval $(call content_stamp,$(RELEASE_1_2_FLOW_DIR)/clock_tree.sum,RELEASE_1_2_CLOCK_INPUTS,LAYOUT_SETTINGS,$(RELEASE_1_2_FLOW_DIR)/spares.odb))
$(eval $(call content_stamp,$(RELEASE_1_2_FLOW_DIR)/eco.sum,RELEASE_1_2_ECO_INPUTS,LAYOUT_SETTINGS,$(RELEASE_1_2_FLOW_DIR)/routed.odb))

$(RELEASE_1_2_OWN_STAGES): private FLOW_DIR := $(RELEASE_1_2_FLOW_DIR)
$(RELEASE_1_2_OWN_STAGES): private FLOW_NETLIST := $(RELEASE_1_2_NETLIST)

$(RELEASE_1_2_FLOW_DIR)/floorplan.odb: $(RELEASE_1_2_FLOW_DIR)/floorplan.sum
	$(call run_stage,flow/release_1_2/floorplan.tcl,floorplan)

$(RELEASE_1_2_FLOW_DIR)/placed.odb $(RELEASE_1_2_FLOW_DIR)/placed.def $(RELEASE_1_2_FLOW_DIR)/placed.v &: $(RELEASE_1_2_FLOW_DIR)/floorplan.odb FORCE
	$(RELEASE_1_2_MAKE) $(RELEASE_1_2_FLOW_DIR)/placed.odb

$(RELEASE_1_2_FLOW_DIR)/spares.odb: $(RELEASE_1_2_FLOW_DIR)/spares.sum
	$(call run_stage,flow/release_1_2/spares.tcl,spares)

$(RELEASE_1_2_FLOW_DIR)/clock_tree.odb: $(RELEASE_1_2_FLOW_DIR)/clock_tree.sum
	$(call run_stage,flow/release_1_2/clock_tree.tcl,clock_tree)

$(RELEASE_1_2_FLOW_DIR)/routed.odb $(RELEASE_1_2_FLOW_DIR)/global_route.odb &: $(RELEASE_1_2_FLOW_DIR)/clock_tree.odb FORCE
	$(RELEASE_1_2_MAKE) $(RELEASE_1_2_FLOW_DIR)/routed.odb

$(RELEASE_1_2_FLOW_DIR)/eco.odb: $(RELEASE_1_2_FLOW_DIR)/eco.sum
	$(call run_stage,flow/release_1_2/eco.tcl,eco)

# The 1.0 finish script and stream, each rerun by its own input sums
$(RELEASE_1_2_FINAL) &: $(RELEASE_1_2_FLOW_DIR)/eco.odb FORCE
	$(RELEASE_1_2_MAKE) $(RELEASE_1_2_FLOW_DIR)/final.def

$(RELEASE_1_2_GDS): $(RELEASE_1_2_FINAL) FORCE
	$(RELEASE_1_2_MAKE) $(addprefix -o ,$(RELEASE_1_2_FINAL)) $@

# --------------------------------------------------------------------------
# Views and reports
# --------------------------------------------------------------------------

.PHONY: views-1.2 views-commit-1.2 clock-report-1.2 clock-gates-1.2 flow-picture-1.2

RELEASE_1_2_VIEWS_KEPT := views/1.2
RELEASE_1_2_KEPT_VIEWS := $(addprefix $(RELEASE_1_2_VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)

views-1.2: $(RELEASE_1_2_FINAL) $(RELEASE_1_2_GDS)
	$(RELEASE_1_2_VIEWS_MAKE) views

clock-report-1.2: $(RELEASE_1_2_FINAL) $(RELEASE_1_2_GDS)
	$(RELEASE_1_2_VIEWS_MAKE) clock-report

views-commit-1.2: views-1.2
	for view in $(RELEASE_1_2_KEPT_VIEWS); do \
	  head -n 1 $$view | grep -q 'Generated by flow/views.tcl' || { echo "views: $$view has no header"; exit 1; }; \
	done
	mkdir -p $(RELEASE_1_2_VIEWS_KEPT)
	cp $(RELEASE_1_2_KEPT_VIEWS) $(RELEASE_1_2_VIEWS_KEPT)/

# The picture at the head of the README
flow-picture-1.2: $(RELEASE_1_2_GDS)
	rm -f doc/layout_1_2.png
	QT_QPA_PLATFORM=offscreen $(STREAM_PYTHON) flow/picture_gds.py $(RELEASE_1_2_GDS) doc/layout_1_2.png
	test -s doc/layout_1_2.png

# Buffers ahead of and behind every clock gate of the final layout
RELEASE_1_2_GATES_INPUTS = flow/release_1_2/clock_gates.tcl flow/release_1_2/common.tcl flow/spare_procs.tcl \
                           $(FLOW_SETTINGS) $(RELEASE_1_2_FLOW_DIR)/final.odb

$(eval $(call content_stamp,$(RELEASE_1_2_REPORTS_DIR)/clock_gates.sum,RELEASE_1_2_GATES_INPUTS,LAYOUT_SETTINGS,$(RELEASE_1_2_FLOW_DIR)/final.odb))

$(RELEASE_1_2_REPORTS_DIR)/clock_gates.txt: $(RELEASE_1_2_REPORTS_DIR)/clock_gates.sum
	rm -f $@
	FLOW_DIR=$(RELEASE_1_2_FLOW_DIR) FLOW_NETLIST=$(RELEASE_1_2_NETLIST) GATES_STAGE=final GATES_REPORT=$@ \
	  $(LAYOUT) flow/release_1_2/clock_gates.tcl > $(RELEASE_1_2_REPORTS_DIR)/clock_gates.log 2>&1 \
	  || { tail -n 30 $(RELEASE_1_2_REPORTS_DIR)/clock_gates.log; exit 1; }
	cat $@

clock-gates-1.2: $(RELEASE_1_2_REPORTS_DIR)/clock_gates.txt

# The kit's density deck on the 1.2 GDS. The hand-off notes carry the
# table of the release in use, which is now 1.2.
.PHONY: density-1.2 density-table-1.2

density-1.2: $(RELEASE_1_2_GDS)
	$(RELEASE_1_2_VIEWS_MAKE) density

density-table-1.2: $(RELEASE_1_2_GDS)
	$(RELEASE_1_2_VIEWS_MAKE) density-table

# The kit's extra DRC rules on the 1.2 layout, as drc-full runs them on 1.0
.PHONY: drc-full-1.2

drc-full-1.2: $(RELEASE_1_2_FINAL) $(RELEASE_1_2_GDS)
	@mkdir -p $(RELEASE_1_2_DIR)/drc_full
	grep -v '^extra_rules' $(RELEASE_1_2_CONFIG) > $(RELEASE_1_2_DIR)/drc_full/$(TOP).toml
	signoff run $(RELEASE_1_2_DIR)/drc_full/$(TOP).toml --only drc --out $(RELEASE_1_2_DIR)/drc_full/run

# --------------------------------------------------------------------------
# Equivalence, scan and floorplan
# --------------------------------------------------------------------------

.PHONY: equiv-synth-1.2 equiv-layout-1.2 scan-flush-1.2 four-state-1.2 flow-check-1.2

equiv-synth-1.2: $(RELEASE_1_2_NETLIST)
	$(RELEASE_1_2_MAKE) equiv EQUIV_DIR=$(RELEASE_1_2_DIR)/equiv_synth

# The spare flops have no partner in the RTL, and the proof of the final
# netlist against the RTL ends without an answer on them. The final netlist
# is proved against the synthesized one instead, with the registers matched
# freely, as the 1.1 layout is; with equiv-synth-1.2 that ties it to the RTL.
RELEASE_1_2_EQUIV_LAYOUT := $(RELEASE_1_2_DIR)/equiv_layout
RELEASE_1_2_EQUIV_INPUTS  = $(RELEASE_1_2_NETLIST) $(RELEASE_1_2_FLOW_DIR)/final.v $(SLOW_CELLS) $(SLOW_MACROS) \
                            tools/equivalence.mk tools/remove_port.py

$(eval $(call content_stamp,$(RELEASE_1_2_EQUIV_LAYOUT)/inputs.sum,RELEASE_1_2_EQUIV_INPUTS,EQUIVALENCE_SETTINGS,$(RELEASE_1_2_NETLIST) $(RELEASE_1_2_FLOW_DIR)/final.v))

$(RELEASE_1_2_EQUIV_LAYOUT)/equivalent: private NETLIST_EQUIV_DIR := $(RELEASE_1_2_EQUIV_LAYOUT)
$(RELEASE_1_2_EQUIV_LAYOUT)/equivalent: private NETLIST_EQUIV_REFERENCE := $(RELEASE_1_2_NETLIST)
$(RELEASE_1_2_EQUIV_LAYOUT)/equivalent: private NETLIST_EQUIV_NETLIST := $(RELEASE_1_2_FLOW_DIR)/final.v

$(RELEASE_1_2_EQUIV_LAYOUT)/equivalent: $(RELEASE_1_2_EQUIV_LAYOUT)/inputs.sum
	$(run_netlist_equivalence)

equiv-layout-1.2: $(RELEASE_1_2_EQUIV_LAYOUT)/equivalent

scan-flush-1.2: $(RELEASE_1_2_FLOW_DIR)/final.v
	$(RELEASE_1_2_VIEWS_MAKE) scan-flush SCAN_NETLIST=$<

four-state-1.2:
	$(RELEASE_1_2_MAKE) four-state

# The outline was sized for the 1.0 netlist and 1.2 keeps it, so the
# starting utilization is that of the 1.0 netlist, with the 1.2 netlist's
# figure on the same rows beside it.
flow-check-1.2: $(RELEASE_1_2_FLOW_DIR)/final.def $(RELEASE_1_2_NETLIST) $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $< --netlist $(SYNTH_NETLIST) --later-netlist $(RELEASE_1_2_NETLIST)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

.PHONY: synth-1.2 flow-place-1.2 flow-spares-1.2 flow-clock-1.2 flow-route-1.2 flow-eco-1.2 flow-final-1.2
.PHONY: signoff-run-1.2 signoff-1.2

synth-1.2:       $(RELEASE_1_2_NETLIST)
flow-place-1.2:  $(RELEASE_1_2_FLOW_DIR)/placed.odb
flow-spares-1.2: $(RELEASE_1_2_FLOW_DIR)/spares.odb
flow-clock-1.2:  $(RELEASE_1_2_FLOW_DIR)/clock_tree.odb
flow-route-1.2:  $(RELEASE_1_2_FLOW_DIR)/routed.odb
flow-eco-1.2:    $(RELEASE_1_2_FLOW_DIR)/eco.odb
flow-final-1.2:  $(RELEASE_1_2_FINAL) $(RELEASE_1_2_GDS)

signoff-run-1.2: $(RELEASE_1_2_FINAL) $(RELEASE_1_2_GDS) $(RELEASE_1_2_NETLIST)
	signoff run $(RELEASE_1_2_CONFIG) --out $(RELEASE_1_2_SIGNOFF_DIR)

signoff-1.2:
	scripts/ci_steps.sh $(RELEASE_1_2_SIGNOFF_STEPS)

endif

# Steps of the 1.2 sign-off, which make signoff runs after those of 1.0
# and 1.1
RELEASE_1_2_SIGNOFF_STEPS := gating-bench views-1.2 signoff-run-1.2 equiv-synth-1.2 equiv-layout-1.2 scan-flush-1.2 \
                             four-state-1.2 flow-check-1.2 clock-report-1.2 clock-gates-1.2 power-compare-1.2
