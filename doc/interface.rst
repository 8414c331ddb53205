.. ==========================================================================
.. interface.rst
.. Ports, registers and arithmetic of the block
.. ==========================================================================

=====================================================
Combiner and equalizer: interface and behaviour
=====================================================

1 Overview
==========

``combiner_equalizer`` takes the main and diversity branches of a microwave
receiver at two samples per symbol, aligns them, combines them for minimum
dispersion and equalizes the sum with a T/2-spaced LMS equalizer. It gives
one soft symbol per two input samples. This document states everything that
can be seen at the ports and registers, fully enough to verify the block
from it. The reference model (``model/``) implements sections 4 to 7 bit for
bit.

The datapath is a stall pipeline. An input sample is *accepted* at a rising
edge of ``clk`` at which ``br_valid`` is high and the core is out of reset
(section 8). Every accepted sample makes the pipeline advance by one *sample
step*. Nothing in the datapath moves in a cycle without an accepted sample,
so the output sequence does not depend on the pattern of gaps in
``br_valid``. Samples are numbered n = 0, 1, 2, ... in the order accepted,
from the first one after a core reset.

2 Ports
=======

The ports are listed in the table below. Every input and output of the
``br_``, ``eq_`` and ``s_axi_`` groups is timed on the clock named.

=================  =====  ===  ==========  ===========================================
Port               Width  Dir  Clock       Function
=================  =====  ===  ==========  ===========================================
clk                1      in   -           core clock, 133 MHz
rst_n              1      in   -           core reset, active low, asynchronous
br_valid           1      in   core_clk    sample valid, shared by both branches
br_main_i          12     in   core_clk    main branch, in-phase
br_main_q          12     in   core_clk    main branch, quadrature
br_div_i           12     in   core_clk    diversity branch, in-phase
br_div_q           12     in   core_clk    diversity branch, quadrature
eq_valid           1      out  core_clk    high for one cycle per equalized symbol
eq_i               12     out  core_clk    equalized symbol, in-phase
eq_q               12     out  core_clk    equalized symbol, quadrature
s_axi_aclk         1      in   -           AXI clock, clk divided by two
s_axi_aresetn      1      in   -           AXI reset, active low, asynchronous
s_axi_awvalid      1      in   axi_clk     write address valid
s_axi_awready      1      out  axi_clk     write address ready
s_axi_awaddr       12     in   axi_clk     write address
s_axi_wvalid       1      in   axi_clk     write data valid
s_axi_wready       1      out  axi_clk     write data ready
s_axi_wdata        32     in   axi_clk     write data
s_axi_wstrb        4      in   axi_clk     write byte strobes
s_axi_bvalid       1      out  axi_clk     write response valid
s_axi_bready       1      in   axi_clk     write response ready
s_axi_bresp        2      out  axi_clk     write response
s_axi_arvalid      1      in   axi_clk     read address valid
s_axi_arready      1      out  axi_clk     read address ready
s_axi_araddr       12     in   axi_clk     read address
s_axi_rvalid       1      out  axi_clk     read data valid
s_axi_rready       1      in   axi_clk     read data ready
s_axi_rdata        32     out  axi_clk     read data
s_axi_rresp        2      out  axi_clk     read response
test_mode          1      in   -           0 in operation, 1 for scan
scan_en            1      in   shift       scan shift enable
scan_in            8      in   shift       scan chain inputs
scan_out           8      out  shift       scan chain outputs
=================  =====  ===  ==========  ===========================================

Samples are two's complement. Branch samples are accepted with ``br_valid``
alone: there is no ready, and a sample presented while the core is in reset
is dropped. ``eq_i``, ``eq_q`` and ``eq_valid`` come straight from
registers. ``eq_i`` and ``eq_q`` hold their value between symbols.

``s_axi_aclk`` must have its rising edge on every second rising edge of
``clk``. Integration notes give its window of arrival.

3 Arithmetic conventions
========================

Every value is an integer in two's complement. Two operations narrow a
value, and they are used at every narrowing below:

* rnd(x, s), for s >= 1: (x + 2^(s-1)) >> s, where >> is an arithmetic
  shift (floor). This rounds half up.
* sat(x, w): x limited to [-2^(w-1), 2^(w-1) - 1]. satu(x, w) limits to
  [0, 2^w - 1].

A complex value is written a = a_i + j a_q, and the complex product is
(a_i b_i - a_q b_q) + j (a_i b_q + a_q b_i). Widths in the text are those
that the hardware holds. No intermediate result below can overflow its
stated width, so only the sat() operations named can change a value.

4 Alignment
===========

4.1 Bulk delay
--------------

Each branch passes a delay line of D samples, D from 0 to 511, set by
DELAY_MAIN (Dm) and DELAY_DIV (Dd):

    md[n] = m[n - Dm(n)],    vd[n] = d[n - Dd(n)]

