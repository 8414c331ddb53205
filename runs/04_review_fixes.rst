.. ==========================================================================
.. 04_review_fixes.rst
.. Layout and sign-off after the steering and settings fixes
.. ==========================================================================

=================================================
R06: layout and sign-off after the review fixes
=================================================

1 Run
=====

Design review items R17 and R19 changed the RTL at ``dcc1add``. The
steering controller lost its trial register, and the AXI slave gained the
61-bit committed settings. The floorplan is sized from the netlist's cell
area, so every stage from synthesis to the GDS ran again (``make
flow-final``, 1 min 53 s on 8 threads). The whole sign-off then ran on
commit ``d5a76d2``, with the twelve bench runs, in 13 min 36 s. The
verdict was SIGNOFF PASS, and its figures were written to
``runs/signoff.csv`` with ``--record``, since the layout moved them.

2 Sizes
=======

The figures of R04 and R06 are compared in the table below.

==============================  ============  ============
Figure                          R04           R06
==============================  ============  ============
synthesized cells               37,091        37,001
registers                       3,735         3,795
cell area for sizing            551,066 um2   554,990 um2
die                             1,726.08 x    1,730.40 x
                                1,081.08 um   1,084.86 um
placed cells                    42,900        42,355
cell area, final                604,611 um2   607,536 um2
scan chains                     466 to 467    474 to 475
==============================  ============  ============

3 Timing by stage
=================

The worst slack after each stage is given below, in ns. TNS is 0 except
where given.

==================================  ==========  ===========  ==========  ===================
After                               Slow setup  Slow hold    Fast setup  Fast hold
==================================  ==========  ===========  ==========  ===================
clock tree (placement estimate)     +0.051      +0.218       +2.439      +0.101
global route, before repair         +0.255      +0.161       +2.678      -0.039 (TNS -0.04)
global route, repaired              +0.255      +0.189       +2.512      +0.100
detailed route (extracted)          -0.029      +0.083       +2.506      +0.053
ECO (extracted)                     +0.119      +0.361       +2.371      +0.123
sign-off                            +0.181      +0.414       +2.394      +0.139
==================================  ==========  ===========  ==========  ===================

Setup margin fell from +0.526 ns in R04 to +0.181 ns. The worst path at
sign-off runs from the tap register ``u_equalizer.even_tap_i[31]`` through
the tap's rounding and saturation to ``s_axi_rdata[4]``. It crosses from
the equalizer at the notch's inner corner to the AXI slave in the south
west, and a ``sg13g2_nor2_1`` of the read multiplexer drives the long wire
(119 fF, 1.5 ns slew, 1.2 ns of delay). Two hold cells (0.78 ns) follow it,
which the 0 to 0.6 ns arrival window of ``s_axi_aclk`` needs. The next
paths run from ``s_axi_araddr[8]`` to the read data (+0.192 ns), as in R04,
and from ``s_axi_awaddr[11]`` through the commit decode into the new
committed settings (+0.263 ns). The detailed route left the first path at
-0.029 ns, and the scripted ECO stage repaired it. No exception was added.

4 Sign-off
==========

Every check passed. The lines below are from the run's summary.

::

   PASS  bench        16 of 16 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 226 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  lvs          10 of 10 items passed, 719 s
   figures: ... power_mw=56.099 period_ns=7.5 setup_slack_ns=0.18085 hold_slack_ns=0.13919
   SIGNOFF PASS combiner_equalizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 99.3% of lines and 95.3% of branches. Mutants are 28 of 30
caught over all modules and 19 of 20 in control logic, with the three
survivors of ``doc/verification.rst``, section 5. The project's own checks
passed on this layout: scan flush of 8 chains of 474 to 475 flops, the
four-state run, the floorplan check (52.4% of the rows at the floorplan,
57.4% as placed without fill), the clock report and the views.

5 Clean checkout
================

Run R07 repeated ``make signoff`` from a clean checkout of ``018b368`` with
an empty home folder, in 18 min 0 s. It rebuilt synthesis, every layout
stage and the views, and gave SIGNOFF PASS with the same figures as R06,
so the record check passed (16 of 16 items). The generated broadcast table
came out unchanged. Continuous integration (``.ci/run``) passed on the
same checkout in 6 min 20 s.

6 Not checked
=============

The DRC ran without the kit's extra rules, as in R04. The long read wire of
section 3 meets the slew and capacitance limits but is the weakest drive in
the block; it is left as it is, since the path meets timing.
