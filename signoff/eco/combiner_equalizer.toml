# ==========================================================================
# combiner_equalizer.toml
# Sign-off configuration of the 1.1 ECO
# ==========================================================================

# A variant of signoff/combiner_equalizer.toml under the same locked limits.
# The file's name makes the sign-off hold it to those limits, and the name
# below keeps its record rows and output folder apart from those of 1.0.
include = ["signoff/combiner_equalizer.limits.toml", "signoff/combiner_equalizer.supply.toml",
           "signoff/eco/combiner_equalizer.frozen.toml"]
name    = "combiner_equalizer-eco"
design  = "designs/combiner_equalizer_eco.json"

related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/eco/synth/combiner_equalizer.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Frozen 1.0 layout
# --------------------------------------------------------------------------

# Every 1.0 cell that the patch keeps stays where it was, and the ports,
# pins, outline and top supply layers are those of 1.0. Placement compares
# logic cells alone, so a 1.0 cell that the patch removes is listed under
# except by the name that the check prints, while a filler that a new cell
# or a decap replaces is not listed.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]

# --------------------------------------------------------------------------
# Goals of the ECO
# --------------------------------------------------------------------------

# The ECO is held to about a tenth of the 1.0 layout's 44,105 cells added
# (patch, spares, repair and clock buffers; decaps and fill are not counted)
# and to the removals of the patch with 5% to spare. Not one 1.0 cell may
# move: every stage legalizes with the 1.0 cells locked.
[[goal]]
figure = "cells_added"
min    = 1
max    = 4500

[[goal]]
figure = "cells_removed"
max    = 2100

[[goal]]
figure = "cells_moved"
max    = 0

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
committed = "views/1.1/combiner_equalizer.lef"
built     = "build/eco/views/combiner_equalizer.lef"

[[rebuilt]]
committed = "views/1.1/combiner_equalizer_slow.lib"
built     = "build/eco/views/combiner_equalizer_slow.lib"

[[rebuilt]]
committed = "views/1.1/combiner_equalizer_fast.lib"
built     = "build/eco/views/combiner_equalizer_fast.lib"

[[rebuilt]]
committed = "views/1.1/combiner_equalizer_shift_slow.lib"
built     = "build/eco/views/combiner_equalizer_shift_slow.lib"

[[rebuilt]]
committed = "views/1.1/combiner_equalizer_shift_fast.lib"
built     = "build/eco/views/combiner_equalizer_shift_fast.lib"

# --------------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------------

[[extra_bench]]
top      = "test_mode_tb"
files    = ["build/eco/src/tb/test_mode_tb.sv"]
plusargs = ["+seed=1"]

# --------------------------------------------------------------------------
# Scan, added in the layout
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement, and the ECO stitches its new flops into them"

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
