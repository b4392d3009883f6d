Repeatability of synthesis
==========================

Route-7's synthesis gave 106,615 cells for the RTL of commit bf00d67, 1,335
more than the 105,280 of the frozen RTL (commit 0e79aeb), although the change
between them is one flop and its load in the LLR output. The question was
whether synthesis repeats at all, or whether the step came from the run.

Two syntheses of the RTL of commit 332c18d, each from an empty build folder
with ``make synth BUILD=... THREADS=8``, wrote byte-identical netlists (SHA-256
``a5832fe8c26f...``), and so did the flow's own synthesis of the same RTL. A
third from an empty folder at 4 threads was identical too, as were copies with
a comment added, an unused register renamed and a used net renamed. The two
older commits, synthesized again in clean checkouts of their own, gave their
recorded counts exactly, and bf00d67's netlist is byte-identical to the one
that route-7 was built from. Synthesis is therefore deterministic, and the
flow needs no fix.

================================= ======== ======== ======== =========
Unit (cells, macros left out)     0e79aeb  bf00d67  332c18d  Change at
                                                             bf00d67
================================= ======== ======== ======== =========
weight engine                     54,671   55,047   53,957   +376
equalizer lanes                   24,380   24,788   24,370   +408
demapper                          7,250    7,607    7,358    +357
LLR output                        4,830    5,167    5,408    +337
combiner                          2,212    2,261    2,218    +49
channel input                     1,816    1,739    1,777    -77
configuration crossing            1,288    1,226    1,264    -62
other units and top               8,809    8,756    8,820    -53
Total                             105,256  106,591  105,172  +1,335
================================= ======== ======== ======== =========

The step is spread over units that the change did not touch: the weight engine,
the lanes and the demapper grew by 1,141 cells together, while the LLR output,
the one unit that changed, grew by 337. Synthesis optimizes the flat design as
a whole against one clock, and its estimate of the worst path moved with the
change (40 ps short at 0e79aeb, 36 ps at bf00d67, 35 ps at 332c18d), so a small
change anywhere gives another set of choices everywhere. A given RTL always gets
the same netlist, but cell counts of two RTL versions can differ by about 1.3%
for a change of one flop. 332c18d adds 78 flops to the LLR output and comes out
1,419 cells smaller than bf00d67.

Not checked: thread counts other than 4 and 8, and another host.
