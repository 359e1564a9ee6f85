.. ----------------------------------------------------------------------------
.. specification.rst -- Koheru-PTU block specification
.. ----------------------------------------------------------------------------

==============================
Koheru-PTU block specification
==============================

1 Design
========

Koheru-PTU tracks carrier frequency offset (CFO), sampling-clock offset (SFO) and
common phase noise for the two receive chains of a 2x2 Wi-Fi 7 client baseband,
and corrects their IQ imbalance. It is one flat block, top module
``koheru_ptu``, on ASAP7 at 1.2 GHz, with one tone lane (section 9.2) and eight
fakeram7_2048x39 SRAM macros.

The time-domain path takes samples of both chains at 480 Msps, corrects IQ
imbalance, resamples them to 320 Msps with a cubic Farrow interpolator and
derotates them with an NCO before they leave for the FFT. The frequency-domain
path buffers the tones that return from the FFT in the eight SRAMs, measures the
phase of every pilot, fits a common phase and a phase slope, and derotates every
tone before it goes to the MIMO detector. A second-order loop turns the
per-symbol estimates into the NCO word and the Farrow step.

Every result on the ports is defined bit for bit by this document. The reference
model (*Koheru-PTU reference model*) implements sections 4 to 7 and is the golden
reference of the testbench.

This is revision 1.5. Revision 1.1 defined when a configuration write takes
effect (sections 5.4, 7.3 and 8.3), which release 1.0 left open. Revision 1.2
changes how the next packet's start ends the loop of the packet before it
(sections 6.4 and 7.3), which resolves known limit 12.7. Revision 1.3 has the
function of revision 1.2 and gates the clocks of the SRAMs and of most register
groups to save power (section 11.5). Revision 1.4 holds an opening tone beat
while its bank drains or the previous fit is under way (section 6.3), pairs each
packet with its own tone packet, and bounds every wait for an update (section
7.3). Revision 1.5 also holds it until the reference symbol's register file
writes are done (section 6.3). Revision 1.1 is built as an ECO on the layout of
release 1.0, and revision 1.2 as an ECO on the layout of revision 1.1.
Revisions 1.3, 1.4 and 1.5 are built anew from synthesis and keep the outline,
pins and power grid of revision 1.2 (section 10.1).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

Both clocks enter at the south-east corner from one source and are timed
together. There is no asynchronous clock, no clock mux and no synchronizer.

The clocks are listed below.

=======  ============  ================  ===============  ===========================================
Clock    Port          Period (func)     Period (shift)   Loads
=======  ============  ================  ===============  ===========================================
clk      ``clk``       833.33 ps         10 ns            datapaths, SRAMs, register file
aclk     ``aclk``      1666.66 ps        10 ns            AXI4-Lite slave, configuration registers
=======  ============  ================  ===============  ===========================================

aclk rises with every other rising edge of clk. Paths between the clocks are
single-cycle synchronous paths of clk, with no timing exception. In revision
1.3 the SRAMs and most clk registers are clocked through clock gates (section
11.5), while aclk reaches its registers ungated.

2.2 Modes
---------

The modes are ``func`` and ``shift``. In shift, ``scan_en`` is 1 and both clocks
run at 100 MHz. Full scan uses 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), stitched after placement. The RTL ties ``scan_out`` low.
Every clock gate is an ICG cell, in the wrapper ``ptu_clock_gate`` or inferred
by synthesis (section 11.5), and its test enable is ``scan_en``.

2.3 Resets
----------

Both resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. ``rst_n`` belongs to clk and ``aresetn`` to aclk. Each is
registered once in its own domain before it fans out, and the registered reset is
called ``rst`` (clk) or ``arst`` (aclk) below. The reset registers run on an
ungated clock. The enable of every clock gate whose registers have a reset
includes its domain's registered reset, so that gated registers see the edges
that reset them.

A reset of clk alone has the following outcome.

* ``s_smp_tready``, ``s_tone_tready``, ``m_fft_tvalid`` and ``m_det_tvalid`` are
  0 from the first clk edge that samples ``rst_n`` low until the end of the first
  cycle after the edge that samples it high. A transfer offered in that cycle
  waits and is accepted in a later cycle.
* The datapaths, the tone buffer's pointers and queues, the estimator, the loop
  and the status bits are cleared. The SRAM contents and the pilot register file
  are not cleared.
* The time-domain path restarts as after a packet start with a zero NCO word and
  the nominal Farrow step, at the first sample pair accepted after the reset,
  without a start mark (section 5.4). The restart is not a packet. The loop keeps
  (0, STEP_NOMINAL), waits for no update and applies none until the next
  packet's output 0.
* A pulse of ``sb_pkt_start`` that is sampled at any edge from the one that
  samples ``rst_n`` low to the one that samples it high is lost. A pulse sampled
  at a later edge is taken.
* The tone side waits for a beat with index 0 (section 6.4). Tones pass
  uncorrected until the next start mark.
* The configuration registers keep their values, and AXI4-Lite accesses continue.
* The copies of the packet configuration (section 8.3) take the committed IQ
  set and the registers at every clk edge at which ``rst`` is 1, the last being
  the edge that samples ``rst_n`` high. The programmed IQ correction and packet
  parameters therefore stay in force after the reset. A write accepted at that
  edge or later is used from the next packet's capture edge.

A reset of aclk alone has the following outcome.

* ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
  and ``s_axil_rvalid`` are 0 from the first aclk edge that samples ``aresetn``
  low until the end of the first aclk cycle after the edge that samples it high.
  An access offered in that cycle is accepted in a later cycle.
* Every configuration register and the committed IQ set return to their reset
  values (IQ correction off, loop parameters at their defaults, section 8).
* The copies of the packet configuration are kept, so the running packet keeps
  its IQ correction and packet parameters. The next packet's capture edge takes
  the reset values unless they are written again first (section 8.3). The
  tone-side parameters take effect at the next start mark.
* The status bits are held in clk and are not cleared by aclk's reset.

3 Interfaces
============

The ports are listed in the interface description (*Koheru-PTU interface*,
section 1). Their timing budgets are given in section 11.2 and their pin sides in
section 10.5.

All streams are AXI4-Stream. A beat moves in a cycle where ``tvalid`` and
``tready`` are both 1, and a master holds ``tvalid`` and its data until the beat
moves. Koheru-PTU keeps that rule on its master ports, except across a clk reset.

4 Number formats and rounding
=============================

4.1 Words
---------

The formats are given below. "Turns" means a phase as a fraction of a full
rotation.

=====================  ===================================  ===========================
Quantity               Format                               Unit
=====================  ===================================  ===========================
Input sample I, Q      signed 12 bits                       --
FFT-bound sample       signed 14 bits                       --
Tone from the FFT      signed 19 bits                       --
Tone to the detector   signed 16 bits                       --
Phase (16 bits)        unsigned 16 bits, modulo 2^16        2^-16 turn
Phase (32 bits)        unsigned 32 bits, modulo 2^32        2^-32 turn
Sine, cosine           signed 16 bits, within +-32767       2^-15
Tone index k           unsigned 12 bits (0 to 4095)         --
Subcarrier m           k read as signed 12 bits             --
NCO word w             signed 32 bits                       2^-32 turn per output sample
Farrow step            unsigned 32 bits                     2^-30 input sample
Slope estimate s       signed 32 bits                       2^-32 turn per subcarrier
=====================  ===================================  ===========================

Tones arrive in the FFT's natural order, so indices 2048 to 4095 are subcarriers
-2048 to -1. Every product of a slope with a tone position uses m. Only SRAM
addressing uses k.

4.2 Rounding and saturation
---------------------------

Every narrowing rounds to nearest, ties away from zero, and saturates. For an
integer v and a shift n of at least 1:

    rnd(v, n) = floor((v + 2^(n-1) - [v < 0]) / 2^n)

