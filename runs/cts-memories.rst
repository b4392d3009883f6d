Memories on the register tree
=============================

The first layout of the RTL with the LLR tlast flop (commit bf00d67) met
setup and hold after the ECO step, but the clock check failed:

.. code-block:: text

   check_clock: core_clk mean insertion 375.1 ps at the slow corner over 18906 registers
   check_clock: slow corner, 18906 registers and 24 memories from 352.7 to 423.8 ps, skew 71.2 ps
   check_clock: FAIL, skew 71.2 ps above 60 at the slow corner, skew 63.3 ps above 60 at the fast corner

The registers alone spanned 352.7 to 409 ps. The late sinks were memories:
each memory's BUFx12 hangs on the input net of the register leaf nearest its
clock pin, and where that net spans a column of banks the buffer's own delay
came to 50 to 65 ps, so banks 0 to 2 and two weight-store macros were clocked
at 420 to 424 ps. The tree step now moves such a buffer up a level while its
memory lies more than 15 ps after the registers' mean. A level is worth about
50 ps, so a first version that only lifted left five memories 31 to 35 ps early
(341 ps) and skew at 68.9 ps; a move that leaves a memory more than 20 ps early
is now taken back.

The same step measures the 1,070 registers on port paths against the mean,
because the sign-off command holds them within 35.7 ps of it (5% of the
period). It would raise a late one a level and delay an early one, but on
this tree all lay within -8.4 to 19.6 ps on the placement estimate. The root
delay loop now stops at 370 ps on the estimate, which read about 9 ps longer
than extraction on route-6.

=========================== ============ ============= ==============
Figure (extracted)          Lift only    Lift, revert  route-6
                            no revert    (route-7)
=========================== ============ ============= ==============
Mean insertion, slow (ps)   376.0        373.2         354.3
Memories, slow (ps)         341 to 386   353 to 400    (not read)
Skew, slow (ps)             68.9         50.4          56.0
Skew, fast (ps)             43.0         41.1          37.3
Setup / hold after ECO (ps) +6.6 / 9.9   +4.3 / 9.5    +4.5 / 10.1
=========================== ============ ============= ==============

Not tried: lifting clock gates whose groups come late (up to 27 ps after the
mean on the estimate), which would narrow the registers' own spread.
