.. ==========================================================================
.. 09_release_1_3.rst
.. Release 1.3, memory self-test, runs R32 to R37
.. ==========================================================================

==============================================
R32 to R37: release 1.3, memory self-test
==============================================

1 Runs
======

Release 1.3 is the 1.2 function with a memory built-in self-test of the
four SRAMs (plan, section 10), built from its own RTL through the flow in
the outline, pins and grid of 1.2. The runs of this record are listed
below.

=====  ===================================================================
Run    What it decided
=====  ===================================================================
R32    first 1.3 layout, RTL of ``3112d18``: the mean core_clk arrival
       117 ps late against 1.2, which the clock-tree stage now trims
R33    the trimmed layout: every check but the record, the committed views
       and the power goal passed, at 60.60 mW against 60.52 mW
R34    the clock tree read and rebuilt: the self-test branch built on its
       own and the synchronizers at their pins (``c49d1d4``), 59.94 mW
R35    the layout of R34 from the committed flow, its views committed,
       recorded with ``--record``
R36    ``make signoff`` from a clean checkout: 1.0, the 1.1 ECO, 1.2 and 1.3
       with SIGNOFF PASS each and the GDS of each release unchanged
R37    ``signoff run --release`` on the 1.3 configuration: every check but
       the mutant bar, which a release takes from the locked bench alone
=====  ===================================================================

Every power figure below is the sign-off's, at the typical corner on the
``workload`` run, from a simulation without cell delays, unless it is
named as the count-based estimate.

2 Size before the RTL
=====================

``mem_bist`` was synthesized alone with the project's synthesis script
before its RTL was final. The room to the flow's bound of 55% on the rows
of 1.2 (1,059,013 um2 of free rows, 567,610 um2 of 1.2's cells with scan
flops) is 14,847 um2.

=========================================  =====  =====  ==========  ===========
Trial                                      Cells  Flops  Area (um2)  Rows of 1.2
=========================================  =====  =====  ==========  ===========
1: 12-bit compare and 19-bit record        1,258  153    20,299      55.5%
registers per bank
2: record in place behind a gate per       977    127    16,404      55.2%
bank, each half word reduced to fail,
lowest bit and more than one bit
=========================================  =====  =====  ==========  ===========

Areas count the flops at their scan size, and cells leave out the buffers
that the flow removes. Trial 2 is the RTL of ``3112d18``. The whole 1.3
netlist has 38,581 cells against 37,369 for 1.2, and fills 55.6% of the
rows at the floorplan, over the 55% bound. Release 1.3 takes its own bound
of 57% (``flow/release_1_3/floorplan.tcl``), which holds only while its
global route leaves no gcell edge short of tracks.

3 Power basis and goal
======================

The sign-off charges an SRAM access at the product of its pins' duties,
and 1.0 to 1.2 drive MEN and WEN (port A), and MEN and REN (port B), from
one net each. ``make sram-power-estimate`` counts the reads, writes and idle
edges at the macros' clocks in each release's workload run and prices them
with the macro's typical Liberty (33.45 pJ a write on A_CLK, 26.01 pJ a
read on B_CLK, 0 pJ an idle edge with every operation pin low, and
leakage). Its counts match the sign-off's own activity (every clock and
enable pin's transitions within two).

=======  ===  ============  ============  =============  ===============
Release  Run  Signed total  Signed SRAMs  SRAM estimate  Corrected total
=======  ===  ============  ============  =============  ===============
1.0      R13  59.30 mW      6.45 mW       12.62 mW       65.47 mW
1.1      R19  66.34 mW      11.42 mW      16.02 mW       70.94 mW
1.2      R27  53.84 mW      6.47 mW       12.64 mW       60.02 mW
=======  ===  ============  ============  =============  ===============

On this basis 1.2 draws 60.02 mW and missed its 57.0 mW goal by 3.0 mW.
The goal of 1.3 is that figure plus 0.5 mW for the idle self-test logic,
60.52 mW, written with its derivation into
``signoff/release_1_3/combiner_equalizer.toml`` and committed at
``ae4461a``. It was written while the sign-off of R32 ran, before any 1.3
power figure had been read. The layout of R32 had run on uncommitted flow
scripts before it was written.

In 1.3 each functional port is enabled by MEN alone, with WEN and REN
held, so the sign-off charges each access at its duty and an idle edge at
0.50 pJ (port A) or 0.30 pJ (port B). The BIST operation pins follow their
BIST_MEN, so that on the workload every BIST pin is low and an idle BIST
clock edge costs nothing. R32 was laid out with BIST_WEN of port A and
BIST_REN of port B held high, as first drawn, which the estimate prices at
0.42 mW more at the BIST clock pins; R32 drew 61.17 mW and R33, with the
pins following their BIST_MEN, 60.60 mW.

4 First layouts (R32, R33)
==========================

