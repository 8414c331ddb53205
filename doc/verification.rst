.. ==========================================================================
.. verification.rst
.. What is verified, by which run
.. ==========================================================================

=============================
Verification of the block
=============================

1 Method
========

The block is verified against the specification by a self-checking
testbench (``tb/combiner_equalizer_tb.sv``) that replays cases written by
the case generator (``tests/generate_cases.py``) from the bit-exact
reference model (``model/combiner_equalizer_model.py``). The bench compares
every symbol bit for bit, every AXI response and read value that the
specification fixes, the commit sample computed from its own valid pattern,
and one response per access, or none for a write that reaches the slave
at AXI edge Fa + 1 of an AXI reset. Where a case gives an ideal value with
a symbol, the bench also checks that the symbol lies within a bound of it
(section 7). The sign-off command runs the bench in
Verilator on the RTL and on both netlists, measures coverage and draws
mutants. ``make sim-bench CASE=name`` runs a case in the four-state
simulator.

The tables below describe release 1.1. Its bench, generator and cases are
those of release 1.0 with the patches of ``eco/`` applied (``make
eco-source`` writes them to ``build/eco/src``), and the ECO's sign-off
configuration (``signoff/eco/combiner_equalizer.toml``) runs them. The
sources in ``tb/`` and ``tests/`` stay those of release 1.0, which its own
sign-off runs.

2 Runs of the bench
===================

The runs are listed below. Each is one ``+case`` argument of the design
description.

==================  ==============================================================
Run                 Content
==================  ==============================================================
workload            full rate, 64-QAM, steering and adaptation on; prints the
                    throughput (66.67 Mbaud at 7.5 ns)
gaps                random valid gaps, commits in traffic, three window ends;
                    bit-exact, and one ``eq_valid`` pulse per model symbol
qam                 each QAM order selected by commits in traffic
delays              delays 0, 1 and 511, commits 0 to 1, 1 to 0, 511 to 0, FRAC 0
                    to 255 and back, 10 + 255/256 to 11 + 0/256 in one commit,
                    then a tone through steps of the diversity delay, each
                    output checked against the ideal delayed tone (section 7)
steering            moves while the equalizer adapts, each move reverted and
                    the restored weight measured again, amplitude at its limit,
                    a step-size commit after a window end, and a weaker weight
                    that lowers raw dispersion but not D/S
steer_off           equal D/S not kept, an odd amplitude kept when steering is
                    switched off, a new reference when it is switched on, a revert
                    to A = 1,279 after a kept trial, a pending phase trial
                    reverted when steering is switched off
steer_fade          a change of channel between windows, then a keep that would
                    lose against the stale reference, a silent first window after
                    a core reset, a revert to P = 767 after a kept trial
acquire             convergence from reset with a combined gain of 0.8 and
                    echoes, 16-QAM then 64-QAM; the last 500 decisions of each
                    equal the transmitted symbols
core_reset_fill     never-written delay-line entries read as zero after a core
                    reset, then a core reset alone in traffic with ``br_valid``
                    high across both edges, accesses in the first cycle after it,
                    commits and status reads in reset, a commit overtaken by the
                    reset
axi_reset_settings  the reset values from power-up to the first commit, AXI reset
                    alone in traffic, first access after it, control registers
                    read back and a commit of one setting after it, then a core
                    reset that keeps the committed settings, a core reset
                    between a write and its commit, an AXI reset then a core
                    reset, both resets at once, a commit overtaken by a core
                    reset, a COMMIT at AXI edge Fa + 1 without a response, an
                    overlap of both resets from R + 1 that clears the settings,
                    with the control registers read and a commit of one setting
                    after it, then a core reset alone
axi                 ready held high and toggled, both write orders, back-to-back
                    commits, read and write of one register at one edge, SLVERR
                    cases, strobes
reinit              LMS_SHIFT 0, REINIT on a first and a second sample, a COMMIT
                    without byte 0, tap reads while the input is stopped
