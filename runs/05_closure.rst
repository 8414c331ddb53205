.. ==========================================================================
.. 05_closure.rst
.. Closure at the fixed outline with design rules of its own
.. ==========================================================================

==========================================================
R08, R09 and R13: closure at the fixed outline
==========================================================

1 Runs
======

The RTL stayed at ``dcc1add``. The outline was fixed at the die that R06
sized at RTL freeze, 1,730.40 by 1,084.86 um (1,877,242 um2 against the
specification's goal of 1,880,000 um2), and the constraints and flow were
changed for the review items R20 to R24. Every layout run took about
2 minutes on 8 threads and each whole sign-off about 15 minutes. R08 is the
first layout that passed every check but the record, and R09 the second,
whose figures were recorded. R13, the final layout, differs from R09 in
the placement's repair alone (section 8).

2 Design rules
==============

Both modes now hold every net to 1.0 ns of transition. The first layout
with the limit failed the sign-off's ``electrical`` check on 33 pins::

   fail slew/func/slow_1p08V_125C: 33 pins over; worst
     u_delay_main.bypass_sample_1[8]$_DFF_P_/RESET_B 1.187 ns (at most 1)

Those pins are the reset inputs of registers without a reset, tied high.
Synthesis leaves one tie cell for each value, and repair had strung
inverters along the shared tie nets to meet the fanout limit. The timer
gives a constant net no slew, so the flow never saw the 0.17 pF that an
``sg13g2_inv_1`` drove there. The sign-off times the same nets. The fix
gives each constant load a tie cell of its own before global placement
(``repair_tie_fanout``), after removing the buffers that synthesis put
behind the ties on the SRAMs' constant pins (which had left six SRAM BIST
pins at 0.70 ns against their own limit of 0.60 ns), and keeps repair off
the tie nets. The final layout holds 1,436 tie cells.

The next layout left two pins at 1.031 and 1.019 ns. The flow extracts
nominal capacitance, and the sign-off times the slow corner at 1.12 times
it, so repair now keeps 15% of the slew and capacitance limits in hand.
From R08 on no pin exceeds 1.0 ns, and after routing one net lies within
20% of the limit (``runs/stage_counts.rst``).

3 Readback
==========

In R06 the worst setup path ran from the tap register
``u_equalizer.even_tap_i[31]`` to ``u_axi.s_axi_rdata[4]``. The AXI pins
lay along the south edge from x = 54 to 567 um, so the read multiplexer
sat in the south-west and every tap and status bit crossed about 1 mm from
the equalizer below the notch. The AXI pins are now centred on the notch's
inner edge (x = 781 to 1,295 um), and the slave and its read multiplexer
lie between the equalizer, the detectors and the steering controller
(``doc/layout_units.png``). The tap paths left the list of worst paths.

A readback multiplexer inside the equalizer was not written. The layout is
flat, so a module boundary does not decide where cells stand, and a
registered multiplexer would add an AXI cycle to every tap read and change
the specification.

The worst setup paths now run from the read address to the read data
register, through the decode of the control registers beside the input
stage. One layout showed hold-delay cells (``sg13g2_dlygate4sd1_1``) used
as repair buffers on that path, 0.47 ns of a 0.18 ns slack. The delay cells
now serve hold repair alone, and setup repair aims past the 0.3 ns band in
which an endpoint counts as near-critical::

   setup/func/slow_1p08V_125C 0.59801 ns (at least 0),
     s_axi_araddr[5] to u_axi.s_axi_rdata[10]$_DFFE_PN0P_/D

4 Clock tree and hold
=====================

R08 kept setup and hold but its clock skew rose to 0.186 ns and the port
skew in shift mode, where every register is a port register, to 0.112 ns.
The tree builder keeps part of its skew limit back for repair and routing,
and with a limit of 150 ps it built a tree of 90 ps. A limit of 80 ps built
one of 49 ps. That layout's worst hold slack, +0.133 ns, lay on the scan
enable in shift mode, which the flow never timed, because the functional
constraints hold ``scan_en`` at 0. The ECO stage now times the shift mode
in scenes of its own beside the functional one, and its hold repair
(margin 0.15 ns) covers the scan enable. R09 is that layout.

5 Results
=========

The figures of the sign-off of R06, R08 and R09 are compared below.

==================================  ==============  ==============  ==============
Figure                              R06             R08             R09
==================================  ==============  ==============  ==============
setup slack, slow                   +0.181 ns       +0.435 ns       +0.598 ns
hold slack, fast                    +0.139 ns       +0.140 ns       +0.160 ns
clock skew                          0.125 ns        0.186 ns        0.107 ns
port skew, core_clk, func, slow     0.063 ns        0.064 ns        0.027 ns
port skew, axi_clk, func, slow      0.057 ns        0.026 ns        0.016 ns
port skew, sign-off figure          0.063 ns        0.112 ns        0.066 ns
IR drop, worst rail                 0.05%, every    0.039%, strap   0.054%, strap
                                    pin fed         crossings       crossings
power on the workload               56.1 mW         56.6 mW         58.8 mW
placed cells                        42,355          43,588          44,129
cell area                           607,536 um2     618,952 um2     628,771 um2
utilization of the core box         53.5%           54.1%           54.6%
wire length                         1.720 m         1.698 m         1.697 m
pins over 1.0 ns of slew            not limited     0               0
DRC, LVS, antennas, routing         clean           clean           clean
==================================  ==============  ==============  ==============

The sign-off figure of port skew is taken in shift mode, where every
register is a port register, and it rose by 3 ps from R06 while the
functional figures that bind the port budgets fell by more than half. The
IR drop is now fed only where the top's TopMetal2 straps cross the
block's stripes, which is stricter than R06's feed over every pin, and the
power rose by 5% with 848 hold buffers of the ECO stage and the tie cells.
The cell area grew by 3.5%, within the fixed outline.

