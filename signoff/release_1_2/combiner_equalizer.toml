# ==========================================================================
# combiner_equalizer.toml
# Sign-off configuration of release 1.2
# ==========================================================================

# A variant of signoff/combiner_equalizer.toml under the same locked limits,
# built from the 1.2 RTL through the whole flow
include = ["signoff/combiner_equalizer.limits.toml", "signoff/combiner_equalizer.supply.toml"]
name    = "combiner_equalizer-1.2"
design  = "designs/combiner_equalizer_1_2.json"

related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/release_1_2/synth/combiner_equalizer.v"
def   = "build/release_1_2/flow/final.def"
gds   = "build/release_1_2/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Goal of the release
# --------------------------------------------------------------------------

# Power on the workload at the typical corner, from a run without cell
# delays, so glitches are not counted
[[goal]]
figure = "power_mw"
max    = 57.0

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
committed = "views/1.2/combiner_equalizer.lef"
built     = "build/release_1_2/views/combiner_equalizer.lef"

[[rebuilt]]
committed = "views/1.2/combiner_equalizer_slow.lib"
built     = "build/release_1_2/views/combiner_equalizer_slow.lib"

[[rebuilt]]
committed = "views/1.2/combiner_equalizer_fast.lib"
built     = "build/release_1_2/views/combiner_equalizer_fast.lib"

[[rebuilt]]
committed = "views/1.2/combiner_equalizer_shift_slow.lib"
built     = "build/release_1_2/views/combiner_equalizer_shift_slow.lib"

[[rebuilt]]
committed = "views/1.2/combiner_equalizer_shift_fast.lib"
built     = "build/release_1_2/views/combiner_equalizer_shift_fast.lib"

# --------------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------------

[[extra_bench]]
top      = "test_mode_tb"
files    = ["tb/test_mode_tb.sv"]
plusargs = ["+seed=1"]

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

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "each reset pin is asynchronous and enters its own two-stage synchronizer"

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
