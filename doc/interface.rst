.. ----------------------------------------------------------------------------
.. interface.rst -- Koheru-PTU ports and registers
.. ----------------------------------------------------------------------------

=====================
Koheru-PTU interface
=====================

This document gives every port and register of ``koheru_ptu``. Behaviour behind
them is in the *Koheru-PTU block specification*, whose section numbers are cited
below.

1 Ports
=======

The parameter TONE_LANES (1 to 3, default 1, written n below) sets the width of
the detector port. Every port below is a scalar or a packed vector, bit 0 the
least significant.

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

==============  ====  =====  =====  =============================================
Port            Dir   Bits   Clock  Function
==============  ====  =====  =====  =============================================
clk             in    1      --     1.2 GHz datapath clock
aclk            in    1      --     600 MHz configuration clock, edge-aligned
rst_n           in    1      clk    synchronous reset, active low
aresetn         in    1      aclk   synchronous reset, active low
scan_en         in    1      both   scan shift enable, 0 in func mode
scan_in         in    16     both   scan chain inputs
scan_out        out   16     both   scan chain outputs, 0 before stitching
==============  ====  =====  =====  =============================================

1.2 Streams
-----------

The stream ports are listed below. All run on clk. Lane l (0 to n - 1) of the
detector port occupies the bit fields given in the table.

==============  ====  =======  ===========================================================
Port            Dir   Bits     Content
==============  ====  =======  ===========================================================
s_smp_tdata     in    24       {Q[11:0], I[11:0]}, one chain's sample
s_smp_tuser     in    1        chain
s_smp_tvalid    in    1
s_smp_tready    out   1
m_fft_tdata     out   28       {Q[13:0], I[13:0]}
m_fft_tuser     out   2        {start, chain}
m_fft_tvalid    out   1
m_fft_tready    in    1
s_tone_tdata    in    76       {Q1[18:0], I1[18:0], Q0[18:0], I0[18:0]}
s_tone_tuser    in    14       {start, pilot, index[11:0]}
s_tone_tlast    in    1        1 on index 4095
s_tone_tvalid   in    1
s_tone_tready   out   1
m_det_tdata     out   32 n     lane l in bits [32 l + 31 : 32 l]: {Q[15:0], I[15:0]}
m_det_tuser     out   13 n     lane l in bits [13 l + 12 : 13 l]: {chain, index[11:0]}
m_det_tkeep     out   4 n      lane l in bits [4 l + 3 : 4 l], all 1 when the lane carries an entry
m_det_tlast     out   1        on the beat with entry (4095, chain 1)
m_det_tvalid    out   1
m_det_tready    in    1
==============  ====  =======  ===========================================================

1.3 Sideband
------------

The sideband runs on clk and is sampled in the cycle of ``sb_pkt_start``.

==============  ====  =====  ==============================================================
Port            Dir   Bits   Content
==============  ====  =====  ==============================================================
sb_pkt_start    in    1      packet start, one cycle
sb_cfo          in    24     coarse CFO, signed NCO word in 2^-32 turn per 320 Msps sample
sb_nsym         in    12     symbols in the packet including the reference, 0 if not known
==============  ====  =====  ==============================================================

1.4 AXI4-Lite
-------------

The AXI4-Lite slave runs on aclk. It has no protection or cache signals, and
both response ports always return OKAY (0).

==============  ====  =====
Port            Dir   Bits
==============  ====  =====
s_axil_awaddr   in    12
s_axil_awvalid  in    1
s_axil_awready  out   1
s_axil_wdata    in    32
s_axil_wstrb    in    4
s_axil_wvalid   in    1
s_axil_wready   out   1
s_axil_bresp    out   2
s_axil_bvalid   out   1
s_axil_bready   in    1
s_axil_araddr   in    12
s_axil_arvalid  in    1
s_axil_arready  out   1
s_axil_rdata    out   32
s_axil_rresp    out   2
s_axil_rvalid   out   1
s_axil_rready   in    1
==============  ====  =====

2 Registers
===========

The registers are listed below. Addresses are byte addresses decoded on all 12
bits, so an address that is not a multiple of 4 is unmapped. Bits not listed read
0 and ignore writes. RW registers return to their reset values on an aclk reset.
Configuration registers take effect at a packet boundary, given below the table
(specification, section 8.3).

=======  ==============  ====  =======  ============  ====================================================
Offset   Name            Type  Bits     Reset         Content
=======  ==============  ====  =======  ============  ====================================================
0x000    ID              RO    31:0     0x4B505455    block identifier
0x004    CONFIG          RO    1:0      TONE_LANES    lane count
0x008    STATUS          RW1C  0        0             TONE_ORDER: a tone beat broke the order
                               1        0             LATE_ESTIMATE: an update was late at its sample
                               2        0             SAMPLE_ORDER: a sample beat had the wrong chain