where [v < 0] is 1 for a negative v and 0 otherwise. sat_b(v) clamps v to
[-2^(b-1), 2^(b-1) - 1], and sat(v, L) clamps v to [-L, L].

A 32-bit phase θ is narrowed to 16 bits as

    ph16(θ) = ((θ + 2^15) mod 2^32) >> 16

which rounds to nearest with ties upward (away from zero for an unsigned value)
and wraps modulo a turn.

Inside a CORDIC iteration the shift ``>>>`` is the arithmetic shift of the
iteration itself (floor division by a power of two). It narrows no word, since
the iteration keeps its width.

4.3 Sine and cosine
-------------------

Every sine and cosine in the block comes from one rotation CORDIC,
``sincos(p)`` for a 16-bit phase p, computed as follows.

1. q = p[15:14] and a = p[13:0].
2. x = 79592, y = 0, z = a x 16 (units of 2^-20 turn). x and y are signed 20 bits
   and z signed 20 bits.
3. For i = 0 to 15: if z >= 0 then x' = x - (y >>> i), y' = y + (x >>> i),
   z' = z - A_i; else x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A_i.
4. c0 = sat(rnd(x, 2), 32767) and s0 = sat(rnd(y, 2), 32767).
5. By q: 0 gives (c0, s0), 1 gives (-s0, c0), 2 gives (-c0, -s0) and 3 gives
   (s0, -c0).

The arctangent table A_i = round(atan(2^-i) / 2π x 2^20), for i = 0 to 15, is
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
10, 5.

4.4 Angle
---------

The angle of a pilot, ``angle(I, Q)`` for 19-bit I and Q, comes from one
vectoring CORDIC with 16 iterations, computed as follows.

1. If I >= 0 then x = I, y = Q, z = 0; else x = -I, y = -Q, z = 2^19. x and y are
   signed 21 bits, and z is taken modulo 2^20 (units of 2^-20 turn).
2. For i = 0 to 15: if y >= 0 then x' = x + (y >>> i), y' = y - (x >>> i),
   z' = z + A_i; else x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A_i.
3. The angle is ((z + 8) mod 2^20) >> 4, a 16-bit phase.

5 Time-domain path
==================

5.1 Sample input
----------------

``s_smp_`` carries one sample a beat, {Q, I} in ``tdata`` and the chain in
``tuser``. Beats come in pairs, chain 0 then chain 1 of the same sample instant,
at most four beats in five cycles. The block expects chain 0 after a clk reset
and the other chain after each beat it uses. A beat whose chain is not the
expected one is dropped and sets ``STATUS.SAMPLE_ORDER``. Pair n is the n-th pair
accepted since the clk reset, counted from 0.

``s_smp_tready`` stays 1 at four beats in five cycles as long as
``m_fft_tready`` is 1, no late-estimate hold is in force (section 7.3) and
successive pulses of ``sb_pkt_start`` are at least 6 cycles apart (section 5.4).
A pulse that comes fewer than 6 cycles after the one before can hold
``s_smp_tready`` at 0 until output 0 of the packet that it starts has left
``m_fft_``.

5.2 IQ corrector
----------------

Each chain c has a gain G_c and a phase coefficient P_c (signed 16 bits, 2^-14).
The corrected sample is

    I' = I,  Q' = sat_12(rnd(G_c · Q + P_c · I, 14))

With the reset values G = 16384 and P = 0 the corrector passes samples unchanged.
G_c and P_c are taken from the copy of the committed IQ set that is in force for
the pair (section 8.3), never from the registers.

5.3 Farrow resampler
--------------------

The resampler keeps the corrected samples x[n] of each chain (I and Q alike) and
x[n] = 0 before the first pair after a clk reset. Output k has a position p_k in
input pairs, held with 30 fraction bits. Its base index and fraction are p_k
rounded to 16 fraction bits:

    n_k = floor(p_k + 2^-17),  mu_k = floor((p_k + 2^-17 - n_k) · 2^16)

With d(j) = x[n_k + j] and mu = mu_k the output is

    h3 = -d(-1) + 3·d(0) - 3·d(1) + d(2)
    h2 = 3·d(-1) - 6·d(0) + 3·d(1)
    h1 = -2·d(-1) - 3·d(0) + 6·d(1) - d(2)
    t2 = h2 + rnd(h3 · mu, 16)
    t1 = h1 + rnd(t2 · mu, 16)
    t0 = rnd(t1 · mu, 16)
    y_k = sat_12(d(0) + rnd(t0 · 10923, 16))

This is the cubic Lagrange interpolator in Horner form, scaled by 6 until the
last step. Both chains use the same n_k and mu_k. Output k is computed once pair
n_k + 2 has arrived.

Positions advance by the step in force for each output, p_k = p_(k-1) + step_k.
After a clk reset p_0 = 0.

5.4 Packet start
----------------

``sb_pkt_start`` is a one-cycle pulse with ``sb_cfo`` (signed 24 bits, an NCO word
in 2^-32 turn a sample) and ``sb_nsym`` (unsigned 12 bits, the symbols of the
packet including its reference symbol, or 0 when not known). The first chain-0
beat used (not dropped, section 5.1) in the cycle of the pulse or later marks
pair K, the packet's first input pair. A later pulse before that beat replaces
the earlier one.

The clk rising edge that accepts the chain-0 beat of pair K is called E_K. The
block registers that beat at E_K and forms the packet mark from registers in the
next cycle. The next clk rising edge is the capture edge C_K = E_K + 1, at which
the packet's configuration is copied (section 8.3). A packet has exactly one
capture edge, because a pulse that is replaced marks no pair.

The outputs of the running timeline continue while n_k < K. The first output
with n_k >= K is replaced by output 0 of the packet, at p_0 = K exactly
(mu = 0, so y_0 = x[K]). From there, k counts the packet's outputs.

The pulse also cuts the loop of the earlier packet short (section 7.3). Updates
of its symbols completed after the pulse are discarded, and a late-estimate hold
ends unless it waits for an update that the cut still owes. At output 0 the loop
is preset from the copies (section 7.3), the NCO phase is set to 0 and updates of
the earlier packet that are still pending are discarded. The loop loads the
packet parameters from the copies when output 0 is formed.

5.5 NCO derotator
-----------------

One phase θ_k (32 bits) serves both chains of output k. θ_0 = 0 at the packet
start and after a clk reset, and θ_k = (θ_(k-1) + w_k) mod 2^32, with w_k the
word in force for output k. With (c, s) = sincos(ph16(θ_k)) the FFT-bound sample
is

    I_out = sat_14(rnd(I · c + Q · s, 13)),  Q_out = sat_14(rnd(Q · c - I · s, 13))

5.6 FFT-bound stream
--------------------

``m_fft_`` carries chain 0 then chain 1 of each output k, {Q, I} in ``tdata`` and
{start, chain} in ``tuser``. The start bit is 1 on both beats of output 0 of a
packet and 0 elsewhere.

6 Tone buffer and tone lanes
============================

6.1 Tone interface
------------------

``s_tone_`` carries one tone index of both chains a beat: {Q1, I1, Q0, I0} in
``tdata`` and {start, pilot, index} in ``tuser``, with ``tlast`` on index 4095.
The rules of the tone interface are the following.

* Symbols arrive in the FFT's natural order. A symbol is 4,096 beats with the
  indices 0 to 4095 in turn, and ``tlast`` is on index 4095. Section 6.4 gives
  the outcome of a beat that breaks this order.
* The start bit counts only on a beat with index 0, and the symbol that it opens
  is the packet's reference symbol.
* At the FFT's symbol rate (4,096 beats in at least 16,320 cycles) the fill never
  waits for the drain. Faster bursts are allowed and are held off by
  ``s_tone_tready``.
