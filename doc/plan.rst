#########################
Merapi-ULRX specification
#########################

Merapi-ULRX is the uplink MMSE-IRC equalizer and soft demapper of the O-RAN
distributed-unit accelerator, which carries six instances of it. Each instance
serves three 100 MHz carriers at 30 kHz subcarrier spacing (273 PRBs each) with
8 receive antennas and up to 4 layers. It is built flat in ASAP7 as one level,
``ulrx``, whose top module is also ``ulrx``, with a core clock of 1.4 GHz, about
85,000 standard cells and 24 SRAM macros. Configuration is written over APB on
a clock of its own.

Ports, beat formats, registers and the behaviour seen at them are specified in
Merapi-ULRX interface, and this document uses its names. The Merapi-ULRX
requirements hold wherever this document is silent.

==========
The design
==========

Data flow
=========

The fronthaul block sends one block-floating-point PRB of one antenna per beat
on the IQ stream. The decompressor expands the 12 REs of the beat to 16-bit I/Q
and writes them to the antenna buffer, which holds four 4-PRB bundles of all
eight antennas. For each bundle the channel estimator sends the 8x4 channel H
and the 8x8 interference-plus-noise covariance R on the channel stream. The
weight engine factors R = L D L^H by a square-root-free LDL, whitens the
channel, forms the layer Gram matrix G = H^H R^-1 H + I and factors it the same
way. It writes four weight rows of unbiased MMSE-IRC weights to the weight store
and the four post-equalization SINRs to the SINR store.

The equalizer control reads the eight antenna samples of each RE once and one
weight row for each layer. The lanes multiply samples by weights, the combiner
adds the lanes and rounds, and the demapper turns each layer estimate and its
SINR into max-log LLRs. The LLR output packs them eight to a beat for the LDPC
decoder and marks the code-block starts.

Weights and configuration are double-buffered by slot. While the equalizer reads
slot n from one half of the weight and SINR stores, the engine writes slot n+1
into the other half, and each half carries its own configuration set. A half is
given back to the engine only when the equalizer has finished every bundle of
the slot that used it, so the channel stream is held (``s_ch_tready`` low) until
then. An IQ beat is held until the weights of its slot are complete. The
fronthaul block keeps a slot's IQ for that time anyway, because the channel
estimate of a slot comes from that slot's own DMRS. Both input streams carry a
3-bit slot number, and the block pairs IQ with weights by that number, never by
order of arrival.

Load and capacity
=================