where m and d are the accepted main and diversity samples, and a sample
with a negative index is 0. Dm(n) and Dd(n) are the settings in force for
sample n (section 9). Because a setting travels with its sample, a change of
delay takes effect at one sample. The main branch then jumps to the sample
that the new delay points at. In the diversity branch the older points of
the interpolator follow the new delay as well (section 4.2). Samples
accepted since the last core reset are available up to 511 back, and older
positions read as 0.

4.2 Fractional delay
--------------------

The diversity branch passes a cubic Lagrange (Farrow) interpolator with
fractional delay F/256, F = FRAC (0 to 255). Its four points for sample n
are taken with one bulk delay, the one in force for sample n:

    p_i[n] = d[n - Dd(n) - i],    i = 0 .. 3

The delay line reads two words for each sample, d[n - Dd] and
d[n - Dd - 1] with Dd = Dd(n), and the other points are carried over from
the points of sample n - 1. With the change of delay
Delta = Dd(n) - Dd(n-1), the points are formed as the table below gives.

=============================  ==================================================
Change                         Points of sample n
=============================  ==================================================
Delta = 0                      p0 = d[n - Dd], p1 = p0[n-1], p2 = p1[n-1],
                               p3 = p2[n-1]
Delta = +1                     p_i[n] = p_i[n-1] for i = 0 .. 3
any other Delta                p0 = d[n - Dd], p1 = d[n - Dd - 1],
                               p2 = p0[n-1], p3 = p1[n-1]
=============================  ==================================================

A fall of one sample, or a change of two or more, takes two new points in
one step. After a core reset the points of the sample before sample 0 are
all 0. At Dd = 511 the read of d[n - Dd - 1] lies 512 back, so it is left
off and gives 0 (section 4.1). A rise of one to 511 keeps p1 of the sample
before and does not use that read, and no fall can end at 511, so only a
jump to 511 takes the 0 as p1.

For a change of -1, 0 or +1 the rule gives p_i[n] = d[n - Dd(n) - i]
exactly, as long as the sample before had exact points. A change of two or
more samples is a jump in time. The first sample with the new delay (n)
takes p2 and p3 from the old alignment, and sample n + 1 takes p3 from it.
The outputs da[n] and da[n + 1], and with them the combined samples c[n]
and c[n + 1], are disturbed, and from sample n + 2 on the points are exact
again. A jump that lands on Dd = 511 disturbs da[n + 2] as well, and the
points are exact from sample n + 3 on. With the older read off, p1 of
sample n is 0 in place of d[n - 512], and it reaches p3 at sample n + 2.
These counts hold while the delay stays at its new value. Release 1.0 read
the older points with the delays in force for their own samples
(p_i[n] = vd[n - i]), so a change of a single sample also disturbed up to
three outputs.

The interpolator gives, for each of the I and Q parts:

==========================================  ========
Step                                        Width
==========================================  ========
a3 = -p0 + 3 p1 - 3 p2 + p3                 16
a2 = 3 p0 - 6 p1 + 3 p2                     16
a1 = -2 p0 - 3 p1 + 6 p2 - p3               16
a0 = 6 p1                                   15
h1 = a2 + rnd(a3 F, 8)                      17
h2 = a1 + rnd(h1 F, 8)                      18
h3 = a0 + rnd(h2 F, 8)                      19
da[n] = sat(rnd(h3 10923, 16), 12)          12
==========================================  ========

F is F(n), the setting in force for sample n. The diversity output is then
delayed by Dd + 1 + F/256 samples. The main branch gets a matching delay of
one sample: ma[n] = md[n - 1].

5 Combiner
==========

The main branch is multiplied by a real gain g = MAIN_GAIN (12 bits,
unsigned, 1024 is unity) and the diversity branch by a complex weight
w = w_i + j w_q (13 bits each, 1024 is unity). The sum is the combined
signal c[n]:

    s_i = g ma_i + (w_i da_i - w_q da_q)          (26 bits)
    s_q = g ma_q + (w_i da_q + w_q da_i)          (26 bits)
    c_i[n] = sat(rnd(s_i, 10), 12),   c_q[n] = sat(rnd(s_q, 10), 12)

g is MAIN_GAIN in force for sample n.

The weight is held as an amplitude A (12 bits, unsigned, 1024 is unity) and
a phase P (10 bits, 2 pi / 1024 a step), and converted by a quarter-wave
cosine table of 257 entries::

    COS[k] = floor(16384 cos(pi k / 512) + 1/2),   k = 0 .. 256

    cosv(P) = COS[P]           for 0   <= P <= 256
            = -COS[512 - P]    for 256 <  P <  512
            = -COS[P - 512]    for 512 <= P <= 768
            = COS[1024 - P]    for 768 <  P <= 1023
    sinv(P) = cosv((P - 256) mod 1024)

    w_i = rnd(A cosv(P), 14),   w_q = rnd(A sinv(P), 14)