==================  ==============================================================

A second bench, ``tb/test_mode_tb.sv``, checks in test mode that both reset
pins act directly and that the AXI domain runs on ``clk``.

3 Other checks
==============

The project's own checks are listed below with what they cover. Each was
seen to fail on a bad input.

==========================  ===================================================
Check                       Content
==========================  ===================================================
``make scan-flush``         shift through every chain of a netlist in the
                            four-state simulator, with each length checked
``make four-state``         a short four-state run of the RTL from unknown
                            values: no control output is unknown after reset
``make flow-check``         utilization, notch, keep-outs, pin sides, SRAM
                            orientation, chains and routing layers of a DEF
``make clock-report``       insertion delay and skew per clock and corner
``make broadcast-table``    slack and fanout of the valid and error broadcasts
``make equiv``              equivalence of a netlist with the RTL, scan held
                            off
layout log check            each layout stage fails when its log shows an SDC
                            object not found or an empty exception
==========================  ===================================================

4 Steering, initial taps and committed settings
===============================================

Design review items R17 to R19 were first run against the RTL as it stood
before their fixes (commit ``10d70fa``), with the cases written to the
updated specification. The results are given in the table below, with the
first mismatch that the bench reported. The cases were run before some were
merged, and a merged run gives the first mismatch of each former case, named
in parentheses.

==================  ==========================================================  ======
Run                 RTL before the fixes                                        Now
==================  ==========================================================  ======
steer_fade          fail: WEIGHT read 0x00000400, expected 0x00400400           pass
steering            fail: WEIGHT read 0x03c00400, expected 0x00000400           pass
steer_off           fail: WEIGHT read 0x0000042d, expected 0x00000400           pass
workload            fail: symbol 2112 (first of window 2) differs               pass
axi_reset_settings  fail: symbol 6 after the first release differs              pass
                    (settings_reset), symbol 1 after the release differs
                    (axi_reset)
core_reset_fill     fail: symbol 1 after the release differs (core_reset)       pass
acquire             pass                                                        pass
==================  ==========================================================  ======

The case generator asserts what each case is built to show, and each of
these assertions was seen to fail on a bad input:

* ``steer_fade`` with the steering rule before R17 stops with "no trial
  kept within 3 windows after the change of channel" (decisions reference,
  keep, revert, revert, revert) and "after the silent window" (reference,
  revert, revert, revert).
* ``acquire`` with every initial tap at zero stops with "493 of the last
  500 16-QAM symbols sliced wrong". The gain was still rising (0.28 after
  3,500 symbols) and had not yet reached the 0.4 of the specification,
  section 7.4, in this length.
* ``core_reset_fill`` with a wrong commit index for the commit overtaken by
  the reset makes the bench report that its settings start at sample 0, not 1.

Acquisition from reset needs the combined signal within the slicer's
decision distance, as the specification, section 7.4, states. With a
combined gain of 0.8, 64-QAM does not acquire from reset in the model, and
``acquire`` therefore starts in 16-QAM.

5 Reset corners
===============

Three corners of the resets and the committed settings, as the
specification gives them in sections 8 and 9, are run in
``axi_reset_settings``. They are listed in the table below. The case format
marks a COMMIT whose response is lost to an AXI reset as an operation of its
own, and a core reset may be released at an odd edge.

=========================  ====================================================
Corner                     Part of ``axi_reset_settings``
=========================  ====================================================
settings at power-up       No commit before sample 203 of segment 0, while the
                           control registers hold the aligned settings. These
                           samples must use the reset values.
COMMIT at AXI edge Fa + 1  A COMMIT reaches the slave at edge Fa + 1 of an AXI
                           reset in traffic. The bench checks that it reaches
                           the slave at that edge and gets no ``bvalid``. Its
                           DELAY_DIV = 11 must apply from sample 305 of segment
                           5, and the next release must load it.
