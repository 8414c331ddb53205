# Mildura-SDC: combiner and equalizer block

`combiner_equalizer` is the minimum-dispersion space-diversity combiner and
T/2-spaced LMS equalizer of a long-hop microwave backhaul modem. It aligns
the main and diversity branches (bulk delay in SRAM, cubic Farrow
interpolation), combines them with a weight that a steering controller moves
toward minimum normalized dispersion, and equalizes the sum with a
decision-directed LMS equalizer for 16- to 1024-QAM. It is hardened on IHP
SG13G2 at 133 MHz as one flat partition with four 256x32 two-port SRAMs, and
handed to the modem top as GDS, LEF, Liberty, netlist, SPEF and SDC.
Release 1.1 corrects three functional defects of release 1.0 as an ECO on
the routed 1.0 layout. Release 1.2 keeps the function of 1.1 bit for bit and
lowers its power from 66.3 to 53.8 mW, built from its own RTL in the
outline, pins and supply grid of 1.1. Release 1.3 adds a memory built-in
self-test of the four SRAMs, started over the AXI slave, with the function
of 1.2 unchanged and in its outline, pins and supply grid, so that the top
can take it in place of 1.2.

![Layout of release 1.3: SRAM column in the west, the empty notch in the north-east](doc/layout_1_3.png)

## Targets and results

The table below gives each target of the specification against the
measured figure of release 1.3 and the run that made it (`runs/runs.rst`),
with releases 1.2, 1.1 and 1.0 beside it. Run R38 is the sign-off of the
1.3 layout of the mended 1.3 RTL, with the sources, flow, views and
configuration of commit `ac98857` (SIGNOFF PASS, figures recorded in
`runs/signoff.csv` by `f9f45cc`). Run
R27 is the sign-off of 1.2, and R19 the ECO of release 1.1 on the 1.0
layout R13.

| Target | Specification | 1.3 (R38) | 1.2 (R27) | 1.1 (R19) | 1.0 (R13) |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns | setup slack +0.127 ns | +0.310 ns | +0.337 ns | +0.349 ns |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | +0.158 ns (fast), +0.414 ns (slow) | +0.160 ns, +0.459 ns | +0.146 ns, +0.451 ns | +0.165 ns, +0.453 ns |
| Scan shift mode | 25 MHz | setup slack +21.8 ns, hold +0.156 ns | +21.4 ns, +0.160 ns | +21.4 ns, +0.146 ns | +21.4 ns, +0.165 ns |
| Throughput at full input rate | at least 66.5 Mbaud | 66.67 Mbaud, bench `workload` | 66.67 Mbaud | 66.67 Mbaud | 66.67 Mbaud |
| Bit-exact to the model with random valid gaps | every symbol | every symbol, locked 1.1 bench, every case | every symbol | every symbol | every symbol |
| Diversity delay step of 1/256 sample across a whole sample | no output disturbed beyond the interpolation error | within 89.28 LSB of the ideal, bench `delays` | the same | the same | 1,849 LSB off |
| Power on the workload, typical corner, no glitches counted, as signed | own goals: 1.2 at most 57.0 mW, 1.3 at most 60.52 mW | 60.18 mW | 53.84 mW | 66.34 mW | 59.30 mW |
| Power with the SRAM accesses counted at the macros' clocks (`make sram-power-estimate`, `sram-power-estimate-1.3`) | same goals | 60.36 mW | 60.02 mW, goal missed | 70.94 mW | 65.47 mW |
| Memory self-test | own, interface specification section 13 | March C-, two backgrounds, 5,124 cycles, every fault class of the plan found in each bank | none | none | none |
| Standard cells | about 32,000 planned, 64,000 at most | 38,416 synthesized, 47,012 placed | 37,369, 45,467 | 37,801, 46,323 | 37,001, 44,101 |
| Outline | L, 1.6:1 box, notch 40% x 45%; die at most 1,880,000 um2 | 1,730.40 x 1,084.86 um, 1,877,242 um2, as 1.2 | the same | the same | the same |
| Starting utilization | 52% of the area left by SRAMs and halos | outline of 1.0 kept: 55.4% for the 1.3 netlist, over the flow's 55% (1.3's own bound 57%, see below), 63.5% as placed without fill or decaps | 53.6%, 61.6% | 53.5%, 62.5% | 52.4% at the floorplan, 60.0% as placed |
| Scan | 8 chains within 10% | 8 chains of 511 to 516 flops with the self-test registers, flushed | 494 to 500 | 476 to 498 | 474 to 475 |
| Port-register skew | 2% of the period or 300 ps | 0.103 ns (core_clk), 0.014 ns (axi_clk) in func, 0.236 ns in shift | 0.067, 0.011, 0.085 ns | 0.031, 0.007, 0.075 ns | 0.040, 0.007, 0.063 ns |
| Mean clock arrival against the release replaced (drop-in) | within 50 ps at each corner | against 1.2: core_clk +14 ps slow, +6 ps fast; axi_clk +23 ps, +15 ps | against 1.1: +2, +0; +28, +10 ps | -- | -- |
| Transition | 1.0 ns on every net (own design rule) | no pin over | no pin over | no pin over | no pin over |
| Static IR drop | 3% per rail | 0.100% (1.19 mV), fed only at the top's TopMetal2 strap crossings | 0.067% | 0.068% | 0.068% |
| DRC, LVS, antennas, routing | clean | clean, decaps included | clean | clean | clean |