One RE of 4 layers takes 4 cycles with 8 lanes, because the lanes complete one
layer a cycle. With fewer layers an RE takes 3.3 to 3.6 cycles (3.6, 3.3 and
3.4 at 1, 2 and 3 layers, from the first to the last LLR of a slot of 3 carriers
of 3 bundles and 4 symbols), which is 389 to 424 M RE/s and stays above the
275 M RE/s load. Below 4 layers the IQ intake sets the rate instead of the
lanes, because the antenna buffer's banks are single-port and hold off the
decompressor's writes in every cycle with a read, so an RE needs one read cycle
and two write cycles (the 48 words of a PRB's eight beats, two at a time).

======================== ================== ==========================================
Quantity                 Value              Derivation
======================== ================== ==========================================
Load                     275.2 M RE/s       3 carriers x 273 PRBs x 12 REs x 28,000
                                            symbols/s
Capacity at 4 layers     350 M RE/s         1.4 GHz / 4 cycles an RE
Equalizer occupancy      79%                275.2 / 350
Bundles in a slot        207                3 carriers x 69 bundles (bundle 68 holds
                                            PRB 272 alone)
Weight time of a slot    99,360 cycles      207 bundles x 480 cycles, 71 us at 1.4 GHz
Symbol period            35.7 us            1 / 28,000 s
======================== ================== ==========================================

A slot's weights are therefore ready within two symbol periods, against the
three that the requirements allow. The throughput is measured by the sustained
workload run of the testbench (section `Targets`_).

The sizing parameter is ``NUM_LANES``. The requirements accept 4 to 8 lanes, and
only the divisors of the eight antennas are built, so the choice is 4 or 8.
Lane k handles antennas k and k + ``NUM_LANES`` (antenna k alone at 8 lanes), so
a layer takes 8 / ``NUM_LANES`` cycles. ``NUM_LANES`` is 8. Four lanes give
175 M RE/s, which serves one carrier (two carriers need 183.5 M RE/s), miss the
latency bound and split the weight row differently. If the first synthesis at 8 lanes lies far
from the planned size, the planned size is corrected, not the lane count.

=====
Units
=====

There is one module per file, named ``ulrx_*``. Cell counts are the plan's first
estimates and will be replaced by the cell counts by unit of the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 16 26 46 12

   * - Unit
     - Module
     - Function
     - Cells
   * - Decompressor
     - ``ulrx_decompress``
     - IQ stream slave, block-floating-point expansion (9-bit mantissas,
       shared 4-bit exponent) to 16-bit I/Q, two beat buffers, writes two banks
       at once
     - 6,000
   * - Antenna buffer
     - ``ulrx_antenna_buffer``
     - 8 banks of 4 bundle slots, read before write on a bank
     - 1,500
   * - Channel input
     - ``ulrx_channel_in``
     - Channel stream slave, loads H and R into the engine, slot and half
       bookkeeping, the rules that follow a core reset
     - 1,500
   * - Weight engine
     - ``ulrx_weight_engine``
     - LDL of R, whitening, Gram matrix, LDL of G, weight rows and SINR, run
       by a sequencer over 4 complex MAC units and one reciprocal unit
     - 35,000
   * - Engine parts
     - ``ulrx_cmac``, ``ulrx_reciprocal``
     - Complex multiply-accumulate, normalized table lookup with one
       Newton-Raphson step
     - in the engine
   * - Weight and SINR stores
     - ``ulrx_weight_store``, ``ulrx_sinr_store``
     - Slot halves, write and read ports, 7:1 read mux of 256-bit rows
     - 4,000
   * - Equalizer control
     - ``ulrx_eq_control``
     - RE sequencing, bank and weight reads, output credits, sideband
       (carrier, symbol, slot, half, modulation, layer, RE parity, first-layer
       flag, slot and symbol boundaries)
     - 2,000
   * - Lanes
     - ``ulrx_eq_lane`` (x ``NUM_LANES``)
     - 16-bit complex multiply of one antenna's sample and weight
     - 24,000
   * - Combiner
     - ``ulrx_eq_combine``
     - Partial sums of lanes 0 to 3 and 4 to 7, final sum per layer,
       rounding
     - 3,000
   * - Demapper
     - ``ulrx_demapper``
     - SINR-scaled max-log LLRs, QPSK to 256QAM, 8-bit saturation
     - 6,000
   * - LLR output
     - ``ulrx_llr_out``
     - Packs LLRs eight to a beat, output FIFO that falls through when empty,
       code-block markers
     - 4,000
   * - Registers
     - ``ulrx_apb_regs``, ``ulrx_config_cdc``
     - APB4 slave, working and applied sets, configuration transfer into the
       core domain
     - 3,000
   * - Wrappers
     - ``ulrx_sram_128x64``, ``ulrx_sram_256x128``, ``ulrx_sram_256x64``,
       ``ulrx_clock_gate``, ``ulrx_sync``, ``ulrx_reset_sync``
     - SRAM macros, ICGx1 clock gates, two-flop synchronizers
     - small
   * - Package
     - ``ulrx_pkg``
     - Configuration types and constants
     - none

The table sums to about 90,000 cells against the 85,000 of the requirements.
The weight engine was synthesized first, because its budget rests on banking its
matrix registers by the MAC unit that reads them, so that no operand port
selects among all entries.

The first synthesis corrected the planned size. The engine alone came to 68,473
cells, most of it in its sixteen 24x24 multipliers, and to 57,780 once each
complex product took three multipliers in carry-save form. The whole design then
synthesized to 99,621 cells (engine 51,706 in the flat netlist, lanes 22,583,
demapper 6,799, LLR output 5,156, the rest under 2,000 each). The planned size
is therefore about 100,000 cells, within the 110,000 that sign-off fits in one
level. The locked limit states 170,000 cells as the planned size, twice that of
the requirements.

The engine holds its matrices in registers and writes them in place (R becomes
L and D, H becomes the whitened channel, G becomes its factors). It takes no new
bundle while it computes. The LDL column recursion (accumulate, reciprocal,
scale) is a loop that the bundle rate leaves no room to pipeline away. It is
planned at about 16 cycles a column, so the 8x8 and 4x4 factorizations take
about 190 of the 480 cycles of a bundle.

=====================
Pipeline and latency
=====================

The equalizer issues one layer of one RE a cycle. At the first layer of an RE
it reads the eight banks (a bank word holds two REs, so each word is read
twice), and at every layer it reads one weight row and the SINR word of the
bundle. The sideband (carrier, symbol, slot, half, modulation, layer, RE parity,
first-layer flag and the slot and symbol boundaries) travels in a register
pipeline beside the data (``stage`` in ``ulrx_eq_control``). SINR and
code-block markers therefore stay aligned with their RE even where the
configuration changes between slots, because the output looks up the code-block
set of the half that the sideband names.

Edges are numbered from the edge at which the macros sample the read address of
an RE's first layer, which is edge 0. The read issue is registered in
``ulrx_eq_control`` one edge earlier, at edge -1, and the macros take their
enables and addresses from those registers through logic only. The table gives
the registers of the RE's path that each edge loads, up to the edge at which
its beat moves, and the edges at which the beat's credit comes back. The rows
from edge 10 on are those of a layer that completes its beat and finds the FIFO
empty.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Registers loaded at that edge
     - Step
   * - -1
     - ``ulrx_eq_control``: ``bank_read_valid``, ``bank_read_addr``,
       ``weight_read_valid``, ``weight_read_row``, ``sinr_read_valid``,
       ``sinr_read_addr``, ``space``, ``stage[0]``, ``stamp[0]``
     - Read issue registered, LLR credit taken
   * - 0
     - ``u_antenna_buffer/u_bank<k>``, ``u_weight_store/u_pair<p>_lo`` and
       ``_hi``, ``u_sinr_store/u_half<h>`` (address sampled, word on
       ``rd_out``), ``read_pending`` of ``ulrx_antenna_buffer``,
       ``read_select`` of ``ulrx_weight_store`` and ``ulrx_sinr_store``
     - Bank read, weight-row read and SINR read
   * - 1
     - ``read_data`` of ``ulrx_antenna_buffer``, ``ulrx_weight_store`` and
       ``ulrx_sinr_store``, ``stage[2]`` (``sideband_c2``)
     - Macro outputs registered beside the macros (weight rows after the 7:1
       mux)
   * - 2
     - ``ulrx_eq_lane``: ``first_sample``, ``second_sample``,
       ``first_negative``, ``first_one``, ``first_two``, ``second_negative``,
       ``second_one``, ``second_two``. ``ulrx_demapper``: ``sinr``
     - Samples and Booth digits of the weights registered at the lanes, SINR of
       the layer selected
   * - 3
     - ``ulrx_eq_lane``: ``product_sum``, ``product_carry``
     - Complex products, each as a sum and a carry word
   * - 4
     - ``ulrx_eq_combine``: ``partial_i_sum``, ``partial_i_carry``,
       ``partial_q_sum``, ``partial_q_carry``. ``ulrx_demapper``:
       ``scale_constant``
     - Sum of the eight lanes, four of its six carry-save levels
   * - 5
     - ``ulrx_eq_combine``: ``x_rounded_i``, ``x_rounded_q``.
       ``ulrx_demapper``: ``scale_part``, ``grid_negative``, ``grid_single``,
       ``grid_double``, ``grid_offset``
     - The last two levels, final addition and rounding
   * - 6
     - ``ulrx_demapper``: ``grid``, ``saturated``, ``scale_s6``
     - Grid product of x as three carry-save words, LLR scale k of the SINR
   * - 7
     - ``ulrx_demapper``: ``magnitude``, ``scale_negative``, ``scale_single``,
       ``scale_double``, ``scale_3``, ``scale_5``, ``scale_7``
     - Grid coordinate, with the 16-bit saturation of x
   * - 8
     - ``ulrx_demapper``: ``scaled``, ``above_half``, ``above_one``,
       ``above_three_half``, ``offset_f2``, ``offset_f4_low``,
       ``offset_f4_high``, ``offset_f6``
     - SINR scaling, the grid coordinate times k
   * - 9
     - ``ulrx_demapper``: ``llr``. ``ulrx_eq_control``: ``stage[10]``
       (``sideband_llr``), ``stamp[10]``. ``ulrx_llr_out``: ``emit``
     - LLR terms and saturation, beat completion known a cycle ahead
   * - 10
     - ``ulrx_llr_out``: ``head``, ``head_valid``, ``head_last``,
       ``residue``, ``residue_pairs`` (``entry[write_pointer]`` and ``count``
       instead of the head when the FIFO holds beats)
     - Packing into the output register at the head of the output FIFO
   * - 11
     - ``ulrx_llr_out``: ``beat_sent``
     - The beat moves with ``m_llr_tready`` high
   * - 12
     - ``ulrx_eq_control``: ``space``
     - The beat's credit counted again
   * - 13
     - ``ulrx_eq_control``: the registers of edge -1
     - The next issue that needs that credit registered

Packing has no register of its own. It is the logic in front of the output
register, which is loaded at edge 10, and the beat spends the eleventh cycle in
the output register before it moves.

Latency
=======

Latency is counted from the bank read of an RE, edge 0, to the edge at which the
output beat that carries the first LLR of that RE moves, with ``m_llr_tready``
high. The bound is 15 cycles. Note that the count starts at the bank read and
not at edge -1, where the issue is registered and the credit taken. Counted
from edge -1 every figure below would be one cycle longer, and QPSK with a
stall would miss the bound.

A beat leaves only when it is full. With the FIFO empty, the beat moves at edge
11 plus the layer cycles that fill it after the RE's first layer:

========== ============ =============== ======== ============== ===============
Modulation LLRs a layer Further layer   Latency  With a pair-3  Worst after a
                        cycles                   stall          stall of the
                                                                LLR stream
========== ============ =============== ======== ============== ===============
QPSK       2            3               14       15             15
16QAM      4            1               12       13             13
64QAM      6            1               12       13             15
256QAM     8            0               11       11             13
========== ============ =============== ======== ============== ===============

The further layer cycles are the same at 1 to 4 layers, because with fewer
layers the next REs fill the beat. A bundle always carries a whole number of
beats, so no beat waits for the next bundle.

A weight write on store pair 3 can stall the read issue for one cycle (section
`Shared memory ports`_). The whole issue waits, bank read included, so a stall
before an RE's bank read does not count in its latency. The engine spaces its
weight-row writes at least 4 cycles apart, so at most one write can stall the
three issues that follow a bank read. At 256QAM the first layer fills the beat
alone, and a stall cannot reach it.

The last column covers an RE whose first layer is issued just as
``m_llr_tready`` returns high after a stall on the LLR stream. The FIFO then
still holds beats, and the credit may be short. The credit of 14 beats leaves
at most 13 whole beats ahead of the RE's beat when its first layer is issued.
They move at edges 0 to 12, so on their account the RE's beat moves no later
than edge 13. The credit is always a
multiple of 8 LLRs less the LLRs already in the beat being filled, so a layer of
2, 4 or 8 LLRs always fits it and only 64QAM can wait for credit inside a beat.
When the first layer of a 64QAM RE leaves its beat holding 6 LLRs, the credit
can be 2 LLRs. The next layer then waits for the credit of the beat that moves
at edge 0, which is counted at edge 1, and is registered at edge 2 instead of
edge 0. 64QAM thus reaches 14 cycles, and 15 with a pair-3 stall.

The worst case is therefore 15 cycles, with QPSK and one stall, or 64QAM with
one stall as ``m_llr_tready`` returns. It meets the bound with no cycle to
spare. The eleventh cycle was added for timing. The lanes leave their products
in carry-save form, the combiner's two cycles share the sum of the lanes, and
the demapper's grid product has a cycle of its own. Any further stage on this
path breaks the bound.

LLR credit
==========

The output FIFO holds ``LLR_FIFO_DEPTH`` beats, the output register and the
entries behind it. The credit (``space`` in ``ulrx_eq_control``) is kept in
LLRs and starts at 8 LLRs for each beat of depth. An issue takes the LLRs of its layer
(2, 4, 6 or 8) at edge -1, and every beat that moves returns 8. The read issue
waits while the credit is less than the LLRs of one layer, so a stall on
``m_llr_tready`` stops reads and loses nothing, and the FIFO never holds more
beats than its depth.

The round trip of a credit is counted from the table, for a 256QAM layer whose
beat moves at edge 11:

* the credit falls at edge -1, with the issue,
* the beat moves at edge 11, which also registers ``beat_sent``,
* the credit is counted again at edge 12,
* the next issue that uses it is registered at edge 13.

A credit thus returns to the issue 14 cycles after it was taken. 256QAM at 4
layers must issue a layer every cycle, which makes one beat a cycle, so 14 beats
are in the loop at once and the depth must be at least 14 beats. At exactly 14
the credit stands at 8 LLRs after every edge in that steady state, with no
beat to spare. With a depth of D beats, at most D - 1 whole beats are ahead of
an RE's beat when its first layer is issued. After a stall they move at edges 0
to D - 2, so the latency bound holds up to a depth of 16 beats.
``LLR_FIFO_DEPTH`` is 14 beats, the output register and 13 entries, and the
credit starts at 112 LLRs.

With ``m_llr_tready`` high the FIFO drains one beat a cycle and the pipeline
makes at most one beat a cycle, so once the beats held by a stall have left, the
credit never runs out. Only in the first cycles after a stall can the issue
wait, as in the 64QAM case above.

Design assertions
=================

Three design assertions check these figures in every bench run. The latency
assertion in ``ulrx_llr_out`` counts as the table does. Each layer carries a
stamp, loaded at edge -1 with the value that the cycle counter ``cycle_stamp``
takes at that edge. When a beat that carries the first LLR of an RE moves, the
counter in the cycle that ends with the move, less the oldest such stamp in the
beat, is the edge of the table at which the beat moves (11 for 256QAM with the
FIFO empty). The assertion requires at most 15. It checks every RE for which ``m_llr_tready`` was
high in every cycle from edge -1 to the move. Stamps are 6 bits, so a latency is
known modulo 64.

The credit assertion, also in ``ulrx_llr_out``, is armed once the FIFO entries
behind the output register have been empty with ``m_llr_tready`` high for the
depth plus two cycles (16). Every beat in flight was then issued within one
round trip, and the read issue must not wait for a credit. A further assertion
in ``ulrx_weight_engine`` checks that each bundle's weights and SINR are written
within 480 cycles of the acceptance of its first beat, when its nine beats
arrive back to back.

========
Memories
========

The 24 macros are single-port. A read returns the word in the cycle after the
address is sampled, and a write replaces the whole word. The kit ships an empty
model for ``fakeram7_128x64``, and its models of the two others combine a write
with the old word, so the testbench uses the project's own behavioural models of
all three. Timing of all three macros comes from typical-only views, which
signoff derates by 10%. Every timing figure that rests on them is an estimate.

============== ================= ===== =========== ========================================
Memory         Macro             Count Size (um)   Organization
============== ================= ===== =========== ========================================
Antenna buffer fakeram7_128x64   8     16.72x21.6  One bank per antenna, a word holds 2 REs
                                                   of 32 bits, 4 bundle slots of 24 words
Weight store   fakeram_256x128   14    16.72x84    7 pairs, a row is one layer's 8 complex
                                                   weights (256 bits), 1,792 rows in halves
                                                   of 896
SINR store     fakeram_256x64    2     16.72x42    One macro per slot half, a word holds 4
                                                   layers x 16 bits of one bundle
============== ================= ===== =========== ========================================

Antenna buffer
==============

Bank k (``u_antenna_buffer/u_bank<k>``) holds antenna k. Bundles take the four
bundle slots in turn, and slot j occupies words 32j to 32j+23. Within a slot,
PRB p of the bundle occupies words 6p to 6p+5, two REs a word in subcarrier
order, the lower RE in bits [31:0]. An RE holds its in-phase sample in the low
16 bits and its quadrature sample in the high 16 bits. Bundle 68 fills words
0 to 5 of its slot. The buffer uses 96 of the 128 words of a bank.

Weight store
============

A weight row holds the weights of one layer for the eight antennas of one
bundle, as defined in section "Numeric formats" below. The row address is::

   row = half * 896 + (carrier * 69 + bundle) * 4 + layer

Row r lies in pair floor(r / 256) at word r mod 256. Macro
``u_weight_store/u_pair<p>_lo`` holds bits [127:0] of the row (antennas 0 to 3)
and ``u_pair<p>_hi`` bits [255:128] (antennas 4 to 7). Each half uses rows 0 to
827 of its 896, and layers at or above a carrier's layer count are written but
never read.

Row 1791 is the last of half 1, so pair 7 (rows 1792 to 2047) has no macros.
No committed configuration addresses it, because a bundle map past its range is
never applied (Merapi-ULRX interface, section "Registers"). A read of pair 7
enables no macro and leaves the weight row register as it was.

Pair 3 holds rows 768 to 1023, which belong to both halves. Rows 768 to 827 are
carrier 2, bundles 54 to 68 of half 0, and rows 896 to 1023 are carrier 0,
bundles 0 to 31 of half 1. Rows 828 to 895 are unused. For example, layer 1 of
carrier 2, bundle 60 in half 0 is row 793, and layer 3 of carrier 0, bundle 5 in
half 1 is row 919. Both lie in pair 3, so the engine can write one while the
equalizer reads the other.

SINR store
==========

The SINR word of a bundle lies at address carrier * 69 + bundle in the macro of
its half (``u_sinr_store/u_half<h>``), and holds the SINR of layer l at bits
[16l+15:16l]. Each half uses 207 of its 256 words. The engine's SINR address is
the 9-bit value {half, carrier * 69 + bundle}.

Shared memory ports
===================

The engine only writes the half that the equalizer does not read. A write and a
read can therefore meet on a weight-store pair only in pair 3, and never in the
SINR store, whose halves are separate macros.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Weight write and read on pair 3 in one cycle
     - The write goes first and the read issue waits one cycle. The engine's
       weight-row writes are at least 4 cycles apart, so a bundle costs the
       equalizer at most four cycles, at most one stall falls between an RE's
       bank read and the layer that completes its first beat, and the engine
       keeps its 480 cycles.
   * - Bank read and decompressor write on one bank in one cycle
     - The read goes first and the write waits.

==========
Arithmetic
==========

.. include:: numerics.rst

Derivation of the widths
========================

The formats above are chosen so that every stage keeps the exact result of its
inputs up to the one rounding and saturation that the stage names. The table
gives the width of each value and of the exact intermediate sums that the
hardware must carry to match the model bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Value
     - Bits
     - Why
   * - Decompressed sample m * 2^e before saturation
     - 24
     - A 9-bit mantissa shifted by up to 15. Exponents 0 to 7 never saturate
       (256 * 2^7 = 2^15), and larger ones saturate to 16 bits.
   * - IQ sample, weight, estimate x
     - 16, f = 12
     - The requirements set 16-bit I/Q and 16-bit lanes. The same fraction on
       all three lets the lane product come back to f = 12 by one shift.
   * - Lane product, one part
     - 33
     - A 16x16 product needs 32 bits, and the real or imaginary part of a
       complex product adds two of them.
   * - Partial sum of four lanes
     - 35
     - Four products add 2 bits.
   * - Equalizer sum A
     - 36
     - Eight antennas add 3 bits. The sum is exact, so the order of the
       partial sums does not change it.
   * - Engine matrices
     - 24, f = 12
     - H and R enter by sign extension at the same fraction, with no shift.
       The 12 integer bits give a range of +-2048, which holds the diagonal of
       G = H^H R^-1 H + I up to 33 dB of matched-filter SINR. A 24x24 multiplier
       fits in two pipeline stages at 714 ps.
   * - Engine product
     - 48
     - A 24x24 product with f = 24.
   * - Engine sum of products
     - 52
     - 48 bits, 1 more for the complex part, and 3 more for at most 8 terms.
       The sums of steps A to D have at most 8 terms (7 products and the scaled
       input term, or 8 products in step C), and the scaled input term
       (at most 2^35) lies far inside this range. rnd(sum, 12) leaves 40 bits,
       which sat24 reduces.
   * - scale(y, m, s) product
     - 40
     - A 24-bit y times a 16-bit unsigned mantissa. The shift s = n + 4 runs
       from 4 (x = 1) to 26 (x close to 2^23).
   * - Reciprocal internals
     - 16, 32, 48
     - t and r0 are 16 bits. e = t * r0 and d = 2^32 - e lie near 2^31 and fit
       32 bits. r0 * d needs 48 bits, and r1 = r0 * d / 2^31 needs 17 bits
       before it is limited to 2^16 - 1.
   * - Grid coordinate u
     - 20
     - abs(x * C) is at most 32768 * 53405 < 2^31, and dropping 12 bits leaves
       abs(u) <= 427,240 < 2^19. No saturation is needed before the bit
       functions.
   * - Bit functions f0 to f6
     - 20
     - Each is a constant of at most 32768 minus an absolute value of at most
       427,240, which stays within +-2^19.
   * - Max-log scale k
     - 16, unsigned
     - SINR < 2^16 and K <= 2^16 give SINR * K < 2^32, and rnd(., 16) leaves
       at most 65,535.
   * - LLR product f * k
     - 36
     - 20 bits times 16 unsigned bits, with f = 20. rnd(., 18) gives f = 2,
       which sat8 reduces.
   * - SINR
     - 16, f = 8, unsigned
     - 0 to 255.996 (24.1 dB) in steps of 1/256.
   * - LLR
     - 8, f = 2
     - The decoder takes 8-bit LLRs. Two fractional bits give a step of 1/4
       and a range of -32 to 31.75.

The weight width follows from the units. A weight maps a sample in the units of
the IQ stream to an estimate in the units of the unit-power constellation, so
its size is the inverse of the channel gain. For one layer received with equal
gain g on all eight antennas and white noise, the unbiased weights are about
1/(8g) each. With a range of +-8 they saturate only below g = 1/64, which is a
signal 64 LSBs in size, 54 dB below the sample's full scale.

The estimate x has a range of +-8 against an outer 256QAM level of
15 / sqrt(170) = 1.15, which leaves room for noise and for the unbiasing gain.
Its rounding error, uniform within half an LSB on each part, has a power about
80 dB below the constellation's unit power.

The reciprocal starts from a 64-entry table whose error is at most about 2^-7
relative, at the widest segment. One Newton-Raphson step squares that to about
2^-14, and the floors in the normalization of x and in r1 add about 2^-15 each,
so m * 2^-s matches 1/x to about 13 bits.

The SINR is computed from g = Ginv(l, l) in units of 2^-20, and
SINR = 2^20/g - 1. At 24 dB g is about 4,100, so one step of g moves the SINR
by 0.001 dB, well below the 1/256 resolution of the SINR word itself. Ginv and
Y carry 20 fractional bits for this reason: with 12, g would be 16 at 24 dB and
one step of it 0.26 dB.

Accuracy
========

The bit-exact model is compared with a double-precision MMSE-IRC reference by
``python3 model/accuracy.py``. It draws 1,000 random bundles (seed 2024) with 1
to 4 layers, a random modulation, noise variance 0.05 to 0.3, 0 to 2
interferers of power 0.5 to 2 and a channel rms of 0.7. The weights, SINR,
estimates and LLRs of the model are compared with the reference, and the script
fails when the 99th percentile or the maximum of an error passes its bound. The
estimate error to noise is the power of the fixed-point error of x over the
post-equalization noise power (1/SINR) of the reference, for each layer of a
bundle.

The bounds follow from one requirement: at the 99th percentile the fixed-point
error of the estimate must stay 30 dB below the post-equalization noise, so
that it costs less than 0.005 dB of SINR. The weight, SINR and LLR bounds are
the errors that go with that margin. The command printed:

.. code-block:: text

   quantity                          samples     median        p99        max    bound p99  bound max
   weight error, relative               2446   0.001236   0.006281   0.009369         0.01       0.02
   SINR error, dB                       2446   0.001266    0.01428    0.03952         0.03        0.1
   estimate error, LSB (2^-12)         29352      2.707      10.87      33.54           24         64
   estimate error to noise, dB          2446     -50.55     -40.71     -38.36          -30        -25
   LLR error, LSB (1/4)               148728     0.2465     0.5198      1.307            1          2
   PASS

With the option ``--self-test-break`` the same script replaces the reciprocal
with one that skips its Newton-Raphson step, and every bound fails.

Y and Ginv are kept with 20 fractional bits (steps F to H). With 12 fractional
bits, as first written, their entries (about 1/G) kept only 10 to 50 LSBs, the
weight error reached 1.3% at the 99th percentile and the estimate error came to
18 dB below the noise.

Above the operating range the error grows. With noise variance 0.01 to 0.05
(``python3 model/accuracy.py --noise 0.01 0.05 --bundles 500``) the estimate
error stays 29 dB below the noise at the 99th percentile, but the SINR word
saturates at 24 dB (65535 with 8 fractional bits), so LLRs of layers above that
SINR are scaled lower than the double-precision ones and the LLR bound fails:

.. code-block:: text

   quantity                          samples     median        p99        max    bound p99  bound max
   weight error, relative               1251   0.005082     0.0349    0.06638         0.01       0.02  FAIL
   SINR error, dB                       1207   0.005624    0.08341     0.1532         0.03        0.1  FAIL
   estimate error, LSB (2^-12)         15012      3.315      17.38      39.14           24         64
   estimate error to noise, dB          1251     -41.57     -28.73     -22.76          -30        -25  FAIL
   LLR error, LSB (1/4)                73824     0.2125      5.668         72            1          2  FAIL
   FAIL: weight_relative, sinr_db, estimate_to_noise_db, llr_lsb beyond the bound

This is a limit of the SINR format, not of the weights. A decoder fed by this
block sees at most 24 dB of post-equalization SINR.

=========================
Clocks, resets and modes
=========================

Clocks and modes
================

The block has two clocks with no timing relation between them. The core clock
``core_clk`` enters at port ``clk`` and the register clock ``apb_clk`` at port
``apb_pclk``. Timing is signed off in two modes.

======== ==================== ==================== ==================
Mode     core_clk             apb_clk              Held
======== ==================== ==================== ==================
func     0.714 ns (1.4 GHz)   10 ns (100 MHz)      ``scan_en`` = 0
shift    10 ns                10 ns                ``scan_en`` = 1
======== ==================== ==================== ==================

Every clock in both modes has an uncertainty of 21 ps for setup and 8 ps for
hold. The slow corner is SS at 0.63 V and 100 C. Signoff applies 5% OCV to the
cells and 10% to the three macros, whose views are typical only. The core clock
tree must hold skew within 60 ps and reach an insertion delay of 380 ps at SS,
within 370 to 390 ps, to balance with the neighbouring blocks' trees of 380 ps.
The insertion delay is the mean clock arrival at the registers, the point from
which the port budgets count, as sign-off times them. The mean lies within
10 ps of the neighbours' 380 ps, and Merapi-ULRX integration notes give the
measured difference, by which the chip moves the budgets at the boundary. A tree that comes out shorter is delayed at its
root by buffers, and the last of them is sized to bring the mean nearest 380 ps. The memories' clock pins stay
on the tree as sinks of the tree builder, which clocks them within the spread
of the registers, and a memory that comes out early gets delay buffers in
front of its pin. Each clock gate's registers must come out at the registers'
mean as a group, so a gate hung too low moves up a level and one hung too high
gets delay buffers in front of its clock pin. The registers on port paths must
lie within 5% of the period of the mean.

Port delays count from the mean clock arrival at the registers. Every port is
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

============================ ======= ================ ==================
Ports                        Mode    Input and output Clock
============================ ======= ================ ==================
``s_iq_*``                   func    285 ps           core_clk
``s_ch_*``                   func    355 ps           core_clk
``m_llr_*``                  func    285 ps           core_clk
``apb_*``                    func    5 ns             apb_clk
``scan_en``, chains 0 to 14  func    285 ps           core_clk
``scan_*`` of chain 15       func    285 ps           apb_clk
every port                   shift   3 ns             its clock
============================ ======= ================ ==================

The resets ``rst_n`` and ``apb_presetn`` are asynchronous at the pins and reach
only the first flop of their synchronizers. Each is bounded by one period of
its own clock (714 ps and 10 ns) from the pin, and has no hold relation.

The channel stream's input delay is the larger one because the channel
estimator is further away than the fronthaul block, so less of the period is
left inside the block for its input paths.

Clock-domain crossings
======================

Signals cross between the clocks only at these points:

* The configuration request into the core and the acknowledge back, each
  through a two-flop ``ulrx_sync``.
* The core's request for the applied set after a core reset, and the status of
  a committed configuration (``STATUS[1]``), into the APB domain, each through
  ``ulrx_sync``.
* The applied set, which the core copies into its staging set only under the
  handshake (section `Configuration transfer`_), while the set cannot change.

The paths into the first flop of each synchronizer and from the applied set into
the staging set are constrained by a datapath-only maximum delay of one core
period instead of by the clock edges, because the two clocks have no relation to
time them against. The request rises no earlier than the applied set changes,
and the core copies the set two synchronizer stages after the request rises, so
the bound of one core period makes sure that the copy sees the new set. No scan
chain crosses a clock domain, so the shift mode adds no crossing.

Resets
======

The core reset ``rst_n`` and the APB reset ``apb_presetn`` are active low and
asynchronous at the pins. Each is sampled by a two-flop ``ulrx_reset_sync`` in
its own domain and then acts synchronously, so every flop of the design is a
plain D flop that scan can replace. Because the synchronizer samples the pin, a
reset must be held low while its clock runs, for the three edges that
Merapi-ULRX interface, section "Reset of one domain alone", asks, and the
synchronized reset follows the pin two cycles later. The
synchronized reset also forces every clock gate of its domain open, so that it
reaches flops behind a closed gate.

A reset of one domain alone has these effects. The port-level rules, including
the way traffic is taken up again, are stated in Merapi-ULRX interface, section
"Reset of one domain alone".

* A core reset clears all traffic state, drops bundles in flight and marks both
  halves of the stores free. The input streams are not ready and the LLR stream
  is not valid while it lasts and until a committed configuration is in place.
  ``s_iq_tready``, ``s_ch_tready`` and ``m_llr_tvalid`` are registered and then
  gated with the synchronized reset, so they fall in the cycle before the edge
  that clears the logic behind them, and no transfer completes into logic that
  is being reset.
  When it ends, the core asks the APB domain for the applied set, which software
  applied last, and takes it by the configuration transfer without software
  action. It then takes up traffic at a slot boundary, so the first LLRs after a
  core reset start a slot. The applied set is kept in the APB domain for this
  reason, so that a reload never gives the core a set that software did not
  apply.
* An APB reset returns the registers and the applied set to their reset values
  and cancels a pending transfer whose request has not yet reached the core.
  A request that has reached the core is committed, because the core copies
  the set within a few core cycles (section `Configuration transfer`_). The core
  keeps running on its committed set.

======================
Configuration transfer
======================

Software writes the working set of registers and then writes 1 to
``CTRL.APPLY``. The working set is copied into the applied set in the APB
domain, and the applied set is carried into the core by a four-phase handshake:

======= =====================================================================
Phase   Action
======= =====================================================================
1       The APB domain raises the request.
2       The core sees the synchronized request rise and copies the applied set
        into its staging set. Three core cycles later it commits the staging
        set if the request is still high, and discards it otherwise. After a
        commit it raises the acknowledge.
3       The APB domain sees the acknowledge and lowers the request.
4       The core sees the request low and lowers the acknowledge. When the APB
        domain sees the acknowledge low, the transfer is complete and
        ``CTRL.APPLY`` reads 0.
======= =====================================================================

While the transfer is pending, writes to the working set and to ``CTRL`` are
refused with ``apb_pslverr``, so the applied set stays still while the core
copies it. An APB reset changes the applied set and lowers the request on the
same ``apb_clk`` edge, while the synchronized request in the core still reads 1
for two or three core cycles. The three-cycle check sees the request low in that
case, so a copy of defaults or of a mix of bits is never committed. Three core
cycles (2.1 ns) are far shorter than one ``apb_clk`` period, so a transfer that
is not disturbed always passes the check.

The committed set becomes the configuration of the next slot whose first channel
beat the core accepts, and it is stored with that slot's half. The equalizer
uses each half's own set, and modulation and layer count travel with each RE in
the sideband. A change between back-to-back slots therefore never touches a slot
in flight.

After a core reset the core requests the applied set itself, by the same
handshake. Both input streams stay held until that set is committed, and
``STATUS[1]`` reads 1 from then on.

Carrier indices are two bits wide, and index 3 is never formed. Every lookup by
carrier index (settings, bundle map and code-block counts) reads zero settings
for index 3, that is a disabled carrier without bundles or code blocks. In the
same way the decompressor's word select reads zero for words 6 and 7, past the
six mantissa words of a beat, and the output FIFO reads zero for pointer values
past its last entry. None of these values reaches a port, but every read of the
RTL is defined, so that a netlist is proved equal to the RTL with unknown values
compared as values.

=========================
Scan and clock gating
=========================

The design has full scan in 16 chains. Chains 0 to 14 hold the ``core_clk``
flops, balanced to within one flop, and chain 15 holds the ``apb_clk`` flops, so
no chain crosses a clock domain. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and shifts at 100 MHz in the shift mode with ``scan_en`` at 1.
The flops are replaced by ``SDFHx1_ASAP7_75t_R`` after the floorplan and
stitched by location after the first global placement. That flop has only a QN
output, so each stage inverts and the shift simulation expects the inversion. No
chain ends on the first stage of a synchronizer, because that flop can be
metastable after a capture. ``scan_en`` is given a buffer tree.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``ulrx_clock_gate``, one
level deep. Each gate has ``scan_en`` on its test enable (SE) and its enable
forced by the synchronized reset of its domain, so the gates are open during
shift and during reset. These gates are instantiated in the RTL:

* One for each of the weight engine, the lanes with the demapper, and the
  decompressor.
* One for each wide register group that shares an enable (the engine's matrix
  banks, the decompressor's beat buffers and the stores' write data), placed
  beside the unit's gate and never driven by it.

Synthesis infers no further gates. A gate inferred by synthesis would have its
test enable tied low, and in the shift mode its enable would come from flops
that are shifting, so chain bits would be lost. The flow's scan check fails if
any gate's test enable is not on ``scan_en``.

=========
Floorplan
=========

Outline and size
================

The outline is an L around the accelerator's SRS and PRACH block, which takes
the northeast corner, 35% of the width and 40% of the height. The notch has no
rows, cells, wires or supply shapes on any layer. The outline is sized from the
first synthesis and fixed at RTL freeze.

Utilization counts cells, taps and macros over the core area of the L, and the
starting utilization is 58%. The first estimate is:

============================ ================ ========================================
Quantity                     Value            Derivation
============================ ================ ========================================
Weight store macros          19,663 um2       14 x 16.72 x 84
SINR store macros            1,404 um2        2 x 16.72 x 42
Antenna buffer macros        2,889 um2        8 x 16.72 x 21.6
Macro area                   23,956 um2       sum of the above
Cell area                    about 17,000 um2 plan estimate, with scan and padding
Core area of the L           about 70,600 um2 (23,956 + 17,000) / 0.58
Bounding box                 230 x 370 um     first estimate
Notch                        80.5 x 148 um    0.35 x 230 by 0.40 x 370
Area of the L                73,186 um2       85,100 - 11,914, with about 2,600 um2
                                              left for the margin around the core
============================ ================ ========================================

The first synthesis replaced the cell estimate, and the outline was fixed at
RTL freeze from the synthesis of the frozen RTL (105,280 cells). With every
flop replaced by its scan twin and with the taps and endcaps, the cells, taps
and macros need about 41,500 um2, which is 58% of the L core of 71,558 um2
(227.34 x 366.93 um less the notch). The outline
keeps the plan's proportions and is:

============================ ================ ========================================
Quantity                     Value            Source
============================ ================ ========================================
Die                          229.50 x 369.09  floorplan of run route-6
Notch (northeast)            80.30 x 147.69   35% and 40%, snapped to sites and rows
Core margin                  1.08 um          inside the die on every side
Starting utilization         58.0% of the L   ``scripts/check_floorplan.py``, route-6
============================ ================ ========================================

The first synthesis (99,621 cells) had given 225.0 x 362.1 um at 58.7%; the
restructure of the lanes and the demapper for timing added 5.5% of cells and
took that outline to 60.3%, so it was widened in proportion.

The seven macros of a row take 162.4 um. The first faces west across the bank
channel of 16.2 um, and the other six form facing pairs around three pin
channels of 14.04 um, with gaps of 1.08 um between their backs. The row then
ends about 32 um short of the core's east edge, which leaves the east strip for
the SINR store (16.72 um wide) and the last stages. The eight banks stand in the west
column at a 22.14 um pitch, mirrored so that their pins face east.

Regions
=======

The floorplan follows the data flow. Each lane sits next to its half of the
weight row and its own antenna bank, and the partial sums of the two lane
halves meet at the final sum in the east strip.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - North arm, west of the notch
     - Weight engine and channel input, beside the channel pins on the west
       edge, and lanes 4 to 7 along the arm's south side
   * - West column of the south band
     - The 8 antenna banks stacked against the west edge with their pins
       facing east, banks 4 to 7 at the top, and the decompressor beside them
       and the IQ pins
   * - Centre of the south band
     - The weight store in two rows of seven macros. The row for bits 0 to 127
       (antennas 0 to 3) lies against the south edge with lanes 0 to 3 above
       it. The row for bits 128 to 255 (antennas 4 to 7) lies above lanes 0 to
       3, with lanes 4 to 7 on its north side in the arm.
   * - East strip of the south band
     - SINR store, final sum, demapper and LLR output, beside the LLR pins

The plan estimates that the lanes fill about 40% of their regions this way,
where a single band between the two rows would be about 65% full. Each row's
7:1 read mux of 128 bits sits in its pin channels. The utilization of each
region is reported by the project's placement script.

Macros stand upright (R0 or MY), with their pins on M4 on a long side. They are
placed in facing pairs around pin channels, or flush against the core edge with
their pins facing inward. No macro is rotated by 90 degrees. Every macro has a
halo, and its channel leaves room for about five hold buffers on each input.

The plan estimates the read from a weight-store macro through the 7:1 mux into
the register beside the macros at about 505 ps of the 714 ps period, with the
10% derate. This is an estimate on typical-only views, and the timing of the
first placement will replace it.

Pins
====

============================= ================== =====
Edge                          Interface          Pins
============================= ================== =====
West, north part              Channel stream     272
West, between the streams     ``clk``            1
West, south part              IQ stream          280
East, below the notch         LLR stream         88
South                         APB4               90
South                         Scan               33
South                         ``rst_n``          1
North and the notch           none               0
============================= ================== =====

The 765 pins are placed on M4 on the west and east edges and on M5 on the south
edge, so that no pin lies on M6 or M7, where the reserved tracks are. The clock
enters on the west edge between the two input streams, near the height of the
centre of the sinks.

==========
Power grid
==========

The standard-cell rows are strapped by rails on M1 and M2. A mesh on M8 and M9
carries power over the block and is fed at the block's M9 pins. Via stacks join
the rails and the macros' M4 supply straps to it through the layers between. The
stacks avoid the reserved tracks of M6 and M7, and no supply shape lies in the
notch. The pitch and width of the mesh are set by the grid script to meet the
drop.

The static IR drop must stay within 3% of the supply on each rail, measured by
signoff at the typical corner's 0.70 V (21.0 mV), with the workload's power. The macros are modelled at their
estimated power:

============================= ===== ============ ============
Macro                         Count Power each   Total
============================= ===== ============ ============
fakeram_256x128               14    2.2 mW       30.8 mW
fakeram_256x64                2     1.4 mW       2.8 mW
fakeram7_128x64               8     1.0 mW       8.0 mW
All macros                    24                 41.6 mW
============================= ===== ============ ============

These are estimates, and the drop that rests on them is an estimate too. The
power of the cells comes from the activity of the sustained workload run.

The drops of the block and of the chip add at every cell, and the specification
gives 3% per rail to both together. From release 1.3 the block keeps its own
drop, measured from its M9 pins at the typical corner (0.70 V), to 2.0% per rail
(14.0 mV), and the chip's grid from its supply to the block's pins has the other
1.0% (7.0 mV). The 3% of the locked limits stays the sign-off bar of every
configuration, and the 2.0% share is a goal of ``ulrx_eco2``.

VDD hot spot of release 1.2
===========================

Release 1.2 drops 2.62% (18.3 mV) on VDD at one spot, the west end of the row
rail at y = 154.17 um in the channel between the antenna banks and
``u_pair0_hi``. VSS drops 1.30% at most. Releases 1.1 and 1.2 therefore meet
the 3% limit but not the block's 2.0% share on VDD. Only 23 instances exceed
2.0%, all on that rail between x = 19.8 and 21.5 um.

The grid's M8 straps run east and west at a 16 um pitch, 1.6 um wide, VDD from
y = 8.28 + 16k um and VSS from y = 4.28 + 16k um, and its M9 straps north and
south at 16 um, VDD from x = 8.28 + 16k um and VSS from x = 4.28 + 16k um. The bank
column's own grid has 1.0 um M8 straps with 1.0 um between the rails. M5 straps
of each rail stand every 5.4 um. The channel holds cells from the banks' halo at
x = 19.80 um to the VDD M5 strap from x = 24.336 to 24.456 um, and that strap is
their only feed, because the grid's M5 strap to the west falls inside the halo.
Each M5 strap draws its current from the M8 straps through via stacks
(pillars) where the two cross. In the drop analysis a strap's nodes at the rail
vias (on its centre line, x = 24.396 um) and at the pillars (on the M7 track at
x = 24.400 um) form two lines 4 nm apart, which the analysis joins only inside
each crossing and at the north end of each 16 um stretch. The rail-via line is
left open just north of each crossing, so the 14 um of strap above the crossing
at y = 152.28 um are fed from their north end alone, at 0.46 ohm a square over
0.12 um, and the strap's south end reaches 13.4 mV in the analysis, though in
metal the strap is one shape. The M1 and M2 rails, 4.5 um long to the strap,
add the rest at the spot. The M8 and M9 mesh and the pillars add under 2 mV.
The VDD M5 strap at x = 29.76 um, which feeds the channel's east half, has the
same stretch at 11.8 to 12.8 mV.

Straps of ECO 2
===============

ECO 2 adds supply metal to the routed release 1.2 layout and changes nothing
else, so no cell is added, removed, moved or resized, no signal net loses its
wires, and the layers up to M4 stay as they are. The layout has no metal fill
(fill is filler and decap cells, which stay). The spots come from sign-off's
drop analysis of release 1.2 (``eco/eco2_spots.tsv``, every instance above
2.0%), and ``eco/grid_patch.py`` places the new shapes from the spots and the
layout's macros, grid and wires:

1. For each spot, the M9 strap of its net nearest to it is found, and the two
   M8 straps of the net that cross that M9 strap south and north of the spot
   (by centre) bound its gap. The script stops where a spot has no such strap
   on one side.
2. A new M8 strap of the grid's width (1.6 um) lies in the middle of the gap, at
   half the mesh's pitch. It must keep at least the least spacing that the grid
   keeps between the two rails' M8 straps (1.0 um, in the bank grid), or the
   script stops.
3. The spots' channel is the span between the nearest macro boxes on each side,
   each grown by the memory grid's 2 um halo (the die edge where there is no
   macro), within the grid's own M8 straps.
