Equivalence of the layout netlist
=================================

The equivalence step gave no answer within 30 minutes on the routed netlist of
run route-5, with 280 to 292 registers reported without a partner. The same
registers are unpaired on the synthesized netlist: synthesis removed 313
registers as unused, and they feed no output. They were not the cause.

The reference holds unknown values at the 11 places where the RTL reads past
the end of an array (an index of 4 bits into 12 entries, for example), and
synthesis may give any value there. The job treated them as free inputs, so
the checker found no relation. Taken as don't-care, and guided by the stages of
the synthesis run that made the netlist, each netlist is proved equal:

=================================== ========================= =============
Netlist                             Result                    Time, 4 threads
=================================== ========================= =============
synthesized, free unknowns          no answer (exit 2)        27 min
synthesized, don't-care, no stages  no answer (exit 2)        15 min
synthesized                         equivalent                80 s
placed, chains stitched             equivalent                87 s
routed, run route-7                 equivalent                74 s
placed, one AND2 made OR2 (APB)     different (exit 1)        520 s
placed, one AND2 made OR2 (LLR)     no answer (exit 2)        900 s
=================================== ========================= =============

Each proof covers the whole netlist at once, with 3,252 compare points and the
24 memories compared at their pins, ``scan_en`` held at 0 and the scan outputs
removed from both sides.

The 11 reads lie in the channel input, the decompressor and the LLR output.
Monitors added to a copy of the testbench counted cycles with an index out of
range and cycles in which such a read was used: over the 12 bench runs only the
decompressor's word select (``entry_word`` at 6 after each beat) went out of
range, and no read was used at any site. The others can go out of range only
from power-up until the first slot or bundle has passed, which two-state
simulation cannot show and which was argued from the code. In every case the
value reaches at most the memory's write data with the write enable low, or
``m_llr_tuser`` while ``m_llr_tvalid`` is low.

Without don't-cares
-------------------

Commit e12af2f gives every one of those reads a defined value (zero for carrier
index 3, for the decompressor's words 6 and 7 and for FIFO pointers past the
last entry), as the specification now states in Configuration transfer. The
reference then holds no unknown from an index. The x values left in it are the
defaults of multiplexers in front of registers whose enables keep them out,
from ``if`` chains without a final ``else``. The job now compares unknowns as
free values, so a netlist must agree whatever they hold (commit 82342cf).

====================================== ========================= ===============
Netlist (RTL of commit 332c18d)        Result                    Time, 4 threads
====================================== ========================= ===============
synthesized                            equivalent                67 s
routed, run route-8a                   equivalent                66 s
routed route-8a, one AND2 made OR2     different (exit 1)        3 min
====================================== ========================= ===============

The failing run is ``make equivalence-bad``, which changes the first AND2 of
the APB registers in a copy of the routed netlist and passes only on exit 1.
Glitches and crossings are still not checked (the control rule is off with two
clocks), and a fault deep in the datapath can still end with no answer, which
fails the step.
