Merapi-ULRX interface
=====================

Merapi-ULRX takes block-floating-point IQ samples and channel estimates on two
AXI4-Stream slaves, computes MMSE-IRC weights for every 4-PRB bundle, equalizes
each resource element (RE) over 8 receive antennas and up to 4 layers, and sends
max-log LLRs on an AXI4-Stream master. Configuration is written over APB on its
own clock. This document states what is seen at the ports and registers. Numeric
formats and the weight algorithm are in the specification (Merapi-ULRX
specification, section "Numeric formats").

Ports
-----

Every port is synchronous to the clock in its row. Both resets are active low
and asynchronous at the pins.

============== ===== ====== ========= ==================================================
Port           Dir   Width  Clock     Function
============== ===== ====== ========= ==================================================
clk            in    1      core_clk  Core clock, 1.4 GHz
rst_n          in    1      async     Core reset
s_iq_tvalid    in    1      core_clk  IQ stream valid
s_iq_tready    out   1      core_clk  IQ stream ready
s_iq_tdata     in    256    core_clk  One PRB of one antenna, compressed
s_iq_tuser     in    21     core_clk  Slot, carrier, symbol, PRB, antenna
s_iq_tlast     in    1      core_clk  Last beat of a bundle
s_ch_tvalid    in    1      core_clk  Channel stream valid
s_ch_tready    out   1      core_clk  Channel stream ready
s_ch_tdata     in    256    core_clk  Channel matrix column or covariance entries
s_ch_tuser     in    13     core_clk  Slot, carrier, bundle, last bundle of the slot
s_ch_tlast     in    1      core_clk  Last beat of a bundle
m_llr_tvalid   out   1      core_clk  LLR stream valid
m_llr_tready   in    1      core_clk  LLR stream ready
m_llr_tdata    out   64     core_clk  Eight 8-bit LLRs
m_llr_tkeep    out   8      core_clk  Always 8'hFF
m_llr_tuser    out   13     core_clk  Carrier, symbol, slot, code-block start
m_llr_tlast    out   1      core_clk  Last beat of a carrier's symbol
apb_pclk       in    1      apb_clk   Register clock, 100 MHz
apb_presetn    in    1      async     Register reset
apb_paddr      in    12     apb_clk   Byte address
apb_psel       in    1      apb_clk
apb_penable    in    1      apb_clk
apb_pwrite     in    1      apb_clk
apb_pwdata     in    32     apb_clk
apb_pstrb      in    4      apb_clk   Byte strobes
apb_pprot      in    3      apb_clk   Ignored
apb_pready     out   1      apb_clk   Low while the APB domain is in reset (see "Reset of one domain alone")
apb_prdata     out   32     apb_clk
apb_pslverr    out   1      apb_clk
scan_en        in    1      both      Scan shift enable, 0 in functional mode
scan_in        in    16     both      Chain inputs (chain 15 is on apb_clk)
scan_out       out   16     both      Chain outputs
============== ===== ====== ========= ==================================================

Slot numbers
------------

Both input streams carry a 3-bit slot number, the slot index modulo 8. The block
pairs IQ with weights by this number, never by order of arrival. Each
weight-store half that holds weights carries the number of its slot. A half is
open to IQ from the first channel beat of its slot until the last IQ beat of
that slot has been accepted. IQ beats are matched against the older open half:

1. With no open half, the beat is held, because its weights may still come.
2. If the older open half has the beat's slot number, the beat is accepted once
   that half's weights are complete, and held until then.
3. Otherwise the beat belongs to a slot that has no weights, and it is accepted
   and discarded.

Each input stream has a buffer of two beats behind its port, and the rules
apply to the beat at the head of that buffer. A held beat therefore lets at
most two beats of the stream move before tready falls, and those beats wait in
the buffer.

A slot whose configuration enables no carrier gives no LLRs. Channel beats
that arrive for it are framed by carrier 0's BUNDLE_MAP, accepted and dropped,
and its half is released at once.

