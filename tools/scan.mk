# ==========================================================================
# scan.mk
# Scan flush and four-state runs in the simulator
# ==========================================================================

.PHONY: scan-flush scan-flush-bad four-state four-state-bad

SCAN_DIR       ?= $(BUILD)/scan
SCAN_NETLIST   ?= $(BUILD)/flow/placed.v
SCAN_BENCH_DIR ?= tb

SCAN_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Every run starts from X in four states. The models' timing is left out,
# so the netlist runs with zero delays.
SCAN_SIMULATOR := timeout 600 $(SIMULATOR) -nospecify --seed 1

# --------------------------------------------------------------------------
# Run and verdict
# --------------------------------------------------------------------------

# $(call scan_run,FOLDER,TOP,FILES,VERDICT)
# A run passes when the simulator exits 0 and the last line of the
# testbench's output is VERDICT. Anything else fails, a time-out included.
define scan_run
@mkdir -p $(1)
@echo "$(SCAN_SIMULATOR) --top $(2) $(3) > $(1)/run.log 2> $(1)/run.err"
@start=$$(date +%s); \
$(SCAN_SIMULATOR) --top $(2) $(3) > $(1)/run.log 2> $(1)/run.err; \
status=$$?; \
cat $(1)/run.log; \
echo "$(2): exit $$status in $$(( $$(date +%s) - start )) s, simulator messages in $(1)/run.err"; \
if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1)/run.log)" != "$(4)" ]; then \
	tail -n 20 $(1)/run.err; \
	echo "$(2): the run did not end with '$(4)'"; \
	exit 1; \
fi
endef

# --------------------------------------------------------------------------
# Scan flush on the netlist
# --------------------------------------------------------------------------

# The chains are traced from the netlist on every run, so a new netlist is
# never checked against old lengths.
SCAN_CHAINS := $(SCAN_DIR)/flush/chains.f

scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/flush
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_DIR)/flush,scan_flush_tb,$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH_DIR)/scan_flush_tb.sv -f $(SCAN_CHAINS),SCAN PASS)

# One scan input in the middle of chain 3 is rewired to skip a flop. The
# tracer must refuse the copy, and the flush must fail on it with the
# lengths of the intact netlist.
SCAN_BROKEN := $(SCAN_DIR)/flush_bad/netlist.v

scan-flush-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/flush_bad
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/flush_bad/chains.f --broken $(SCAN_BROKEN)
	@if $(PYTHON) scripts/scan_chains.py $(SCAN_BROKEN) $(SCAN_DIR)/flush_bad/broken_chains.f; then \
		echo "scan-flush-bad: the tracer accepted the broken netlist"; \
		exit 1; \
	fi
	@echo "scan-flush-bad: the tracer refused the broken netlist"
	$(call scan_run,$(SCAN_DIR)/flush_bad,scan_flush_tb,$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) $(SCAN_BROKEN) $(SCAN_BENCH_DIR)/scan_flush_tb.sv -f $(SCAN_DIR)/flush_bad/chains.f,SCAN FAIL)

# --------------------------------------------------------------------------
# Four-state run on the RTL
# --------------------------------------------------------------------------

four-state:
	$(call scan_run,$(SCAN_DIR)/four_state,four_state_tb,$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) $(RTL_FILES) $(SCAN_BENCH_DIR)/four_state_tb.sv,FOUR-STATE PASS)

# The copy of the AXI slave loses the reset of rvalid. The copy must differ
# from the original, or the edit found nothing to remove.
FOUR_STATE_BROKEN := $(SCAN_DIR)/four_state_bad/axi_regs.sv

four-state-bad:
	@mkdir -p $(SCAN_DIR)/four_state_bad
	sed "/^ *s_axi_rvalid *<= 1'b0;/d" rtl/axi_regs.sv > $(FOUR_STATE_BROKEN)
	@if cmp -s rtl/axi_regs.sv $(FOUR_STATE_BROKEN); then \
		echo "four-state-bad: no reset of s_axi_rvalid found in rtl/axi_regs.sv"; \
		exit 1; \
	fi
	$(call scan_run,$(SCAN_DIR)/four_state_bad,four_state_tb,$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) $(patsubst rtl/axi_regs.sv,$(FOUR_STATE_BROKEN),$(RTL_FILES)) $(SCAN_BENCH_DIR)/four_state_tb.sv,FOUR-STATE FAIL)
