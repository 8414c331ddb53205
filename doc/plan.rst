.. ==========================================================================
.. plan.rst
.. Design plan with floorplan and clocking
.. ==========================================================================

========================================
Combiner and equalizer: design plan
========================================

1 Design
========

``combiner_equalizer`` is the space-diversity combiner and T/2-spaced LMS
equalizer of the receiver of a long-hop microwave backhaul modem. It takes
the main and diversity branches from the front end's resampler as 12-bit I
and Q at two samples per symbol, aligns them in whole samples and in
fractions of a sample, and combines them with a weight that a steering
controller moves toward minimum dispersion. The sum is equalized, and one
12-bit I and Q symbol per two input samples goes to the demapper, which is
placed in the notch of the block's L outline. An AXI4-Lite slave sets the
delays, step sizes and QAM order and reads back powers, the weight and the
taps. Ports, registers and arithmetic are given in the specification.

The block is hardened on IHP SG13G2 as one flat partition at 133 MHz
(7.5 ns), with about 32,000 standard cells planned and four
RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs. Setup is signed off at the slow
corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast corners.

The datapath is a stall pipeline. The input registers load in every cycle,
and every register behind them advances only on a sample step, a cycle in
which a sample is accepted. Latencies, windows and the adaptation delay are
counted in sample steps, so the output does not depend on the pattern of
gaps in ``br_valid``. One symbol leaves per two accepted samples, which is
66.5 Mbaud at the full input rate whatever the tap count.

1.1 Sources of figures
----------------------

Measured figures in this document name one of the runs below. Every other
figure is planned or derived in the text. Figures of the layout come from
R13, and those of R06 are kept where the text compares the two.

=====================================  ==========================================================
Run                                    Content
=====================================  ==========================================================
first synthesis (R02)                  synthesis of the RTL at commit 59e0178 with EQ_TAPS = 4
                                       at the slow corner (``make synth``), with cell counts by
                                       unit
trial netlist                          the netlist of the first synthesis
placed run of the trial netlist (R03)  the trial netlist through floorplan, scan insertion, power
                                       grid and placement (``make flow-place``), with ideal clocks
                                       and placement parasitics
first final run (R04)                  the trial netlist through clock tree, routing and repair to
                                       the GDS (``make flow-final``) and the sign-off, which
                                       passed
final run (R06)                        the synthesis of the RTL at commit dcc1add through every
                                       stage to the GDS (``make flow-final``), the hand-off views
                                       (``make views``) and the whole sign-off on commit d5a76d2,
                                       which passed
closure run (R09)                      the same synthesis at the fixed outline with the flow of
                                       commit 4fc6ce8, whose sign-off passed
final layout (R13)                     the same synthesis and constraints with the placement
                                       repair of commit ed5a2c7, and the whole sign-off, which
                                       passed and whose figures were recorded
equalizer trials                       synthesis of ``lms_equalizer`` alone at 4, 6, 8 and 10 taps
6-tap trial (R01)                      synthesis of the block at EQ_TAPS = 6
=====================================  ==========================================================

2 Units and data flow
=====================

The units are listed below in data-flow order, one module each. Latencies
are in sample steps and come from the RTL.

==================  ===================  ==============================================  ========
Instance            Module               Function                                        Steps
==================  ===================  ==============================================  ========
u_input             input_stage          port registers of ``br_*``, seven copies of     \-
                                         the sample step, settings in force
u_delay_main        delay_line           delay of 0 to 511 samples on the main branch    3
                                         in two SRAMs, delay 0 bypassed
u_delay_div         delay_line           the same on the diversity branch                3
u_farrow            farrow_interp        cubic Farrow interpolator on diversity,         6
                                         matching delay on main
u_combiner          branch_combiner      main gain, diversity weight, sum, window        2
                                         timing
u_detector          subband_detector     band powers at 0 and plus or minus fs/8         \-
u_steering          steering_controller  weight moves at each window end                 \-
u_equalizer         lms_equalizer        EQ_TAPS complex taps, adder tree, slicer,       5
                                         error, update, output registers
u_frac_delay        step_delay           FRAC beside its samples                         3
u_combiner_delay    step_delay           combiner settings beside their samples          9
u_equalizer_delay   step_delay           equalizer settings beside their samples         11
u_axi               axi_regs             AXI4-Lite slave, control and status registers   \-
u_axi_clock         clock_mux            test clock mux of the AXI domain                \-
u_core_reset        reset_sync           reset synchronizer of core_clk                  \-
u_axi_reset         reset_sync           reset synchronizer of axi_clk                   \-
inside the units    sram_2p_256x32       wrapper of the SRAM macro                       \-
inside the units    clock_gate           wrapper of sg13g2_slgcp_1                       \-
==================  ===================  ==============================================  ========

Samples enter on the west edge into ``u_input``, pass the two delay lines
and the interpolator, and meet in the combiner. The combined signal feeds
the equalizer, whose output registers drive ``eq_*`` on the notch edge, and
the detector, whose window powers drive the steering controller. The
controller returns the new weight to the combiner for the first sample of
the next window. Settings written over AXI take effect at a commit, which
copies them into the committed settings in ``u_axi`` and loads them into
``u_input`` as the settings in force. A core reset reloads the committed
settings, so uncommitted writes never take effect. From there each
setting travels through a ``step_delay`` chain beside the samples it
applies to.

Each complex multiplier of the equalizer's filter, and each of its update,
serves two taps. It takes the odd-t tap on the first step of a symbol and
the even-t tap on the second, so the equalizer holds EQ_TAPS / 2 complex
multipliers for the filter and as many for the update. The error of symbol
k updates the taps used from symbol k + 5 on (the specification, section
7.3), which leaves ten sample steps for the tap products, adder tree,
slicer, error broadcast, update products and tap write.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has the two clocks below. They are synchronous, so every
crossing between them is an ordinary timed path.