Slots without traffic may be skipped on either stream, in any pattern. The rules
can pair IQ with the wrong weights only if the IQ stream falls 8 or more slots
behind the channel stream. The upstream blocks must keep the IQ stream less than
8 slots behind the channel stream, as real-time streams are.

IQ stream
---------

One beat carries the 12 REs of one PRB of one antenna. Within a slot, beats come
symbol by symbol. Within a symbol the enabled carriers come in ascending order,
within a carrier the allocated bundles in ascending order, within a bundle the
PRBs in ascending order, and within a PRB the antennas 0 to 7. A bundle is 4 PRBs
(32 beats), except bundle 68, which holds PRB 272 alone (8 beats). Symbols 0 to
NSYM-1 are sent, where NSYM is the register SLOT_CFG.SYMBOLS of the slot's
configuration.

=========== ============== =====================================================
Field       Bits           Content
=========== ============== =====================================================
tdata       [18k+8:18k]    RE k in-phase mantissa, signed, k = 0 to 11
tdata       [18k+17:18k+9] RE k quadrature mantissa, signed
tdata       [219:216]      Shared exponent, unsigned
tdata       [255:220]      Ignored
tuser       [2:0]          Slot number
tuser       [4:3]          Carrier, 0 to 2
tuser       [8:5]          Symbol, 0 to 13
tuser       [17:9]         PRB, 0 to 272
tuser       [20:18]        Antenna, 0 to 7
tlast       -              Set on the last beat of each bundle
=========== ============== =====================================================

A mantissa m with exponent e expands to the 16-bit sample m x 2^e, saturated to
the range -32768 to 32767.

Channel stream
--------------

For each slot the channel estimator sends, for each enabled carrier in ascending
order and each allocated bundle in ascending order, 9 beats: the 4 columns of the
8x4 channel matrix H (one layer a beat), then the 36 entries of the upper
triangle of the 8x8 interference-plus-noise covariance R, row by row ((0,0),
(0,1) ... (0,7), (1,1) ... (7,7)), 8 entries a beat.

=========== ================ =====================================================
Beat        Bits             Content
=========== ================ =====================================================
0 to 3      [32a+15:32a]     H(a, layer) in-phase, signed, antenna a = 0 to 7
0 to 3      [32a+31:32a+16]  H(a, layer) quadrature, signed
4 to 8      [32s+15:32s]     Entry 8(beat-4)+s of R, in-phase, signed
4 to 8      [32s+31:32s+16]  The same entry, quadrature (ignored on the diagonal)
8           [255:128]        Ignored (entries 36 to 39 do not exist)
=========== ================ =====================================================

=========== ============== =====================================================
Field       Bits           Content
=========== ============== =====================================================
tuser       [2:0]          Slot number
tuser       [4:3]          Carrier
tuser       [11:5]         Bundle, 0 to 68
tuser       [12]           Last bundle of the slot (set on all 9 beats)
tlast       -              Set on beat 8 of each bundle
=========== ============== =====================================================

H and R are in the units of the IQ samples: a value v stands for v / 4096, and
R is the covariance of the samples in those units (a value v on R stands for
v / 4096 of the squared unit). R must be Hermitian positive definite.

LLR stream
----------

For each RE the block sends Q LLRs of layer 0, then of layer 1, and so on up to
the carrier's layer count, where Q is 2, 4, 6 or 8 for QPSK, 16QAM, 64QAM and
256QAM. LLR j of a layer belongs to bit b(j) of the 3GPP TS 38.211 modulation
mapping, and is positive where the bit is more likely 0. REs of a carrier's symbol
come in ascending subcarrier order over the allocated bundles. The LLRs are packed
eight to a beat, LLR 0 in bits [7:0]. A carrier's symbol always fills a whole
number of beats (48 REs a bundle, Q even), and its last beat has tlast set.
Carriers and symbols leave in the order in which their IQ arrived.

