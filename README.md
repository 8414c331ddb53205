# Mildura-SDC: combiner and equalizer block

`combiner_equalizer` is the minimum-dispersion space-diversity combiner and
T/2-spaced LMS equalizer of a long-hop microwave backhaul modem. It aligns
the main and diversity branches (bulk delay in SRAM, cubic Farrow
interpolation), combines them with a weight that a steering controller moves
toward minimum normalized dispersion, and equalizes the sum with a
decision-directed LMS equalizer for 16- to 1024-QAM. It is hardened on IHP
SG13G2 at 133 MHz as one flat partition with four 256x32 two-port SRAMs, and
handed to the modem top as GDS, LEF, Liberty, netlist, SPEF and SDC.

![Final layout: SRAM column in the west, the empty notch in the north-east](doc/layout.png)

## Targets and results

The table below gives each target of the specification against the
measured figure and the run that made it (`runs/runs.rst`). Run R13 is the
layout of the RTL at commit `dcc1add` at the fixed outline, with the
constraints and flow of commit `ed5a2c7`, and its whole sign-off gave
SIGNOFF PASS with the figures recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns | setup slack +0.349 ns | R13 |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | +0.165 ns (fast), +0.453 ns (slow) | R13 |
| Scan shift mode | 25 MHz | setup slack +21.4 ns, hold +0.165 ns | R13 |
| Throughput at full input rate | at least 66.5 Mbaud | 66.67 Mbaud | R13, bench `workload` |
| Bit-exact to the model with random valid gaps | every symbol | every symbol | R13, bench `gaps` |
| Standard cells | about 32,000 planned, 64,000 at most | 37,001 synthesized, 44,101 placed | R13 |
| Outline | L, 1.6:1 box, notch 40% x 45%; die at most 1,880,000 um2 | die 1,730.40 x 1,084.86 um, 1,877,242 um2, notch from (1,038.24, 597.24) um | R13 |
| Starting utilization | 52% of the area left by SRAMs and halos | 52.4% at the floorplan, 60.0% as placed without fill | R13, `make flow-check-final` |
| Scan | 8 chains within 10% | 8 chains of 474 to 475 flops, flushed | R13, `make scan-flush-final` |
| Branch input and equalized output delay | 3.4 ns and 2.6 ns | met, within the slack above | R13 |
| Port-register skew | 2% of the period or 300 ps | 0.040 ns (core_clk), 0.007 ns (axi_clk) in func, 0.063 ns in shift | R13 |
| Transition | 1.0 ns on every net (own design rule) | no pin over, one net within 20% | R13, `runs/stage_counts.rst` |
| Static IR drop | 3% per rail | 0.068% (0.82 mV), fed only at the top's TopMetal2 strap crossings | R13 |
| Power on the workload, typical corner | none | 59.3 mW | R13 |
| DRC, LVS, antennas, routing | clean | clean; DRC also clean with the kit's extra rules | R13, `make drc-full` |

Pictures of the placement by unit with the worst setup path, and of the
global-route congestion, are in `doc/layout_units.png` and
`doc/layout_congestion.png`.

## Status

Closed: the specification (`doc/interface.rst`), the design plan
(`doc/plan.rst`), the reference model, the RTL at EQ_TAPS = 4, the
testbench with twelve runs and a test-mode bench, the constraints of both
modes with a transition limit of 1.0 ns, the flow from RTL to GDS at the
fixed outline, the hand-off views with the LEF and Liberty committed in
`views/`, the hand-off notes (`doc/handoff.rst`) with a check of the views
from a minimal top (`make handoff-check`), the broadcast table
(`doc/broadcast_table.rst`), the whole sign-off (SIGNOFF PASS, R13) and
release 1.0 (`--release`, R15).
The review items of `doc/design_review.rst`, R1 to R24, each have their
test or run.

RTL freeze: the RTL is frozen at `dcc1add` and did not change for the
closure.

The full DRC deck with the kit's extra rules ran on R09 and on the final
layout R13, and found nothing.

Open: the hand-off views have been read by the minimal top of
`make handoff-check` only, not by the modem top. Three mutants survive
with the reasons given in `doc/verification.rst`. The kit's density rules
were not run, and the block carries no metal fill. The shift constraints
are not resolved for the top.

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

Closed and open items at the release are those of the status above.

## Use

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the floorplan and scan
check, the equivalence of the placed netlist with the RTL, and the early
sign-off run. `make signoff` rebuilds everything from the RTL to the GDS and
runs the whole sign-off and the project's own checks (scan flush, four-state
simulation, floorplan, clock report, broadcast table, views and their check
from a minimal top). Other targets are listed by `make help`.

Required tools: the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), Verilator, KLayout, OpenROAD,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow
platform from `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator and generated cases |
| `tb/` | testbenches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/` | project checks |
| `signoff/`, `designs/` | sign-off configuration and design description |
| `tools/` | tool commands, synthesis script, versions |
| `doc/` | specification, plan, hand-off notes, design review, verification |
| `views/` | committed LEF and Liberty views, generated |
| `runs/` | table of runs and their records |
