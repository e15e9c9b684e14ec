top-route-4: the top routed
===========================

The top was placed again from its synthesis with the changes of this pass: an AND
with ``scan_en`` at each own ``scan_out`` port (finding P5), 314 buffers beside the
pins of the FFT SRAMs on their long input nets (finding P3), and the partition views
of the first build of ``chan-route-3``, whose pins match the frozen outline. The
flow's antenna repair after detailed routing is left to the ECO stage.

Clock tree
----------

The first tree step stopped in legalization after the hold repair: 9 cells at the
west end of the arm, where the front-end ports enter in 60 um of height, found no
site within the default displacement of 240 um. The hold repair had worked on 1,338
endpoints, the worst a window gate's test enable fed by the TAP's test_mode
register, -1.75 ns. That register is a constant in every sign-off mode, so the
flow's constraints no longer check hold through it (a ``-from`` on its output pin
was ignored by OpenSTA as no start point; ``-through`` took). The repair then saw
600 endpoints and put in 1,237 buffers, leaving -0.541 ns on shift paths between the
window table's byte registers, whose gated branches differ by up to 1.2 ns. The
legalization still failed on 6 cells at the same place and passed with the wider
displacement that the tree step now falls back to (finding P8).

Global route
------------

A first global route with the adjustments that served other designs on this kit
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) still overflowed by 4,254 tracks in
1,742 cells after 25 iterations, around the front-end ports and in the FFT
butterfly, and was stopped. With the adjustments of ``top-route-3`` it ended after
25 minutes, four rounds of 30 iterations, with 262 tracks over::

    Metal2          440461        220136           49.98%             0 /  1 / 22
    Metal3          531420        263396           49.56%             2 /  0 / 115
    Metal5          816597        165998           20.33%             2 /  0 / 122

The overflow lies over the FFT SRAMs south of the spine's middle, as in
``top-route-3`` (85 tracks), and at the west end of the arm. Timing on placement
parasitics after the route: setup -1.08 ns into ``u_fe_io`` from its ports, the
registers that the wide legalization moved along the arm; -0.27 ns on the
``s_axil_*ready`` outputs; hold -0.44 ns on the window table's shift paths.

Detailed route
--------------

The first pass ended with 68,089 violations and the second with 38,059, almost all
Metal2 shorts and spacing, as in ``top-route-3``. From the fourth pass the rest were
Metal5 shorts in the spine's middle column, over and between the FFT SRAMs, where
the global route overflowed::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
    Metal Spacing       50      2      0     80      1
    Short               10     21      6   1085      6

They fell to 201 after 13 passes and to 2 at the last, 2 h 30 min on 8 threads in
all, with 5,877 mm of wire and 609,643 vias. The two left are one top net against
the Metal5 obstruction of ``u_chan0`` at the west end of the arm. The router's
antenna check found 507 nets over their ratio, which the flow no longer repairs here.

Sign-off of the routed top
--------------------------

``signoff run signoff/sfd_top.toml -D variant=base`` (9 jobs, 43 minutes for its DRC
alone) judged the routed top before any repair on routed parasitics::

    SIGNOFF FAIL sfd_top (not signed off): 17 passed; failed: equiv, rtl, structure, crossings, macros, routing, antenna, ir, lvs, slack, clocks, electrical, record; open: size; not applicable: frozen, rebuilt, faults

==================================  ============================================
Figure (sign-off)                   Value
==================================  ============================================
Cells, synthesized and placed       65,648 and 81,261 (61,441 logic cells), all
                                    levels 148,905
Wire length                         5,876,866 um
Power, BIST of all 20 SRAMs         530.5 mW, each partition at its own 99.0 mW
Power, full-rate sweep              527.6 mW (``--only power,ir`` with the
                                    workload run), partitions as above