overlap from R + 1         The core is released at an odd edge R, and the AXI
                           domain is in reset from R + 1. Both domains are in
                           reset at R + 1, which clears the committed settings
                           and the control registers, and the core loads the
                           reset values at R + 2. Segment 6 must run on the
                           reset values, every control register must read
                           them, and a commit of MAIN_GAIN alone must leave the
                           other settings at their reset values. Release 1.0
                           loads the settings only up to R + 1, so its core
                           keeps the settings of segment 5.
=========================  ====================================================

Each check was seen to fail on a bad input, a copy of the case generator
that expects a wrong outcome. The copies were run with their own assertions
off, by ``make sim-bench`` on the RTL of release 1.0. The copy that keeps
the settings over the overlap from R + 1 was run in Verilator on the RTL of
release 1.1, where the core takes the clear. The first message of each check
is given in the table below.

==========================  =============  ==========================================
Copy of the generator       Check          First message
==========================  =============  ==========================================
COMMIT at Fa + 1 undone by  commit index   op 60: commit reached the slave at cycle
the AXI reset                              4442, its settings start at sample 305,
                                           expected 0
COMMIT at Fa + 1 undone by  symbols        symbol 153 of segment 5: expected
the AXI reset                              (-892, 924), got (-915, 892)
COMMIT started at Fa        arrival edge   op 60: write with a lost response reached
                                           the slave at cycle 4440, not at AXI edge
                                           Fa + 1
COMMIT started at Fa        no response    op 60: bvalid high for a write whose
                                           response the AXI reset must discard
COMMIT started at Fa + 2    arrival edge   op 60: write not at the slave by AXI edge
                                           Fa + 1 of the AXI reset at cycle 4440
power-up on the control     symbols        symbol 1 of segment 0: expected
registers                                  (507, -196), got (642, -268)
overlap from R + 1 kept as  control reads  op 70: read of 0x00c gave 0x00000000,
an AXI reset alone                         expected 0x0000000b
overlap from R + 1 kept as  symbols        symbol 1 of segment 6: expected (26, -55),
an AXI reset alone                         got (101, -254)
==========================  =============  ==========================================

The generator also stops on an assertion when the case no longer shows
these corners. A setup that commits before the first sample stops it at the
power-up check. A COMMIT at Fa + 1 that leaves DELAY_DIV at 12, or an overlap
from R + 1 kept as an AXI reset alone, stops it at the check of the settings
that each release loads.

6 Known survivors
=================

Three mutants of the sign-off's draw survive every run. Each was analysed,
and no input sequence can show it, so they are listed here rather than
answered by a test. The third was also applied to a copy of the RTL, which
passed ``steering``, ``steer_off``, ``steer_fade`` and ``workload``.

==================================  ==========================================
Mutant                              Reason it cannot be seen
==================================  ==========================================
``u_input.step`` never reset        In reset every register that the step
                                    clocks is held in reset. At release the
                                    mutant adds at most one step, which
                                    carries no live sample and the reset
                                    values, and every counter advances only
                                    on live samples.
``u_equalizer.odd_operand`` never   A stale 1 makes the tap registers load
reset                               two steps after release, while the error
                                    and gradient registers still hold 0, so
                                    the taps keep their values.
``u_steering.saved_amplitude[1]``   The mutant clears the bit only in the
held at 0 on a revert               value that the saved amplitude holds
                                    through a revert. The revert restores
                                    the amplitude from the value before it
                                    and clears the reference, so the next
                                    decision is a move, which overwrites the
                                    saved amplitude before any revert reads
                                    it. A stuck bit in the value that a
                                    revert restores is caught by
                                    ``steer_off`` (A = 1,279) and
                                    ``steer_fade`` (P = 767).
==================================  ==========================================

7 Interpolation bound
=====================

The second segment of ``delays`` checks the diversity alignment against the
requirement rather than against the model. The diversity input carries two
tones well inside the band, rounded to integers at t = n::

    x(t) = 1500 exp(j (2 pi 0.2 t + 0.3)) + 200 exp(j (-2 pi 0.07 t + 1.1))