* From the cycle in which the 64th pilot of a tracked symbol, or the ``tlast``
  beat of one with fewer pilots, is accepted to the cycle in which its first
  corrected beat is valid on ``m_det_`` takes at most 36 cycles, when the drain
  of the previous symbol has ended and ``m_det_tready`` is 1.
* The tones of symbol n of a packet must not come before output n · L of the
  packet has left on ``m_fft_``, which holds for any FFT, because at most 8
  computed updates can wait for their outputs (section 7.3).
* The tracker pulls in a residual CFO of up to a quarter turn a symbol, about
  +-18 kHz at L = 4,352, since the residual is taken modulo half a turn
  (section 7.2). The coarse CFO from the preamble (``sb_cfo``) must be within
  that range of the true offset.

The worst drain time of a tracked symbol is 8,192 / TONE_LANES cycles rounded
up, for every lane count. Reads go before writes, so the tail after the last
pilot (subcarriers -43 to -1 with the pilot set of section 7.1) never stalls the
drain. The drain times are given below.

==========  =====================
TONE_LANES  Worst drain (cycles)
==========  =====================
1           8,192
2           4,096
3           2,731
==========  =====================

6.2 Storage
-----------

The eight SRAMs are indexed {bank, chain, parity}, addressed by k[11:1] with
parity k[0], and hold one tone a word: {pilot, Q[18:0], I[18:0]}. Symbols fill the
banks in turn, from bank 0 after a clk reset. A beat writes both chains' words of
its parity in its bank.

6.3 Drain
---------

A symbol drains in the order (k, chain 0), (k, chain 1), (k + 1, chain 0) and so
on, TONE_LANES entries a cycle when nothing stalls (drain times in section 6.1).
Any three consecutive entries lie in different SRAMs.

The drain of a symbol starts when the drain of the symbol before has ended and

* for a tracked symbol, once its estimate is ready (after its last pilot);
* for a reference or uncorrected symbol, once its first tone is written.

An entry is read only after it has been written. When a read and a write need one
SRAM in the same cycle the read goes first. Writes wait in a queue of 8 entries
for each SRAM, in order, and a tone counts as written only when both chains'
words are in their SRAMs. ``m_det_tready`` at 0 stalls the drain.

The tone side is outside a symbol from a ``tlast`` beat, or from an order error
that ends a symbol, until the next beat with index 0 is accepted.
``s_tone_tready`` is 0 in the following cases.

* While a write queue that the next beat needs is full.
* Outside a symbol, while the bank that the next symbol needs has not drained.
* Outside a symbol, while the fit of a tracked symbol is under way, from the clk
  edge that completes it (section 7.3) until its estimate is ready.
* Outside a symbol, in the two cycles after the clk edge that accepts a pilot of
  a reference symbol. A pilot accepted at edge e is written to the register
  file at edge e + 11, and a pilot accepted at edge e + 3 or later reads it at
  edge e + 12 or later (section 7.2).
* From the cycle after a beat with index 0 that opens a symbol inside another
  one (section 6.4) until the bank that its symbol needs has drained and the
  beat is written.

No entry of a symbol that is still draining is therefore overwritten, every
pilot is predicted with the estimate of the symbol before, and every pilot of a
later symbol reads the entries that its reference symbol wrote (section 7.2).
With the pilot set of section 7.1 the last pilot of a symbol comes 44 beats
before the next index 0, so neither the fit nor the register file writes hold
off a stream of one beat a cycle.

6.4 Order and recovery
----------------------

The block checks every beat against the expected index: 0 at the start of a
symbol, then one more than the last, with ``tlast`` exactly on index 4095. A beat
that breaks the rule sets ``STATUS.TONE_ORDER`` and ends the current symbol.
The symbol is kept or discarded as follows.

* A tracked symbol whose 64th pilot was accepted before the offending beat is
  kept. Its fit was requested at that pilot, so it receives its estimate and
  gives its update to the loop (section 7.3) as it would without the error.
* A reference or uncorrected symbol is kept if its drain has started (section
  6.3), which is certain when its first beat was valid on ``m_det_`` before the
  offending beat was accepted. Otherwise whether it is kept is free.
* Any other symbol is discarded and its bank released. A tracked symbol
  discarded this way gives no estimate and no update.
* The drain finishes a kept symbol with its own estimate. Tones that were not
  written leave as zeros with their indices, and ``tlast`` closes the symbol.
* The packet's tracking stops. No later symbol of the packet is fitted, the loop
  of the packet that the tone packet belongs to, if any, is frozen (section 7.3),
  and tones pass uncorrected until the next start mark.
* If the offending beat has index 0 it opens a new symbol, with its start mark if
  it has one. The beat is accepted, and it is written once the bank that its
  symbol needs has drained, with ``s_tone_tready`` at 0 until then (section
  6.3). Otherwise beats are dropped up to the next beat with index 0. That beat
  opens a symbol even when it has ``tlast``, and sets no status bit.

The pulse of ``sb_pkt_start`` that starts the next packet cuts the loop of the
earlier packet in the same way. The updates of its symbols completed at or before
the clk edge that samples the pulse are applied, and later ones are discarded
(section 7.3). The pulse does not act on the tone side and sets no status bit.
Later symbols of the earlier packet are still fitted and drained with their own
estimates.

After a clk reset the block drops beats up to the first beat with index 0, which
opens a symbol even when it has ``tlast``. This sets no status bit.

6.5 Tone lanes
--------------

Each entry of a symbol is derotated by the symbol's estimate (φ, s), latched for
its bank when the symbol's fit ends. The reference symbol and uncorrected symbols
use (0, 0). With θ = (φ + s · m) mod 2^32 and (c, s_θ) = sincos(ph16(θ)):

    I_out = sat_16(rnd(I · c + Q · s_θ, 18)),  Q_out = sat_16(rnd(Q · c - I · s_θ, 18))

``m_det_`` carries TONE_LANES entries a beat, lane 0 first, each with {Q, I} in
its 32 bits of ``tdata`` and {chain, index} in its 13 bits of ``tuser``. The four
``tkeep`` bits of a lane are 1 when it carries an entry. A symbol starts on a
new beat, and ``tlast`` marks the beat with entry (4095, chain 1). With three
lanes the last beat of a symbol carries two entries.

7 Estimation and loop
=====================

7.1 Pilots and the register file
--------------------------------

The first 64 beats of a symbol with the pilot flag are its pilots, numbered j = 0
to 63 in order of arrival. Further flagged beats are treated as data. The pilot
register file holds 128 entries of 16 bits: entry j for chain 0 and entry 64 + j
for chain 1. It has two write ports (W0, W1) and two read ports (R0, R1). A read
takes one cycle from registered address to the operand register. A read and a
write of one entry in the same cycle return the old value.

The reference model uses 64 pilots at subcarriers +-44, +-100, +-172, +-228,
+-292, +-348, +-420, +-476, +-540, +-596, +-668, +-724, +-788, +-844, +-916,
+-972, +-1036, +-1092, +-1164, +-1220, +-1284, +-1340, +-1412, +-1468, +-1532,
+-1588, +-1660, +-1716, +-1780, +-1836, +-1908 and +-1964. The block reads the
pilot flag and does not depend on this set.

7.2 Residual, fit and estimate
------------------------------

For each pilot, a_c = angle(I_c, Q_c) for chain c.

In the reference symbol, a_0 is written to entry j (W0) and a_1 to entry 64 + j
(W1), and the estimate is φ = 0, s = 0. Entries that the reference symbol does
not write keep their values, which are unknown after power-up.

In each later symbol of the packet, R0 and R1 read ref_0 = entry j and
ref_1 = entry 64 + j, as the reference symbol wrote them, whatever the pilot set
and the beat spacing: the symbol's first beat is accepted only once the
reference symbol's writes are done (section 6.3). With the estimate (φ, s) of
the symbol before, which is ready before the symbol's first beat is accepted
(section 6.3),

    pred = ph16((φ + s · m) mod 2^32)
    d_c  = (a_c - ref_c - pred) mod 2^16
    r_c  = d_c[14:0] read as signed 15 bits

