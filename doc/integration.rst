Merapi-ULRX integration
=======================

Merapi-ULRX is the uplink MMSE-IRC equalizer and soft demapper of the O-RAN
distributed-unit accelerator, which carries six instances of it. Each instance
is one flat level, ``ulrx``, in ASAP7, with the core clock of 1.4 GHz at port
``clk``, the register clock of 100 MHz at port ``apb_pclk`` and 24 SRAM macros.
Its outline is an L that wraps the accelerator's SRS and PRACH block, which
takes the northeast corner. The IQ stream from the fronthaul block and the
channel stream from the channel estimator enter on the west edge, the LLR
stream to the LDPC decoder leaves on the east edge below the notch, and APB,
the core reset and the scan ports lie on the south edge. The ports and their
behaviour are specified in Merapi-ULRX interface, and the design in Merapi-ULRX
specification.

The figures in this document come from layout runs, and each table names its
run. They change with every new layout of the block, while the rules and
targets stay.

Release 1.4
-----------

Release 1.4 is ECO 3 on the layout of release 1.3. For software nothing
changes. At the ports, a slot whose configuration enables no carrier no longer
holds back or discards the next slot's IQ, and the first slot after a core
reset is taken whole exactly when the APB domain's reset reached the core
during the core reset (Merapi-ULRX interface, sections "Slot numbers" and
"Reset of one domain alone"). At power-up, ``rst_n`` must still be low at a
core edge after the second ``apb_pclk`` edge with ``apb_presetn`` low, or the
first slot may be taken up either way.

For the chip, ports, pin shapes and order, outline, notch, reserved tracks,
supply grid and scan chains are those of release 1.3. 32 gates join the block in
the channel input, in former filler sites at x 27 to 32 um, y 134 to 173 um,
and 81 nets are routed again. The three clock nets that drive clock buffers and
clock gates together keep their wire but for 27 um below M6, which is replaced
on M6 and M7, and the detailed router moves 6 more wires aside by a track or a
layer, 90 nets in all. The mended clock nets move the clock arrival at some
port registers by a few picoseconds, so the hold budgets at the ports of
release 1.4 (``make eco3-port-hold``, working tree of commit d4cbf4d) differ from those of the
table in section `Hold budgets`_ by up to 3 ps:

================ ========= ============ ============ ============
Ports            Direction SS           TT           FF
================ ========= ============ ============ ============
``s_iq_*``       input     -50.5 ps     -36.1 ps     -20.4 ps
``s_iq_*``       output    +118.4 ps    +74.7 ps     +50.4 ps
``s_ch_*``       input     -62.5 ps     -37.7 ps     -23.6 ps
``s_ch_*``       output    +119.2 ps    +81.0 ps     +60.2 ps
``m_llr_*``      input     -88.7 ps     -56.2 ps     -37.1 ps
``m_llr_*``      output    +74.5 ps     +48.8 ps     +35.0 ps
``apb_*``        input     -48.1 ps     -25.9 ps     -13.5 ps
``apb_*``        output    +217.8 ps    +147.3 ps    +104.7 ps
``scan_*``       input     -37.0 ps     -30.8 ps     -24.1 ps
``scan_*``       output    +119.1 ps    +76.1 ps     +52.8 ps
================ ========= ============ ============ ============

The hand-off views of release 1.4 are those of ECO 3's layout (``make
eco3-views`` writes them into ``build/eco3/views``), and ``make
eco3-check-views`` held them against the layout in the same working tree: the
Liberty arcs lie within 1.0 ps of routed timing at every corner, and the
routed clock-to-output of ``apb_pslverr`` (rise) is release 1.2's at the
typical and fast corners, 778.9 and 572.8 ps.

Release 1.4 is signed off from a clean checkout: its record run (fresh clone
of commit 469921a) and release run (fresh clone of commit cea19a4) gave SIGNOFF
PASS for ECO 3's layout, and ``make eco3-check-views`` in the record run gave
the figures above again.

Release 1.3
-----------