MAIN_GAIN is 0, steering is off and LMS_SHIFT = 0 keeps the initial taps.
The weight 1,024 + j0 and the unit centre tap then pass the interpolator
output of every even sample to the port with a gain of 1 and no rounding.
The case generator computes the ideal value of symbol k from the tone alone,
as x(2k - Dd - 1 - F/256) with Dd and F in force for sample 2k, and writes it
with the bound into the case. The bench checks each part of the symbol
against it, in addition to the bit-exact compare.

The bound on each part is the sum of the terms in the table below, with
mu = F/256, A and w the amplitude and angular frequency of each tone, and
L_i the Lagrange weights of the four points.

=================  ===================================================  =====
Term               Bound                                                LSB
=================  ===================================================  =====
Lagrange error     sum of A w^4, over 4!, times                         87.84
                   (1 + mu) mu (1 - mu) (2 - mu), which peaks at 9/16
                   for mu = 1/2
Input rounding     0.5 times the sum of abs(L_i), 1 + mu (1 - mu)       0.63
                   at most 5/4
Horner roundings   three roundings of 0.5 through mu^2, mu and 1,       0.25
                   over 6
Scale              abs(10,923 / 2^16 - 1/6) times 6 x 2,048             0.06
Output rounding    rnd(x, 16)                                           0.50
Total                                                                   89.28
=================  ===================================================  =====

The bench works in 1/16 LSB with the ideal value rounded to that unit, so
the bound is written as ceil(16 x 89.28 + 0.5) = 1,429 units, or 89.31 LSB.
At mu = 1/2 the interpolator's own error on the 0.2 tone is
1,500 (1 - 1.125 cos(0.2 pi) + 0.125 cos(0.6 pi)) = 76.8 LSB, so the bound
is 16 % above the largest error that this input can show. The model's
largest distance over the segment is 77.29 LSB.

Only outputs whose four points the specification gives exactly are bounded.
The outputs before sample Dd + 3 of the segment include points from before
the core reset, which are 0. A bulk delay change of more than one sample is
a jump in time, and the outputs that it disturbs are compared bit for bit
only. These are the first two after the jump, and the first three after a
jump to 511, where the older ring read gives 0 and reaches p3 two samples
later. Outputs from sample 1,440 on are not bounded, so that every bounded
symbol leaves before the end of the run.

The steps of the segment are given in the table below as Dd + F/256. Each
applies at the sample given. The segment has 10 % of idle cycles in bursts
of one to four, and a step on the sample after another step follows a gap
of four cycles for each write and the commit. About half of the other
steps come on a sample without a gap before it.

======================  ====================================================
Delays                  Steps
======================  ====================================================
0 and 1                 0 + 128/256 to 0 + 255/256 at sample 160, then
                        0 + 255/256 to 1 + 0/256 at samples 200 and 281,
                        back at 241 and 320, then 1 + 100/256 held for 160
                        samples
255 and 256             255 + 255/256 to 256 + 0/256 at samples 560 and
                        641, back at 601 and 680
FRAC walked down        256 + 3/256 to 255 + 253/256, one step on each of
                        samples 760 to 765
whole samples in a row  255 to 254 to 253 on samples 840 and 841, and back
                        on 880 and 881, at F = 128
510 and 511             510 + 255/256 to 511 + 0/256 at samples 960 and
                        1,081, back at 1,041 and 1,120
whole samples at 511    509 to 510 to 511 on samples 1,200 and 1,201, and
                        back on 1,240 and 1,241, at F = 64
FRAC walked up          510 + 254/256 to 511 + 1/256, one step on each of
                        samples 1,280 to 1,283
jumps                   to 0, 511 and 3 at samples 1,320, 1,360 and 1,400
======================  ====================================================

8 Checks of release 1.1
=======================