==========  ==============  =========  ==========================  =============================================
SDC name    Port            Period     Source                      Registers
==========  ==============  =========  ==========================  =============================================
core_clk    ``clk``         7.5 ns     modem top                   datapath, SRAMs, port registers, status
axi_clk     ``s_axi_aclk``  15 ns      ``clk`` divided by two at   AXI slave and control registers
                                       the modem top
==========  ==============  =========  ==========================  =============================================

A rising edge of axi_clk falls on every second rising edge of core_clk,
and both waveforms start at 0 in the constraints. The divider at the top
makes ``s_axi_aclk`` reach the block's pins between 0 and 0.6 ns after
``clk`` (planned window). The constraints model this as a source latency of
axi_clk, 0 ns minimum and 0.6 ns maximum, so the setup and hold of every
crossing are timed across the whole window. The hand-off notes state
the window that the top must keep.

While ``test_mode`` is high, ``u_axi_clock`` feeds the AXI domain from
``clk``. The shift mode then has one clock, the chains need no lockup
latch, and the top's divider plays no part in scan. The mux is a library
cell (sg13g2_mux2_1), so that case analysis in the constraints has a fixed
pin to act on.

The registers behind the input registers are clocked through 18 clock
gates (sg13g2_slgcp_1 in the ``clock_gate`` wrapper, final layout of R13).
The sample step enables them, except in the steering controller, whose
gates follow the window end.

3.2 Resets
----------

Each domain has its own asynchronous active-low reset pin, ``rst_n`` for
core_clk and ``s_axi_aresetn`` for axi_clk. ``u_core_reset`` and
``u_axi_reset`` pass the assertion as well as the release through two
stages on their own clock. Every register therefore enters and leaves reset
just after an edge of its own clock, and nothing that the other domain or
the demapper samples changes between edges. Both clocks must run while a
reset is asserted. In test mode a mux bypasses each synchronizer and the pin
acts directly. What a reset of one domain alone does is given in the
specification, section 8.

The path from each reset pin to the first stage of its synchronizer is
bounded to one period of its clock, and it has no hold check, because the
synchronizer takes either edge.

3.3 Modes
---------

The two timed modes are listed below.

======  ============  ============  ======================================  ===========================
Mode    test_mode     scan_en       Clocks                                  Constraints
======  ============  ============  ======================================  ===========================
func    0, by case    0, by case    core_clk 7.5 ns, axi_clk 15 ns          ``constraints/func.sdc``
        analysis      analysis
shift   1, by case    free          core_clk 40 ns (25 MHz), on ``clk``     ``constraints/shift.sdc``
        analysis                    only
======  ============  ============  ======================================  ===========================

In the shift mode every port has 12 ns in and out of the 40 ns period, and
both reset pins are bounded to the 28 ns that remain.

4 Timing budgets
================

The budgets below are setup budgets at the slow corner, with 0.25 ns setup
uncertainty and 5% late derate. Port budgets are taken against the mean
clock arrival at the block's registers, and 0.3 ns is the planned setup
time of a scan flop.

=====================================  ===============================================  ===================
Path                                   Derivation (ns)                                  Budget
=====================================  ===============================================  ===================
``br_*`` port to input register        7.5 - 3.4 input delay - 0.25 - 0.3               3.55 ns
``eq_*`` output register to port       7.5 - 2.6 output delay - 0.25                    4.65 ns, clock to
                                                                                        output included
``s_axi_*`` port to slave register     15 - 7.5 input delay - 0.25 - 0.3                6.95 ns
slave register to ``s_axi_*`` port     15 - 7.5 output delay - 0.25                     7.25 ns
SRAM read data to register             7.5 - 0.25 - 5.55 x 1.05 clock to DOUT - 0.3     1.12 ns for wire
                                                                                        and skew
core_clk to axi_clk, setup             7.5 from a core edge to the next axi edge        6.95 ns
                                       - 0.25 - 0.3, capture at 0 ns arrival
core_clk to axi_clk, hold              capture up to 0.6 ns late, + 0.05 uncertainty    shortest path 0.65
                                                                                        ns over the hold
                                                                                        time
axi_clk to core_clk, setup             7.5 - 0.6 late launch - 0.25 - 0.3               6.35 ns
sample step                            7.5 - 0.25 from a step register to every clock   7.25 ns, less clock
                                       gate enable                                      to output and setup
error broadcast                        7.5 - 0.25 per hop, two hops                     7.25 ns a hop, less
                                                                                        clock to output and
                                                                                        setup
=====================================  ===============================================  ===================

The SRAM gives its read data 5.25 to 5.55 ns after the read clock (slow
library, over its range of clock slew and load), which leaves about 1.1 ns
after derate and setup. The read data are therefore registered at the macro
edge with no logic in front, and the read registers stand in the channel
next to the DOUT pins. The write port asks for up to 1.03 ns of hold on its
data inputs and 0.85 ns on its addresses (slow library), which hold repair
after the clock tree must cover.

Hold is repaired after the clock tree, after global routing and once more
on the routed layout, each time to a margin of 0.15 ns at both corners and
across the axi_clk window (0.1 ns in R06). From the clock tree on, only
hold repair may use the delay cells (sg13g2_dlygate4sd*), because on a path
that also needs speed they cost setup slack. The repair on the routed
layout also times the shift mode at both corners. The functional
constraints hold ``scan_en`` at 0, so only this repair covers the scan
enable paths. The margin, held against the SRAMs' long hold times and
against capture up to 0.6 ns late in axi_clk, takes 2,262 cells in the
final layout of R13, 1,536 buffers and 726 delay cells (1,195 in R06).