After a core reset A = 1024 and P = 0, so w = 1024 + j0. The weight changes
only at the steps given in section 6.3.

6 Dispersion measurement and steering
=====================================

6.1 Windows
-----------

The combined samples are divided into windows. Window j integrates the
2,048 samples c[s_j] .. c[s_j + 2047] (1,024 symbols), with s_0 = 0 and
s_(j+1) = s_j + 2048 + 64. The 64 samples between two windows are not
integrated: they are combined with the weight in force before the window
end.

6.2 Band powers
---------------

Each window is cut into 256 blocks of 8 samples x[0..7], and each block
gives three bins of an 8-point DFT, at 0 and plus or minus fs/8. Even terms
are exact. Odd terms are summed after removing one eighth of a turn, which is
then applied once with 181/256 as 1/sqrt(2). The width of each result is
given on the right::

    X0   = x[0] + x[1] + ... + x[7]                                   15
    Ep   = x[0] - j x[2] - x[4] + j x[6]                              14
    Op   = x[1] - j x[3] - x[5] + j x[7]                              14
    Em   = x[0] + j x[2] - x[4] - j x[6]                              14
    Om   = x[1] + j x[3] - x[5] - j x[7]                              14
    Xp_i = Ep_i + rnd((Op_i + Op_q) 181, 8)                           16
    Xp_q = Ep_q + rnd((Op_q - Op_i) 181, 8)                           16
    Xm_i = Em_i + rnd((Om_i - Om_q) 181, 8)                           16
    Xm_q = Em_q + rnd((Om_i + Om_q) 181, 8)                           16
    Y    = rnd(X, 2), each part, for X = X0, Xp, Xm                   14
    B    = Y_i^2 + Y_q^2                                              28

The block powers B0, Bp and Bm are summed over the window's 256 blocks
(36 bits each), and the window gives P0, Pp and Pm = satu(rnd(sum, 4), 32).
Since B is below 2^28, the saturation never acts.

6.3 Dispersion and steering
---------------------------

From one window::

    slope = Pp - Pm,    curvature = Pp + Pm - 2 P0
    D = |slope| + |curvature|   (34 bits),    S = P0 + Pp + Pm   (34 bits)

The products D x Sr and Dr x S below take 69 bits.

D is the dispersion and S the total power. Dispersion is compared on the
normalized spectrum, D / S, by cross-multiplication, so a move that only
lowers the combined power is not taken for progress.

The steering controller holds A and P, the saved pair As and Ps, the
reference Dr and Sr, the flag have_ref and the move index mv (0: phase up,
1: phase down, 2: amplitude up, 3: amplitude down). After a core reset
have_ref = 0 and mv = 0. have_ref is 1 exactly when a move was made at the
last window end, that is while a trial is pending.

At the end of each window (the step of its last sample) the controller takes
STEER_EN, PHASE_STEP and AMP_STEP as in force for that last sample, and:

1. If STEER_EN is 0 and have_ref is 1, the window measured a trial. It is
   kept if D x Sr < Dr x S (mv stays), and otherwise reverted
   (A = As, P = Ps, mv = (mv + 1) mod 4), as in rules 3 and 4. Then
   have_ref = 0, and no move is made. If STEER_EN is 0 and have_ref is 0,
   nothing changes. Release 1.0 kept a pending trial in either case, so a
   worse trial weight stayed in use while steering was off.
2. Else, if have_ref is 0, the window measured the weight in force:
   Dr = D, Sr = S, have_ref = 1, then move.
3. Else the window measured a trial. If D x Sr < Dr x S, the trial is kept:
   Dr = D, Sr = S, mv stays, then move.
4. Else the trial is reverted: A = As, P = Ps, mv = (mv + 1) mod 4 and
   have_ref = 0, and no move is made. The next window measures the restored
   weight, which rule 2 then takes as the reference.

A move saves As = A and Ps = P and applies move mv:
P = (P + PHASE_STEP) mod 1024, P = (P - PHASE_STEP) mod 1024,
A = min(A + AMP_STEP, 4095) or A = max(A - AMP_STEP, 0).

Each trial is therefore compared with the window just before it, which
measured the weight that the trial started from. A change of channel
between two windows can spoil only the one decision that spans it. A window
without signal gives D = S = 0: no trial is kept against it, and the window
after the revert measures again.

The weight that results from the end of window j is used for combined
samples from c[s_(j+1)] on, that is from the first sample of the next
window.

7 Equalizer
===========

7.1 Filter
----------

