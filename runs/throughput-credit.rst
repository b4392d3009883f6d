Throughput and the LLR credit loop
==================================

The workload run measured 333.1 M RE/s on the RTL of commit 0e79aeb and later,
against 350.1 before the restructure for timing. Both meet the limit of 275,
but the drop was not explained. Counters added to a copy of the testbench
(outside the repository, with the RTL unchanged) found the cause.

The read issue in ``ulrx_eq_control`` reserves output space at issue, with
``LLR_FIFO_DEPTH`` = 13 beats of credit. A credit returns 14 cycles after its
issue: the space counter is decremented one cycle after the issue, the
sideband reaches the LLR output after stage 10 (eleven cycles, one more since
the restructure), the head register is loaded a cycle later, the registered
``beat_sent`` follows, and the space counter is credited a cycle after that.
At 256QAM one layer cycle fills a whole beat, so 13 credits cover 13 of every
14 cycles and the issue stops once in 14. 64QAM and lower never stall. The
specification asks the depth to cover the round trip, which it did with no
cycle to spare before the eleventh stage.

.. code-block:: text

   20841 issue 0 space 0   (stall)
   20852 stage_valid10 0 emit 0      (+11)
   20853 tvalid 0                    (+12)
   20854 beat_sent 0                 (+13)
   20855 issue 0 space 0             (+14, next stall)

================================== ========= ============= ============== ==============
Copy of the RTL                    M RE/s    Window cycles Credit stalls  Flops, LLR out
================================== ========= ============= ============== ==============
depth 13, 11 stages (now)          333.1     33,907        1,651          1,384
depth 13, 10 stages (0e79aeb^)     350.1     32,255        0              (not read)
depth 14                           350.1     32,255        0              1,462
depth 15                           350.1     32,255        0              1,540
================================== ========= ============= ============== ==============

The 1,651 stalls match the 21,493 issues at 256QAM divided by 13, and removing
them from the window gives 350.1 exactly. ``m_llr_tready`` was never low and
the FIFO never held a beat in this run. All 12 bench runs pass with depth 14
and 15. With every carrier at 256QAM the current RTL gives 350 x 13/14 =
325 M RE/s.

The fix is a depth of 14 (78 flops more, no width change, since the space
counter reaches 112 of 127), which keeps the latency bound of 15. It is an RTL
change after freeze and needs a new layout and a whole sign-off run, so it was
not made on route-7 and stays open. A trial layout of it (``make final`` on a
copy of commit 72e0883 with the depth changed, 107,817 cells) met setup by
+0.4 ps and hold by +10.1 ps on the flow's extracted timing, but its tree came
out at 63.6 ps of skew at the slow corner (342.6 to 406.1 ps), over the limit
of 60. A tree step that also moved late clock gates up a level moved none of
them and gave 83.8 ps, so it was dropped. The tree's margin on skew is the
work that the fix needs first.