Clock latency, skew, slew           3.29 ns, 2.47 ns, 865 ps (the top's registers)
Coverage, mutants                   100% lines, 99.5% branches; 28 of 30, 18 of
                                    20 in control logic
==================================  ============================================

Its gate-level runs pass on the top's synthesized and
final netlists, every run from three random starts and from all ones, BIST of all
20 macros through the TAP among them. So do bench, coverage, mutants, design,
placement, grid, parasitics, corners, power, sdc, constrained and exceptions. The
misses, each now a row in ``signoff/pending``:

=====================  ==========================================================
Check                  Miss
=====================  ==========================================================
slack                  setup -4.78 ns at slow in the FFT butterfly (186
                       endpoints); hold -1.10 ns from ``fe_rx_data`` into
                       ``u_fe_io`` (151 endpoints at fast)
electrical             606 pins over their slew limit (worst 7.22 ns), 118 over
                       their load limit (FFT SRAM outputs up to 784 fF)
clocks                 port skew 1.67 ns at the front-end ports, 0.63 ns at the
                       register bus; the top's registers spread over 2.54 to
                       5.01 ns at slow
antenna                507 nets, worst ratio 505 against 200
ir                     5.25% static drop against 1%, fed through 10 pin shapes a
                       rail
routing, lvs           the two Metal5 shorts against ``u_chan0``
macros                 the partition's final LEF differs in its obstructions from
                       the one the top was routed with
equiv, rtl             the 16 partition scan inputs driven by the top's segments
                       (a tool limit), and 16 twiddle registers that differ from
                       the RTL
structure, crossings   no entries yet for the AXI4-Lite bits that are constant or
                       unread, and for the BIST crossings into tck; with them
                       added, both pass (``--only structure,crossings``)
record                 no row for the top in ``signoff.csv`` yet
size                   61,441 cells of the top's own against 51,000
=====================  ==========================================================

The partition's power in a top run is the figure of its own sign-off run, which
uses the BIST workload, so the top's sweep figure counts the partitions at BIST
power too (their own sweep is 30.5 mW each, run ``chan-route-2``). The four
surviving mutants at this level have no better test yet: a Booth digit compare in
``ifft_multiplier`` stuck at 0, ``dwell_last_q`` of one partition stuck at 1,
``push_valid_line`` of ``ifft_control`` without its reset, and one bit of a March
engine's settle counter stuck at 1.

The rtl check's twiddle registers come from synthesis, which moved the cosine index
register behind the quarter-wave table: the final netlist holds the table's output
where the RTL holds the index. Listing those registers under ``[[retimed]]``
(``--only rtl``, after the full runs) left the result as it was, so the item stays
open with its cause not shown.

With the rows in ``signoff/pending`` and the new entries of ``sfd_top.toml`` in place
the run was made once more (``--record``, 12 jobs, 38 minutes)::

    SIGNOFF OPEN sfd_top (not signed off): 19 passed; open: size, equiv, rtl, macros, routing, antenna, ir, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Most of these misses have one cause: the flow leaves the top's repair on routed parasitics
to its ECO stage. That stage ran twice and stopped both times in legalization,
before any routing, on two antenna diodes that found no site (DPL-0036), so the top
has no ECO variant yet. A scratch session on the routed top that ran only
``repair_antennas`` stopped the same way, inside the command's own legalization of
its diodes (3 without a site there), so the cause lies with where the antenna
repair puts those diodes, not with the ECO's timing repairs. Where they land was not
found before this record was written.

Project checks
--------------

``make top-final-checks TOP_ECO=`` on the routed top: 20 chains of 750 and 751 flops
flushed through the partitions by scan shift simulation, balance 99.9%, a lockup
latch at each of the 16 crossings between clock trees and before every
``scan_out``, scan wiring 221.3 mm of 5,613 mm on signal nets (3.94%), and no control
output unknown after reset (finding P5 closed at the top). The chain check first
failed on the partition's chains inside the top check, because the tracer cached the
scan enable nets by block id, which repeats between the two databases; keyed by the
design's name it passes.

``make flat-timing TOP_ECO=`` with both levels' netlists and sign-off SPEF in one
session: setup -4.78 ns at slow (173 endpoints) and hold -1.09 ns at fast (171), as
at the top alone. Across the partition boundary hold is met (+0.25 ns slow, +0.07 ns
fast), and setup misses by 0.37 ns on one scan path from a top lockup latch into
``u_chan2``, which the flat session times in ``func`` at 120 MHz.

``make clock-report TOP_ECO=`` at slow: the top's own registers at 2.54 to 5.01 ns
(mean 3.21 ns), its FFT SRAM clock pins at 1.51 to 1.56 ns, the partitions' clock
pins at 1.05 to 1.21 ns, and the partitions' registers, flat, at 2.36 to 2.79 ns.
No clock driver has more than 8 loads.

``scripts/check_floorplan.py`` on the routed top: the top region holds 60.8% of its
area in cells by the plan's definition, over the check's band of 50 to 58% (53.8% at
placement), with the tree, 1,237 hold buffers and the SRAM input buffers added; the
widest plain channel is 15.4 um, and halos, pin sides, orientations and layers pass.
The partition's routed ECO variant holds 55.1%.

The picture ``pictures/sfd_top_routed.png`` shows the routed top.
