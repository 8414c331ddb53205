.. ==========================================================================
.. runs.rst
.. Table of implementation runs
.. ==========================================================================

====
Runs
====

1 Table
=======

Each run is listed below with the stage it reached and its main figures.
Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns
setup uncertainty. Before the clock tree, clocks are ideal and parasitics
are estimated from placement. Cells are counted without buffers and tie
cells unless stated. A record in this folder describes each run that
decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - 59e0178, EQ_TAPS = 6
     - synthesis
     - +0.05, estimate
     - \-
     - \-
     - \-
     - \-
     - 43,591 cells, 571,497 um2
     - ``01_sizing.rst``
   * - R02
     - 59e0178
     - synthesis
     - +0.13, estimate
     - \-
     - \-
     - \-
     - \-
     - 36,556 cells, 492,185 um2
     - ``01_sizing.rst``
   * - R03
     - 004165e
     - placement
     - +1.16
     - 0.00
     - -0.55, ideal clocks
     - 0, trial route
     - \-
     - 52.5 % at floorplan, 54.9 % placed
     - ``02_first_placement.rst``
   * - R04
     - 7f34941
     - sign-off, SIGNOFF PASS
     - +0.526
     - 0.00
     - +0.100, fast corner
     - 0
     - 0
     - 604,611 um2 of cells, 53.6 % of the core
     - ``03_first_signoff.rst``
   * - R05
     - ad7af0f, clean checkout
     - ``make signoff``, SIGNOFF PASS
     - +0.526
     - 0.00
     - +0.100, fast corner
     - 0
     - 0
     - as R04, figures within the recorded 2 %
     - ``03_first_signoff.rst``
   * - R06
     - dcc1add layout, d5a76d2 sign-off
     - sign-off, SIGNOFF PASS
     - +0.181
     - 0.00
     - +0.139, fast corner
     - 0
     - 0
     - 607,536 um2 of cells, 53.5 % of the core
     - ``04_review_fixes.rst``
   * - R07
     - 018b368, clean checkout
     - ``make signoff``, SIGNOFF PASS
     - +0.181
     - 0.00
     - +0.139, fast corner
     - 0
     - 0
     - as R06, record check passed
     - ``04_review_fixes.rst``
   * - R08
     - dcc1add layout at the fixed outline, 591d2e3 flow
     - sign-off, every check but the record
     - +0.435
     - 0.00
     - +0.140, fast corner
     - 50, free tracks on every edge
     - 0
     - 618,952 um2 of cells, 54.1 % of the core
     - ``05_closure.rst``
   * - R09
     - dcc1add layout at the fixed outline, 4fc6ce8 flow
     - sign-off, SIGNOFF PASS with ``--record``
     - +0.598
     - 0.00
     - +0.160, fast corner
     - 50, free tracks on every edge
     - 0
     - 628,771 um2 of cells, 54.6 % of the core
     - ``05_closure.rst``
   * - R10
     - e4f5237, clean checkout
     - ``make signoff``, SIGNOFF PASS
     - +0.598
     - 0.00
     - +0.160, fast corner
     - 50, free tracks on every edge
     - 0, and 0 with the kit's extra rules (``make drc-full`` on R09)
     - as R09, record check passed
     - ``05_closure.rst``
   * - R11
     - b6eaa72, clean checkout
     - ``make signoff``, SIGNOFF PASS
     - +0.598
     - 0.00
     - +0.160, fast corner
     - 50, free tracks on every edge
     - 0
     - as R09, record check passed
     - ``05_closure.rst``
   * - R12
     - b6eaa72, clean checkout
     - ``signoff run --release``, SIGNOFF PASS
     - +0.598
     - 0.00
     - +0.160, fast corner
     - 50, free tracks on every edge
     - 0
     - as R09
     - ``05_closure.rst``
   * - R13
     - dcc1add layout at the fixed outline, ed5a2c7 flow
     - sign-off, SIGNOFF PASS with ``--record``
     - +0.349
     - 0.00
     - +0.165, fast corner
     - 48, free tracks on every edge
     - 0
     - 635,789 um2 of cells, 55.0 % of the core
     - ``05_closure.rst``
   * - R14
     - c491f7c, clean checkout
     - ``make signoff``, SIGNOFF PASS
     - +0.349
     - 0.00
     - +0.165, fast corner
     - 48, free tracks on every edge
     - 0
     - as R13
     - ``05_closure.rst``
   * - R15
     - c491f7c, clean checkout
     - ``signoff run --release``, SIGNOFF PASS
     - +0.349
     - 0.00
     - +0.165, fast corner
     - 48, free tracks on every edge
     - 0
     - as R13
     - ``05_closure.rst``
   * - R16
     - 6ed8e1e, empty build folder
     - ``make signoff``, SIGNOFF PASS, the same GDS
     - +0.349
     - 0.00
     - +0.165, fast corner
     - as R13
     - 0
     - as R13
     - ``06_release_1_1.rst``
   * - R17
     - ECO of the 1.1 patches on R13, first stages
     - ECO sign-off, failed clocks, electrical, frozen
     - +0.346
     - 0.00
     - +0.127, fast corner
     - 0
     - 0
     - 661,396 um2 of cells, 4,132 added, 2,002 removed
     - ``06_release_1_1.rst``
   * - R18
     - ECO, leaves after legalization, post-route repair
     - ECO sign-off, all but the record
     - +0.334
     - 0.00
     - +0.146, fast corner
     - 0
     - 0
     - 662,113 um2, 4,225 added, 2,002 removed
     - ``06_release_1_1.rst``
   * - R19
     - 12119bd, ECO with clock branches at leaf depth
     - ECO sign-off, SIGNOFF PASS with ``--record``
     - +0.337
     - 0.00
     - +0.146, fast corner
     - 0
     - 0
     - 661,986 um2, 4,224 added, 2,002 removed
     - ``06_release_1_1.rst``
   * - R20
     - 12119bd, clean checkout
     - ``make signoff``, SIGNOFF PASS for both, ECO floorplan check failed
     - +0.337
     - 0.00
     - +0.146, fast corner
     - 0
     - 0
     - as R19
     - ``06_release_1_1.rst``
   * - R21
     - 135f592, clean checkout
     - ``make signoff``, SIGNOFF PASS for both, 23 of 23 steps
     - +0.337
     - 0.00
     - +0.146, fast corner
     - 0
     - 0
     - as R19
     - ``06_release_1_1.rst``
   * - R22
     - 135f592, clean checkout
     - ``signoff run --release`` of the ECO, SIGNOFF PASS
     - +0.337
     - 0.00
     - +0.146, fast corner
     - 0
     - 0
     - as R19
     - ``06_release_1_1.rst``
   * - R23
     - 2de9724, clean checkout
     - ``make signoff``, SIGNOFF PASS for both, 23 of 23 steps
     - +0.337
     - 0.00
     - +0.146, fast corner
     - 0
     - 0
     - as R19
     - ``06_release_1_1.rst``
   * - R24
     - 2de9724, clean checkout
     - ``signoff run --release`` of the ECO, SIGNOFF PASS
     - +0.337
     - 0.00
     - +0.146, fast corner
     - 0
     - 0
     - as R19
     - ``06_release_1_1.rst``
   * - R25
     - 8248869, release 1.2 from RTL, AXI gates in
     - sign-off, every check but the record; mean axi_clk arrival 301 ps late
     - +0.518
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - 53.79 mW
     - ``08_release_1_2.rst``
   * - R26
     - 5c6043c, AXI registers on the free clock
     - sign-off, every check but the record; arrival within 28 ps
     - +0.310
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - 652,475 um2, 53.84 mW
     - ``08_release_1_2.rst``
   * - R27
     - 0badbe9, views of 1.2 committed
     - 1.2 sign-off, SIGNOFF PASS with ``--record``
     - +0.310
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - 652,475 um2, 53.84 mW
     - ``08_release_1_2.rst``
   * - R28
     - 456fc35, clean checkout
     - ``make signoff``, SIGNOFF PASS for 1.0, 1.1 and 1.2, 41 of 41 steps
     - +0.310
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - as R27
     - ``08_release_1_2.rst``
   * - R29
     - 456fc35, clean checkout
     - ``signoff run --release`` of 1.2, SIGNOFF PASS
     - +0.310
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - as R27
     - ``08_release_1_2.rst``
   * - R30
     - fa00951, clean checkout, shared spare and decap procedures
     - ``make signoff``, SIGNOFF PASS for 1.0, 1.1 and 1.2, 41 of 41 steps
     - +0.310
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - as R27, the same three GDS
     - ``08_release_1_2.rst``
   * - R31
     - fa00951, clean checkout
     - ``signoff run --release`` of 1.2, SIGNOFF PASS
     - +0.310
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - as R27
     - ``08_release_1_2.rst``
   * - R32
     - 3112d18 RTL, first 1.3 flow
     - sign-off run, mean core_clk arrival 117 ps late against 1.2
     - +0.142
     - 0.00
     - +0.159, fast corner
     - 0
     - 0
     - 678,510 um2, 61.17 mW
     - ``09_release_1_3.rst``
   * - R33
     - 3112d18 RTL, clocks trimmed to 1.2
     - sign-off, every check but the record, the views and the power goal
     - +0.170
     - 0.00
     - +0.161, fast corner
     - 0
     - 0
     - 677,062 um2, 60.60 mW
     - ``09_release_1_3.rst``
   * - R34
     - c49d1d4, self-test branch built alone, synchronizers at their pins
     - sign-off, every check but the record and the views
     - +0.189
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - 673,006 um2, 59.94 mW
     - ``09_release_1_3.rst``
   * - R35
     - c17d68f, views of 1.3 committed
     - 1.3 sign-off, SIGNOFF PASS with ``--record``
     - +0.189
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - 673,006 um2, 59.94 mW
     - ``09_release_1_3.rst``
   * - R36
     - 8d71bf9, clean checkout
     - ``make signoff``, SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3, 66 of 66 steps
     - +0.189
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - as R35, the same four GDS
     - ``09_release_1_3.rst``
   * - R37
     - f27619d, clean checkout
     - ``signoff run --release`` of 1.3, SIGNOFF FAIL on the mutants alone (25 of 30, 26 needed)
     - +0.189
     - 0.00
     - +0.160, fast corner
     - 0
     - 0
     - as R35
     - ``09_release_1_3.rst``
   * - R38
     - ac98857, 1.3 RTL mended at 9d6921f
     - 1.3 sign-off of the new layout, SIGNOFF PASS with ``--record``
     - +0.127
     - 0.00
     - +0.157, fast corner
     - 0
     - 0
     - 672,948 um2, 60.18 mW
     - ``10_release_1_3_mends.rst``
   * - R39
     - f9f45cc, clean checkout
     - ``make signoff``, SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3, 67 of 67 steps
     - +0.127
     - 0.00
     - +0.157, fast corner
     - 0
     - 0
     - as R38, the same four GDS
     - ``10_release_1_3_mends.rst``
   * - R40
     - c75de05, the build of R38
     - ``signoff run --release`` of 1.3, SIGNOFF FAIL on the mutants alone (25 of 30, 26 needed)
     - +0.127
     - 0.00
     - +0.157, fast corner
     - 0
     - 0
     - as R38
     - ``10_release_1_3_mends.rst``

The power of R19 is read by group, unit and register load rate in
``07_power_reading.rst``, before any change of release 1.2. The SRAM power
of R13, R19 and R27 counted at the macros' clock edges, and the power goal
of 1.3 derived from it, are in ``09_release_1_3.rst``.

WNS of a synthesis is its own estimate of the layout, not a timing report.
Overflow at placement comes from a trial global route. Hold before the
clock tree is read with ideal clocks and is repaired after it.