Release 1.3 is ECO 2 on the layout of release 1.2. It adds supply metal on M5
to M9 at the VDD hot spot of release 1.2, so that the block's static drop stays
within its share of 2.0% per rail (section `Static drop`_). No cell, port, pin,
signal wire, clock or scan chain changes, and software sees no difference. The
hand-off views of release 1.3 are those of ECO 2's layout (``make eco2-views``
writes them into ``build/eco2/views``, and ``make eco2-check-views`` holds them
against the layout). In the working tree of commit 6d4609c the views' check
passed with the Liberty arcs within 1.0 ps of routed timing at every corner,
the clock-to-output of ``apb_pslverr`` equals ECO 1's, and the hold budgets at
the ports (``make eco2-port-hold``) equal ECO 1's at every port group, mode and
corner.

Release 1.2
-----------

Release 1.2 is ECO 1 on the layout of release 1.1 (route-9). For software, a
write to CTRL is now also refused with ``apb_pslverr`` while SLOT_CFG.SYMBOLS
lies outside 1 to 14, and the set is then not applied, as for a bundle map past
its range. Software must write SYMBOLS within range before APPLY and treat the
error as a refused configuration. Merapi-ULRX interface also states the outcome
of an APPLY at each edge of an APB reset.

For the chip nothing physical changes: ports, pin shapes and order, outline,
notch, reserved tracks, supply grid, clock tree and scan chains are those of
release 1.1. Ten gates join the block in the APB register logic, placed in
former filler sites at x 32 to 35 um, y 91 to 104 um, and 30 nets are routed
again. The only port timing that moves is the clock-to-output of
``apb_pslverr``, which gains the joining gate and its wire on its path:

======== ===================== =====================
Corner   Route-9 (rise, fall)  ECO 1 (rise, fall)
======== ===================== =====================
Slow     975.3, 946.5 ps       1,147.2, 1,152.2 ps
Typical  664.4, 649.4 ps       778.9, 784.5 ps
Fast     489.8, 482.5 ps       572.8, 578.3 ps
======== ===================== =====================

These are routed timing as ``make eco-check-views`` takes it in the release
run of release 1.2 (equal to the record run's), and as ``make check-views``
takes it for route-9 in the working tree of commit 11b9962. The output budget of the APB ports is 5 ns, so the chip
keeps more than 3.8 ns at the slow corner. The hold budgets at the ports of
the ECO's layout (``make eco-port-hold``, same working tree) equal route-9's in
the table below at every port group and corner, but for the APB outputs at the
fast corner, +104.7 ps against +104.8 ps. The hand-off views of
release 1.2 are those of the ECO's layout (``make eco-views`` writes them into
``build/eco1/views``), and the figures of the tables below are route-9's unless
a table says otherwise; the ECO's sign-off gives the same figures within the
changes listed in its record (runs, record "ECO 1").

Outline
-------

The outline has been fixed since RTL freeze. Coordinates are in um from the
southwest corner of the block, as in the routed layout of run route-9, the
layout of release 1.1:

============================ ================================================
Item                         Value
============================ ================================================
Bounding box                 229.500 x 369.090
Outline, counter-clockwise   (0, 0), (229.500, 0), (229.500, 221.400),
                             (149.202, 221.400), (149.202, 369.090),
                             (0, 369.090)
Notch (northeast)            80.298 x 147.690, from (149.202, 221.400) to
                             (229.500, 369.090)
Area of the L                72,846.9 um2
Core                         1.08 inside the outline on every edge
Rows                         site ``asap7sc7p5t``, 0.054 x 0.270
============================ ================================================

The notch holds no row, cell, wire, pin or supply shape of the block on any
layer, and is left whole to the SRS and PRACH block. The floorplan blocks it on
M1 to M9.

Pins
----

The 765 signal pins lie on the west, east and south edges. The north edge and
the two edges of the notch have none. Within each group the pins run in
alphabetical order of port name and then by bit, bit 0 first, from south to
north on the west and east edges and from west to east on the south edge. The
abstract view gives the place of every pin. Pin places in the routed layout of
run route-9 (the same as in every layout since RTL freeze):

======= ====== =========================== ===== ====================== ===============
Edge    Layer  Ports                       Pins  Along the edge (um)    Shape (um)
======= ====== =========================== ===== ====================== ===============
West    M6     ``s_iq_*``                  280   y 24.400 to 218.000    0.070 x 0.032
West    M6     ``clk``                     1     y 226.320              0.070 x 0.032
West    M4     ``s_ch_*``                  272   y 230.556 to 365.772   0.084 x 0.024
East    M4     ``m_llr_*``                 88    y 91.692 to 213.612    0.084 x 0.024
South   M5     ``apb_*``                   90    x 2.172 to 29.868      0.084 x 0.024
South   M5     ``apb_pclk``, in ``apb_*``  1     x 5.916                0.084 x 0.024
South   M5     ``apb_presetn``, in         1     x 17.724               0.084 x 0.024
               ``apb_*``
