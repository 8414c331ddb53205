.. ==========================================================================
.. 03_first_signoff.rst
.. First full layout and whole sign-off run
.. ==========================================================================

=====================================
R04: first layout to GDS and sign-off
=====================================

1 Run
=====

The netlist of R02 went through every stage of the flow (``make
flow-final``) in about 80 s on 8 threads, and the whole sign-off command
ran on the final DEF and GDS in 13 min 42 s (``make signoff``). The
verdict was SIGNOFF PASS, with figures recorded in ``runs/signoff.csv``.

2 Timing by stage
=================

The worst slack after each stage is given below, in ns. The stages up to
global route time placement or routing estimates, the later ones extracted
parasitics. TNS is 0 except where given.

==================================  ==========  ===================  ==========  ===================
After                               Slow setup  Slow hold            Fast setup  Fast hold
==================================  ==========  ===================  ==========  ===================
clock tree (placement estimate)     +0.009      +0.214               +2.414      +0.100
global route, before repair         +0.515      -0.113 (TNS -0.35)   +2.677      -0.048 (TNS -0.17)
global route, repaired              +0.683      +0.157               +2.454      +0.100
detailed route (extracted)          +0.622      +0.129               +2.389      +0.053
ECO (extracted)                     +0.624      +0.367               +2.389      +0.104
sign-off                            +0.526      +0.381               +2.395      +0.100
==================================  ==========  ===================  ==========  ===================

The worst setup path at sign-off runs from ``s_axi_araddr[2]`` to
``s_axi_rdata[12]``, through the hold delay cells that the 0 to 0.6 ns
arrival window of ``s_axi_aclk`` needs. The worst hold path ends at an
SRAM data pin of the main delay line at the fast corner.

3 Causes found and fixed
========================

Four faults were found on the way and mended in the scripts.

1. The electrical check failed at first on 43 ports that met logic
   directly. Placement now buffers every port, and the AXI clock gets a
   buffer ahead of the test clock mux.
2. Routes on the track at the notch edge lay half inside the notch. The
   notch obstructions now start 0.21 um inside the edge.
3. The technology LEF's resistance and capacitance gave about half the
   extracted wire capacitance, so setup fell from +0.62 to +0.08 ns at
   extraction. The routing stages use the platform's fitted values.
4. The structure check listed bit 0 of both AXI responses as constant and
   the word-address and unused data bits as unread. Both are the
   specification's intent and are listed with their reason.

4 Sign-off report
=================

Excerpt of the sign-off command's report of R04:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 184 s
   PASS  gatesim      22 of 22 items passed, 218 s
   PASS  clocks       13 of 13 items passed, 277 s
   PASS  power        4 of 4 items passed, 365 s
   PASS  ir           2 of 2 items passed, 482 s
   PASS  rtl          7 of 7 items passed, 528 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  lvs          10 of 10 items passed, 716 s
   PASS  drc          3 of 3 items passed, 814 s
   figures: bench_throughput_mbaud=66.67 synth_cells=37091 power_mw=56.062
     period_ns=7.5 setup_slack_ns=0.52571 hold_slack_ns=0.10013
   SIGNOFF PASS combiner_equalizer: 29 passed; not applicable: frozen,
     rebuilt, levels, faults, record

The rtl check proved 11,843 of 12,505 compare points and rests the other
662, in the combiner's diversity sums, on 20,000 random cycles. The DRC ran
without the kit's extra rules (``extra_rules = false``), as a release of
over 10,000 cells does. IR drop was fed over every TopMetal1 pin of the
block.

5 Clean checkout
================

Run R05 repeated ``make signoff`` on a fresh clone of commit ``ad7af0f``,
from the RTL to the GDS, in 16 min 17 s. It gave SIGNOFF PASS with the
record check holding every figure within 2 % of R04, and the project's
checks all passed: scan flush of the final netlist, four-state
simulation, floorplan check, clock report, broadcast table and views.

6 Not checked
=============

The hand-off Liberty and LEF were not checked against a top level, and the
extra DRC rules were not run.