The 1.2 layout is pictured in `doc/layout_1_2.png`, and the global-route
congestion of 1.3 at the SRAM column, read before its detailed route, in
`doc/layout_congestion_1_3.png`. The picture of the 1.1 ECO, with its new
cells, spare clusters, decaps and worst setup paths, is in
`doc/layout_eco.png`. Pictures of the 1.0
placement by unit and of its global-route congestion are in
`doc/layout_units.png` and `doc/layout_congestion.png`.

## Status

Closed: the specification (`doc/interface.rst`, release 1.1, which 1.2
keeps, with the memory self-test of 1.3 in section 13), the design plan (`doc/plan.rst`), the reference model, the RTL at
EQ_TAPS = 4, the testbench with twelve runs and a test-mode bench, the
constraints of both modes, the flow from RTL to GDS at the fixed outline,
the ECO of release 1.1 on the routed 1.0 database (`flow/eco_*.tcl`,
sources as patches in `eco/`), release 1.2 from its own RTL
(`rtl/release_1_2/`, `flow/release_1_2/`) with the locked 1.1 bench and a
gating testbench of its own, release 1.3 from its own RTL
(`rtl/release_1_3/`, `flow/release_1_3/`) with the memory self-test, the
locked 1.1 bench with a self-test case, a self-test testbench with a fault
model of the SRAM, a test-mode bench and a power-up bench from drawn
register states, the hand-off views of the four
releases with the LEF and Liberty committed in `views/`, `views/1.1/`,
`views/1.2/` and `views/1.3/`,
shift-mode SDCs and timing models for the top, the density reading of the
block (`doc/handoff.rst`, section 11), the hand-off notes with a check of
the views from a minimal top, the whole sign-off of 1.0 (R13), of the ECO
(R19), of 1.2 (R27) and of 1.3 (R38, the layout of the 1.3 RTL with its
SRAM clock-gate faults mended), releases 1.1 (R23, R24) and 1.2 (R28 to
R31), and the clean rebuild of all four (R39). The release run of 1.3
(R40) fails only its mutant bar, so 1.3 is a release candidate. The review items of
`doc/design_review.rst`, R1 to R24, E1 to E3, ER1 to ER5, PR1 to PR3 and
MB1 to MB5, each have their test or run. ER3 is built as the plan
now gives it: an overlap of both resets from core edge R + 1 returns the
settings to their reset values, and the specification's section on resets
(`doc/interface.rst`, section 8) is its reference.

RTL freeze: the 1.0 RTL is frozen at `dcc1add` and unchanged. The 1.1 RTL
is the 1.0 RTL with `eco/01_rtl.patch`. The 1.2 RTL (`rtl/release_1_2/`
with the unchanged files of `rtl/`) is frozen at `5c6043c`, before its
closure runs. The 1.3 RTL (`rtl/release_1_3/` with the 1.2 and 1.0 files
that `designs/combiner_equalizer_1_3.json` names) was frozen at `3112d18`,
before its closure runs, and changed once after sign-off, at `9d6921f`,
to mend two faults at the SRAM clock gates (release 1.3 below); it is
frozen there.

Open: the hand-off views have been read by the minimal top of
`make handoff-check` only, not by the modem top, and 334 of the 338
functional arcs of the 1.3 slow model move by more than 20 ps against 1.2
(`doc/handoff_arcs_1_3.rst`), so the top must be timed again with them.
In the sign-off's draw of 1.3, three mutants are caught only by the
project's own benches, two of them (a compare flag and a self-test enable)
only with a faulty SRAM and one only in test mode, two mutants of 1.2
survive, and one mutant of the delay line's step enable survives that no
bench keeping to the specification can tell from the design (reasoned,
not proved); `doc/verification.rst` gives the reasons. At a release the
sign-off counts the locked bench alone, which then catches 25 of 30 where
26 are needed, so the release run of 1.3 fails (release 1.3 below). The block carries no metal fill, and
every density window of the block lies below a minimum on some layer,
which the top's fill must bring up. The spare cells have not been used in
a metal-only fix. The IR drop was computed at one strap pitch only. The
self-test has been run in simulation only.

## Release 1.3