South   M5     ``rst_n``                   1     x 198.588              0.084 x 0.024
South   M5     ``scan_*``                  33    x 198.924 to 209.532   0.084 x 0.024
======= ====== =========================== ===== ====================== ===============

The shape is given as depth into the block by width along the edge. The IQ pins
are on M6 because they cross the column of antenna banks, which stands against
the west edge and blocks M1 to M4. ``clk`` is on M6 too, where the clock trunks
run, and enters between the two input streams, near the height of the centre
of the registers. ``VDD`` and ``VSS`` have their pins on M9 (section
`Supply`_).

Routing over the block
----------------------

The block routes its signals on M1 to M7. Its supply uses M1, M2, M4, M5, M8 and
M9, with via stacks through M6 and M7. One track in five on M6 and M7 is
reserved for the chip's routing over the block. The block has no shape on a
reserved track, whether wire, via pad, pin or supply, and its router has no
track there. The chip's signals cross the block on these tracks only.

================ ============ ====================================== =========
Layer            Direction    Reserved lines (um)                    Lines
================ ============ ====================================== =========
M6               horizontal   y = 0.016 + 0.320 k                    1,154
M7               vertical     x = 0.016 + 0.320 k                    718
================ ============ ====================================== =========

A reserved line is every fifth track of the kit's grid (pitch 0.064 um, first
track at 0.016 um), and its keep-out is one wire wide (0.032 um). The lines run
over the whole L and end where they meet the notch. Over the notch the chip is
free on every layer. With the kit's track grid at the chip and the block in
orientation R0, the lines fall on the chip's own M6 and M7 tracks when the
block's origin lies at a multiple of 0.064 um in both directions.

The rule check of the final layout fails on any shape on a reserved line or in
the notch. It passed on the routed layout of run route-9, with no shape on a
reserved line and none in the notch.

Supply
------

``VDD`` and ``VSS`` are fed at their pins on M9, which are the vertical straps of
the block's own mesh. The chip's grid connects to these shapes. Pins in the
routed layout of run route-9:

====== ======= ====== ================== ==================== ====================
Net    Straps  Width  Centres (um)       Nine westmost        Five eastmost
====== ======= ====== ================== ==================== ====================
VDD    14      1.6    x = 9.076 + 16 k   y 1.071 to 368.019   y 1.071 to 220.400
VSS    14      1.6    x = 5.076 + 16 k   y 1.071 to 368.019   y 1.071 to 220.400
====== ======= ====== ================== ==================== ====================

The five eastmost straps of each net stop below the notch. The grid below the
pins, as the grid script builds it (widths and pitches in um, pitches for each
net):

==================== ========== ========= ============ =============================
Layer                Direction  Width     Pitch        Use
==================== ========== ========= ============ =============================
M1, M2               horizontal 0.018     0.540        Rails on the rows
M4                   horizontal (macro)   (macro)      The macros' own supply pins
M5                   vertical   0.12      5.4          Straps, 0.6 apart from the
                                                       other net's
M5, antenna banks    vertical   0.12      2.16         Straps over the banks' pins
M6, M7               (none)     (none)    (none)       Single-cut pillars from M5 to
                                                       M8 on free tracks
M8                   horizontal 1.6       16.0         Mesh, 2.4 apart from the
                                                       other net's
M8, antenna banks    horizontal 1.0       4.0          Straps across each bank to
                                                       the M9 strap above
M9                   vertical   1.6       16.0         Mesh and pins, 2.4 apart from
                                                       the other net's
M8, ECO 2            horizontal 1.6       (local)      VDD strap at y = 160.28 um,
                                                       x 24.28 to 25.88 and 29.76
                                                       to 41.88 um
==================== ========== ========= ============ =============================

M6 and M7 carry no straps. A strap that fits between two reserved lines is too
narrow for a via to M5, and stacks of single cuts on free tracks join M5 to M8
instead, wherever an M5 strap crosses an M8 strap of its net. No supply shape
lies on a reserved line or in the notch.

Static drop
-----------