so r_c is the residual modulo half a turn, and a pilot's BPSK sign drops out. With
M = PILOT_MEAN the unit accumulates, over the symbol's pilots,

    Sr = Σ (r_0 + r_1),  Su = Σ (m - M) · (r_0 + r_1)

After the 64th pilot, or at ``tlast`` if the symbol had fewer, the fit gives

    δs = rnd(Su · LSQ_SLOPE_GAIN, 27)
    δφ = Sr · 2^9 - rnd(Su · LSQ_PHASE_GAIN, 27)
    φ  = (φ + δφ) mod 2^32,  s = sat_32(s + δs)

LSQ_SLOPE_GAIN is round(2^43 / Σ (m - M)^2) over the 128 residuals and
LSQ_PHASE_GAIN is round(M · 2^43 / Σ (m - M)^2), so that δs is the least-squares
slope in 2^-32 turn a subcarrier and δφ the fitted phase in 2^-32 turn. The new
(φ, s) is the symbol's estimate for its drain and the prediction for the next
symbol. The estimates are accumulated over the packet, as in the pre-compensation
of Chou and Wu (*Sampling clock frequency synchronization for WiMAX*, section IV).

7.3 Loop
--------

Each tracked symbol n (n = 1, 2, ... from the reference symbol) of a packet's
own tone packet (below) gives an update from e_f = sat_32(δφ) and e_s = δs. The
loop keeps two integrators, cleared at the packet start:

    i_f = sat(i_f + rnd(e_f · CFO_KI, 24), NCO_LIMIT)
    w   = sat(w_pre + i_f + rnd(e_f · CFO_KP, 24), NCO_LIMIT)
    i_s = sat(i_s + rnd(e_s · SFO_KI, 16), STEP_LIMIT)
    step = STEP_NOMINAL + sat(s_pre + i_s + rnd(e_s · SFO_KP, 16), STEP_LIMIT)

with STEP_NOMINAL = 1.5 · 2^30 and STEP_LIMIT = 64425 (40 ppm of the nominal step).
The lines are evaluated in order, so w and step use i_f and i_s as just updated.
The SFO terms are scaled by 2^-16 and the CFO terms by 2^-24, because a slope
error of one unit a symbol is worth only about 0.35 step units, against 2^24 / L
NCO units for one unit of phase error.
At the packet start the preset is

    w_pre = sat(sb_cfo, NCO_LIMIT),  s_pre = sat(-rnd(sb_cfo · SFO_RATIO, 16), STEP_LIMIT)

and (w, step) = (w_pre, STEP_NOMINAL + s_pre) is in force from output 1. After a
clk reset (w, step) = (0, STEP_NOMINAL). The preset follows from one crystal at
each end: SFO_RATIO is 1.5 · 2^46 / (2^32 · f_c / f_s) with f_s = 320 MHz, that is
round(2^16 · 120 MHz / f_c).

NCO_LIMIT and SFO_RATIO in the preset are the packet's copies (section 8.3). The
preset is computed after C_K, from the second clk edge after E_K, or later while
an update of the earlier packet is being computed or the earlier packet's output
0 has not yet been formed.

When output 0 of the packet is formed, the loop loads SYMBOL_LENGTH,
UPDATE_DELAY, CFO_KP, CFO_KI, SFO_KP, SFO_KI and NCO_LIMIT from the copies.
Every update of the packet is computed and clamped with these loaded values. An update
of the earlier packet that is still being computed at C_K therefore keeps the
earlier packet's gains and NCO_LIMIT. A packet whose preset or output 0 comes
after the next packet's capture edge reads the later copy from that edge on.
This can happen only when the next pair K follows within a few pairs, and such a
packet is cut from its start (below). Which copy such a packet's preset reads is
free when a configuration write falls between its capture edge and that of a
later packet whose pair K follows within 16 pairs of its own.

The update of symbol n is in force from output (n + D) · L of the packet, where
D = UPDATE_DELAY and L = SYMBOL_LENGTH as loaded at output 0. Updates are
applied in order.

A tracked symbol is completed at the clk edge A that accepts its 64th pilot, or
its ``tlast`` beat when it has fewer than 64 pilots. Its fit is requested at A,
and its update reaches the loop a fixed number of edges later for a 64th pilot
and a variable number for ``tlast``, as given below. An update has arrived when
it has reached the loop.

===============================================  ==================================
Completion                                       Update reaches the loop at edge
===============================================  ==================================
64th pilot accepted at A                         A + 17
``tlast`` accepted at A, last pilot at A - d     A + 17 - d for d < 11, else A + 6
===============================================  ==================================

One fit is under way at a time. The loop computes an arrived update in 9 edges,
after which it waits for its output in the loop's queue, which holds 8 updates.
The same multiplier computes the preset of the next packet, and an update that
arrives during that computation waits for it, at most 5 edges.

A tone packet is a reference symbol and the symbols after it up to the next
start mark. Output 0 of a packet leaves ``m_fft_`` at the clk edge that accepts
its chain-0 beat. A tone packet belongs to the packet whose output 0 left at the
latest clk edge before the one that accepts the tone packet's start-mark beat,
counted since the last clk reset, if that packet has no tone packet yet. It
belongs to no packet if no output 0 has left since the reset, if that packet
already has a tone packet, or if output 0 of a later packet leaves at the edge
of the start mark. Only the updates and order errors of a packet's own tone
packet act on its loop, and the rules of this section apply to a packet and its
own tone packet. A tone packet that belongs to no packet is fitted and drained
with its own estimates (section 6), but its updates are discarded and its order
errors freeze no loop. They still set ``STATUS.TONE_ORDER`` and act on the tone
side (section 6.4). A packet that never gets a tone packet does not stop a later
one.

If at output (n + D) · L the update of symbol n has not arrived, output (n + D) · L
and those after it wait (``m_fft_tvalid`` 0), ``STATUS.LATE_ESTIMATE`` is set, and
output (n + D) · L leaves once the update has been computed. An output whose
update has arrived but is still being computed waits for it in the same way,
without setting LATE_ESTIMATE. The block waits only for updates that can still
arrive. It does not wait in the cases below, and the update that is not awaited
is never applied, nor is any later update of the packet.

* For n > sb_nsym - 1 when sb_nsym is not 0. Such updates are discarded.
* Once the loop is frozen by a tone order error in the packet (section 6.4). The
  loop freezes only after the updates of the symbols fitted before the
  offending beat, that is, the symbols completed before it. Those updates are
  awaited and applied as above, and the (w, step) in force after the last of
  them stays until the next packet's output 0.
* Once the loop is frozen by the next packet's start, as described below.
* Once the loop is frozen because the packet has had no event for 131,071 clk
  edges, as described below.

The pulse of ``sb_pkt_start`` that starts the next packet cuts the packet short
as a tone order error does. With P the clk edge that samples the pulse, the
updates of symbols completed at P or earlier are owed, and the updates of symbols
completed at P + 1 or later are discarded. The loop acts on the pulse at P + 1,
one edge after the sample input registers it, and by then the fit of a symbol
completed at P itself has been requested, so that symbol's update is owed.

An owed update is awaited at output (n + D) · L and applied there, if that output
is formed before the next packet's output 0 (n_k < K, section 5.4). Otherwise it
is never applied, and output 0 loads the preset as always. Updates that arrived
before the pulse are applied at their outputs in the same way, also at outputs
formed after the pulse. The loop is frozen once the last owed update has
arrived, and the (w, step) in force after the last applied update stays until the
next packet's output 0.

Since one fit is under way at a time, at most one owed update has not arrived at
P + 1. The cut proceeds as follows.