4. Each M5 strap of the net in the channel, outside the macros, gets a segment
   of new strap that reaches the nearest M9 strap of its net with no clock
   trunk wire between (0.1 um of clearance, on any layer). Segments between the
   same trunks merge into one. An M5 strap that has no such M9 strap gets no
   segment, and the script stops if no strap gets one. A V8 array joins each
   segment to the M9 straps of its own net that it covers, with the grid's own
   1.6 by 1.6 um array, and it passes under the other rail's M9 straps with no
   via.
5. Pillars join each segment to its M5 straps: the grid's stack of single V5,
   V6 and V7 cuts, on the first unreserved M7 track that lies 12 nm or more
   inside the M5 strap, which is the track of the grid's own pillars, and on
   every second unreserved M6 track from the first one 80 nm or more inside the
   new strap, with pads of the least area. A pillar site within 0.1 um along its
   track, or 0.03 um across it, of any signal shape on M6 or M7 is left out, so
   no signal net is cut.

No new shape lies on a reserved M6 or M7 line, in the notch, over a memory on
M5 to M7, or over or beside a clock trunk wire, and M8 and M9 stay supply only.
For release 1.2 the gap lies between the VDD straps at y = 152.28 to 153.88 um
and 168.28 to 169.88 um, the new strap at y = 160.28 to 161.88 um keeps 2.4 um
from the VSS strap at 164.28 um, and the channel is x = 19.80 to 32.02 um,
clipped to 20.80 um where the grid's M8 straps start. Two clock trunk wires
cross the band on M7, at x = 21.7 and 28.0 um, so the new strap is two
segments:

