Surviving mutants
=================

The sign-off command's mutant check passed on the RTL of commit bf00d67 (run
with ``--only mutants``, 829 s), with two survivors inside its allowance. Both
were examined for a test that could catch them, and neither changes an output
for any input, so no stimulus was added.

.. code-block:: text

   15  rtl/ulrx_reciprocal.sv:158: bit 3 of 'a & b' inverted, in the logic of
       u_weight_engine.u_reciprocal.correction_sum ($and, pin Y, bit 3 of 48)
   98  rtl/ulrx_weight_engine.sv:227: 'wb_bank[lane] == BANK_P' stuck at 1

Reciprocal
----------

The mutated bit is a carry of the correction tree (level 2, group 1, from
``level1[3]`` to ``level1[5]``). It is always 0, because ``level1[3]`` has no
bits below 7 and ``level1[4]`` none below 12, so the mutant adds exactly 16 to
the sum of ``correction_sum`` and ``correction_carry`` at every input. The
refined reciprocal is that sum divided by 2^31, so it changes only where the
low 31 bits of the product lie within 16 of 2^31. Over all 32,768 normalized
mantissas the closest product lies 180,483 below that boundary (t = 65027,
r0 = 32897), so the result never changes. By the same count, bits 0 to 14 of
this adder tree can never reach the output, and a later draw in them will
survive as well.

The reciprocal unit bench (``tests/unit/engine/recip_tb.sv``) was run over all
8,388,607 nonzero inputs on copies of the module outside the repository:

================================================ ====================================
Copy                                             Result
================================================ ====================================
mutant 15                                        pass
``correction_sum[3]`` inverted, stuck 0, stuck 1 pass, pass, pass
sum bit 15 inverted (control)                    fails at x = 64169 (33465, not 33466)
================================================ ====================================

With mutant 15 on, all 12 top-level bench runs pass, while the same harness
with another mutant fails the smoke run.

P-file write
------------

With the compare stuck, lane 0 also writes the P file on its write-backs to
other banks. The P file is read only in phase DN, at slots below the current
column, and phase P rewrites those slots just before. The extra writes land at
or above the column, or after its last read and before the next phase P, and
the schedule depends only on the start and the fixed reciprocal latency. A copy
of the RTL with a shadow P file written under the correct condition counted
0 differing reads in 5,743 over 11 traffic runs, with 8,868 extra writes into
the file (all four lanes mutated: also 0). A control copy that flips bit 0 of
every P value differs at the first read and fails the smoke run.

Not done: the mutant check was not run again after this analysis, since no file
changed, and the shadow-file copy is not kept in the repository.
