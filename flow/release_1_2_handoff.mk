# ==========================================================================
# release_1_2_handoff.mk
# Release 1.2 as a drop-in for 1.1 at the top
# ==========================================================================

# The top was built around the 1.1 views, so 1.2 is held to them. The
# 1.2 views and reports come from RELEASE_1_2_VIEWS_MAKE, and no target
# here starts a layout stage.

RELEASE_1_1_VIEWS      := $(ECO_VIEWS_KEPT)
RELEASE_1_1_REPORTS    := $(ECO_DIR)/reports
RELEASE_1_2_CHECK_DIR   = $(RELEASE_1_2_DIR)/drop_in
RELEASE_1_2_LEF         = $(RELEASE_1_2_VIEWS_DIR)/$(TOP).lef
RELEASE_1_2_MODELS      = $(addprefix $(RELEASE_1_2_VIEWS_DIR)/$(TOP),_slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)
RELEASE_1_2_CLOCKS      = $(RELEASE_1_2_REPORTS_DIR)/clock_slow.txt $(RELEASE_1_2_REPORTS_DIR)/clock_fast.txt
RELEASE_1_2_BROADCASTS  = $(RELEASE_1_2_REPORTS_DIR)/broadcast_slow.txt $(RELEASE_1_2_REPORTS_DIR)/broadcast_fast.txt
ARCS_TABLE_1_2         := doc/handoff_arcs_1_2.rst
BROADCAST_TABLE_1_2    := doc/broadcast_table_1_2.rst

# target, file, how to make it
define need_file
	@test -s $(2) || { echo "$(1): $(2) is missing; $(3)"; exit 1; }
endef

# target
define need_layout_1_2
	$(call need_file,$(1),$(RELEASE_1_2_FLOW_DIR)/final.odb,the 1.2 layout is made first)
	$(call need_file,$(1),$(RELEASE_1_2_FLOW_DIR)/final.def,the 1.2 layout is made first)
endef

# target, case, command that must fail with exit 1
define must_fail_1_2
	@$(3); status=$$?; \
	if [ $$status -ne 1 ]; then echo "$(1): $(2) gave exit $$status, where the fault gives 1"; exit 1; fi; \
	echo "$(1): $(2) failed as it must"
endef

ifndef RELEASE_1_2_NESTED

.PHONY: pins-check-1.2 pins-check-1.2-bad supply-sources-check-1.2 supply-sources-check-1.2-bad
.PHONY: clock-arrival-check-1.2 clock-arrival-check-1.2-bad arcs-1.2 arcs-1.2-check arcs-1.2-check-bad
.PHONY: handoff-check-1.2 handoff-check-1.2-bad handoff-shift-1.2 handoff-shift-1.2-bad
.PHONY: broadcast-table-1.2 broadcast-table-1.2-bad

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Size, pin order and every pin's direction, use and shapes as in 1.1.
# Antenna areas are left out, as in eco-pins-check.
PINS_DIR_1_2 = $(RELEASE_1_2_CHECK_DIR)/pins

pins-check-1.2:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_LEF)
	@mkdir -p $(PINS_DIR_1_2)
	$(call lef_pins,$(RELEASE_1_1_VIEWS)/$(TOP).lef,$(PINS_DIR_1_2)/1.1.txt)
	$(call lef_pins,$(RELEASE_1_2_LEF),$(PINS_DIR_1_2)/1.2.txt)
	grep -q '^  PIN ' $(PINS_DIR_1_2)/1.1.txt
	diff $(PINS_DIR_1_2)/1.1.txt $(PINS_DIR_1_2)/1.2.txt
	@echo "pins-check-1.2: $$(grep -c '^  PIN ' $(PINS_DIR_1_2)/1.2.txt) pins in the order and shapes of 1.1"

# One copy of the 1.2 abstract has a pin moved by a track, another has
# its first two pins swapped.
pins-check-1.2-bad:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_LEF)
	@mkdir -p $(PINS_DIR_1_2)/bad
	$(call lef_pins,$(RELEASE_1_1_VIEWS)/$(TOP).lef,$(PINS_DIR_1_2)/bad/1.1.txt)

	awk -v pin='$(MOVED_PIN)' '$$0 == "  PIN " pin {inside = 1} inside && $$1 == "RECT" {$$3 += 4.2; $$5 += 4.2; inside = 0} {print}' \
	  $(RELEASE_1_2_LEF) > $(PINS_DIR_1_2)/bad/moved_pin.lef
	$(call lef_pins,$(PINS_DIR_1_2)/bad/moved_pin.lef,$(PINS_DIR_1_2)/bad/moved_pin.txt)
	$(call must_fail_1_2,$@,$(MOVED_PIN) moved,diff -q $(PINS_DIR_1_2)/bad/1.1.txt $(PINS_DIR_1_2)/bad/moved_pin.txt)

	awk 'state == 0 && /^  PIN / {state = 1} state == 1 {held = held $$0 ORS; if (/^  END /) state = 2; next} \
	  state == 2 && /^  PIN / {state = 3} {print} state == 3 && /^  END / {printf "%s", held; state = 4}' \
	  $(RELEASE_1_2_LEF) > $(PINS_DIR_1_2)/bad/swapped_pins.lef
	$(call lef_pins,$(PINS_DIR_1_2)/bad/swapped_pins.lef,$(PINS_DIR_1_2)/bad/swapped_pins.txt)
	$(call must_fail_1_2,$@,the first two pins swapped,diff -q $(PINS_DIR_1_2)/bad/1.1.txt $(PINS_DIR_1_2)/bad/swapped_pins.txt)