=========== ============== =====================================================
Field       Bits           Content
=========== ============== =====================================================
tdata       [8j+7:8j]      LLR j of the beat, signed, in units of 1/4
tkeep       [7:0]          8'hFF
tuser       [1:0]          Carrier
tuser       [5:2]          Symbol
tuser       [8:6]          Slot number
tuser       [9]            A code block starts in this beat
tuser       [12:10]        Position in the beat of its first LLR (0 when [9] is 0)
tlast       -              Last beat of the carrier's symbol
=========== ============== =====================================================

Code blocks are counted over the LLRs of one carrier in one slot, from LLR 0 of
symbol 0. CB_MAP.COUNT is the number of blocks. The first CB_MAP.SHORT blocks
are CB_LEN_SHORT LLRs long and the rest are CB_LEN_LONG long, so with SHORT
above COUNT every block is short. Block 0 starts at LLR 0, and no start is
marked past the end of the last block. With COUNT 0 no start is marked. Both
lengths must be at least 8.

Handshakes follow AXI4-Stream: a beat moves when tvalid and tready are both high
in a cycle. m_llr_tvalid, once high, stays high until the beat moves, and the
beat's contents do not change while it waits. A core reset is the one exception:
it withdraws a waiting beat (section "Reset of one domain alone"), and the
carrier symbol in progress then ends without tlast, so the receiver drops it.

Registers
---------

Registers are 32 bits wide at word addresses. Out of reset the APB slave has no
wait states (apb_pready is 1) and honours apb_pstrb. apb_pprot is ignored. A read or
write of an address not listed returns 0, changes nothing and sets apb_pslverr.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x554C5258
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] APPLY: write 1 to apply; reads 1 while a transfer, or a reload after a core reset, is pending
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] APPLY pending, [1] the core holds a committed configuration, [2] the applied set is valid
   * - 0x00C
     - SLOT_CFG
     - RW
     - 14
     - [3:0] SYMBOLS, data symbols a slot (1 to 14)
   * - 0x100 + 0x20 c
     - CARRIER_CFG
     - RW
     - 0
     - [0] ENABLE, [2:1] LAYERS minus 1, [5:4] MOD (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM)
   * - 0x104 + 0x20 c
     - BUNDLE_MAP
     - RW
     - 0x100
     - [6:0] FIRST bundle, [14:8] COUNT (1 to 69, FIRST+COUNT at most 69)
   * - 0x108 + 0x20 c
     - CB_MAP
     - RW
     - 0
     - [7:0] COUNT of code blocks, [15:8] SHORT, blocks of the short length
   * - 0x10C + 0x20 c
     - CB_LEN_SHORT
     - RW
     - 8
     - [19:0] LLRs a short block
   * - 0x110 + 0x20 c
     - CB_LEN_LONG
     - RW
     - 8
     - [19:0] LLRs a long block