The axi_clk window moves setup and hold in opposite directions. A path from
core_clk to axi_clk has its least setup time when ``s_axi_aclk`` arrives
early and its hardest hold when it arrives 0.6 ns late, while a path from
axi_clk to core_clk loses the 0.6 ns from its setup.

``br_valid`` is registered in seven copies, one for each group of units
that uses the step. The wire from the pin to a copy lies in the 3.55 ns
input budget, and the wire from a copy to its clock gates and enables in
one cycle. Across the L these wires run round the SRAM column and the notch
for up to 2.2 mm (planned). In the placed run of the trial netlist the
copies stand between 12 and 1,022 um east of the west edge, near the gates
that they enable, and the farthest is 1.41 mm (Manhattan) from the
``br_valid`` pin. In R13 the valid broadcast keeps 5.278 ns of setup slack
at the slow corner (broadcast slack and fanout, section 2), against
4.849 ns in R06.

The error register is copied into EQ_TAPS / 2 operand registers, one for
each complex update multiplier, on the next step. Each copy feeds the four
real multipliers of its tap pair, 2 x EQ_TAPS real multipliers in all
(8 at EQ_TAPS = 4). Each hop takes one cycle, the first with wire alone
and the second with the multiply. In R13 the hop through the multipliers
keeps 0.714 ns of setup slack at the slow corner (0.602 ns in R06).

Setup repair aims 0.3 ns past zero slack, the band in which an endpoint
counts as near-critical (0.1 ns in R06). Both modes hold every net to
1.0 ns of transition, well inside the library's 2.5 ns. At a 7.5 ns period
a slower edge means a weak driver on a long wire, whose delay swings widely
with load and corner. Repair keeps 15% inside the slew and capacitance
limits, because the sign-off extracts the slow corner at 1.12 times the
nominal capacitance that the flow extracts. In R13 no pin exceeds the
limit, and the slowest edge is 0.929 ns, at the D pin of
``u_delay_div.bypass_sample_2[0]`` at the slow corner.

These margins apply from the clock tree on. Placement, where the clocks are
still ideal, repairs to the limits alone and may use the delay cells,
because a placed netlist repaired with the margins left the equivalence
check without an answer. The placement repair of R13 inserted no delay
cell.

The clock tree grows from ``clk`` with at most eight loads on a buffer and
a skew limit of 0.08 ns (0.15 ns in R06). The tree builder holds part of
the limit back for what repair and routing add, and in R13 it built the
tree of core_clk with 711 buffers and 52.6 ps of skew.

The sign-off of R13 times the final layout with its own extraction, in
both modes and at the slow, typical and fast corners, and every path meets
its budget. Its main timing figures are compared with those of R06 below.

=============  =========  =========  ====================================================
Figure         R13        R06        Where in R13
=============  =========  =========  ====================================================
setup slack    +0.349 ns  +0.181 ns  slow corner, port ``s_axi_araddr[2]`` to
                                     ``u_axi.s_axi_rdata[8]``
hold slack     +0.165 ns  +0.139 ns  fast corner, ``u_combiner_delay.g_stages.stage[103]``
                                     to ``stage[74]``
clock latency  1.494 ns   1.440 ns   mean arrival of core_clk at the slow corner
clock skew     0.103 ns   0.125 ns   sign-off figure
port skew      0.063 ns   0.063 ns   largest offset of a port register from the mean
                                     arrival of its clock, in the shift mode
=============  =========  =========  ====================================================

In the shift mode every flop is a port register, through the scan chains.
The functional port registers, which set the port budgets, lie within
0.040 ns of the mean arrival for core_clk and 0.007 ns for axi_clk at the
slow corner.

The worst setup path of R13 stays within 110 um of the south edge. It
enters at the pin of ``s_axi_araddr[2]`` (x = 1,069 um), runs through the
address decode and the read multiplexer as far west as x = 597 um, and
ends at the read data register at x = 1,160 um. The worst path of core_clk
keeps +0.651 ns, from ``u_detector.sum_pos[4]`` to
``u_steering.half_dispersion[31]``. In R06 the worst path ran from
``u_equalizer.even_tap_i[31]`` below the notch to ``u_axi.s_axi_rdata[4]``
in the south-west (section 6.5). The worst hold path of R13 joins two
stages of the combiner's settings delay, with no cell between them, near
the south-west corner (x = 41 to 52 um, y = 136 to 147 um).

5 Sizing
========

The equalizer's tap count moves the size most. It may be set from 4 to 10
after trial synthesis, and it is set to the value whose cell count lies
nearest the planned 32,000. The first synthesis (R02) at EQ_TAPS = 4 gave
36,556 cells, and the 6-tap trial (run R01) gave 43,591 cells, so
EQ_TAPS = 4. Every tap serves the equalizer.

The cost of a tap is shown by the equalizer trials below.

=======  ======  =========  ==========
Taps     Cells   Registers  Area (um2)
=======  ======  =========  ==========
4        15,413  1,007      185,095
6        22,773  1,301      265,496
8        30,198  1,593      347,725
10       37,527  1,887      427,210
=======  ======  =========  ==========

Each tap adds about 3,700 cells and 147 registers, with every multiplier
already serving two taps.

The cells of the first synthesis (R02) are listed below by unit. Areas
count the flops before the scan swap.