================================== ========================= =================
Segment (x, um)                    V8 array (VDD M9 strap)   Pillars
================================== ========================= =================
24.276 to 25.876                   x = 24.276 um             7 of 9 sites, M5
                                                             strap at 24.336 um
29.760 to 41.876, over             x = 40.276 um             9 of 9 sites, M5
``u_pair0_hi``                                               strap at 29.760 um
================================== ========================= =================

The second segment feeds the channel's east half, which would otherwise stay
at about 12 mV and be the worst of the block. Two pillar sites on the first
segment are left to the signal nets ``net6723`` and ``s_iq_tdata[202]`` on M6.
No signal net is cut, so no setup or hold path changes except by the coupling
of the new pads and straps to the wires beside and below them, which the
stage's extraction and sign-off's timing take in. VSS needs no change.

The drop expected after the change comes from the static analysis
``scripts/ir_map.tcl`` (OpenROAD's drop analysis, with sign-off's instance
powers and the M9 pins as sources) on a copy of the layout with the new shapes.
The new pillars stand on the M7 tracks of the grid's own, so the analysis joins
them as it joins those:

====== ============================== ==================================
Rail   Release 1.2                    With the straps of ECO 2
====== ============================== ==================================
VDD    2.61% (18.3 mV), the spot      1.45% (10.2 mV), the same rail
VSS    1.29% (9.0 mV)                 1.29% (9.0 mV)
====== ============================== ==================================

