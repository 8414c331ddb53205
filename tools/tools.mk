# ==========================================================================
# tools.mk
# Tool commands, versions and recipes
# ==========================================================================

# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

SYNTHESIS_THREADS   := 8
LAYOUT_THREADS      := 8
SIMULATOR_THREADS   := 4
EQUIVALENCE_THREADS := 8

# Synthesis takes the top, the RTL list, the SDC, the output folder and the thread count.
SYNTHESIS   := gatesyn tools/synthesize.tcl
REFERENCE   := gatesyn ref --threads $(EQUIVALENCE_THREADS)
LAYOUT      := laypnr -exit -no_init -threads $(LAYOUT_THREADS)
SIMULATOR   := poppy sim --threads $(SIMULATOR_THREADS)
EQUIVALENCE := eqcheck

# Versions are part of each stage's input sums, so a new tool reruns the stage.
SYNTHESIS_VERSION   = $(shell gatesyn --version)
LAYOUT_VERSION      = $(shell laypnr --version)
SIMULATOR_VERSION   = $(shell poppy --version)
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# --------------------------------------------------------------------------
# Kit views read by the tools
# --------------------------------------------------------------------------

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_MACROS   := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The netlist is removed first, so that a failed run leaves none behind.
define run_synthesis
rm -rf $@ $(SYNTH_DIR)/stages
printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
$(SYNTHESIS) $(TOP) $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTHESIS_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E '^(Warning|Note: \[FLOW-04[06]\])' $(SYNTH_DIR)/synth.log || true
cat $(SYNTH_DIR)/units.rpt
endef

SYNTHESIS_SETTINGS = $(SYNTHESIS) $(SYNTHESIS_THREADS) | $(SYNTHESIS_VERSION)

include tools/equivalence.mk
include tools/simulate.mk
include tools/scan.mk
include tools/gating_bench.mk

# --------------------------------------------------------------------------
# Layout log check
# --------------------------------------------------------------------------

LAYOUT_LOG_CHECK := tools/check_layout_log.sh
