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

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A slave with registered-only inputs, with BREADY held high, drops BVALID one edge late and sends a second B (the same for a stale second R beat).
     - high
     - AXI handshake terms may pass logic into the slave's state registers; the no-logic rule holds only for ``br_*`` and ``eq_*``.
     - bench ``axi``: one B per write and one R per read, with ready held high and toggled
   * - R2
     - A symbol-rate register fed by the every-step sample delay line would be timed at 15 ns but has 7.5 ns in silicon.
     - high
     - A two-cycle path only between registers that all load on one once-per-symbol enable.
     - sign-off ``exceptions``; the design uses no multicycle path, so every path is timed in one cycle
   * - R3
     - Steering compared a trial with a rejected trial after a revert; undo by the opposite move walked the weight at an amplitude limit; a step-size write during the computation landed in some gap patterns only.
     - high
     - Reference from the window of the weight in force; revert restores the saved pair; step sizes captured at the window end.
     - bench ``steering``: revert sequence, amplitude at its limit, step-size commit in the window-end interval under gaps
   * - R4
     - Step-gated input registers lose samples, and a step-gated ``eq_valid`` stays high through a gap.
     - medium
     - Input registers load every cycle; ``eq_valid`` is one cycle per symbol.
     - bench ``gaps``: every ``eq_valid`` pulse matched to one model symbol
   * - R5
     - Bulk and fractional delay written apart change at different samples (10 + 255/256 to 11 + 0/256 passes 11 + 255/256).
     - medium
     - Control registers with one commit that applies all settings at one sample.
     - bench ``delays``: 10 + 255/256 to 11 + 0/256 in traffic, bit-exact
   * - R6
     - Settings applied to every stage at once mix old and new in one sample (delay 0 to 1 reads the address being written).
     - high
     - Settings travel with their sample; the bypass select travels with its read.
     - bench ``delays``: 0 to 1, 1 to 0, 511 to 0, FRAC 0 to 255 and back
   * - R7
     - An asynchronous reset assertion changes registers that the other domain or the demapper samples between edges.
     - medium
     - Reset asserted and released through each domain's synchronizer.
     - sign-off ``crossings`` (reset scheme); bench ``core_reset_fill`` and ``axi_reset_settings``
   * - R8
     - A core reset cleared the applied settings while the control registers kept theirs.
     - medium
     - Settings in force reload during a core reset (from the committed settings, R19); commits specified for back-to-back and in-reset cases.
     - bench ``core_reset_fill`` and ``axi``
   * - R9
     - ``s_axi_aclk`` arrives after ``clk``, so core-to-AXI hold repaired with both at 0 fails in silicon.
     - medium
     - Arrival window in the hand-off notes and in the SDC as source latency.
     - sign-off timing at both corners with the window in ``constraints/func.sdc``, passed in R06
   * - R10
     - A full complex multiplier per tap for filter and update gives 40,000 to 53,000 cells at 6 taps.
     - high
     - Each multiplier serves an odd- and an even-t tap on the two steps of a symbol.
     - first synthesis, cell count by unit (``runs/``); placed timing of the loop
   * - R11
     - At 14 um2 a cell the box starts near 67 %, not 52 %.
     - medium
     - Planning figures of 63.5 um2 a scan flop and 11 um2 a cell; outline from measured area.
     - utilization check of ``scripts/check_floorplan.py`` on the placed and final DEF, passed in R06
   * - R12
     - The strip east of the SRAM column cannot hold the interpolator and combiner.
     - medium
     - Farrow and combiner along the column into the bottom bar; regions sized from unit areas.
     - placement regions from unit areas, and the final route of R06 with 0 violations and no gcell edge short of tracks
   * - R13
     - With the top's divider running in shift, AXI registers shift on every second pulse and the flush fails.
     - medium
     - A test clock mux feeds the AXI domain from ``clk`` in test mode.
     - scan shift simulation through every chain of the final netlist (``make scan-flush-final``, 474 to 475 flops a chain), passed
   * - R14
     - Port budgets left out the flop setup time.
     - low
     - Budgets stated net of 0.3 ns setup.
     - sign-off ``slack`` on the port paths, passed in R06
   * - R15
     - Normalizing dispersion by total power changes which moves are kept.
     - medium
     - None. The requirement fixes what dispersion consists of, not its scale, and the raw sum steers toward destructive combining.
     - bench ``steering``: a weaker weight lowers raw dispersion but not D/S, and the move is reverted
   * - R16
     - Setting EQ_TAPS to reach a cell count could add taps only to reach a size.
     - medium
     - None. The requirement accepts 4 to 10 taps after trial synthesis, and every tap serves the equalizer.
     - cell counts at first synthesis and after placement (``runs/``)
   * - R17
     - The reference was kept through a revert, so after a fade every trial met a reference from the old channel, was reverted and was followed at once by the next trial. The weight froze until the old channel returned, and a silent first window (D = S = 0) froze it from the start.
     - high
     - A revert makes no move. The next window measures the restored weight and becomes the reference, so each trial is compared with the window just before it.
     - bench ``steer_fade``: a fade between windows and a silent first window, with the weight moving on afterwards; the generator asserts the progress
   * - R18
     - With the taps cleared at reset, the decision-directed update settles at a gain of 0.4 for 16-QAM, where the outer levels are still decided as inner ones, and stays there.
     - high
     - None needed. The specification already starts from a unit centre tap after a core reset and at REINIT.
     - bench ``acquire``: convergence from reset at 16- and 64-QAM with a gain off unity, decisions checked against the transmitted symbols
   * - R19
     - The settings in force were reloaded from the control registers at a core reset, so uncommitted writes took effect, and after an AXI reset alone a core reset loaded the reset values without a commit.
     - high
     - A commit also writes committed settings in the AXI domain, which a core reset reloads. Only a reset of both domains at once returns them to the reset values.
     - bench ``axi_reset_settings`` and ``core_reset_fill``: a reset between a write and its commit, an AXI reset then a core reset, both resets at once, a commit overtaken by a reset
   * - R20
     - Neither mode's constraints set a maximum transition, so repair held nets to the library's 2.5 ns. The worst setup path of R06 had a ``sg13g2_nor2_1`` of the read multiplexer driving about 1 mm of wire, 119 fF at 1.5 ns of slew and 1.2 ns of delay.
     - medium
     - Both modes set 1.0 ns on every net, and repair keeps 15% in hand for the sign-off's 1.12 times the nominal capacitance. Each constant load gets a tie cell of its own, because the timer gives a constant net no slew and repair had strung buffers along the tie nets unchecked (33 pins up to 1.19 ns at the first attempt).
     - sign-off ``electrical`` in R08, R09 and R13, no pin over 1.0 ns; nets within 20% of the limit counted at each stage in ``runs/stage_counts.rst``
   * - R21
     - The taps and status words crossed the die bit by bit, from the equalizer below the notch and the detectors to the read multiplexer by the AXI pins in the south-west.
     - medium
     - The AXI pins are centred on the notch's inner edge, so the slave and its read multiplexer lie between the equalizer and the detectors. A readback multiplexer inside the equalizer was not written. The layout is flat, so a module boundary does not place cells, and a registered one would add an AXI cycle to every tap read.
     - placement picture of R13 (``doc/layout_units.png``) and its worst paths, in ``runs/05_closure.rst``
   * - R22
     - The committed pictures showed only the SRAMs and the notch, so a reader could not judge whether the floorplan follows the data flow.
     - low
     - A placement picture with the cells coloured by unit and the worst setup path, and the global-route congestion map.
     - ``make flow-picture-units`` and ``make flow-picture-congestion`` on R13
   * - R23
     - A top-level net into an input ends on a gate of the block that the top's antenna check cannot see where the abstract carries no antenna figures.
     - medium
     - A diode ``sg13g2_antennanp`` stands at each input pin beside its port buffer, and every LEF pin carries the gate and diffusion areas of its net. The layout tool's abstract already gave the areas of 176 of the 202 signal pins, and the 26 unread inputs now state zero.
     - sign-off ``antenna`` in R13; ``make handoff-check``, whose top reads the LEF's areas
   * - R24
     - The sign-off ran the kit's main DRC rules only, as it allows for a release of over 10,000 cells.
     - low
     - The full deck runs once on the closed layout (``make drc-full``).
     - ``make drc-full`` on R09, no marker of 862 rules, in ``runs/05_closure.rst``

