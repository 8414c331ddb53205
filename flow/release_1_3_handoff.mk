# ==========================================================================
# release_1_3_handoff.mk
# Release 1.3 as a drop-in for 1.2 at the top
# ==========================================================================

# The top was built around the 1.2 views, so 1.3 is held to them. The 1.3
# views and reports come from RELEASE_1_3_VIEWS_MAKE, and no target here
# starts a layout stage.
#
# Each check compares a candidate release with a reference release, 1.3
# with 1.2 unless HANDOFF_1_3_REFERENCE and HANDOFF_1_3_CANDIDATE name
# another pair of 1.1, 1.2 and 1.3. Other pairs write into their own folder
# and never into doc/.

HANDOFF_1_3_REFERENCE ?= 1.2
HANDOFF_1_3_CANDIDATE ?= 1.3

PAIR_1_3        = $(HANDOFF_1_3_REFERENCE)-$(HANDOFF_1_3_CANDIDATE)
LABELS_1_3      = $(HANDOFF_1_3_REFERENCE),$(HANDOFF_1_3_CANDIDATE)
HANDOFF_1_3_DIR ?= $(if $(filter 1.2-1.3,$(PAIR_1_3)),$(BUILD)/handoff_1_3,$(BUILD)/handoff_1_3_dev/$(PAIR_1_3))
ARCS_TABLE_1_3  ?= $(if $(filter 1.2-1.3,$(PAIR_1_3)),doc/handoff_arcs_1_3.rst,$(HANDOFF_1_3_DIR)/handoff_arcs.rst)
ARCS_TARGET_1_3 ?= arcs-1.3

# --------------------------------------------------------------------------
# Releases
# --------------------------------------------------------------------------

# Layout, built views, reports, committed views, and the make that brings
# the views and reports of each release up to date
DROP_IN_FLOW_1.1    = $(ECO_FLOW_DIR)
DROP_IN_VIEWS_1.1   = $(ECO_VIEWS_DIR)
DROP_IN_REPORTS_1.1 = $(ECO_DIR)/reports
DROP_IN_KEPT_1.1    = $(ECO_VIEWS_KEPT)
DROP_IN_MAKE_1.1    = $(ECO_VIEWS_MAKE)

DROP_IN_FLOW_1.2    = $(RELEASE_1_2_FLOW_DIR)
DROP_IN_VIEWS_1.2   = $(RELEASE_1_2_VIEWS_DIR)
DROP_IN_REPORTS_1.2 = $(RELEASE_1_2_REPORTS_DIR)
DROP_IN_KEPT_1.2    = $(RELEASE_1_2_VIEWS_KEPT)
DROP_IN_MAKE_1.2    = $(RELEASE_1_2_VIEWS_MAKE)

DROP_IN_FLOW_1.3    = $(RELEASE_1_3_FLOW_DIR)
DROP_IN_VIEWS_1.3   = $(RELEASE_1_3_VIEWS_DIR)
DROP_IN_REPORTS_1.3 = $(RELEASE_1_3_REPORTS_DIR)
DROP_IN_KEPT_1.3    = $(RELEASE_1_3_VIEWS_KEPT)
DROP_IN_MAKE_1.3    = $(RELEASE_1_3_VIEWS_MAKE)

