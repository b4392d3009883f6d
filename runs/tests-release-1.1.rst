Bench checks of release 1.1
===========================

Four checks were added to existing sign-off runs of the testbench for the
review findings C-01, C-02, C-05 and C-11. No run was added, so the bench list
of the sign-off command and ``BENCH_RUNS`` are unchanged. Each check was run on
the RTL of release 1.0 and on the RTL of release 1.1, whose port gating and
bundle-map refusal are the RTL commit that follows 6103b41.

Core reset at the ports (C-11)
------------------------------

Run ``core_reset`` now has its own case (``tests/cases/core_reset``, fourteen
short slots) and five core resets. ``rst_n`` falls at 10, 30, 50, 70 and 90 %
of the clock period after an edge, with both input streams valid and
``m_llr_tready`` high. Four of the resets wait until the channel port, the IQ
port or the LLR port is open, so that the hold is tested where a transfer
could complete. At every edge from the third at which ``rst_n`` is sampled low,
the edge at which the synchronized reset clears the traffic state,
``s_iq_tready``, ``s_ch_tready`` and ``m_llr_tvalid`` must be low, as
Merapi-ULRX interface, section "Reset of one domain alone", states. The run
fails if no reset finds a port open at its second edge.

After each reset both streams offer a beat in the first cycle with ``rst_n``
high. STATUS is polled from then on, and a channel or IQ beat taken at or
before the last read with neither the pending nor the configured bit set fails
the run, because the reload cannot have been requested by then. The channel
beats up to the slot end are discarded, IQ follows the slot rules, and the next
slot is checked whole against the model.

On release 1.0 the ports fall only after the third edge, so a beat moves at
the edge that clears the logic behind it, and the run fails. Run
``core_stall``, whose reset comes with the LLR stream held, fails the same way:

.. code-block:: text

   BENCH FAIL core_reset: edge e3 of core reset 2 (rst_n sampled low 3 times), but
   s_iq_tready 0 s_ch_tready 1 m_llr_tvalid 0, handshakes iq 0 ch 1 llr 0
   BENCH FAIL core_stall: edge e3 of core reset 1 (rst_n sampled low 3 times), but
   s_iq_tready 0 s_ch_tready 0 m_llr_tvalid 1, handshakes iq 0 ch 0 llr 0

On release 1.1 both pass, and two of the five resets find a port open at their
second edge (the others find the streams already held by the slot rules or by
a full FIFO).

A first version of the fix, commit 7001794, kept the three ports registered and
cleared the traffic state one register later, at the fourth edge. At the ports
that is the timing of release 1.0, so a check from the ports could not tell the
two apart, and it passed on both. The fix as kept gates the registered ports
with the synchronized reset, so they close an edge earlier, which the ports
show.

Bundle map past its range (C-05)
--------------------------------

Run ``cfgchange`` has two more slots. Slot 3 writes carrier 0's BUNDLE_MAP as
FIRST 68 and COUNT 60, with new SYMBOLS and carrier 2 settings, while slot 2 is
equalized. The write of APPLY must return ``apb_pslverr``, CTRL must read 0 and
STATUS and the working set must be unchanged, and slot 3 runs on the set of
slot 2. Slot 4 maps carrier 0 to bundles 66 to 68 (FIRST + COUNT = 69), and its
APPLY takes the working set with the writes of slot 3. The model and the case
generator follow the same rule. Run ``registers`` expects the refusal wherever
its random working set breaks the range and checks COUNT 0 on a disabled
carrier and FIRST + COUNT = 70 on an enabled carrier (refused) and 69
(applied).

.. code-block:: text

   release 1.0
   BENCH FAIL cfgchange: APPLY of slot 3 with BUNDLE_MAP[0] FIRST 68 COUNT 60 was not refused
   BENCH FAIL registers: random working set: write of fffffffe to CTRL with BUNDLE_MAP[0]
     FIRST 47 COUNT 51 was not refused
   release 1.1
   slot 3: APPLY with BUNDLE_MAP[0] FIRST 68 COUNT 60 refused while LLR beat 1723 of case slot 2 is due
   FIRST 60 COUNT 10 on enabled carrier 2: write of 00000001 to CTRL refused with BUNDLE_MAP[2] FIRST 60 COUNT 10

