Integration notes
=================

Csardas-SFD is delivered as one hardened block, ``sfd_top``, with its four
``sfd_chan`` partitions inside. It runs on the SoC's 120 MHz core clock, takes the
eight receive channels and the reference channel from the converters on its west
edge, streams range profiles on AXI4-Stream from its east edge, and is programmed
over AXI4-Lite and tested through its own TAP from its north edge. Its ports and
registers are specified in the interface document (Csardas-SFD interface) and its
design in the specification (Csardas-SFD specification). The notes below add what
the chip team needs to place, time, power and test it, with pin positions and
figures taken from the layout.

These notes describe release 1.1 where its layout is settled: the pins, the supply
taps, the scan chains and the placement of the SRAMs, from the top's floorplan of run
``signoff-5`` with the north pins moved beside the north FFT SRAM pair (finding P28),
as built and signed off in run ``signoff-13`` (SIGNOFF PASS at both levels). Figures
that name ``signoff-13`` are those of release 1.1. The figures that name runs
``signoff-1`` to ``signoff-4`` are those of release 1.0, whose outline was larger
(3,561.12 x 2,373.84 um against 3,339.84 x 2,226.42 um) and whose AXI4-Lite window
read never waits. A window read of release 1.1 can wait while ``fetch`` drains a pair,
as the interface document states.

Pins
----

The pin table is written from the top's final DEF by ``scripts/pin_table.py``
(``make pin-table``), and ``make pin-table-check`` fails when the table in these
notes differs from what that DEF gives. The table below was written from the final
DEF of the release 1.1 top in run ``signoff-11``. The flow's stages after the
floorplan do not move pins, and ``make signoff`` holds the table to the final DEF
(``pin-table-check``).

Every signal pin is a 0.2 um wide rectangle that runs 1.0 um in from the die edge,
and the table gives its centre. The front-end and AXI4-Stream pins sit 0.42 um apart
on Metal3 and Metal5 in turn, so each layer has a pin on every second track. The
north pins are on Metal4, 0.96 um apart, so that Metal4 has a pin on every second
track. The AXI4-Lite pins stand over the strip west of the north FFT SRAM pair, and
the TAP, clock and reset, and ``scan_en`` pins over the strip east of it, with five
pitches between groups. Each pair of ``scan_in[i]`` and ``scan_out[i]`` stands above
the column of the spine that chain i runs through (see Scan), so some pairs split a
bus into several rows of the table. No
signal pin is on the south edge.

A bus whose bits stand next to each other at one pitch takes one row, listed from
the bit at the first coordinate to the bit at the last. For example,
``fe_rx_data[111:0]`` has bit 111 at y = 1130.220 um and bit 0 at y = 1083.600 um,
and ``s_axil_araddr[0:1]`` has bit 0 at its west end. Where two layers are named,
the first is that of the first bit and the two alternate from there.

The west edge holds only the front-end ports, 162 pins at the middle of the west
arm, where ``fe_io`` holds their registers. From north to south they run
``fe_tx_sel``, ``fe_synth_word``, ``fe_synth_load``, ``fe_rx_data`` and
``fe_ref_data``, each bus from its highest bit down and with no gap between buses.
Receive channel r is ``fe_rx_data[14r+13:14r]``, so channel 7 is the northernmost and
the reference channel lies south of channel 0. The floorplan generator places the
ports of each edge in the order of their names and bits, from south to north. The
order planned earlier had the reference channel north of the receive channels and
the load pulse north of the tuning word, and the table replaces it.

.. include:: generated/pins.rst
   :start-after: .. pins: signal
   :end-before: .. end: signal

Clocks
------

``clk`` enters on the north edge at the spine and is rooted at the spine centre.
Each partition builds its own tree from its ``clk`` pin. The AXI4-Lite clock
``axil_clk`` is ``clk`` gated by ``axil_clk_en``, and ``tck`` is the TAP's own
clock, asynchronous to ``clk``, at up to 10 MHz. Scan shift and capture run ``clk``
at 25 MHz.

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
block's mean arrival. In run ``signoff-13`` that mean is 2.59 ns after the ``clk``
pin at the slow corner over all 13,742 registers, with the top's registers from 2.28
to 3.69 ns (the upper end behind the ``axil_clk`` gate) and the partitions' from 2.07
to 2.83 ns, and 1.13 ns at the fast corner (``make clock-report``). Release 1.0's
mean was 2.66 ns at slow and 1.19 ns at fast (run ``signoff-2``).