# The reference is read as committed where the top reads it, and the
# candidate as built.
REFERENCE_DEF_1_3     = $(DROP_IN_FLOW_$(HANDOFF_1_3_REFERENCE))/final.def
REFERENCE_VIEWS_1_3   = $(DROP_IN_VIEWS_$(HANDOFF_1_3_REFERENCE))
REFERENCE_KEPT_1_3    = $(DROP_IN_KEPT_$(HANDOFF_1_3_REFERENCE))
REFERENCE_REPORTS_1_3 = $(DROP_IN_REPORTS_$(HANDOFF_1_3_REFERENCE))
CANDIDATE_FLOW_1_3    = $(DROP_IN_FLOW_$(HANDOFF_1_3_CANDIDATE))
CANDIDATE_DEF_1_3     = $(CANDIDATE_FLOW_1_3)/final.def
CANDIDATE_VIEWS_1_3   = $(DROP_IN_VIEWS_$(HANDOFF_1_3_CANDIDATE))
CANDIDATE_REPORTS_1_3 = $(DROP_IN_REPORTS_$(HANDOFF_1_3_CANDIDATE))
CANDIDATE_MAKE_1_3    = $(DROP_IN_MAKE_$(HANDOFF_1_3_CANDIDATE))
CANDIDATE_LEF_1_3     = $(CANDIDATE_VIEWS_1_3)/$(TOP).lef
CANDIDATE_MODELS_1_3  = $(addprefix $(CANDIDATE_VIEWS_1_3)/$(TOP),_slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)
CANDIDATE_CLOCKS_1_3  = $(CANDIDATE_REPORTS_1_3)/clock_slow.txt $(CANDIDATE_REPORTS_1_3)/clock_fast.txt
CANDIDATE_SDCS_1_3    = $(addprefix $(CANDIDATE_VIEWS_1_3)/$(TOP),_slow.sdc _fast.sdc _shift_slow.sdc _shift_fast.sdc)

FAULT_1_3 = $(PYTHON) scripts/drop_in_faults.py

# target
define need_layouts_1_3
	$(if $(filter 1.1 1.2 1.3,$(HANDOFF_1_3_REFERENCE)),,$(error $(1): reference '$(HANDOFF_1_3_REFERENCE)' is not 1.1, 1.2 or 1.3))
	$(if $(strip $(CANDIDATE_MAKE_1_3)),,$(error $(1): release '$(HANDOFF_1_3_CANDIDATE)' has no make for its views))
	$(call need_file,$(1),$(REFERENCE_DEF_1_3),the $(HANDOFF_1_3_REFERENCE) layout is made first)
	$(call need_file,$(1),$(CANDIDATE_FLOW_1_3)/final.odb,the $(HANDOFF_1_3_CANDIDATE) layout is made first)
	$(call need_file,$(1),$(CANDIDATE_DEF_1_3),the $(HANDOFF_1_3_CANDIDATE) layout is made first)
endef

ifeq ($(ECO_NESTED)$(RELEASE_1_2_NESTED)$(RELEASE_1_3_NESTED),)

.PHONY: outline-check-1.3 outline-check-1.3-bad pins-check-1.3 pins-check-1.3-bad macros-check-1.3 macros-check-1.3-bad
.PHONY: supply-shapes-check-1.3 supply-shapes-check-1.3-bad supply-sources-check-1.3 supply-sources-check-1.3-bad
.PHONY: clock-arrival-check-1.3 clock-arrival-check-1.3-bad arcs-1.3 arcs-1.3-check arcs-1.3-check-bad
.PHONY: handoff-check-1.3 handoff-check-1.3-bad handoff-shift-1.3 handoff-shift-1.3-bad
.PHONY: view-corners-1.3 view-corners-1.3-bad scan-chains-1.3 scan-chains-1.3-bad

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Die, rows and notch of the final DEF. The rows give the core's L.
OUTLINE_DIR_1_3 = $(HANDOFF_1_3_DIR)/outline
FLOORPLAN_1_3   = $(PYTHON) scripts/compare_floorplan.py --labels $(LABELS_1_3)

outline-check-1.3:
	$(call need_layouts_1_3,$@)
	$(FLOORPLAN_1_3) outline $(REFERENCE_DEF_1_3) $(CANDIDATE_DEF_1_3)