Release 1.1 changes three behaviours in which the model and the RTL of
release 1.0 agreed, so that the bit-exact bench passed on them. The checks
that cover them are listed in the table below, with the first message of
the 1.0 RTL for each. They were run with the cases of release 1.1 on the
RTL of release 1.0, with the error limit of the bench raised so that every
check reports.

=======================  ==================================  =====================================
Run and check            Covers                              Release 1.0
=======================  ==================================  =====================================
``delays``, bound        the interpolator points across      25 symbols out of bound, first
                         every step of section 7, both       "symbol 100 of segment 1: (871,
                         directions, with gaps, and Dd = 0   -1026) is 1849.31 LSB from the ideal
                         and 1 held in traffic               (-978.31, -1017.38), bound 89.31 LSB"
``delays``, symbols      the same, bit for bit, with the     "symbol 276 of segment 0: expected
                         jumps of both segments              (271, 110), got (272, 110)"
``core_reset_fill``,     the jump from 511 to 11 in traffic  "symbol 483 of segment 1: expected
symbols                                                      (-109, -400), got (-405, -14)"
``steer_off``, WEIGHT    a phase trial at D/S 0.3012         "op 57: read of 0x114 gave
                         against 0.2731, PHASE_STEP 128,     0x00800400, expected 0x00000400"
                         reverted at the window end with
                         STEER_EN = 0
``steer_off``, symbols   the weight in use after that        "symbol 2118 of segment 1: expected
                         window end                          (735, -595), got (862, -400)"
``axi_reset_settings``,  every control register read after   "op 16: read of 0x00c gave
control reads            the AXI reset alone in segment 0    0x00000000, expected 0x0000000b"
``axi_reset_settings``,  a commit of MAIN_GAIN alone after   "symbol 502 of segment 0: expected
symbols                  that AXI reset keeps the other      (-452, 910), got (-429, 919)"
                         settings
``axi_reset_settings``,  DELAY_DIV and FRAC read after the   "op 40: read of 0x00c gave
control reads            AXI reset alone before segment 3    0x00000000, expected 0x0000000b"
``axi_reset_settings``,  segment 6 runs on the reset values   "symbol 1 of segment 6: expected
symbols                  that the overlap from R + 1         (101, -254), got (26, -55)"
                         clears
=======================  ==================================  =====================================

The jumps of ``delays``, ``core_reset_fill`` and ``axi_reset_settings`` also
change the symbols of release 1.0 by one LSB long after the jump, because
the equalizer adapts on the outputs that the jump disturbs. Some checks pass
on release 1.0 as well. The steps that rise to F = 0 at an odd sample
(281, 641 and 1,081) put the one output that 1.0 gets wrong on an odd
sample, which the port does not show. The window of ``steer_off`` that ends
with STEER_EN = 0 and a trial that lowered D/S keeps the trial under both
releases. DELAY_DIV and FRAC read 0 after both resets at once under both
releases. After the overlap from R + 1 every control register reads its
reset value under both releases, and the commit of MAIN_GAIN alone in
segment 6 brings in the same settings. Release 1.0 fails on every symbol
of segment 6 before that commit, and afterwards by at most 2 LSB on some
symbols up to symbol 191, because its equalizer adapted on other outputs.

The 1.1 RTL with the settings loaded only up to R + 1, as in release 1.0,
fails the same check with the same message, on 163 symbols of segment 6.

The case generator asserts what each new part of a case is built to show.
With the model of release 1.0 it stops in ``delays`` on the model's distance
from the ideal tone (1,849.28 LSB against 89.28 LSB), and in ``steer_off``
on the decisions of the second segment (reference, off, off). With the
control registers cleared by an AXI reset alone it stops in
``axi_reset_settings`` on the settings after the commit of one setting. With
the overlap from R + 1 kept as an AXI reset alone it stops on the settings
that each release loads.

9 Coverage and mutants
======================