On the release 1.2 layout the same analysis gives sign-off's figures (2.62% and
1.30%) within 0.02 points. The next spot, at y = 132.03 um in the same channel,
reads 1.38%.

ECO 2 is a stage on the routed database of ECO 1 (``eco/eco2.tcl``), with no
routing step, followed by a check of the new shapes against the start layout
(``eco/check_grid.py``). The stage extracts the parasitics again, and the GDS
merge, the hand-off views and their check follow as for ECO 1, since the new
metal couples to the wires beside it. Its configuration ``ulrx_eco2`` keeps ECO 1's patched
synthesis as its netlist, and its frozen table keeps the ports, netlist, base
layers, pin shapes and order, outline and clock tree of ECO 1's rebuilt layout,
and every shape on M1 to M4, V1 to V4, V9 and the pad layer. M5 and M9 hold the
pads of the new V5 and V8 cuts, so they are not in the table. Its goals, set
before the layout run, are a drop of at most 2.0% on the worse rail, no cell
added, removed, moved or resized, and one net routed again, VDD, whose wiring
gains the new shapes, with no signal net among them. Every other target of
release 1.2 holds: setup slack of at least 0 and hold slack of at least +5 ps in
both modes at every corner, port skew, core skew within 60 ps, insertion delay
of 370 to 390 ps at SS, no router violation, sign-off DRC and LVS as ECO 1's,
and the layout rules. ``make signoff`` builds and signs off ``ulrx``,
``ulrx_eco1`` and ``ulrx_eco2``, and runs the project's own checks on ECO 2's
layout.

