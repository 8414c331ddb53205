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
measured figure and the run that made it (`runs/runs.rst`). Run R06 is the
layout of the RTL at commit `dcc1add` and its whole sign-off at commit
`d5a76d2`, which gave SIGNOFF PASS. R07 repeated `make signoff` from a
clean checkout of `018b368`, whose RTL, tests and flow are those of R06.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 7.5 ns | setup slack +0.181 ns | R06 |
| Hold, slow and fast corners, 50 ps uncertainty | no violation | +0.139 ns (fast), +0.414 ns (slow) | R06 |
| Scan shift mode | 25 MHz | setup slack +21.2 ns, hold +0.139 ns | R06 |
| Throughput at full input rate | at least 66.5 Mbaud | 66.67 Mbaud | R06, bench `workload` |
| Bit-exact to the model with random valid gaps | every symbol | every symbol | R06, bench `gaps` |
| Standard cells | about 32,000 planned, 64,000 at most | 37,001 synthesized, 42,355 placed | R06 |
| Starting utilization | 52% of the area left by SRAMs and halos | 52.4% at the floorplan | R06, `make flow-check` |
| Scan | 8 chains within 10% | 8 chains of 474 to 475 flops, flushed | R06, `make scan-flush-final` |
| Branch input and equalized output delay | 3.4 ns and 2.6 ns | met, within the slack above | R06 |
| Port-register skew | 2% of the period or 300 ps | 0.063 ns | R06 |
| Static IR drop | 3% per rail | 0.05% (0.6 mV), fed over every TopMetal1 pin | R06 |
| Power on the workload, typical corner | none | 56.1 mW | R06 |
| DRC, LVS, antennas, routing | clean | clean | R06 |

## Status

Closed: the specification (`doc/interface.rst`), the design plan
(`doc/plan.rst`), the reference model, the RTL at EQ_TAPS = 4, the
testbench with twelve runs and a test-mode bench, the constraints of both
modes, the flow from RTL to GDS, the hand-off views, the broadcast table
(`doc/broadcast_table.rst`) and the whole sign-off (SIGNOFF PASS, R06).
The second review of the plan (`doc/design_review.rst`, R17 to R19) is
closed: steering now measures the restored weight after a revert, a core
reset reloads only committed settings, and acquisition from the unit
centre tap is tested against the transmitted symbols.

RTL freeze: the RTL was frozen at `59e0178` and changed once since, at
`dcc1add`, for review items R17 and R19. It is frozen again there, and a
further change needs a reason from a report, a review or a failing test.

Open: the outline, recomputed for `dcc1add` in `doc/plan.rst`, is to join
the specification's limits, and the hand-off views have not yet been read
by the modem top. Three mutants survive with the reasons given in
`doc/verification.rst`, which also lists what no bench run covers (a COMMIT
in the last cycle before an AXI reset, the committed settings at power-up).
The DRC ran without the kit's extra rules, as a release of over 10,000
cells does.

## Use

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the floorplan and scan
check, the equivalence of the placed netlist with the RTL, and the early
sign-off run. `make signoff` rebuilds everything from the RTL to the GDS and
runs the whole sign-off and the project's own checks (scan flush, four-state
simulation, floorplan, clock report, broadcast table, views). Other targets
are listed by `make help`.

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
| `runs/` | table of runs and their records |
