# ==========================================================================
# combiner_equalizer.limits.toml
# Specification limits of the combiner and equalizer block
# ==========================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the modem top

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = ["axi_clk", "s_axi_aclk"]
modes          = ["func"]
period_ns      = 15.0              # core clock divided by two
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 7.5               # 133 MHz core clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# --------------------------------------------------------------------------
# Ports, functional mode
# --------------------------------------------------------------------------

[[timing.port]]
name     = ["br_*"]                # branch inputs from the resampler
modes    = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name      = ["eq_*"]               # equalized symbols to the demapper
modes     = ["func"]
output_ns = [0.0, 2.6]
load_ff   = 10

[[timing.port]]
name      = ["s_axi_*"]            # AXI4-Lite on axi_clk
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 20

# --------------------------------------------------------------------------
# Ports, scan shift mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_mbaud"  # FIGURE throughput_mbaud of the workload run
min    = 66.5

# Outline from the starting utilization, fixed at RTL freeze: 554,990 um2
# of cells (flops at scan area) / 0.52 + 453,851 um2 of SRAMs with 10 um
# halos = 1,521,139 um2 of L-shaped core; / 0.82 for the 40% x 45% notch =
# 1,855,048 um2 of bounding box at 1.6:1 (1,722.8 x 1,076.8 um); with the
# core margins and row rounding, a die of 1,730.40 x 1,084.86 um.
[[goal]]
figure = "die_area_um2"            # bounding box of the L
max    = 1880000