The figures of release 1.1 were measured by the ECO's sign-off, run R19. They are compared with release 1.0 in the table below.

==============================  ============  ==========================
Figure                          Release 1.0   Release 1.1
==============================  ============  ==========================
lines covered                   99.3 %        99.4 % (793 of 798)
branches covered                95.3 %        95.7 % (265 of 277)
mutants caught, all modules     28 of 30      28 of 30
mutants caught, control logic   19 of 20      19 of 20
==============================  ============  ==========================

The survivors are the three of section 6. Of the draw over all modules, two
further mutants were proved equivalent (``refill_2`` of the diversity delay
line and ``held_data`` of the AXI slave, each never reset), three were set
aside by the sign-off's own rule and drawn again, and one (the core reset
synchronizer's bypass) is caught only by the test-mode bench, so the cases
alone catch 27 of 30. No mutant drawn in the 1.1 logic of the diversity
delay line, the interpolator or the AXI slave survives. The points left
uncovered are saturation arms that the cases do not reach (interpolator
output, equalizer accumulator and slicer input, steering amplitude and
window sums) and the ``else`` arm of the ``live_in`` condition in the main
delay line, which keeps its 1.0 form.

10 Checks of release 1.2
========================

Release 1.2 keeps the function of 1.1, so its bench is the 1.1 bench with
its cases (``tb/release_1_1/``), run unchanged on the 1.2 RTL and, in the
sign-off, on its synthesized and final netlists. Its read enables and clock
gates change no output, so the 1.1 bench cannot see whether they save
anything or whether a gate closes too early on a path the cases do not
take. A gating testbench of its own (``tb/release_1_2/gating_tb.sv``, ``make
gating-bench``) runs the 1.1 bench unchanged under the checkers below, with
every 1.1 case and two generated cases (``tests/cases/release_1_2/``).
It reads the enables by hierarchical reference, so it runs in the
project's simulator and not as a sign-off bench.

==================  ===============================================================
Checker             Rule at every step or edge
==================  ===============================================================
diversity reads     the older SRAM read is on exactly at a fall or a jump of the
                    bulk delay against the previous step, off at Dd = 511 and
                    before the ring holds the word; the newer read is on unless
                    Dd = 0 or the ring is not yet filled to Dd
settings chains     each chain's gate is on exactly while a word that differs
                    from its neighbour is in flight, and the output equals the
                    input of DEPTH steps before
settings in force   the gate is on through every core reset load and at each
                    commit edge A + 4, and the settings equal the committed set
steering, results   each gate is on only in the 48 cycles after a window end and
                    at least once per window, and WEIGHT, WEIGHT_IQ, DISPERSION
                    and TOTAL equal a model of the steering rules
AXI registers       control, committed and read data equal a model of the
                    register map, reload and clear
share               on ``workload`` every register gate is on at under 3% of
                    its edges
==================  ===============================================================

The case ``delay_steps`` holds falls and rises at 0/1, 255/256 and
510/511, three falls in a row, FRAC walked down across two whole samples,
commits on the first sample after a gap and inside a gap, jumps to and
from 511, and falls before the ring is filled. The case
``settings_flight`` holds several changes in flight in each chain and core
resets in traffic and in a gap with words in flight. Both are generated by
the 1.1 model, so the bench also checks them bit for bit.

``make gating-bench-bad`` applies ten mutants to a copy of the RTL and
fails unless each fails the bench: the older read on at every step (the 1.1
enable), a chain gate always on and on at a change only, four register
gates forced on, the reset load and the decide load of two gates removed,
and the AXI reload removed. The forced-on mutants change no output, so the
1.1 bench alone passes them.

The sign-off of release 1.2 (R27) measured the figures below.

==============================  ==========================
Figure                          Release 1.2
==============================  ==========================
lines covered                   99.4 % (805 of 810)
branches covered                95.6 % (263 of 275)
mutants caught, all modules     28 of 30
mutants caught, control logic   19 of 20
==============================  ==========================