Version 1.3 is the layout R38 of the 1.3 RTL as mended at `9d6921f`,
signed off (R38, R39) and a release candidate, since the release run fails
the mutant bar (below). It
has the function of 1.2 with a memory built-in self-test of the four SRAMs
(interface specification, section 13; plan, section 10). With no test
started it behaves as 1.2 in
every cycle: the locked 1.1 testbench passes every case on its RTL and on
its synthesized and final netlists. A test is started by one AXI write
while the core is held in reset and runs March C- with a solid and a
checkerboard background on all four banks side by side, through the
macros' own BIST pins, in 5,124 core cycles (38.4 us). Each bank keeps its
first failing read: address, element, background, lowest failing bit and
whether more than one bit failed.

| Change | Reason |
|---|---|
| `mem_bist` (`u_mbist`) on the core clock, on its own gated branch, reset by the AXI reset through a synchronizer of its own | the core is held in reset during a test; a read element compares a word in every core cycle, so the results stay on the core clock (MB3) |
| Registers MBIST_CTRL, MBIST_STATUS and MBIST_FAIL_b at 0x400 to 0x41C, answering OKAY in or out of core reset | test access over the existing AXI slave, which keeps only the START decode |
| START refused while the core runs or a test runs; a test starts only if the core is still in reset at the edge that takes START | a START at edge R + 1 would otherwise override functional writes (MB2) |
| Idle edges around every BIST_EN change, the SRAM clocks running from the START edge, and the core reset held until an aborted test has exited (three edges at most) | the kit forbids an access at the edge before and after a BIST_EN change (MB1) |
| Each functional SRAM port enabled by MEN alone with static WEN and REN; BIST operation pins following their BIST_MEN | the sign-off then charges each access at its rate; idle BIST edges cost nothing (MB4) |
| Compare split in the read cycle, record in place behind a gate per bank | the read data arrive 5.25 ns after the clock, and the rows had 14,800 um2 of room (MB5) |
| BIST_EN paths bounded by 5.9 ns at most and 1.45 ns at least (`constraints/release_1_3/bist.sdc`) | the kit's Liberty has no check on BIST_EN |
| Self-test clock branch built on its own and hung at the core mean; every synchronizer stage at its pin | built with the rest, the self-test branch padded the free tree with 32 buffers and 0.5 mW (R34) |
| The delay lines' registers with a reset advance only on a step, also while a test or its exit opens their SRAM clock gates | in test mode the core leaves reset at a release while the exit still runs; the registers moved without a sample, and with DELAY 0 symbol 0 was wrong (`9d6921f`) |
| BIST_EN high with BUSY low, which only power-up gives, exits through the hold as a test does, and BIST_EN falls only at an edge with the core in reset or in test mode | BIST_EN has no reset; cleared with the SRAM clocks stopped, its change met the write of sample 0 at the macros' next edge (`9d6921f`) |

The last two rows mend faults found after the first 1.3 sign-off. Each has
a test that fails on the RTL before the mend and passes after it: the
self-test bench's `test_mode_gap` (releases in test mode with delays 0 and
samples from R + 3 on, traffic equal to 1.2 from sample 0), and the
power-up bench (`make mbist-power-up-bench`: 28 runs from drawn register
states, four of them from BIST_EN high and BUSY low, with the wrappers'
assertion and the bench's own check of the kit's BIST_EN rule). Their
record is `runs/10_release_1_3_mends.rst`.

Release 1.3 fills 55.4% of the rows at the floorplan, beside 53.6% for
1.2, which is over the flow's bound of 55%. It is taken to its own bound of
57%, because its global route leaves no gcell edge short of tracks (110
tracks on 66 edges above the capacity that the layer adjustments hold
back, against 50 on 50 for 1.2 and 90 on 50 for 1.0, and 0 edges short of
tracks in each). The congestion at the macros' pin edges was read at global
route before the detailed route (`doc/layout_congestion_1_3.png`). The
outline, pins and pin order, SRAM places, every supply shape and the feed
points equal those of 1.2, and each clock's mean arrival lies within 23 ps
of 1.2's (`make outline-check-1.3`, `pins-check-1.3`, `macros-check-1.3`,
`supply-shapes-check-1.3`, `supply-sources-check-1.3`,
`clock-arrival-check-1.3`, each with a `-bad` target that must fail). The
functional SRAM read paths keep 0.90 to 1.04 ns of slack at the slow
corner (1.2: 0.95 to 1.32 ns), since the read data also enter the compare,
whose own paths keep 0.27 to 0.30 ns. The BIST_EN bounds hold with 1.20 ns
to spare on the maximum (slow corner) and 0.22 ns on the minimum (fast). The hand-off notes
(`doc/handoff.rst`, section 15) give the tester's procedure, the power of
a test (26.7 mW over 38.4 us) and what the top must take again.

The power goal of 1.3 is 60.52 mW: 1.2's power with its SRAM accesses
counted (60.02 mW) and 0.5 mW for the idle self-test logic, written into
the configuration with its derivation before any 1.3 power was read.
Release 1.3 signs 60.18 mW, and 60.36 mW with its own SRAM accesses
counted (R38; the layout before the mends, R35, signed 59.94 mW).