* If no fit is under way at P + 1, the loop is frozen at that edge. A wait that
  began before the pulse ends there, and the waiting output leaves without its
  update. It can be formed from edge P + 2, and with ``m_fft_tready`` at 1 its
  first beat is valid on ``m_fft_`` after edge P + 17.
* If a fit is under way, the loop is frozen at the edge at which its update
  arrives, and that update is owed. An output that waits for it sets
  LATE_ESTIMATE like any other wait. With A the completion edge of the owed
  symbol, the waiting output is formed by edge A + 34 at the latest, and with
  ``m_fft_tready`` at 1 its first beat is valid on ``m_fft_`` after edge A + 49
  at the latest.

The loop decides a wait at output (n + D) · L once it has formed the output
before it. If output 0 of the next packet takes the place of output (n + D) · L
(n_k >= K), output 0 waits instead until the owed or arrived update has been
computed, and the wait sets LATE_ESTIMATE if the update had not arrived. The
update is then discarded.

A packet whose output 0 is formed while a later start is already pending, that
is, when a further pulse was sampled before the clk edge that forms its output 0,
is cut from its start. None of its updates is applied, and its preset stays in
force until the next packet's output 0.

The events of a packet are its output 0 leaving ``m_fft_``, the accepted start
mark of its own tone packet and each completion of a tracked symbol of that tone
packet. If the packet has no event at the clk edges E + 1 to E + 131,071
(2^17 - 1) after its latest event at edge E, it is cut at edge P = E + 131,071
exactly as by a pulse of ``sb_pkt_start`` sampled at P, with the rules above. A
wait for an update therefore ends at the latest about 49 edges after P, also
when no further tone, pulse or reset comes, and it sets LATE_ESTIMATE as any
other wait. With ``sb_nsym`` at 0, or larger than the number of symbols that
come, the FFT-bound stream goes on after the packet's last symbol once this
bound has passed.

Which updates are applied therefore depends only on events at the ports: the
edges at which output 0 of each packet leaves ``m_fft_``, the start marks and
completions on ``s_tone_``, the pulses on ``sb_pkt_start`` and pair K of the
next packet, which decides the outputs that the earlier packet still forms. It
does not depend on when an output is formed inside the block.

8 Configuration and status
==========================

8.1 AXI4-Lite
-------------

The slave has 12-bit addresses and 32-bit data, one write and one read in flight.
A write is accepted when both its address and data are valid. Every response is
OKAY. Unmapped addresses read 0 and ignore writes. ``s_axil_wstrb`` selects the
bytes written. When a read and a write of one address are accepted in the same
aclk cycle, the read returns the value before the write.

8.2 Registers
-------------

The registers are listed in the interface description (*Koheru-PTU interface*,
section 2).

8.3 When a value takes effect
-----------------------------

The time-domain path reads its configuration only from copies. At the capture
edge C_K of each packet (section 5.4) the block copies the committed IQ set and
eight packet parameters into clk registers. The copied values and their readers
are listed below.

=================  ==================================  ==============================================
Register           Value copied                        Read from the copy by
=================  ==================================  ==============================================
IQ0, IQ1           committed set G_0, P_0, G_1, P_1    IQ corrector, every pair (section 5.2)
SYMBOL_LENGTH      L                                   loop, when output 0 is formed
UPDATE_DELAY       D as stored (section 12.5)          loop, when output 0 is formed
CFO_GAIN           CFO_KP, CFO_KI                      loop, when output 0 is formed
SFO_GAIN           SFO_KP, SFO_KI                      loop, when output 0 is formed
NCO_LIMIT          NCO_LIMIT                           preset, and loop when output 0 is formed
SFO_RATIO          SFO_RATIO                           preset (section 7.3)
=================  ==================================  ==============================================

A write accepted at aclk edge W is in the copy taken at C_K when W is E_K or
earlier, and in the copy of the next packet when W is E_K + 1 or later. aclk
rises at every other clk edge, so when it does not rise at E_K the last write in
the copy is one accepted at E_K - 1.

An IQ0 write changes the IQ0 register alone. An IQ1 write changes the IQ1
register and, at the same aclk edge, commits both chains. Chain 0 of the
committed set takes the IQ0 register as it stands at that edge, and chain 1
takes the new IQ1 value. Software therefore writes IQ0 first and IQ1 after it.
Only one write is accepted at an aclk edge (section 8.1), so the two writes
always fall on different edges. An IQ0 write with no IQ1 write after it never reaches the
corrector. Byte strobes select the bytes written in IQ0 and IQ1 as in any other
register, and every write accepted at IQ1 commits, whatever its strobes.

Reads return the registers, that is the values written (UPDATE_DELAY as stored).
A read of IQ0 accepted after an IQ0 write returns the new value, also before
the IQ1 write that commits it. No read returns the committed set or a copy.

Pair K and every later pair are corrected with the packet's copy, both chains
alike, and pair K - 1 and every earlier pair with the copy before it. Output 0
of the packet depends on pair K alone (mu = 0), and every later output has
n_k >= K + 1, so no output of a packet mixes two sets. The last outputs of the
running timeline can read pairs K and K + 1, which are corrected with the new
set.

The loop loads its packet parameters from the copies when output 0 is formed
(section 7.3). The copies change only at capture edges and during a clk reset,
so a write accepted after E_K reaches neither the packet's preset nor its loop,
unless the next packet's capture edge comes first.

While the clk reset is asserted, the copies take the committed IQ set and the
registers at every clk edge (section 2.3). An aclk reset returns the registers
and the committed IQ set to their reset values and leaves the copies, so the
next capture edge takes the reset values unless they are written again first.

The tone side latches PILOT_MEAN, LSQ_SLOPE_GAIN and LSQ_PHASE_GAIN at the start
mark. A write accepted at or before the clk edge that accepts the start-mark beat
is used for that packet, and a later one from the next start mark.

8.4 Status
----------

The status bits are set by clk logic, held in clk and read by aclk as levels.
Every bit takes the same path from its event to the register that aclk reads.
The clk edge after which a bit is 1 is given below, counted from the clk edge E
that accepts the beat that sets it.

=================  ===========================================  ======================
Bit                Event                                        Bit is 1 after edge
=================  ===========================================  ======================
TONE_ORDER         ``s_tone_`` beat that breaks the order rule  E + 1
SAMPLE_ORDER       ``s_smp_`` beat of the wrong chain           E + 2
LATE_ESTIMATE      start of a wait for an update that has not   before the waiting
                   arrived (section 7.3)                        output leaves
=================  ===========================================  ======================

LATE_ESTIMATE is set by every wait for an update that has not arrived, including
a wait for an update owed at the next packet's start (section 7.3). A wait for an
update that has arrived but is still being computed does not set it. A wait that
is ended early by the next packet's start, or by the cut of a packet without
events (section 7.3), leaves the bit set.

A read returns the bits as they stand before the aclk edge that accepts its
address. A bit that is 1 after clk edge E + 1 is therefore returned by a read
accepted at the first aclk edge after E + 1, which is E + 2 when aclk rises at E
and E + 3 otherwise. A read accepted at E + 1 or earlier returns the value
before the event.

Writing 1 to a bit of STATUS clears it. The write flips a toggle register in
aclk, and clk clears the bit when it sees the toggle change. With A the clk edge
at which the aclk edge that accepts the write rises, the bit is cleared at clk
edge A + 1, and at that edge alone. A set at edge A + 1 wins over the clear, so
the bit is 1 after it. For TONE_ORDER that is an order error accepted at edge A,
the edge of the write, and for SAMPLE_ORDER a wrong-chain beat accepted at edge
A - 1. A set at edge A or earlier is cleared, and a set at edge A + 2 or later
is kept. A read accepted at aclk edge A + 2 or later, which includes every read
accepted after the write's response, returns the cleared value unless a later
event has set the bit again.

