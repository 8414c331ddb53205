# ==========================================================================
# mbist_bench.mk
# Release 1.3 MBIST testbench and its mutants
# ==========================================================================

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

MBIST_DIR        ?= $(BUILD)/mbist_bench
MBIST_DESIGN     := designs/combiner_equalizer_1_3.json
MBIST_RTL        := $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(MBIST_DESIGN) 2>/dev/null)
MBIST_PERIOD     := $(shell $(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $(MBIST_DESIGN) 2>/dev/null)

# Release 1.2 runs beside 1.3 as the reference of the traffic, with every
# module and package renamed, so the two can share one simulation.
MBIST_REFERENCE_DESIGN := designs/combiner_equalizer_1_2.json
MBIST_REFERENCE_FILES  := $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(MBIST_REFERENCE_DESIGN) 2>/dev/null)
MBIST_REFERENCE_DIR    := $(MBIST_DIR)/reference
MBIST_REFERENCE_RTL    := $(addprefix $(MBIST_REFERENCE_DIR)/,$(MBIST_REFERENCE_FILES))

# The fault model replaces the kit's SRAM model under the macro's own name.
MBIST_BENCH      := tb/release_1_3/mbist_bench_pkg.sv tb/release_1_3/sram_fault_model.sv \
                    tb/release_1_3/mbist_checks.sv tb/release_1_3/mbist_tb.sv
MBIST_TOP        := mbist_tb
MBIST_MODELS     := $(KIT_CELL_MODELS)
MBIST_TESTS      := good_banks faults_low faults_high fault_mixes start_at_release release_abort axi_reset_abort \
                    test_mode test_mode_gap

# three runs at a time, each using a little over one core
MBIST_JOBS       := 3
MBIST_SIMULATOR  := poppy sim --threads 1 --build-threads 1
MBIST_SECONDS    := 120

.PHONY: mbist-reference mbist-bench mbist-bench-bad mbist-mutant-sources mbist-mutant-copies

# --------------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------------