| Figure | 1.3 (R38) | 1.2 (R27) |
|---|---|---|
| Power, workload, signed / SRAMs counted | 60.18 / 60.36 mW | 53.84 / 60.02 mW |
| Setup slack, slow; hold slack, fast and slow | +0.127 ns; +0.158, +0.414 ns | +0.310 ns; +0.160, +0.459 ns |
| Clock skew at the registers | 0.316 ns | 0.153 ns |
| Cells synthesized / placed; cell area | 38,416 / 47,012; 672,948 um2 | 37,369 / 45,467; 652,475 um2 |
| Scan chains; clock gates; spares; decaps | 511 to 516; 30; 29 clusters, 0.99%; 16,363 | 494 to 500; 25; 28, 0.99%; 17,679 |
| Coverage, lines / branches | 99.3 / 96.1% | 99.4 / 95.6% |
| Mutants caught, all / control | 27 of 30 / 18 of 20 | 28 of 30 / 19 of 20 |

| Item | Value |
|---|---|
| Version | 1.3 release candidate, tag `v1.3-rc2` (the layout of the mended RTL; `v1.3-rc1` marks the layout before the mends); `v1.3` waits for the release bar |
| Commit of the figures | `ac98857` (R38), recorded by `f9f45cc`; RTL frozen at `9d6921f` |
| Sign-off | R38, `signoff run signoff/release_1_3/combiner_equalizer.toml --record`: SIGNOFF PASS, 30 checks, in 15 min 30 s (beside other runs) |
| Clean rebuild | R39, `make signoff` on a clean checkout of `f9f45cc` with an empty build folder and HOME, in 88 min 18 s beside CI and the full DRC deck: SIGNOFF PASS for 1.0, the 1.1 ECO, 1.2 and 1.3, 67 of 67 steps passed, records and rebuilt views equal, the GDS of R38 and the 1.0, 1.1 and 1.2 GDS checksums unchanged |
| Release run | R40, `signoff run signoff/release_1_3/combiner_equalizer.toml --release` with the build of R38, in 15 min 32 s: SIGNOFF FAIL, 30 checks passed and the mutants failed (25 of 30 caught by the design's own bench, 26 needed), so release 1.3 is not released; see below |
| Full DRC deck | `make drc-full-1.3` on R38: 862 rules with the kit's extra rules, no marker, in 36 min 24 s (beside R39) |
| Continuous integration | `.ci/run` on a clean clone of `1f9b507` with an empty HOME: 21 of 21 targets passed in 22 min 46 s (on `f9f45cc` likewise in 26 min 39 s, beside R39); later commits change only the README and the run record |
| Rebuild command | `make signoff` (1.0, the 1.1 ECO, 1.2, then 1.3) |

The views of 1.3 are built into `build/release_1_3/views/` and have the
SHA-256 sums below (R38). The LEF and the four Liberty models are also
committed in `views/1.3/`.

| View | File | SHA-256 |
|---|---|---|
| GDS | `combiner_equalizer.gds` | `c008cd17a1354588bf7e7bccecea2ad3228008146851333e9f414a07c03f790a` |
| LEF | `combiner_equalizer.lef` | `c14b9d85de7be7ea48f32656d45789e23b63960440b9c6f4120d1f0d9874b258` |
| Liberty, slow | `combiner_equalizer_slow.lib` | `2a17742ce15988c94259f65eca38dea8ae322ff8918bd74c43338ebde3792b75` |
| Liberty, fast | `combiner_equalizer_fast.lib` | `16f5391c8edd5e4804281bfa74f20354414c339ac09fb667c967b4adfa6fcd95` |
| Liberty, shift mode, slow | `combiner_equalizer_shift_slow.lib` | `81c049bcd27164d86d1839f4cef633a4c58bd756bd7ee2065967d7a9b097b25c` |
| Liberty, shift mode, fast | `combiner_equalizer_shift_fast.lib` | `7764a6090cbfff4f9c4d38cb4d3e7f1bc7100cf832db511bff76513b165cddfd` |
| Netlist | `combiner_equalizer.v` | `068b534c97c883fc10672cc1bfe49fd8a931fb73f347e08f14b4ae62bac8bb67` |
| SPEF | `combiner_equalizer.spef` | `e37a9e8106f8a070064f8f031026fa49e85b5bf9cc65a40e908d919821373b6f` |
| SDC for the top, slow | `combiner_equalizer_slow.sdc` | `3a3b2a16fa1c1aefd9b394637878894623ea1e36f1d8b0a2e2e991b20521be96` |
| SDC for the top, fast | `combiner_equalizer_fast.sdc` | `92bfa03687294eaf2b856047f00df6b3e03281cae93702b7628ae7b45ccd59b8` |
| SDC for the top, shift mode, slow | `combiner_equalizer_shift_slow.sdc` | `10b27ddea8bd7983f015fae38b551b0c57b6a3962a3777ab85d2a0b286b5e0e3` |
| SDC for the top, shift mode, fast | `combiner_equalizer_shift_fast.sdc` | `75aa14d947d073450ef8975653586b90563172f9dc0a9fdacf07f8d19a224d12` |

Open in 1.3: the release run fails its mutant bar. At a release the
sign-off counts the mutants caught by the design's own bench alone, which
is the locked 1.1 testbench with the self-test case. It holds `test_mode`
at 0 and cannot reach an SRAM fault, so it catches 25 of the 30 drawn,
where 26 are needed. It misses the self-test's more-than-one-bit flag of
bank 3 (seen only on a faulty SRAM), the test bypasses of the self-test's
release synchronizer and of the core reset synchronizer (seen only in test
mode), and two unobservable mutants of 1.2 (`doc/verification.rst`,
section 6). The first fails the self-test testbench, the second fails it
and the test-mode bench, and the third fails the 1.0 test-mode bench
(`make mbist-bench-bad`, `make mbist-test-mode-bench-bad`, and the
sign-off's extra benches, which count outside a release). A design bench
that drives `test_mode`, or a portable fault model of the macro, would be
needed to close it; the locked bench allows neither. In the control draw,
the step enable of the diversity line's `refill_2` held at 1 (number 92)
survives every bench: under the specification's inputs it cannot be told
from the design, by reasoning given in `doc/verification.rst`, section 11,
not by a proof. Clock skew at the registers rose from 0.153 ns (1.2) to
0.316 ns, since the self-test branch hangs 0.2 ns after the core mean and
its compare registers arrive latest; port skew stays within its limits.

## Release 1.2

Version 1.2 is the layout R27 of the 1.2 RTL, rebuilt and signed off from
a clean checkout. It has the function of 1.1 bit for bit: the locked 1.1
testbench passes every case on its RTL and on its synthesized and final
netlists. The power of 1.1 was read first (`runs/07_power_reading.rst`),
and each change below is made at a cause that the reading shows. The gains
are in mW on the sign-off's workload, without glitches, expected from the
reading of R19 and measured in R27 (`runs/08_release_1_2.rst`).

| Change | Reason from the reading | Expected (R19 reading) | Measured (R27) |
|---|---|---|---|
| P1: the diversity ring's older SRAM read is enabled only on a step whose delay falls or jumps | Both diversity banks read at every step (9.04 mW), while the older word is used on 0.016% of the steps | 4.96 | 5.33 |
| P2: each settings chain is clocked only while a changed word is in flight | The 362 registers of the three chains shift equal values at every step | 3.18 | 3.21 |
| P3: the pending and in-force settings and four groups of steering state behind gates on their load condition | 1,009 registers load rarely but were clocked at every edge | 3.81 | 2.36 |
| P4: the detector holds its block differences and window results, so the block-end adders and the steering capture logic switch only when used | Logic whose result is taken once a block or once a window | 0.72 | 0.73 |
| P5: each new gate drives its own branch from the root, its enable timed, its test enable on `scan_en` | The clock buffers behind a gate stop only if it sits above them | part of P2, P3 | 2.35 in the clock tree |

P3 gates no AXI register. Gates in the AXI slave moved the mean axi_clk
arrival by 301 ps against 1.1 (R25), and the top resolves its port budgets
from that mean, so they were taken out. The smaller groups that the reading
names (0.85 mW) were left, since the goal was met without them. No operand
is isolated on the equalizer's shared multipliers, the detector's per-block
arithmetic or the equalizer's error path (design review, PR1). Total
power fell from 66.34 to 53.84 mW; 0.87 mW of the fall lies in unchanged
units, from the new placement and tree.

The signed figure of 1.2 is too low, and on a true basis 1.2 missed its
57.0 mW goal by about 3 mW. Releases 1.0 to 1.2 drive each SRAM port's MEN
and its operation pin from one net, and the sign-off's power charges an
access enabled on a fraction d of the edges at d squared, where the macro
takes d. Counted at the macros' clock edges on the workload and priced
with the macro's typical Liberty (`make sram-power-estimate`), the SRAMs
of 1.2 draw 12.64 mW where 6.47 mW were signed, so 1.2 draws about
60.0 mW (design review, MB4). The same estimate gives 65.5 mW for 1.0 and
70.9 mW for 1.1. Release 1.3 enables each port by MEN alone, which the
sign-off charges at the access rate.

The outline, pins and pin order, SRAM places, power grid and strap feed
points are those of 1.1, which `make pins-check-1.2` and
`make supply-sources-check-1.2` show, and each clock's mean arrival lies
within 28 ps of 1.1's (`make clock-arrival-check-1.2`). Spare clusters
(28, 0.99% of the cell area) and 17,679 decaps go in as in 1.1. The
hand-off notes (`doc/handoff.rst`, section 14) list what the top must take
again.

| Item | Value |
|---|---|
| Version | 1.2, tag `v1.2` |
| Commit of the figures | `0badbe9` (R27); RTL frozen at `5c6043c`; later commits add the record of R27, documents, tool notes, the density reading, and procedures shared with the 1.1 ECO, and rebuild the same GDS (R28, R30) |
| Sign-off | R27, `signoff run signoff/release_1_2/combiner_equalizer.toml --record`: SIGNOFF PASS, 30 checks |
| Clean rebuild | R30, `make signoff` on a clean checkout of `fa00951` in 33 min 23 s: SIGNOFF PASS for 1.0, the 1.1 ECO and 1.2, 41 of 41 steps passed, records and rebuilt views equal, the GDS of R27 and the 1.0 and 1.1 GDS checksums unchanged (R28 likewise on `456fc35`, in 32 min 18 s) |
| Release run | R31, `signoff run signoff/release_1_2/combiner_equalizer.toml --release` on the same checkout: SIGNOFF PASS, 31 checks, nothing open, in 9 min 31 s (R29 on `456fc35`: SIGNOFF PASS, 31 checks, nothing open) |
| Full DRC deck | `make drc-full-1.2` on R27: no marker, with the kit's extra rules, in 19 min 12 s |
| Continuous integration | `.ci/run` on a clean clone of `37ee4bd` with an empty HOME: 13 of 13 targets passed in 9 min 32 s |
| Rebuild command | `make signoff` (1.0, the 1.1 ECO, then 1.2) |

The views of 1.2 are built into `build/release_1_2/views/` and have the
SHA-256 sums below. The LEF and the four Liberty models are also
committed in `views/1.2/`.

| View | File | SHA-256 |
|---|---|---|
| GDS | `combiner_equalizer.gds` | `5fc63eb6a66f25bb82805aaf66a8389538b0b0b71518c6c1c4ee139c18441136` |
| LEF | `combiner_equalizer.lef` | `18a508354d475f3e23c7cd97f77bd99f3ad9b12ad347a49fb538903d44622476` |
| Liberty, slow | `combiner_equalizer_slow.lib` | `e77f1c8e36ce98b85151e3a470e73d6e98ba9dfb8eb1321f2b9ff27ca3e2efbb` |
| Liberty, fast | `combiner_equalizer_fast.lib` | `135972183c2cae0bd61e0a344c1c6ac68a83c55684d7fffb3bf240cf77b72d9d` |
| Liberty, shift mode, slow | `combiner_equalizer_shift_slow.lib` | `89244cba29338ab880879535fcdf9a55bdbbd0a7dbec31a48164306aab66c321` |
| Liberty, shift mode, fast | `combiner_equalizer_shift_fast.lib` | `b61206132ac0f29428e54f7062ee176bd30f2ed3dd2be17e1ad4a3ab408bc27f` |
| Netlist | `combiner_equalizer.v` | `90da786d43acd9535932413525c49a74a1e5dda8f9b14ede3fd70c2a79261f1d` |
| SPEF | `combiner_equalizer.spef` | `bf44d1f5b03d4eb2c392b097a093e76da98529d26ca630dc2025867db2e71ad1` |
| SDC for the top, slow | `combiner_equalizer_slow.sdc` | `fdca3cca6101f722a4eeaba6ed8ca70693261f2c4d6a4139859117a17d8245e9` |
| SDC for the top, fast | `combiner_equalizer_fast.sdc` | `4b7ee9c3f9a327f9a34f5e9e7593ea05ff9dcac2a9d40eae92a8f2be49abb548` |
| SDC for the top, shift mode, slow | `combiner_equalizer_shift_slow.sdc` | `10d1acf71e4767f01b95645ec133c0bff790061a14cc29990ee4b13aced0b7e5` |
| SDC for the top, shift mode, fast | `combiner_equalizer_shift_fast.sdc` | `a59f4ccca6e18a6d4152f5cc446afe06220c1ca14397ac25db4c1b73f74ed882` |

R28 and R30 rebuilt the GDS of R27 byte for byte, and 1.0 and 1.1 with the
checksums of their sections below.

## Release 1.1

Version 1.1 is the ECO R19 on the 1.0 layout, rebuilt and signed off from a
clean checkout. The changes from 1.0 and their reasons are listed below.

| Change | Reason |
|---|---|
| The interpolator takes its four points with the diversity delay in force for each sample. The diversity ring is split on address bit 0 across its two SRAMs and read twice a sample, and the history holds four points. | E1: a 1/256 step across a whole sample put one output 1,764 LSB off, and two for the reverse step. |
| The control registers are loaded from the committed settings during an AXI reset, and the core loads the settings in force up to edge R + 2. | E2: after an AXI reset alone the next commit of one setting applied every reset value. ER3: an overlap from R + 1 cleared the settings behind the core's back. |
| With steering off, a pending trial is kept or reverted by the usual rules, and no move follows. | E3: a worse trial weight stayed in use for good. |
| Spare clusters (31, 1.06% of the cell area), decaps in the free sites, new flops stitched into the eight chains. | Later metal-only fixes, supply decoupling, full scan (ER4). |
| Shift-mode SDC and timing model for the top at each corner, density reading in the hand-off notes. | Items left open at 1.0. |

The ECO keeps the ports, pins, outline, SRAMs, every 1.0 cell that the fix
keeps, TopMetal1 and TopVia1 and every supply shape, which the sign-off's
frozen table and `make supply-shapes-check` show (ER5). Power rose by
7 mW, 5 mW of it in the SRAMs, which the split ring reads twice as often.

| Item | Value |
|---|---|
| Version | 1.1, tag `v1.1` |
| Commit of the figures | `12119bd` (R19); later commits change the step list, checks, scripts' form and documents, and rebuild the same GDS (R21 from `135f592`, R23 from `2de9724`) |
| ECO sign-off | R19, `signoff run signoff/eco/combiner_equalizer.toml --record`: SIGNOFF PASS |
| Clean rebuild | R23, `make signoff` on a clean checkout of `2de9724` in 25 min 44 s: SIGNOFF PASS for 1.0 and for the ECO, 23 of 23 steps passed, records and rebuilt views equal (R21 on `135f592` likewise) |
| Release run | R24, `signoff run signoff/eco/combiner_equalizer.toml --release` on the same checkout: SIGNOFF PASS (32 checks), as R22 on `135f592` |
| Full DRC deck | `make eco-drc-full` on R19: no marker, with the kit's extra rules, in 19 min 38 s |
| Rebuild command | `make signoff` (1.0, then the ECO) |

The views of 1.1 are built into `build/eco/views/` and have the SHA-256
sums below. The LEF and the four Liberty models are also committed in
`views/1.1/`.

| View | File | SHA-256 |
|---|---|---|
| GDS | `combiner_equalizer.gds` | `906c091431d9e19fdb6a5a83836c6d588351db110deb4ebc50cec3b231b5a05f` |
| LEF | `combiner_equalizer.lef` | `ddebb26178b2a4f6e8a2873b4e8064b778b302341973f4449a4492050b70660c` |
| Liberty, slow | `combiner_equalizer_slow.lib` | `808936fd6540d12b6785dd758e7f309aa03d4c47906cbc77baa22a3700f681d0` |
| Liberty, fast | `combiner_equalizer_fast.lib` | `a81525f43d59748296c5aae041602d15d6774616927818142870aa87bb74500e` |
| Liberty, shift mode, slow | `combiner_equalizer_shift_slow.lib` | `be5b4bd59b3d9255c1f488fad35ef79dc60a5d623f9f489f69bc472092cab62d` |
| Liberty, shift mode, fast | `combiner_equalizer_shift_fast.lib` | `4ca21d978f8a1ec650b3beef998fd0ef45c139b4f5846736681539e2eed0d6bb` |
| Netlist | `combiner_equalizer.v` | `49402dda4867a94716020352ec0d63cb3df26a7ae5d25a95894425bce2db11b0` |
| SPEF | `combiner_equalizer.spef` | `54e61f31b4e45fa7182ae4632c9a8791699f471b06947ad410d8b3ae5b0cd608` |
| SDC for the top, slow | `combiner_equalizer_slow.sdc` | `ff7003c7386b7f471397f14987bb35ffcb782afaaeddc414ec115d4343b03c99` |
| SDC for the top, fast | `combiner_equalizer_fast.sdc` | `83b5534b7980a6fe34d7f897ad2021408199d20260ab9e2f953aacf6ecf7b9ad` |
| SDC for the top, shift mode, slow | `combiner_equalizer_shift_slow.sdc` | `ddd1b65d2acf90f2b49c74e59f53beaee4d798590182a95812f777f7332d2eaa` |
| SDC for the top, shift mode, fast | `combiner_equalizer_shift_fast.sdc` | `84b108227993454b1a0161f30b5ffd699c39785df71f6ec0a61bdcd6991ddf33` |

The 1.0 views rebuilt by R21 have the sums of the 1.0 section below.

## Release 1.0

Version 1.0 is the layout of R13, rebuilt and signed off from a clean
checkout of commit `c491f7c`. Later commits change documents only. The
release is summarized below.

| Item | Value |
|---|---|
| Version | 1.0, tag `v1.0` |
| Commit of the figures | `c491f7c` (RTL frozen at `dcc1add`) |
| Release run | R15, `signoff run signoff/combiner_equalizer.toml --release` on a clean checkout of `c491f7c`: SIGNOFF PASS |
| Clean rebuild | R14, `make signoff` on the same checkout in 13 min 32 s: SIGNOFF PASS, recorded figures repeated, project checks passed |
| Full DRC deck | `make drc-full` on R13: no marker of 862 rules, in 28 min 36 s |
| Rebuild command | `make signoff` |

The views of the release and their SHA-256 sums are listed below. The
LEF and both Liberty models are also committed in `views/`. The GDS is
streamed with zero time stamps, so a rebuild gives the same bytes.

| View | File in `build/views/` | SHA-256 |
|---|---|---|
| GDS | `combiner_equalizer.gds` | `06f304aef04a1af1a996577e9add9a92eeee5df7fa31d39f139c18f49f2dd8f9` |
| LEF | `combiner_equalizer.lef` | `71115d64622040788fff6d3383d73349984b2f8e512297c16f7f2fd2b0436c38` |
| Liberty, slow | `combiner_equalizer_slow.lib` | `1e0d2707f60af22afcbc9842b4a42f702bb14d6e692deed1e9eddf382a2b7735` |
| Liberty, fast | `combiner_equalizer_fast.lib` | `21b313a9336e489d38c8a9f26d596f9a3c1591c5765b8495e41306a460f594e3` |
| Netlist | `combiner_equalizer.v` | `53851d6edcf7b71a2dc6f8b7a06f252d36c76eebc3d39635cff5dc1776254f42` |
| SPEF | `combiner_equalizer.spef` | `e40a93c2c0e6b9935cad6f6e9abc7d4ce8c96003a4189606e473ab37e66b29a6` |
| SDC for the top, slow | `combiner_equalizer_slow.sdc` | `c6b0621a2fc5488292e08e100fddc1645758cf4a8e1ea941fe877eaab097932c` |
| SDC for the top, fast | `combiner_equalizer_fast.sdc` | `a4dac4ea5fea7a450fb061b79057554994d4fca7e46a15a6896a42ac37a536d0` |

Closed and open items at release 1.0 were those of its status: the
hand-off views read by the minimal top only, three mutant survivors, no
density reading and no shift constraints for the top.

## Use

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on the 1.0 sources, on the patched 1.1 sources, on the
1.2 sources and on the 1.3 sources, the gating testbench of 1.2 with its
enable mutants, the self-test testbench of 1.3 with its mutants, the 1.3
power-up bench from drawn register states with its bad run, the flow
through placement of 1.0, 1.2 and 1.3 with the floorplan and scan check,
the equivalence of each placed netlist and of the 1.1 netlist with its RTL,
and the early sign-off runs. `make signoff` rebuilds release 1.0 from the
RTL to the GDS and runs its whole sign-off and the project's own checks
(scan flush, four-state simulation, floorplan, clock report, broadcast
table, views and their check from a minimal top), then does the same for
the ECO of release 1.1, with its equivalence proofs, the supply-shape and
pin comparisons with 1.0 and the shift-mode check of the views, and then
for release 1.2, with the gating testbench, the clock-gate report, the power
tables against 1.1 and the drop-in checks against 1.1 (pins, feed points,
mean clock arrival, model arcs), and then for release 1.3, with the
self-test, test-mode and power-up benches, `steer_fade` on the 1.3 netlists, the power
against 1.2 and against the count-based SRAM estimate, and the drop-in
checks against 1.2 (outline, pins and pin order, SRAM places, supply
shapes, feed points, mean clock arrival, model arcs, views by corner, scan
chains). `make drc-full-1.3` runs the kit's full deck with its extra rules
on the 1.3 GDS. Other targets are listed by `make help`.

Required tools: the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), Verilator, KLayout, OpenROAD,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow
platform from `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file (release 1.0), and in `rtl/release_1_2/` and `rtl/release_1_3/` the files that releases 1.2 and 1.3 change or add |
| `eco/` | release 1.1 changes to the RTL, model, bench and cases, as patches |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generators and generated cases (1.2 gating cases in `tests/cases/release_1_2/`, the 1.3 self-test case in `tests/cases/release_1_3/`) |
| `tb/` | testbenches; the 1.1 bench and cases, which releases 1.2 and 1.3 use unchanged, in `tb/release_1_1/`, the 1.2 gating testbench in `tb/release_1_2/`, the 1.3 self-test and test-mode benches in `tb/release_1_3/`, and the SRAM access monitor in `tb/power/` |
| `constraints/` | SDC of the `func` and `shift` modes, and the 1.3 self-test bounds in `constraints/release_1_3/` |
| `flow/` | layout scripts, one per stage, and their make rules; the 1.2 and 1.3 stages in `flow/release_1_2/` and `flow/release_1_3/` |
| `scripts/` | project checks |
| `signoff/`, `designs/` | sign-off configurations (1.0, the ECO in `signoff/eco/`, 1.2 and 1.3 in `signoff/release_1_2/` and `signoff/release_1_3/`) and design descriptions |
| `tools/` | tool commands, synthesis script, versions |
| `doc/` | specification, plan, hand-off notes, design review, verification |
| `views/` | committed LEF and Liberty views of 1.0, of 1.1 in `views/1.1/`, of 1.2 in `views/1.2/` and of 1.3 in `views/1.3/`, generated |
| `runs/` | table of runs and their records |