==================  ======  =========  ==========  ======
Instance            Cells   Registers  Area (um2)  SRAMs
==================  ======  =========  ==========  ======
u_equalizer         14,924  1,007      180,696     0
u_farrow            6,838   652        91,439      0
u_steering          4,724   493        63,178      0
u_combiner          4,557   202        51,094      0
u_detector          2,613   428        42,039      0
u_axi               992     128        13,896      0
u_input             523     184        11,984      0
u_delay_main        294     139        8,186       2
u_delay_div         292     136        8,041       2
u_combiner_delay    262     261        12,826      0
u_equalizer_delay   78      77         3,803       0
u_frac_delay        25      24         1,207       0
u_core_reset        3       2          116         0
u_axi_reset         3       2          116         0
u_axi_clock         1       0          18          0
top level           427     0          3,547       0
total               36,556  3,735      492,185     4
==================  ======  =========  ==========  ======

The unit counts leave out the netlist's 533 buffers and 2 tie cells, so the
trial netlist holds 37,091 standard cells. The synthesis of the RTL at
dcc1add, which R06 and R13 lay out, gives 37,001 standard cells with 3,795
registers. The final layout of R13 places 44,101 without fill (42,355 in
R06), after the tie cells, the scan enable tree, the antenna diodes of the
inputs, the clock tree, and the repair and hold buffers.

Synthesis leaves one tie cell for each value, whose net reaches every
constant pin, such as the reset pins of registers without a reset. The
timer gives a constant net no slew, so repair would string buffers along
such a net unchecked. Before global placement the buffers behind a tie are
therefore removed, every constant load gets a tie cell of its own, which
the placer puts beside it, and the tie nets are marked don't-touch. The
final layout of R13 holds 1,436 tie cells.

6 Floorplan
===========

6.1 Outline
-----------

The outline is an L, a box of 1.6 to 1 without its north-east corner of 40%
of the width by 45% of the height, so the L keeps 82% of the box. It was
sized at RTL freeze (commit dcc1add) from the standard-cell area at 52%
utilization plus the SRAMs with their halos, and the die has been fixed in
the layout settings since. The cell area counts every flop at the area of
its scan twin, because the scan swap follows the floorplan.

The sizing is derived below. Figures come from the floorplan stage of R13,
the same as that of R09, which repeats the sizing from the synthesis of the
RTL at dcc1add, and the targets from the layout settings. The values are
rounded from the exact figures of the floorplan stage.

=====================================================  =======================================
Step                                                   Value
=====================================================  =======================================
standard-cell area, flops at scan area                 554,990 um2
divided by 0.52                                        1,067,289 um2
four SRAMs with 10 um halos, 4 x 722.83 x 156.97 um    453,851 um2
area of the L                                          1,521,140 um2
bounding box, divided by 0.82                          1,855,049 um2
core at 1.6 to 1, on 285 rows of 3,589 sites           1,722.72 x 1,077.30 um
die, with margins of 3.84 and 3.78 um                  1,730.40 x 1,084.86 um, 1,877,242 um2
notch, from (1,038.24, 597.24) to the die corner       692.16 x 487.62 um
drawn L                                                1,539,731 um2, 82.0% of the die box
rows after the notch and SRAM cuts                     1,059,013 um2
utilization of the rows                                52.4% at floorplan, 60.0% in the
                                                       final layout of R13 (57.4% in R06),
                                                       fill excluded
=====================================================  =======================================

The floorplan stage still computes the area that the cells need, and it
stops when the cells at scan area fill more than 53% of the rows of the
fixed die. With the die fixed, a new netlist moves neither the outline nor
the pins that the hand-off notes give. The specification's limits hold the
outline as a goal, a die of at most 1,880,000 um2, which the sign-off of
R13 confirms. The sign-off counts the cells of R13 without fill and the
SRAMs against the whole core box, notch included, and gives 55.0% of the
core (53.5% in R06).

The planning figures of 63.5 um2 a scan flop and 11 um2 for each other
cell gave 0.56 mm2 of cells and a box near 1,730 by 1,080 um, within 0.5%
of each side of the die. The trial netlist of R03 and R04 had 551,066 um2
of cells at scan area and a die of 1,726.08 by 1,081.08 um, in which the
placed positions of section 4 are given.

6.2 Notch
---------

Nothing of the block lies in the notch. It carries a hard placement
blockage and obstructions on Metal1 to TopMetal1, which start one track
(0.42 um) inside its edge so that the pins on the edge keep their spacing.
Rows beside and below the notch end one margin short of it. TopMetal2
stays free over the whole block for the top. The LEF abstract describes the
L with an OVERLAP shape, so that the top can place the demapper in the
notch.

6.3 SRAM column
---------------

The four SRAMs (702.83 by 136.97 um each) stand in one column at the west
edge, at x = 13.92 um, one halo and a site boundary from the core edge. They
form two pairs, diversity above main, because the branches enter on the
west edge and each pair serves one branch. The floorplan script finds the
branch of each SRAM by tracing its write data back to the ``br_div_*`` or
``br_main_*`` ports.

In a pair the lower SRAM is mirrored (MX, pins up) and the upper one is not
(R0, pins down), so both pin rows face one channel of 60.48 um (16 rows).
The halos take 10 um from each side, which leaves 40.48 um of rows for the
write data, addresses and read registers. During global placement a region
over each channel holds the cells on that pair's SRAM pins (196 cells each
in R13, as in R06, where they took 26% of the channel) and keeps other
cells out. The backs of the two pairs meet across two halos.

The SRAM positions, the same in R06 and R13, are listed below.

