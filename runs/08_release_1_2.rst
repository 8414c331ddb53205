.. ==========================================================================
.. 08_release_1_2.rst
.. Release 1.2, power recovery from RTL, runs R25 to R29
.. ==========================================================================

==============================================
R25 to R29: release 1.2, power recovery
==============================================

1 Runs
======

Release 1.2 is the 1.1 function built from its own RTL through the whole
flow, with the changes P1 to P5 of the plan (section 9) made at the causes
that the reading of R19 showed (``runs/07_power_reading.rst``). The outline,
pins, SRAM places, grid and feed points are those of 1.1. The runs of this
record are listed below.

=====  ===================================================================
Run    What it decided
=====  ===================================================================
R25    first 1.2 layout and sign-off, RTL of ``8248869``: 53.8 mW, every
       check passed but the record, and the mean axi_clk arrival was
       301 ps late against 1.1
R26    the AXI registers back on the free clock (``5c6043c``): the
       arrival within 28 ps of 1.1, every check passed but the record
R27    the same layout with its views committed (``0badbe9``), recorded
       with ``--record``: SIGNOFF PASS
R28    ``make signoff`` from a clean checkout of ``456fc35``: 1.0, the 1.1
       ECO and 1.2
R29    ``signoff run --release`` on the 1.2 configuration of that checkout
R30    ``make signoff`` from a clean checkout of ``fa00951``, after the 1.1
       ECO and the 1.2 flow came to share their spare and decap procedures
R31    ``signoff run --release`` on the 1.2 configuration of that checkout
=====  ===================================================================

Every power figure below is the sign-off's, at the typical corner on the
``workload`` run. The activity comes from a simulation without cell delays,
so glitches are not counted.

2 First layout (R25)
====================

The first layout took the RTL of ``8248869``: P1 to P4 with five more gates
in the AXI slave (control, committed, read data, held write address, held
write data). The flow ran from synthesis to the GDS in about 1.5 minutes
of layout, and the sign-off in 10 min 54 s. It gave 53.79 mW, setup
+0.518 ns, hold +0.160 ns, and failed only the record, which the first run
of a configuration cannot have.

The drop-in checks failed on the mean arrival of axi_clk::

    clock     corner  1.1 (ns)  1.2 (ns)  diff (ps) limit (ps)
    core_clk  slow       1.423     1.432         +9         50
    axi_clk   slow       0.791     1.092       +301         50
    core_clk  fast       0.615     0.617         +2         50
    axi_clk   fast       0.336     0.463       +127         50

The five AXI gates put 179 of the 191 axi_clk registers behind a gate, and
the tree builder balanced the 12 free ones to them, so the whole domain
moved by a gate and its branch. The top resolves the AXI port budgets from
this mean, and read data left the block 0.94 ns later in the slow model.
The AXI gates saved about 0.5 mW in R25, since the AXI domain runs at half
the core rate and its registers draw 2.9 uW each. They were taken out
(``5c6043c``), and ``axi_regs.sv`` is the 1.1 file again.

3 Layout of release 1.2 (R26, R27)
==================================

Without the AXI gates the arrivals lie within 28 ps of 1.1
(``make clock-arrival-check-1.2``)::

    clock     corner  1.1 (ns)  1.2 (ns)  diff (ps) limit (ps)
    core_clk  slow       1.423     1.425         +2         50
    axi_clk   slow       0.791     0.819        +28         50
    core_clk  fast       0.615     0.615         +0         50
    axi_clk   fast       0.336     0.346        +10         50

R26 passed every check but the record. R27 is the same layout, with the
views committed in ``views/1.2`` and compared by the sign-off's rebuilt
check, run with ``--record`` on ``0badbe9`` in 8 min 28 s: SIGNOFF PASS,
30 checks. Its figures against R19 are given below.