c is the carrier, 0 to 2, so carrier 1's CARRIER_CFG lies at 0x120. Bits not
listed read 0 and ignore writes, and a write to ID or STATUS is ignored without
apb_pslverr. The
registers from SLOT_CFG up form the working set. Writing 1 to CTRL.APPLY copies
the working set into the applied set and transfers the applied set to the core.
While APPLY reads 1, a write to any register of the working set or to CTRL is
refused with apb_pslverr and changes nothing. A reload of the applied set after
a core reset also makes APPLY read 1, so a write that meets it is refused in the
same way and software repeats it after APPLY reads 0 (section "Configuration
transfer" gives how long that takes). While the working set holds
SYMBOLS outside 1 to 14, or a BUNDLE_MAP with COUNT 0 or FIRST + COUNT above 69
in any carrier, enabled or not, a write to CTRL is refused with apb_pslverr and
changes nothing, so such a set is never applied and the slots keep the set
committed before. FIRST + COUNT is taken in full, so FIRST 64 with COUNT 64 is
refused although its 7-bit sum would wrap. Any other configuration that breaks a
stated range gives undefined output, and does not stop the block.

Configuration transfer
----------------------

The core takes the applied set by a four-phase handshake. It copies the set
into a staging set when the synchronized request rises, and commits the staging
set only if the request is still high three core cycles later. The committed set
becomes the configuration of the next slot whose first channel beat leaves the
two-beat input buffer and opens a half. A slot keeps its configuration until its
last LLR has left, so a change between back-to-back slots never touches a slot
in flight. APPLY reads 0 once the core's acknowledge has returned to the APB
domain.

At the clock rates of section "Ports" the handshake takes a fixed number of
apb_pclk edges. For a write of APPLY that no core reset meets, counted from the
edge at which the write completes, a read that completes at the eighth edge or
earlier returns APPLY 1, and one that completes at the ninth edge or later
returns 0. A core reset meets a transfer when rst_n is low before APPLY reads 0,
or rises less than twelve apb_pclk edges before the write of APPLY completes.
Such a reset can move the transfer's end: APPLY then reads 0 from the ninth edge
after the write or the twelfth edge after rst_n rises, whichever is later. After
a core reset alone, the reload has ended and APPLY reads 0 from the twelfth edge
after rst_n rises. STATUS[1] reads 1 no later than APPLY reads 0 at the end of a
transfer or reload. A core reset can end a transfer while STATUS[1] reads 0,
before the reload raises APPLY again, so after a core reset software waits for
STATUS[1] to read 1 before it waits for APPLY to read 0.

Reset of one domain alone
-------------------------

Each reset must stay low for at least three edges of its own clock. A core
reset (rst_n low) clears all traffic state: held beats, bundles in the
weight engine, both weight-store halves (marked free), the antenna buffer and
the LLR output. It takes effect through the two-flop reset synchronizer.
Counting from the first core clock edge at which rst_n is sampled low,
s_iq_tready, s_ch_tready and m_llr_tvalid fall just after the second edge and
the traffic state is cleared at the third, so no transfer completes at an edge
that clears the logic behind its port. A beat that moves at the first or second
edge is lost with the rest of the traffic state. From then on, and until a committed
configuration is in place, s_iq_tready, s_ch_tready and m_llr_tvalid are low. When it ends, the core asks
the APB domain for the applied set, which is transferred by the same handshake
as APPLY, without software action. The applied set is the last one that software
applied, not the working set. STATUS[1] reads 1 once that set is committed.

After a core reset alone the core takes up traffic at a slot boundary. Channel
beats are accepted and discarded up to and including the first beat that
carries both tlast and the last-bundle flag, and the next channel beat starts a
whole slot, which is processed. When the APB domain was in reset too during
the core reset, as at power-up, the upstream blocks are taken to have been reset
with the block, and the first channel beat starts a whole slot.

The APB reset counts as shared when a core clock edge at which rst_n is sampled
low falls after the second APB clock edge at which apb_presetn is sampled low,
and not after the second APB clock edge at which apb_presetn is sampled high
again. Between those two APB edges the APB domain's synchronized reset is high,
and the core samples it through a two-flop synchronizer of its own at the edges
at which it samples rst_n. A core edge within one core clock period of either
APB edge may count or not. An APB reset whose second low sample comes after the last core edge with
rst_n sampled low does not count, even though apb_presetn fell while rst_n was
low, and neither does an APB reset during the reload that follows the core
reset. At power-up the APB domain's synchronizer holds no defined value before
its second edge with apb_presetn low, so rst_n must still be sampled low at a
core edge after that APB edge, or the first slot may be taken up either way.

Note that a reset of both domains in the middle of traffic, with the upstream
blocks running on, is therefore taken up at the wrong beat, and its bundles are
framed wrongly until the next core reset alone. IQ beats follow the rules of "Slot numbers": they are held
while no half is open, and IQ of the slot whose channel beats were discarded is
discarded once the next slot's half opens. The first LLRs after a core reset
therefore start a slot.

An APB reset (apb_presetn low) takes effect through the two-flop reset
synchronizer of the APB domain. Counting from the first APB clock edge at which
apb_presetn is sampled low, apb_pready falls just after the second edge, and
the registers are reset at the third, so an access that completes at the first
or second edge is served without apb_pslverr for its own reasons and takes
effect until the third edge. The reset returns the registers and the applied set
to their reset values, marks the applied set as not valid, and cancels a pending
APPLY whose request has not yet reached the core. The core keeps running on its
committed configuration. The request of an APPLY rises at the second APB edge
after the write, so an APPLY that completes at the first or second edge of the
reset is always cancelled. One that completes at the edge before the first
raises its request at the second edge, and it is committed, because the core
copies and commits the set within seven core cycles (5 ns) of the request,
before the third edge (the three-cycle check discards a copy only if the request
falls within those cycles). While the APB domain is in reset,
including the two cycles of its synchronizer after apb_presetn rises,
apb_pready is low, so an access in the first cycle after the reset ends is held
with wait states and then served.

After a core reset the core waits for a valid applied set. If an APB reset has
cleared it, or none has been applied since power-up, the streams stay held and
STATUS[1] reads 0 until software writes APPLY. A core held in reset takes no
request, so an APPLY that meets an APB reset while the core is in reset is
always cancelled, whichever edge it completes at, and the core then waits.

Shared resources
----------------

The outcome wherever two requests meet on one resource:

======================================== ==========================================
Case                                     Outcome
======================================== ==========================================
Weight write and read on one store pair  The write goes first, the read issues one
in one cycle (pair 3 holds rows of both  cycle later. Weight writes of one bundle
halves)                                  are at least 4 cycles apart, so at most
                                         one such stall falls between an RE's
                                         bank read and the layer that completes
                                         its first beat.
Antenna-buffer read and decompressor     The read goes first, the write waits.
write on one bank in one cycle
Write to the working set or CTRL while   Refused with apb_pslverr, no change
APPLY is pending
APPLY and a core reset                   The core reloads the applied set after
                                         its reset, whichever came first
APPLY and an APB reset                   Cancelled if the request has not reached
                                         the core, which is always so for an APPLY
                                         at the reset's first or second edge, else
                                         committed; the core keeps running in both
                                         cases
Back-to-back slots with different        Each slot uses the set committed before
configurations                           its first channel beat leaves the
                                         two-beat input buffer and opens a half
Channel stream for slot n+2 while slot n The channel stream is held until the
is still being equalized                 equalizer has finished slot n
IQ beats of slot n before its weights    Held until the weights of slot n are
are complete                             complete
IQ beat whose slot number differs from   Accepted and discarded
that of the older open half
tlast at a position other than the one   Ignored, and the block frames bundles by
stated above, on either input stream     its own beat count from the
                                         configuration, except during the discard
                                         after a core reset alone, which ends at
                                         the first channel beat with tlast and
                                         the last-bundle flag, wherever it stands
IQ of a slot that has weights is never   Its half stays open, later IQ slots are
sent                                     discarded and the channel stream is held
                                         until a core reset
APPLY write while a reload after a core  Refused with apb_pslverr
reset is pending
CTRL write while SYMBOLS lies outside 1  Refused with apb_pslverr, no change; the
to 14, or a carrier's BUNDLE_MAP has     slots keep the set committed before
COUNT 0 or FIRST + COUNT above 69
======================================== ==========================================

Throughput and latency
----------------------

With all three carriers and 4 layers the block equalizes one RE every 4 cycles
(350 M RE/s at 1.4 GHz). From the antenna-buffer read of an RE to the output beat
that carries the first LLR of that RE, with m_llr_tready high, at most 15 cycles
pass. The bound is on the first LLR of the RE. Its last LLR can leave up to
four cycles later: at QPSK with 3 layers the beat that holds an RE's last LLRs
is completed only by the first two layers of the next RE. Each weight write on
store pair 3 that stalls the read issue within that span adds a cycle, and the
engine's spacing of its writes allows two such stalls at most.

The weight engine is ready for a new bundle within 480 cycles of the previous
bundle's first beat, and writes its weights within 480 cycles of the cycle in
which the bundle's first beat leaves the channel input buffer. Its schedule takes
449 cycles, so with channel beats offered back to back the last beats of two
consecutive bundles are accepted 450 cycles apart.