=========================
Manufacturability rules
=========================

The product's yield rules are applied by script at build time to run-time copies
of the kit files that they change. The kit itself is not touched, and the rules
only tighten it.

1. Clock trunks (every clock net above the last buffer level) route on M6 and
   M7 only. A trunk is every clock net that drives a clock buffer or inverter,
   whatever else it drives, such as a clock gate that the tree builder raised
   a level, and every clock net that reaches no register, clock gate or
   memory. Leaf nets, which drive only registers, clock gates and memories,
   may use M2 to M7. A trunk may leave M6 and M7 only within 0.5 um of its
   pins, for the via stack into a pin, its pads, and a piece that joins two
   such pins.
2. Every cell with six or more signal pins gets one site (54 nm) of placement
   padding on each side, before every legalization. The scan flop
   ``SDFHx1_ASAP7_75t_R`` and the gate ``ICGx1_ASAP7_75t_R`` have fewer and are
   not padded.
3. One track in five on M6 and M7 is reserved for the chip's routing over the
   block and carries no shape of the block, supply included.
4. Signals route on M1 to M7. M8 and M9 carry the power grid, which is fed at
   the block's M9 pins.

The project's rule check reads the final layout and fails on a clock trunk wire
below M6, a cell with six or more signal pins that lacks its padding, or any
shape on a reserved track or in the notch. It runs on the final layout in the
full sign-off build.

