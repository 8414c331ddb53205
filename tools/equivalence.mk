# ==========================================================================
# equivalence.mk
# Equivalence job of a netlist against the RTL
# ==========================================================================

EQUIVALENCE_WALL_SECONDS := 3600

# The checker refuses paths through symbolic links and inputs beside its job,
# so it runs in the real folder and reads its inputs from in/ below it.
# Scan is compared in functional mode: scan_en and test_mode are held at 0,
# and scan_out, which the chains drive after stitching, is taken off both sides.
# Where the reference names values that the RTL leaves open (x, undriven
# nets, full_case or parallel_case), the job lets them take any value, as
# synthesis may have chosen one.
define run_equivalence
rm -rf $@ $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml
mkdir -p $(EQUIV_DIR)/in

$(REFERENCE) --top $(TOP) --lib $(SLOW_CELLS) --lib $(SLOW_MACROS) --remove-port scan_out \
	--findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	> $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }

$(PYTHON) tools/remove_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --top $(TOP) --port scan_out
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

golden_x=free; \
if grep -E '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_DIR)/in/reference.findings; then \
	golden_x=dont_care; \
	echo "equivalence: the RTL leaves values open, so an x of the reference may take any value"; \
fi; \
{ \
	echo "input_paths:"; \
	echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	echo "verilog_design1_top: '$(TOP)'"; \
	echo "verilog_design2_top: '$(TOP)'"; \
	echo "liberty_files: ['$(SLOW_CELLS)', '$(SLOW_MACROS)']"; \
	echo "mode: replace"; \
	echo "golden_x: $$golden_x"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk', 's_axi_aclk']"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0, test_mode: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(EQUIVALENCE_THREADS)"; \
	echo "budget_wall_s: $(EQUIVALENCE_WALL_SECONDS)"; \
	echo "report_json: equivalence.json"; \
	echo "log_file: equivalence.log"; \
} > $(EQUIV_DIR)/job.yaml

cd $$(realpath $(EQUIV_DIR)) && { \
	$(EQUIVALENCE) --config job.yaml > equivalence.out 2>&1; \
	status=$$?; \
	tail -n 5 equivalence.out; \
	test $$status -eq 0 || { echo "equivalence: exit $$status, and only 0 passes"; exit 1; }; \
}
touch $@
endef

EQUIVALENCE_SETTINGS = $(REFERENCE) $(EQUIVALENCE) $(EQUIVALENCE_THREADS) $(EQUIVALENCE_WALL_SECONDS) \
	| $(SYNTHESIS_VERSION) | $(EQUIVALENCE_VERSION)

# --------------------------------------------------------------------------
# Netlist against netlist
# --------------------------------------------------------------------------

# The ECO's layout netlist against the synthesized netlist of the same RTL.
# Spare flip-flops have no partner in the reference, so the registers are
# matched freely rather than one to one; the spares drive only their scan
# outputs, which are off in functional mode.
define run_netlist_equivalence
rm -rf $@ $(NETLIST_EQUIV_DIR)/in $(NETLIST_EQUIV_DIR)/job.yaml
mkdir -p $(NETLIST_EQUIV_DIR)/in
$(PYTHON) tools/remove_port.py $(NETLIST_EQUIV_REFERENCE) $(NETLIST_EQUIV_DIR)/in/golden.v --top $(TOP) --port scan_out
$(PYTHON) tools/remove_port.py $(NETLIST_EQUIV_NETLIST) $(NETLIST_EQUIV_DIR)/in/netlist.v --top $(TOP) --port scan_out
{ \
	echo "input_paths:"; \
	echo "  - ['in/golden.v']"; \
	echo "  - ['in/netlist.v']"; \
	echo "verilog_design1_top: '$(TOP)'"; \
	echo "verilog_design2_top: '$(TOP)'"; \
	echo "liberty_files: ['$(SLOW_CELLS)', '$(SLOW_MACROS)']"; \
	echo "registers: free"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "clock: ['clk', 's_axi_aclk']"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0, test_mode: 0}"; \
	echo "threads: $(EQUIVALENCE_THREADS)"; \
	echo "budget_wall_s: $(EQUIVALENCE_WALL_SECONDS)"; \
	echo "report_json: equivalence.json"; \
	echo "log_file: equivalence.log"; \
} > $(NETLIST_EQUIV_DIR)/job.yaml
cd $$(realpath $(NETLIST_EQUIV_DIR)) && { \
	$(EQUIVALENCE) --config job.yaml > equivalence.out 2>&1; \
	status=$$?; \
	tail -n 2 equivalence.out; \
	test $$status -eq 0 || { echo "equivalence: exit $$status, and only 0 passes"; exit 1; }; \
}
touch $@
endef