The survivors are the three of section 6, at their lines in the 1.2 files.

11 Checks of release 1.3
========================

Release 1.3 keeps the function of 1.2 and adds the memory self-test of the
interface specification, section 13. Its sign-off bench is the locked 1.1
bench, unchanged, with eleven of its cases and the self-test case
``tests/cases/release_1_3/mbist``, which fill the twelve runs that the
sign-off allows. The locked case ``steer_fade`` runs as an extra bench of
the same testbench on the RTL, and on the synthesized and final netlists in
the simulator (``make steer-fade-netlists-1.3``). The self-test case is
written in the locked bench's own format, so it runs on the RTL and, in the
sign-off, on both netlists. Tests that need a faulty SRAM run in a
testbench of their own in the simulator. The table below gives where each
run executes.

=============================  ===================================  ======================================
Run                            Content                              Executes in
=============================  ===================================  ======================================
locked bench, 11 cases         every 1.1 case but ``steer_fade``    sign-off: RTL, synthesized and final
                                                                    netlists
``steer_fade``                 the locked case                      sign-off extra bench on RTL;
                                                                    simulator on both netlists
``mbist`` case                 five tests without faults, see       sign-off: RTL, synthesized and final
                               below                                netlists
``test_mode_mbist_tb``         a test and two releases during a     sign-off extra bench on RTL;
                               test in test mode                    simulator (``mbist-test-mode-bench``)
self-test bench, 9 runs        fault classes, aborts, kit rule,     simulator (``make mbist-bench``)
                               traffic against release 1.2
power-up bench, 28 runs        two-state power-up from a drawn      simulator (``mbist-power-up-bench``)
                               state, kit rule, traffic as 1.2
BIST_EN assertion              the kit's rule in the SRAM wrapper   every RTL run of every bench
=============================  ===================================  ======================================

The ``mbist`` case holds, in 18,412 cycles, power-up reads of the
self-test registers in core reset, a test that passes with STATUS read on
both sides of its end at A + 5124, START refused during a test and while
the core runs, traffic from a release with delays 300 and 511 that read
never-written entries after the test, a START at R + 1 that is aborted
with traffic, a core release during a test (the core leaves reset three
edges late, and a COMMIT at R + 4 answers SLVERR), a core release and an
AXI reset at one edge during a test, an AXI reset alone during a test, and
a second passing test after traffic. The locked bench takes the first
accepted sample from its own reset windows, so samples presented at R + 2
to R + 4 after a release during a test cannot be expressed in it; the case
keeps ``br_valid`` low there, and the self-test bench shows them dropped.

The self-test testbench (``tb/release_1_3/mbist_tb.sv``) replaces the
kit's SRAM model with a fault model under the macro's name and runs
release 1.2 beside 1.3 as the reference of the traffic, so no internal
signal of 1.3 is its reference. An independent March C- over a faulty
memory model gives the expected first failing address, element,
background, lowest bit and more-than-one-bit flag of each fault. Its runs
are listed below.

====================  =====================================================================
Run                   Content
====================  =====================================================================
good_banks            a passing test in core reset, BUSY, DONE at A + 5124, START refused
                      during the test and while the core runs, register map, traffic
faults_low            34 fault classes in each bank at a bit of 0 to 23: stuck at 0 and 1,
faults_high           up and down transition, four address-decoder faults, inversion and
                      idempotent coupling between two words and between two bits of a
                      word, read-data bit stuck; the same at a bit of 24 to 31
fault_mixes           faulty neighbouring words, a fault that only the last up(r0) finds
                      with failing reads in consecutive cycles, several bits, first and
                      last cells, one faulty bank beside three clean ones
start_at_release      START at R + 1: OKAY, ABORTED, no BIST pin moves, traffic equal to 1.2
release_abort         releases at a read, at a write, at A and at A + 5122, samples at
                      R + 2 to R + 4 dropped, traffic equal to 1.2 released three edges later
