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
at AXI edge Fa + 1 of an AXI reset. The sign-off command runs the bench in
Verilator on the RTL and on both netlists, measures coverage and draws
mutants. ``make sim-bench CASE=name`` runs a case in the four-state
simulator.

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
                    to 255 and back, 10 + 255/256 to 11 + 0/256 in one commit
steering            moves while the equalizer adapts, each move reverted and
                    the restored weight measured again, amplitude at its limit,
                    a step-size commit after a window end, and a weaker weight
                    that lowers raw dispersion but not D/S
steer_off           equal D/S not kept, an odd amplitude kept when steering is
                    switched off, a new reference when it is switched on, a revert
                    to A = 1,279 after a kept trial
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
                    alone in traffic, first access after it, then a core reset
                    that keeps the committed settings, a core reset between a
                    write and its commit, an AXI reset then a core reset, both
                    resets at once, a commit overtaken by a core reset, a COMMIT
                    at AXI edge Fa + 1 without a response, an overlap of both
                    resets from R + 1, a core reset alone after it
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
                           domain is in reset from R + 1. Segment 6 must keep
                           the settings in force before the reset, and the
                           core reset alone before segment 7 must load the
                           reset values.
=========================  ====================================================

Each check was seen to fail on a bad input, a copy of the case generator
that expects a wrong outcome. The copies were run with their own assertions
off, by ``make sim-bench`` on the RTL. The first message of each check is
given in the table below.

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
overlap from R + 1 cleared  symbols        symbol 1 of segment 6: expected
before the release                         (101, -254), got (26, -55)
overlap taken to end at R   symbols        symbol 1 of segment 7: expected
                                           (63, -151), got (125, 338)
==========================  =============  ==========================================

The generator also stops on an assertion when the case no longer shows
these corners. A setup that commits before the first sample stops it at the
power-up check. A COMMIT at Fa + 1 that leaves DELAY_DIV at 12, or an AXI
reset two edges earlier, which makes the overlap begin at R - 1, stops it at
the check of the settings that each release loads.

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