Latency worst case (C-01)
-------------------------

The case of run ``pair3`` has three more slots. Slot 3 is a short slot in half
1, so slot 4 takes half 0 with carrier 2 at QPSK and 4 layers on bundles 54 to
68, while the engine writes slot 5's carrier 0 bundles 0 to 31 in half 1. Both
sets of rows lie in store pair 3. The bench cannot see the bank read, so the
bound rests on the design assertion in ``ulrx_llr_out``. A failed assertion
stops the simulator with ``%Error`` and exit status 1, which fails both
``make bench`` and the sign-off bench check. With the bound set to 13 in a copy
of the RTL the run failed:

.. code-block:: text

   [4147000] %Error: ulrx_llr_out.sv:343: Assertion failed in ulrx_tb.dut.u_llr_out:
     RE latency of 14 cycles from bank read to output

A copy that prints each new maximum gave 14 cycles within the first three
slots and 15 cycles at 12145 ns, in the added slots. Both figures are from the
RTL of release 1.0. The run's content check fails on the case of release 1.0
("lacks the latency worst case on pair 3").

RE spread (C-02)
----------------

Every run measures, from the ports, the cycles from the beat with the first
LLR of an RE to the beat with its last, for REs with ``m_llr_tready`` high from
15 cycles before the first beat. A channel bundle with pair-3 rows in either
half opens a window of 480 cycles from its first beat accepted. The check was
written to the interface's figure then, 3 cycles outside these windows and 4
inside. The maxima in ``mods`` are the same on both RTL versions:

========= ======== ======== ======== ========
Layers    QPSK     16QAM    64QAM    256QAM
========= ======== ======== ======== ========
1         0        0        1        0
2         0        0        1        1
3         **4**    2        3        2
4         0        2        2        3
========= ======== ======== ======== ========

QPSK at 3 layers breaks the figure of the interface on both RTL versions, inside
and outside the windows. An RE of 6 LLRs that starts at LLR 6 of a beat puts 2
LLRs in that beat, and the next beat is filled only by the first two layers of
the next RE, four layer cycles later. ``mods`` failed on both:

.. code-block:: text

   BENCH FAIL mods: RE 1 of carrier 2 symbol 0 (case slot 0, MOD 0, 3 layers): last LLR
     4 cycles after the first, limit 3 outside pair-3 write windows

The figure, not the design, was wrong: the latency bound is on the first LLR,
and a beat leaves only when full. Merapi-ULRX interface, section "Throughput and
latency", now states four cycles, and one more for each weight write on store
pair 3 that stalls the read issue within that span. The engine spaces its writes
at least 4 cycles apart, so two such stalls at most fall within the five issues
from an RE's first layer to the layer that completes its last beat. The check
asserts 4 cycles outside the windows and 6 inside, and ``mods`` passes on
release 1.1. In ``pair3``, 256QAM at 4 layers reaches 4 cycles inside a
window.

Run times
---------

Verilator wall times of the bench and cases of release 1.0 on the RTL of
release 1.0 (before), and of the new bench and cases on the RTL of commit
6103b41 (after; with the port gating that followed, core_reset takes 12,859
cycles and the others are unchanged):

============ ================ ================
Run          Before           After
============ ================ ================
core_reset   0.3 s, 12039 cy  0.3 s, 12858 cy
core_stall   0.2 s, 12668 cy  0.2 s, 12724 cy
cfgchange    0.2 s, 9602 cy   0.2 s, 12420 cy
pair3        0.2 s, 9931 cy   0.6 s, 37004 cy
registers    0.3 s, 26260 cy  0.4 s, 30377 cy
mods         0.3 s, 13508 cy  0.3 s, 13508 cy
============ ================ ================

The added slots of ``pair3`` take most of its time, because the engine needs
32 x 480 cycles for slot 5. The netlist runs were not repeated.