==================================  ======  ==========  ==============  ==============
Instance                            Pair    Orient      y from (um)     y to (um)
==================================  ======  ==========  ==============  ==============
u_delay_main.u_bank_high.u_macro    main    MX          381.79          518.76
u_delay_main.u_bank_low.u_macro     main    R0          579.24          716.21
u_delay_div.u_bank_high.u_macro     div     MX          736.21          873.18
u_delay_div.u_bank_low.u_macro      div     R0          933.66          1,070.63
==================================  ======  ==========  ==============  ==============

With its halos the column spans x = 3.84 to 726.75 um and y = 371.79 to
1,080.63 um. It leaves 368 um below it for the south-west region.

6.4 Regions
-----------

Each region is sized from its units' cell area in the first synthesis at
the core's 52% utilization. The planned regions and the final layout of R13
are compared below. Placed positions in um are the 10th to 90th
percentiles of the positions of the unit's cells, found by the prefix of
their instance names. Tie cells carry names of their own, so they count in
no unit.

=========================================  =============================  ============  ===========================================
Region                                     Units                          Area at 52%   Final layout (R13)
=========================================  =============================  ============  ===========================================
SRAM channels                              delay lines                    31,200 um2    108 of the 286 cells of the main line and
                                                                                        120 of the 289 of the diversity line in
                                                                                        their channels, and 178 of the main line
                                                                                        just below the column
west edge at the channel mouths            input stage                    23,000 um2    port registers at x = 27 to 131,
                                                                                        y = 542 to 913, and the unit as a whole,
                                                                                        mostly settings, at x = 305 to 533,
                                                                                        y = 25 to 302
south-west, below the column               AXI slave, detector, steering  229,100 um2   combiner here (x = 275 to 682,
                                                                                        y = 198 to 323), steering controller along
                                                                                        the south edge (x = 161 to 1,063,
                                                                                        y = 25 to 176)
east of the column, into the bottom bar    interpolator, matching delay,  308,400 um2   interpolator as planned (x = 787 to 1,003,
                                           combiner, settings delays                    y = 546 to 1,004), detector below it
                                                                                        (x = 800 to 1,004, y = 240 to 471)
bottom bar east, below the notch           equalizer, output registers    347,500 um2   as planned (x = 1,163 to 1,646,
                                           on the notch edge                            y = 100 to 520)
south edge, about the AXI pins             \-                             \-            AXI slave (x = 526 to 1,227,
                                                                                        y = 28 to 119)
=========================================  =============================  ============  ===========================================

Only the channel regions are set by the floorplan. The other regions come
from timing-driven placement. In R13, as in the placed run of the trial
netlist (R03), it puts the combiner south of the column and the detector
east of it, below the interpolator. The steering controller lies along the
south edge. The AXI slave follows its pins, which are centred on the
notch's inner edge (section 6.5), so the slave and its read multiplexer lie
between the equalizer and the detector.

The placement of R13 is shown below, with the cells coloured by unit and
the worst setup path of section 4.

.. figure:: layout_units.png
   :width: 100%

   Standard cells of R13 by unit, and the worst setup path at the slow corner

6.5 Pins
--------

Pins are on routing tracks and one micron long. The sides are listed
below, and the hand-off notes give every coordinate.

===============================  =============================  =========  =======  =====
Side                             Ports                          Layer      Pitch    Pins
===============================  =============================  =========  =======  =====
west edge                        ``br_div_*`` at the diversity  Metal3     2.1 um   49
                                 channel mouth, ``br_main_*``
                                 at the main channel mouth,
                                 ``br_valid`` between the
                                 pairs
inner edge of the notch          ``eq_valid``, ``eq_i``,        Metal3     2.1 um   25
                                 ``eq_q``, from 10 um above
                                 the inner corner
south edge, centred on the x of  ``s_axi_*``, with              Metal2     4.8 um   108
the notch's inner edge           ``s_axi_aclk`` and
                                 ``s_axi_aresetn`` first
south edge, west of the AXI      ``clk``, ``rst_n``,            Metal2     4.8 um   20
pins                             ``test_mode``, ``scan_*``,
                                 20 um from the AXI pins
whole L                          VDD, VSS                       TopMetal1  50 um    \-
===============================  =============================  =========  =======  =====

In R13 the AXI pins run from x = 781.44 to 1,295.04 um, centred on the
notch's inner edge at x = 1,038.24 um, and the clock, reset, test and scan
pins from x = 665.28 to 756.48 um. The slave reads most of its status
words from the equalizer below the notch and from the detector west of it,
so its read multiplexer then lies between its sources. In R06 the AXI pins
lay below the SRAM column, and the taps and status words crossed the die
to the read multiplexer in the south-west.

Each of the 128 inputs has an antenna diode (sg13g2_antennanp) placed at
its pin, beside the port buffer. A top-level net into an input ends on a
gate of the block, which the top's antenna check cannot see in the
abstract, and the diode protects that gate whatever the length of the
top's net.

6.6 Routing layers
------------------

Signals and clocks route on Metal1 to Metal5. TopMetal1 carries the supply
stripes, and TopMetal2 belongs to the top. The SRAMs block Metal1 to Metal4,
so the step and error wires that pass the column or the notch run in the
channels or on Metal5 between the supply straps.

In R13 the router lays 1.72 m of wire on Metal1 to Metal5, 0.69 m of it on
Metal3, with 307,196 vias, and ends with 0 violations (1.72 m and 302,872
vias in R06). The layer adjustments of the layout settings hold back part
of the capacity for pin access (Metal2 60%, Metal3 50%, Metal4 and Metal5
15%). The global route leaves no gcell edge short of tracks. Before the
repair it uses 90 tracks of the held-back capacity on 50 edges, and after
it 48 tracks on 48 edges, most of them at the west edge beside the lower
main SRAM. Its tightest spot, on the west edge just above the south-west
corner of the SRAM column, reaches 86% of what detailed routing can fill.
The usage of the first global route of R13 is shown below.

