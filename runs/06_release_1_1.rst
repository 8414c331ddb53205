.. ==========================================================================
.. 06_release_1_1.rst
.. Release 1.1 as an ECO on the routed 1.0 database, runs R16 to R24
.. ==========================================================================

================================================
R16 to R24: release 1.1, a functional ECO on 1.0
================================================

1 Runs
======

Release 1.1 fixes the defects E1 to E3 of the design review as an ECO on
the routed database of release 1.0. The 1.0 sources, constraints and
scripts are unchanged. The 1.1 changes to the RTL, model, bench and cases
are patches in ``eco/``, and the ECO's layout stages and sign-off
configuration (``signoff/eco/combiner_equalizer.toml``) are files of their
own. The runs of this record are listed below.

=====  ===================================================================
Run    What it decided
=====  ===================================================================
R16    ``make signoff`` of release 1.0 (``6ed8e1e``) in an empty build
       folder: SIGNOFF PASS, the same GDS
R17    first sign-off of the ECO: clock and data slew and the frozen
       placement failed
R18    the ECO with leaves chosen after legalization and a post-route
       repair: every check passed but the record
R19    the ECO with new clock branches at the depth of the 1.0 leaves,
       recorded with ``--record``
R20    ``make signoff`` from a clean checkout: both sign-offs passed, the
       ECO's floorplan check failed on the starting utilization
R21    ``make signoff`` from a clean checkout of the release: SIGNOFF PASS
       for 1.0 and the ECO, every step passed
R22    ``signoff run --release`` on the ECO's configuration
R23    ``make signoff`` from a clean checkout of the final commit, after
       the ECO stages shared their hold and release procedures
R24    ``signoff run --release`` on that checkout
=====  ===================================================================

2 Release 1.0 rebuilt
=====================

R16 ran ``make signoff`` on the release commit ``6ed8e1e`` in an empty
build folder, with 8 threads, in 9 min 35 s. It gave SIGNOFF PASS (31
checks, record 16 of 16, rebuilt 3 of 3), and the project's nine steps
passed. The GDS has the SHA-256 that the README gives for release 1.0
(``06f304ae...``), as do the LEF, both Liberty views, the netlist, the SPEF
and both SDCs. The ECO starts from this database.

3 Tests of the fixes on release 1.0
===================================

Each new check was run on the 1.0 RTL with the bench's error limit raised,
so that every check reports. The first failure of each is given below.

==========================  =====================================================
Check                       First failure on 1.0
==========================  =====================================================
E1, bound (``delays``)      symbol 100 of segment 1: (871, -1026) is 1849.31 LSB
                            from the ideal (-978.31, -1017.38), bound 89.31 LSB;
                            25 symbols out of bound
E1, bit-exact (``delays``)  symbol 276 of segment 0: expected (271, 110), got
                            (272, 110)
E1, jump                    symbol 483 of segment 1: expected (-109, -400), got
(``core_reset_fill``)       (-405, -14)
E2                          op 16: read of 0x00c gave 0x00000000, expected
(``axi_reset_settings``)    0x0000000b; symbol 502 of segment 0: expected
                            (-452, 910), got (-429, 919)
ER3, overlap from R + 1     symbol 1 of segment 6: expected (101, -254), got
(``axi_reset_settings``)    (26, -55); 164 symbols of segment 6 differ
E3 (``steer_off``)          op 57: read of 0x114 gave 0x00800400, expected
                            0x00000400; symbol 2118 of segment 1: expected
                            (735, -595), got (862, -400)
==========================  =====================================================

A few parts of the new checks pass on 1.0 as well, and are listed in the
verification notes (section 8): a 1/256 rise whose one wrong output falls
on an odd sample, which the port does not show, and a pending trial that
lowered D/S, which 1.0 keeps too. On the 1.1 sources the bench passes 16
of 16 runs, with 99.4% of lines and 95.7% of branches covered (1.0: 99.3%
and 95.3%), and mutants stay at 28 of 30 (19 of 20 in control logic) with
the three known survivors. The E1 bound is 89.28 LSB per part, and the
1.1 RTL's largest distance from the ideal is 77.31 LSB over 712 bounded
symbols.

4 Functional patch
==================

Synthesis of the 1.1 RTL gave 37,801 cells and 3,861 registers (1.0:
37,005 and 3,795). The patch script compared 12,745 endpoints of the two
netlists. It proved 12,316 unchanged, and one (the D input of
``u_axi.s_axi_rdata[1]``) agreed in every random pattern but failed the
proof, so it was taken as changed. The patch takes 2,653 cells of the 1.1
netlist, with 66 new registers (the second read and history of E1, the
change flags, ``u_input.load_committed``), and renames 71 registers that
synthesis names differently in 1.1 (``u_axi.control``, which lost its
asynchronous reset for E2, and ``u_delay_div.write_pointer`` and
``filled``). It reuses 216 nets of the 1.0 layout, each proved. The logic
stage then swept 1,931 cells of 1.0 that were left without loads. The
patched netlist was proved equal to the 1.1 netlist, register by register,
in 1.4 s.