============
Verification
============

The bit-exact reference model computes exactly the formats and steps of section
"Numeric formats", and the test cases are generated from it. The self-checking
testbench compares every LLR and every ``m_llr_tuser`` field with the model. It
uses small bundle maps so that each run stays short, while the design stays at
full size.

============== ===============================================================
Run            Case
============== ===============================================================
smoke          One slot of one carrier through the whole data path; after ECO 3
               also IQ sent for slots that enable no carrier (case
               ``empty_iq``)
workload       All three carriers at 4 layers, sustained, printing the figure
               ``re_per_us`` and giving the activity for power
mods           Every modulation, QPSK at 1 and at 4 layers among them; after
               ECO 3 also a slot without carrier between 64QAM slots on the
               same half (case ``empty_64qam``)
backpressure   ``m_llr_tready`` low for random periods
core_reset     ``rst_n`` alone in mid-traffic, with a unit's clock gate closed
               and a beat held, a transfer offered in the first cycle after the
               reset, and IQ of a slot offered before its weights; after ECO 3
               also an APB reset inside the core reset, the first slot taken
               whole (case ``reset_both``)
core_stall     ``rst_n`` alone while the LLR stream is held and the IQ stream
               stalls behind it; after ECO 3 also ``apb_presetn``
               released before ``rst_n`` at power-up (case
               ``powerup_apb_first``)
apb_reset      ``apb_presetn`` alone with ``CTRL.APPLY`` pending, and an access
               in the first cycle after the reset; after ECO 1 also a write and
               an APPLY that complete at the first and at the second edge of
               the reset; after ECO 3 also an APB reset during the reload after
               a core reset alone, framing kept (case ``reset_reload``)
cfgchange      Modulation and layers changed between back-to-back slots under
               LLR backpressure; after ECO 1 also APPLY refused with SYMBOLS 0
               and 15 while slots run, each followed by a slot checked against
               the model; after ECO 3 also a QPSK slot without carrier between
               two slots (case ``empty_qpsk``)
codeblocks     Several code blocks of both lengths in one slot; after ECO 3
               also reloads that an APB reset cancels (case ``reload_cancel``)
pair3          Bundle numbers that reach pair 3 of the weight store from both
               halves
tlasterr       ``tlast`` at wrong positions on both input streams
registers      Reset values, access rules, strobes and ``apb_pslverr`` of every
               register; after ECO 1 also SYMBOLS 0 and 15 refused and 1 and 14
               applied, FIRST 64 with COUNT 64 and FIRST 127 with COUNT 127
               refused, and APPLY at the first and second edge of an APB reset
               with the core waiting
============== ===============================================================

ECO 3's cases must each fail on the RTL of ECO 1 and pass on ECO 3's patched
copy. In the project's runs of the bench after ECO 3, a monitor bound into the
design also checks that every weight row lands in the half that its slot holds.

Besides the three design assertions of section `Pipeline and latency`_, the
project's own scripts run a shift simulation through every scan chain, and a
short four-state simulation in which no control output is unknown after reset.

=======
Targets
=======

The table gives every target of the requirements and what measures it.
"Signoff" is the sign-off command with the specification's limits for the level,
a script is one of the project's own, and a bench assertion fails the bench run
that breaks it.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Value
     - Measured by
   * - Core clock at SS, 0.63 V, 100 C
     - 714 ps (1.4 GHz), setup and hold in both modes at the slow and fast
       corners, 5% OCV and 10% on the macros
     - Signoff
   * - APB clock
     - 10 ns (100 MHz), asynchronous
     - Signoff, with its clock-domain crossing check
   * - Scan shift
     - 10 ns (100 MHz) on both clocks
     - Signoff (shift mode) and the scan shift simulation script
   * - Uncertainty
     - 21 ps setup, 8 ps hold
     - Signoff
   * - Input and output delays
     - IQ 285 ps, channel 355 ps, LLR 285 ps, APB 5 ns
     - Signoff (port budgets)
   * - Core clock skew
     - 60 ps
     - Script on the clock tree
   * - Core insertion delay
     - 380 ps at SS, within 370 to 390 ps
     - Script on the clock tree
   * - Port registers from the registers' mean arrival
     - 5% of the period (35.7 ps core, 500 ps APB) at every corner
     - Signoff (clocks)
   * - SLVT share
     - at most 32% of instances
     - Script
   * - Scan
     - 16 chains, chain 15 on ``apb_clk``, every gate's test enable on
       ``scan_en``
     - Scan shift simulation script and the CI scan check
   * - Modes
     - func and shift
     - Signoff
   * - Starting utilization
     - 58% of the L
     - Floorplan check script in CI
   * - Floorplan
     - L outline, pin sides, macro orientation, keep-outs, routing layers
     - Floorplan check script in CI
   * - Static IR drop
     - 3% per rail for block and chip together, macros at 2.2, 1.4 and 1.0 mW
       (an estimate); from release 1.3 the block's share is 2.0% per rail
     - Signoff (3%, and the goal of ``ulrx_eco2`` at 2.0%)
   * - Manufacturability rules
     - No clock trunk wire below M6, no unpadded cell with six or more signal
       pins, no shape on a reserved track or in the notch
     - Rule check script on the final layout
   * - Throughput
     - at least 275 M RE/s
     - Bench (workload run, figure ``re_per_us``), held by signoff as the
       goal ``bench_re_per_us``
   * - Latency
     - at most 15 cycles, bank read to the beat with the RE's first LLR
       (15 planned with a pair-3 stall)
     - Design assertion in ``ulrx_llr_out``, every run
   * - Weight engine rate
     - one bundle per 480 cycles, weights written within 480 cycles
     - Bench assertion in ``ulrx_weight_engine``, every run
   * - Slot weights ready
     - within three symbol periods
     - Follows from the 480-cycle assertion (99,360 cycles, 71 us)
   * - Size
     - about 85,000 cells, 24 macros; corrected to about 100,000 by the first
       synthesis
     - First synthesis (cells by unit) and signoff
   * - Reset of each domain alone
     - as in Merapi-ULRX interface
     - Bench runs core_reset and apb_reset
   * - No unknown control output after reset
     - none
     - Four-state simulation script
   * - Netlist equal to the RTL
     - equal
     - Equivalence check in CI, and signoff
   * - Layout
     - DRC and LVS as a stock block, antennas, routing
     - Signoff

=====
ECO 1
=====

Release 1.1 accepted SYMBOLS of 0 or 15 at APPLY. With SYMBOLS 0 a slot whose
channel beats arrive and whose IQ never comes does not close its half, and the
channel stream is then held until a core reset (review finding D-02). ECO 1
refuses a write to CTRL while SYMBOLS lies outside 1 to 14, exactly as for an
out-of-range bundle map, and is made as a change to the routed release 1.1
layout.

Frozen design
=============