.. figure:: layout_congestion.png
   :width: 100%

   Global-route usage against capacity per gcell in R13, before the repair

Sign-off finds 0 DRC errors and a clean LVS on the GDS of R13. It checks
the SRAMs as black boxes, and runs neither the kit's extra rules nor the
density rules.

6.7 Power grid
--------------

The grid has the three levels below.

=========  ==========  ========  ==============  ==========================================
Layer      Direction   Width     Pitch per net   Use
=========  ==========  ========  ==============  ==========================================
Metal1     horizontal  0.44 um   7.56 um         followpin rails on every row edge
Metal5     horizontal  2 um      20 um           straps over each SRAM, crossing its Metal4
                                                 supply pins
TopMetal1  vertical    5 um      50 um           stripes over the whole L, the block's
                                                 supply pins
=========  ==========  ========  ==============  ==========================================

VDD and VSS stripes alternate 25 um apart. The stripes east of the notch
edge stop below the notch. Each crossing of a rail with a stripe of its net
carries a via stack from Metal1 to TopMetal1. The SRAM straps join the
macro's Metal4 pins below and TopMetal1 above. VDD! covers only the third
of the macro next to its pin edge, so the 20 um pitch leaves at least two
straps of each net across it in either orientation.

The limit is a static drop of 3% on each rail, counted from the points
where the top feeds the block, at the typical corner, which is 36 mV of the
1.2 V supply. The grid is sized for a local density of 5 W/mm2 (planned),
more than 100 times the 0.039 W/mm2 average of R13 (59.30 mW over the L).
Each crossing of a rail with a stripe then feeds 50 um of a rail that
serves two rows (7.56 um), that is 378 um2 and 1.58 mA. The drop is
estimated below with the kit's LEF resistances.

==================================  ==================================================  ========
Part                                Derivation                                          Drop
==================================  ==================================================  ========
via stack, Metal1 to TopMetal1      Via1 to Via4 with 12 cuts of 20 ohm each            11.8 mV
                                    (6.67 ohm), TopVia1 with 5 cuts of 4 ohm
                                    (0.8 ohm), 1.58 mA
Metal1 rail between two stripes     0.135 ohm/sq over 0.44 um, 31.5 uA/um over 50 um    3.0 mV
                                    fed at both ends, i r L^2 / 8
total per rail                                                                          14.8 mV
==================================  ==================================================  ========

The hand estimate of about 15 mV at the planned density is 1.2% of the
supply and leaves 21 mV. Most of it sits in the via stacks, which is why
the stripes are wide (more cuts) and close (short rails).

The top joins the stripes from TopMetal2 straps that run east to west over
the block, 10 um wide, one for each net every 100 um, VDD from y = 50 um
and VSS from y = 100 um. The sign-off of R13 holds the supply only where
these straps cross the TopMetal1 stripes of their net, at 304 points on VDD
and 280 on VSS, so its drop includes that along the stripes between the
straps. The worst drop is 0.819 mV on VDD (0.068% of the supply), at the
port buffer of ``br_div_i[0]`` on the west edge, and 0.435 mV on VSS
(0.036%), at a clock buffer of the combiner below the SRAM column. R06, fed
over every TopMetal1 pin, gave 0.575 mV (0.05%). The power behind these
drops, 59.30 mW on the workload at the typical corner (56.10 mW in R06), is
split below by kind and by group of cells. Glitch power is left out,
because the activity comes from a simulation without cell delays.

==========  =========  ===========  =========
Kind        Power      Group        Power
==========  =========  ===========  =========
internal    41.6 mW    clock tree   10.6 mW
switching   17.6 mW    registers    24.9 mW
leakage     0.01 mW    logic        17.4 mW
\-                     SRAMs        6.4 mW
total       59.30 mW   total        59.30 mW
==========  =========  ===========  =========

The 3% limit is shared between the levels, because their drops add. The
block's 0.819 mV counts from the crossings of the top's straps, and the
drop in the straps and in the top's supply network above them adds to it,
so almost all of the 3% is left to the top. The hand-off notes
give the straps that the top must provide.

7 Test
======

Every flop is a scan flop. The scan stage swaps each flop for its scan
twin (sg13g2_sdfrbpq_1 or _2 in the final netlist of R13) after the
floorplan and before the power grid, and wires its scan enable. After
global placement the flops are ordered along a path through horizontal
bands of five rows, west to east and back, and cut into eight chains from
``scan_in[n]`` to ``scan_out[n]``. The chains may differ by at most 10%.
In the final netlist of R13 the 3,795 flops form chains of 474 and 475.
A shift simulation of the final netlist flushes every chain
(``make scan-flush-final``), which passed on R13.
A chain never ends on the first stage of a reset synchronizer. ``scan_en``
reaches the flops through a tree of sg13g2_buf_4 with a fanout of at most
eight, built along the same path, and repair then resizes its buffers. Its
paths get hold repair in the shift mode (section 4).

In test mode the AXI domain runs on ``clk`` and both synchronizers are
bypassed, so the chains mix both domains freely. The clock gates take
``scan_en`` on their test enable and pass every edge while it is high. The
chains shift at 25 MHz on ``clk`` alone. The SRAMs are not in the chains.
In releases 1.0 to 1.2 their BIST is held off in the wrapper; release 1.3
tests them through their BIST ports (section 10).

8 Release 1.1
=============