R32 took the RTL of ``3112d18`` through the 1.2 stages with the 1.3
floorplan script. The tree builder found its own depth on the new
placement, and the mean core_clk arrival came out 117 ps late at the slow
corner and 58 ps at the fast one against 1.2, beyond the 50 ps that the
top's port budgets allow. The clock-tree stage of 1.3 now trims each clock
toward the means of 1.2 right after the tree is built, with a chain of at
most two clock buffers at the root (core_clk) or behind the test clock mux
(axi_clk), measured with the extraction rules in force::

    clock trim: core_clk as built: slow 1.358 (1.2: 1.424), fast 0.584 (1.2: 0.615)
    clock trim: core_clk gets {sg13g2_buf_8} on clk, largest miss 28 ps
    clock trim: axi_clk trimmed: slow 1.125 (1.2: 1.126), fast 0.653 (1.2: 0.649)

R33 is that layout. Its sign-off passed every check but the record, the
committed views, which did not yet exist, and the power goal: 60.597 mW
against 60.52 mW. Setup slack was +0.170 ns and hold +0.161 ns, and the
global route ended with no gcell edge short of tracks (82 tracks over the
capacity that the layer adjustments hold back, on 62 edges; 1.2 had 50 on
50).

5 Clock tree read and rebuilt (R34)
===================================

Against 1.2 the clock group of R33 rose by 0.51 mW, all of it in the free
core_clk tree and the two SRAM branches::

    Group       1.2 mW  R33 mW  Difference mW
    Clock tree  8.85    9.37    +0.51
    Registers   21.57   21.56   -0.01
    Logic       16.76   16.76   +0.00
    SRAMs       6.47    12.71   +6.24

The free tree had 107 buffers against 75. The self-test's gate sits on
the free clock with the four record gates behind it, and the registers of
each record gate span a channel and the sequencer, so the self-test branch
was the deepest behind any gate (1.105 ns against 0.92 ns in 1.2). Built
with the rest, it was fed from the root, and every other free branch was
padded to it. Built on the same placement with that one gate cut off, the
free tree took 70 buffers and 1.39 mW instead of 107 and 1.78 mW.

The clock-tree stage now builds the self-test branch as a clock of its
own and hangs its gate on the free tree where the self-test registers best
meet the core mean, at most the tree's skew limit (80 ps) early and 0.3 ns
late, the skew that the BIST_EN bounds allow. If it cannot, it undoes the
trials and builds the tree jointly as before. The floorplan also places
every synchronizer stage of ``rst_n`` and ``s_axi_aresetn`` in a region at
its pin: left to the placer, the core reset's first stage had followed
the gate that takes the hold, 460 um from its second stage, and the
self-test's own synchronizers had joined the sequencer.

=========================  ============  ==========  ==========  ========  =============
Run                        Free buffers  Free tree   Clock       Total     Setup / hold
=========================  ============  ==========  ==========  ========  =============
R33                        108           1.82 mW     9.37 mW     60.60 mW  0.170 / 0.161
synchronizers at pins      133           1.78 mW     9.80 mW     60.78 mW  \-
self-test branch alone     71            1.41 mW     8.97 mW     60.22 mW  \-
both (R34)                 77            1.45 mW     8.82 mW     59.94 mW  0.189 / 0.160
=========================  ============  ==========  ==========  ========  =============

Moving the delay lines' clock gates into the channels as well saved a
further 0.2 mW in one trial, but it made the SRAM clocks 40 ps later, cost
35 ps of SRAM read setup, and added hold cells in the main channel, after
which the repair on the routed wires moved a register out of the full
channel and left scan-enable pins at 1.5 ns of slew. It was not kept.
Equivalent trials moved the clock power by up to 0.3 mW and setup by tens
of picoseconds, because the main channel is 75 to 80% full after the hold
repair; the kept scripts give the same layout on every run.

6 Sign-off of release 1.3 (R35)
===============================

R35 is the layout of R34 rebuilt from the committed flow (``c49d1d4``) to
the same GDS, with its views committed in ``views/1.3`` and its arcs in
``doc/handoff_arcs_1_3.rst`` (``c17d68f``). ``signoff run
signoff/release_1_3/combiner_equalizer.toml --record`` gave SIGNOFF PASS,
30 checks, in 10 min 43 s. Its figures against R27 are given below.

==================================  ===================  ===================
Figure                              1.2 (R27)            1.3 (R35)
==================================  ===================  ===================
power on the workload               53.84 mW             59.94 mW
power, SRAM accesses counted        60.02 mW             60.13 mW
setup slack, slow                   +0.310 ns            +0.189 ns
hold slack, fast / slow             +0.160 / +0.459 ns   +0.160 / +0.463 ns
shift-mode setup slack              +21.4 ns             +21.4 ns
clock skew                          0.153 ns             0.269 ns
port skew, sign-off figure (shift)  0.085 ns             0.215 ns
port skew, func, core / axi         0.067 / 0.011 ns     0.044 / 0.006 ns
worst clock-pin slew, typical       57 ps                61 ps
IR drop                             0.067%               0.067%
cells after synthesis               37,369               38,581
cells placed                        45,467               47,096
cell area                           652,475 um2          673,006 um2
utilization as placed (sign-off)    55.9%                57.0%
scan chains                         494 to 500           510 to 516
spare clusters                      28, 0.99%            29, 0.99%
decap cells                         17,679               16,013
clock gates                         25                   30
coverage, lines / branches          99.4 / 95.6%         99.3 / 96.0%
mutants, all / control              28 of 30 / 19 of 20  27 of 30 / 19 of 20
==================================  ===================  ===================

