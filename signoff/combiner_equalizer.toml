# ==========================================================================
# combiner_equalizer.toml
# Sign-off configuration of the combiner and equalizer
# ==========================================================================

include = "signoff/combiner_equalizer.limits.toml"
design  = "designs/combiner_equalizer.json"

related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/combiner_equalizer.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
reason = "the chains are stitched by location after global placement"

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
# Decks
# --------------------------------------------------------------------------

[decks]
extra_rules = false
