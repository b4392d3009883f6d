LLR tlast known after reset
===========================

The four-state reset check (``make xcheck``) failed on the RTL of commit
0e79aeb. It drives the top from an unknown state through both resets and
checks every control output at each edge of its clock:

.. code-block:: text

   m_llr_tlast unknown at 644 edges, last at               442323
   BENCH FAIL: 644 unknown outputs in 4039 checks

``m_llr_tlast`` came straight from the output head register, which has no
reset, and the head is loaded at every cycle in which it is empty, so it also
took the unknown ``last`` flag of the packer while no beat was formed. The
flag now has a register of its own beside the head. It is cleared by the core
reset and loaded only when a beat enters the head, so the port stays driven
straight from a flop and its timing to the LLR output budget is unchanged.
Data and user bits stay without reset, because they carry no meaning while
``m_llr_tvalid`` is low.

================================ =============== ===============
Figure                           Before          After
================================ =============== ===============
Unknown control outputs (xcheck) 644 of 4039     0 of 4039
Bench runs (Verilator)           12 of 12 pass   12 of 12 pass
================================ =============== ===============

A first version that kept the reset but loaded the flag at every empty cycle
still failed the check with the same count, since the unknown ``last`` of the
packer came in one cycle after reset. The layout of this RTL is run route-7.
