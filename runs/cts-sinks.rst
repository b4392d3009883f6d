Clock tree with the memories as sinks
=====================================

The RTL of commit 332c18d (LLR credit of 14 beats, every array read defined)
was laid out with the tree script of route-7 (run route-8a), and the tree came out far worse
than route-7's. A copy of the analysis that the clock check makes, run on the
extracted layout, put the core sinks at the slow corner between 335 and 440 ps
(about 100 ps of skew) and at the fast corner between 198 and 260 ps (62 ps),
against the limit of 60. The tree step's own log read:

.. code-block:: text

   cts: memory buffers lifted 29 times, memories -27.4 to 32.1 ps from the mean
   cts: 1070 port registers, 456 raised a level, 0 buffers added, offsets -13.0 to 98.6 ps

The latest sinks were the IQ beat registers of the decompressor, two groups of
223 behind their clock gates, 81 ps after the mean, then the banks' memories
and the leaves of one net, ``clknet_4_0__f_clk``, for which the timer reported
a slew of 260 ps. The tree step was run again on the placed database of that
run with a print of each gate group after every sub-step. Right after the tree
builder every gated group lay within 5 ps of the mean. The memory step moved
memory buffers up the tree onto long upper nets, and those nets grew so slow
that the groups below them came out 52 to 58 ps late. The port-register step
then saw the beat registers late and raised 456 of them onto the nets above
their leaves, which made them later still.

Three changes to the memory step were tried on the same placement, each judged
at the tree step by the spread of every leaf net's mean latency:

============================================ =================================
Memory step                                  Sinks at the tree step (estimate)
============================================ =================================
buffers at the pins, lifted (route-7 script) -25 to +68 ps, and memories to +32
lifted buffers moved beside their new driver -10 to +25 ps, memories to +114
same, with a lift that makes things worse    memories to +170 ps, leaves of
taken back                                   ``clknet_4_0__f_clk`` to +130 ps
buffers beside the leaf buffer at attach     memories to +188 ps
memories left on the tree as sinks           -8.9 to +18.4 ps, memories -1.0
                                             to +18.4 ps
============================================ =================================

The tree builder's own option for the longest wire between tree cells was
tried as well: 60 um gave an insertion delay of 451 ps and 40 um 597 ps, far
past the window of 360 to 380, so it was dropped. Without timing-driven
balancing the tree was no better.

The cause was the step itself. The memories were taken off the tree because an
older tree builder clocked them on a macro tree of their own, well before the
registers. The present one, given the memories as sinks, clocks them within the
spread of the registers and builds no net like ``clknet_4_0__f_clk``. The tree
script now leaves them on the tree, pads a memory that comes out early, moves a
clock gate up a level where its group is late, and takes back a port register
move that leaves the register later than before. On this placement none of
those fixes had to act. The whole flow with it is run route-8, whose checks
on the extracted layout are in the second column below.

====================================== =============== =====================
Figure                                 route-8a        route-8
====================================== =============== =====================
Skew, slow corner (extracted)          about 100 ps    39.5 ps
Skew, typical corner (extracted)       (not read)      24.0 ps
Skew, fast corner (extracted)          62 ps           23.6 ps
Mean insertion, slow corner            365 ps          361.8 ps
Setup and hold after the ECO step      +1.2, +8.5 ps   +5.4, +10.1 ps
====================================== =============== =====================

The figures of the second column come from the same analysis as the clock
check, which was not run on that layout. Setup and hold are the flow's own, on
its extraction.