0x010    IQ0             RW    15:0     0x4000        G_0, gain of chain 0, signed, 2^-14
                               31:16    0x0000        P_0, phase coefficient of chain 0, signed, 2^-14
0x014    IQ1             RW    15:0     0x4000        G_1
                               31:16    0x0000        P_1
0x020    SYMBOL_LENGTH   RW    12:0     4352          L, samples a symbol including the guard, never 0
0x024    UPDATE_DELAY    RW    2:0      3             D, symbols from estimate to update (1 to 7)
0x028    PILOT_MEAN      RW    11:0     0             M, signed mean pilot subcarrier
0x02C    LSQ_SLOPE_GAIN  RW    19:0     51445         round(2^43 / Σ (m - M)^2), unsigned
0x030    LSQ_PHASE_GAIN  RW    31:0     0             round(M · 2^43 / Σ (m - M)^2), signed
0x034    CFO_GAIN        RW    15:0     0             CFO_KP, signed
                               31:16    0             CFO_KI, signed
0x038    SFO_GAIN        RW    15:0     0             SFO_KP, signed
                               31:16    0             SFO_KI, signed
0x03C    NCO_LIMIT       RW    23:0     3221225       40 ppm of a 6 GHz carrier as an NCO word, unsigned
0x040    SFO_RATIO       RW    15:0     1311          round(2^16 · 120 MHz / f_c), 6 GHz, unsigned
0x044    NCO_WORD        RO    31:0     0             w in force for the output formed last
0x048    FARROW_STEP     RO    31:0     0x60000000    step in force for the output formed last
=======  ==============  ====  =======  ============  ====================================================

STATUS, NCO_WORD and FARROW_STEP are held in clk. They take the reset values
above on a clk reset and keep their values through an aclk reset. A write of 1
clears a STATUS bit only when ``s_axil_wstrb[0]`` is 1. A status bit is 1 one
clk edge after an order error is accepted on ``s_tone_`` and two edges after a
wrong-chain beat is accepted on ``s_smp_``. The clear acts at the first clk edge
after the aclk edge that accepts the write, and a set at that edge wins
(specification, section 8.4).

NCO_WORD and FARROW_STEP hold w and step of the output formed last, which can
still wait in the block's output queue. At output 0 of a packet both keep the
values of the output before.

A write that leaves UPDATE_DELAY at 0 is stored as 1, so the register reads back
1 to 7 and the FFT-bound stream never waits for an update that cannot arrive
(specification, section 12.5).

With the reset gains of 0 the loop holds the preset, so the loop is off until
software writes its gains.

The time-domain path reads its configuration only from copies, taken at the
capture edge C_K = E_K + 1 of each packet. E_K is the clk edge that accepts the
chain-0 beat of the packet's pair K (specification, section 5.4). A write
accepted at an aclk edge at or before E_K is in the packet's copy, and a write
accepted at E_K + 1 or later is in the copy of the next packet. The point from
which a write is used is given below for each configuration register.

===============================  ======================================  ===============================================
Registers                        Read by                                 Write used from
===============================  ======================================  ===============================================
IQ0                              IQ corrector, after commit by IQ1       the first capture after the next IQ1 write
IQ1                              IQ corrector                            the first capture after the write, both chains
SYMBOL_LENGTH, UPDATE_DELAY,     loop, loaded when output 0 is formed    the first capture after the write
CFO_GAIN, SFO_GAIN
NCO_LIMIT                        preset and loop                         the first capture after the write
SFO_RATIO                        preset                                  the first capture after the write
PILOT_MEAN, LSQ_SLOPE_GAIN,      estimator, latched at the start mark    the next start mark
LSQ_PHASE_GAIN
===============================  ======================================  ===============================================

An IQ0 write changes IQ0 alone, and a read of IQ0 accepted at a later aclk edge
returns the written value, also before the IQ1 write that commits it. An IQ1
write changes IQ1 and, at the same aclk edge, commits both chains. Chain 0 takes
IQ0 as it stands at that edge and chain 1 the new IQ1 value, so IQ0 must be
written first, at an earlier edge. Every write accepted at IQ1 commits, whatever
its byte strobes. An IQ0 write with no IQ1 write after it never reaches the
corrector. Pair K of a packet and every later pair are corrected with that
packet's copy, both chains alike, so no output of a packet mixes two sets.

Every configuration register reads back the value written (UPDATE_DELAY as
stored), never the committed set or a copy. The packet's preset and loop take
SYMBOL_LENGTH, UPDATE_DELAY, CFO_GAIN, SFO_GAIN, NCO_LIMIT and SFO_RATIO from
the copy, so a write between pair K and output 0 is first used by the next
packet. An update of an earlier packet that is still being computed at C_K keeps
that packet's gains and NCO_LIMIT.

A clk reset alone keeps every configuration register, and the copies follow the
registers while it is asserted, so the programmed correction and parameters stay
in force after it. An aclk reset alone returns the configuration registers and
the committed IQ set to their reset values but leaves the copies, so the running
packet keeps its configuration and the next capture takes the reset values
unless they are written again first.