The specification allows a static drop of 3% of the supply on each rail for the
block and the chip together, since their drops add at every cell. From release
1.3 the block keeps its own drop to 2.0% per rail (14.0 mV at 0.70 V), and the
chip's grid, from its supply to the block's M9 pins, has the other 1.0%
(7.0 mV). Sign-off measures the block's drop from ideal sources at its 14 M9
pin shapes of each net, at the typical corner (0.70 V) with the power of the
workload. Figures from the whole sign-off run of ``ulrx_eco2`` on the ECO 2
layout (working tree of commit 2f1e68d), and from release 1.2:

====== ===================== ============================= =====================
Rail   Block drop, ECO 2     Worst point (um)              Release 1.2
====== ===================== ============================= =====================
VDD    1.46% (10.2 mV)       clock leaf buffer at          2.62% (18.3 mV)
                             (20.358, 154.170)
VSS    1.30% (9.1 mV)        LLR FIFO register at          1.30% (9.1 mV)
                             (227.637, 135.000)
====== ===================== ============================= =====================

Release 1.2 met the 3% but not the block's 2.0% on VDD: the rail of the spot,
in the channel between the antenna banks and the weight store on the west edge,
was fed by one M5 strap from its east end. ECO 2 adds a VDD M8 strap at half the
mesh's pitch in that gap, in two segments between clock trunks, with V8 arrays
to the M9 straps at x = 24.28 and 40.28 um and 16 via stacks down to the M5
straps at x = 24.34 and 29.76 um. Nothing else moves for the chip: the M9 pins,
the reserved tracks and the notch are as before, and no new shape lies above
M9. The drop rests on the estimated macro power of section `Power`_ and is an
estimate too.

Power
-----

Power is that of the workload run of the testbench (all three carriers at 4
layers, sustained) at the typical corner, with ``clk`` at 714 ps, ``apb_pclk``
at 10 ns and extracted parasitics. The activity comes from a simulation without
cell delays, and glitch power is left out. Figures from the whole sign-off run
of release 1.1 (layout route-9):

================================ ==========
Part                             Power
================================ ==========
Macros (24)                      135.6 mW
Combinational cells              23.0 mW
Sequential cells                 17.5 mW
Clock network                    8.0 mW
Total                            184.1 mW
Leakage, included above          3.3 mW
Current of the total at 0.70 V   263 mA
================================ ==========

Sign-off takes each macro's power from its view and adds the specification's
estimate for that macro. The macro figure above includes these estimates and
is itself an estimate:

=================== ===== ================== =========== =====================
Macro               Count Use                Estimate    Estimate, all
=================== ===== ================== =========== =====================
fakeram_256x128     14    Weight store       2.2 mW      30.8 mW
fakeram_256x64      2     SINR store         1.4 mW      2.8 mW
fakeram7_128x64     8     Antenna buffer     1.0 mW      8.0 mW
All macros          24                                   41.6 mW
=================== ===== ================== =========== =====================

Clocks
------

``clk`` feeds the core tree (``core_clk``) and ``apb_pclk`` the register tree
(``apb_clk``). The two clocks are asynchronous and the block synchronizes every
signal between them, and the chip need not relate them. The configuration
transfer relies on three core cycles being far shorter than one APB period, and
``apb_pclk`` must not run faster than the 100 MHz signed off.

The specification asks of the core tree an insertion delay of 380 ps at the
slow corner, within 370 to 390 ps, to balance with the neighbouring blocks'
trees of 380 ps, and a skew of at most 60 ps at every corner. The registers on
port paths must lie within 5% of the period (35.7 ps) of the registers' mean
arrival. Insertion delay counts from the ``clk`` pin. Figures of release 1.1
(layout route-9), from the project's clock check on the layout program's
extraction and from the whole sign-off run on its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - SS
     - TT
     - FF
     - Measured by
   * - ``core_clk`` mean insertion, registers
     - 381.5 ps
     - 283.5 ps
     - 227.3 ps
     - clock check
   * - ``core_clk`` mean insertion, registers
     - 384.1 ps
     - 286.3 ps
     - 230.2 ps
     - sign-off
   * - ``core_clk`` skew, registers and memories
     - 51.0 ps
     - 34.2 ps
     - 27.8 ps
     - clock check
   * - ``core_clk`` port registers from the mean (1,098 registers, at most
       35.7 ps)
     - 14.0 ps
     - 15.0 ps
     - 16.9 ps
     - sign-off
   * - ``apb_clk`` mean insertion, registers
     - 153.3 ps
     - 115.0 ps
     - 93.1 ps
     - sign-off
   * - ``apb_clk`` port registers from the mean (477 registers, at most
       500 ps)
     - 1.7 ps
     - 1.3 ps
     - 1.1 ps
     - sign-off
   * - Clock slew at the clock pins, worst (at most 60 ps)
     -
     - 25.5 ps
     -
     - sign-off