# One copy of the DEF has a die one site wider, another a row one site
# shorter.
outline-check-1.3-bad:
	$(call need_layouts_1_3,$@)
	@mkdir -p $(OUTLINE_DIR_1_3)/bad
	$(FAULT_1_3) def-grow-die $(CANDIDATE_DEF_1_3) $(OUTLINE_DIR_1_3)/bad/wider_die.def --by 480
	$(call must_fail_1_2,$@,a wider die,$(FLOORPLAN_1_3) outline $(REFERENCE_DEF_1_3) $(OUTLINE_DIR_1_3)/bad/wider_die.def)
	$(FAULT_1_3) def-shorten-row $(CANDIDATE_DEF_1_3) $(OUTLINE_DIR_1_3)/bad/short_row.def
	$(call must_fail_1_2,$@,a shorter row,$(FLOORPLAN_1_3) outline $(REFERENCE_DEF_1_3) $(OUTLINE_DIR_1_3)/bad/short_row.def)

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Size, pin order and every pin's direction, use and shapes, in the
# abstract as in eco-pins-check and in the DEF with the supply pins.
PINS_DIR_1_3 = $(HANDOFF_1_3_DIR)/pins
DEF_PINS_1_3 = $(PYTHON) scripts/pin_table.py

pins-check-1.3:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_LEF_1_3)
	@mkdir -p $(PINS_DIR_1_3)
	$(call lef_pins,$(REFERENCE_KEPT_1_3)/$(TOP).lef,$(PINS_DIR_1_3)/lef_reference.txt)
	$(call lef_pins,$(CANDIDATE_LEF_1_3),$(PINS_DIR_1_3)/lef_candidate.txt)
	grep -q '^  PIN ' $(PINS_DIR_1_3)/lef_reference.txt
	diff $(PINS_DIR_1_3)/lef_reference.txt $(PINS_DIR_1_3)/lef_candidate.txt
	$(DEF_PINS_1_3) $(REFERENCE_DEF_1_3) --list $(PINS_DIR_1_3)/def_reference.txt
	$(DEF_PINS_1_3) $(CANDIDATE_DEF_1_3) --list $(PINS_DIR_1_3)/def_candidate.txt
	diff $(PINS_DIR_1_3)/def_reference.txt $(PINS_DIR_1_3)/def_candidate.txt
	@echo "pins-check-1.3: $$(grep -c '^  PIN ' $(PINS_DIR_1_3)/lef_candidate.txt) abstract pins and" \
	  "$$(grep -c '^PIN ' $(PINS_DIR_1_3)/def_candidate.txt) DEF pins in the order and shapes of $(HANDOFF_1_3_REFERENCE)"

# In the abstract and in the DEF, one copy has MOVED_PIN moved by two
# pitches along its edge, another its first two pins swapped.
pins-check-1.3-bad:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_LEF_1_3)
	@mkdir -p $(PINS_DIR_1_3)/bad
	$(call lef_pins,$(REFERENCE_KEPT_1_3)/$(TOP).lef,$(PINS_DIR_1_3)/bad/lef_reference.txt)
	$(DEF_PINS_1_3) $(REFERENCE_DEF_1_3) --list $(PINS_DIR_1_3)/bad/def_reference.txt

	$(FAULT_1_3) lef-move-pin $(CANDIDATE_LEF_1_3) $(PINS_DIR_1_3)/bad/moved_pin.lef --pin '$(MOVED_PIN)' --by 4.2
	$(call lef_pins,$(PINS_DIR_1_3)/bad/moved_pin.lef,$(PINS_DIR_1_3)/bad/lef_moved_pin.txt)
	$(call must_fail_1_2,$@,$(MOVED_PIN) moved in the abstract,diff -q $(PINS_DIR_1_3)/bad/lef_reference.txt \
	  $(PINS_DIR_1_3)/bad/lef_moved_pin.txt)

	$(FAULT_1_3) lef-swap-pins $(CANDIDATE_LEF_1_3) $(PINS_DIR_1_3)/bad/swapped_pins.lef
	$(call lef_pins,$(PINS_DIR_1_3)/bad/swapped_pins.lef,$(PINS_DIR_1_3)/bad/lef_swapped_pins.txt)
	$(call must_fail_1_2,$@,two pins swapped in the abstract,diff -q $(PINS_DIR_1_3)/bad/lef_reference.txt \
	  $(PINS_DIR_1_3)/bad/lef_swapped_pins.txt)

	$(FAULT_1_3) def-move-pin $(CANDIDATE_DEF_1_3) $(PINS_DIR_1_3)/bad/moved_pin.def --pin '$(MOVED_PIN)' --by 4200
	$(DEF_PINS_1_3) $(PINS_DIR_1_3)/bad/moved_pin.def --list $(PINS_DIR_1_3)/bad/def_moved_pin.txt
	$(call must_fail_1_2,$@,$(MOVED_PIN) moved in the DEF,diff -q $(PINS_DIR_1_3)/bad/def_reference.txt \
	  $(PINS_DIR_1_3)/bad/def_moved_pin.txt)

	$(FAULT_1_3) def-swap-pins $(CANDIDATE_DEF_1_3) $(PINS_DIR_1_3)/bad/swapped_pins.def
	$(DEF_PINS_1_3) $(PINS_DIR_1_3)/bad/swapped_pins.def --list $(PINS_DIR_1_3)/bad/def_swapped_pins.txt
	$(call must_fail_1_2,$@,two pins swapped in the DEF,diff -q $(PINS_DIR_1_3)/bad/def_reference.txt \
	  $(PINS_DIR_1_3)/bad/def_swapped_pins.txt)

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