The equalizer has EQ_TAPS complex taps (an even number, 4 to 10; read it
from INFO). Symbol k is made from the combined samples x[2k] and x[2k+1],
where x = c and pairs count from sample 0 after a core reset. Each tap t
(0 .. EQ_TAPS - 1) is held as H[t], 24 bits for each part with 2^22 as
unity, and is used as h[t] = sat(rnd(H[t], 8), 16) for each part, so 2^14
is unity:

    y_full[k] = sum over t of h[t] x[2k + 1 - t]       (33 bits; x at a negative index is 0)
    y[k] = sat(rnd(y_full[k], 14), 12)   per part

y[k] is the symbol given on ``eq_i`` and ``eq_q``. Taps with an odd t meet
the first sample of a symbol and those with an even t the second.

7.2 Slicer and error
--------------------

QAM_ORDER selects b = 2, 3, 4 or 5 levels bits per axis (16-, 64-, 256- and
1024-QAM), and the level spacing d = 2^(10 - b). For each part of y:

    q = y >> (11 - b), limited to [-2^(b-1), 2^(b-1) - 1]
    decision = (2 q + 1) d
    e = decision - y      (13 bits)

The outer levels are at plus or minus (2^b - 1) d, a little under 1,024, so
the constellation leaves 6 dB of headroom to full scale.

7.3 Update
----------

With s = 8 + LMS_SHIFT, each tap receives from symbol k the update

    U_k[t] = rnd(e[k] conj(x[2k + 1 - t]), s)    per part (17 bits)
    (e conj(x) = (e_i x_i + e_q x_q) + j (e_q x_i - e_i x_q))

LMS_SHIFT = 0 freezes adaptation: U_k = 0 for every symbol k whose setting
is 0. The error of symbol k updates the taps used from symbol k + 5 on:

    H_k[t] = sat(H_(k-1)[t] + U_(k-5)[t], 24)

where H_k are the taps that make y[k].

7.4 Initial taps
----------------

After a core reset, and at a commit with REINIT set, the taps are
reinitialized: H[c] = 2^22 + j0 with c = EQ_TAPS / 2 - 1, and every other
tap 0. A commit's REINIT goes with the first sample accepted after the
commit applies, and takes effect at symbol k0, the first symbol whose first
sample 2 k0 is that sample or a later one. Then H_k0 = H_init, and every
update U_j with j < k0 is dropped, so symbols k0 to k0 + 4 use H_init. The
REINIT of a commit that no sample uses (a second commit applies before any
sample is accepted) has no effect.

The unit centre tap is what lets the decision-directed update find the
right gain. From zero taps every output would be small and decided as an
inner level, and the update would settle where the inner levels are met on
average, with the outer levels still decided as inner ones (a gain of 0.4
for 16-QAM). From H_init a combined signal within the slicer's decision
distance of the constellation is decided correctly from the start.
Acquisition from H_init needs the symbol centres on x[2k + 1 - c]: the
first sample of each pair (sample 0 after a core reset) for EQ_TAPS 4 or 8,
the second for 6 or 10.

The settings of the equalizer (QAM_ORDER, LMS_SHIFT, REINIT) for symbol k
are those in force for sample 2k.

7.5 Output
----------

``eq_valid`` is high for exactly one cycle for each symbol, and ``eq_i`` and
``eq_q`` hold y[k] in that cycle. Symbol k leaves after the input has
advanced a fixed number of steps beyond sample 2k + 1, so the last symbols
stay in the pipeline while ``br_valid`` is low. The number of steps is
given in the register INFO and in section 11.

8 Resets
========

Each clock domain has its own reset, asserted and released through a
two-stage synchronizer in its own domain. Let F be the first rising edge of
``clk`` at which ``rst_n`` is sampled low, and R the first at which it is
sampled high again.

==============  ===========================================================
Reset           Effect of this reset alone
==============  ===========================================================
rst_n           From edge F + 1 until edge R + 1 the core is in reset. The
                datapath, the delay-line fill state, the detector, the
                steering controller and the taps are cleared, and samples in
                flight are lost. ``eq_valid`` is low, and ``eq_i`` and
                ``eq_q`` are 0. Samples presented at
                edges up to R + 1 are dropped; the first sample accepted is
                the first with ``br_valid`` high at edge R + 2 or later, and
                it is sample 0. The control registers and the committed
                settings keep their values, and the settings in force are
                loaded from the committed settings while the core is in
                reset and at the edge after it (section 9). Status reads and
                COMMIT writes that reach the slave while the core is in
                reset answer SLVERR. Other AXI traffic goes on.
s_axi_aresetn   The AXI slave returns to its reset state, and no AXI
                handshake completes while the AXI domain is in reset (every
                READY and VALID output is low). The control registers are
                loaded from the committed settings at every edge at which
                the AXI domain is in reset, so they read back what was last
                committed. The committed settings and the settings in force
                stay until the next commit, or a reset of both domains at
                once (below). The datapath goes on. Release 1.0 returned
                the control registers to their reset values, so the next
                commit applied every reset value at once.
