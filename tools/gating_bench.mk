# ==========================================================================
# gating_bench.mk
# Release 1.2 gating testbench and its mutants
# ==========================================================================

# --------------------------------------------------------------------------
# Sources and cases
# --------------------------------------------------------------------------

GATING_DIR       ?= $(BUILD)/gating_bench
GATING_DESIGN    := designs/combiner_equalizer_1_2.json
GATING_RTL       := $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(GATING_DESIGN))
GATING_BENCH     := tb/release_1_1/combiner_equalizer_tb.sv tb/release_1_2/gating_checks.sv tb/release_1_2/gating_tb.sv
GATING_TOP       := gating_tb
GATING_PERIOD    := $(shell $(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $(GATING_DESIGN))
GATING_SECONDS   := 60

# The gating cases first, then the 1.1 cases, which the checkers watch too.
GATING_CASES     := tests/cases/release_1_2:delay_steps tests/cases/release_1_2:settings_flight \
                    $(foreach name,workload gaps qam delays steering steer_off steer_fade core_reset_fill \
                      axi_reset_settings axi reinit acquire,tb/release_1_1/cases:$(name))

GATING_MODELS    := $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS)
GATING_VERILATOR := verilator --binary --timing -j $(SIMULATOR_THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: gating-cases gating-bench gating-bench-bad gating-bench-verilator

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

gating-cases: eco-source
	$(PYTHON) tests/release_1_2/generate_gating_cases.py

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# $(call gating_runs,FOLDER,RTL FILES) runs every case once and ends with the
# count of failed runs in FOLDER/failed. A run passes when the simulator
# exits 0 within the time limit, no line says BENCH FAIL and the last line
# is BENCH PASS.
define gating_runs
@mkdir -p $(1)
@rm -f $(1)/failed
@failed=0; \
for entry in $(GATING_CASES); do \
  root=$${entry%%:*}; name=$${entry##*:}; log=$(1)/$$name.log; \
  timeout $(GATING_SECONDS) $(SIMULATOR) --top $(GATING_TOP) $(SIM_OPTIONS) $(GATING_MODELS) $(2) $(GATING_BENCH) \
    +case=$$name +cases=$$root/ +period_ns=$(GATING_PERIOD) > $$log 2> $(1)/$$name.err; \
  status=$$?; \
  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
    echo "PASS $$name"; \
  else \
    echo "FAIL $$name, exit $$status"; \
    grep -m 5 '^ERROR' $$log | sed 's/^/    /'; \
    tail -n 1 $$log | sed 's/^/    /'; \
    failed=$$((failed + 1)); \
  fi; \
done; \
echo $$failed > $(1)/failed
endef

gating-bench:
	$(call gating_runs,$(GATING_DIR)/bench,$(GATING_RTL))
	@failed=$$(cat $(GATING_DIR)/bench/failed); \
	if [ "$$failed" != 0 ]; then echo "gating-bench: $$failed runs failed"; exit 1; fi; \
	echo "gating-bench: all runs pass"

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------

# Each mutant is a copy of the RTL with one enable changed: the older ring
# read on every step as in 1.1, the chain gate open at every step or only on
# a change at the input, register gates that lose a load or open where
# nothing loads, and the control registers without their reload in an AXI
# reset. The edit must change the copy, and every mutant must fail some run.
GATING_MUTANTS := older_every_step chain_every_step chain_change_only \
                  settings_reset_lost state_decide_lost pending_always \
                  difference_always next_weight_always result_every_block \
                  control_reload_lost

GATING_FILE_older_every_step  := rtl/release_1_2/diversity_delay_line.sv
GATING_SED_older_every_step   := s/read_older *= refill \&\& !older_zero;/read_older = !older_zero;/
GATING_FILE_chain_every_step  := rtl/release_1_2/step_delay.sv
GATING_SED_chain_every_step   := s/shift *= step \&\& (change || in_flight != .0);/shift = step;/
GATING_FILE_chain_change_only := rtl/release_1_2/step_delay.sv
GATING_SED_chain_change_only  := s/shift *= step \&\& (change || in_flight != .0);/shift = step \&\& change;/

GATING_FILE_settings_reset_lost := rtl/release_1_2/input_stage.sv
GATING_SED_settings_reset_lost  := s/settings_load *= load_committed || commit_apply;/settings_load = commit_apply;/
GATING_FILE_state_decide_lost   := rtl/release_1_2/steering_controller.sv
GATING_SED_state_decide_lost    := s/state_load *= iterate | decide;/state_load = iterate;/
GATING_FILE_pending_always      := rtl/release_1_2/input_stage.sv
GATING_SED_pending_always       := s/\.enable *(commit_seen)/.enable (1)/
GATING_FILE_difference_always   := rtl/release_1_2/steering_controller.sv
GATING_SED_difference_always    := s/difference_load *= window_done | iterate;/difference_load = 1;/
GATING_FILE_next_weight_always  := rtl/release_1_2/steering_controller.sv
GATING_SED_next_weight_always   := s/next_weight_load *= busy \& (count == 5.(COMMIT_COUNT - 1));/next_weight_load = 1;/
GATING_FILE_result_every_block  := rtl/release_1_2/subband_detector.sv
GATING_SED_result_every_block   := s/\.enable *(result_load)/.enable (stage[6])/
GATING_FILE_control_reload_lost := rtl/release_1_2/axi_regs.sv
GATING_SED_control_reload_lost  := s/control <= committed;/control <= control;/

# $(call gating_mutant,NAME) makes the copy of mutant NAME and runs it.
define gating_mutant
.PHONY: gating-mutant-$(1)
gating-mutant-$(1):
	@rm -rf $(GATING_DIR)/$(1)
	@mkdir -p $(GATING_DIR)/$(1)
	@cp -R rtl $(GATING_DIR)/$(1)/
	@sed -e '$(GATING_SED_$(1))' $(GATING_FILE_$(1)) > $(GATING_DIR)/$(1)/$(GATING_FILE_$(1))
	@if cmp -s $(GATING_FILE_$(1)) $(GATING_DIR)/$(1)/$(GATING_FILE_$(1)); then \
		echo "gating-bench-bad: the edit of mutant $(1) changes nothing"; exit 1; fi
	@echo "mutant $(1):"
	@diff $(GATING_FILE_$(1)) $(GATING_DIR)/$(1)/$(GATING_FILE_$(1)) | sed 's/^/    /' || true
	$$(call gating_runs,$(GATING_DIR)/$(1)/runs,$(addprefix $(GATING_DIR)/$(1)/,$(GATING_RTL)))
endef

$(foreach mutant,$(GATING_MUTANTS),$(eval $(call gating_mutant,$(mutant))))

gating-bench-bad: $(addprefix gating-mutant-,$(GATING_MUTANTS))
	@survivors=0; \
	for mutant in $(GATING_MUTANTS); do \
	  result=$(GATING_DIR)/$$mutant/runs/failed; \
	  if [ ! -s $$result ]; then echo "gating-bench-bad: no result for mutant $$mutant"; exit 1; fi; \
	  failed=$$(cat $$result); \
	  if [ "$$failed" = 0 ]; then echo "mutant $$mutant: every run passes"; survivors=$$((survivors + 1)); \
	  else echo "mutant $$mutant: $$failed runs fail"; fi; \
	done; \
	if [ $$survivors -ne 0 ]; then echo "gating-bench-bad: $$survivors mutants pass the bench"; exit 1; fi; \
	echo "gating-bench-bad: every mutant fails the bench"

# --------------------------------------------------------------------------
# Verilator build
# --------------------------------------------------------------------------

# Sign-off builds testbenches in Verilator, so the bench is built there as
# well and runs the gating cases.
gating-bench-verilator:
	rm -rf $(GATING_DIR)/verilator
	mkdir -p $(GATING_DIR)/verilator
	$(GATING_VERILATOR) --top-module $(GATING_TOP) -DFUNCTIONAL -Mdir $(GATING_DIR)/verilator/obj \
		$(GATING_MODELS) $(GATING_RTL) $(GATING_BENCH) > $(GATING_DIR)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(GATING_DIR)/verilator/build.log; exit 1; }
	@failed=0; \
	for entry in $(GATING_CASES); do \
	  root=$${entry%%:*}; name=$${entry##*:}; log=$(GATING_DIR)/verilator/$$name.log; \
	  timeout $(GATING_SECONDS) $(GATING_DIR)/verilator/obj/V$(GATING_TOP) +case=$$name +cases=$$root/ \
	    +period_ns=$(GATING_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name, exit $$status"; grep -m 5 '^ERROR' $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "gating-bench-verilator: $$failed runs failed"; exit 1; fi; \
	echo "gating-bench-verilator: all runs pass"