Resets
------

There are three active-low reset ports, one for each clock domain. Each may be
asserted at any time, alone or with the others. Inside the block ``rst_n`` and
``axil_rst_n`` act on the second rising edge of their clock, both when they fall and
when they rise, while the AXI4-Lite handshake outputs, ``m_axis_tvalid`` and the
``fe_`` outputs fall as soon as the port does. ``trst_n`` acts at once and is released
synchronously. The specification's Resets section says what a reset of one domain
alone does. Each must be held for at least the length below with its clock
running. The top testbench tests each reset at this length.

==============  ==========  ======================  ==========================
Port            Domain      Minimum length          At 120 MHz and 10 MHz
==============  ==========  ======================  ==========================
``rst_n``       ``clk``     8 ``clk`` cycles        66.7 ns
``axil_rst_n``  ``axil``    8 ``axil_clk`` cycles   133.3 ns
``trst_n``      ``tck``     4 ``tck`` cycles        400 ns
==============  ==========  ======================  ==========================

The SoC's reset controller must also keep to the following.

* The length of ``axil_rst_n`` counts ``axil_clk`` cycles, so ``axil_clk_en`` must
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
against the clock named. The SoC must meet each one with its own paths. An input
must arrive within its input delay of the clock edge, and the SoC's path from an
output to its register, setup included, must fit in the output delay. Hold is
checked with a minimum external delay of 0 ns on every port.

================  ======================================  ============  ===========  ============
Interface         Ports                                   Clock         Input delay  Output delay
================  ======================================  ============  ===========  ============
Front end         ``fe_``                                 ``clk``       5.4 ns       5.4 ns
AXI4-Stream       ``m_axis_``                             ``clk``       3.7 ns       3.7 ns
AXI4-Lite         ``s_axil_``                             ``axil_clk``  7.5 ns       7.5 ns
TAP               ``tms``, ``tdi`` in, ``tdo`` out        ``tck``       45% of TCK   45% of TCK
Clock phase       ``axil_clk_en``                         ``clk``       3.0 ns
Scan              ``scan_en``, ``scan_in``, ``scan_out``  ``clk`` at    5.0 ns       5.0 ns in
                                                          25 MHz                     shift
================  ======================================  ============  ===========  ============

Every clock carries an uncertainty of 250 ps for setup and 50 ps for hold, and
every cell and net is derated by 5% early and late for on-chip variation. The
front-end budget leaves about 2.7 ns inside the block at the slow corner, because
the converters and the synthesizer control sit across the die with no retiming.
The block is timed with every input driven by an ``sg13g2_buf_4`` and every output
loaded with 10 fF. The reset ports are asynchronous. Inside, each reaches its
synchronizer within one ``clk`` period, or one scan period in the scan modes, so the
SoC needs to meet only the minimum lengths.

Power
-----

Power enters through five taps per rail on the north edge and five on the south
edge, which feed TopMetal2 straps that run east to west across the block. The
partitions carry their own grids on Metal5 and TopMetal1, with supply pins on
TopMetal1, which the top joins from TopMetal2.

Each tap is a 30 um wide TopMetal2 spur from the die edge to the first strap of its
rail past the FFT SRAM pair at that edge, across four straps at least, with its pin
over the spur's end and its first strap (review finding P10). The taps stand in the
middles of five equal parts of the partitions' span, on the manufacturing grid: the
middle pair over the FFT SRAM pair and two pairs over each partition at that edge
(review finding P33). Each VSS tap stands 40 um east of a VDD tap, so the spurs of a
pair are 10 um apart. The table gives each tap pin's centre and size.

.. include:: generated/pins.rst
   :start-after: .. pins: supply
   :end-before: .. end: supply