==============  ===========================================================

Let Fa be the first rising edge of ``s_axi_aclk`` at which
``s_axi_aresetn`` is sampled low, and Ra the first at which it is sampled
high again. The AXI domain is in reset at edges Fa + 2 to Ra + 1 of
``s_axi_aclk``. The READY outputs rise at edge Ra + 2, so the first access
can reach the slave at edge Ra + 3. A
master must hold its VALID outputs low while ``s_axi_aresetn`` is low, as
AXI requires. An access that reaches the slave at edge Fa + 1 gets no
response, and a control write there is undone, since the reset reloads the
control registers from the committed settings. A COMMIT there commits as
usual and only its response is lost.

For the AXI slave, an access *reaches the slave* at the rising edge of
``s_axi_aclk`` at which its address handshake completes, and for a write
both the AW and the W handshake are complete. The core is taken to be in
reset at that edge if it is one of the edges F + 2 to R + 1 of ``clk``.

At an edge of ``s_axi_aclk`` at which the AXI domain is in reset and the
core is taken to be in reset, both at once, the committed settings (section
9) and the control registers return to the reset values of the control
registers. As in release 1.0, such an edge is one of the edges F + 2 to
R + 1 of ``clk``. The core loads the committed settings one edge longer, at
edges F + 2 to R + 2 (section 9), so it takes every such clear, one at edge
R + 1 included. The clear cannot end at edge R instead, since the AXI
domain would then need the first stage of the core reset synchronizer, a
crossing without synchronization, or a third stage that would delay the
release of the whole core.

A release of the core reset while a memory self-test runs ends the test
and holds the core in reset for three more edges (section 13.4).

The committed settings have no other reset, so at power-up both resets must
be held low together, with both clocks running, for at least four cycles of
``s_axi_aclk``. The block then starts on the reset values. A reset of one
domain alone never changes a setting.

9 Commit and settings in force
==============================

The settings are DELAY_MAIN, DELAY_DIV, FRAC, MAIN_GAIN, CTRL.STEER_EN,
PHASE_STEP, AMP_STEP, LMS_SHIFT and QAM_ORDER. A write changes only the
control register. A write to COMMIT copies every control register into the
*committed settings*, a copy in the AXI domain that only a commit writes,
and from there into the settings in force in one transfer. A control write
that is not committed never takes effect, whatever resets come between.

Let A be the edge at which a COMMIT write reaches the slave. If the core is
not in reset at A, the new settings apply to every sample accepted at edge
A + 4 of ``clk`` or later, and samples accepted earlier keep the old ones.
Each setting travels with its sample through the pipeline, so no sample
sees a mix of old and new settings. REINIT = 1 in the COMMIT data also
reinitializes the taps at the first symbol whose first sample uses the new
settings.

While the core is in reset and at the edge after it (edges F + 2 to
R + 2) the settings in force are loaded from the committed settings at every
edge. After a core reset the block therefore uses the committed settings as
they stand after edge R + 1. No commit is accepted at edge R + 1, so the
load at edge R + 2 differs from the one before only when the two resets
first overlap at edge R + 1. That overlap clears the committed settings
(section 8), and the load at edge R + 2 takes the clear. Release 1.0 loaded
up to edge R + 1 only, so such an overlap cleared the committed settings
while the core kept the old ones. REINIT has no meaning there, since a
core reset reinitializes the taps anyway.

The outcome where two requests meet:

==========================================  ===============================================
Case                                        Outcome
==========================================  ===============================================
Two commits at edges A1 < A2                Samples accepted from A1 + 4 to A2 + 3 use the
                                            first set, from A2 + 4 on the second. If no
                                            sample is accepted in between, the first set is
                                            never used.
Commit while the core is in reset           SLVERR, no effect.
Commit with A + 4 at F + 1 or later         OKAY. The committed settings hold it and the
(a core reset begins before it applies)     reset loads them, so it is in force from the
                                            first sample after the release. Its REINIT
                                            has no further effect.
Control write while the core is in reset    OKAY. The value is used from the next commit.
Commit during an AXI reset                  Not possible: no handshake completes.
Commit after an AXI reset                   The reset reloads the control registers from
                                            the committed settings, so a commit after a
                                            write to one of them changes only that
                                            setting.
AXI reset, then core reset                  The core reloads the committed settings, which
                                            the AXI reset kept, so the settings in force
                                            before both resets stay.
Both resets, overlapping from edge R or     The committed settings and the control
earlier                                     registers return to the reset values
                                            (section 8), and the core loads them while
                                            it is in reset.