# --------------------------------------------------------------------------
# Supply feed points
# --------------------------------------------------------------------------

# The feed points found on the 1.2 DEF must be the committed ones of 1.0
# and 1.1, since the top's straps stay where they are.
SUPPLY_DIR_1_2 = $(RELEASE_1_2_CHECK_DIR)/supply

supply-sources-check-1.2:
	$(call need_layout_1_2,$@)
	@mkdir -p $(SUPPLY_DIR_1_2)
	$(PYTHON) scripts/supply_sources.py $(RELEASE_1_2_FLOW_DIR)/final.def --output $(SUPPLY_DIR_1_2)/supply_sources.toml
	diff -u $(SUPPLY_SOURCES) $(SUPPLY_DIR_1_2)/supply_sources.toml

# The first TopMetal1 stripe of a copy of the DEF is moved by 1 um, which
# moves its feed points. The points must still be found, and differ.
supply-sources-check-1.2-bad:
	$(call need_layout_1_2,$@)
	@mkdir -p $(SUPPLY_DIR_1_2)/bad
	awk '!moved && $$1 == "NEW" && $$2 == "TopMetal1" && $$6 == "STRIPE" && NF == 14 { \
	  $$8 += 1000; $$12 += 1000; $$0 = "      " $$0; moved = 1 } {print}' \
	  $(RELEASE_1_2_FLOW_DIR)/final.def > $(SUPPLY_DIR_1_2)/bad/moved_stripe.def
	@if cmp -s $(RELEASE_1_2_FLOW_DIR)/final.def $(SUPPLY_DIR_1_2)/bad/moved_stripe.def; then \
	  echo "$@: no stripe moved"; exit 1; fi
	$(PYTHON) scripts/supply_sources.py $(SUPPLY_DIR_1_2)/bad/moved_stripe.def --output $(SUPPLY_DIR_1_2)/bad/supply_sources.toml
	$(call must_fail_1_2,$@,a moved TopMetal1 stripe,diff -u $(SUPPLY_SOURCES) $(SUPPLY_DIR_1_2)/bad/supply_sources.toml)

# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------

# The top's SDCs resolve the port budgets from the registers' mean clock
# arrival, so each clock and corner must stay within 50 ps of 1.1.
CLOCK_DIR_1_2     = $(RELEASE_1_2_CHECK_DIR)/clock
CLOCK_ARRIVAL_1_2 = $(PYTHON) scripts/compare_clock_arrival.py $(RELEASE_1_1_REPORTS)

clock-arrival-check-1.2:
	$(call need_layout_1_2,$@)
	$(call need_file,$@,$(RELEASE_1_1_REPORTS)/clock_slow.txt,make eco-clock-report writes it)
	$(call need_file,$@,$(RELEASE_1_1_REPORTS)/clock_fast.txt,make eco-clock-report writes it)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_CLOCKS)
	$(CLOCK_ARRIVAL_1_2) $(RELEASE_1_2_REPORTS_DIR)

# Copies of the 1.2 reports with core_clk 60 ps late at the slow corner,
# without the axi_clk row at the fast corner, and with no table header.
clock-arrival-check-1.2-bad:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_CLOCKS)
	@mkdir -p $(CLOCK_DIR_1_2)/late $(CLOCK_DIR_1_2)/missing_row $(CLOCK_DIR_1_2)/no_header
	cp $(RELEASE_1_2_CLOCKS) $(CLOCK_DIR_1_2)/late/
	cp $(RELEASE_1_2_CLOCKS) $(CLOCK_DIR_1_2)/missing_row/
	cp $(RELEASE_1_2_CLOCKS) $(CLOCK_DIR_1_2)/no_header/
	awk '$$1 == "core_clk" && $$2 == "registers" {$$5 = sprintf("%.3f", $$5 + 0.060)} {print}' \
	  $(RELEASE_1_2_REPORTS_DIR)/clock_slow.txt > $(CLOCK_DIR_1_2)/late/clock_slow.txt
	awk '!($$1 == "axi_clk" && $$2 == "registers")' $(RELEASE_1_2_REPORTS_DIR)/clock_fast.txt \
	  > $(CLOCK_DIR_1_2)/missing_row/clock_fast.txt
	awk '$$1 == "clock" && $$2 == "sinks" {$$0 = "clock sinks pins"} {print}' $(RELEASE_1_2_REPORTS_DIR)/clock_slow.txt \
	  > $(CLOCK_DIR_1_2)/no_header/clock_slow.txt
	$(call must_fail_1_2,$@,core_clk 60 ps late,$(CLOCK_ARRIVAL_1_2) $(CLOCK_DIR_1_2)/late)
	$(call must_fail_1_2,$@,a missing axi_clk row,$(CLOCK_ARRIVAL_1_2) $(CLOCK_DIR_1_2)/missing_row)
	$(call must_fail_1_2,$@,a report without its table header,$(CLOCK_ARRIVAL_1_2) $(CLOCK_DIR_1_2)/no_header)

