Design review
=============

The plan was checked against the Merapi-ULRX requirements by working concrete
cases through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards), and a fault was recorded only where a failing case showed
it. Twelve findings (DR-01 to DR-12) changed the plan, and three further cases
found by reading the plan afterwards (R-13 to R-15) changed the specification.
The changed plan was then reviewed again by the same method, against the
requirements and the specification alone, and its thirteen findings are N-01 to
N-13. The specification was then changed again (an LLR credit of 14 beats with
an assertion on it, a defined value for every array read, and the memories left
on the clock tree as sinks) and reviewed by the same method against the
requirements and the changed specification alone. Its twelve findings are C-01
to C-12. Release 1.1 built the fixes of C-01, C-02, C-05, C-06 and C-11, and its
changed specification was reviewed once more by the same method; its eleven
findings are D-01 to D-11, in a table of their own below. No requirement was
eased.

The table lists each finding with its failing case, its severity, the fix and
the test or run that covers it. Status gives the result of that test or run on
the layout of release 1.1 (route-9, built from the RTL of commit 300d370), and
names the run. The release run is the sign-off of that layout, ``make signoff``
with ``--record`` in a fresh clone of commit e45ced8, which rebuilt it byte for
byte and ran the sign-off command and the project's checks. Status reads
"specified" where the fix is written in the specification (Merapi-ULRX
specification and Merapi-ULRX interface) and no run has tested it yet, and
"open" where the fix is not built or a run missed it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 25 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A core reset alone in mid-traffic deadlocks the block. Slot n is at
       symbol 7, the reset clears the half flags while the upstream blocks
       carry on, and the IQ stream offers symbol 7 of slot n, whose weights
       will never be sent again. The IQ stream, the equalizer and then the
       channel stream stop for good.
     - high
     - After a core reset, the channel beats up to the end of the current
       slot and the IQ beats of that slot and older slots are discarded, and
       traffic is taken up at the next whole slot.
     - Bench run core_reset: reset in mid-traffic, a transfer offered in the
       first cycle after it, and the next whole slot compared with the model
     - passed: bench run core_reset (release run)
   * - DR-02
     - Clock gates inferred by synthesis have their test enable tied low. In
       the shift mode their enables come from flops that are shifting random
       data, so about half of the shift cycles lose chain bits.
     - high
     - Every gate is a ``ulrx_clock_gate`` instance in the RTL, one level deep,
       with ``scan_en`` on its test enable. Synthesis infers none.
     - Scan shift simulation of all 16 chains on the routed netlist, and the
       CI scan check of the ICG test enables
     - passed: 147 gates have scan_en on their test enable (floorplan
       check, route-9), and the shift simulation passes all 16 chains (release
       run)
   * - DR-03
     - The first pipeline met the latency bound with margin only at 256QAM.
       With QPSK a beat fills three layer cycles after the RE's first layer,
       so the first LLR left at cycle 15 with no margin, and 4 lanes missed the
       bound by about 4 cycles.
     - high
     - The pipeline is cut to 10 cycles (partial sums, final sum with
       rounding, scaling with saturation, an output FIFO that falls through
       when empty), so the worst case is 13. ``NUM_LANES`` is fixed at 8.
       One cycle was later added for timing (the demapper's grid product),
       so the pipeline is 11 cycles and the worst case 14.
     - RE latency assertion in ``ulrx_llr_out`` in every run, and bench
       run mods (QPSK at 1 and 4 layers)
     - passed: latency assertion, at most 14 cycles (15 with a pair-3
       stall) in every bench run, and bench run mods (release run)
   * - DR-04
     - One configuration copy at the slot boundary changes data in flight. If
       carrier 2 goes from 64QAM to 256QAM between back-to-back slots while
       the last REs of slot n are still in the pipeline, they are demapped as
       256QAM and every later code-block position shifts.
     - medium
     - Each slot half has its own configuration set, and modulation and layer
       count travel with each RE in the sideband.
     - Bench runs cfgchange (change between back-to-back slots under LLR
       backpressure) and backpressure
     - passed: bench runs cfgchange and backpressure (release run)
   * - DR-05
     - An APB reset while APPLY is pending can commit defaults or a mix of old
       and new bits. The registers and the request change on one ``apb_clk``
       edge, while the core's synchronized request still reads 1 for two or
       three core cycles.
     - medium
     - The core copies into a staging set and commits it only if the request
       is still high three core cycles later.
     - Bench run apb_reset: ``apb_presetn`` with APPLY pending, and the core
       checked to keep its committed set
     - passed: bench run apb_reset (release run) and the configuration
       unit bench
   * - DR-06
     - A synchronous reset does nothing behind a closed clock gate. The
       decompressor holds a beat with its gate closed, the core reset brings
       no clock edge to the valid flag, and the old beat is written after the
       reset.
     - medium
     - The synchronized reset forces the enable of every clock gate.
     - Bench run core_reset, with each unit's gate closed and a beat held
     - passed: bench runs core_reset and core_stall (release run)
   * - DR-07
     - No input carries the code-block sizes, so the code-block markers on
       ``m_llr_tuser`` cannot be computed. They need the code-block count and
       the two code-block lengths.
     - medium
     - Per-carrier registers ``CB_MAP``, ``CB_LEN_SHORT`` and ``CB_LEN_LONG``
       give them, applied with the slot's configuration set.
     - Bench run codeblocks: several code blocks of both lengths in one slot,
       every marker compared with the model
     - passed: bench run codeblocks (release run)
   * - DR-08
     - With the read winning on pair 3 of the weight store, the engine's writes
       wait while the equalizer reads 32 bundles of carrier 0 from that pair,
       for up to 6,144 cycles, far past the 480-cycle bundle budget. The small
       bundle maps of the bench never reach pair 3.
     - medium
     - The write wins and the read issue waits one cycle, which costs the
       equalizer at most four cycles a bundle.
     - Bench run pair3 (bundle numbers that reach pair 3 from both halves),
       and the assertion in ``ulrx_weight_engine`` that each bundle's weights
       are written within 480 cycles
     - passed: bench run pair3 and the 480-cycle assertion in every run
       (release run)
   * - DR-09
     - Lanes and combiner placed in one band between the two weight-store rows
       fill about 65% of it, while the north arm is at about 28%.
     - medium
     - Lanes 4 to 7 move to the north side of the upper row, in the arm, and
       the partial sums of the two lane halves meet in the east strip.
     - Placement at the first floorplan, with the utilization of each region
       from the project's script
     - passed: north arm 43.6%, west column 23.5%, south centre 38.4%
       and east strip 28.0% (route-9)
   * - DR-10
     - A clock tree fed from a pin on the south edge reaches the north arm in
       about 395 to 425 ps at SS, with two gating levels and RVT buffers, above
       the 380 ps target. A target of "at most 380 ps" would also accept a tree
       far shorter than the neighbours' trees.
     - medium
     - The clock pin moves to the west edge near the centre of the sinks,
       gating is one level deep, clock trunks run on M6 and M7, and the target
       becomes 380 ps at most and no more than 20 ps below it.
     - Clock tree run with the project's skew and insertion script at every
       corner
     - passed: mean insertion 381.5 ps at SS, inside the window of 370 to
       390 ps that the specification now sets (review finding C-06), and skew
       51.0 ps at SS, 34.2 ps at TT and 27.8 ps at FF (route-9)
   * - DR-11
     - A budget of 30,000 cells for the weight engine did not cover four
       complex MAC units, the matrix registers and operand muxes that select
       among all entries (about 50,000 cells with 24-bit formats). That would
       take the design past the 110,000 cells that the sign-off machine fits.
     - medium
     - The engine's registers are banked by the MAC unit that reads them, its
       budget is 35,000 cells, and it is synthesized first.
     - First synthesis, with cells reported by unit against the plan
     - open: engine 54,139 cells against 35,000, design 105,465 (route-9)
   * - DR-12
     - The fallback of 4 lanes serves one carrier, not three (two carriers
       need 183.5 M RE/s against 175), misses the latency bound, and splits the
       weight row differently.
     - low
     - ``NUM_LANES`` is 8. A size off the plan corrects the planned size, not
       the lane count.
     - First synthesis at 8 lanes, and bench run workload for the throughput
     - passed: NUM_LANES is 8 (route-9), and bench run workload gives
       350.1 M RE/s (release run)
   * - R-13
     - After a core reset alone, IQ could stay paired with weights two slots
       old, because slot parity cannot tell slot n from slot n+2. If the IQ of
       slot 6, the first whole slot, arrives before its weights, it is
       discarded, slot 7 is discarded after it, and slot 8 is equalized with
       the weights of slot 6. The pairing stays two slots off from then on.
     - high
     - Both input streams carry a 3-bit slot number, and after a core reset the
       IQ of the first whole slot is held until its weights are complete
       (Merapi-ULRX interface, section "Reset of one domain alone").
     - Bench run core_reset, with the IQ of the first slot after the reset
       offered before its weights
     - passed: bench run core_reset (release run)
   * - R-14
     - Each of a bundle's four weight-row writes that meets a read on pair 3
       stalls the read issue, so one RE could be stalled up to four times and
       the QPSK latency could reach 17 cycles.
     - medium
     - The engine spaces its weight-row writes at least 4 cycles apart, so an
       RE meets at most one stall and the worst latency is 15 cycles.
     - Bench run pair3, with the RE latency assertion in ``ulrx_llr_out``
       and the 480-cycle assertion in ``ulrx_weight_engine``
     - passed: bench run pair3, with the latency and 480-cycle
       assertions (release run)
   * - R-15
     - After a core reset alone, reloading the registers as they stand could
       run the core on a working set that software never applied, and traffic
       could start before any configuration was committed.
     - medium
     - The applied set is kept in the APB domain and reloaded by the core after
       its reset, and both input streams are held until it is committed
       (``STATUS[1]``).
     - Bench run core_reset, with the working set changed and not applied
       before the reset, and bench run registers for ``STATUS``
     - passed: bench runs core_reset and registers (release run)
   * - N-01
     - After a core reset, IQ of slot numbers S to S-3 was to be discarded.
       Under a DDDSU TDD pattern the uplink slot numbers step by 5 (4, 1, 6,
       3, 0), so the first whole slot after the reset has number S-3: its IQ
       is discarded, its half is never freed, the next slot's IQ waits behind
       it and both streams stop.
     - high
     - IQ is matched against the older open half: held while no half is open,
       accepted once the matching half is complete, discarded when the number
       differs. No window of slot numbers is used.
     - Bench run core_reset, and the skipped-slot pattern of the cases
     - passed: bench run core_reset (release run)
   * - N-02
     - Y and Ginv with 12 fractional bits keep only about 16 LSBs of 1/G at
       24 dB, so the weights lose 3 dB of SINR at noise variance 0.01 and far
       more below it.
     - high
     - Y and Ginv carry 20 fractional bits (steps F to H). The accuracy run
       then shows the estimate error 40 dB below the noise.
     - python3 model/accuracy.py, and the engine's unit bench against the
       model
     - passed: python3 model/accuracy.py in CI, and the engine unit
       bench on the release RTL
   * - N-03
     - At a matched-filter SINR above about 33 dB, G saturates at 2047 and
       the unbiased weights take a wrong gain (2.4 at noise variance 0.001).
     - high
     - The LDL of R floors D at 16 (noise variance 0.004), which caps the
       matched-filter SINR so that G stays inside its range.
     - python3 model/accuracy.py --noise 0.01 0.05
     - passed: python3 model/accuracy.py in CI, and the engine unit
       bench on the release RTL
   * - N-04
     - R with 12 fractional bits cannot hold the noise of weak signals: at
       signal rms 1/64 and 20 dB SNR the R diagonal rounds to 0 and the SINR
       word reads 6.5 dB against 26.5.
     - medium
     - Not built. The specification states the input scale that the block
       needs (noise variance 0.01 to 0.3 of the sample unit). A per-bundle
       block exponent on H and R would remove the limit.
     - None yet
     - open
   * - N-05
     - The interface claimed that an APB reset cancels a pending APPLY. The
       core copies the set within a few core cycles of the request, long
       before the next APB edge, so the reset finds the set already
       committed.
     - medium
     - The interface states the real outcome: a request that reached the core
       is committed, one that did not is cancelled.
     - Bench run apb_reset with APPLY pending; unit bench of the
       configuration units
     - passed: bench run apb_reset (release run) and the configuration
       unit bench
   * - N-06
     - After an APB reset, a core reset reloaded the default applied set,
       with every carrier disabled, which software never applied.
     - medium
     - An applied-valid flag, cleared by the APB reset and set by APPLY,
       gates the reload. STATUS[2] reads it.
     - Unit bench of the configuration units; bench run apb_reset
     - passed: bench runs apb_reset and registers (release run), and the
       configuration unit bench
   * - N-07
     - A software APPLY that meets the reload after a core reset had no
       stated outcome and could be lost.
     - medium
     - The reload makes APPLY read 1, so the write is refused with
       apb_pslverr and software repeats it.
     - Unit bench of the configuration units
     - passed: bench run registers (release run) and the configuration
       unit bench
   * - N-08
     - Software cannot choose the slot that a configuration applies to. A set
       applied during slot 9's air time binds to slot 9 if its channel beats
       have not yet arrived.
     - medium
     - Not built. Software must apply a set before the channel beats of the
       slot that should use it, as the interface states. A target-slot field
       in CTRL would remove the race.
     - None yet
     - open
   * - N-09
     - With apb_pready always 1, an access in the first cycle after
       apb_presetn rises could complete while the synchronized reset was
       still asserted, and be lost.
     - low
     - apb_pready is low while the APB domain is in reset, so such an access
       completes after wait states.
     - Unit bench of the configuration units; bench run apb_reset
     - passed: bench runs apb_reset and registers (release run), and the
       configuration unit bench
   * - N-10
     - The LLR scale 2a^2 SINR is half the exact max-log value.
     - low
     - Kept, because it keeps K within 16 bits. The specification states the
       factor for the decoder.
     - None needed
     - specified
   * - N-11
     - The reciprocal mantissa was stated as at least 2^15 with a clamp at
       2^16-1. Over all inputs it runs from 32767 to 65532, so the clamp
       never acts.
     - low
     - The clamp is removed and the range stated.
     - python3 model/test_model.py; the engine's unit bench
     - passed: python3 model/test_model.py in CI, and the engine unit
       bench on the release RTL
   * - N-12
     - The latency bound counts to the first LLR of an RE. Its last LLR can
       share a beat with the next RE and leave up to 16 cycles after the
       read.
     - low
     - The interface states that the bound is on the first LLR.
     - RE latency assertion in ``ulrx_llr_out``
     - passed: latency assertion in every bench run (release run)
   * - N-13
     - The 280 IQ pins on M4 on the west edge's south part face the antenna
       banks, which stand flush against that edge and block M1 to M4.
     - low
     - The IQ pins go on the west edge above the banks, or the banks stand
       off the edge by a channel. Settled in the floorplan script.
     - Floorplan check of pin ranges against the macros; global-route
       congestion
     - passed: IQ pins on M6 on the west edge, over the antenna banks,
       held by the floorplan check, with no overflow in global route
       (route-9)
   * - C-01
     - The pipeline table and the credit round trip count the same beat one
       cycle apart. If the round trip is counted right, QPSK with a pair-3
       stall takes 16 cycles against the bound of 15. The worst case has
       carrier 2 at QPSK and 4 layers on bundles 54 to 68 of half 0 while the
       engine writes bundles 0 to 31 of carrier 0 in half 1.
     - high
     - The specification gives, for each row of the pipeline table, the edge
       that loads it, and both counts are taken again from that one table.
     - RE latency assertion in every bench run; bench run pair3, which carries
       the worst case named
     - passed: section "Pipeline and latency" gives the edge that loads each
       row (edge 0 is the macros' sampling of the address, the issue register
       edge -1), and counts from it 14 cycles for QPSK, 15 with a pair-3 stall
       or for 64QAM with a stall as ``m_llr_tready`` returns, and a credit
       round trip of 14 cycles; in pair3's worst case the assertion saw 15
       cycles and held (record "Bench checks of release 1.1"). The stamps are
       6 bits, so a flight of 64 cycles or more with ``m_llr_tready`` high
       throughout would be checked modulo 64
   * - C-02
     - The interface (section "Throughput and latency") lets the last LLR of
       an RE leave at most two cycles after its first. At 256QAM and 4 layers
       the gap is three cycles, and four with a pair-3 stall.
     - low
     - The interface states three cycles, and one more with a pair-3 stall.
     - Every bench run measures the cycles from an RE's first LLR to its
       last, and run mods asserts the interface's figure
     - passed: mods found QPSK at 3 layers at four cycles on release 1.0 and
       on release 1.1, against the three stated (the beat with an RE's last
       LLRs is completed by the next RE); the interface now states four, and
       one more for each pair-3 stall, two at most, and mods passes
   * - C-03
     - The credit assertion might never be armed if the loop were 15 cycles
       long, because the LLR FIFO is never empty for 16 cycles in a row. The
       output would then fall to 326.7 M RE/s, which still passes the load of
       275 M RE/s.
     - low
     - The specification states when the assertion is armed, and a run holds
       256QAM and 4 layers on every carrier. A mutant that adds one register
       to the credit return must fail that run.
     - Bench run qam256, which fails when 256QAM at 4 layers runs slower than
       4 cycles an RE
     - passed: bench run qam256 (350.1 M RE/s); on a 13-beat copy it fails
       at 325.1
   * - C-04
     - The documents disagree on the module that holds the latency assertion
       (``ulrx_llr_out``, or ``ulrx_eq_control`` in the section "Targets"), on
       the number of design assertions (two or three) and on the planned
       latency (14 or 15 cycles).
     - low
     - Every document names ``ulrx_llr_out``, counts three assertions and plans
       15 cycles.
     - None needed
     - specified: the specification now names ``ulrx_llr_out``, three
       assertions and 15 cycles planned with a pair-3 stall
   * - C-05
     - A bundle map with FIRST at 68 and COUNT at 60 fits its fields but breaks
       the limit of 69 on their sum. The engine then writes row 1063 of half 1
       while half 1 is read for the previous slot, and row 1959 (pair 7) for a
       slot in half 1, and SINR address 265 overflows its 8 bits. The output
       of a valid slot changes.
     - medium
     - APPLY is refused with ``apb_pslverr`` while a map breaks its range, so
       no committed set reaches past a half. A read of pair 7 is defined.
     - Bench runs cfgchange (FIRST 68 and COUNT 60 applied while the previous
       slot is equalized, then a map ending on bundle 68) and registers
     - passed: a CTRL write is refused with ``apb_pslverr`` while a BUNDLE_MAP
       has COUNT 0 or FIRST + COUNT above 69; cfgchange and registers pass,
       and both failed on release 1.0. No committed set reaches pair 7, and a
       read of it enables no macro and leaves the row register as it was
       (specification, section "Weight store")
   * - C-06
     - Port budgets counted from the block's mean clock arrival hide the gap
       to the 380 ps of the neighbouring trees. A 360 ps tree leaves 20 ps
       unseen on the input paths, and 80 ps if 360 ps were the latest
       arrival.
     - medium
     - Insertion delay is defined as the mean arrival, port delays are given
       against 380 ps, and minimum port delays are stated.
     - Clock check; port hold budgets from ``make port-hold``
     - passed in part: the root's delay is trimmed, and the mean core
       insertion is 381.5 ps at SS on the clock check (route-9), inside the
       new window of 370 to 390 ps; the minimum port delays are in the
       integration notes. The budgets still count from the block's mean, as
       sign-off times them, and the notes give its difference to 380 ps
   * - C-07
     - The specification's table places the scan ports on ``core_clk`` in the
       functional mode, but ``scan_in[15]`` and ``scan_out[15]`` belong to
       chain 15, which runs on ``apb_clk``.
     - medium
     - These two ports are constrained on ``apb_clk``.
     - Constraints and sign-off timing
     - passed: the constraints already put chain 15's scan ports on apb_clk,
       and the specification's table now says so
   * - C-08
     - The specification's table for the functional mode has no constraint on
       ``rst_n``.
     - low
     - The table gives one, either a cut at the synchronizer's first flop with
       a written reason or an input delay.
     - Constraints and sign-off timing
     - passed: the constraints bound rst_n by one core period from the pin
       with a written reason, and the specification now states it
   * - C-09
     - The specification gives the weight-store row as 162.4 um wide, but
       7 x 16.72 + 4 x 14.04 + 3 x 1.08 is 176.44 um. The east strip would
       then be 13.46 um wide (15.80 um on the frozen die), less than the
       16.72 um of a SINR memory.
     - medium
     - The row width is recounted and the width of the east strip stated.
     - Floorplan check, and the placement and macro checks of sign-off
     - passed on the layout (route-9): the row has three pin channels besides
       the bank channel, so 162.4 um holds, and the SINR memories stand
       legally in an east strip of about 32 um; the specification now says so
   * - C-10
     - The specification says that cells, taps and macros need about
       48,600 um2 at 58% utilization, but 58% of the frozen L-shaped core
       (71,558 um2) is 41,504 um2.
     - low
     - The figure is corrected.
     - Floorplan check (starting utilization)
     - specified: the specification now gives 41,500 um2; the floorplan check
       reports 58.0% (route-9)
   * - C-11
     - After ``rst_n`` falls, the synchronized reset is asserted after edge e2
       and the traffic flops clear at e3. The registered ``s_iq_tready`` and
       ``s_ch_tready`` fall only at e3, so a beat can be accepted at e3 into
       logic that e3 clears, although the requirements allow no port to
       accept a transfer while the logic behind it is in reset.
       ``m_llr_tvalid`` likewise stays high in the cycle before e3.
     - medium
     - ``s_iq_tready``, ``s_ch_tready`` and ``m_llr_tvalid`` are gated with the
       synchronized reset.
     - Bench runs core_reset (five resets, ``rst_n`` falling at 10 to 90% of
       the period, tvalid and ``m_llr_tready`` high) and core_stall
     - passed: the three ports are gated with the synchronized reset, so no
       handshake completes from e3; both runs pass, and both failed on
       release 1.0 with a handshake at e3. The pending row is removed
   * - C-12
     - The specification (section "Resets") says that a transfer interrupted
       by an APB reset is not committed, while the interface says that a
       request that reached the core is committed.
     - low
     - Section "Resets" is reworded to agree with the interface.
     - None needed
     - specified: section "Resets" now agrees with the interface

The review also worked through these parts of the plan and found no fault in
them: the macro area (23,956 um2), the pin counts of each edge, the memory
depths (96 of 128 bank words, 828 of 896 rows a half, 207 of 256 SINR words),
the load against the capacity (275.2 against 350 M RE/s), the bank port schedule
at 1 to 4 layers, the engine's time for a slot (99,360 cycles, 71 us), the SRAM
read into the weight-row mux, the MMSE-IRC algebra, and the LLR order against
the NR layer mapping. The SRAM read was estimated at about 505 ps of 714 ps with
the 10% derate, which is an estimate on typical-only views.

The specification was changed once more for release 1.1 (ports closed at a
core reset, the bundle-map refusal, the pipeline table edge by edge, the
insertion delay at 380 ps and the RE spread) and reviewed by the same method
against the requirements and the changed specification alone. Its eleven
findings are D-01 to D-11. Their status is on the layout of release 1.1
(route-9).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 25 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D-01
     - Once the mean may lie anywhere in 370 to 390 ps, the specification
       counts the port budgets both from the block's mean and from the
       neighbours' 380 ps. At a mean of 390 ps an LLR output timed from the
       mean is 10 ps optimistic against a neighbour that captures from 380 ps.
     - medium
     - The specification states one reference, the block's mean as sign-off
       times it, and the integration notes give the measured difference to
       380 ps.
     - Clock check; integration notes, section "Port budgets"
     - specified: both documents now say so; the mean is 381.5 ps at SS on the
       clock check (route-9)
   * - D-02
     - SYMBOLS 0 passes the new CTRL check. A slot with channel beats and no
       IQ beat never closes its half, and the channel stream is then held
       until a core reset, although the interface said that a configuration
       out of range does not stop the block.
     - medium
     - A CTRL write is refused while SYMBOLS lies outside 1 to 14, as for the
       bundle map.
     - Bench runs registers (SYMBOLS 0 and 15 refused, 1 and 14 applied) and
       cfgchange (refused APPLY between running slots, the next slot against
       the model); register unit bench
     - closed by ECO 1: the bench patch fails on release 1.1 and passes on
       the ECO's RTL, in sign-off's bench run of ``ulrx_eco1`` too (release
       run of release 1.2)
   * - D-03
     - A core reset drops ``m_llr_tvalid`` with a beat waiting, which the
       handshake rule of the LLR stream does not allow, and the carrier symbol
       in progress ends without tlast.
     - medium
     - The interface names the core reset as the one exception: the waiting
       beat is withdrawn and the interrupted symbol ends without tlast.
     - Bench run core_stall, which resets the core with the LLR stream held and
       takes the stream up again only at the start of a slot
     - specified; core_stall passes on release 1.1
   * - D-04
     - The APB reset acts through a two-flop synchronizer, so an access that
       completes at the first or second APB edge after ``apb_presetn`` is
       sampled low still takes effect, and an APPLY written then can be
       committed, while the port table said that ``apb_pready`` is low in
       reset.
     - medium
     - The interface states the APB reset edge by edge, like the core's.
     - Bench runs apb_reset (a write and an APPLY at the first and at the
       second edge, an access in the first cycle after) and registers (APPLY
       at both edges with the core waiting)
     - passed: the RTL agrees with the interface at every edge, and an APPLY
       at the first or second edge is cancelled, as the interface now states
       (release run of release 1.2); a copy whose register block enters the
       reset one edge early fails apb_reset and registers at edge 2
       (``make eco-bench-weak``)
   * - D-05
     - The requirements bound the latency from the antenna-buffer read to the
       LLR output at 15 cycles. The last LLRs of a QPSK RE at 3 layers leave at
       edge 16, and 18 with two pair-3 stalls.
     - medium
     - The bound is read, as the architecture's targets define it, on the beat
       with the RE's first LLR, which keeps SINR and code-block markers
       aligned; the interface gives the last LLR's figure.
     - RE latency assertion in every bench run; RE spread check in run mods
     - specified: the specification and the interface read the bound on the
       first LLR, as the architecture's targets do, and state the last LLR's
       figure
   * - D-06
     - Delay buffers in front of a memory's or gate's clock pin make the nets
       before them lie above the last buffer level, where rule 1 allows only
       M6 and M7, but the specification did not say how such nets are
       classed.
     - medium
     - Every clock net that reaches no register, gate or memory is a trunk,
       the nets between delay buffers included.
     - Rule check on the final layout
     - passed: the rule check classes trunks so, and the specification now
       says it; route-9 has 8 delay buffers in front of clock gates and passes
   * - D-07
     - Engine writes 4 cycles apart can stall a 4-layer RE twice (layer 0 and
       layer 3), against "an RE meets at most one stall".
     - low
     - At most one stall falls between an RE's bank read and the layer that
       completes its first beat.
     - RE latency assertion in every bench run
     - specified: both tables now say so
   * - D-08
     - The shared-resources row on a refused map left out COUNT 0.
     - low
     - The row names COUNT 0 and FIRST + COUNT above 69.
     - Bench run registers (COUNT 0, FIRST + COUNT of 70 and of 69, 64 + 64,
       127 + 127)
     - passed: FIRST 64 with COUNT 64 and FIRST 127 with COUNT 127 are
       directed cases of bench run registers, refused (release run of release
       1.2)
   * - D-09
     - "Accepts one bundle at most every 480 cycles" reads as a rate limit,
       while consecutive bundles are accepted 450 cycles apart.
     - low
     - The engine is ready for a new bundle within 480 cycles of the previous
       bundle's first beat.
     - Weight-engine assertion in every bench run
     - specified
   * - D-10
     - The interface asked for a reset of three edges, the specification of
       two cycles.
     - low
     - The specification refers to the interface's three edges.
     - None needed
     - specified
   * - D-11
     - The rule that port registers lie within 5% of the period of the mean
       had no named check in the targets.
     - low
     - The targets name it, checked by sign-off's clocks check.
     - Sign-off ``clocks``
     - specified; sign-off's clocks check passes on route-9

That review also worked through these changed parts and found no fault in
them: the core reset sequence edge by edge, the CTRL refusal (the reset value
passes, every valid map keeps rows below 1724 and SINR addresses below 207), the
pipeline table and its latency counts, reproduced by a cycle model of the
specification, the credit loop (14 cycles, a depth of 14 beats at full rate and
a bound that holds up to 16), the RE spread of four cycles and six with two
stalls, and the port budget arithmetic.

ECO 1 (release 1.2) changed the interface (the SYMBOLS refusal, the APB reset
edge by edge) and added the ECO's plan to the specification. Both were reviewed
by the same method against the requirements alone. The thirteen findings are
E-01 to E-13, and their status is on the ECO's layout in the release run of
release 1.2 (``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
29b6f77, in which both configurations gave SIGNOFF PASS), or in the run named.
The record run before it (``--record``, in a fresh clone of commit 23a73c7) gave
the same results.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 25 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E-01
     - Fillers and decaps removed for the new gates, and the fill added after
       them, would count as cells removed and added and break the frozen
       placement, if fill counted.
     - medium
     - The plan states that fill is not counted. The sign-off frozen check
       counts logic cells only.
     - Sign-off ``frozen`` and ``goals`` on ``ulrx_eco1``
     - passed: frozen and goals pass, 10 cells added and none removed, fill not counted (release run)
   * - E-02
     - A freed site can be the padding of a pin-dense neighbour, or a new gate
       can be pin-dense itself, and break the padding rule.
     - medium
     - The ECO applies the flow's padding before legalizing, with every start
       cell locked.
     - Rule check on the ECO's layout
     - passed: the rule check finds 22,768 pin-dense cells, all padded, on the ECO's layout (release run)
   * - E-03
     - Other nets' wires over the freed sites can short the new gates' pins, or
       be ripped up beyond the 30 nets of the target.
     - medium
     - None beyond the router: it must end with no violation, and the count of
       rerouted nets is a goal of the ECO's sign-off.
     - Router DRC of the ECO stage; sign-off ``routing`` and ``goals``
     - passed: router 0 violations, 30 nets routed again, sign-off routing passes (release run)
   * - E-04
     - Distance from the hot spot keeps the drop's rise there small, not zero,
       and the plan did not say where a gate inside the circle goes.
     - low
     - The plan says the rise is small and moves such a gate out along the
       line from the point.
     - Sign-off ``ir`` on ``ulrx_eco1`` against route-9
     - passed: VDD drop 2.616% against route-9's 2.616% (release run)
   * - E-05
     - The paths to ``apb_pslverr`` have 5 ns, not most of 10 ns, under the
       output budget.
     - low
     - The plan gives the 5 ns.
     - Sign-off ``slack`` on ``ulrx_eco1``, both modes and corners
     - passed: setup +10.8 ps at SS, the paths to apb_pslverr keep over 3.8 ns (release run)
   * - E-06
     - A target of exactly ten added cells leaves no room for a repair buffer
       or diode.
     - low
     - None needed: the nets stay within a few micrometres and no repair runs;
       a buffer would show as a failed goal.
     - Sign-off ``electrical``, ``antenna`` and ``goals``
     - passed: no repair cell, electrical and goals pass (release run)
   * - E-07
     - The comparison did not say how registers pair or that scan is held,
       and it is the project's own, not the equivalence checker.
     - medium
     - Registers pair by name, ``scan_en`` is held at 0 and scan pins are not
       endpoints. The comparison only finds the patch, and the equivalence
       checker proves the routed ECO netlist against the patched RTL.
     - ``make eco-equivalence``; sign-off ``equiv``
     - passed: the routed ECO netlist is proved equal to the patched RTL (release run)
   * - E-08
     - The plan named only ``make signoff``, which is outside CI.
     - medium
     - CI runs the ECO's function checks, the bench patch on the frozen RTL,
       the ECO round through routing with its gate, and the equivalence proof.
     - CI
     - passed: CI on a clean clone of commit bb19ea1 with HOME unset runs every ECO step, 24 steps passed in 25 minutes
   * - E-09
     - The ECO's checks left out the SLVT share.
     - low
     - The floorplan check of the ECO's layout also runs the SLVT share. The
       new gates are RVT.
     - ``make eco-check-floorplan``
     - passed: SLVT 9.8% of 128,059 instances on the ECO's layout (release run)
   * - E-10
     - An APPLY at edge 0 of an APB reset while the core is in reset had no
       stated outcome.
     - medium
     - The interface states that it is cancelled and the core waits.
     - Bench run registers (APB reset with the core held in reset)
     - specified; the case runs in registers, which passes (release run)
   * - E-11
     - "0x100+0x20c" could be read as one sum.
     - low
     - Written as 0x100 + 0x20 c, with carrier 1's address as an example.
     - Register unit bench
     - specified
   * - E-12
     - The shared-resources row refused every write while APPLY is pending,
       the text only writes to the working set or CTRL, and a write to a
       read-only register had no outcome.
     - low
     - The row follows the text, and a write to ID or STATUS is ignored
       without ``apb_pslverr``.
     - Bench run registers
     - specified; registers passes (release run)
   * - E-13
     - The bench cases were not listed, so a bench of SYMBOLS 0 alone would
       have passed an RTL that still accepts 15.
     - low
     - The specification's run table lists the cases, and the bench checks 0,
       1, 14 and 15.
     - Bench runs registers and cfgchange; a copy of the RTL patch that
       refuses only SYMBOLS 0 fails both
     - passed: ``make eco-bench-weak`` (working tree of commit 11b9962), the
       copies of the RTL patch that refuse SYMBOLS 0 only, or 14 or 1 too, and
       one with the map sum in 7 bits, each fail registers

The review worked through these parts and found no fault in them: the SYMBOLS
and bundle-map boundaries (0, 1, 14, 15; COUNT 0; sums of 69, 70 and the wrap of
64 + 64), the reset values passing the check, the APB reset edges 0 to 3 with
an APPLY and without a core reset, a refused APPLY meeting a pending APPLY or a
reload, the ECO rules of the requirements, the rectification with its proof,
the net budget, and the absence of any new flop.

ECO 2 (release 1.3) gave the block a share of 2.0% per rail of the static drop
and added the straps of ECO 2 to the specification's power grid. That change was
reviewed by the same method against the requirements alone. Its ten findings are
F-01 to F-10. Their status is from the runs named, in the working tree of the
commit named.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 25 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F-01
     - The plan gave no VSS strap positions and no spacing to the other rail,
       so a new VDD strap in the middle of a gap, or a V8 array of a segment
       that passes a VSS M9 strap, could short to VSS.
     - high
     - The plan gives both rails' M8 and M9 positions. A new strap keeps at
       least the least spacing between the rails' M8 straps in the grid
       (1.0 um, in the bank grid) or the script stops, and V8 arrays go only
       onto M9 straps of the segment's own net.
     - ``eco/check_grid.py`` (rail spacing on M8), sign-off ``routing``,
       ``drc``, ``lvs``
     - passed in the stage: the new strap keeps 2.4 um from the VSS strap, and
       the segment over ``u_pair0_hi`` passes under the VSS M9 strap at
       x = 36.28 um with no via (commit da1a4e5)
   * - F-02
     - The plan stated the 3% as 18.9 mV at 0.63 V while the figures are at
       0.70 V, and the targets table had no 2.0% share.
     - medium
     - The limit reads 21.0 mV at the typical corner's 0.70 V, the share is
       2.0% (14.0 mV) of the same supply, the targets table names it, and the
       plan says that releases 1.1 and 1.2 do not meet it.
     - Sign-off ``ir`` at 0.70 V and the goal ``ir_drop_pct`` of
       ``ulrx_eco2``
     - specified
   * - F-03
     - The pillar rule did not say where a strap lies, which M7 track inside it
       a pillar takes beside the reserved ones, or where the M6 rows start, so
       a pillar could land on a reserved track or off the strap.
     - medium
     - The plan gives the M5 straps' edges, takes the first unreserved M7
       track 12 nm or more inside the strap (the track of the grid's own
       pillars) and every second unreserved M6 track from the first one
       80 nm inside the new strap, which gives nine sites on each M5 strap.
     - The stage's pillar checks; ``make eco2-layout-bad`` (a pillar moved onto
       a reserved M6 line must stop the stage)
     - passed: 7 and 9 pillars on the M7 tracks at x = 24.400 and 29.840 um,
       and the stage stops on the moved pillar (commit da1a4e5)
   * - F-04
     - The expected drop rested on the project's analysis, compared with
       sign-off only on the unchanged layout, and new pillars on another M7
       track than the grid's might again not be joined.
     - medium
     - The new pillars take the grid's own pillar tracks, and sign-off's ir
       check of the patched layout judges the goal.
     - Sign-off ``ir`` and ``goals`` of ``ulrx_eco2``
     - passed: 1.46% on VDD and 1.30% on VSS in the whole sign-off run of
       ``ulrx_eco2`` (working tree of commit 2f1e68d), against 1.45% foretold
   * - F-05
     - The frozen table kept only M1 to M4, so a changed M5 strap, a cut signal
       wire on M6 or a changed M9 shape would have passed it, and fill at the
       new shapes was not handled.
     - medium
     - The table also keeps V9 and the pad layer. M5 and M9 hold the pads of
       the new V5 and V8 cuts, so they cannot be kept, and a changed signal
       wire on any layer shows in sign-off's figure ``nets_rerouted``, whose
       goal is 1 (VDD alone). The layout has no metal fill.
     - Sign-off ``frozen`` and ``goals``
     - passed: frozen 17 of 17 and the goals in the whole sign-off run of
       ``ulrx_eco2`` (working tree of commit 2f1e68d); a frozen-only run with
       M5 and M9 kept failed on the V5 and V8 pads alone
   * - F-06
     - The plan named no extraction, GDS, views or integration note for ECO 2,
       ``make signoff`` built two layouts, and "placed from the layout alone"
       ignored the spots taken from a sign-off run.
     - medium
     - The plan names the stage's extraction, the GDS merge, the views and
       their check, and ``make signoff`` with all three configurations; the
       integration notes give the new budget; the sentence names the spots'
       source.
     - ``make signoff`` (own checks on ECO 2's layout)
     - open until the record run of release 1.3; the stage's extraction and
       GDS and the own checks ran in the working tree of commit 2f1e68d
   * - F-07
     - The plan put the channel's west end at 20.80 um though the banks' halo
       ends at 19.80 um, said "widened", and called the new strap's span the
       gap.
     - low
     - The channel is 19.80 to 32.02 um, clipped to 20.80 um where the grid's
       M8 straps start; the macro boxes are grown by the halo; the gap is
       named by the straps that bound it.
     - None needed
     - specified
   * - F-08
     - A spot beside the die edge or the notch, under an M8 strap, with no
       macro on a side, or with no reachable M9 strap had no defined outcome.
     - low
     - The script stops where a spot has no strap of its net on one side,
       takes the die edge where no macro bounds the channel, ranks a spot by
       its centre, and gives an M5 strap with no reachable M9 strap no segment,
       stopping if no strap gets one.
     - ``eco/grid_patch.py``
     - specified; the release 1.2 layout meets none of these cases, so they
       were not run
   * - F-09
     - The second segment, over ``u_pair0_hi``, feeds no spot.
     - low
     - Not changed: it feeds the channel's east half, at 11.8 to 12.8 mV in
       release 1.2, which would be the block's worst after the first segment.
     - The drop analysis of the trial copy
     - not changed, with the reason in the plan
   * - F-10
     - The plan said "drop spot", "pillar" and "piece" where the power grid
       text says via stacks.
     - low
     - "Hot spot" and "segment" are used, and "pillar" is defined once as the
       grid's via stack from M5 to M8.
     - None needed
     - specified

The review worked through these parts and found no fault in them: the drop
arithmetic at 0.70 V, the choice of the nearest M9 strap and the centring of the
new strap, the clearance of both segments from the clock trunks at x = 21.7 and
28.0 um, the notch, the segment over the memory on M8 alone, and the metal-only
goals.

ECO 3 (release 1.4) mends the slot without carrier and the window of a shared
reset in the channel input, and classes as a clock trunk every clock net that
drives a clock buffer or inverter. The plan's section "ECO 3" and its trunk rule
were reviewed by the same method against the requirements alone. Its fourteen
findings are G-01 to G-14. Their status is from the runs named.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 25 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G-01
     - A slot without carrier is still sent to the weight engine but holds no
       half, so its weight rows could land in a half that an older or a newer
       slot uses.
     - high
     - None in the RTL: a slot starts only on a half that is not held, so no
       older slot uses it, and the engine takes bundles in order, so a newer
       slot on the same half writes its rows after those of the slot without
       carrier and reads only its own bundles.
     - Bench cases A and B (a slot without carrier between two slots on the
       same halves)
     - passed: the half-ownership monitor, bound into the design in the project's bench runs (not in the sign-off bench, which reads the ports alone), finds every weight row written into its slot's half, or for a slot without carrier into a free half or one that a newer slot holds, and every row read from a half held by a slot with carriers, in all 13 runs; two weaker RTL copies fail it (``make eco3-bench``, ``make eco3-bench-weak``, commit fd0ec34); the SINR store's writes are not checked
   * - G-02
     - The plan named no bench patch, so the sign-off bench could pass on the
       RTL of release 1.3.
     - high
     - The bench patch ``eco/eco3_bench.patch`` carries cases A to D and case C
       at power-up; on ECO 1's RTL each must fail.
     - ``make eco3-bench-eco1-rtl``
     - passed: on ECO 1's RTL exactly the six runs with a new case of the reset or slot faults fail, each on its case (``make eco3-bench-eco1-rtl``, commit d4fc8dc)
   * - G-03
     - A net that drives only clock gates whose outputs are buffered again lies
       above the last buffer level by one reading, but is classed a leaf.
     - medium
     - The class follows the definition that the rule's check was corrected to:
       every clock net that drives a clock buffer or inverter, whatever else it
       drives. A net into clock gates alone is the last level of its tree, since
       each gate starts a tree of its own.
     - ``scripts/check_rules.py``
     - not changed, with the reason here
   * - G-04
     - "Short jogs into a pin" had no length.
     - medium
     - The plan gives the check's bound: the via stack and its pads within
       0.5 um of the pin.
     - ``scripts/check_rules.py``
     - specified
   * - G-05
     - The frozen clock tree and "none removed" could conflict with rerouted
       trunks and removed fill.
     - medium
     - The frozen clock tree is its cells, places and sinks, and fill is not
       counted, as the plan now says.
     - Sign-off ``frozen`` and ``goals``
     - passed: sign-off ``frozen`` 6 of 6, and 32 cells added, none moved, removed or resized (working trees of commits 04568c9 and 2ee54c8, and commit d4cbf4d)
   * - G-06
     - The targets allow no remedy for a timing miss, and the trial's figures
       were not quoted.
     - medium
     - The plan quotes the trial (setup +3.6 ps, hold +10.1 ps, as ECO 2). A
       miss would be mended in a new patch of the stage.
     - Sign-off ``slack``, ``clocks``; ``scripts/check_clock.tcl``
     - passed: sign-off ``slack`` 36 of 36, setup +10.8 ps and hold +9.7 ps at worst; core skew 54.2 ps and mean insertion 381.6 ps at SS (``make eco3-check-clock``, commit d4cbf4d)
   * - G-07
     - The ECO's legalization might not pad pin-dense cells.
     - medium
     - The stage sets the padding of rule 2 before each legalization, as the
       plan now says.
     - ``scripts/check_rules.py`` on the stage's layout
     - passed in the stage: 22,778 pin-dense cells padded on its layout
   * - G-08
     - The ECO's own targets were not tied to a check.
     - medium
     - They are goals of ``ulrx_eco3``, and the SLVT share is checked on ECO 3's
       layout.
     - Sign-off ``goals``; ``make eco3-check-floorplan``
     - passed: every goal met, ``nets_rerouted`` 90 of at most 90, in the whole sign-off of the working tree of commit d4cbf4d, after 95 on the earlier layout of the record and release runs; SLVT 9.9% of the instances
   * - G-09
     - The decompressor's empty-slot skip is no longer reached, so its lines and
       mutants count against coverage and mutant bars.
     - medium
     - None while the bars hold: the skip stays, because removing it would be a
       change beyond the fault.
     - Sign-off ``coverage``, ``mutants``
     - open: coverage passes, but the skip's mutant survives and the control-logic mutant score is 90.0% (95.0% before)
   * - G-10
     - The uncertain band of the shared-reset window had no size.
     - medium
     - The interface gives one core clock period on either side of each APB
       edge.
     - Bench cases C and D
     - specified
   * - G-11
     - A short APB reset early in a long core reset now counts as shared, so
       with the upstream blocks running on, bundles are framed wrongly until
       the next core reset alone.
     - medium
     - None: this is the outcome that the interface gives for a reset of both
       domains in mid-traffic, and the integration notes ask for the upstream
       blocks to be reset too or for a core reset alone to follow.
     - Integration notes, "Resets and bring-up"
     - specified
   * - G-12
     - The shared-reset flag now accumulates, so it is unknown after power-up
       until an APB reset sample arrives.
     - low
     - The interface's power-up order (rst_n still low at a core edge after the
       APB domain's second edge with apb_presetn low) defines it.
     - Four-state reset check on the patched RTL
     - open: if rst_n rises before the synchronized APB reset reaches the core, the flag is unknown and the first slot may be taken either way; the interface states the order, and the four-state reset check passes although its own power-up breaks it, because it applies no set
   * - G-13
     - A change under a rare condition in an endpoint past the node budget is
       found only by the proof after layout.
     - low
     - The 31 such endpoints of ECO 3 are listed in the patch's report; the
       proof of the routed netlist against the patched RTL is the check.
     - ``make eco3-equivalence``
     - passed: ``make eco3-equivalence`` EQUIVALENT, exit 0 (working tree of commit 6ad847f); under the routed name of the register whose inferred kind changed, the proof had run out of its 15 minutes
   * - G-14
     - IQ of a slot without carrier is now held until the next slot opens a
       half, and then discarded.
     - low
     - The interface states that such a slot gives no LLRs; what becomes of
       IQ sent for it is left to the rules of "Slot numbers".
     - Bench cases A and B
     - passed: case ``empty_iq`` sends IQ for two slots without carrier, before and after the next slot's first channel beat, and the next slots give exactly their own LLRs (``make eco3-bench``, commit d4fc8dc); the case passes on ECO 1's RTL too

The review worked through these parts and found no fault in them: the purpose
of the fix for a slot without carrier, the accumulate-and-clear rule of the
shared-reset flag, the count of the repairs, the register pairing by name, the
timing targets, the build order of the four layouts, and the new trunk class as
a tightening of the old one.

The layout of ECO 3 was then changed so that each clock trunk with wire below
M6 keeps its wire but for the pieces below M6 away from its pins, which are
joined again on M6 and M7 in a route of their own before the gates go in. The
changed section "Layout of ECO 3" was reviewed by the same method against the
requirements and the plan alone. Its five findings are H-01 to H-05. Their
status is from the sign-off run of that layout (``signoff run
signoff/ulrx_eco3.toml -j 8``, working tree of commit d4cbf4d) and the runs named.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 25 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H-01
     - Pieces are kept or cut by their distance from a pin, so a short wire
       below M6 between two pins of one trunk within 0.5 um of each is kept,
       and the rule check, which exempts by the same distance, passes it.
     - high
     - Keep only the via stack and pads that stand on each pin, remove every
       other piece below M6 whole, and state the rule check's exemption in the
       same terms.
     - Rule check with a stack-based exemption on ECO 3's layout
     - specified: the plan's rule 1 states the exemption as the rule check applies it, within 0.5 um of the trunk's pins for the via stack into a pin, its pads and a piece that joins two such pins; such a joining piece is pin access by its length and place. The stack-based exemption of the fix was not built. A probe on ECO 3's layout (not a project check) found 6,813 wire pieces below M6 within 0.5 um of a trunk pin, none longer than 0.65 um, and 19 of them, on 19 trunk nets, on M2 or M3 and at most 0.40 um long, that touch two pins of their net
   * - H-02
     - The trunks' own route is not checked where it runs, so an open or a
       join below M6 is found only at the end, and the text does not say how
       the patch route holds the trunks.
     - medium
     - Stop the stage on a violation after the trunks' route, hold the
       corrected trunk class to M6 and M7 in the patch route, and run the whole
       rule check at the end.
     - The stage's log and the rule check of its layout
     - partly met: the stage stops if the trunks' route leaves a violation (it ended with 0), the flow's hook holds every trunk of the corrected class to M6 and M7 in both routes, and the whole rule check passes on the layout; connectivity is not checked between the two routes, and sign-off's routing (0 opens of 140,800 nets) and LVS checks pass on the final layout
   * - H-03
     - The goal on nets routed again might leave the three mended trunks out,
       and mending them may shift the clock at their sinks.
     - medium
     - Count the trunks in the goal and report skew, insertion delay and hold
       on the new layout.
     - Sign-off goals, slack and clocks
     - passed: sign-off counts every net whose wires differ, the trunks included, 90 of at most 90; hold +25.7, +16.8 and +9.7 ps and setup +10.8, +104.0 and +141.5 ps at SS, TT and FF; sign-off's core skew 53.1 ps and mean insertion 384.3 ps at SS; port skew 16.7 ps worst
   * - H-04
     - The plan's verification table named no bench case for ECO 3's two
       faults.
     - medium
     - List ECO 3's cases in the table, each failing on ECO 1's RTL.
     - Verification table; ``make eco3-bench`` and ``make eco3-bench-eco1-rtl``
     - passed: the table names the seven cases (commit 6b0c273); all 13 runs pass on the patched copy and each of the six fault cases fails on ECO 1's RTL (commit fd0ec34); no mutant survives in the changed logic of the channel input
   * - H-05
     - Logic that only fed the replaced registers stays in the layout with no
       load.
     - low
     - Remove such cells, or state that none is left.
     - A query of ECO 3's layout for cells without load
     - open: two cells (``remap7752`` and ``u_channel_in._1484_``) drive nets that lost every load when their registers moved to the new gates (``u_channel_in._0165_`` and ``u_channel_in._0755_``), against the requirement that every cell serves the function; the goal of no cell removed was set before the layout run, and removing them would change it

The review found no fault in placing the trunks' route before the gates, in
the frozen clock tree under it, or in the legalization with rule 2's padding.