MACROS_DIR_1_3 = $(HANDOFF_1_3_DIR)/macros
SRAM_MACRO     = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_COUNT     = 4
MOVED_SRAM     = u_delay_main.u_bank_low.u_macro
MACROS_1_3     = $(FLOORPLAN_1_3) macros --pattern $(SRAM_MACRO) --count $(SRAM_COUNT)

macros-check-1.3:
	$(call need_layouts_1_3,$@)
	$(MACROS_1_3) $(REFERENCE_DEF_1_3) $(CANDIDATE_DEF_1_3)

# One copy of the DEF has an SRAM moved by 1 um, another the same SRAM
# mirrored.
macros-check-1.3-bad:
	$(call need_layouts_1_3,$@)
	@mkdir -p $(MACROS_DIR_1_3)/bad
	$(FAULT_1_3) def-move-macro $(CANDIDATE_DEF_1_3) $(MACROS_DIR_1_3)/bad/moved_sram.def --instance $(MOVED_SRAM) --by 1000
	$(call must_fail_1_2,$@,a moved SRAM,$(MACROS_1_3) $(REFERENCE_DEF_1_3) $(MACROS_DIR_1_3)/bad/moved_sram.def)
	$(FAULT_1_3) def-turn-macro $(CANDIDATE_DEF_1_3) $(MACROS_DIR_1_3)/bad/mirrored_sram.def --instance $(MOVED_SRAM) --orient FN
	$(call must_fail_1_2,$@,a mirrored SRAM,$(MACROS_1_3) $(REFERENCE_DEF_1_3) $(MACROS_DIR_1_3)/bad/mirrored_sram.def)

# --------------------------------------------------------------------------
# Supply shapes and feed points
# --------------------------------------------------------------------------

# Every supply wire and via of the grid, as supply-shapes-check holds the
# 1.1 layout to 1.0's
SUPPLY_DIR_1_3    = $(HANDOFF_1_3_DIR)/supply
SUPPLY_SHAPES_1_3 = $(PYTHON) scripts/compare_supply_shapes.py --layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --

supply-shapes-check-1.3:
	$(call need_layouts_1_3,$@)
	$(SUPPLY_SHAPES_1_3) $(REFERENCE_DEF_1_3) $(CANDIDATE_DEF_1_3)