A blank field was not measured. The memories' clock pins are sinks of the tree
like the registers, and the tree step clocked them from 3 to 18 ps after the
registers' mean on its own estimate (run record "Route-9: ports closed at a core
reset, insertion delay at 380 ps"). The tree's root is delayed by buffers, the
last of them sized to bring the mean nearest 380 ps. The chip balances its
neighbours to the mean insertion of the registers, which is also the point
that the port budgets count from. At SS the mean lies 1.5 ps after the
neighbours' 380 ps on the clock check and 4.1 ps after it on sign-off's
extraction. A budget that the chip counts from 380 ps is therefore that much
longer for an input, and that much shorter for an output, than the block's
constraints assume: the chip takes 4.1 ps off its output budgets and may add it
to its input budgets.

Port budgets
------------

Each interface has a budget outside the block: the input delay before the block
takes an input, and the output delay after the block gives an output. The
budgets count from the mean clock arrival at the block's registers. The block's
constraints set each delay against the clock pin of the register nearest that
mean at every corner (a reference pin), and a budget therefore rides on the
block's own insertion delay. An IQ input may arrive at its pin as late as
285 ps after the clock edge reaches the block's registers on average, and the
chip's path from an LLR pin to its capturing register may take 285 ps from the
same point. The minimum delay of every port is 0. The block meets hold for an
input that changes right at the mean arrival and for an output that is
captured right at it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 16 22

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Clock
   * - ``s_iq_*``
     - func
     - 285 ps
     - 285 ps
     - ``core_clk``
   * - ``s_ch_*``
     - func
     - 355 ps
     - 355 ps
     - ``core_clk``
   * - ``m_llr_*``
     - func
     - 285 ps
     - 285 ps
     - ``core_clk``
   * - ``apb_*``
     - func
     - 5 ns
     - 5 ns
     - ``apb_clk``
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 14
     - func
     - 285 ps
     - 285 ps
     - ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - func
     - 285 ps
     - 285 ps
     - ``apb_clk``
   * - every port
     - shift
     - 3 ns
     - 3 ns
     - its clock

The block is timed with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 10 fF. The chip drives each input at least that strongly and
loads each output no more. Both clocks have an uncertainty of 21 ps for setup
and 8 ps for hold. The resets carry no budget. The block bounds its own wire
from ``rst_n`` to the first flop of its synchronizer by one core period
(714 ps), and from ``apb_presetn`` by one APB period (10 ns).

On these budgets the whole sign-off run of release 1.1 (layout route-9) gave:

==================== ============ ============ ============
Slack                SS           TT           FF
==================== ============ ============ ============
Setup, func          +10.8 ps     +103.3 ps    +141.4 ps
Hold, func           +25.8 ps     +16.8 ps     +9.7 ps
Setup, shift         +178.4 ps    +326.1 ps    +409.7 ps
Hold, shift          +25.8 ps     +16.8 ps     +9.7 ps
==================== ============ ============ ============

The worst setup path at SS lies inside the block, in a weight-engine lane's
carry-save product. Of the port paths, ``m_llr_tready`` into the LLR FIFO holds
the least margin on the inputs, about 28 ps at SS on the layout program's timer
with sign-off's parasitics, and ``s_ch_tready`` on the outputs, 36.9 ps on
sign-off's timer: the three ready and valid outputs are gated with the
synchronized core reset, so their paths start at the reset synchronizer's
second flop.

Hold budgets
~~~~~~~~~~~~