9 Units
=======

9.1 Units and regions
---------------------

The units and the regions of section 10.2 in which their cells lie are given
below. Only the channels and the register-file region are fenced, and the placer
puts the other units where their connections draw them. The time-domain path
follows its configuration copies, the packet-start pins and the loop into the
south band and the south of the west strip, with only the FFT-bound stream
near its pins in the north of the west strip. The regions are those of the
revision 1.3 layout, each named where most of the unit's cells lie.

===================  ==========================================================  ==========================
Module               Function                                                    Region
===================  ==========================================================  ==========================
ptu_smp_in           AXI4-Stream slave, chain check, packet mark                 south band, east strip
ptu_iqc              two coefficients a chain                                    south band, west
ptu_farrow           cubic Farrow, one datapath for both chains                  south band west, west strip
ptu_nco              phase, sine and cosine, complex multiply                    west strip, south
ptu_fft_out          skid buffer, ``m_fft_``                                     west strip, north
ptu_loop             update queue, second-order loops, hold                      south band east, east strip
ptu_tone_buf         ``s_tone_``, order check, fill, drain, write queues         south band, channels, strips
ptu_sram_2048x39     fakeram7_2048x39 with input and output registers (x8)       macro row, channels
ptu_estimator        pilot stream to estimate and update                         south band, west
ptu_cordic_vec       vectoring CORDIC, both chains, two iterations a cycle       south band west, west strip
ptu_pilot_rf         128 x 16 flops, W0, W1, R0, R1                              register-file region
ptu_lsq              sums, fit and estimate                                      south band, east
ptu_sincos           rotation CORDIC, two iterations a cycle                     in ptu_nco and each lane
ptu_tone_lane        phase, sine and cosine, complex multiply (x TONE_LANES)     east strip
ptu_det_out          ``m_det_`` formatting, skid buffer                          east strip
ptu_csr              AXI4-Lite slave, registers, status                          south band, east
ptu_clock_gate       ICG wrapper                                                 --
===================  ==========================================================  ==========================

9.2 Lane count
--------------

TONE_LANES is 1. The lane count is the one whose placed cell count comes nearest
the planned 52,000 cells. Each lane costs about 11,000 placed cells, and the
trial placements gave 93,454 cells with one lane and 104,829 with two, so three
lanes would give about 116,000 (*Trial netlist: placement and lane count*,
section 2). With one lane the drain of a tracked symbol still fits inside an FFT
symbol (section 6.1). The one-lane block is about 1.8 times the planned size and
within the cell budget of section 11.1.

10 Floorplan
============

10.1 Outline
------------

The core is sized at 54% utilization of cells, taps and SRAMs with an aspect
ratio of 1.5 (width over height), and is then put on the placement grid. Until
a routed area was known the cell area was the synthesized area grown by 1.3 for
scan, the clock tree and hold buffers. At RTL freeze the core was sized again
from the routed block of the run route-main-5 (``make outline-freeze``), whose
cells had grown by 1.20 from synthesis. The figures of both are given below.

========================  ======================  ======================  =========================================
Quantity                  From synthesis          At RTL freeze           Derivation
========================  ======================  ======================  =========================================
Cell area                 12,191.1 um²            14,894.3 um²            synthesized; routed cells and taps
Growth factor             1.3                     1.0                     --
SRAM area                 27,095.8 um²            27,095.8 um²            8 x 20.33 x 166.6 um
Core area                 79,526.5 um²            77,759.5 um²            (growth x cells + SRAMs) / 0.54
Core as sized             345.4 x 230.3 um        341.5 x 227.7 um        aspect ratio 1.5
Core on the grid          345.492 x 230.310 um    341.442 x 227.610 um    sites of 0.054 um, rows of 0.27 um
Die                       348.732 x 232.470 um    344.682 x 229.770 um    margins of 1.62 um east and west,
                                                                          1.08 um north and south
========================  ======================  ======================  =========================================

The block routed on the frozen outline fills 53.7% of the core with cells, taps
and SRAMs (run route-freeze). Coordinates in this section are given from the
south-west corner of the core.

Revisions 1.1 and 1.2 are built as ECOs on the layout of the revision before
them, so they keep the outline, the macro row and the pins of this section.
Revisions 1.3, 1.4 and 1.5 are built anew with the same outline, macro row and
power grid, and take every signal pin from a file of pin placements written
from the revision 1.2 final layout (``flow/pins_from_def.py``), so that their abstract is
that of revision 1.2.

10.2 Regions
------------

The SRAMs stand in one row against the north core edge, between a west strip and
an east strip. The core is divided into the regions below.

====================  =============================================  =====================================================
Region                Extent (um)                                    Contents
====================  =============================================  =====================================================
West strip            x 0 to 75, full height                         NCO, Farrow, vectoring CORDIC, FFT-bound stream,
                                                                     register file
Macro row             x 75 to 283.64, y 60.98 to 227.58              eight SRAMs in four pairs, four channels
South band            x 75 to 283.64, y 0 to 60.98                   sample input, IQ corrector, Farrow, loop, estimator,
                                                                     tone buffer control, configuration registers
East strip            x 283.64 to 341.44, full height                tone lane, detector output
====================  =============================================  =====================================================

The sizes follow from the macro row. A pair is two macros of 20.33 um and a
channel of 10 um, 50.66 um in all. Four pairs and three gaps of 2 um make the row
4 x 50.66 + 3 x 2 = 208.64 um wide, so it runs from 75 um to 283.64 um. The east
strip is then 341.44 - 283.64 = 57.80 um wide, above its minimum of 37 um. The
macros are 166.6 um tall and stand flush with the north core edge. Their base is
put on the 0.048 um pitch of the macro pins, which brings the pins onto M4
tracks, and this leaves a south band 60.98 um tall under the row.

Each macro has a halo of 1.0 um to the east and west and 1.08 um (four rows) to
the north and south. The halos fill the 2 um gaps between pairs.

10.3 Macro row
--------------

Each pair holds both chains of one bank and parity. A fill beat writes both
chains' words of one tone index at one address, and a drain reads (k, chain 0)
and (k, chain 1) at one address, so the two macros that share an address face one
channel and its wrappers. The macro pins lie on one long edge, so the chain-0
macro of each pair is mirrored to turn its pins east into the channel. The pairs
are placed from west to east as below (instances under ``u_tone_buf``).

====  =================  =====================================  ==============================
Pair  Bank, parity       West macro (chain 0, mirrored)         East macro (chain 1)
====  =================  =====================================  ==============================
1     bank 0, parity 0   ``u_sram_b0_c0_p0``                    ``u_sram_b0_c1_p0``
2     bank 0, parity 1   ``u_sram_b0_c0_p1``                    ``u_sram_b0_c1_p1``
3     bank 1, parity 0   ``u_sram_b1_c0_p0``                    ``u_sram_b1_c1_p0``
4     bank 1, parity 1   ``u_sram_b1_c0_p1``                    ``u_sram_b1_c1_p1``
====  =================  =====================================  ==============================

A channel is 10 um wide between the macros and 8 um wide between their halos,
along the full height of the row. It holds the input and output registers of the
two SRAM wrappers that serve its macros and the repeaters of nets that cross the
row. The wrapper registers are held in the channel by an inclusive region, so
that repair buffers can still be placed there.

10.4 Register-file region
-------------------------

The pilot register file (``u_estimator.u_pilot_rf``), with the operand registers
behind its read ports, is held in one exclusive square region so that its 128-way
read trees stay short. The region is sized for the register file's area after the
scan swap at 60% density. At one lane that area is 1,315.8 um² in 8,034 cells,
which gives a side of sqrt(1,315.8 / 0.60) = 46.83 um. The region's south-west
corner is at (25, 30) um, inside the west strip.

10.5 Pins
---------