# The first straight Metal5 strap of one copy and the first TopMetal1
# strap of another move by 1 um across their length.
supply-shapes-check-1.3-bad:
	$(call need_layouts_1_3,$@)
	@mkdir -p $(SUPPLY_DIR_1_3)/bad
	$(FAULT_1_3) def-move-stripe $(CANDIDATE_DEF_1_3) $(SUPPLY_DIR_1_3)/bad/moved_strap.def --layer Metal5 --by 1000
	$(call must_fail_1_2,$@,a moved Metal5 strap,$(SUPPLY_SHAPES_1_3) $(REFERENCE_DEF_1_3) $(SUPPLY_DIR_1_3)/bad/moved_strap.def)
	$(FAULT_1_3) def-move-stripe $(CANDIDATE_DEF_1_3) $(SUPPLY_DIR_1_3)/bad/moved_stripe.def --layer TopMetal1 --by 1000
	$(call must_fail_1_2,$@,a moved TopMetal1 strap,$(SUPPLY_SHAPES_1_3) $(REFERENCE_DEF_1_3) $(SUPPLY_DIR_1_3)/bad/moved_stripe.def)

# The feed points found on the DEF must be the committed ones, which 1.0,
# 1.1 and 1.2 share, since the top's straps stay where they are.
supply-sources-check-1.3:
	$(call need_layouts_1_3,$@)
	@mkdir -p $(SUPPLY_DIR_1_3)
	$(PYTHON) scripts/supply_sources.py $(CANDIDATE_DEF_1_3) --output $(SUPPLY_DIR_1_3)/supply_sources.toml
	diff -u $(SUPPLY_SOURCES) $(SUPPLY_DIR_1_3)/supply_sources.toml

# The feed points of a DEF whose first TopMetal1 strap moved by 1 um, and
# those of the DEF against a committed list with one point moved by 1 um
supply-sources-check-1.3-bad:
	$(call need_layouts_1_3,$@)
	@mkdir -p $(SUPPLY_DIR_1_3)/bad
	$(FAULT_1_3) def-move-stripe $(CANDIDATE_DEF_1_3) $(SUPPLY_DIR_1_3)/bad/moved_stripe.def --layer TopMetal1 --by 1000
	$(PYTHON) scripts/supply_sources.py $(SUPPLY_DIR_1_3)/bad/moved_stripe.def --output $(SUPPLY_DIR_1_3)/bad/moved_stripe.toml
	$(call must_fail_1_2,$@,a moved TopMetal1 strap,diff -u $(SUPPLY_SOURCES) $(SUPPLY_DIR_1_3)/bad/moved_stripe.toml)
	$(FAULT_1_3) toml-move-point $(SUPPLY_SOURCES) $(SUPPLY_DIR_1_3)/bad/moved_point.toml --by 1.0
	$(PYTHON) scripts/supply_sources.py $(CANDIDATE_DEF_1_3) --output $(SUPPLY_DIR_1_3)/bad/supply_sources.toml
	$(call must_fail_1_2,$@,a moved feed point,diff -u $(SUPPLY_DIR_1_3)/bad/moved_point.toml $(SUPPLY_DIR_1_3)/bad/supply_sources.toml)

# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------

# The top's SDCs resolve the port budgets from the registers' mean clock
# arrival, so each clock and corner must stay within 50 ps of the reference.
CLOCK_DIR_1_3     = $(HANDOFF_1_3_DIR)/clock
CLOCK_ARRIVAL_1_3 = $(PYTHON) scripts/compare_clock_arrival.py --labels $(LABELS_1_3) --limit 0.050 $(REFERENCE_REPORTS_1_3)

clock-arrival-check-1.3:
	$(call need_layouts_1_3,$@)
	$(call need_file,$@,$(REFERENCE_REPORTS_1_3)/clock_slow.txt,the clock report of $(HANDOFF_1_3_REFERENCE) is made first)
	$(call need_file,$@,$(REFERENCE_REPORTS_1_3)/clock_fast.txt,the clock report of $(HANDOFF_1_3_REFERENCE) is made first)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_CLOCKS_1_3)
	$(CLOCK_ARRIVAL_1_3) $(CANDIDATE_REPORTS_1_3)