The minimum port delays that the block needs come from the routed layout of
the release (route-9), timed at each corner in a session of its own with the
views' constraints and parasitics (``make port-hold``, scripts/port_hold.tcl).
They count from the same reference edge as the budgets above, and include the
hold uncertainty of 8 ps and the derates. For an input the figure is the
earliest the data may change: a negative figure is that many picoseconds before
the reference edge. For an output it is the hold that a receiver may ask of
the block after the reference edge. The stream and APB ports are timed in the
functional mode, and the scan ports in the shift mode.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Ports
     - Direction
     - SS
     - TT
     - FF
     - Worst port at FF
   * - ``s_iq_*``
     - input
     - -49.8 ps
     - -36.1 ps
     - -21.0 ps
     - ``s_iq_tdata[143]``
   * - ``s_iq_*``
     - output
     - +121.1 ps
     - +76.0 ps
     - +51.0 ps
     - ``s_iq_tready``
   * - ``s_ch_*``
     - input
     - -61.8 ps
     - -37.8 ps
     - -23.9 ps
     - ``s_ch_tdata[199]``
   * - ``s_ch_*``
     - output
     - +121.9 ps
     - +82.4 ps
     - +60.8 ps
     - ``s_ch_tready``
   * - ``m_llr_*``
     - input
     - -88.0 ps
     - -56.3 ps
     - -37.2 ps
     - ``m_llr_tready``
   * - ``m_llr_*``
     - output
     - +77.4 ps
     - +50.4 ps
     - +35.7 ps
     - ``m_llr_tdata[25]``
   * - ``apb_*``
     - input
     - -48.1 ps
     - -25.9 ps
     - -13.5 ps
     - ``apb_paddr[10]``
   * - ``apb_*``
     - output
     - +217.8 ps
     - +147.3 ps
     - +104.8 ps
     - ``apb_prdata[30]``
   * - ``scan_*`` (shift mode)
     - input
     - -36.5 ps
     - -31.0 ps
     - -24.5 ps
     - ``scan_in[5]``
   * - ``scan_*`` (shift mode)
     - output
     - +122.1 ps
     - +77.7 ps
     - +53.6 ps
     - ``scan_out[12]``

Every input may therefore change right at the reference edge (a minimum input
delay of 0) with margin at every corner, the least being the APB inputs at FF
(13.5 ps before the edge would still hold), and every output holds for at least
35.7 ps after the edge at FF.

Resets and bring-up
-------------------

Both resets are active low and asynchronous at the pins, and each is sampled by
a two-flop synchronizer in its own domain. Each must stay low for at least three
edges of its own clock while that clock runs. The reset pins need no timing
relation to either clock. The outcome of each reset alone at the ports is
stated in Merapi-ULRX interface, section "Reset of one domain alone", and its
cause in Merapi-ULRX specification, section "Resets". What the chip must do:

======================= =======================================================
Event                   Chip
======================= =======================================================
Power-up                Run both clocks, hold ``rst_n`` and ``apb_presetn`` low
                        together, and reset the fronthaul block and the channel
                        estimator with them. When the APB domain has been in
                        reset during the core reset, the block takes the first
                        channel beat as the start of a whole slot.
``rst_n`` alone         The upstream blocks may run on. ``s_iq_tready``,
                        ``s_ch_tready`` and ``m_llr_tvalid`` fall just after
                        the second core clock edge at which ``rst_n`` is
                        sampled low, a cycle before the traffic state is
                        cleared, and a beat that moves at the first or second
                        edge is lost with the traffic in flight. A waiting LLR
                        beat is withdrawn, and the carrier symbol in progress
                        ends without tlast, so the decoder drops it. The core reloads the configuration that
                        software last applied, without software action, and
                        takes up traffic at the next slot boundary. The first
                        LLRs after it start a slot.
``apb_presetn`` alone   The core keeps running on its committed configuration.
                        The registers return to their reset values and the
                        applied set is marked not valid. Software writes and
                        applies the configuration again before any later core
                        reset, because until it does a core reset leaves both
                        input streams held.
Both in mid-traffic     Reset the upstream blocks too, or follow with
                        ``rst_n`` alone before software applies the
                        configuration again. With the upstream blocks running on,
                        the block takes up traffic at the wrong beat and frames
                        bundles wrongly until the next core reset alone.
======================= =======================================================

The order of bring-up after power-up:

1. Release ``rst_n`` and ``apb_presetn``. ``apb_pready`` stays low while the APB
   domain is in reset, and an access in the first cycle after the release is
   held with wait states and then served.
2. Software writes ``SLOT_CFG`` and, for each carrier, ``CARRIER_CFG``,
   ``BUNDLE_MAP``, ``CB_MAP``, ``CB_LEN_SHORT`` and ``CB_LEN_LONG``.