Where the chip grid meets the taps, TopMetal2 lines wider than 5 um must keep 5 um
apart if they run side by side for more than 50 um (the kit's rule TM2.bR). The
block's own closest such pair is 10.000 um apart in runs ``signoff-2`` and ``signoff-13``
(``scripts/check_tm2_spacing.py`` on its GDS).

The static IR drop limit is 2% of the supply at 1.25 times the heavier workload,
which is 1.6% at that workload's own power. Since the drops of the levels add, it is
shared as 1.0% for the top and 0.6% for each partition. The heavier workload is the
larger of a full-rate sweep with the IFFT running and BIST on all 20 SRAMs at once,
and both are measured. The drop is measured from the taps, so the chip grid's own
drop up to them comes on top. The figures are estimates, since power is computed at
the typical corner only, with SRAM power from the macro's typical Liberty and
activity from a simulation without cell delays.

==========================  ===============  ========  ========  ========  ================
Workload                    Level and taps   Power     VDD drop  VSS drop  Run
==========================  ===============  ========  ========  ========  ================
BIST of all 20 SRAMs        Top, TopMetal2   505.4 mW  0.706%    0.625%    ``signoff-13``
Full-rate sweep             Top, TopMetal2   498.7 mW  0.733%    0.662%    ``signoff-13``
BIST of all 20 SRAMs        Partition        95.3 mW   0.103%    0.083%    ``signoff-13``
BIST of all 20 SRAMs        Partition        99.0 mW   0.087%    0.074%    ``signoff-1``
Full-rate sweep             Partition        30.5 mW   0.077%    0.064%    ``chan-route-2``
==========================  ===============  ========  ========  ========  ================

The ``signoff-1`` and ``chan-route-2`` rows are release 1.0's partition. Release
1.0's top figures counted each partition at its BIST power of 99.0 mW, in the sweep
too, which overstates the sweep; how the release 1.1 top counts the partitions was
not looked at again. In release 1.1 the top's drop and a partition's add to at most
0.84% on VDD (0.733% + 0.103%) and 0.75% on VSS, within the 1.6%.

Test access
-----------

The interface document's TAP section gives the parts of IEEE 1149.1 that the TAP
follows, and its instructions, codes and register lengths. The manufacturer field of
IDCODE is left for the SoC, so it reads zero as delivered.

Memory BIST
~~~~~~~~~~~

Each of the 20 SRAMs has its own March C- engine, which runs on ``clk`` at 120 MHz.
Bit i of MBIST_CTRL launches the engine of macro i, and bits i and 20 + i of
MBIST_STAT are its ``done`` and ``fail``. The specification's Memory BIST section
maps the bits to macros. The table adds where each macro is in the netlist and the
layout.

==========  ===================================  ==============================================
Bits        Macro instance                       Place in the layout
==========  ===================================  ==============================================
0, 1        ``u_ifft/u_sram0/u_macro``,          North pair in the spine, south and north
            ``u_ifft/u_sram1/u_macro``           member
2, 3        ``u_ifft/u_sram2/u_macro``,          South pair in the spine, south and north
            ``u_ifft/u_sram3/u_macro``           member
4 + 4n + j  ``u_chan<n>/u_sram<j>/u_macro``      Partition n (0 north-west, 1 north-east,
                                                 2 south-west, 3 south-east), SRAM j counted
                                                 from the die edge toward the spine
==========  ===================================  ==============================================

The RTL (``tap``, ``mbist_ctl``, ``mbist_march``) adds these rules to the
interface's TAP table.

* An Update-DR of MBIST_CTRL launches every macro whose bit is 1 and leaves the
  others and their status alone. Every DR scan with MBIST_CTRL selected ends in such
  a launch, and since Capture-DR loads the mask written last, a scan with no shift
  launches that mask again. Select another instruction before further DR scans.
* The launch crosses into ``clk`` by a four-phase handshake of about four ``tck``
  cycles, and a launch written meanwhile is merged into the next one. The launch
  needs three more rising ``tck`` edges after the one that leaves Update-DR, in
  Run-Test/Idle for example, and waits while ``tck`` is stopped.
* ``done`` and ``fail`` hold until the macro's next launch. Only ``rst_n`` clears
  them, as the specification's Resets section states.
* An engine takes 5,161 ``clk`` cycles from its start pulse to ``done`` (43.0 us at
  120 MHz). These cover the hand-over of the macro from its functional port, the
  5,120 operations of March C-, the read latency, and the 34 cycles by which
  ``done`` follows the last compare. A partition's engine starts and reports through
  its port registers, which add one cycle each way.
* ``done`` and ``fail`` reach ``tck`` through two-stage synchronizers. Because
  ``fail`` settles 34 ``clk`` cycles before ``done`` rises, a capture that shows
  ``done`` also shows the final ``fail`` (review finding S7), and one capture is
  enough.

With ``tck`` at 10 MHz, a macro's ``done`` therefore shows in MBIST_STAT about 435
``tck`` cycles after the Update-DR that launched it. All 20 engines run at once
when launched together, so the wait is the same for one macro or for all.
What a launch does to a macro in use is in the interface document's Where requests
meet section.

Worked example
~~~~~~~~~~~~~~

We test ``u_chan1/u_sram2/u_macro`` (bit 10) and then all 20 macros, starting with
the TAP in Run-Test/Idle after ``trst_n`` and ``rst_n``, ``clk`` at 120 MHz and
``tck`` at 10 MHz. An IR scan from Run-Test/Idle is ``tms`` 1, 1, 0, 0, then four
shifts with ``tms`` high on the last, then ``tms`` 1, 0, so 10 ``tck`` cycles. A DR
scan of n bits is ``tms`` 1, 0, 0, then n shifts with ``tms`` high on the last, then
1, 0, so n + 5 cycles. Values are written most significant bit first and shifted
least significant bit first.

====  ==================  ==================  ======  ========================================
Step  Scan                ``tdi``             Cycles  ``tdo``
====  ==================  ==================  ======  ========================================
1     IR                  0011 (MBIST_CTRL)   10      0001, the IR capture
2     DR, 20 bits         0x00400             25      0x00000, the mask written last
3     Run-Test/Idle       0                   440
4     IR                  0100 (MBIST_STAT)   10      0001
5     DR, 40 bits         0                   45      0x0000000400
====  ==================  ==================  ======  ========================================

The Update-DR of step 2 launches the engine. Step 5 reads bit 10 (``done``) set and
bit 30 (``fail``) clear, so the macro passed. With a fault it would read
0x0040000400. Instead of the fixed wait of step 3, step 5 can be repeated until bit
10 is set. A DR scan of only 20 bits reads the ``done`` half in 25 cycles, which is
harmless because MBIST_STAT has no update.

For all 20 macros step 2 shifts 0xFFFFF, and step 5 reads 0x00000FFFFF when every
macro passes. The ``fail`` half names the macros that failed. For example, faults in
``u_ifft/u_sram2``, ``u_chan0/u_sram0``, ``u_chan1/u_sram1``, ``u_chan2/u_sram2`` and
``u_chan3/u_sram3`` read 0x84214FFFFF. These values follow from the RTL, and the top
testbench's BIST run (``+test=bist``) launches the macros this way and checks both
readings. BIST of all 20 SRAMs is the block's heavier workload (see Power).

Scan
~~~~

Scan has 20 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted under
``scan_en`` and captured on ``clk`` at 25 MHz for stuck-at patterns. Chains 0 to 3
hold only the top's registers. Chain 4 + 4n + j runs through a segment of the top's
registers with chain j of ``u_chan<n>`` inside it, entered where the segment passes
the partition's scan pins, so part of the segment comes before the partition chain
and the rest after it. Chains 0 to 5 are 685 flip-flops long and chains 6 to 19 are
684, from partition chains of 440 and top segments of 244 and 245, so a load takes
685 shift cycles (27.4 us at 25 MHz). A lockup latch sits before each partition
chain, after each partition chain's own latch where the chain goes back into the
top, and before every ``scan_out``. Every ``scan_out`` bit is low while
``scan_en`` is low. The TAP's own registers are not scanned, so ``test_mode`` holds
through shift and capture.

A test program runs in this order.

1. Power up with every reset asserted for its minimum length, ``clk`` at 120 MHz and
   ``axil_clk_en`` toggling.
2. Read IDCODE, which Test-Logic-Reset selects, to check the TAP connection.
3. Run memory BIST as in the worked example. It runs with ``test_mode`` low, and we
   put it first because scan leaves the registers in an arbitrary state.
4. Write 1 to SCAN_MODE (IR 0010, a 1-bit DR). ``test_mode`` rises at Update-DR,
   opens every clock gate and bypasses every reset synchronizer. From here on keep
   ``trst_n`` high and the TAP out of Test-Logic-Reset, which clears ``test_mode``.
5. Run ``clk`` at 25 MHz and apply the patterns: ``scan_en`` high for 685 shift
   cycles, then low for the capture. The tester drives ``rst_n`` and ``axil_rst_n``
   as test inputs, since they reach the registers directly.
6. Leave scan by writing 0 to SCAN_MODE or by a TAP reset, return ``clk`` to
   120 MHz, and assert ``rst_n`` and ``axil_rst_n`` for their minimum lengths before
   functional use.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final ECO databases into
``build/handoff/sfd_chan`` and ``build/handoff/sfd_top``, with a manifest
(``build/handoff/manifest.rst``) that lists each view, its corner or mode, its size and
checksum, and the commit it came from. ``make signoff`` runs it in its last phase. Each
level is routed by the flow and then repaired on the sign-off command's extracted
parasitics in an ECO stage (``flow/common/eco.tcl``), and that variant is the
signed-off layout.

==========  ============================================================================
View        Content
==========  ============================================================================
Database    OpenROAD database of the final layout (``.odb``)
GDS         Layout with the SRAMs merged, and at the top the partitions too
Netlist     Final Verilog netlist, with and without supply pins
LEF         Abstract with pins, supply pins and obstructions
Liberty     Timing model at the slow, typical and fast corners
SPEF        The sign-off command's extraction at each of the three corners
SDC         One file for each mode (``func``, ``mbist``, ``scan_shift``,
            ``scan_capture``) and corner
==========  ============================================================================

The SDC files stand alone. They hold values only, with the generated ``axil_clk``,
the port budgets resolved from the level's own mean clock arrival at that corner,
the case analysis of the mode and every exception with its reason as a comment, and
they source nothing. Each is read back in a fresh OpenSTA session with the hand-off
netlist and SPEF, and its setup and hold slacks are compared with the sign-off
command's at every endpoint, within 2% of the period. The LEF is checked against the
final layout (pins, layers, shapes, obstructions over the used metal), and each
Liberty file against the netlist's own timing at the same ports. The partition's
LEF and Liberty are those its view stage writes, one corner a session
(``flow/common/write_views.tcl``), which the top is built and signed off with. The
top's are written one corner a session by the hand-off, with each output table
timed again on the netlist and its parasitics.

The partition's Liberty check fails (finding P19). Its clock-to-output arcs are up
to 197 ps faster than the netlist's at slow, so a chip team that times the top
through the partition views is optimistic by that much at partition outputs. The
flat timing, which links the partition netlists and parasitics into the top, is the
figure to use.

The TAP and BIST register map is the interface document's, with the additions
above, and ``make pin-table-check`` holds the pin table to the top's final DEF.

What was run
------------

Release 1.1 was last built in run ``signoff-13``: the layouts of ``make signoff`` in
run ``signoff-11`` with the top's limit and hold stages after its ECO (runs
``signoff-12`` and ``signoff-13``, findings P39 and P40). Both levels' ECO variants
pass the sign-off command with SIGNOFF PASS and pass ``signoff run --release``. Release
1.0 was built by ``make signoff`` in runs ``signoff-2`` and ``signoff-3``. The results
that bear on integration are these; no ``make signoff`` from a clean checkout has yet
run at the commit of ``signoff-13``.