# Copies of the candidate's reports with core_clk 60 ps later than the
# reference at the slow corner, with axi_clk 60 ps earlier at the fast
# corner, and with the tables of the two corners swapped under their titles.
clock-arrival-check-1.3-bad:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_CLOCKS_1_3)
	@mkdir -p $(CLOCK_DIR_1_3)/late $(CLOCK_DIR_1_3)/early $(CLOCK_DIR_1_3)/swapped
	cp $(CANDIDATE_CLOCKS_1_3) $(CLOCK_DIR_1_3)/late/
	cp $(CANDIDATE_CLOCKS_1_3) $(CLOCK_DIR_1_3)/early/
	$(FAULT_1_3) clock-late $(CANDIDATE_REPORTS_1_3)/clock_slow.txt $(CLOCK_DIR_1_3)/late/clock_slow.txt \
	  --clock core_clk --by 0.060 --reference $(REFERENCE_REPORTS_1_3)/clock_slow.txt
	$(FAULT_1_3) clock-late $(CANDIDATE_REPORTS_1_3)/clock_fast.txt $(CLOCK_DIR_1_3)/early/clock_fast.txt \
	  --clock axi_clk --by -0.060 --reference $(REFERENCE_REPORTS_1_3)/clock_fast.txt
	sed 's/^Clock arrival at the fast corner$$/Clock arrival at the slow corner/' $(CANDIDATE_REPORTS_1_3)/clock_fast.txt \
	  > $(CLOCK_DIR_1_3)/swapped/clock_slow.txt
	sed 's/^Clock arrival at the slow corner$$/Clock arrival at the fast corner/' $(CANDIDATE_REPORTS_1_3)/clock_slow.txt \
	  > $(CLOCK_DIR_1_3)/swapped/clock_fast.txt
	$(call must_fail_1_2,$@,core_clk 60 ps late,$(CLOCK_ARRIVAL_1_3) $(CLOCK_DIR_1_3)/late)
	$(call must_fail_1_2,$@,axi_clk 60 ps early,$(CLOCK_ARRIVAL_1_3) $(CLOCK_DIR_1_3)/early)
	$(call must_fail_1_2,$@,the corners swapped,$(CLOCK_ARRIVAL_1_3) $(CLOCK_DIR_1_3)/swapped)

# --------------------------------------------------------------------------
# Timing arcs
# --------------------------------------------------------------------------

# Arcs of the four candidate models beyond 20 ps of the committed
# reference models, kept in the hand-off documents. The check fails if the
# committed table is not a fresh one.
ARCS_DIR_1_3 = $(HANDOFF_1_3_DIR)/arcs
ARCS_1_3     = $(PYTHON) scripts/compare_model_arcs.py $(REFERENCE_KEPT_1_3) $(CANDIDATE_VIEWS_1_3) --top $(TOP) \
               --labels $(LABELS_1_3) --target $(ARCS_TARGET_1_3)

arcs-1.3:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_MODELS_1_3)
	$(ARCS_1_3) --output $(ARCS_TABLE_1_3)

arcs-1.3-check:
	$(call need_layouts_1_3,$@)
	$(call need_file,$@,$(ARCS_TABLE_1_3),make arcs-1.3 writes it)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_MODELS_1_3)
	@mkdir -p $(ARCS_DIR_1_3)
	$(ARCS_1_3) --output $(ARCS_DIR_1_3)/$(notdir $(ARCS_TABLE_1_3))
	diff -u $(ARCS_TABLE_1_3) $(ARCS_DIR_1_3)/$(notdir $(ARCS_TABLE_1_3))