3. Software writes 1 to ``CTRL.APPLY`` and waits until ``CTRL.APPLY`` reads 0
   and ``STATUS[1]`` reads 1. The write is refused with ``apb_pslverr``, and
   changes nothing, while any carrier's ``BUNDLE_MAP`` has COUNT 0 or FIRST +
   COUNT above 69. Until then ``s_iq_tready`` and ``s_ch_tready``
   are low (Merapi-ULRX interface, section "Configuration transfer").
4. The channel estimator and the fronthaul block start. A configuration binds
   to the next slot whose first channel beat leaves the block's two-beat input
   buffer and opens a weight-store half (Merapi-ULRX interface, section "Slot
   numbers"), and a new set must be applied before the channel beats of the
   slot that should use it.

``scan_en`` is held at 0 in functional operation.

Scan
----

The block has full scan in 16 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` and shifts with ``scan_en`` at 1, which also opens every clock
gate. Chains 0 to 14 hold the ``core_clk`` flops and shift on ``clk``. Chain 15
holds the ``apb_clk`` flops and shifts on ``apb_pclk``, and no chain crosses a
clock domain. Both clocks shift at 100 MHz (10 ns) in the shift mode, with the
port budgets of 3 ns and the slacks of section `Port budgets`_. The scan flop
has only an inverting output. Each stage inverts, and a chain of odd length
inverts from end to end. The chains are stitched by location in each layout,
and the order of flops in a chain is that of the netlist of the same layout.
Chains of the routed layout of run route-9:

=========== ============== ============== ======================
Chains      Clock pin      Flops a chain  End to end
=========== ============== ============== ======================
0 to 8      ``clk``        1,266          non-inverting
9 to 14     ``clk``        1,265          inverting
15          ``apb_pclk``   485            inverting
All 16                     19,469 in all
=========== ============== ============== ======================

The shift simulation of the routed netlist of release 1.1's run passed all 16
chains. It runs in two states and does not see an unknown value on
``scan_out``, and capture is not simulated.

Views
-----

``make views`` writes the views of the routed block into ``build/flow/views``,
and ``make check-views`` holds them against the layout. For release 1.2,
``make eco-views`` and ``make eco-check-views`` do the same for the ECO's
layout into ``build/eco1/views``, and for release 1.3 ``make eco2-views`` and
``make eco2-check-views`` for ECO 2's layout into ``build/eco2/views``. Each
Liberty view is written in a session with its own corner alone loaded. With
several corners loaded, the fast view would take the slow corner's
clock-to-output and hide hold failures at the chip.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - View
     - Corner
     - Serves
   * - ``ulrx.gds``, merged with the macros' layouts
     - (all)
     - Chip assembly, DRC and LVS
   * - ``ulrx.lef``, abstract
     - (all)
     - Chip floorplan and routing
   * - ``ulrx.v``, netlist without physical-only cells
     - (all)
     - Chip timing, simulation and equivalence
   * - ``ulrx_physical.v``, netlist with taps, fillers and decaps
     - (all)
     - Chip LVS
   * - ``ulrx_slow.lib``
     - SS, 0.63 V, 100 C
     - Setup
   * - ``ulrx_typical.lib``
     - TT, 0.70 V, 25 C
     - Power
   * - ``ulrx_fast.lib``
     - FF, 0.77 V, 0 C
     - Hold
   * - ``ulrx_slow.spef``, ``ulrx_typical.spef``, ``ulrx_fast.spef``
     - one each
     - Flat timing of the chip with ``ulrx.v``. The kit has one set of
       extraction rules, so the three files are the same.
   * - ``ulrx_func.sdc``, ``ulrx_shift.sdc``
     - func, shift
     - The block's clocks, budgets and exceptions, each file reading no other

Limits of the timing views
--------------------------

The three SRAM macros have typical views only, and their arcs are used at every
corner with a derate of 10% in place of the 5% of the cells. Figures on paths
into and out of the memories, in the block's sign-off and in the Liberty views,
are therefore estimates.

The views come from the routed block alone, with the port drivers and loads of
section `Port budgets`_ in place of the chip's neighbours. In flat timing at the
chip, hold inside the block can read 4 to 6 ps worse than in the block alone.
The block's worst hold slack is at FF (section `Port budgets`_), and that
margin must cover the difference.