The router's own commands for such a change were tried on a copy of the
1.0 database and not used (``tools/README.rst``, section 6): they turned
every scan flop into a plain one and removed the chains.

5 First sign-off of the ECO
===========================

R17 failed three checks besides the record::

   fail slew/func/typ_1p20V_25C: 180.04 ps (at most 150),
     u_delay_div.select_older_zero_1$_DFF_PN1_/CLK; 1 of 3892 pins over
   fail slew/func/slow_1p08V_125C: 1 pins over; worst
     u_delay_div.bypass_sample_2[2]$_DFF_P_/D 1.008 ns (at most 1)
   fail placement: 2002 changes: fanout4700 (removed), ...

The new flop ``select_older_zero_1`` had been hooked to a clock leaf before
legalization, which then put it 530 um from the leaf's buffer. New flops
are now hooked after legalization, in groups of at most eight within
100 um, each under a buffer of its own.

The net ``u_delay_div.bypass_sample_1[2]`` is a 1.0 net that the ECO did
not change. Its wire capacitance rose from 0.230 to 0.250 pF by coupling to
new wires beside it, and its slew from 0.794 to 0.861 ns in the flow, which
the sign-off reads as 1.008 ns at the slow corner with 1.12 times the
capacitance. The route stage now repairs slew on extracted parasitics after
the first detailed route, on every signal net with 1.0 cells held in place,
and then setup and hold on the changed nets. It buffered that one net.

The frozen placement listed the 1,931 swept cells and the 71 renamed
registers. The logic stage now writes the names of the 1.0 cells that it
removes, ``scripts/frozen_except.py`` turns them into the exceptions of
the sign-off, and ``make eco-frozen-except-check`` fails if the committed
list differs from the stage's. No other cell moved.

6 Clock branches
================

R18 passed every check but the record. Its clock skew was 0.347 ns,
against 0.103 ns in 1.0: a group far from its leaf had a branch buffer
beside the leaf and its own buffer among the flops, one level deeper than
the 1.0 leaves, so ``u_delay_div.previous_delay`` arrived 0.31 ns after the
mean of the core registers. In R19 each group of new flops hangs from a
net of the 1.0 tree through as many buffers as that net has below it, and
of the ten nearest nets the one whose estimated arrival is closest to the
mean is taken. The spare flops' reach to a leaf was cut from 200 to 120 um.

The table below compares the runs. Figures are the sign-off's, at the slow
corner unless stated.

=============================  =========  =========  =========  =========
Figure                         1.0 (R16)  R17        R18        R19
=============================  =========  =========  =========  =========
Setup slack (ns)               +0.349     +0.346     +0.334     +0.337
Hold slack, fast (ns)          +0.165     +0.127     +0.146     +0.146
Clock skew (ns)                0.103      0.334      0.347      0.119
Port skew (ns)                 0.063      0.294      0.309      0.075
Clock-pin slew, typical (ps)   --         180        114        103
Power on the workload (mW)     59.3       66.3       66.3       66.3
Cells added, removed           --         4,132,     4,225,     4,224,
                                          2,002      2,002      2,002
1.0 cells moved                --         0          0          0
=============================  =========  =========  =========  =========

Power rose by 7 mW, of which 5.0 mW is in the SRAMs: the split diversity
ring reads both of its SRAMs at every sample, where 1.0 read one. The
decaps raised the leakage from 9 to 25 uW.

R19's clock report gives core_clk arrivals of 1.379 to 1.494 ns at the
slow corner (1.0: 1.365 to 1.486 ns) and a skew of 0.115 ns at the
registers (1.0: 0.121 ns), and the largest offset of a port register from
the mean is 0.030 ns (1.0: 0.044 ns). R19 was run with ``--record``, which
wrote the ECO's rows of ``runs/signoff.csv`` (``combiner_equalizer-eco``).
The run passed all 31 checks, with the frozen table, the five rebuilt
views and the ECO's goals among them::

   PASS  frozen       8 of 8 items passed, 255 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=66.343 period_ns=7.5 setup_slack_ns=0.33733 hold_slack_ns=0.14601
   SIGNOFF PASS combiner_equalizer-eco: 31 passed; not applicable: levels, faults, record

7 Spares, decaps and scan
=========================

The spare stage places 31 clusters across the L, 596 cells with their tie
cells and 7 added clock buffers, 6,842 um2 or 1.06% of the cell area. Each
spare flop is clocked from an ungated core leaf within 120 um, or from a
buffer of its own one level up, and reset from the core reset tree. The
route stage put 21,743 decap cells (249,308 um2) into the free sites
before the detailed route, clear of the 1.0 Metal1 wires by their spacing,
and the sign-off's DRC found no marker, rule M1.b included. Every new flop,
the 66 of the patch and the 31 spares, was stitched into the eight chains,
each ahead of a flop of its own clock domain, so that no chain gained a
change of domain:

=======  ===  ===  ===  ===  ===  ===  ===  ===
Chain    0    1    2    3    4    5    6    7
=======  ===  ===  ===  ===  ===  ===  ===  ===
1.0      474  474  475  474  474  475  474  475
1.1      479  476  483  477  483  498  498  498
=======  ===  ===  ===  ===  ===  ===  ===  ===

