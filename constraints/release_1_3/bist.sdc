# ==========================================================================
# bist.sdc
# Memory self-test bounds of release 1.3, functional mode
# ==========================================================================

# Every other self-test path (address, data, access enables, read data to
# the compare) is timed as any core_clk path.

# --------------------------------------------------------------------------
# SRAM self-test enables
# --------------------------------------------------------------------------

# Every path to these pins starts at the bist_enable register of u_mbist.
set bist_macros  [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
set bist_enables [get_pins -of_objects $bist_macros -filter "name == A_BIST_EN || name == B_BIST_EN"]

# The kit's Liberty gives A_BIST_EN and B_BIST_EN no timing check. The
# test changes them only in the cycle between two idle macro edges, and
# the change must settle before the setup window of the edge after it:
# 7.5 ns less 0.974 ns of control setup (slow corner), 0.25 ns of
# uncertainty and 0.3 ns of skew between the self-test and macro clock
# pins, rounded down.
set_max_delay 5.9 -ignore_clock_latency -to $bist_enables

# The change must also come after the hold window of the edge before it:
# 1.089 ns of data hold (slow corner, clock slew up to 0.19 ns), 0.05 ns
# of uncertainty and the same 0.3 ns of skew, rounded up.
set_min_delay 1.45 -ignore_clock_latency -to $bist_enables