The RTL, constraints, flow scripts, tool scripts and testbench of release 1.1
stay as they are, so that make rebuilds the route-9 layout byte for byte, and
the configuration ``ulrx`` signs it off as before. The change is two patches in
``eco/``, applied by make to a copy of the sources: the RTL patch adds the
SYMBOLS term to the CTRL refusal of ``ulrx_apb_regs``, and the bench patch
carries the new checks of the testbench, the reference model and the register
unit bench. The bench patch alone on the frozen RTL must fail.

Change of the netlist
=====================

The patched copy is synthesized with the frozen script and constraints. Its
netlist is not a local edit of the frozen one, because synthesis of the whole
design rearranges logic in every unit, so the gate patch is derived by
comparing functions, not structure.

1. The region is every register and output of the modules that the RTL patch
   touches, and every endpoint that reads their registers (730 endpoints).
2. The function of each endpoint, in terms of the inputs and the register and
   memory outputs, is built as a binary decision diagram in both the routed
   netlist and the patched one. Registers and memories pair by instance name,
   ``scan_en`` is held at 0, and the scan pins of the flops are not endpoints,
   so the chains of the layout do not count as changes. The endpoints that
   differ are the changed ones:
   ``apb_pslverr``, the 229 bits of the applied set, ``apply_start`` and
   ``applied_valid``.
3. A rectification net is sought among the routed nets that feed every changed
   endpoint: a net whose new value repairs them all. Its new function is the old
   net joined, by OR or AND, with one net of the patched netlist, and every
   endpoint behind it is checked with the joined function in place.
4. The cone of that synthesized net is copied down to nets that the routed
   design already has, matched by function, and the loads of the rectification
   net move to the joining gate.

For ECO 1 this gives ten gates and no flop. The joining OR2 takes the refusal
term of the routed netlist and the new SYMBOLS term, and two loads move to it.
``eco/difference.py`` writes the patch and its report. The proof that the
routed ECO netlist equals the patched RTL is the equivalence check, with
unknown values of the RTL as free values.

Layout
======

The ECO runs on the final database of route-9. Each new gate is placed at the
centre of the cells that drive and load it, but never within 25 um of the
point (20.36, 154.17) um, where release 1.1 has its highest VDD drop. The
grid is shared, so the drop there still rises by the gates' small current, and
the sign-off drop check gives the figure. A gate whose centre falls inside that
circle is moved out along the line from the point. Fillers and decaps within 4 um along the row and 1 um
across it give up their sites, every start cell is locked, and the legalizer
moves only the new gates. Only the nets that the patch touches lose their wires
and are routed again, the clock trunks keep their layers, and fill, supply
connection, GDS and views follow as in the frozen flow.

The ECO's own targets, set from the difference before the layout run, are
ten cells added, none moved or removed, and at most 30 nets routed again (the
ten new nets and the twenty routed nets that the gates read or whose loads
move). Fill cells are not counted, and no buffer or diode is expected, since
the nets stay within a few micrometres. Its timing targets are those of release
1.1: setup slack of at least 0 and hold slack of at least +5 ps in both modes at
every corner. The new gates lie in the APB domain, on register paths to the
applied set within the 10 ns period, and on the path from the APB registers to
``apb_pslverr``, which has the 5 ns left by the output budget.

Sign-off of the ECO
===================

The configuration ``ulrx_eco1`` has the limits of ``ulrx``, the patched copy as
its design, the patched synthesis as its synthesized netlist, and a frozen
table that starts from the rebuilt route-9 layout and keeps its ports, pin
shapes and order, outline, placement of every start cell and clock tree.
``make signoff`` builds both layouts from a clean checkout, runs the sign-off
command on both configurations, and runs the project's own checks on the ECO's
layout: floorplan and scan, rules, clock, the four-state reset check, the scan
shift of all 16 chains, equivalence and the views with their check.

=====
ECO 3
=====

Release 1.3 has two faults at the ports and one rule applied to fewer nets than
the requirements name. ECO 3 mends all three on the routed release 1.3 layout
(ECO 2), with the RTL of release 1.1 unchanged and the change carried by
patches in ``eco/``, applied after those of ECO 1.

* A slot whose configuration enables no carrier held its weight-store half from
  its first channel beat, and the decompressor's empty-slot skip released it
  only once the slot's last bundle had left the weight engine. Until then the
  half was the older open half, so IQ of the next slot was discarded (Merapi-ULRX
  interface, section "Slot numbers"). The channel input now frames and sends
  such a slot as before, but holds no half for it and marks no half last-sent,
  so the half is free at once and the next slot on it does not find it
  complete before its own weights are. The decompressor's skip is no longer
  reached and stays as it is.
* The flag that records an APB reset shared with a core reset took only the
  last edge of the core reset, and kept taking in the APB reset after it until
  a set was committed, so an APB reset during the reload counted too. It now
  accumulates over the edges of the core reset and is cleared outside it, and
  the channel input decides at the first edge after the core reset whether it
  discards to a slot boundary. The window in edges of both clocks is stated in
  Merapi-ULRX interface, section "Reset of one domain alone".
* A clock net that drives a clock buffer or inverter and a sink together (a
  clock gate raised a level by the tree builder) lies above the last buffer
  level, but the flow held only nets without sinks to M6 and M7. Three such
  nets of release 1.3 have 27 um of wire on M2 to M5 away from their pins.

Gate patch of ECO 3
===================

The RTL patch changes ``ulrx_channel_in`` alone and adds no register. The
patched copy is synthesized with the frozen script and constraints, and
``eco/gate_patch.py`` derives the gate patch against the routed netlist of ECO 2
as ECO 1's method does, with three
differences that the larger region needs.

1. The region behind the channel input has 4,465 endpoints, too many for one
   set of decision diagrams. Each endpoint is first compared on words of 16,384
   random values of the leaves, and each endpoint whose words agree is then
   compared by diagrams of its own within 200,000 nodes, since a change under a
   rare condition leaves the words alike. An endpoint past that budget rests on
   its words and on the equivalence proof of the routed netlist.
2. The changed endpoints are repaired group by group: all of them, then by
   module, by register and one by one, each by joining one routed net with one
   synthesized net. An endpoint that has no such net takes the synthesized
   logic of its input.
3. A register whose inferred kind changes (an enable dropped) keeps its routed
   name.

For ECO 3 this gives 32 gates in eight repairs: six joins, on the two
``half_held`` bits, the two ``last_sent`` bits and the two ``mode`` bits, and the
whole logic of ``oldest_half`` and ``reset_together``.

Layout of ECO 3
===============

The ECO runs on the final database of ECO 2. The gates lie on the channel
input's control paths, which have little slack, so each gate is placed between
the drivers of its inputs and the loads of its output, each net counted once,
and a joining gate between the driver and the loads of the net it joins. Each
input that the routed design carries as several buffered copies reads the copy
whose driver is nearest. Logic gates take the SLVT flavour and inverters the
LVT one, at the next drive strength where the library has one. Fillers and
decaps within 4 um along the row and 1 um across it of each new gate give up
their sites, and the legalizer, with the padding of rule 2 on every pin-dense
cell, moves only the new gates around locked start cells. Before the gates go
in, each clock trunk with wire below M6 loses only the pieces below M6 that lie
away from its pins (the pin-access reach of the rule check, 0.5 um), keeps the
rest of its wire, and is joined again on M6 and M7 in a detailed route of its
own, which must end with no violation. The nets that the patch touches then
lose their wires and are routed again, the trunks still held to M6 and M7, and
fill, parasitics, GDS and views follow as in the frozen flow. The rule check
with the trunk class of section `Manufacturability rules`_ runs on the stage's
layout, and the stage fails if it fails.

The targets, set from the gate patch and a trial of the stage before the layout
run and held by goals of ``ulrx_eco3``, are 32 cells added, none moved, removed
or resized, fill not counted, at most 90 nets routed again, and ECO 2's drop of
at most 2.0% per rail. The trial routed 89 nets with no router violation, and
its flow timing, extracted at the slow corner, was ECO 2's: setup +3.6 ps and
hold +10.1 ps. Mending the three trunks changes wires only, so the frozen
clock tree (its cells, places and sinks) holds. The timing targets are those
of release 1.3: setup slack of at least 0 and hold slack of at least +5 ps in
both modes at every corner, port skew, core skew within 60 ps and an insertion
delay of 370 to 390 ps at SS.

Sign-off of ECO 3
=================

The configuration ``ulrx_eco3`` has the limits of ``ulrx``, the copy with both
patches as its design and synthesized netlist, and a frozen table that starts
from the rebuilt ECO 2 layout and keeps its ports, pin shapes and order,
outline, placement of every start cell and clock tree. ``make signoff`` builds
the four layouts from a clean checkout, signs off ``ulrx``, ``ulrx_eco1``,
``ulrx_eco2`` and ``ulrx_eco3``, and runs the project's own checks on ECO 3's
layout.