The longest chain is 4.6% longer than the shortest (ER4). The scan flush
of the ECO's final netlist (``make eco-scan-flush``) passes every chain.

8 Supply shapes and pins
========================

``make supply-shapes-check`` compares every wire and via of VDD and VSS in
the 1.0 and 1.1 DEFs and found 37,381 shapes equal, on Metal1 to
TopMetal1 and their vias. With one Metal5 strap of the 1.1 DEF moved by
1 um, ``make supply-shapes-check-bad`` saw the comparison fail as it
must::

   only in the first DEF: VDD Metal5 ROUTED wire 2000 SHAPE STRIPE (20065 693240) (710605 693240)
   only in the second DEF: VDD Metal5 ROUTED wire 2000 SHAPE STRIPE (20065 694240) (710605 694240)
   supply shapes: FAIL, 2 differences

``make eco-pins-check`` found the 204 pins of the 1.1 LEF equal to those
of 1.0, and ``make eco-pins-check-bad`` saw a pin moved by one track fail
it.

9 Extra rules and density
=========================

``make eco-drc-full`` ran the sign-off's DRC on the R19 layout with the
kit's extra rules, from a copy of the ECO's configuration without
``extra_rules = false``. It took 19 min 38 s and found no marker::

   PASS  drc          3 of 3 items passed, 1178 s
   note: density was not checked

``make eco-density-table`` ran the kit's density deck on the R19 GDS, once
with its limits (361 s) and once as a survey of every window (470 s), on
4 threads, and wrote the tables of the hand-off notes (section 11). The
decaps raised Activ from 29.4% to 31.3% and Metal1 from 24.9% to 29.8% of
the chip area. Every one of the eight 800 um windows still lies below a
minimum on at least one layer, which the top's fill must bring up, and no
window or layer exceeds a maximum.

10 Clean checkout and release
=============================

R20 ran ``make signoff`` on a clean checkout of ``12119bd`` with an empty
home folder, in 22 min 11 s. Both sign-offs gave SIGNOFF PASS, the 1.0
one with its record (16 of 16) and the ECO's with the record of R19, and
21 of the 22 steps passed. The ECO's floorplan check failed::

   FAIL  utilization  0.5351 of 1059013 um2 of rows for the netlist with scan
         flops (target 0.52 +/- 0.01), 0.8605 as placed without fill

It held the 1.1 netlist to the starting utilization for which the 1.0
outline was sized, and counted the decaps as placed cells. The outline was
sized for the 1.0 netlist (52.4%) and the ECO keeps it, so the check of the
ECO now takes that netlist and prints the 1.1 figure beside it, and the
placed figure leaves out decaps as it leaves out fill (``2ee9584``).

R21 repeated ``make signoff`` on a clean checkout of ``135f592`` in
25 min 3 s and passed all 23 steps: the nine of 1.0 and the fourteen of the
ECO, among them both equivalence proofs, the scan flush, the four-state
run, the supply-shape and pin comparisons and the shift-mode check of the
views::

   SIGNOFF PASS combiner_equalizer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS combiner_equalizer-eco: 32 passed; not applicable: levels, faults
   23 passed, 0 failed

The GDS of 1.0 (``06f304ae...``) and of 1.1 (``906c0914...``) and every
view of both came out with the bytes of the runs before. R22 ran ``signoff
run signoff/eco/combiner_equalizer.toml --release`` on the same checkout
and gave SIGNOFF PASS with nothing open (rebuilt 5 of 5, record 16 of 16),
in 11 min 41 s. Continuous integration (``.ci/run``) passed from a clean
clone of ``135f592`` without the project's neighbours, in 5 min 26 s, with
the function checks of both releases and the equivalence of the 1.1
netlist to the 1.1 RTL.

The repair and route stages then took their common hold and release of
the 1.0 layout from one pair of procedures (``2de9724``), and the ECO's DEF
and GDS came out with the same bytes. R23 repeated ``make signoff`` on a
clean checkout of that commit in 25 min 44 s: SIGNOFF PASS for both, all
23 steps passed, both GDS unchanged. R24, ``signoff run --release`` on the
same checkout, gave SIGNOFF PASS (32 checks) in 11 min 30 s, and
continuous integration passed from a clean clone in 5 min 15 s.

11 Not checked
==============

The spares have not been used in a fix, so no metal-only change has been
routed to them. The antenna room that the route stage keeps beside
rerouted nets was tried with forced violations (11 of 14 diodes placed),
not met in a real run, since no antenna violation remained after routing.
The overlap of both resets from edge R + 1 does not keep the settings as
the plan of the fix asked: the core takes the reset values instead
(design review, ER3), because keeping them needs the first stage of the
core's reset synchronizer in the AXI domain. A clear of the committed
settings at the last AXI edge of an AXI reset, where the control registers
load the old committed value, is not exercised by a case. The mutant draw
placed no mutant on ``u_input.load_committed``, whose extra load was shown
to matter by an RTL copy without it, which fails ``axi_reset_settings``.
