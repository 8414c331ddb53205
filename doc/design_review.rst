.. ==========================================================================
.. design_review.rst
.. Findings of the plan review and their coverage
.. ==========================================================================

=============
Design review
=============

1 Scope
=======

The plan was reviewed before any design work, against the customer
requirements only. Each finding was worked through a concrete case, and the
plan was fixed where the case showed a fault. The table below gives each
finding with its failing case, its severity, the fix (or the reason for
none) and the test or run that covers it. Bench runs are named by their
``+case`` argument (``tb/combiner_equalizer_tb.sv``, cases in
``tests/cases/``).

2 Findings
==========

The findings are listed below in the order they were raised.

=====  ===========================================================  ======  ================================================  =========================================
No.    Failing case                                                 Sev.    Fix, or reason for none                           Covered by
=====  ===========================================================  ======  ================================================  =========================================
R1     A slave with registered-only inputs, with BREADY held high,  high    AXI handshake terms may pass logic into the       bench ``axi``: one B per write and one R
       drops BVALID one edge late and sends a second B (the same           slave's state registers; the no-logic rule        per read, with ready held high and
       for a stale second R beat).                                          holds only for ``br_*`` and ``eq_*``.             toggled
R2     A symbol-rate register fed by the every-step sample delay    high    A two-cycle path only between registers that all  sign-off ``exceptions``; the design uses
       line would be timed at 15 ns but has 7.5 ns in silicon.             load on one once-per-symbol enable.               no multicycle path, so every path is
                                                                                                                              timed in one cycle
R3     Steering compared a trial with a rejected trial after a      high    Reference from the window of the weight in        bench ``steering``: revert sequence,
       revert; undo by the opposite move walked the weight at an           force; revert restores the saved pair; step       amplitude at its limit, step-size commit
       amplitude limit; a step-size write during the computation           sizes captured at the window end.                 in the window-end interval under gaps
       landed in some gap patterns only.
R4     Step-gated input registers lose samples, and a step-gated    medium  Input registers load every cycle; ``eq_valid``    bench ``gaps``: every ``eq_valid`` pulse
       ``eq_valid`` stays high through a gap.                               is one cycle per symbol.                          matched to one model symbol
R5     Bulk and fractional delay written apart change at different  medium  Control registers with one commit that applies    bench ``delays``: 10 + 255/256 to
       samples (10 + 255/256 to 11 + 0/256 passes 11 + 255/256).           all settings at one sample.                       11 + 0/256 in traffic, bit-exact
R6     Settings applied to every stage at once mix old and new in   high    Settings travel with their sample; the bypass     bench ``delays``: 0 to 1, 1 to 0, 511 to
       one sample (delay 0 to 1 reads the address being written).          select travels with its read.                     0, FRAC 0 to 255 and back
R7     An asynchronous reset assertion changes registers that the   medium  Reset asserted and released through each          sign-off ``crossings`` (reset scheme);
       other domain or the demapper samples between edges.                 domain's synchronizer.                            bench ``core_reset`` and ``axi_reset``
R8     A core reset cleared the applied settings while the control  medium  Settings in force reload from the control        bench ``core_reset`` and ``axi``
       registers kept theirs.                                               registers during a core reset; commits
                                                                            specified for back-to-back and in-reset cases.
R9     ``s_axi_aclk`` arrives after ``clk``, so core-to-AXI hold    medium  Arrival window in the integration notes and in    sign-off timing at both corners with
       repaired with both at 0 fails in silicon.                            the SDC as source latency.                        the window in ``constraints/func.sdc``
R10    A full complex multiplier per tap for filter and update      high    Each multiplier serves an odd- and an even-t      first synthesis, cell count by unit
       gives 40,000 to 53,000 cells at 6 taps.                              tap on the two steps of a symbol.                 (``runs/``); placed timing of the loop
R11    At 14 um2 a cell the box starts near 67 %, not 52 %.         medium  Planning figures of 63.5 um2 a scan flop and      ``scripts/check_floorplan.py`` on the
                                                                            11 um2 a cell; outline from measured area.        placed design
R12    The strip east of the SRAM column cannot hold the            medium  Farrow and combiner along the column into the     floorplan from unit areas; picture and
       interpolator and combiner.                                           bottom bar; regions sized from unit areas.        congestion at placement (``runs/``)
R13    With the top's divider running in shift, AXI registers shift medium  A test clock mux feeds the AXI domain from       scan shift simulation through every
       on every second pulse and the flush fails.                           ``clk`` in test mode.                             chain (not yet run)
R14    Port budgets left out the flop setup time.                   low     Budgets stated net of 0.3 ns setup.               sign-off ``slack`` on the port paths
                                                                                                                              (not yet run on a routed design)
R15    Normalizing dispersion by total power changes which moves    medium  None. The requirement fixes what dispersion       bench ``steering``: a weaker weight lowers
       are kept.                                                            consists of, not its scale, and the raw sum       raw dispersion but not D/S, and the move
                                                                            steers toward destructive combining.              is reverted
R16    Setting EQ_TAPS to reach a cell count could add taps only    medium  None. The requirement accepts 4 to 10 taps after  cell counts at first synthesis and after
       to reach a size.                                                     trial synthesis, and every tap serves the         placement (``runs/``)
                                                                            equalizer.
=====  ===========================================================  ======  ================================================  =========================================