The counts of every class at each stage, per mode and corner, are in
``runs/stage_counts.rst``, generated for R09. From the clock tree on no
setup endpoint lies within 0.3 ns. The first global route of the route
stage leaves 94 tracks on 54 gcell edges over the capacity that the layer
adjustments leave, and the incremental route after repair 50 tracks on 50
edges. Every such edge still has free tracks, and the detailed route ends
with no violation.

6 Full DRC deck
===============

The kit's full deck, with its extra rules, ran once on the final layout of
R09 with ``make drc-full``, which runs the sign-off's DRC from a copy of
the configuration without ``extra_rules = false``. It took 35 min 33 s and
found no marker::

   PASS  drc          3 of 3 items passed, 2127 s
   deck: ran 862 KLayout rules
   note: density was not checked

The sign-off of every run leaves the extra rules out (590 rules), as it
allows for a block of over 10,000 cells.

7 Clean checkout
================

Run R10 repeated ``make signoff`` from a clean checkout of ``e4f5237`` with
an empty home folder, in 17 min 37 s. It rebuilt synthesis, every layout
stage and the views, and gave SIGNOFF PASS (31 checks) with the figures of
R09, so the record check passed (16 of 16 items) and the rebuilt check
found the committed LEF and Liberty equal to the rebuilt ones. The
project's nine steps passed, the hand-off check among them, and the
generated broadcast table came out unchanged.

The stream then wrote the time of each run into the GDS headers, so two
streams of one layout differed in those bytes alone. It now writes zero
time stamps, and run R11 repeated ``make signoff`` from a clean checkout
of ``b6eaa72``. Only the stream and what reads the GDS ran again, and the
verdict was SIGNOFF PASS with the recorded figures in 13 min 26 s. The
release run R12, ``signoff run --release`` on the same checkout, gave SIGNOFF PASS (31 checks, nothing open), with the bars of a release::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   figures: ... power_mw=58.799 period_ns=7.5 setup_slack_ns=0.59801 hold_slack_ns=0.15992
   SIGNOFF PASS combiner_equalizer: 31 passed; not applicable: frozen, levels, faults

8 Equivalence of the placed netlist
===================================

Continuous integration on the checkout of R12 did not finish: the
equivalence check of the placed netlist ran out of its search without an
answer (exit 2)::

   diagnosis: registers without partner (no port rests on them):
     golden _1304_[0], golden _1304_[1], ... and 28 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
     registers was found

The same check proved the placed netlist of R07 and the synthesized
netlist in 28 s. Layouts without the antenna diodes, or without the tie
cells of their own, still failed, and one with the placement stage's
repair of R07 passed. The setup and slew margins and the bar on delay
cells had been added to the placement's repair too, where the clocks are
still ideal, and a placement that repairs to the limits alone is proved in
26 s. The margins and the bar now apply from the clock tree on, as before.
Which part of that repair defeated the search was not isolated.

Run R13 is that layout, with everything else as in R09. Its sign-off
gave SIGNOFF PASS, and its figures were recorded. They are compared with
R09 below.

==================================  ==============  ==============
Figure                              R09             R13
==================================  ==============  ==============
setup slack, slow                   +0.598 ns       +0.349 ns
hold slack, fast                    +0.160 ns       +0.165 ns
clock skew                          0.107 ns        0.103 ns
port skew, core_clk, func, slow     0.027 ns        0.040 ns
port skew, axi_clk, func, slow      0.016 ns        0.007 ns
port skew, sign-off figure          0.066 ns        0.063 ns
IR drop, worst rail                 0.054%          0.068%
power on the workload               58.8 mW         59.3 mW
placed cells                        44,129          44,101
cell area                           628,771 um2     635,789 um2
utilization of the core box         54.6%           55.0%
wire length                         1.697 m         1.724 m
pins over 1.0 ns of slew            0               0
DRC, LVS, antennas, routing         clean           clean
==================================  ==============  ==============

The setup slack fell by 0.25 ns, as the placement no longer repairs
0.3 ns past each path. It stays twice that of R06 (+0.181 ns). The worst
path runs from ``s_axi_araddr[2]`` to ``u_axi.s_axi_rdata[8]``, as in
R09. The worst IR drop of R13 lies at an input buffer of the west edge
(x = 7.4, y = 891.8 um), on VDD, between two crossings of the top's
straps, and stays at 0.819 mV against the 36 mV of the limit. The stage
counts of R13 are in ``runs/stage_counts.rst``; the route stage's first
global route leaves 90 tracks on 50 gcell edges over the adjusted
capacity and the incremental route after repair 48 on 48, all with free
tracks.

Run R14 repeated ``make signoff`` from a clean checkout of ``c491f7c``,
which holds the figures of R13, in 13 min 32 s, and gave SIGNOFF PASS with
the recorded figures (record 16 of 16, rebuilt 3 of 3). Its GDS has the
bytes of the GDS of R13. The release run R15, ``signoff run --release`` on
the same checkout, gave SIGNOFF PASS (31 checks, nothing open) with the
bars of a release, which leave out the kit's extra DRC rules for a block
of over 10,000 cells::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=59.299 period_ns=7.5 setup_slack_ns=0.34923 hold_slack_ns=0.16478
   SIGNOFF PASS combiner_equalizer: 31 passed; not applicable: frozen, levels, faults

The kit's full deck, extra rules included, ran on R13 with ``make
drc-full`` too. It took 28 min 36 s and found no marker of its 862 rules.

9 Not checked
=============

The kit's density rules did not run, and the block carries no metal fill.
The IR drop was computed at one strap pitch, with ideal supplies at the
crossings.
