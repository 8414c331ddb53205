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
the routed 1.0 layout.

![Layout of release 1.0: SRAM column in the west, the empty notch in the north-east](doc/layout.png)

## Targets and results

The table below gives each target of the specification against the
measured figure of release 1.1 and the run that made it (`runs/runs.rst`),
with release 1.0 beside it. Run R19 is the ECO of release 1.1 on the 1.0
layout R13, with the sources, flow and configuration of commit `12119bd`;
its whole sign-off gave SIGNOFF PASS with the figures recorded in
`runs/signoff.csv`.

| Target | Specification | 1.1 (R19) | 1.0 (R13) |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns | setup slack +0.337 ns | +0.349 ns |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | +0.146 ns (fast), +0.451 ns (slow) | +0.165 ns, +0.453 ns |
| Scan shift mode | 25 MHz | setup slack +21.4 ns, hold +0.146 ns | +21.4 ns, +0.165 ns |
| Throughput at full input rate | at least 66.5 Mbaud | 66.67 Mbaud, bench `workload` | 66.67 Mbaud |
| Bit-exact to the model with random valid gaps | every symbol | every symbol, bench `gaps` | every symbol |
| Diversity delay step of 1/256 sample across a whole sample | no output disturbed beyond the interpolation error | within 89.28 LSB of the ideal, bench `delays` | 1,849 LSB off |
| Standard cells | about 32,000 planned, 64,000 at most | 37,801 synthesized, 46,323 placed | 37,001, 44,101 |
| Outline | L, 1.6:1 box, notch 40% x 45%; die at most 1,880,000 um2 | unchanged: 1,730.40 x 1,084.86 um, 1,877,242 um2 | the same |
| Starting utilization | 52% of the area left by SRAMs and halos | outline of 1.0 kept: 53.5% for the 1.1 netlist, 62.5% as placed without fill or decaps | 52.4% at the floorplan, 60.0% as placed |
| Scan | 8 chains within 10% | 8 chains of 476 to 498 flops, flushed | 474 to 475 |
| Port-register skew | 2% of the period or 300 ps | 0.030 ns (core_clk), 0.007 ns (axi_clk) in func, 0.075 ns in shift | 0.040, 0.007, 0.063 ns |
| Transition | 1.0 ns on every net (own design rule) | no pin over | no pin over |
| Static IR drop | 3% per rail | 0.068% (0.82 mV), fed only at the top's TopMetal2 strap crossings | 0.068% |
| Power on the workload, typical corner | none | 66.3 mW | 59.3 mW |
| DRC, LVS, antennas, routing | clean | clean, decaps included | clean |
| ECO: 1.0 cells moved, added, removed | own goals: none, at most 4,500, at most 2,100 | 0, 4,224, 2,002 | -- |

The placement of the ECO, with its new cells, spare clusters, decaps and
worst setup paths, is in `doc/layout_eco.png`. Pictures of the 1.0
placement by unit and of its global-route congestion are in
`doc/layout_units.png` and `doc/layout_congestion.png`.

## Status

Closed: the specification (`doc/interface.rst`, release 1.1), the design
plan (`doc/plan.rst`), the reference model, the RTL at EQ_TAPS = 4, the
testbench with twelve runs and a test-mode bench, the constraints of both
modes, the flow from RTL to GDS at the fixed outline, the ECO of release 1.1
on the routed 1.0 database (`flow/eco_*.tcl`, sources as patches in
`eco/`), the hand-off views of both releases with the LEF and Liberty
committed in `views/` and `views/1.1/`, shift-mode SDCs and timing models
for the top, the density reading of the block (`doc/handoff.rst`, section
11), the hand-off notes with a check of the views from a minimal top, the
whole sign-off of 1.0 (R13) and of the ECO (R19), and release 1.1
(R23 and R24). The review items of `doc/design_review.rst`, R1 to R24, E1
to E3 and ER1 to ER5, each have their test or run.

RTL freeze: the 1.0 RTL is frozen at `dcc1add` and unchanged. The 1.1 RTL
is the 1.0 RTL with `eco/01_rtl.patch`. The 1.2 RTL (`rtl/release_1_2/`
with the unchanged files of `rtl/`) is frozen at `5c6043c`, before its
closure runs.

Open: the hand-off views have been read by the minimal top of
`make handoff-check` only, not by the modem top. Three mutants survive
with the reasons given in `doc/verification.rst`. The block carries no
metal fill, and every density window of the block lies below a minimum on
some layer, which the top's fill must bring up. An overlap of both resets
that begins at core edge R + 1 returns the settings to the reset values in
1.1 rather than keeping them: keeping them would need the first stage of
the core's reset synchronizer in the AXI domain (`doc/interface.rst`,
section 8). The IR drop was computed at one strap pitch only, and the SRAM
BIST is tied off.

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
coverage, mutants) on the 1.0 sources and on the patched 1.1 sources, the
flow through placement, the floorplan and scan check, the equivalence of
the placed netlist with the RTL and of the 1.1 netlist with the 1.1 RTL,
and the early sign-off run. `make signoff` rebuilds release 1.0 from the
RTL to the GDS and runs its whole sign-off and the project's own checks
(scan flush, four-state simulation, floorplan, clock report, broadcast
table, views and their check from a minimal top), then does the same for
the ECO of release 1.1, with its equivalence proofs, the supply-shape and
pin comparisons with 1.0 and the shift-mode check of the views. Other
targets are listed by `make help`.

Required tools: the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), Verilator, KLayout, OpenROAD,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow
platform from `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file (release 1.0) |
| `eco/` | release 1.1 changes to the RTL, model, bench and cases, as patches |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator and generated cases |
| `tb/` | testbenches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/` | project checks |
| `signoff/`, `designs/` | sign-off configurations (1.0, and the ECO in `signoff/eco/`) and design descriptions |
| `tools/` | tool commands, synthesis script, versions |
| `doc/` | specification, plan, hand-off notes, design review, verification |
| `views/` | committed LEF and Liberty views of 1.0, and of 1.1 in `views/1.1/`, generated |
| `runs/` | table of runs and their records |