The pins are placed as below. Pins on the west and east edges are on M4, and pins
on the south edge on M5. No pin is on the north edge.

===========  =======================================  ==============================================================
Edge         Ports, in order                          Placement
===========  =======================================  ==============================================================
West         ``s_smp_``, ``m_fft_``, ``s_tone_``      north to south, each group over a length of the edge in
                                                      proportion to its pin count, 4 um clear of each corner
East         ``m_det_``                               centred, at a pitch of 0.5 um
South        ``s_axil_``, ``aresetn``, ``sb_``,       from the middle of the edge eastwards, in proportion to the
             ``rst_n``, ``scan_``                     pin counts, ending 16 um from the south-east corner
South-east   ``clk``, ``aclk``                        ``clk`` 8 um from the east die edge, ``aclk`` 1 um west of it
===========  =======================================  ==============================================================

10.6 Routing layers
-------------------

Signals are routed on M2 to M7 and clock nets on M4 to M7. M1 and M2 carry the
cell rails, and M8 and M9 carry the power grid alone (section 11.4).

11 Clocking, power and timing
=============================

11.1 Timing conditions
----------------------

Setup is checked at the SS corner, and hold at the SS and FF corners, in both
modes. The clock periods are those of section 2.1, and the other conditions are
given below.

======================  ==============================================================
Condition               Value
======================  ==============================================================
Setup uncertainty       25 ps
Hold uncertainty        8 ps
On-chip variation       5% early and late, on cell and net delays
SRAM derate             10% early and late, on the SRAM's own delays
Input driver            BUFx4_ASAP7_75t_R
Output load             10 fF
SLVT share              at most 32% of the standard cells
Placed cells            at most 104,000
======================  ==============================================================

The kit's Liberty of fakeram7_2048x39 is for the typical corner alone (0.7 V,
25 °C), so the SRAM instances carry a 10% derate instead of 5%. Every figure that
rests on that Liberty is an estimate, which covers the timing of paths to and from
the SRAM pins and the power of the SRAMs.

11.2 Port budgets
-----------------

A port budget is the delay outside the block, taken from the mean clock arrival
at the registers of the port's clock. Every minimum delay is 0. The budgets in
func mode are given below. In shift mode every port has 2.0 ns of the 10 ns
period.

================================  ======  ===========  ===========
Ports                             Clock   Input        Output
================================  ======  ===========  ===========
s_smp\_                           clk     300 ps       330 ps
m_fft\_                           clk     330 ps       330 ps
s_tone\_                          clk     330 ps       330 ps
m_det\_                           clk     420 ps       420 ps
s_axil\_, aresetn                 aclk    750 ps       750 ps
sb\_, rst_n                       clk     420 ps       --
scan\_ (func)                     clk     420 ps       420 ps
================================  ======  ===========  ===========

11.3 Clock tree
---------------

Both trees start from their pins at the south-east corner (section 10.5). The
clock pins of the SRAMs are sinks of clk's register tree and are balanced with
the registers, with no tree of their own. The registers of clk's ports form one
skew group, spread at most 40 ps, so that every port register stays close to the
mean arrival that the port budgets are taken from. aclk's tree is balanced to
clk's, because paths between the clocks are timed as single-cycle paths of clk
with no exception.

The tree is built by script (``flow/cts.tcl``). clk runs from its pin along the
south band to a centre point and splits into a west and an east arm of equal
length. Each region (strip bands, the four channels, south-band slices, the
register-file clock gates and the lane gate) has a tap at the centroid of its
sinks, and the tree builder clusters only below the taps. Pad buffers bring every
branch to the latest one. Each SRAM clock pin has a leaf buffer of its own on the
register tree, clocked slightly ahead of its wrapper's registers for hold. In
revision 1.3 the SRAM's clock gate takes the place of that buffer, and the
inferred gates are leaf drivers (section 11.5).
aclk has its own branch to the configuration registers, padded to clk's mean
arrival. Clock nets above the leaves run on M4 to M7, at double width and spacing
on M5 to M7. The routed tree of run route-freeze has the figures below, from
``make clock-report``.

======================================  ========  ========  ==========
Figure                                  SS (ps)   FF (ps)   Limit (ps)
======================================  ========  ========  ==========
clk insertion delay                     302.8     208.2     350
clk skew                                26.3      26.1      80
clk port-register spread                19.7      17.5      40
aclk insertion delay                    306.7     192.8     350
aclk skew                               2.6       4.2       80
======================================  ========  ========  ==========

11.4 Power grid
---------------

The grid runs from rails on M1 and M2 to straps on M9, which carry the VDD and
VSS pins. Its layers are given below, with widths, spacings between the VDD and
VSS straps of a pair, and pitches in um.

=====  ===============  ======  =======  =====  ===================================
Layer  Direction        Width   Spacing  Pitch  Extent
=====  ===============  ======  =======  =====  ===================================
M1     along the rows   0.018   --       --     every row
M2     along the rows   0.018   --       --     every row
M5     vertical         0.12    0.072    5.4    whole core
M6     horizontal       0.288   0.096    5.4    below the macro row
M6     horizontal       0.288   0.096    21.6   whole core
M7     vertical         0.544   0.544    21.6   whole core
M8     horizontal       1.6     1.0      21.6   whole core
M9     vertical         1.6     1.0      21.6   whole core, supply pins
=====  ===============  ======  =======  =====  ===================================

M6 is dense below the macro row and sparse over it, because the fill and read
data cross the row on M6. The sparse pitch is four times the dense one, so the
sparse straps below the row fall on dense ones. Over each SRAM the M5 straps
connect to the macro's own M4 rails. The via arrays from M6 to M8 are given a cut
pitch of 0.078 um and those from M8 to M9 a cut pitch of 0.114 um, because the
kit's default arrays on these layers break the cut spacing rule.

The static IR drop must stay within 3% of the supply on each rail, with 3 mW
assumed for each SRAM.

11.5 Clock gating
-----------------

Revision 1.3 gates the clk of the SRAMs and of the register groups that hold
their value under a common enable. Every gate is the kit's ICG cell, either in
the wrapper ``ptu_clock_gate`` or inferred by synthesis from a plain register
enable. The RTL writes each enable as ``if (enable) q <= d``, with the
synchronous reset first where the register has one, so the enable of a gated
register with a reset includes ``rst`` and the register still sees the edges
that reset it. The test enable of every gate is ``scan_en``, so every flop and
SRAM is clocked in shift mode. aclk has no gate, because all of its registers
are port registers of AXI4-Lite or ``aresetn``. The gates change no port value:
every output port of revision 1.3 carries the value of revision 1.2 in every
cycle.

Each SRAM wrapper clocks its macro through ``ptu_clock_gate``, enabled by the
registered enable that drives ``ce_in``. The macro therefore sees an edge only
in a cycle in which ``ce_in`` is 1. An edge with ``ce_in`` at 0 neither reads
nor writes, so the contents and read data are those of an ungated clock. The
gate takes the place of the SRAM's own leaf buffer of section 11.3. On the
workload each SRAM is enabled in 9.5% of the cycles.

The register groups that revision 1.3 gives an enable are listed below. Each
enable is a registered valid, token or busy flag of the unit, or a short decode
of such flags. The duty is the share of the 128,761 cycles of the workload run
in which the enable is high.

===============  =============================================  =====  ================================  =======
Unit             Registers                                      Bits   Enable                            Duty
===============  =============================================  =====  ================================  =======
ptu_farrow       stages 1 to 10 (taps, Horner terms, products,  1,188  valid of the stage before         40.6%
                 sums, centre samples, mu, chain and start)
ptu_nco          ph16 and the nine CORDIC stages                480    token of each new theta           20.3%
ptu_nco          products, sums and output                      256    sample valid and its stages       40.6%
ptu_iqc          products, sums and output of both chains       324    pair valid and its stages         30.4%
ptu_cordic_vec   fold, iteration stages and angles              934    pilot token of the stage before   0.30%
ptu_lsq          pilot number and index, prediction, residual,  364    pilot token of the stage before   0.30%
                 deviation, write data, weighted residual