# A copy of the committed table with one arc count changed must differ
# from the fresh table.
arcs-1.3-check-bad:
	$(call need_layouts_1_3,$@)
	$(call need_file,$@,$(ARCS_TABLE_1_3),make arcs-1.3 writes it)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_MODELS_1_3)
	@mkdir -p $(ARCS_DIR_1_3)/bad $(ARCS_DIR_1_3)/changed
	$(ARCS_1_3) --output $(ARCS_DIR_1_3)/bad/$(notdir $(ARCS_TABLE_1_3))
	$(FAULT_1_3) table-count $(ARCS_TABLE_1_3) $(ARCS_DIR_1_3)/changed/$(notdir $(ARCS_TABLE_1_3)) --row 'functional, slow'
	$(call must_fail_1_2,$@,a changed arc count,diff -u $(ARCS_DIR_1_3)/changed/$(notdir $(ARCS_TABLE_1_3)) \
	  $(ARCS_DIR_1_3)/bad/$(notdir $(ARCS_TABLE_1_3)))

# --------------------------------------------------------------------------
# Hand-off checks of 1.0 on the candidate's views
# --------------------------------------------------------------------------

HANDOFF_FOLDERS_1_3 = HANDOFF_DIR=$(HANDOFF_1_3_DIR)/handoff SHIFT_CHECK_DIR=$(HANDOFF_1_3_DIR)/handoff_shift

handoff-check-1.3:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(HANDOFF_FOLDERS_1_3) handoff-check

handoff-check-1.3-bad:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(HANDOFF_FOLDERS_1_3) handoff-check-bad

handoff-shift-1.3:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(HANDOFF_FOLDERS_1_3) handoff-shift

handoff-shift-1.3-bad:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(HANDOFF_FOLDERS_1_3) handoff-shift-bad

# --------------------------------------------------------------------------
# One corner to each view
# --------------------------------------------------------------------------

# The logs of the sessions that wrote the four models and the four top
# SDCs must read the Liberty files of their own corner alone, and the fast
# models must keep clearly faster clock-to-output arcs than the slow ones.
# The committed reference models must be those whose logs are read.
CORNERS_DIR_1_3 = $(HANDOFF_1_3_DIR)/corners
VIEW_CORNERS    = $(PYTHON) scripts/check_view_corners.py --top $(TOP)
CORNER_LOGS     = views_slow.log views_fast.log views_shift_slow.log views_shift_fast.log \
                  top_sdc_slow.log top_sdc_fast.log top_sdc_shift_slow.log top_sdc_shift_fast.log

view-corners-1.3:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_MODELS_1_3) $(CANDIDATE_SDCS_1_3)
	$(VIEW_CORNERS) $(REFERENCE_VIEWS_1_3) --label $(HANDOFF_1_3_REFERENCE) --kept $(REFERENCE_KEPT_1_3)
	$(VIEW_CORNERS) $(CANDIDATE_VIEWS_1_3) --label $(HANDOFF_1_3_CANDIDATE)

# Copies of the candidate's logs and models, one with the slow Liberty
# files read into the fast session as well, one with the slow model under
# the fast model's header
view-corners-1.3-bad:
	$(call need_layouts_1_3,$@)
	$(CANDIDATE_MAKE_1_3) $(CANDIDATE_MODELS_1_3) $(CANDIDATE_SDCS_1_3)
	@mkdir -p $(CORNERS_DIR_1_3)/both_loaded $(CORNERS_DIR_1_3)/slow_as_fast
	cp $(addprefix $(CANDIDATE_VIEWS_1_3)/,$(CORNER_LOGS)) $(CANDIDATE_MODELS_1_3) $(CORNERS_DIR_1_3)/both_loaded/
	cp $(addprefix $(CANDIDATE_VIEWS_1_3)/,$(CORNER_LOGS)) $(CANDIDATE_MODELS_1_3) $(CORNERS_DIR_1_3)/slow_as_fast/
	$(FAULT_1_3) log-both-corners $(CANDIDATE_VIEWS_1_3)/views_fast.log $(CORNERS_DIR_1_3)/both_loaded/views_fast.log \
	  --other $(CANDIDATE_VIEWS_1_3)/views_slow.log
	$(FAULT_1_3) model-as-corner $(CANDIDATE_VIEWS_1_3)/$(TOP)_slow.lib $(CORNERS_DIR_1_3)/slow_as_fast/$(TOP)_fast.lib \
	  --corner fast
	$(call must_fail_1_2,$@,both corners loaded for the fast model,$(VIEW_CORNERS) $(CORNERS_DIR_1_3)/both_loaded)
	$(call must_fail_1_2,$@,the slow model as the fast one,$(VIEW_CORNERS) $(CORNERS_DIR_1_3)/slow_as_fast)

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The chains are traced from the final netlist and flushed as scan-flush
# does. Their number, balance and the asynchronous inputs are the layout's
# settings, and every register of the self-test must be on a chain.
SCAN_DIR_1_3       = $(HANDOFF_1_3_DIR)/scan
SCAN_UNIT_1_3     ?= u_mbist
SCAN_NETLIST_1_3   = $(CANDIDATE_FLOW_1_3)/final.v
SCAN_SETTING       = $(shell sed -n 's/^set $(1)  *{*\([^}]*\)}*$$/\1/p' $(FLOW_SETTINGS))
SCAN_CHAINS_1_3    = $(PYTHON) scripts/scan_chains.py --async-inputs $(call SCAN_SETTING,async_inputs) \
                     --chains $(call SCAN_SETTING,scan_chains) --balance $(call SCAN_SETTING,chain_balance) \
                     --unit $(SCAN_UNIT_1_3)