Release 1.1 corrects three functional defects of 1.0 (design review, items
E1 to E3) as an ECO on the routed 1.0 database. The outline, pins, SRAMs,
power grid and the place of every 1.0 cell that the fix keeps stay as they
are, and the 1.0 sources, constraints and scripts are unchanged, so make
still rebuilds 1.0 byte for byte.

The diversity branch gets a delay line of its own
(``diversity_delay_line``). Its ring of 512 words is split on address bit
0 across the two SRAMs of the branch, even samples in one and odd in the
other, so that each step reads x[n - Dd] and x[n - Dd - 1] from the two
read ports. The interpolator keeps the four points of the previous sample
in four history registers and forms the new points from the two reads and
that history, as the interface specification (section 4.2) gives. The main
branch keeps its 1.0 delay line, banked on address bit 8. The SRAMs are
the same four instances in the same places, and only their address and
enable nets change. The AXI slave loads its control registers from the
committed settings during an AXI reset, the input stage loads the settings
in force one edge longer after a core reset, and the steering controller
decides a pending trial when steering is off.

The ECO runs in five stages on the 1.0 database (``flow/eco_*.tcl``):

=======  ================================================================
Stage    Work
=======  ================================================================
logic    the changed cones of the 1.1 netlist in, the dead logic out, new
         cells placed near their logic with every 1.0 cell locked, new
         flops on nearby clock leaves
spares   spare clusters across the L, every new and spare flop stitched
         into the eight chains
repair   slew, load, setup and hold repair of what changed
route    decaps in the free sites, incremental global and detailed route,
         antenna repair, post-route repair, filler cells
finish   the 1.0 finish script and GDS stream
=======  ================================================================

The functional patch is computed by ``scripts/eco_patch.py`` from the 1.0
and 1.1 synthesized netlists. Each endpoint whose cone is proved unchanged
keeps its 1.0 logic, and the others take the cells of the 1.1 netlist.
Each spare cluster holds a two-input NAND, NOR and exclusive OR, an
inverter, a buffer, a two-input multiplexer and a scan flop with reset,
with their inputs tied and outputs open, so that a later fix can be made in
metal alone. The clusters take about 1% of the cell area.

9 Release 1.2
=============

Release 1.2 lowers the block's power with the function of 1.1 unchanged,
bit for bit, in the outline, pins, pin order, SRAM places, power grid and
strap feed points of 1.1, so that the top can take it in place of 1.1. The
target is at most 57.0 mW on the sign-off's workload at the typical corner
(1.1: 66.3 mW in R19, 1.0: 59.3 mW). The power is counted from activity
without cell delays, so glitches are not included.

The power of 1.1 was read first (``runs/07_power_reading.rst``): by group,
by unit, and for the registers by how often they load on the workload.
Each change below is made at a cause that the reading shows.

====  ==========================================================  ==============================================
No.   Cause                                                       Change
====  ==========================================================  ==============================================
P1    The split diversity ring reads its older word at every      The older read is enabled only on a step whose
      sample, although the interpolator uses it only after a      delay falls or jumps, from the comparison that
      fall or a jump of the bulk delay.                           selects the points.
P2    The settings chains that travel with the samples shift      Each chain is clocked only while a change is in
      equal values at every step.                                 flight in it, several changes included.
P3    Registers that load rarely are clocked at every edge.       They are gated on their load condition, the
                                                                  reload in an AXI reset and the clear of both
                                                                  resets included.
P4    Logic whose result is taken on a rare enable.               Operands held where the reading shows power.
P5    Clock buffers behind a gate toggle unless the gate sits     Each new gate drives its own branch from the
      above them.                                                 root, its enable timed, its test enable on
                                                                  ``scan_en``.
====  ==========================================================  ==============================================

The AXI slave keeps its free clock. Gates on its control, committed and
read-data registers put almost every axi_clk register behind a gate, and
the tree builder then balances the rest to them, which moved the mean
axi_clk arrival by 301 ps in the first 1.2 layout (R25).

No operand isolation is placed on the equalizer's shared multipliers, on
the detector's per-block arithmetic or on the equalizer's error path. Each
shared multiplier takes the odd-phase tap on a symbol's first sample and
the even-phase tap on its second, the per-block arithmetic runs 256 times
in each window, and the error path closes with 0.7 ns to spare at the slow
corner.

Release 1.2 is built from its RTL through the whole flow, not as an ECO,
because gating moves the clock of many registers. Its RTL is
``rtl/release_1_2/`` for the files that differ from 1.0, with the others
from ``rtl/``, and its testbench is the locked 1.1 bench
(``tb/release_1_1/``) with every case. The gates and read enables are
tested by a bench of their own beside it. The floorplan, grid and pin
scripts are those of 1.0, the spare clusters and decaps go in as in 1.1,
and project checks compare the 1.2 pins and supply feed points with 1.1's.
The top resolves its port budgets from the block's mean clock arrival, so
each clock's mean arrival at each corner must stay within 50 ps of 1.1's,
and the hand-off notes list every timing-model arc that moves by more than
20 ps.

10 Release 1.3
==============

Release 1.3 adds a memory built-in self-test (MBIST) of the four SRAMs,
with the function of 1.2 unchanged bit for bit, in the outline, pins, pin
order, SRAM places, power grid and strap feed points of 1.2, so that the
top can take it in place of 1.2. The interface specification, section 13,
gives its registers and sequence. Nothing in 1.2 tests the 32,768 bit
cells: their BIST pins are tied off, they are outside the chains, and
their read data are unknown in scan capture.