==================================  ===================  ===================
Figure                              1.1 (R19)            1.2 (R27)
==================================  ===================  ===================
power on the workload               66.34 mW             53.84 mW
setup slack, slow                   +0.337 ns            +0.310 ns
hold slack, fast                    +0.146 ns            +0.160 ns
shift-mode setup slack              +21.4 ns             +21.4 ns
clock skew                          0.119 ns             0.153 ns
port skew, sign-off figure (shift)  0.075 ns             0.085 ns
port skew, func, core / axi         0.031 / 0.007 ns     0.067 / 0.011 ns
worst clock-pin slew, typical       103 ps               57 ps
IR drop, VDD / VSS                  0.068 / 0.056%       0.067 / 0.045%
cells after synthesis               37,801               37,369
cells placed                        46,323               45,467
cell area                           661,986 um2          652,475 um2
utilization as placed (sign-off)    56.4%                55.9%
scan chains                         476 to 498           494 to 500
spare clusters                      31, 1.06%            28, 0.99%
decap cells                         21,743               17,679
clock gates                         18                   25
coverage, lines / branches          99.4 / 95.7%         99.4 / 95.6%
mutants, all / control              28 of 30 / 19 of 20  28 of 30 / 19 of 20
==================================  ===================  ===================

The worst setup path is again the AXI read address to the read data
(``s_axi_araddr[9]`` to ``u_axi.s_axi_rdata[5]``). Clock skew rose by 34 ps,
because the tree builder balances gated branches against free ones coarsely.
It stays inside the port-skew limits with room (0.067 ns against 0.5 ns for
core_clk).

The three mutant survivors are those of 1.1 (Verification of the block,
section 6). The seven gates of P3 and P4 and the three settings chains
sit each at the root of its branch, with 3 to 41 buffers behind each
(``make clock-gates-1.2``) and none of the gate's registers on the gate's
output directly.

4 Power before and after
========================

``make power-compare-1.2`` prints the tables below from the power reports
of R19 and R27.

==========  ======  ======  =============
Group       1.1 mW  1.2 mW  Difference mW
==========  ======  ======  =============
Clock tree  11.20   8.85    -2.35
Registers   25.47   21.57   -3.90
Logic       18.03   16.76   -1.27
SRAMs       11.42   6.47    -4.95
Other       0.21    0.19    -0.02
Total       66.34   53.84   -12.50
==========  ======  ======  =============

By unit, the power moves as follows.

==================  =============  =============  ======  ======  =============
Unit                1.1 registers  1.2 registers  1.1 mW  1.2 mW  Difference mW
==================  =============  =============  ======  ======  =============
u_equalizer         1007           1007           20.14   20.00   -0.15
u_delay_div         177            177            11.91   6.58    -5.33
u_farrow            676            676            11.79   11.53   -0.26
u_detector          428            512            4.66    4.42    -0.23
u_delay_main        139            139            4.35    4.15    -0.20
u_combiner          202            202            3.94    3.95    +0.01
u_combiner_delay    261            265            2.26    0.02    -2.23
clock tree, shared  0              0              2.07    1.64    -0.43
u_steering          492            492            1.72    0.03    -1.69
u_input             185            185            1.45    0.72    -0.73
u_equalizer_delay   77             81             0.77    0.04    -0.73
u_axi               189            189            0.55    0.55    +0.00
spare cells         0              0              0.45    0.18    -0.27
u_frac_delay        24             26             0.25    0.01    -0.25
top level           0              0              0.02    0.01    +0.00
u_core_reset        2              2              0.01    0.01    +0.00
u_axi_reset         2              2              0.01    0.01    +0.00
u_axi_clock         0              0              0.00    0.00    +0.00
Total               3861           3955           66.34   53.84   -12.50
==================  =============  =============  ======  ======  =============

The measured gain of each change is read from these tables and from the
units' split by group (``make power-table`` on each run). The steering
controller's registers and clock fell by 1.20 mW, which is P3, and its
logic by 0.49 mW, which is P4. The expected gains are those of
``runs/07_power_reading.rst``, section 7.

======  ==================================================  ========  ========
Change  Where it is measured                                Expected  Measured
======  ==================================================  ========  ========
P1      ``u_delay_div``, of which 4.95 mW in its SRAMs      4.96 mW   5.33 mW
P2      the three settings chains                           3.18 mW   3.21 mW
P3      ``u_input`` 0.73, ``u_steering`` registers and      3.81 mW   2.36 mW
        clock 1.20, shared clock tree 0.43
P4      ``u_steering`` logic 0.49, ``u_detector`` 0.24      0.72 mW   0.73 mW
P5      the clock-tree part of P2 and P3                    2.11 mW   2.35 mW
======  ==================================================  ========  ========

