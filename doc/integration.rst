Integration notes
=================

Csardas-SFD is delivered as one hardened block, ``sfd_top``, with its four
``sfd_chan`` partitions inside. It runs on the SoC's 120 MHz core clock, takes the
eight receive channels and the reference channel from the converters on its west
edge, streams range profiles on AXI4-Stream from its east edge, and is programmed
over AXI4-Lite and tested through its own TAP from its north edge. Its ports and
registers are specified in the interface document and its design in the
specification. The notes below add what the chip team needs to place, time, power
and test it.

Clocks
------

``clk`` enters on the north edge at the spine and is rooted at the spine centre.
Each partition builds its own tree from its ``clk`` pin. The AXI4-Lite clock
``axil_clk`` is ``clk`` gated by ``axil_clk_en``, and ``tck`` is the TAP's own
clock, asynchronous to ``clk``. Scan shift and capture run ``clk`` at 25 MHz.

The SoC drives ``axil_clk_en`` from a register on its own ``clk``, high in every
second cycle, and uses the same enable for its own 60 MHz clock gate. Inside the
block the enable goes straight from the port to the gate, so ``axil_clk`` rises on
the ``clk`` edge that ends a cycle in which ``axil_clk_en`` is high, exactly where
the SoC's 60 MHz clock rises. The two 60 MHz clocks therefore stay in phase, which
the AXI4-Lite budget relies on. The block takes that phase only from the enable, so
keep it toggling through every reset. In scan, ``test_mode`` holds the gate open
and ``axil_clk`` runs at the rate of ``clk``.

``axil_clk_en`` must arrive within 3.0 ns of the ``clk`` edge, which the block's SDC
sets as its input delay, because it must meet the setup of the gate's latch. Check
the SoC's enable register against it.

Port budgets count from the mean clock arrival at the block's registers, at each
corner. The block's Liberty views carry the real arcs from the ``clk`` pin, tree
latency included, so the SoC's own timing checks the boundary directly. The budgets
below hold as long as the SoC's clock reaches its port registers close to the
block's mean arrival.

Resets
------

There are three active-low reset ports, one for each clock domain: ``rst_n`` for
``clk``, ``axil_rst_n`` for ``axil_clk`` and ``trst_n`` for ``tck``. Each may be
asserted at any time, alone or with the others, and is released synchronously
inside the block. The specification's Resets section gives each one's minimum
length and what a reset of one domain alone does. The SoC's reset controller must
keep to the following:

* Hold each reset for at least its minimum length with its clock running. The
  length of ``axil_rst_n`` counts ``axil_clk`` cycles, so ``axil_clk_en`` must
  toggle meanwhile.
* Hold ``tms`` high while ``trst_n`` rises. The TAP stays in Test-Logic-Reset for
  the first two rising ``tck`` edges after release and follows ``tms`` from the
  third.
* Expect no transfer at a port while the logic behind it is in reset. An AXI4-Lite
  access presented just after ``axil_rst_n`` ends waits for its ready, as the
  specification states.
* Keep ``trst_n`` high during scan, since a TAP reset clears ``test_mode``. In scan
  the reset synchronizers are bypassed, so ``rst_n`` and ``axil_rst_n`` reach the
  registers directly.

Port timing
-----------

A budget is the time spent outside the block, set as an input or output delay
against the clock named. Hold is checked with a minimum external delay of 0 ns on
every port.

================  ====================================  ============  ===========  ===========
Interface         Ports                                 Clock         Input delay  Output delay
================  ====================================  ============  ===========  ===========
Front end         ``fe_``                               ``clk``       5.4 ns       5.4 ns
AXI4-Stream       ``m_axis_``                           ``clk``       3.7 ns       3.7 ns
AXI4-Lite         ``s_axil_``                           ``axil_clk``  7.5 ns       7.5 ns
TAP               ``tms``, ``tdi`` in, ``tdo`` out      ``tck``       45% of TCK   45% of TCK
Clock phase       ``axil_clk_en``                       ``clk``       3.0 ns
================  ====================================  ============  ===========  ===========

Every clock carries an uncertainty of 250 ps for setup and 50 ps for hold, and
every cell and net is derated by 5% early and late for on-chip variation. The
front-end budget leaves about 2.7 ns inside the block at the slow corner, because
the converters and the synthesizer control sit across the die with no retiming.

Front-end pin order
-------------------

The front-end ports sit on the west edge at the west end of the west arm, where
``fe_io`` holds their registers. There are 162 of them, 126 sample inputs and 36
control outputs. The planned order runs from north to south as below, with the bits
of each bus in descending order. The final order is written by the pin placement
script in ``flow/floorplan`` and listed in the hand-off, and it replaces this
table.

=====  ===================================================  =====  ===
Order  Bus                                                  Bits   Dir
=====  ===================================================  =====  ===
1      ``fe_tx_sel``                                        3      out
2      ``fe_synth_load``                                    1      out
3      ``fe_synth_word``                                    32     out
4      ``fe_ref_data``                                      14     in
5      ``fe_rx_data``, channel 0 to 7 (``[14r+13:14r]``)    112    in
=====  ===================================================  =====  ===