# --------------------------------------------------------------------------
# Timing arcs
# --------------------------------------------------------------------------

# Arcs of the four 1.2 models beyond 20 ps of 1.1, kept in the hand-off
# documents. The check fails if the committed table is not a fresh one.
ARCS_DIR_1_2 = $(RELEASE_1_2_CHECK_DIR)/arcs
ARCS_1_2     = $(PYTHON) scripts/compare_model_arcs.py $(RELEASE_1_1_VIEWS) $(RELEASE_1_2_VIEWS_DIR) --top $(TOP) \
               --labels 1.1,1.2 --target arcs-1.2

arcs-1.2:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_MODELS)
	$(ARCS_1_2) --output $(ARCS_TABLE_1_2)

arcs-1.2-check:
	$(call need_layout_1_2,$@)
	$(call need_file,$@,$(ARCS_TABLE_1_2),make arcs-1.2 writes it)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_MODELS)
	@mkdir -p $(ARCS_DIR_1_2)
	$(ARCS_1_2) --output $(ARCS_DIR_1_2)/$(notdir $(ARCS_TABLE_1_2))
	diff -u $(ARCS_TABLE_1_2) $(ARCS_DIR_1_2)/$(notdir $(ARCS_TABLE_1_2))

# A copy of the committed table with one arc count changed must differ
# from the fresh table.
arcs-1.2-check-bad:
	$(call need_layout_1_2,$@)
	$(call need_file,$@,$(ARCS_TABLE_1_2),make arcs-1.2 writes it)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_MODELS)
	@mkdir -p $(ARCS_DIR_1_2)/bad $(ARCS_DIR_1_2)/changed
	$(ARCS_1_2) --output $(ARCS_DIR_1_2)/bad/$(notdir $(ARCS_TABLE_1_2))
	awk '!changed && /^functional, slow / {sub(/  [0-9]+  /, "  1  "); changed = 1} {print}' $(ARCS_TABLE_1_2) \
	  > $(ARCS_DIR_1_2)/changed/$(notdir $(ARCS_TABLE_1_2))
	@if cmp -s $(ARCS_TABLE_1_2) $(ARCS_DIR_1_2)/changed/$(notdir $(ARCS_TABLE_1_2)); then echo "$@: no line changed"; exit 1; fi
	$(call must_fail_1_2,$@,a changed arc count,diff -u $(ARCS_DIR_1_2)/changed/$(notdir $(ARCS_TABLE_1_2)) \
	  $(ARCS_DIR_1_2)/bad/$(notdir $(ARCS_TABLE_1_2)))

# --------------------------------------------------------------------------
# Hand-off checks of 1.0 on the 1.2 views
# --------------------------------------------------------------------------

handoff-check-1.2:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) handoff-check

handoff-check-1.2-bad:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) handoff-check-bad

handoff-shift-1.2:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) handoff-shift

handoff-shift-1.2-bad:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) handoff-shift-bad

# --------------------------------------------------------------------------
# Broadcast table
# --------------------------------------------------------------------------

BROADCAST_DIR_1_2 = $(RELEASE_1_2_CHECK_DIR)/broadcast
BROADCAST_FORMAT  = $(PYTHON) scripts/format_broadcast_table.py

broadcast-table-1.2:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_BROADCASTS)
	$(BROADCAST_FORMAT) $(RELEASE_1_2_BROADCASTS) --release 1.2 --target broadcast-table-1.2 --output $(BROADCAST_TABLE_1_2)

# A slow report without its first clock-gate line no longer adds up to
# the valid's own line, and must not be formatted.
broadcast-table-1.2-bad:
	$(call need_layout_1_2,$@)
	$(RELEASE_1_2_VIEWS_MAKE) $(RELEASE_1_2_BROADCASTS)
	@mkdir -p $(BROADCAST_DIR_1_2)/bad
	awk '!dropped && $$1 == "gate" {dropped = 1; next} {print}' $(RELEASE_1_2_REPORTS_DIR)/broadcast_slow.txt \
	  > $(BROADCAST_DIR_1_2)/bad/broadcast_slow.txt
	$(call must_fail_1_2,$@,a missing clock-gate line,$(BROADCAST_FORMAT) $(BROADCAST_DIR_1_2)/bad/broadcast_slow.txt \
	  $(RELEASE_1_2_REPORTS_DIR)/broadcast_fast.txt --output $(BROADCAST_DIR_1_2)/bad/$(notdir $(BROADCAST_TABLE_1_2)))

endif

# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

# Checks of the drop-in, which make signoff runs after the 1.2 layout
RELEASE_1_2_HANDOFF_STEPS := supply-sources-check-1.2 pins-check-1.2 clock-arrival-check-1.2 arcs-1.2-check \
                             handoff-check-1.2 handoff-shift-1.2 broadcast-table-1.2
