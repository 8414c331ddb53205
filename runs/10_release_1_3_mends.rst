.. ==========================================================================
.. 10_release_1_3_mends.rst
.. Release 1.3, the two SRAM clock-gate faults mended, runs R38 to R40
.. ==========================================================================

========================================================
R38 to R40: release 1.3 with the SRAM clock gates mended
========================================================

1 Runs
======

Two faults of the 1.3 RTL at the SRAM clock gates of the delay lines were
mended (section 2), and 1.3 was laid out again from the changed RTL
through the committed flow. The runs of this record are listed below.

=====  ===================================================================
Run    What it decided
=====  ===================================================================
R38    the 1.3 layout of the mended RTL (``9d6921f``) with its views
       (``ac98857``): SIGNOFF PASS under the limits of R35, recorded with
       ``--record``, the drop-in checks against 1.2 passed
R39    ``make signoff`` from a clean checkout of ``f9f45cc``: 1.0, the 1.1
       ECO, 1.2 and 1.3 rebuilt and signed off
R40    ``signoff run --release`` on the 1.3 configuration of R38
=====  ===================================================================

2 The two faults
================

Both came from the enable of the delay lines' SRAM clock gates,
``step | bist_active``, which a self-test opens without a sample.

In test mode both reset synchronizers are bypassed, so after a release of
``rst_n`` during a test the core is out of reset from edge R, while the
exit keeps ``bist_active`` high to R + 2. The registers with a reset behind
the gates (selects, live flags, outputs) advanced at R, R + 1 and R + 2
with no sample. With DELAY 0 the bypass select then took the bypass
registers, which load the port registers' content at every SRAM clock
edge, into the interpolator's history, and symbol 0 came out wrong. The
tester's rule of the specification, section 13.6 (``br_valid`` low up to
R + 2), was kept; the outputs were wrong all the same. Mend: every register
with a reset behind those gates advances only on a step
(``else if (step)``), which is every edge it saw in 1.2; the write
pointers already moved only with the live flag, which is the step.

``u_mbist.bist_enable`` has no reset. Powered up at 1 with BUSY at 0, it
was cleared during the AXI reset while the SRAM gates were closed, so the
macros' first edge after the change was the write of sample 0, against the
kit's rule. Mend: the hold also covers BIST_EN high
(``launch | ((busy | bist_enable) & ~exit_done)``), so that state exits
as a test does, with BUSY up, the SRAM clocks running and the core held;
and BIST_EN falls only at an edge with the core in reset, or in test mode
(``stopped & (core_in_reset | test_mode)``). The second term keeps a
power-up state in which the core's reset has not yet reached its
registers from placing the fall next to a drawn access: that happened at
the first edge in some drawn states of the old RTL. In every reachable
state BIST_EN is high only while BUSY is, and outside test mode the core
is in reset through every exit, so neither change moves an edge of any
test that the RTL could run before.

3 Tests before and after the mends
==================================

Each new test was run on the RTL before the mends (``5dc5245``) and on the
mended RTL.

==============================================  =========================================  =============
Test                                            RTL before the mends                       Mended RTL
==============================================  =========================================  =============
self-test bench ``test_mode_gap`` (3 releases)  fails: symbol 0 is -1435 + 384j, not 0,    passes
                                                and later symbols one LSB off against 1.2
power-up bench, 4 forced runs                   all 4 fail: an access at the macro edge    all 4 pass
(BIST_EN 1, BUSY 0 at power-up)                 after the change, at the write of sample
                                                0, or at the edge before it
power-up bench, 24 drawn runs                   14 of 24 fail                              all 24 pass
==============================================  =========================================  =============

The bench judges every change of a macro's BIST_EN pin after power-up at
the next macro edge. The wrapper's own assertion compares with the value
at the macro's previous edge, so a change with no macro edge before it
passes the assertion unseen: in three trial runs of the old RTL from the
forced state, it fired in the one whose drawn step opened the gates at the
first edge, and the bench's own check fired in all three.

``make mbist-bench-bad`` adds two mutants that take the step condition
out of the main and the diversity delay line; ``test_mode_gap`` kills
both. ``make mbist-power-up-bench-bad`` runs the four forced runs on the
RTL without the power-up mend and passes only if each fails.