3 Where requests meet
=====================

The outcome where two requests meet on one address or resource is given below.

==========================================================  ==============================================================
Case                                                        Outcome
==========================================================  ==============================================================
AXI4-Lite read and write of one address in one aclk cycle   the read returns the value before the write
AXI4-Lite write address and data in separate cycles         the write waits for both, in either order
Register-file read and write of one entry in one cycle      the read returns the old value
SRAM read and write of one macro in one cycle               the read goes first, and the write waits in that macro's queue
Status set at the clk edge of the clear                     the set wins, and the bit is 1
Status set one clk edge after the clear                     the bit is 1 (the clear acts at one clk edge)
Configuration write during a packet                         in the next packet's copy, or latched at the next start mark
                                                            for PILOT_MEAN, LSQ_SLOPE_GAIN and LSQ_PHASE_GAIN
Configuration write accepted at E_K or one clk edge before  in the packet's copy
Configuration write accepted at E_K + 1 or later            in the next packet's copy
SYMBOL_LENGTH, UPDATE_DELAY, NCO_LIMIT or SFO_RATIO write   first used by the next packet, and the packet's preset and
between pair K and output 0                                 loop both keep the values copied at C_K
IQ0 write with no IQ1 write after it                        IQ0 reads back the new value, and the corrector keeps the
                                                            committed set
Capture between an IQ0 write and the IQ1 write after it     the packet uses the earlier committed set on both chains,
                                                            and the new set is used from the first capture after the
                                                            IQ1 write
Earlier packet's update in flight at the next packet's C_K  computed with the earlier packet's gains and NCO_LIMIT
Next packet's C_K before a packet's output 0 is formed      that packet's loop loads the later copy (specification,
                                                            section 7.3)
sb_pkt_start twice before the marked pair                   the later pulse's sb_cfo and sb_nsym are used, and the packet
                                                            has one capture edge
sb_pkt_start while a late-estimate hold is in force         the hold ends one clk edge after the edge that samples the
                                                            pulse, unless it waits for an owed update, which ends it
                                                            when it arrives (specification, section 7.3)
Tone beat out of order after a tracked symbol's 64th pilot  the symbol is drained with its estimate, and its update is
                                                            applied before the loop freezes
Tone beat out of order while its symbol drains              missing tones leave as zeros, and tlast closes the symbol
Tracked symbol of the earlier packet completed before the   its update is owed, awaited at its output and applied there
clk edge that samples ``sb_pkt_start``                      if that output is formed before the new packet's output 0
Tracked symbol completed on the clk edge that samples       its update is owed as above, since its fit is requested
``sb_pkt_start``                                            before the loop acts on the pulse
Tracked symbol completed one clk edge or more after the     its update is discarded, and the loop keeps its (w, step)
clk edge that samples ``sb_pkt_start``                      until the new packet's output 0
Owed update whose output is replaced by the new packet's    output 0 waits for the update, which is then discarded, and
output 0                                                    the wait sets LATE_ESTIMATE if the update had not arrived
``sb_pkt_start`` sampled before output 0 of a packet whose  that packet is cut from its start, and none of its updates
pair K is already marked                                    is applied
Tone order error and ``sb_pkt_start`` in one packet         the earlier of the two cuts decides which updates are
                                                            applied
Start mark after a packet that already has a tone packet,   the tone packet belongs to no packet: it is fitted and
or with no output 0 since the clk reset                     drained, but its updates and order errors act on no loop
Output 0 of a packet that never gets a tone packet          the packet's loop is cut 131,071 edges after its last event,
                                                            or by the next pulse, and a later packet is not held
No event of a packet for 131,071 clk edges                  the packet is cut as by a pulse of ``sb_pkt_start``, and a
                                                            wait for its update ends (specification, section 7.3)
Index-0 beat inside a symbol while the bank it needs        the beat is accepted and held, ``s_tone_tready`` is 0 until
drains                                                      the bank has drained, and the beat is then written
clk reset alone with programmed configuration               the copies follow the registers during the reset, so the IQ
                                                            correction and packet parameters stay as programmed
aclk reset alone in mid-packet                              the registers and committed IQ set return to their reset
                                                            values, the running packet keeps its copy, and the next
                                                            packet takes the reset values unless they are written first
Stream beat offered in the first clk cycle after a clk      waits, and is accepted in a later cycle (specification,
reset                                                       section 2.3)
AXI4-Lite access in the first clk cycle after a clk reset   accepted as in any other cycle, since AXI4-Lite continues
                                                            through a clk reset, and a write is used from the next
                                                            capture
AXI4-Lite access offered in the first aclk cycle after an   waits, since the readys are 0 in that cycle, and is accepted
aclk reset                                                  in a later cycle and completes with OKAY
==========================================================  ==============================================================