Power
-----

Power enters through five taps per rail on the north edge and five on the south
edge, which feed TopMetal2 straps that run east to west across the block. Each tap
is a 30 um TopMetal2 spur from the die edge across its rail's first four straps,
with its pin over the spur's end and the first strap (review finding P10). The
layout of run ``top-route-5`` still has the earlier taps, the ends of TopMetal1
straps with their pins on TopMetal1. The
partitions carry their own grids on Metal5 and TopMetal1, with supply pins on
TopMetal1, which the top joins from TopMetal2. Where the chip grid meets the
taps, TopMetal2 lines wider than 5 um must keep 5 um apart if they run side by side
for more than 50 um (the kit's rule TM2.bR).

The static IR drop limit is 2% of the supply at 1.25 times the heavier workload,
which is 1.6% at that workload's own power. Since the drops of the levels add, it is
shared as 1.0% for the top and 0.6% for each partition. The heavier workload is the
larger of a full-rate sweep with the IFFT running and BIST on all 20 SRAMs at once,
and both are measured. The drop is measured from the taps, so the chip grid's own
drop up to them comes on top.

Hand-off views
--------------

The table lists the views of the hand-off. Each level is routed by the flow and then
repaired on the sign-off command's extracted parasitics in an ECO stage
(``flow/common/eco.tcl``), and that variant is the signed-off layout. ``make
chan-abstract`` writes the partition's LEF and its Liberty views at the slow, typical
and fast corners from the routed partition, each corner in a session of its own, with
that corner's sign-off parasitics and without port drivers in the constraints
(``flow/common/write_views.tcl``). The top is built against them. ``make signoff``
rebuilds both levels from a clean checkout and runs the sign-off command and the
project's own checks. The top's own views (LEF and Liberty of ``sfd_top``) are not
written yet.

==========  ============================================================================
View        Content
==========  ============================================================================
GDS         Layout of ``sfd_top`` with the partitions and SRAMs merged, and of
            ``sfd_chan`` alone
LEF         Abstract of ``sfd_top``, with its pins and supply taps
Liberty     Timing model of ``sfd_top``, one for each sign-off corner (slow and fast)
Netlist     Final Verilog netlists of ``sfd_top`` and ``sfd_chan``, with scan
SPEF        Parasitics of the final layout, maximum RC for slow and minimum RC for fast
SDC         Constraints of ``sfd_top`` for each mode (``func``, ``scan_shift``,
            ``scan_capture``, ``mbist``)
Databases   OpenROAD databases of ``sfd_top`` and ``sfd_chan``
==========  ============================================================================

The TAP and BIST register map is in the interface document, and the front-end pin
order is listed with the views.

Test access
-----------

The TAP follows IEEE 1149.1 with the instructions in the interface's TAP table. The
manufacturer field of IDCODE is left for the SoC, so it reads zero as delivered.

Scan has 20 chains, from ``scan_in`` to ``scan_out`` under ``scan_en``, shifted and
captured at 25 MHz on ``clk`` for stuck-at patterns. Writing 1 to SCAN_MODE through
the TAP raises ``test_mode``, which opens every clock gate and bypasses every reset
synchronizer. The TAP's own registers are not scanned, so ``test_mode`` holds through
shift and capture. Each partition holds four chains, each led by a segment of the
top's registers, and the top has four chains of its own, all within 5% of the
longest. A lockup latch sits wherever a chain passes from one clock tree to another.
The chain lengths come from the stitching run. Every ``scan_out`` bit is low while
``scan_en`` is low.

Each of the 20 SRAMs has its own March C- engine, launched by its bit of MBIST_CTRL
and read through its ``done`` and ``fail`` bits in MBIST_STAT. The bit map is in the
specification's Memory BIST section. Any set of macros can run at once, all 20
included. Poll MBIST_STAT until every launched ``done`` bit is set, then capture it
once more and take the ``fail`` bits from that capture. BIST destroys the contents
of the macros it tests, so the sweep or profile that meets it carries undefined
data, and a core reset stops every engine and clears its status.

What is not done yet
--------------------

The block is not signed off. The figures in these notes are the specification's
limits or estimates. Measured figures, such as clock latency, power, IR drop,
utilization, chain lengths and slack, come from the runs recorded in ``runs/``, and
none is quoted here before a run gives it. The block will be signed off once
``make signoff`` has rebuilt every level from a clean checkout and both
``signoff run signoff/sfd_chan.toml`` and ``signoff run signoff/sfd_top.toml`` end
with SIGNOFF PASS, with the project's own scripts passing too. Until then each miss
stands in ``signoff/pending`` with its figure.

The findings of the design review that reach the ports, on the ``axil_clk_en``
budget (S1), the AXI4-Lite reset and the registers it clears (S3 to S5) and the
reading of MBIST_STAT (S7), are fixed in the specification and the interface.