Both resets, overlapping from edge R + 1    The committed settings, the control
                                            registers and the settings in force all
                                            return to the reset values. The core takes
                                            them at edge R + 2.
Read and write of one register at the       The read returns the value before the write.
same edge
Read of a status register while it is       The read returns the value before or after the
updated                                     update, never a mix: each register changes at
                                            one edge.
==========================================  ===============================================

10 Registers
============

The slave accepts one write and one read at a time, and they proceed
independently. AW and W may come in either order, or together. ``awready``
and ``wready`` are high while the slave waits for that channel. ``bvalid``
rises in the cycle after the write reaches the slave and stays high until
``bready``. ``arready`` is high while no read is in progress, and ``rvalid``
rises in the cycle after the read reaches the slave, with the data sampled
at that edge. Exactly one response is given per access, whether ``bready``
or ``rready`` is held high or not.

Addresses are byte addresses of 32-bit words; bits 1:0 are ignored. A write
with some strobes low leaves those bytes of the register unchanged. Writes
to read-only or unmapped addresses, reads of COMMIT or of unmapped
addresses, and status reads and COMMIT writes while the core is in reset
answer SLVERR (``2'b10``) and have no effect. A read that answers SLVERR
returns 0. Every other access answers OKAY. Unused bits read as 0. The
self-test registers at 0x400 to 0x41C are given in section 13.

A write to COMMIT commits whatever its strobes are. REINIT is bit 0 of the
data when byte 0 is strobed, and 0 otherwise.

The control registers are listed below.

======  ===========  ======  =====  =========================================
Offset  Name         Bits    Reset  Function
======  ===========  ======  =====  =========================================
0x000   CTRL         0       0      STEER_EN: steering on
0x004   COMMIT       0       -      write only: commit; bit 0 REINIT
                                    reinitializes the taps
0x008   DELAY_MAIN   8:0     0      main-branch bulk delay, samples
0x00C   DELAY_DIV    8:0     0      diversity-branch bulk delay, samples
0x010   FRAC         7:0     0      diversity fractional delay, 1/256 sample
0x014   MAIN_GAIN    11:0    1024   main-branch gain, 1024 is unity
0x018   PHASE_STEP   7:0     4      steering phase step, 2 pi / 1024
0x01C   AMP_STEP     7:0     16     steering amplitude step, 1/1024
0x020   LMS_SHIFT    3:0     6      LMS step 2^-(8 + value); 0 freezes
0x024   QAM_ORDER    1:0     0      0: 16, 1: 64, 2: 256, 3: 1024-QAM
======  ===========  ======  =====  =========================================

The status registers are read only. A core reset clears them, except that
WEIGHT and WEIGHT_IQ give the weight after reset (A = 1024, P = 0,
w = 1024 + j0). They read SLVERR while the core is in reset, INFO too.

===================  ===========  =======  ==========================================
Offset               Name         Bits     Content
===================  ===========  =======  ==========================================
0x100                POWER_0      31:0     P0 of the last window
0x104                POWER_POS    31:0     Pp of the last window
0x108                POWER_NEG    31:0     Pm of the last window
0x10C                DISPERSION   31:0     satu(D, 32) of the last window
0x110                TOTAL        31:0     satu(S, 32) of the last window
0x114                WEIGHT       11:0     A
                                  25:16    P
0x118                WEIGHT_IQ    15:0     w_i, sign-extended
                                  31:16    w_q, sign-extended
0x11C                WINDOWS      31:0     windows completed since the core reset
0x120                INFO         3:0      EQ_TAPS
                                  15:8     output latency in steps (section 11)
                                  23:16    tap latency in steps (section 11)
0x200 + 4 t          TAP t        15:0     h[t] in-phase part
                                  31:16    h[t] quadrature part
===================  ===========  =======  ==========================================

The window registers (0x100 to 0x11C) change together at one edge. That
edge comes at most 48 cycles after the step at which the window's last
sample reaches the detector, which is a fixed number of steps after that
sample is accepted (section 11), and before the first sample of the next
window is combined. WEIGHT and WEIGHT_IQ give the weight that
the next window uses. TAP t exists for t < EQ_TAPS, and higher addresses up
to 0x2FC are unmapped. Each tap read is coherent, since both parts are in
one word and change at the same edge.

11 Latency
==========

Latencies are counted in sample steps, so they hold under any pattern of
gaps. Let E(n) be the edge of ``clk`` at which sample n is accepted. The
figures of the implementation are given in the table below.

======================  =====  ============================================================
Figure                  Steps  Rule
======================  =====  ============================================================
output latency          16     symbol k is on ``eq_i`` and ``eq_q``, with ``eq_valid`` high,
                               from edge E(2k + 17) + 1 to edge E(2k + 17) + 2
tap latency             11     see below
window result           11     the window registers of window j keep their values up to
                               edge E(s_j + 2047 + 11) and change at most 48 cycles after it
======================  =====  ============================================================

The output latency is INFO[15:8] and the tap latency INFO[23:16]. TAP reads
are exact only while the input is stopped. When no sample has been accepted
for two cycles after sample n, with n - 11 = 2m, every tap register holds
H_m. With n - 11 = 2m + 1, the even-t taps hold H_m and the odd-t taps hold
sat(H_m + U_(m-4), 24), where U_(m-4) counts as 0 if a REINIT at symbol
m or earlier dropped it. Before sample 11 the taps hold their initial
values. While samples flow, a read that reaches the slave at edge Y returns
the registers as this rule gives them after the last sample accepted at or
before edge Y - 2, or at or before edge Y - 3.

12 Test
=======

With ``test_mode`` high, the AXI domain is clocked from ``clk`` and both
reset synchronizers are bypassed, so ``rst_n`` and ``s_axi_aresetn`` act
directly: the core is in reset while ``rst_n`` is low, and the first sample
is accepted at the first rising edge of ``clk`` after ``rst_n`` rises.
The edge A of section 9 is then an edge of ``clk``, and a commit applies
from edge A + 4 as in section 9.
``scan_en`` high shifts the eight chains from ``scan_in`` to
``scan_out`` on rising edges of ``clk``. The clock gates pass every edge
while ``scan_en`` is high. The SRAMs are not in the chains.

13 Memory self-test
===================

From release 1.3 the block tests its four SRAMs with a built-in self-test
(MBIST), started over the AXI slave while the core is held in reset. The
test runs March C- through each macro's own BIST pins, with a solid and a
checkerboard background, on all four banks side by side at the core clock,
and keeps a pass or fail result and the first failing read of each bank.
With no test started the block behaves as release 1.2 in every cycle.

13.1 Registers
--------------

The self-test registers are listed in the table below. They answer OKAY
whether or not the core is in reset, and no reset but the AXI reset
changes them. Addresses 0x420 to 0x4FC stay unmapped and answer SLVERR, as
every other unmapped address does.

==============  ============  =======  ==================================================
Offset          Name          Bits     Content
==============  ============  =======  ==================================================
0x400           MBIST_CTRL    0        write: START; reads as 0
0x404           MBIST_STATUS  0        BUSY: a test is running, its exit included
                              1        DONE: the last test ran to its end
                              2        ABORTED: the last START was refused by the core
                                       or the test was ended by a core release
                              7:4      FAIL: bit 4 + b is set if bank b had a failing
                                       read in the last test
0x408, 0x40C    reserved      31:0     read as 0
0x410 + 4 b     MBIST_FAIL_b  7:0      address of the first failing read of bank b
                              11:8     March element of that read (1 to 5)
                              12       background of that read: 0 solid, 1 checkerboard
                              20:16    lowest failing bit
                              30       more than one bit failed in that read
                              31       bank b had a failing read
==============  ============  =======  ==================================================

The banks are numbered as follows: 0 is ``u_delay_main.u_bank_low``, 1 is
``u_delay_main.u_bank_high``, 2 is ``u_delay_div.u_bank_low`` and 3 is
``u_delay_div.u_bank_high``. Unused bits read as 0. Writes to 0x404 to
0x41C answer SLVERR and have no effect. A write to MBIST_CTRL starts a test
when bit 0 of its data is 1 and byte 0 is strobed. Otherwise it answers as
below and does nothing.

13.2 Starting a test
--------------------

Let A be the edge at which a write to MBIST_CTRL reaches the slave. The
write answers SLVERR, with no effect, if the slave takes the core to be out
of reset at A (section 8) or BUSY is set at A. Otherwise it answers OKAY.
The test is taken by the core domain at edge A + 1 of ``clk``, which clears
DONE, ABORTED, FAIL and every MBIST_FAIL_b. If the core is still in reset
at edge A + 1, the test starts and BUSY is set. If it is not, ABORTED is
set and no BIST pin of any macro moves. This happens to a START that
reaches the slave at edge R + 1, which the slave still takes as a core in
reset.

13.3 Test sequence
------------------

The test makes 5,120 operations, one in each cycle, from edge A + 3 to edge
A + 5122. Each writes a word through port A or reads one through port B of
all four macros at once, so no address is ever accessed by both ports in
one cycle. The sequence is March C- over addresses 0 to 255, first with the
solid background and then with the checkerboard, as the table below gives.
D0(a) is 0x00000000 for the solid background. For the checkerboard it is
0x55555555 at even addresses and 0xAAAAAAAA at odd ones. D1(a) is the
complement of D0(a). Every bit of each word is written and compared,
including the eight bits that the datapath does not use.

=======  ================  =========  ==========  ======================================
Element  Operations        Order      Cycles      Content
=======  ================  =========  ==========  ======================================
0        w0                up         256         write D0(a)
1        r0, w1            up         512         read, expect D0(a); write D1(a)
2        r1, w0            up         512         read, expect D1(a); write D0(a)
3        r0, w1            down       512         read, expect D0(a); write D1(a)
4        r1, w0            down       512         read, expect D1(a); write D0(a)
5        r0                up         256         read, expect D0(a)
=======  ================  =========  ==========  ======================================

The read and write of one address in elements 1 to 4 take two consecutive
cycles, the read first. The test detects cells stuck at 0 or 1, up and
down transition faults, address-decoder faults, inversion and idempotent
coupling between words and, with the checkerboard, between neighbouring
bits, and stuck read-data bits.

Each read is compared with its expected word from the macro's read data.
A bank keeps only its first failing read, with the fields of MBIST_FAIL_b,
and the test always runs to its end. BUSY falls and DONE rises at edge
A + 5124, so a status read that reaches the slave at edge A + 5126 or later
returns the result. At 7.5 ns a test takes 38.4 us.

13.4 Entry and exit
-------------------

The macros allow no access on a port at the clock edge before and the edge
after a change of its BIST_EN. BIST_EN therefore rises after edge A + 1
with no access at edges A + 1 and A + 2. Every test ends the same way,
whether it passed, failed or was aborted: one edge with no access, BIST_EN
falling after it, and one more edge with no access, at which BUSY falls.
A passed or failed test ends with edges A + 5123 and A + 5124. Should
BIST_EN power up high, the power-up resets of section 8 end it by the same
exit, with the core in reset.

A release of the core reset during a test aborts it. The core domain sees
the release at edge R + 2, at which the last access is made. BIST_EN falls
after edge R + 3, and BUSY falls and ABORTED is set at edge R + 4. The core
is held in reset until then, so it leaves reset three edges late, as if
``rst_n`` had first been sampled high at edge R + 3: it is in reset up to
edge R + 4, samples presented up to edge R + 4 are dropped, and the first
sample accepted is the first with ``br_valid`` high at edge R + 5 or later.
Every rule of sections 8 and 9 applies with R + 3 in place of R. Three
edges is the longest hold. With no test running, the core leaves reset at
the edges of section 8. An aborted test keeps DONE at 0 and the results of
every read made before its exit. A release that the core domain first sees
at edge A + 5123 or A + 5124, after the last access, does not abort the
test: it ends with DONE at edge A + 5124, and the core leaves reset at that
edge, one or two edges late.

An AXI reset during a test aborts it by the same exit, from the second
rising edge of ``clk`` after ``s_axi_aresetn`` is sampled low, and then
clears every self-test register, ABORTED included. The registers stay
clear while the AXI reset lasts.

13.5 After a test
-----------------

After any test the core starts as after any core reset. The delay lines
read zeros until they are filled (section 4.1), so what the test left in
the SRAMs is never seen, and the outputs are those of section 4 to 7 from
the first sample. The settings and the control registers are not changed
by a test.

13.6 Test mode
--------------

With ``test_mode`` high the self-test runs as above, with the differences
that follow from section 12. Every rising edge of ``clk`` is an edge of the
AXI domain, and the synchronizers are bypassed, so ``rst_n`` and
``s_axi_aresetn`` act at the edge at which they are sampled. A START
answers OKAY while ``rst_n`` is low at the edge at which it reaches the
slave, and the test starts if ``rst_n`` is still low at the next edge. A
status read that reaches the slave at edge A + 5125 or later returns the
result. An AXI reset aborts a test from the edge at which
``s_axi_aresetn`` is first sampled low. A release of ``rst_n`` during a
test aborts it: the last access is made at edge R, BIST_EN falls after
edge R + 1, and BUSY falls and ABORTED is set at edge R + 2. The core is
not held in reset in test mode, so a sample accepted at edge R or R + 1
would reach the SRAMs while BIST_EN is still high. A tester must therefore
keep ``rst_n`` low until BUSY has fallen, or keep ``br_valid`` low up to
edge R + 2 after a release during a test. With ``test_mode`` high,
``clk`` runs at 25 MHz or slower, the clock at which test mode is timed
(hand-off notes, section 7).

13.7 Test procedure
-------------------

A tester runs the test as follows, with both clocks running:

1. Hold ``rst_n`` low and release ``s_axi_aresetn``.
2. Write 0x1 to MBIST_CTRL, which must answer OKAY.
3. Wait at least 5,126 cycles of ``clk``, then read MBIST_STATUS. A good
   block reads 0x002. Any of bits 7:4 set marks a failing bank, whose
   MBIST_FAIL_b gives the first failing read.
4. Release ``rst_n``.