4 Layout (R38)
==============

The flow is that of R35, unchanged. Synthesis gave 38,416 cells (R35:
38,581), which fill 55.4% of the rows at the floorplan. The self-test
branch hung 199 ps after the core mean (R35: 180 ps), and the trim put
both clocks' means within 12 ps of 1.2 at the tree. The global route
ended as R35's did, with no gcell edge short of tracks (110 tracks over
the capacity that the layer adjustments hold back, on 66 edges; R35: 109
on 68), and the picture showed the same crowding at the SRAM column's pin
edges. Detailed routing then ran::

    timing global_route slow: setup WNS 0.313 TNS 0.000, hold WNS 0.110 TNS 0.000
    timing routed slow: setup WNS 0.185 TNS 0.000, hold WNS 0.171 TNS 0.000
    timing routed fast: setup WNS 2.774 TNS 0.000, hold WNS 0.084 TNS 0.000
    timing eco slow: setup WNS 0.233 TNS 0.000, hold WNS 0.356 TNS 0.000
    timing eco fast: setup WNS 2.772 TNS 0.000, hold WNS 0.149 TNS 0.000

``signoff run signoff/release_1_3/combiner_equalizer.toml --record`` gave
SIGNOFF PASS, 30 checks, in 15 min 30 s beside other runs. Its figures
against R35:

==================================  ===================  ===================
Figure                              1.3 (R35)            1.3 (R38)
==================================  ===================  ===================
power on the workload               59.94 mW             60.18 mW
power, SRAM accesses counted        60.13 mW             60.36 mW
setup slack, slow                   +0.189 ns            +0.127 ns
hold slack, fast / slow             +0.160 / +0.463 ns   +0.157 / +0.414 ns
shift-mode setup slack              +21.4 ns             +21.8 ns
clock skew at the registers         0.269 ns             0.316 ns
port skew, func core / axi (slow)   0.044 / 0.006 ns     0.103 / 0.014 ns
port skew, shift (slow)             0.215 ns             0.236 ns
worst clock-pin slew, typical       61 ps                67 ps
IR drop                             0.067%               0.100%
cells after synthesis               38,581               38,416
cells placed                        47,096               47,012
cell area                           673,006 um2          672,948 um2
scan chains                         510 to 516           511 to 516
spare clusters                      29, 0.99%            29, 0.99%
decap cells                         16,013               16,363
clock gates                         30                   30
coverage, lines / branches          99.3 / 96.0%         99.3 / 96.1%
mutants, all / control              27 of 30 / 19 of 20  27 of 30 / 18 of 20
==================================  ===================  ===================

The worst setup path runs from the diversity line's write pointer to
B_MEN of its high bank, a read enable, which the macro samples with
0.97 ns of setup. The latest registers at the slow corner are the
self-test's compare registers (``u_mbist.g_bank[1].half`` at 1.744 ns
against the mean of 1.508 ns), which set both the clock skew and the
shift-mode port skew. The SRAM read paths keep::

    bank                       R35 (ns)  R38 (ns)  compare R38 (ns)
    u_delay_div.u_bank_high     0.891     1.005     0.293
    u_delay_div.u_bank_low      0.583     0.944     0.302
    u_delay_main.u_bank_high    1.135     1.039     0.296
    u_delay_main.u_bank_low     1.108     0.902     0.267

read from the sign-off's endpoint slacks (``timing/func/*/sta.tsv`` of
the run). The BIST_EN paths keep 1.20 to 1.27 ns against the maximum at
the slow corner and 0.22 to 0.25 ns against the minimum at the fast one
(R35: 1.32 and 0.22 ns).

``make power-compare-1.3`` gives the groups below against 1.2. The clock
tree's shared part rose by 0.31 mW against 1.2 and by 0.08 mW against
R35.

==========  ======  ======  =============
Group       1.2 mW  1.3 mW  Difference mW
==========  ======  ======  =============
Clock tree  8.85    8.90    +0.05
Registers   21.57   21.63   +0.06
Logic       16.76   16.75   -0.01
SRAMs       6.47    12.71   +6.24
Other       0.19    0.19    +0.00
Total       53.84   60.18   +6.34
==========  ======  ======  =============