axi_reset_abort       AXI resets at odd and even edges during a test, registers cleared, a
                      full test after them
test_mode             the self-test in test mode: a passing and a failing test, START around
                      the release, three releases during a test, an AXI reset
test_mode_gap         in test mode with delays 0 and FRAC 0, releases at A + 600, A + 3001
                      and A + 10 with ``br_valid`` low for 20, 1000 and 1 edges after R + 2,
                      traffic equal to 1.2 released at R from sample 0, symbol 0 = 0 + 0j
====================  =====================================================================

A checker at every macro compares each edge with the expected operation
and test window, and asserts the kit's BIST_EN rule and that the two ports
never access one address in one cycle. ``make mbist-bench-bad`` applies 34
mutants to copies of the RTL and fails unless each fails the bench: 21 of
the project (enables and hold at entry and exit, the SRAM clock, the
delay-line registers moving at exit edges, the compare and record, the
sequence and background, START decode and refusal) and the 13 self-test
mutants of the sign-off's draw of R35, each reproduced as an edit.

The power-up bench (``tb/release_1_3/power_up_tb.sv``) runs the design in
two states from a start state that the simulator draws, as flops power up
at 0 or 1, beside release 1.2 in four states. Both resets are held low for
4 to 200 AXI cycles and released in either order or together, as section 8
of the specification asks, with no START, and samples then follow at every
edge and are compared with 1.2. Four runs force BIST_EN to 1 and BUSY to 0
at power-up, with the stop register at 0 or 1; 24 take the drawn state as
it is. Each run keeps the SRAM wrappers' assertion on from the second edge
and checks the kit's BIST_EN rule at every macro port itself, since the
assertion's past values start at a macro's first edge and miss a change
made before it. The design's other assertions start at the third edge,
when the core reset has reached every register. A reset net drawn low at
time 0 is pulsed high for 1 ps, because an edge-triggered reset process
would otherwise never clear a register on a stopped clock, where silicon's
level does. ``make mbist-power-up-bench-bad`` runs the forced runs on the
RTL without the power-up hold, and each must fail.

Two of those 13 survive the sign-off's own runs, and each fails the self-
test bench. The more-than-one-bit flag of bank 3 (draw number 18) matters
only when a read of a good macro returns a wrong bit, which no bench
without an SRAM fault can make. The port-A BIST enable held high (102 in
the draw of R35, 104 in that of R38) writes, in every read cycle, the word
that the read expects and that the macro already holds, and on idle edges
words that are written again before any read; the sign-off's mutant runs
carry no assertion, so the wrapper's BIST_EN rule cannot see it there
either. A third, the test bypass of the self-test's release synchronizer
held high (4), shows only in test mode, which the locked bench holds low;
the test-mode bench catches it in the sign-off's run, but an extra bench
does not count at a release.

The sign-off of release 1.3 (R38) measured the figures below. They count
the extra benches, which a release does not (release 1.3 in the README).

==============================  ==========================
Figure                          Release 1.3
==============================  ==========================
lines covered                   99.3 % (874 of 880)
branches covered                96.1 % (293 of 305)
mutants caught, all modules     27 of 30
mutants caught, control logic   18 of 20
==============================  ==========================

The survivors are two of section 6 (``u_input.step`` never reset and
``u_steering.saved_amplitude[1]``), the more-than-one-bit flag of bank 3
and, in the control draw, the port-A BIST enable held high, as above, and
``step`` stuck at 1 as the enable of the diversity line's ``refill_2``
alone (draw number 92). The SRAM gate passes an edge without a step only
while a test runs or exits; out of test mode the core is then in reset,
and after a release in test mode ``refill_1``, which keeps its own
enable, holds its reset value through R + 2 when the tester follows
section 13.6 of the specification, so ``refill_2`` loads 0 either way. No
bench that keeps to the specification can tell that mutant from the
design; this is reasoning, not a proof (run record R38).