mbist-reference:
	@test -f $(MBIST_REFERENCE_DESIGN) -a -n "$(MBIST_REFERENCE_FILES)" \
		|| { echo "mbist-reference: no file list in $(MBIST_REFERENCE_DESIGN)"; exit 1; }
	@rm -rf $(MBIST_REFERENCE_DIR)
	@names=$$(sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' \
		$(MBIST_REFERENCE_FILES) | sort -u | paste -sd '|'); \
	test -n "$$names" || { echo "mbist-reference: no module found"; exit 1; }; \
	for file in $(MBIST_REFERENCE_FILES); do \
	  mkdir -p $(MBIST_REFERENCE_DIR)/$$(dirname $$file); \
	  sed -E "s/\b($$names)\b/reference_\1/g" $$file > $(MBIST_REFERENCE_DIR)/$$file || exit 1; \
	done
	@grep -q '^module reference_combiner_equalizer' $(MBIST_REFERENCE_DIR)/rtl/release_1_2/combiner_equalizer.sv \
		|| { echo "mbist-reference: top not renamed"; exit 1; }

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# $(call mbist_runs,FOLDER,RTL FILES) runs every test, four at a time, and
# ends with the count of failed runs in FOLDER/failed. A run passes when the
# simulator exits 0 within the time limit, no line says BENCH FAIL and the
# last line is BENCH PASS.
define mbist_runs
@mkdir -p $(1)
@rm -f $(1)/failed $(1)/*.log $(1)/*.err $(1)/*.status
@printf '%s\n' $(MBIST_TESTS) | xargs -P $(MBIST_JOBS) -I NAME sh -c '\
  timeout $(MBIST_SECONDS) $(MBIST_SIMULATOR) --top $(MBIST_TOP) $(SIM_OPTIONS) $(MBIST_MODELS) $(2) \
    $(MBIST_REFERENCE_RTL) $(MBIST_BENCH) +test=NAME +period_ns=$(MBIST_PERIOD) \
    > $(1)/NAME.log 2> $(1)/NAME.err; echo $$? > $(1)/NAME.status'
@failed=0; \
for name in $(MBIST_TESTS); do \
  log=$(1)/$$name.log; status=$$(cat $(1)/$$name.status 2>/dev/null || echo none); \
  if [ "$$status" = 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
    echo "PASS $$name"; \
  else \
    echo "FAIL $$name, exit $$status"; \
    grep -m 8 -E '^(ERROR|FAIL)' $$log | sed 's/^/    /'; \
    grep -m 3 -iE 'error' $(1)/$$name.err | sed 's/^/    /'; \
    tail -n 1 $$log | sed 's/^/    /'; \
    failed=$$((failed + 1)); \
  fi; \
done; \
echo $$failed > $(1)/failed
endef

mbist-bench: mbist-reference
	@test -f $(MBIST_DESIGN) -a -n "$(MBIST_RTL)" -a -n "$(MBIST_PERIOD)" \
		|| { echo "mbist-bench: no file list or clock in $(MBIST_DESIGN)"; exit 1; }
	$(call mbist_runs,$(MBIST_DIR)/bench,$(MBIST_RTL))
	@for name in $(MBIST_TESTS); do \
	  echo "$$name:"; grep -E '^(PASS|FAIL) ' $(MBIST_DIR)/bench/$$name.log | sed 's/^/    /'; \
	done
	@failed=$$(cat $(MBIST_DIR)/bench/failed); \
	if [ "$$failed" != 0 ]; then echo "mbist-bench: $$failed runs failed"; exit 1; fi; \
	echo "mbist-bench: all runs pass"

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------

# Each mutant is a copy of the RTL with one MBIST function changed by a sed
# script, which must change exactly the given number of lines. A mutant is
# killed when some named check or run fails that passes on the unchanged
# RTL, so that a failure of the RTL itself kills nothing.
MBIST_MUTANTS := men_held_at_exit enable_falls_with_men bist_clock_without_busy sram_clock_without_test \
                 hold_released_early fail_group_dropped lowest_bit_off_by_one multiple_flag_wrong \
                 record_overwritten element_order down_as_up checkerboard_odd_not_inverted \
                 last_element_skipped start_at_release_accepted start_accepted_while_busy \
                 start_without_byte_strobe results_refused_in_reset bist_write_mask_off hold_ignored \
                 main_pipeline_moves_in_exit diversity_pipeline_moves_in_exit

# enables
MBIST_FILE_men_held_at_exit := rtl/release_1_3/mem_bist.sv
MBIST_LINES_men_held_at_exit := 1
define MBIST_SED_men_held_at_exit
s/^\( *assign active *= busy\) & ~stopped &/\1 \& ~(stopped \& ~bist_enable) \&/
endef

MBIST_FILE_enable_falls_with_men := rtl/release_1_3/mem_bist.sv
MBIST_LINES_enable_falls_with_men := 1
define MBIST_SED_enable_falls_with_men
s/^\( *bist_enable *<= launch | (bist_enable & ~enable_fall\));/\1 \& ~stop);/
endef

MBIST_FILE_bist_clock_without_busy := rtl/release_1_3/mem_bist.sv
MBIST_LINES_bist_clock_without_busy := 1
define MBIST_SED_bist_clock_without_busy
s/^\( *assign clock_enable = \)busy | /\1/
endef

MBIST_FILE_sram_clock_without_test := rtl/release_1_3/delay_line.sv
MBIST_LINES_sram_clock_without_test := 1
define MBIST_SED_sram_clock_without_test
s/(step | bist_active)/(step)/
endef

MBIST_FILE_hold_released_early := rtl/release_1_3/mem_bist.sv
MBIST_LINES_hold_released_early := 2
define MBIST_SED_hold_released_early
s/^\( *assign hold *= launch | ((busy | bist_enable) & \)~exit_done);/\1~stopped);/
s/^\( *busy *<= \)hold;/\1launch | ((busy | bist_enable) \& ~exit_done);/
endef

# the delay lines' registers with a reset advancing at every SRAM clock edge
MBIST_FILE_main_pipeline_moves_in_exit := rtl/release_1_3/delay_line.sv
MBIST_LINES_main_pipeline_moves_in_exit := 1
define MBIST_SED_main_pipeline_moves_in_exit
s/^\( *end else\) if (step) begin/\1 begin/
endef

MBIST_FILE_diversity_pipeline_moves_in_exit := rtl/release_1_3/diversity_delay_line.sv
MBIST_LINES_diversity_pipeline_moves_in_exit := 2
define MBIST_SED_diversity_pipeline_moves_in_exit
s/^\( *end else\) if (step) begin/\1 begin/
endef

MBIST_FILE_hold_ignored := rtl/release_1_3/core_reset_sync.sv
MBIST_LINES_hold_ignored := 1
define MBIST_SED_hold_ignored
s/^\( *second_stage *<= first_stage\) & ~hold;/\1;/
endef

# compare
MBIST_FILE_fail_group_dropped := rtl/release_1_3/mem_bist.sv
MBIST_LINES_fail_group_dropped := 1
define MBIST_SED_fail_group_dropped
s/^\( *assign fail_now = read_stage\[1\] & \)(half\[0\]\.fail | half\[1\]\.fail);/\1half[0].fail;/
endef

MBIST_FILE_lowest_bit_off_by_one := rtl/release_1_3/mem_bist.sv
MBIST_LINES_lowest_bit_off_by_one := 1
define MBIST_SED_lowest_bit_off_by_one
s/^\( *assign lowest *= half\[0\]\.fail ? {1'b0, half\[0\]\.lowest}\) :/\1 + 5'd1 :/
endef

MBIST_FILE_multiple_flag_wrong := rtl/release_1_3/mem_bist.sv
MBIST_LINES_multiple_flag_wrong := 1
define MBIST_SED_multiple_flag_wrong
s/^\( *assign multiple = half\[0\]\.multiple | half\[1\]\.multiple\) | (half\[0\]\.fail & half\[1\]\.fail);/\1;/
endef

MBIST_FILE_record_overwritten := rtl/release_1_3/mem_bist.sv
MBIST_LINES_record_overwritten := 1
define MBIST_SED_record_overwritten
s/^\( *assign track *= \)~fail_any\[bank\] & ~fail_now;/\1~fail_now;/
endef

# sequence
MBIST_FILE_element_order := rtl/release_1_3/mem_bist.sv
MBIST_LINES_element_order := 2
define MBIST_SED_element_order
s/^\( *5'd5, 5'd6, 5'd15, 5'd16: *element_of = \)3'd3;/\13'd4;/
s/^\( *5'd7, 5'd8, 5'd17, 5'd18: *element_of = \)3'd4;/\13'd3;/
endef

MBIST_FILE_down_as_up := rtl/release_1_3/mem_bist.sv
MBIST_LINES_down_as_up := 1
define MBIST_SED_down_as_up
s/^\( *3'd3, 3'd4: *address_of = \){operation\[8\], ~operation\[7:1\]};/\1{~operation[8], operation[7:1]};/
endef

MBIST_FILE_checkerboard_odd_not_inverted := rtl/release_1_3/mem_bist.sv
MBIST_LINES_checkerboard_odd_not_inverted := 2
define MBIST_SED_checkerboard_odd_not_inverted
s/^\( *assign data_even = \)(background & ~bist_address\[0\])/\1background/
s/^\( *assign data_odd *= \)(background & bist_address\[0\])/\11'b0/
endef

MBIST_FILE_last_element_skipped := rtl/release_1_3/mem_bist.sv
MBIST_LINES_last_element_skipped := 1
define MBIST_SED_last_element_skipped
s/^\( *localparam logic \[12:0\] LAST_OPERATION = \)13'd5119;/\113'd4863;/
endef

MBIST_FILE_start_at_release_accepted := rtl/release_1_3/mem_bist.sv
MBIST_LINES_start_at_release_accepted := 1
define MBIST_SED_start_at_release_accepted
s/^\( *assign launch *= take\) & core_in_reset;/\1;/
endef

# AXI slave and SRAM wrapper
MBIST_FILE_start_accepted_while_busy := rtl/release_1_3/axi_regs.sv
MBIST_LINES_start_accepted_while_busy := 1
define MBIST_SED_start_accepted_while_busy
s/(write_self_test & (~core_in_reset | mbist_busy))/(write_self_test \& ~core_in_reset)/
endef

MBIST_FILE_start_without_byte_strobe := rtl/release_1_3/axi_regs.sv
MBIST_LINES_start_without_byte_strobe := 1
define MBIST_SED_start_without_byte_strobe
s/^\( *mbist_start <= write_accepted & write_self_test & write_data\[0\]\) & write_strobe\[0\];/\1;/
endef

MBIST_FILE_results_refused_in_reset := rtl/release_1_3/axi_regs.sv
MBIST_LINES_results_refused_in_reset := 1
define MBIST_SED_results_refused_in_reset
s/(read_status & ~read_self_test & core_in_reset)/(read_status \& core_in_reset)/
endef

MBIST_FILE_bist_write_mask_off := rtl/release_1_3/sram_2p_256x32.sv
MBIST_LINES_bist_write_mask_off := 1
define MBIST_SED_bist_write_mask_off
s/^\( *\.A_BIST_BM *\)({32{1'b1}})/\1({32{1'b0}})/
endef

# --------------------------------------------------------------------------
# Mutants of the sign-off's draw
# --------------------------------------------------------------------------

# Every self-test mutant that the sign-off of release 1.3 drew in R35,
# numbered as in its mutants.csv. The draw of R38, on the RTL with the
# delay-line and power-up mends, holds the same thirteen as numbers 0, 4,
# 18, 19, 21, 30, 28, 91, 94, 97, 102, 103 and 104, in the order below. The
# sign-off changes one gate of the elaborated design, so each edit below is
# scoped to the one instance that the draw names.
MBIST_SIGNOFF_MUTANTS := signoff_0_checkerboard_even_bit_high signoff_4_core_release_bypass_high \
                         signoff_18_multiple_flag_bank3 signoff_19_read_address_ascending \
                         signoff_21_read_outside_last_element signoff_25_hold_without_exit \
                         signoff_28_fail_bit_bank3_inverted signoff_91_read_every_operation \
                         signoff_93_active_only_at_count_end signoff_96_clear_while_axi_runs \
                         signoff_100_fail_every_read_bank0 signoff_101_axi_reset_unseen \
                         signoff_102_bist_write_high
MBIST_MUTANTS         += $(MBIST_SIGNOFF_MUTANTS)

# 0: the solid/checkerboard term of the even data bits stuck at 1
MBIST_FILE_signoff_0_checkerboard_even_bit_high := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_0_checkerboard_even_bit_high := 1
define MBIST_SED_signoff_0_checkerboard_even_bit_high
s/^\( *assign data_even = \)(background & ~bist_address\[0\]) ^ inverted;/\11'b1 ^ inverted;/
endef

# 4: the test-mode input of the release synchronizer's bypass stuck at 1.
# The first stage also takes the 1 in test mode, where the bypass hides it.
MBIST_FILE_signoff_4_core_release_bypass_high := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_4_core_release_bypass_high := 1
define MBIST_SED_signoff_4_core_release_bypass_high
s/^\( *\.async_rst_n *\)(rst_n),/\1(rst_n | test_mode),/
endef

# 18: column 1 inverted in the flags[0] & flags[1] term of the column
# count, in the upper half of bank 3 only
MBIST_FILE_signoff_18_multiple_flag_bank3 := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_18_multiple_flag_bank3 := 3
define MBIST_SED_signoff_18_multiple_flag_bank3
s/^\( *function automatic half_result_t half_compare(input logic \[15:0\] difference\));/\1, input logic mutated = 1'b0);/
s/^\( *half_compare\.multiple = at_least_two(rows) | \)at_least_two(columns);/\1(mutated ? ((columns[0] | columns[1]) \& (columns[2] | columns[3])) | (columns[0] \& ~columns[1]) | (columns[2] \& columns[3]) : at_least_two(columns));/
s/^\( *half\[1\] *<= half_compare(read_data\[32\*bank + 16 +: 16\] ^ expected\[31:16\]\));/\1, bank == 3);/
endef

# 19: the case item of elements 1 and 2 never taken in the address of the
# compared read, which then counts up as in elements 0 and 5
MBIST_FILE_signoff_19_read_address_ascending := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_19_read_address_ascending := 1
define MBIST_SED_signoff_19_read_address_ascending
s/^\( *assign read_address *= \)address_of(count\[8:0\], read_element);/\1(read_element == 3'd3 || read_element == 3'd4) ? {count[8], ~count[7:1]} : count[7:0];/
endef

# 21: the last element's term of the read enable inverted
MBIST_FILE_signoff_21_read_outside_last_element := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_21_read_outside_last_element := 1
define MBIST_SED_signoff_21_read_outside_last_element
s/^\( *assign bist_read  = active & (\)(element == 3'd5) |/\1~(element == 3'd5) |/
endef

# 25: ~exit_done stuck at 0 in the hold, which is also the next BUSY
MBIST_FILE_signoff_25_hold_without_exit := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_25_hold_without_exit := 1
define MBIST_SED_signoff_25_hold_without_exit
s/^\( *assign hold *= launch | ((busy | bist_enable) & \)~exit_done);/\11'b0);/
endef

# 28: the output of bank 3's FAIL register inverted at every load, its own
# next state included, written as the register holding the inverse
MBIST_FILE_signoff_28_fail_bit_bank3_inverted := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_28_fail_bit_bank3_inverted := 1
define MBIST_SED_signoff_28_fail_bit_bank3_inverted
s/^\( *fail_any\[bank\] <= \)\(~clear & (fail_any\[bank\] | fail_now)\);/\1(bank == 3) ^ (\2);/
endef

# 91: the operation term of the read enable stuck at 1
MBIST_FILE_signoff_91_read_every_operation := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_91_read_every_operation := 1
define MBIST_SED_signoff_91_read_every_operation
s/^\( *assign bist_read  = active & \)((element == 3'd5) | (paired & ~next_operation\[0\]));/\11'b1;/
endef

# 93: the end-of-count term of the access window inverted
MBIST_FILE_signoff_93_active_only_at_count_end := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_93_active_only_at_count_end := 1
define MBIST_SED_signoff_93_active_only_at_count_end
s/^\( *assign active *= busy & ~stopped & \)~(&next_operation);/\1(\&next_operation);/
endef

# 96: the AXI reset inverted in the clear of the idle unit
MBIST_FILE_signoff_96_clear_while_axi_runs := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_96_clear_while_axi_runs := 1
define MBIST_SED_signoff_96_clear_while_axi_runs
s/^\( *assign clear *= take | (\)axi_in_reset & ~busy)/\1~axi_in_reset \& ~busy)/
endef

# 100: the compare term of bank 0's fail stuck at 1
MBIST_FILE_signoff_100_fail_every_read_bank0 := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_100_fail_every_read_bank0 := 1
define MBIST_SED_signoff_100_fail_every_read_bank0
s/^\( *assign fail_now = read_stage\[1\] & (\)half\[0\]\.fail | half\[1\]\.fail);/\1(bank == 0) | half[0].fail | half[1].fail);/
endef

# 101: the second stage of the unit's AXI reset synchronizer stuck at 1.
# Out of test mode both stages then hold 1 from the second edge on, and
# the bypass still takes the pin in test mode.
MBIST_FILE_signoff_101_axi_reset_unseen := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_101_axi_reset_unseen := 1
define MBIST_SED_signoff_101_axi_reset_unseen
s/^\( *\.async_rst_n *\)(axi_reset_n),/\1(axi_reset_n | ~test_mode),/
endef

# 102: the BIST write enable stuck at 1, one net to A_BIST_MEN and A_BIST_WEN
# of all four macros
MBIST_FILE_signoff_102_bist_write_high := rtl/release_1_3/mem_bist.sv
MBIST_LINES_signoff_102_bist_write_high := 1
define MBIST_SED_signoff_102_bist_write_high
s/^\( *assign bist_write = \)active & ((element == 3'd0) | (paired & next_operation\[0\]));/\11'b1;/
endef

# failed checks of one bench folder, one line per run and check
define mbist_failures
for name in $(MBIST_TESTS); do \
  log=$(1)/$$name.log; \
  if [ ! -s $$log ] || ! grep -q '^test ' $$log; then echo "$$name: no run"; continue; fi; \
  grep -q '^BENCH ' $$log || echo "$$name: no verdict, exit $$(cat $(1)/$$name.status 2>/dev/null)"; \
  grep -E '^FAIL ' $$log | sed -E "s/ \([0-9]+ of [0-9]+ checks\)$$//; s/^/$$name: /"; \
done | sort -u
endef

mbist-mutant-sources:
	@rm -rf $(MBIST_DIR)/mutants
	@mkdir -p $(MBIST_DIR)/mutants

mbist-mutant-copies: mbist-mutant-sources
	$(foreach mutant,$(MBIST_MUTANTS),$(file >$(MBIST_DIR)/mutants/$(mutant).sed,$(MBIST_SED_$(mutant))))
	@for mutant in $(MBIST_MUTANTS); do \
	  mkdir -p $(MBIST_DIR)/mutants/$$mutant && cp -R rtl $(MBIST_DIR)/mutants/$$mutant/ || exit 1; \
	done
	@status=0; \
	$(foreach mutant,$(MBIST_MUTANTS), \
	  copy=$(MBIST_DIR)/mutants/$(mutant)/$(MBIST_FILE_$(mutant)); \
	  sed -f $(MBIST_DIR)/mutants/$(mutant).sed $(MBIST_FILE_$(mutant)) > $$copy || status=1; \
	  changed=$$(diff $(MBIST_FILE_$(mutant)) $$copy | grep -c '^>'); \
	  if [ "$$changed" != "$(MBIST_LINES_$(mutant))" ]; then \
	    echo "mbist-bench-bad: mutant $(mutant) changes $$changed lines of $(MBIST_FILE_$(mutant)), not $(MBIST_LINES_$(mutant))"; \
	    status=1; \
	  fi;) \
	exit $$status

mbist-bench-bad: mbist-reference mbist-mutant-copies
	@test -f $(MBIST_DESIGN) -a -n "$(MBIST_RTL)" -a -n "$(MBIST_PERIOD)" \
		|| { echo "mbist-bench-bad: no file list or clock in $(MBIST_DESIGN)"; exit 1; }
	@echo "unchanged RTL:"
	$(call mbist_runs,$(MBIST_DIR)/baseline,$(MBIST_RTL))
	@$(call mbist_failures,$(MBIST_DIR)/baseline) > $(MBIST_DIR)/baseline/failures
	@if grep -q 'no run' $(MBIST_DIR)/baseline/failures; then \
	  echo "mbist-bench-bad: the unchanged RTL does not run"; exit 1; fi
	@printf '%s\n' $(foreach mutant,$(MBIST_MUTANTS),$(addprefix $(mutant):,$(MBIST_TESTS))) | \
	xargs -P $(MBIST_JOBS) -I PAIR sh -c '\
	  mutant=$${1%%:*}; name=$${1##*:}; folder=$(MBIST_DIR)/mutants/$$mutant/runs; mkdir -p $$folder; \
	  timeout $(MBIST_SECONDS) $(MBIST_SIMULATOR) --top $(MBIST_TOP) $(SIM_OPTIONS) $(MBIST_MODELS) \
	    $(addprefix $(MBIST_DIR)/mutants/$$mutant/,$(MBIST_RTL)) $(MBIST_REFERENCE_RTL) $(MBIST_BENCH) \
	    +test=$$name +period_ns=$(MBIST_PERIOD) > $$folder/$$name.log 2> $$folder/$$name.err; \
	  echo $$? > $$folder/$$name.status' sh PAIR
	@survivors=0; broken=0; \
	for mutant in $(MBIST_MUTANTS); do \
	  folder=$(MBIST_DIR)/mutants/$$mutant/runs; \
	  $(call mbist_failures,$$folder) > $$folder/failures; \
	  comm -13 $(MBIST_DIR)/baseline/failures $$folder/failures > $$folder/new_failures; \
	  if grep -q 'no run' $$folder/failures; then \
	    echo "mutant $$mutant: does not build or run"; grep -m 3 -i error $$folder/*.err | sed 's/^/    /'; \
	    broken=$$((broken + 1)); \
	  elif [ -s $$folder/new_failures ]; then \
	    echo "mutant $$mutant: killed, $$(wc -l < $$folder/new_failures) new failures"; \
	    head -n 3 $$folder/new_failures | sed 's/^/    /'; \
	  else \
	    echo "mutant $$mutant: SURVIVES, every check that passes on the RTL passes"; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	if [ $$broken -ne 0 ]; then echo "mbist-bench-bad: $$broken mutants do not run"; exit 1; fi; \
	if [ $$survivors -ne 0 ]; then echo "mbist-bench-bad: $$survivors mutants pass the bench"; exit 1; fi; \
	echo "mbist-bench-bad: every mutant fails the bench"

# --------------------------------------------------------------------------
# Test-mode bench of the sign-off
# --------------------------------------------------------------------------

# The portable bench that the sign-off takes as an extra bench, here on the
# kit's SRAM model. Its bad run takes the copy of sign-off mutant 4, which
# leaves the release synchronizer's bypass high and must fail the bench.
MBIST_TEST_MODE_DIR   := $(MBIST_DIR)/test_mode
MBIST_TEST_MODE_TOP   := test_mode_mbist_tb
MBIST_TEST_MODE_BENCH := tb/release_1_3/test_mode_mbist_tb.sv
MBIST_TEST_MODE_ARGS  := +release_offset=1000
MBIST_TEST_MODE_BAD   := signoff_4_core_release_bypass_high

.PHONY: mbist-test-mode-bench mbist-test-mode-bench-bad mbist-test-mode-folder

# $(call mbist_test_mode_run,LOG BASE,RTL FILES)
define mbist_test_mode_run
timeout $(MBIST_SECONDS) $(MBIST_SIMULATOR) --top $(MBIST_TEST_MODE_TOP) $(SIM_OPTIONS) $(MBIST_MODELS) \
  $(KIT_SRAM_MODELS) $(2) $(MBIST_TEST_MODE_BENCH) $(MBIST_TEST_MODE_ARGS) +period_ns=$(MBIST_PERIOD) \
  > $(1).log 2> $(1).err; echo $$? > $(1).status
endef

mbist-test-mode-bench:
	@test -f $(MBIST_DESIGN) -a -n "$(MBIST_RTL)" -a -n "$(MBIST_PERIOD)" \
		|| { echo "mbist-test-mode-bench: no file list or clock in $(MBIST_DESIGN)"; exit 1; }
	@mkdir -p $(MBIST_TEST_MODE_DIR)
	@$(call mbist_test_mode_run,$(MBIST_TEST_MODE_DIR)/rtl,$(MBIST_RTL))
	@log=$(MBIST_TEST_MODE_DIR)/rtl.log; status=$$(cat $(MBIST_TEST_MODE_DIR)/rtl.status); \
	tail -n 2 $$log; \
	if [ "$$status" = 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "mbist-test-mode-bench: passes"; \
	else \
	  grep -m 8 '^ERROR' $$log; grep -m 3 -i error $(MBIST_TEST_MODE_DIR)/rtl.err; \
	  echo "mbist-test-mode-bench: fails, exit $$status"; exit 1; \
	fi

# the sed script is written as the recipe is expanded, so the folder comes first
mbist-test-mode-folder:
	@rm -rf $(MBIST_TEST_MODE_DIR)/mutant
	@mkdir -p $(MBIST_TEST_MODE_DIR)/mutant

mbist-test-mode-bench-bad: mbist-test-mode-folder
	@test -f $(MBIST_DESIGN) -a -n "$(MBIST_RTL)" -a -n "$(MBIST_PERIOD)" \
		|| { echo "mbist-test-mode-bench-bad: no file list or clock in $(MBIST_DESIGN)"; exit 1; }
	@cp -R rtl $(MBIST_TEST_MODE_DIR)/mutant/
	$(file >$(MBIST_TEST_MODE_DIR)/mutant.sed,$(MBIST_SED_$(MBIST_TEST_MODE_BAD)))
	@file=$(MBIST_FILE_$(MBIST_TEST_MODE_BAD)); copy=$(MBIST_TEST_MODE_DIR)/mutant/$$file; \
	sed -f $(MBIST_TEST_MODE_DIR)/mutant.sed $$file > $$copy || exit 1; \
	changed=$$(diff $$file $$copy | grep -c '^>'); \
	if [ "$$changed" != "$(MBIST_LINES_$(MBIST_TEST_MODE_BAD))" ]; then \
	  echo "mbist-test-mode-bench-bad: $(MBIST_TEST_MODE_BAD) changes $$changed lines of $$file, not $(MBIST_LINES_$(MBIST_TEST_MODE_BAD))"; \
	  exit 1; \
	fi
	@$(call mbist_test_mode_run,$(MBIST_TEST_MODE_DIR)/mutant,$(addprefix $(MBIST_TEST_MODE_DIR)/mutant/,$(MBIST_RTL)))
	@log=$(MBIST_TEST_MODE_DIR)/mutant.log; \
	if ! grep -q '^BENCH ' $$log; then \
	  grep -m 3 -i error $(MBIST_TEST_MODE_DIR)/mutant.err; \
	  echo "mbist-test-mode-bench-bad: no verdict on $(MBIST_TEST_MODE_BAD)"; exit 1; \
	fi; \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "mbist-test-mode-bench-bad: $(MBIST_TEST_MODE_BAD) passes the bench"; exit 1; \
	fi; \
	grep -m 3 '^ERROR' $$log; tail -n 1 $$log; \
	echo "mbist-test-mode-bench-bad: $(MBIST_TEST_MODE_BAD) fails the bench"

# --------------------------------------------------------------------------
# Power-up bench
# --------------------------------------------------------------------------

# The design in two states from a start state that the simulator draws for
# each seed, beside release 1.2, with the SRAM wrappers' assertion and the
# bench's own check of the kit's BIST_EN rule. Forced runs start with
# BIST_EN at 1 and BUSY at 0. Each run is NAME:SEED:PLUSARGS, with the
# plusargs joined by commas.
MBIST_POWER_UP_DIR    := $(MBIST_DIR)/power_up
MBIST_POWER_UP_TOP    := power_up_tb
MBIST_POWER_UP_BENCH  := tb/release_1_3/power_up_tb.sv
MBIST_POWER_UP_PART   := combiner_equalizer
MBIST_POWER_UP_FORCED := forced_stop_clear:101:+force_enable=1,+stopped=0,+axi_cycles=4,+order=axi_first \
                         forced_stop_set:102:+force_enable=1,+stopped=1,+axi_cycles=4,+order=core_first \
                         forced_long_reset:103:+force_enable=1,+stopped=0,+axi_cycles=200,+order=together \
                         forced_stop_set_axi_first:104:+force_enable=1,+stopped=1,+axi_cycles=37,+order=axi_first
MBIST_POWER_UP_ORDERS := core_first axi_first together
MBIST_POWER_UP_CYCLES := 4 9 37 200
MBIST_POWER_UP_SEEDS  := $(shell seq 1 24)
MBIST_POWER_UP_DRAWN  := $(foreach seed,$(MBIST_POWER_UP_SEEDS),drawn_$(seed):$(seed):+axi_cycles=$(word \
                           $(shell echo $$(( $(seed) % 4 + 1 ))),$(MBIST_POWER_UP_CYCLES)),+order=$(word \
                           $(shell echo $$(( $(seed) % 3 + 1 ))),$(MBIST_POWER_UP_ORDERS)))
MBIST_POWER_UP_JOBS   := 4
MBIST_POWER_UP_BAD    := power_up_state_unheld

# the self-test's power-up hold and BIST_EN fall as in the RTL before them
MBIST_FILE_power_up_state_unheld := rtl/release_1_3/mem_bist.sv
MBIST_LINES_power_up_state_unheld := 2
define MBIST_SED_power_up_state_unheld
s/^\( *assign hold *= launch | \)((busy | bist_enable) & ~exit_done);/\1(busy \& ~exit_done);/
s/^\( *assign enable_fall = stopped\) & (core_in_reset | test_mode);/\1;/
endef

.PHONY: mbist-power-up-bench mbist-power-up-bench-bad

# $(call mbist_power_up_runs,FOLDER,RTL FILES,RUNS) writes FOLDER/NAME.log
# and FOLDER/NAME.status for each run, then FOLDER/verdicts with a line
# "NAME pass" or "NAME fail" for each.
define mbist_power_up_runs
@rm -rf $(1)
@mkdir -p $(1)
@printf '%s\n' $(3) | xargs -P $(MBIST_POWER_UP_JOBS) -I RUN sh -c '\
  name=$$(echo "$$1" | cut -d: -f1); seed=$$(echo "$$1" | cut -d: -f2); args=$$(echo "$$1" | cut -d: -f3 | tr , " "); \
  timeout $(MBIST_SECONDS) $(MBIST_SIMULATOR) --top $(MBIST_POWER_UP_TOP) $(SIM_OPTIONS) $(MBIST_MODELS) \
    $(KIT_SRAM_MODELS) $(2) $(MBIST_REFERENCE_RTL) $(MBIST_POWER_UP_BENCH) \
    --two-state=random:$$seed --two-state-module $(MBIST_POWER_UP_PART) $$args +period_ns=$(MBIST_PERIOD) \
    > $(1)/$$name.log 2> $(1)/$$name.err; echo $$? > $(1)/$$name.status' sh RUN
@for run in $(3); do \
  name=$${run%%:*}; log=$(1)/$$name.log; status=$$(cat $(1)/$$name.status 2>/dev/null || echo none); \
  if [ "$$status" = 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
    echo "$$name pass"; \
  else \
    echo "$$name fail"; \
  fi; \
done > $(1)/verdicts
endef

mbist-power-up-bench: mbist-reference
	@test -f $(MBIST_DESIGN) -a -n "$(MBIST_RTL)" -a -n "$(MBIST_PERIOD)" \
		|| { echo "mbist-power-up-bench: no file list or clock in $(MBIST_DESIGN)"; exit 1; }
	$(call mbist_power_up_runs,$(MBIST_POWER_UP_DIR)/rtl,$(MBIST_RTL),$(MBIST_POWER_UP_FORCED) $(MBIST_POWER_UP_DRAWN))
	@failed=0; \
	while read name verdict; do \
	  log=$(MBIST_POWER_UP_DIR)/rtl/$$name.log; \
	  echo "$$verdict $$name: $$(head -n 1 $$log | sed 's/^power-up: //')"; \
	  if [ "$$verdict" != pass ]; then \
	    grep -m 4 -E '^ERROR|Scope' $$log | sed 's/^/    /'; grep -m 3 -i error $(MBIST_POWER_UP_DIR)/rtl/$$name.err | sed 's/^/    /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(MBIST_POWER_UP_DIR)/rtl/verdicts; \
	runs=$$(wc -l < $(MBIST_POWER_UP_DIR)/rtl/verdicts); \
	if [ "$$runs" != $(words $(MBIST_POWER_UP_FORCED) $(MBIST_POWER_UP_DRAWN)) ]; then \
	  echo "mbist-power-up-bench: $$runs verdicts for $(words $(MBIST_POWER_UP_FORCED) $(MBIST_POWER_UP_DRAWN)) runs"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "mbist-power-up-bench: $$failed of $$runs runs fail"; exit 1; fi; \
	echo "mbist-power-up-bench: all $$runs runs pass"

# Every forced run must fail on the mutant, which is the RTL before the
# power-up hold.
mbist-power-up-bench-bad: mbist-reference
	@test -f $(MBIST_DESIGN) -a -n "$(MBIST_RTL)" -a -n "$(MBIST_PERIOD)" \
		|| { echo "mbist-power-up-bench-bad: no file list or clock in $(MBIST_DESIGN)"; exit 1; }
	@rm -rf $(MBIST_POWER_UP_DIR)/mutant
	@mkdir -p $(MBIST_POWER_UP_DIR)/mutant
	$(file >$(MBIST_POWER_UP_DIR)/mutant.sed,$(MBIST_SED_$(MBIST_POWER_UP_BAD)))
	@cp -R rtl $(MBIST_POWER_UP_DIR)/mutant/
	@file=$(MBIST_FILE_$(MBIST_POWER_UP_BAD)); copy=$(MBIST_POWER_UP_DIR)/mutant/$$file; \
	sed -f $(MBIST_POWER_UP_DIR)/mutant.sed $$file > $$copy || exit 1; \
	changed=$$(diff $$file $$copy | grep -c '^>'); \
	if [ "$$changed" != "$(MBIST_LINES_$(MBIST_POWER_UP_BAD))" ]; then \
	  echo "mbist-power-up-bench-bad: $(MBIST_POWER_UP_BAD) changes $$changed lines of $$file, not $(MBIST_LINES_$(MBIST_POWER_UP_BAD))"; \
	  exit 1; \
	fi
	$(call mbist_power_up_runs,$(MBIST_POWER_UP_DIR)/mutant/runs,$(addprefix $(MBIST_POWER_UP_DIR)/mutant/,$(MBIST_RTL)),$(MBIST_POWER_UP_FORCED))
	@passed=0; \
	while read name verdict; do \
	  log=$(MBIST_POWER_UP_DIR)/mutant/runs/$$name.log; \
	  if ! grep -q '^BENCH ' $$log; then \
	    echo "mbist-power-up-bench-bad: no verdict in run $$name"; grep -m 3 -i error $${log%.log}.err; exit 1; fi; \
	  echo "$$verdict $$name"; grep -m 2 '^ERROR' $$log | sed 's/^/    /'; \
	  if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); fi; \
	done < $(MBIST_POWER_UP_DIR)/mutant/runs/verdicts; \
	if [ $$passed -ne 0 ]; then echo "mbist-power-up-bench-bad: $$passed forced runs pass $(MBIST_POWER_UP_BAD)"; exit 1; fi; \
	echo "mbist-power-up-bench-bad: $(MBIST_POWER_UP_BAD) fails every forced run"
