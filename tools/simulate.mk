# ==========================================================================
# simulate.mk
# Testbench runs in the four-state simulator
# ==========================================================================

# --------------------------------------------------------------------------
# Bench and kit models
# --------------------------------------------------------------------------

SIM_DIR ?= $(BUILD)/sim

design_field = $(shell $(PYTHON) -c "import json, sys; print($(1))" $(DESIGN))

BENCH_TOP    = $(call design_field,json.load(open(sys.argv[1]))['bench']['top'])
BENCH_FILES  = $(call design_field,' '.join(json.load(open(sys.argv[1]))['bench']['files']))
BENCH_PERIOD = $(call design_field,json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])

KIT_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The SRAM takes the kit's functional view and the specify blocks are off,
# because the RTL has no delays, which the SRAM's hold checks flag.
SIM_OPTIONS := -DFUNCTIONAL -nospecify

# --------------------------------------------------------------------------
# One bench case
# --------------------------------------------------------------------------

.PHONY: sim-bench

# The bench prints a mismatch instead of raising it, so the run passes only
# when the simulator ends cleanly within the time limit and the last line
# that the bench prints is BENCH PASS.
SIM_SECONDS := 300
SIM_NETLIST_SECONDS := 1200

sim-bench:
	$(if $(CASE),,$(error sim-bench needs CASE=NAME, a folder of tests/cases))
	@test -f tests/cases/$(CASE)/ops.hex || { echo "sim-bench: no case tests/cases/$(CASE)"; exit 1; }
	@mkdir -p $(dir $(SIM_DIR)/bench_$(CASE).log)
	timeout $(SIM_SECONDS) $(SIMULATOR) --top $(BENCH_TOP) $(SIM_OPTIONS) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
		$(RTL_FILES) $(BENCH_FILES) +case=$(CASE) +period_ns=$(BENCH_PERIOD) \
		> $(SIM_DIR)/bench_$(CASE).log 2> $(SIM_DIR)/bench_$(CASE).err; \
	status=$$?; \
	tail -n 4 $(SIM_DIR)/bench_$(CASE).log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM_DIR)/bench_$(CASE).log)" != "BENCH PASS" ]; then \
		tail -n 20 $(SIM_DIR)/bench_$(CASE).err; \
		echo "sim-bench: case $(CASE) failed, exit $$status"; \
		exit 1; \
	fi

# --------------------------------------------------------------------------
# One bench case on a netlist
# --------------------------------------------------------------------------

.PHONY: sim-bench-netlist

# The design's bench on a synthesized or final netlist with the kit's cell
# and SRAM models, without their timing. Scan inputs stay as the bench
# drives them. CASES is the case folder with its closing slash.
sim-bench-netlist:
	$(if $(NETLIST),,$(error sim-bench-netlist needs NETLIST=FILE))
	$(if $(CASE),,$(error sim-bench-netlist needs CASE=NAME))
	@test -f $(NETLIST) || { echo "sim-bench-netlist: no netlist $(NETLIST)"; exit 1; }
	@test -f $(CASES)$(CASE)/ops.hex || { echo "sim-bench-netlist: no case $(CASES)$(CASE)"; exit 1; }
	@mkdir -p $(SIM_DIR)
	timeout $(SIM_NETLIST_SECONDS) $(SIMULATOR) --top $(BENCH_TOP) $(SIM_OPTIONS) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
		$(NETLIST) $(BENCH_FILES) +case=$(CASE) +cases=$(CASES) +period_ns=$(BENCH_PERIOD) \
		> $(SIM_DIR)/bench_$(CASE).log 2> $(SIM_DIR)/bench_$(CASE).err; \
	status=$$?; \
	tail -n 4 $(SIM_DIR)/bench_$(CASE).log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM_DIR)/bench_$(CASE).log)" != "BENCH PASS" ]; then \
		tail -n 20 $(SIM_DIR)/bench_$(CASE).err; \
		echo "sim-bench-netlist: case $(CASE) failed on $(NETLIST), exit $$status"; \
		exit 1; \
	fi