The power of one test was read as for R35, with a copy of the
configuration (in the build folder) whose ``[power]`` names the ``mbist``
run from 532.5 to 38,955 ns, by ``signoff run --only power``: 18.90 mW,
of which 9.55 mW in the SRAMs. With the SRAMs counted at their clock edges
(17.32 mW, ``make sram-power-estimate-1.3``) in place of the sign-off's,
a test draws 26.7 mW (R35: 26.4 mW).

The drop-in checks against 1.2 passed: outline, pins, macros, supply
shapes, supply sources, clock arrival (core_clk +14 ps slow and +6 ps
fast, axi_clk +23 and +15 ps, limit 50 ps), view corners, the hand-off
checks in both modes and the scan chains. The model arcs were compared
again (``doc/handoff_arcs_1_3.rst``): 338 functional arcs, of which 334
slow and 296 fast differ from 1.2's by more than 20 ps, and 344 shift
arcs, of which 326 and 291 do.

5 Mutants of the new draw
=========================

The sign-off draws its mutants from the elaborated design, so the changed
RTL gave a new draw. The thirteen self-test mutants of R35 are in it under
partly new numbers, and the survivors are:

* all: 5 (``u_steering.saved_amplitude[1]``) and 9 (``u_input.step``
  never reset), as before, and 18, the more-than-one-bit flag of bank 3,
  which the self-test bench kills;
* control: 104, the port-A BIST enable of bank 3 held high (R35's 102),
  and a new one, 92: ``step`` stuck at 1 as the enable of the diversity
  line's ``refill_2`` alone.

92 cannot be told from the design under the specification's inputs. The
SRAM gate passes an edge without a step only while a test runs or exits.
Out of test mode the core is then in reset; in test mode it leaves reset
only at a release, at R, and ``refill_1``, which keeps its own step
enable, still holds its reset value 0 through R + 2 when samples follow
the rule of section 13.6, so ``refill_2`` takes 0 at those edges either
way. Only a sample at R + 1 against that rule, or a scan capture, would
show it. This is reasoning, not a proof; the mutant stays listed as a
survivor. The control count is 18 of 20 against the bar of 70%.

At a release the sign-off counts the design's own bench alone, 25 of 30
as in R37, under the bar of 26.

6 Clean rebuild, CI and release run (R39, R40)
==============================================

R39 ran ``make signoff`` on a clean checkout of ``f9f45cc`` with an empty
build folder and HOME, beside CI, the full DRC deck and the density deck on
the same machine, in 88 min 18 s: 67 of 67 steps passed, with SIGNOFF PASS
for 1.0, the 1.1 ECO, 1.2 and 1.3, every record and every rebuilt view
equal::

    SIGNOFF PASS combiner_equalizer: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS combiner_equalizer-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS combiner_equalizer-1.2: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS combiner_equalizer-1.3: 31 passed; not applicable: frozen, levels, faults

The four GDS came out with the checksums of their releases: 1.0
``06f304ae…``, 1.1 ``906c0914…``, 1.2 ``5fc63eb6…`` and 1.3 ``c008cd17…``,
that of R38.

CI (``.ci/run``) on a clean clone of ``f9f45cc`` with an empty HOME passed
21 of 21 targets in 26 min 39 s, beside R39; it now runs the power-up
bench and its bad run. On ``1f9b507``, which adds documents, lines of
``make help`` and the run record, it passed 21 of 21 in 22 min 46 s.
``make drc-full-1.3`` on the R38 GDS ran the kit's 862 rules with the
extra rules and found no marker, in 36 min 24 s beside R39. ``make
density-table-1.3`` read the R38 GDS for the hand-off notes, section 11:
every window below a minimum on some layer, none above a maximum, as
before.

R40 ran ``signoff run --release`` on the 1.3 configuration at ``c75de05``,
whose sources, flow and configuration are those of ``f9f45cc``, with the
build of R38, in 15 min 32 s. As in R37, every check passed but the
mutants, whose bar a release takes from the design's own bench alone::

    FAIL  mutants      1 of 2 items passed, 177 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL combiner_equalizer-1.3 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors at the release are those of R37 (4, 5, 9, 12 and 18 of the
``all`` draw) and, in the control draw, 92 and 104 (section 5). Release
1.3 therefore stays a candidate, now tagged ``v1.3-rc2``.