The self-test registers hang 0.18 ns after the core mean at the slow
corner, which raises the clock skew at the registers and the sign-off's
shift-mode port-skew figure; the functional port skews fell. The SRAM read
data now also enter the compare, so the datapath's read registers lost
some slack::

    bank                       1.2 (ns)  1.3 (ns)  compare (ns)
    u_delay_div.u_bank_high     1.139     0.891     0.228
    u_delay_div.u_bank_low      0.945     0.583     0.168
    u_delay_main.u_bank_high    1.291     1.135     0.328
    u_delay_main.u_bank_low     1.319     1.108     0.301

The BIST_EN paths arrive 4.54 to 4.59 ns after the self-test clock at the
slow corner (bound 5.9 ns) and 1.67 to 1.69 ns at the fast corner (bound
1.45 ns). The register that drives them is clocked 9 to 54 ps (fast) and
93 to 197 ps (slow) after the macros, within the 0.3 ns of the
derivation.

``make power-compare-1.3`` gives the groups below. The SRAM group now
follows the access rate: the sign-off's 12.71 mW lies 0.18 mW below the
count-based 12.89 mW, where 1.2's 6.47 mW lay 6.17 mW below.

==========  ======  ======  =============
Group       1.2 mW  1.3 mW  Difference mW
==========  ======  ======  =============
Clock tree  8.85    8.82    -0.04
Registers   21.57   21.46   -0.11
Logic       16.76   16.77   +0.00
SRAMs       6.47    12.71   +6.24
Other       0.19    0.20    +0.01
Total       53.84   59.94   +6.10
==========  ======  ======  =============

The power of one test, for the top's test budget, was taken with a copy of
the configuration whose ``[power]`` names the ``mbist`` run from 532.5 to
38,955 ns, its first test: 18.58 mW by the sign-off, of which 9.54 mW in
the SRAMs. A BIST port's memory enable and operation pin share one net,
so the sign-off charges each BIST access at the square of its duty again;
the SRAMs counted at their clock edges draw 17.32 mW over a test
(``make sram-power-estimate-1.3``), so a test draws 26.4 mW.

7 Clean rebuild and release run (R36, R37)
==========================================

R36 ran ``make signoff`` on a clean checkout of ``8d71bf9`` with an empty
build folder and HOME, beside a CI run on the same machine, in 53 min
46 s: 66 of 66 steps passed, with SIGNOFF PASS for 1.0, the 1.1 ECO, 1.2
and 1.3, every record and every rebuilt view equal::

    SIGNOFF PASS combiner_equalizer: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS combiner_equalizer-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS combiner_equalizer-1.2: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS combiner_equalizer-1.3: 31 passed; not applicable: frozen, levels, faults

The four GDS came out with the checksums of their releases: 1.0
``06f304ae…``, 1.1 ``906c0914…``, 1.2 ``5fc63eb6…`` and 1.3 ``77381daf…``,
that of R35.

R37 ran ``signoff run --release`` on the 1.3 configuration of a clean
checkout of ``f27619d`` with the build of R36, in 9 min 35 s. Every check
passed but the mutants, whose bar a release takes from the design's own
bench alone::

    FAIL  mutants      1 of 2 items passed, 141 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL combiner_equalizer-1.3 (not signed off): 30 passed; failed: mutants

The design's bench is the locked 1.1 testbench with the self-test case. It
holds ``test_mode`` at 0 and cannot make an SRAM read fail, so it misses
the more-than-one-bit flag of bank 3 (18), the test bypasses of the
self-test's release synchronizer (4) and of the core reset synchronizer
(12), and the two unobservable mutants of 1.2 (5 and 9). Outside a release
the test-mode benches catch 4 and 12, and the run gives 27 of 30. Every
self-test mutant of the draw fails the self-test testbench
(``make mbist-bench-bad``). Release 1.3 therefore stays a candidate
(``v1.3-rc1``): closing the bar needs a design bench that drives
``test_mode`` or a fault model of the macro that the sign-off's runs can
use, and the locked bench allows neither.

CI (``.ci/run``) on a clean clone of ``f27619d`` with an empty HOME passed
19 of 19 targets in 16 min 50 s, beside R36, and on ``4c4b20b`` in
14 min 34 s. A first CI run on
``1a8b897`` failed two targets: the placed netlist's equivalence to the
RTL stayed undecided (now proved in two steps through the synthesized
netlist), and a pending row for the release's mutant count failed the
function checks, under which nothing fails outside a release (taken out).