The unit ``mem_bist`` (instance ``u_mbist``) runs on the core clock. It
drives every macro's BIST pins on both ports and compares the port-B read
data of each bank. Its reset is the AXI reset, taken into the core domain
by a synchronizer of its own, so that it runs while the core is held in
reset. A second synchronizer of its own takes ``rst_n`` and shows it a
core release during a test. Both act at clock edges, since BIST_EN and the
access enables may change only with an idle edge on each side, and an
asynchronous reset would drop them at once. The AXI domain keeps only the
decode of START, and the slave reads the results from ``u_mbist`` over the
timed path from the core clock, because a read element compares one word
in every core cycle.

The core's reset synchronizer (``core_reset_sync``) takes a hold from
``u_mbist`` at its second stage: while a test runs, and at the edge that
starts one, the second stage keeps the core in reset. A test that a core
release aborts therefore ends its exit before the first functional access.
With no test the hold is low and the core leaves reset at the edges of
1.2. The hold enters the synchronizer at a flop input, so the core reset
cannot glitch. BIST_EN has no reset of its own. Should it power up high
with BUSY low, the hold takes that state as a test in its exit: BUSY
rises, the SRAM clocks run and the core is held until BIST_EN has fallen.
BIST_EN falls only at an edge at which the core is in reset, or in test
mode, where the tester's rule of the specification, section 13.6, keeps
samples off the exit edges.

Each macro takes its BIST_CLK from its CLK net, because BIST_EN selects
between the two inside the macro and the kit's Liberty times the read data
from CLK alone. Each delay line's SRAM clock gate is also enabled from the
edge that starts a test to the end of its exit, so that every macro sees an
idle edge before BIST_EN rises even when its clock was stopped in the core
reset. The registers behind that gate that have a reset (the delay lines'
selects, live flags and outputs, and the diversity line's previous delay)
advance only on a step, since in test mode the core leaves reset at a
release while the exit still keeps the gate open. ``u_mbist`` sits on its
own clock gate, on a branch of its own from the root, enabled while a test
runs, a START is pending or the AXI reset is seen, with its test enable on
``scan_en``; on the workload it draws leakage only.

Each functional port is enabled by its MEN alone, with the operation pins
static (A_WEN high and A_REN low, B_REN high and B_WEN low), as the kit's
table allows. The sign-off's power then charges each access at its duty,
where 1.2's shared enable nets were charged at the square of it. The BIST
pins instead drive BIST_WEN of port A with its BIST_MEN and BIST_REN of
port B with its BIST_MEN, so that on the workload both ports' BIST pins are
all low. The Liberty charges an idle edge nothing in that state, and 0.3 to
0.5 pJ with an operation pin held high, at both clock pins of each port.

The read data leave a macro 5.25 ns after its clock at the slow corner,
which leaves about 1.5 ns of logic in the read cycle. The compare is
therefore split: the exclusive OR with the expected word and a partial OR
in groups in the read cycle, registered per group, and the first-failure
record in the next cycle. The datapath's read data registers take no part.
The BIST_EN pins have no timing check in the kit's Liberty, so their paths
are bounded by a maximum and a minimum delay, derived below. Every BIST path
is timed in the func mode at 7.5 ns, with no false or multicycle path.

``u_mbist`` is placed against the SRAM column at the macros' pin edges,
with each bank's compare beside its macro. About 200 new nets enter the
pin edges, where Metal1 to Metal4 are blocked over the macros, so the
congestion there is read at global route before detailed routing.

The BIST_EN bounds follow from the kit's Liberty at the slow corner. A
change of BIST_EN must settle before the setup window of the idle edge
after it and must not start inside the hold window of the idle edge
before it. The maximum is 7.5 ns less 0.974 ns of the worst control-pin
setup, 0.25 ns of uncertainty and 0.3 ns for the skew between the
self-test's register and the macro clock pins, which gives 5.9 ns. The
minimum is 1.089 ns of the worst data-pin hold at a clock slew of up to
0.19 ns, 0.05 ns of uncertainty and the same 0.3 ns, which gives 1.45 ns.
Both are written in ``constraints/release_1_3/bist.sdc``, on every path to
the eight BIST_EN pins. No other self-test path has an exception.

The self-test was sized before its RTL was final, by synthesizing
``mem_bist`` alone with the project's synthesis script. A first trial
with a 12-bit compare register and a 19-bit record per bank came to 1,258
cells and 18,078 um2 (20,299 um2 with scan flops). The second records the
first failure in place, behind one clock gate per bank, and reduces each
half word to a fail, a lowest bit and a more-than-one-bit flag in the read
cycle. It came to 977 cells, 127 flops and 14,560 um2 (16,404 um2 with
scan flops), which the RTL keeps. The table below gives the starting
utilization, the cells on the rows of the 1.0 outline over the free row
area of 1,059,013 um2.

===================  ==========  ==================  =========================
Netlist              Cells       Row utilization     Source
===================  ==========  ==================  =========================
1.2                  37,369      53.6%               floorplan of R27
1.2 and trial 1      \-          55.5%               trial synthesis
1.2 and trial 2      \-          55.2%               trial synthesis
1.3                  38,581      55.6%               floorplan of the 1.3 layout
===================  ==========  ==================  =========================

The self-test and the START decode take 1.3 past the flow's bound of 55%.
Release 1.3 alone is taken up to 57%, which holds only while its global
route leaves no gcell edge short of tracks, as the routes of 1.0 and 1.2
did.

Each bank's first compare stage is placed in the channel that its macro's
pin edge faces, beside the read data pins and the datapath's read
registers, since the read data arrive 5.25 ns after the clock and spread
over the macro's width. The sequencer, which drives one address, data and
enable bus to all eight ports, sits in a square against the east side of
the SRAM column, midway between the two channels. The fail records stay
with the sequencer, so that the channels keep room for the hold cells of
the new macro inputs.
