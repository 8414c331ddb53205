# ==========================================================================
# combiner_equalizer.toml
# Sign-off configuration of release 1.3
# ==========================================================================

# A variant of signoff/combiner_equalizer.toml under the same locked limits,
# built from the 1.3 RTL through the whole flow
include = ["signoff/combiner_equalizer.limits.toml", "signoff/combiner_equalizer.supply.toml"]
name    = "combiner_equalizer-1.3"
design  = "designs/combiner_equalizer_1_3.json"

related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/release_1_3/synth/combiner_equalizer.v"
def   = "build/release_1_3/flow/final.def"
gds   = "build/release_1_3/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Goal of the release
# --------------------------------------------------------------------------

# Power on the workload at the typical corner, from a run without cell
# delays, so glitches are not counted.
#
# Release 1.2 signed 53.84 mW (R27), but its shared enable nets let the
# sign-off charge an SRAM access of duty d at d squared. Counted at the
# macros' clock edges on the workload and priced with the macro's typical
# Liberty (make sram-power-estimate), its SRAMs draw 12.64 mW where 6.47 mW
# were signed, so 1.2 draws 53.84 - 6.47 + 12.64 = 60.02 mW on the corrected
# basis. Release 1.3 is not a power change: its bound is that figure plus
# 0.5 mW for the idle self-test logic.
[[goal]]
figure = "power_mw"
max    = 60.52

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# The self-test bounds of constraints/release_1_3/bist.sdc are the only
# timing exceptions that 1.3 adds. Each is a set_max_delay or
# set_min_delay from the self-test registers to the A_BIST_EN and
# B_BIST_EN pins of the four SRAMs, whose Liberty holds no check there:
#   set_max_delay 5.9 ns  the change settles ahead of the setup window of
#                         the idle macro edge after it
#   set_min_delay 1.45 ns the change comes after the hold window of the
#                         idle macro edge before it
# No false or multicycle path covers a self-test path, and every other
# self-test path is timed at the 7.5 ns core period.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/release_1_3/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

# Both modes' SDCs hold every net to this transition
[timing]
max_slew_ns = 1.0

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.3/combiner_equalizer.lef"
built     = "build/release_1_3/views/combiner_equalizer.lef"

[[rebuilt]]
committed = "views/1.3/combiner_equalizer_slow.lib"
built     = "build/release_1_3/views/combiner_equalizer_slow.lib"

[[rebuilt]]
committed = "views/1.3/combiner_equalizer_fast.lib"
built     = "build/release_1_3/views/combiner_equalizer_fast.lib"

[[rebuilt]]
committed = "views/1.3/combiner_equalizer_shift_slow.lib"
built     = "build/release_1_3/views/combiner_equalizer_shift_slow.lib"

[[rebuilt]]
committed = "views/1.3/combiner_equalizer_shift_fast.lib"
built     = "build/release_1_3/views/combiner_equalizer_shift_fast.lib"

# --------------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------------

[[extra_bench]]
top      = "test_mode_tb"
files    = ["tb/test_mode_tb.sv"]
plusargs = ["+seed=1"]

# The design's bench holds eleven locked cases and the self-test case,
# which fill its twelve runs, so the locked case steer_fade runs here on
# the same locked testbench.
[[extra_bench]]
top      = "combiner_equalizer_tb"
files    = ["tb/release_1_1/combiner_equalizer_tb.sv"]
plusargs = ["+case=steer_fade +cases=tb/release_1_1/cases/"]

# The self-test in test mode, with both resets acting directly
[[extra_bench]]
top      = "test_mode_mbist_tb"
files    = ["tb/release_1_3/test_mode_mbist_tb.sv"]
plusargs = ["+release_offset=1000"]

# --------------------------------------------------------------------------
# Scan, added in the layout
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement, and the spare flops are stitched into them before the clock tree"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# The self-test watches a core release of its own, through a second
# two-stage synchronizer of rst_n on the core clock. Its output is data to
# the sequence and resets nothing.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_mbist.u_core_release.*"]
modes  = ["func"]
reason = "u_mbist synchronizes rst_n on its own two-stage synchronizer on the free core clock, only to see a core release during a test"

# The self-test takes the AXI reset through its own two-stage synchronizer
# on the core clock, whose output is data to the sequence.
[[crossing]]
scheme = "synchroniser"
from   = ["s_axi_aresetn"]
to     = ["u_mbist.u_axi_reset.*"]
modes  = ["func"]
reason = "u_mbist synchronizes s_axi_aresetn on its own two-stage synchronizer on the free core clock, and reads it as data"

# The second stage of the core reset synchronizer takes the first stage
# and the self-test's hold, the next state of BUSY, which is built of the
# registers below. The hold is low with no test, and a test keeps the
# core in reset through it for at most three core edges after the release.
[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
to       = ["u_core_reset.*"]
gated_by = ["u_axi.mbist_start", "u_mbist.busy", "u_mbist.start_seen", "u_mbist.stopped", "u_mbist.bist_enable"]
modes    = ["func"]
reason   = "rst_n enters the two-stage core reset synchronizer; the self-test's hold, from the START request and the self-test's state registers on related clocks, holds its second stage in reset while a test runs or ends"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
modes  = ["func"]
reason = "s_axi_aresetn is asynchronous and enters the AXI slave's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "test mode bypasses the synchronizers, so the pins reset the registers directly"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = [
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
  "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "addresses are of words, so bits 1:0 are ignored; no register is wider than 12 bits, so write data above bit 11 and the strobes of bytes 2 and 3 are never used"

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

[decks]
extra_rules = false