3 Release 1.1
=============

A reading of the released specification and model against the customer
requirements found three defects, E1 to E3, on which the model and the RTL
agreed, so the bit-exact bench passed on them. They are fixed in release
1.1, a functional ECO on the routed layout of release 1.0. The plan of the
fix was reviewed in the same way, which gave ER1 to ER5. The table below
lists both, with the test or run of release 1.1 that covers each. Every
test named fails on the 1.0 model or RTL (``runs/06_release_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A move of 1/256 sample across a whole sample (DELAY_DIV 10, FRAC 255 to DELAY_DIV 11, FRAC 0 in one commit) gives one output 1,764 LSB off on a tone of 0.2 cycle/sample and amplitude 1,500 with MAIN_GAIN 0, and the reverse move gives two. The interpolator read its older points with the old bulk delay.
     - medium
     - All four points are taken with the delay in force for the sample. A rise of one holds the points for one step, which takes a fourth history register. A fall reads two new points (ER1).
     - bench ``delays``, second segment: every output across a one-step change held to a bound derived from the interpolation error (``doc/verification.rst`` section 7) against an ideal delayed two-tone input, at delays 0, 1, 255, 256, 510 and 511, both directions, with gaps; ``core_reset_fill`` for a jump
   * - E2
     - After an AXI reset alone the control registers read their reset values while the core runs the committed settings, so the next commit of one setting applies every reset value at once.
     - medium
     - During an AXI reset the control registers are loaded from the committed settings.
     - bench ``axi_reset_settings``: commit, AXI reset alone, every control register read, one setting committed and the others unchanged in the datapath
   * - E3
     - Steering switched off at a window end whose trial measured worse (D/S 0.3012 against 0.2731, PHASE_STEP 128) keeps the worse weight for good.
     - medium
     - With steering off, a pending trial is still kept or reverted by rules 3 and 4, and no move follows.
     - bench ``steer_off``, second segment, which replays the case and reads WEIGHT
   * - ER1
     - Reading one sample ahead cannot serve a fall of one. The read address jumps by two, x[n - Dd] is never read, and a second fall (FRAC walked down, or two commits in a row) fails for good.
     - high
     - Each diversity ring is split on address bit 0 across its two SRAMs, and every step reads x[n - Dd] and x[n - Dd - 1], one from each. The older read is off at Dd = 511, where it would meet the word being written and where no fall can start.
     - bench ``delays``: FRAC walked down across a whole sample one commit per sample, and two whole-sample falls in a row at 255 and 511
   * - ER2
     - With a read-ahead, delay 1 reads the word being written in the same step, so every output at Dd = 1 is wrong, and delay 0 would need a sample not yet accepted.
     - high
     - No read-ahead. Delay 0 keeps its bypass.
     - bench ``delays``: Dd = 0 and Dd = 1 held in traffic with gaps
   * - ER3
     - An overlap of both resets that begins at edge R + 1 clears the committed settings while the core keeps the old ones. With the fix of E2 the control registers then copy the cleared values, and E2's failure returns.
     - medium
     - The core loads the committed settings one edge longer, to R + 2, so each clear of the committed settings (at most at R + 1) is taken by the core too. Clearing only up to edge R, which would keep the settings, needs the first stage of the core's reset synchronizer in the AXI domain, a crossing the sign-off does not allow.
     - bench ``axi_reset_settings``: overlap from R + 1, with the control registers read and the datapath checked against the reset values, then one setting committed
   * - ER4
     - New and spare flip-flops break full scan. An unstitched scan flop stops the chain tracer, and flops stitched by location pile onto one chain beyond 10% (up to 46 more on a chain of 474).
     - medium
     - Every new flop, the spares' included, is clocked from a nearby leaf and stitched so that the eight chains stay within 10% of each other.
     - scan flush on the ECO's final netlist; chain lengths in ``runs/06_release_1_1.rst``
   * - ER5
     - The sign-off's frozen layers are compared whole. The grid shares Metal2 to Metal5 with signal wiring that the ECO reroutes, so freezing them fails a correct ECO, and TopMetal1 alone misses the via stacks.
     - medium
     - TopMetal1 and TopVia1 are frozen by layer and the SRAMs by placement. A script of the project compares the supply nets' shapes on Metal1 to Metal5 between the two releases.
     - the ECO's sign-off with its frozen table; ``make supply-shapes-check``, seen to fail on a moved strap (``make supply-shapes-check-bad``)

4 Release 1.2
=============

Release 1.2 lowers the power of 1.1 with its function unchanged, in the
outline and pins of 1.1 (``doc/plan.rst``, section 9). The plan was reviewed
in the same way, which gave PR1 to PR3. The power target of 57.0 mW is the
project's own, since the requirements set none. The table below lists each
finding with the test or run of release 1.2 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR1
     - Operand isolation of the equalizer between symbols drops a tap. Each shared multiplier takes the odd-phase tap on a symbol's first sample and the even-phase tap on its second, so holding either sample's operands loses h[1]x[2k] or stops the adaptation of the even taps. The detector's per-block arithmetic runs 256 times in each window, so holding it between window ends corrupts the window's first read.
     - high
     - Operands are held only where the result is taken on a rare enable: the detector's block-end terms and window results, which the steering capture reads. No isolation on the equalizer or its error path.
     - locked 1.1 bench, every case, on the 1.2 RTL and on the synthesized and final netlists in the sign-off (R26, R27); expected and measured gain of each change in ``runs/07_power_reading.rst`` and ``runs/08_release_1_2.rst``
   * - PR2
     - A 56.0 mW target needs 10.3 mW from 1.1, more than the named causes bound. The hold cells answer the SRAMs' hold times and the axi_clk window, so a looser tree saves none of them. The settings chains, which shift equal values at every step (362 registers), were not named.
     - medium
     - Target of 57.0 mW. The settings chains are clocked only while a change is in flight. Skew target and hold margins unchanged.
     - R19 power read by group, unit and register load rate before any change (``runs/07_power_reading.rst``); sign-off goal ``power_mw`` at most 57.0 on the 1.2 configuration, met at 53.8 mW (R26, R27)
   * - PR3
     - A rebuilt tree moves the block's mean clock arrival, from which the top resolves its port budgets: 0.18 ns later costs the top's demapper path 0.18 ns after it closed on 1.1. Comparing pins and supply alone does not show a drop-in.
     - medium
     - Mean arrival of each clock at each corner within 50 ps of 1.1. Every timing-model arc that moves by more than 20 ps listed in the hand-off notes.
     - ``make clock-arrival-check-1.2`` (R25 failed it with axi_clk 301 ps late, which removed the AXI gates; R26 within 28 ps), ``make pins-check-1.2`` and ``make supply-sources-check-1.2``, each with a ``-bad`` target; ``doc/handoff_arcs_1_2.rst`` (``make arcs-1.2-check``)

5 Release 1.3
=============

Release 1.3 adds a memory built-in self-test of the four SRAMs, with the
function of 1.2 unchanged and in the outline, pins and grid of 1.2
(``doc/plan.rst``, section 10). The plan was reviewed against the macros'
datasheet rules, the reset and mode changes, and the budgets, which gave
MB1 to MB5. The table below lists each finding with the test or run of
release 1.3 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MB1
     - The core reset is released at edge R during a test with ``br_valid`` high. The test drops BIST_EN at R + 2 while it still accesses, and sample 0 is written at R + 3. The kit forbids any access at the edge before and after a BIST_EN change, so a test access and the first functional write fall outside the datasheet, and the fill logic later reads test data as a sample. The kit's Liberty has no check on BIST_EN, so neither timing analysis nor the kit's model shows it.
     - high
     - Every entry and exit has an edge with BIST_MEN low before BIST_EN changes and an idle edge after it. The core reset synchronizer holds the core in reset until an aborted test has exited, three edges at most. The SRAM clock gates run from the edge that starts a test, so the macros see an idle edge before BIST_EN rises; the registers with a reset behind them advance only on a step, since in test mode the core leaves reset during the exit. BIST_EN high with BUSY low at power-up exits through the hold, and BIST_EN falls only at an edge with the core in reset or in test mode. The BIST_EN paths are bounded by a maximum and a minimum delay with a written reason.
     - self-test bench runs ``release_abort`` (releases at a read, a write, A and A + 5122, with samples at R + 2 to R + 4 dropped and traffic equal to 1.2 released three edges later), ``axi_reset_abort``, ``test_mode`` and ``test_mode_gap`` (releases in test mode with delays 0 and samples from R + 3 or later, traffic equal to 1.2 from sample 0), with the kit's BIST_EN rule asserted at every macro and port (``make mbist-bench``, 21 own mutants in ``make mbist-bench-bad``); power-up bench from drawn register states with its own check of the rule (``make mbist-power-up-bench``, and ``-bad`` on the RTL without the power-up mend); case ``mbist`` in the sign-off's bench on RTL and netlists (R38); the BIST_EN bounds timed by the sign-off, 1.20 ns to spare on the maximum and 0.22 ns on the minimum
   * - MB2
     - START reaches the slave at AXI edge R + 1, which the slave counts as a core in reset, so it answers OKAY, but the core edge that takes it comes after the core has left reset. Started, the test overrides the functional writes; declined, the status is undefined.
     - high
     - The test starts only if the core is still in reset at the core edge that takes START. Otherwise ABORTED is set and no BIST pin moves.
     - case ``mbist`` (START at R + 1 with traffic, ABORTED read back, symbols against the model) in the sign-off's bench on RTL and netlists (R38); self-test bench run ``start_at_release`` (no BIST pin moves, traffic equal to 1.2); mutant ``start_at_release_accepted`` fails both
   * - MB3
     - Results kept in the AXI domain see one compare in two, since a read element compares a word in every core cycle, so a failing read is missed or the wrong first failure is recorded. Core-domain copies on the free axi_clk tree would also pull its mean arrival, which must stay within 50 ps.
     - high
     - The results are kept in ``u_mbist`` on the core clock and read by the slave over the timed path. Only the decode of START is in the AXI domain.
     - self-test bench runs ``fault_mixes`` (faulty neighbouring words, a fault that only the last up(r0) element finds with failing reads in consecutive cycles) and ``faults_low`` and ``faults_high``; ``make clock-arrival-check-1.3``: axi_clk within 12 ps of 1.2
   * - MB4
     - The power goal would be judged on a figure known to be low. Release 1.2 drives MEN with WEN, and MEN with REN, from one net, so the sign-off charges an access of duty d at d squared, about 6.2 mW under the macros' energy on the workload, and 1.2 draws about 60 mW against its 57.0 mW goal.
     - high
     - Release 1.3 enables each functional port by MEN alone with static operation pins, so the sign-off charges each access at its duty. The README states 1.2's miss on the corrected basis and sets the project's own estimate beside the signed power of 1.0 to 1.2. The goal of 1.3 is 1.2's corrected power plus 0.5 mW, derived before the first layout.
     - ``make sram-power-estimate`` and ``sram-power-estimate-1.3`` (1.2: 60.02 mW; 1.3: 60.36 mW counted, 60.18 mW signed, the signed SRAM group 0.18 mW below the count), goal ``power_mw`` at most 60.52 in the 1.3 configuration, met in R38; README, power rows and release 1.2 section
   * - MB5
     - The 1.2 netlist fills 53.6% of the rows and the flow stops above 55%, about 14,800 um2 more. A test unit of 2,000 cells with a 32-bit capture register per bank and hold repair on 212 new macro inputs comes to about 57%.
     - medium
     - The compare is split where the 5.25 ns read-data delay needs it, without a register on every bit. ``mem_bist`` was sized from a trial synthesis before its RTL was final, and 1.3's starting utilization is stated beside 1.2's. A bound above 55% is taken only with a global route free of overflow.
     - trial syntheses of ``mem_bist`` in ``runs/09_release_1_3.rst`` (20,299 and 16,404 um2), 55.4% at the floorplan against 53.6% for 1.2, global route of R38 with no gcell edge short of tracks, ``doc/layout_congestion_1_3.png``
