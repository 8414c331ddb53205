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
and one response per access. The sign-off command runs the bench in
Verilator on the RTL and on both netlists, measures coverage and draws
mutants. ``make sim-bench CASE=name`` runs a case in the four-state
simulator.

2 Runs of the bench
===================

The runs are listed below. Each is one ``+case`` argument of the design
description.

==============  ==============================================================
Run             Content
==============  ==============================================================
workload        full rate, 64-QAM, steering and adaptation on; prints the
                throughput (66.67 Mbaud at 7.5 ns)
gaps            random valid gaps, commits in traffic, three window ends;
                bit-exact, and one ``eq_valid`` pulse per model symbol
qam             each QAM order selected by commits in traffic
delays          delays 0, 1 and 511, commits 0 to 1, 1 to 0, 511 to 0, FRAC 0
                to 255 and back, 10 + 255/256 to 11 + 0/256 in one commit
steering        moves while the equalizer adapts, reverts, amplitude at its
                limit, a step-size commit after a window end, and a weaker
                weight that lowers raw dispersion but not D/S
steer_off       an odd amplitude kept when steering is switched off
core_reset      core reset alone in traffic with ``br_valid`` high across both
                edges, accesses in the first cycle after it, commits and
                status reads in reset, a commit dropped by the reset
axi_reset       AXI reset alone in traffic, first access after it, then a core
                reset that loads the control registers' reset values
axi             ready held high and toggled, both write orders, back-to-back
                commits, read and write of one register at one edge, SLVERR
                cases, strobes
reinit          LMS_SHIFT 0, REINIT on a first and a second sample, a COMMIT
                without byte 0, tap reads while the input is stopped
fill            never-written delay-line entries read as zero after a reset
==============  ==============================================================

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

4 Known survivors
=================

Two mutants of the sign-off's draw survive every run. Both were analysed,
and no input sequence can show them, so they are listed here rather than
answered by a test.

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
==================================  ==========================================
