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