===================================  ==================================================
Item                                 Result in run ``signoff-13``
===================================  ==================================================
Setup, slow, ``func`` and ``mbist``  +0.411 ns, ``m_axis_tready`` to ``u_axis_out``
Setup, scan modes                    +4.47 ns
Hold, every mode and corner          +0.018 ns (slow, ``func`` and ``mbist``,
                                     ``scan_in[18]`` to a window register's scan input)
Partition                            setup +0.054 ns, hold +0.031 ns (run
                                     ``signoff-11``'s layout)
Both levels flat                     setup +0.074 ns and hold +0.018 ns at slow, hold
                                     +0.029 ns at fast
Slew, load and fanout limits         Pass
Clocks, port skew and slew           Pass
Antenna, routing                     Pass
LVS, DRC                             Pass
Scan chains, shift simulation        Pass (``make top-final-checks``)
TM2.bR spacing                       10.000 um closest, against 5 um
Pin table                            Matches the DEF (``make pin-table-check``)
Hand-off views                       SDC readback, LEF and Liberty checks pass at
                                     both levels
===================================  ==================================================

Memory BIST passes in the top testbench on the RTL and in the gate-level runs of the
sign-off command on both levels' synthesized and final netlists (runs ``signoff-2`` and
``signoff-13``). Those runs use the project's own model of the SRAM
macro (``tb/models/sram_fault_model.sv``), so they show the engines, the hand-over
and the TAP path, and not the macro itself. The power and drop figures are
estimates, as stated under Power.

The findings of the design review that reach the ports, on the ``axil_clk_en``
budget (S1), the AXI4-Lite reset and the registers it clears (S3 to S5) and the
reading of MBIST_STAT (S7), are fixed in the specification and the interface.