scan-chains-1.3:
	$(call need_layouts_1_3,$@)
	$(call need_file,$@,$(SCAN_NETLIST_1_3),the $(HANDOFF_1_3_CANDIDATE) layout is made first)
	@mkdir -p $(SCAN_DIR_1_3)
	$(SCAN_CHAINS_1_3) $(SCAN_NETLIST_1_3) $(SCAN_DIR_1_3)/chains.f
	$(CANDIDATE_MAKE_1_3) scan-flush SCAN_NETLIST=$(SCAN_NETLIST_1_3) SCAN_DIR=$(SCAN_DIR_1_3)

# Copies of the netlist with a run of chain 0 moved to chain 1 just past
# the balance, with chain 0 ending on a flop that samples an asynchronous
# input, and with a register of the unit taken off its chain
scan-chains-1.3-bad:
	$(call need_layouts_1_3,$@)
	$(call need_file,$@,$(SCAN_NETLIST_1_3),the $(HANDOFF_1_3_CANDIDATE) layout is made first)
	@mkdir -p $(SCAN_DIR_1_3)/bad
	$(SCAN_CHAINS_1_3) $(SCAN_NETLIST_1_3) $(SCAN_DIR_1_3)/bad/chains.f --unbalanced $(SCAN_DIR_1_3)/bad/unbalanced.v \
	  --synchronizer-end $(SCAN_DIR_1_3)/bad/synchronizer_end.v --unscanned $(SCAN_DIR_1_3)/bad/unscanned.v
	$(call must_fail_1_2,$@,unbalanced chains,$(SCAN_CHAINS_1_3) $(SCAN_DIR_1_3)/bad/unbalanced.v $(SCAN_DIR_1_3)/bad/chains.f)
	$(call must_fail_1_2,$@,a chain ending on a synchronizer,$(SCAN_CHAINS_1_3) $(SCAN_DIR_1_3)/bad/synchronizer_end.v \
	  $(SCAN_DIR_1_3)/bad/chains.f)
	$(call must_fail_1_2,$@,a register of $(SCAN_UNIT_1_3) off the chains,$(SCAN_CHAINS_1_3) $(SCAN_DIR_1_3)/bad/unscanned.v \
	  $(SCAN_DIR_1_3)/bad/chains.f)

endif

# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

# Checks of the drop-in, which make signoff runs after the 1.3 layout
RELEASE_1_3_HANDOFF_STEPS := outline-check-1.3 pins-check-1.3 macros-check-1.3 supply-shapes-check-1.3 \
                             supply-sources-check-1.3 clock-arrival-check-1.3 arcs-1.3-check view-corners-1.3 \
                             handoff-check-1.3 handoff-shift-1.3 scan-chains-1.3
