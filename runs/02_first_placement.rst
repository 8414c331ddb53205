.. ==========================================================================
.. 02_first_placement.rst
.. First placement of the full netlist
.. ==========================================================================

=============================
R03: first placement
=============================

1 Run
=====

The netlist of R02 went through ``make flow-place``: floorplan of the L
outline sized from the measured area, scan swap, power grid, timing-driven
global placement, scan stitching by location, repair and detailed
placement. It ran in 25 s on 8 threads.

2 Figures
=========

The figures of the run are given below.

=================================  =========================================
Figure                             Value
=================================  =========================================
bounding box of the die            1,726.08 x 1,081.08 um
notch                              40.0 % x 45.1 % of the box
utilization at the floorplan       52.5 % of the rows left by SRAMs, halos
utilization as placed              54.9 %
cells placed                       39,938 (36,139 without buffers and ties)
scan chains                        8 chains of 466 or 467 flops
worst setup slack                  +1.16 ns
total negative slack               0.00 ns
trial global route                 no overflow, 16.35 % of the resource
=================================  =========================================

The worst path runs in the equalizer's filter multiply. The port paths
meet with margin: ``br_*`` inputs by over 3 ns and ``eq_*`` outputs by
over 4 ns. Hold at the SRAM data pins reads up to -0.55 ns with ideal
clocks, because the macro asks for up to 1.03 ns of hold on data and
0.85 ns on addresses. Hold is repaired after the clock tree, where the
macro clocks are known.

3 Findings
==========

The early sign-off run failed at first on the placed DEF: the kit's copy
of the technology LEF names the TopVia1 generate rule ``viaTop1Array``,
while the flow platform's copy, which the sign-off reads, names it
``viagen56``. The flow now reads the platform's copies, and the early run
passes (lock, sdc, constrained and exceptions).

The regions that keep each SRAM channel for its own logic hold only during
global placement. The combiner was placed south of the SRAM column and the
detector and controller east of it, not in the regions of the plan. Timing
meets with margin, so the regions were not enforced further; the layout
picture and the congestion map after routing decide whether they must be.

4 Not checked
=============

Clock tree, routing, extracted timing, hold at the fast corner and IR drop
were not run.