ptu_lsq          fit products, rounding, residual copies        539    fit token of the stage before     0.004%
ptu_pilot_rf     read addresses and operands                    44     pilot token of stages 7 and 8     0.30%
ptu_loop         partial products, product and rounding         167    ``job_active``                    0.034%
ptu_tone_buf     entry stages 2 to 14                           200    valid of the stage before         38.2%
ptu_tone_buf     lane data                                      38     valid of stage 10                 38.2%
ptu_tone_buf     SRAM read addresses, 8 x 11                    88     read select of the SRAM           4.8%
ptu_tone_buf     bank estimates, 2 x 64                         128    load of the bank                  0.005%
ptu_tone_buf     drain estimate                                 64     ``rst``, final beat or bank load  0.026%
===============  =============================================  =====  ================================  =======

Registers that already had an enable in revision 1.2 are gated by it, unless
they are port registers. These are the write queues, the sample history, the
``m_fft_`` queue, the mark queue and pair registers of the sample input, the
update queue, operands and packet registers of the loop, the configuration
copies (``rst`` or the capture edge, 0.013% of the workload), the sums,
parameters and estimate of the estimator, and the input and output registers of
the SRAM wrappers. The tone lane gets no stage enables. The lane gate already
stops its clock while no entry is in flight (44.6% duty on the workload), and a
drain issues an entry in every cycle, so an enable inside the lane would save
nothing more.

Only groups of at least 8 bits are gated, and the RTL gives no new enable to a
narrower group. A gate costs about as much clock power as 1.5 ungated flops.
Its clock pin presents 2.2 fF against 0.47 fF for a flop, and its internal
energy at TT is 0.3 fJ a cycle when closed and 0.8 fJ when open, against 0.9 fJ
for a flop. A group of 8 bits with an enable duty of one half therefore saves
about twice what its gate costs. A narrower group would not pay for its gate,
and without a gate its enable is only a feedback multiplexer that adds cells and
leakage.

The first register behind each input port and every register that drives an
output port keep an ungated clock. This holds also for those that load with a
port's ``tvalid`` or ``tready``: the ``s_tone_`` input registers, the ``m_fft_``
skid and output registers, the ``m_det_`` buffer and output registers and the
AXI4-Lite registers. A gate enabled from a port would be a port-path endpoint
clocked a tree stage ahead of the port registers, which neither the port
budgets of section 11.2 nor the port-register spread of 40 ps can absorb. Such
an enable cannot be registered a cycle earlier without moving a ready edge. The
data ports therefore equal those of revision 1.2 also in cycles without a
transfer. The storage of the register file is not gated again either, because
its group gates already stop it.

A gate samples its enable at its own clock pin, which the tree below the gate
places ahead of its flops. Inferred gates are leaf drivers. Each drives one
leaf cluster of at most 24 flops and no buffer, so its delay takes the place of
a leaf buffer in the insertion delay. A group wider than one cluster gets one
gate for each cluster, all cloned from one enable net. The SRAM gates are leaf
drivers of one clock pin each. The group gates of the register file and the
lane gate each drive a subtree from a tap of section 11.3.

The tree level and enable budget of each kind of gate at SS are given below. A
tree stage is taken as 40 ps and the insertion delay at the flops as 326.5 ps
(run rel12). The lead is the launch at 326.5 ps with 5% late derate (342.8 ps)
less the arrival at the gate's clock pin with 5% early derate. The budget is
the period of 833.3 ps less the lead, the setup uncertainty of 25 ps and the
gate's setup of 65 ps. It bounds the delay from the clock pin of the flop that
launches the enable to the enable pin of the gate.

=================================  ==========================  ======  ========  ======  ======
Gate                               Drives                      Stages  Arrival   Lead    Budget
=================================  ==========================  ======  ========  ======  ======
inferred gate                      up to 24 flops              1       286.5     70.7    672.7
SRAM gate (8)                      one SRAM clock pin          1       286.5     70.7    672.7
register-file group gate (16)      128 flops, up to 4 levels   5       126.5     222.7   520.7
lane gate                          890 flops, up to 4 levels   5       126.5     222.7   520.7
=================================  ==========================  ======  ========  ======  ======

Stages counts the gate and the buffer levels under it, and the times are in ps.
The subtree gates are rated for four buffer levels, the depth that both kinds
reach in run rel12. Their enables are those of revision 1.2, which met these
budgets in run rel12 with a worst setup slack at SS of +369 ps for the register
file and +84 ps for the lane gate.

12 Known limits
===============

12.1 Resampler floor
--------------------

The cubic Farrow resampler of section 5.3, which the requirements prescribe,
leaves an EVM floor of about -14 dB on a 320 MHz signal sampled at 480 Msps. The
band edge sits at a third of the input rate, where the cubic interpolator loses
up to 3 dB at mu = 0.5. In the reference model's run of the generated cases the
EVM after correction of the 6-symbol cases is -13.2 to -14.5 dB, and the floor
stays with the white noise and the phase noise removed (*Koheru-PTU reference
model*, section 4).

12.2 NCO limit at -40 ppm
-------------------------

The reset value of NCO_LIMIT is exactly 40 ppm of a 6 GHz carrier. At an offset
of -40 ppm the exact NCO word is 129 LSB beyond it, because the offset is measured
against the received sample rate, so the loop stays at the limit. The 129 LSB
left over are about 0.05° a symbol, and the tone-side estimate takes them up.

12.3 Register-file bit 15
-------------------------

Bit 15 of a register-file entry never changes a residual, since r_c keeps bits 14
to 0 of d_c (section 7.2) and the reference enters d_c by subtraction modulo
2^16. The 128 flops that hold it have no effect on any output.

12.4 IQ coefficient change
--------------------------

This limit is resolved in revision 1.1. In release 1.0 a write of IQ0 or IQ1
took effect on a sample pair that was not defined, and the two chains changed at
different pairs because they are written separately. An IQ1 write now commits
both chains, and the corrector uses the copy taken at the capture edge, so both
chains change together at pair K of the next packet (section 8.3). No output of
a packet mixes two sets. The last outputs of the running timeline, whose taps
reach pairs K and K + 1, still mix the earlier set with the new one.

12.5 UPDATE_DELAY of 0
----------------------

This limit is resolved. A write that leaves bits 2 to 0 of UPDATE_DELAY at 0 is
stored as 1, and the register reads back 1. The loop never expects the update of
symbol n at the first output of symbol n itself, so the value that the register
table calls illegal no longer stops the FFT-bound stream.

12.6 Preset window
------------------

This limit is resolved in revision 1.1. In release 1.0 the preset read
SFO_RATIO and NCO_LIMIT from the registers while it was computed, and the loop
read NCO_LIMIT again when output 0 was formed. A write between pair K and output
0 could therefore clamp w_pre with the old limit and the integrators and w with
the new one. The preset and the loop now read the copies taken at C_K, so a
write accepted at E_K or earlier is used by both, and a later one is first used
by the next packet (sections 7.3 and 8.3).

12.7 Update due at the next packet's start
------------------------------------------

This limit is resolved in revision 1.2. In revision 1.1 an update of the earlier
packet was applied if it had arrived when its output was formed. While the next
packet's start was pending, the block decided this when the output before it was
issued, so an update that arrived between that output and its own was not
applied, and the outcome hung on when outputs were formed, which the ports do
not show. The next packet's start pulse now cuts the packet as a tone order error
does. Updates of symbols completed at or before the clk edge that samples the
pulse are awaited at their outputs and applied, and later ones are discarded
(section 7.3), so the outcome follows from the order of the completions and the
pulse.