P3 fell short of its estimate by 1.45 mW, because it was made in two of
the units that the reading named and not in the others. The AXI slave's
0.71 mW was left, since R25 showed that its gates move the axi_clk
arrival. The smaller groups of the reading (the combiner's settings, the
held weight, the interpolator's FRAC copies, the diversity line's delay
flags and the equalizer's settings, 114 registers and 0.85 mW together)
were not gated, since the goal was met without them. In the units that
were gated, the 2.36 mW measured agrees with the 2.25 mW expected. The
remaining 0.87 mW lies in units that 1.2 did not change (the equalizer,
interpolator, main delay line and spare cells) and comes from the new
placement and tree.

The SRAM figure rests on the sign-off's power model, which takes the
enables of an access as independent signals, so a read enabled on a
fraction d of the steps is charged as d squared. The diversity ring reads
its older word on 0.016% of the steps in 1.2, against every step in 1.1,
so each bank's read duty falls from 0.99 to 0.49.
By the SRAM's energy per read alone, P1 saves about 3.4 mW in silicon.
The record of R19 gives the derivation.

Each drop-in check was seen to fail on a bad input, on the layout of R27:
``make pins-check-1.2-bad`` (a pin moved by a track, the first two pins
swapped), ``supply-sources-check-1.2-bad`` (a TopMetal1 stripe moved by
1 um), ``clock-arrival-check-1.2-bad`` (core_clk 60 ps late, the axi_clk
row removed, the table header removed), ``arcs-1.2-check-bad`` (one count
of the committed table changed) and ``broadcast-table-1.2-bad`` (a
clock-gate line missing from a report).

5 Clean rebuilds (R28 to R31)
=============================

R28 ran ``make signoff`` on a clean checkout of ``456fc35`` with an empty
build folder and an empty HOME, in 32 min 18 s. It rebuilt 1.0, the 1.1
ECO and 1.2 and gave SIGNOFF PASS for each, and all 41 steps passed::

    SIGNOFF PASS combiner_equalizer: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS combiner_equalizer-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS combiner_equalizer-1.2: 31 passed; not applicable: frozen, levels, faults
    41 passed, 0 failed

The GDS of 1.0 (``06f304ae...``) and 1.1 (``906c0914...``) kept their
checksums, and that of 1.2 equals R27's (``5fc63eb6...``). The record
check passed on all three, the rebuilt views equal the committed ones, and
the generated tables (``doc/broadcast_table_1_2.rst`` and the arcs table,
by ``arcs-1.2-check``) came out unchanged.

R29 ran ``signoff run signoff/release_1_2/combiner_equalizer.toml
--release`` on the same checkout in 8 min 33 s and gave SIGNOFF PASS with
31 checks and nothing open, on the figures of R27.

The spare clusters, chain stitching, decap placement and incremental
reroute of the 1.1 ECO and of the 1.2 flow then moved into shared procedures
(``flow/spare_procs.tcl``, ``flow/eco_common.tcl``), about 1,300 repeated
lines. R30 ran ``make signoff`` on a clean checkout of that commit
(``fa00951``) in 33 min 23 s: SIGNOFF PASS for 1.0, the 1.1 ECO and 1.2,
41 of 41 steps, and the three GDS checksums of R28. R31 ran the release run on the same checkout in 9 min 31 s: SIGNOFF PASS, 31 checks, nothing open.

6 Full DRC deck
===============

``make drc-full-1.2`` ran the kit's deck with its extra rules on the GDS
of R27 (SHA-256 ``5fc63eb6...``) in 19 min 12 s, 1,148 s of it in the
deck, and found no marker::

    PASS  drc          3 of 3 items passed, 1148 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The kit's density deck ran on the same GDS (``make density-table-1.2``,
rules 361 s, survey 420 s). As for 1.1, all eight 800 um windows lie below
a minimum on some layer and none exceeds a maximum, so the top's fill can
bring every window up. The tables are in the hand-off notes, section 11.

7 Not checked
=============

* The views of 1.2 have been read by the minimal top of the hand-off check
  only. 331 of the 338 functional arcs of the slow model move by more than
  20 ps against 1.1 (``doc/handoff_arcs_1_2.rst``), and the top has not
  been timed with them.
* The scan chains are stitched anew, so the chain that each scan port
  heads differs from 1.1. The shift protocol and the ports are the same.
* The gating testbench checks the gate enables by hierarchical reference
  and runs in the project's simulator only, since the sign-off's benches
  may not reach inside the design.
* No formal proof ties the 1.2 RTL to the 1.1 RTL. The equality rests on
  the locked bench, every case, on RTL, synthesized and final netlists,
  and on the gating testbench's checks.
