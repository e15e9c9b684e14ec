top-route-5: the top in the outline of its unit plan
====================================================

The top was built again from its synthesis (commit ``3e4a7ef``), with two changes
that the misses of ``top-route-4`` called for. The floorplan generator now solves
the outline from a plan of the top's units (finding R7), and the flow repairs slew,
load, setup and hold at global route again. The partition views are those of the
final build of ``chan-route-3``, so the LEF that the top is placed with is the one
that sign-off reads.

Floorplan and placement
-----------------------

In the outline of ``top-route-4`` the units needed 58.0% of the top region with
growth, with ``u_ref_lane``, ``u_norm_coef`` and the top-level cells short of room.
Six rows more, arms of 82.68 um, make every unit fit at 54% for R90 pairs and for R0
pairs alike, so the R90 pairs stay::

    outline for R90 SRAMs: height 2373.84 um, arm 82.68 um
    outline for R0 SRAMs: height 2373.84 um, arm 82.68 um
    sfd_top floorplan: die 3561.12 x 2373.84 um, spine 1080.24 um, arms 82.68 um
      unit plan R90: 1124313 um2 of cells with growth, 2098835 um2 left to the units, 53.6% of the top region

The placed top fills 50.0% of its region by the plan's definition, inside the
check's band of 50 to 58%, and ``scripts/check_floorplan.py`` passes, the unit plan
among its items. It reports each unit's placed cells against its region: 77% of
``u_ifft``'s cells lie in their regions, 53% of ``u_regs``'s, and none of the small
control units' (``u_tap``, ``u_mbist_ctl``, ``u_seq``, ``u_nco``), which the placer
pulls into the hub. The regions are a plan, not fences.

Timing after legalization, with ideal clocks: -2.84 ns on one path from ``scan_en``
through a partition's ``scan_out`` gate to ``scan_out[12]``, which the flow's
constraints time at the functional period because ``scan_en`` is left free there
(sign-off holds it at 0 in ``func``); -0.68 ns on the AXI4-Lite ready outputs; the
rest met.

Clock tree
----------

The tree step's legalization passed with the default displacement, where
``top-route-4`` needed the wider fallback for 9 cells at the west end of the arm. The
hold repair put in 963 buffers (1,237 in ``top-route-4``). On placement parasitics
at slow after the tree, with only the slow corner loaded, setup was -0.34 ns on the
AXI4-Lite ready outputs and met in ``clk``, hold met.

Global route
------------

Global route ended with no overflow in 3 minutes (262 tracks over after 25 minutes
in ``top-route-4``)::

    Metal2          478849        213368           44.56%             0 /  0 /  0
    Metal3          575575        249339           43.32%             0 /  0 /  0
    Metal5          878101        150393           17.13%             0 /  0 /  0

On global-route parasitics before the repair, setup was -5.50 ns in the FFT
butterfly: a ``nand3_1`` drove 0.45 pF of wire to one load 235 um away, because the
route runs round the south-east FFT SRAM, which only Metal5 crosses. The repair at
global route, skipped in the flow until now because its incremental routes took
over 30 minutes in the congested outline, took 10 minutes with both incremental
routes (14 s and 8 s): 202 buffers and 79 resized cells for 118 slew and 165 load
misses, then setup -0.31 ns (TNS -0.72 ns, the AXI4-Lite ready outputs only) and 86
hold buffers.

Detailed route
--------------

The first pass ended with 60,368 violations (68,089 in ``top-route-4``), the second
with 30,185, and the last, the 24th, with none, in 1 h 31 min on 8 threads. The
Metal5 shorts over the FFT SRAMs were the last to go, as before. 5,514,549 um of
wire and 580,773 vias; the router counted 476 nets over their antenna ratio, which
the ECO stage repairs.

A later flow command in this work area rebuilt the grid and placement stages
with a changed power grid, before the run was stopped; the routed database and
everything after it are untouched. The scan chain report, which the placement
stage writes, was written again by placing once more with the grid of this run
(8 threads, same inputs), and ``scripts/check_chains.py`` finds every chain of the
routed database equal to it.

ECO stage
---------

The ECO stage read the sign-off command's extraction of the routed database
(``flow/common/eco.tcl``). It began at setup -1.18 ns and hold -1.17 ns in the flow's
two-corner view. ``repair_design`` put in 197 buffers on 459 nets (161 slew and 365
load misses), the setup repair resized 33 cells and left -0.34 ns on the AXI4-Lite
ready outputs, and the hold repair put in 60 buffers. The antenna repair inserted
698 diodes on 482 nets in one call, where ``top-route-4``'s two attempts had stopped
in legalization (finding P9). 2,202 nets were routed again: the incremental global
route took about 10 minutes and the detailed route about 80, to no violation.
Three more antenna repairs followed, each with its detailed route: 79 diodes on 56
nets, 16 on 7 and 1 on 1. Each of those routes ended on one Metal5 short in the
router's own check. The stage
took 3 h 22 min on 8 threads, beside the detailed route of ``top-route-6`` at the
lowest priority.

``make top-final-checks`` on the ECO variant passes: every chain of 750 or 751 flops
flushed through the partitions' chains, balance 99.9%, a latch at each of the 16
crossings, scan wiring 4.21% of signal wiring, four-state pass, and the floorplan
check at 56.7% of the top region, inside the band of 50 to 58% (60.8% in
``top-route-4``).

Sign-off of the routed top
--------------------------

``signoff run signoff/sfd_top.toml -D variant=base`` (8 jobs, ``--out`` of its own)
judged the routed database before the ECO stage::

    SIGNOFF FAIL sfd_top (not signed off): 21 passed; failed: routing, lvs, record; open: size, macros, antenna, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

Routing and LVS failed only on their pending rows, under which nothing failed any
more, and record because the run was not recorded; the rows are removed. DRC (54
minutes of the run), routing, LVS, equivalence and the
rtl check pass, the partition's scan inputs now held under ``[[inserted]]``; gate-level
runs, bench, coverage, mutants (28 of 30, 19 of 20), structure, crossings and the
constraint checks pass as in ``top-route-4``. Misses, each in ``signoff/pending``:

==================================  ============================================
Item                                Value
==================================  ============================================
Setup, slow, func and mbist         -1.18 ns in the FFT butterfly, 123 endpoints
Hold                                -0.17 ns (typ), -0.16 ns (fast), from
                                    ``scan_in[3]``, 5 endpoints
Output setup, scan modes            -0.38 ns, ``axil_rst_n`` to
                                    ``s_axil_arready``, 3 endpoints
Slew, load, fanout (slow)           117 pins, 10 pins, 1 pin
Antenna                             476 nets
Clock port skew, register bus       0.668 ns (43 of 100 over 0.5 ns)
Clock slew (typ)                    569 ps at 8 window byte registers
Static drop under BIST              5.12% (VDD), 4.84% (VSS)
Partition abstract                  6 differences from the final LEF
==================================  ============================================

Against ``top-route-4``: setup from -4.78 to -1.18 ns, hold from -1.10 to -0.17 ns,
slew misses from 606 to 117, load misses from 118 to 10, front-end port skew within
0.5 ns (1.67 ns before), and no router short.

Sign-off of the ECO variant
---------------------------

``signoff run signoff/sfd_top.toml --record`` (12 jobs, 37 minutes, DRC 34 of them)::

    SIGNOFF OPEN sfd_top (not signed off): 23 passed; open: size, macros, antenna, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

==================================  ============================================
Item                                Value
==================================  ============================================
Setup, slow, func and mbist         -0.135 ns in ``u_fetch``, window_index to
                                    weight, 3 endpoints
Output setup, scan modes            -0.355 ns, ``axil_rst_n`` to
                                    ``s_axil_arready``, 3 endpoints
Hold                                +0.005 ns, met in every mode and corner
Slew, load (slow)                   65 pins, 3 pins; the worst are FFT SRAM
                                    inputs tied high by tie cells up to 480 um
                                    away, which the repair does not buffer
Antenna                             1 net, 266 against 200 on Metal5
Clock port skew, register bus       0.674 ns (47 of 100 over 0.5 ns)
Clock slew (typ)                    451 ps at 7 window byte registers
Static drop under BIST              5.11% (VDD), 4.84% (VSS), 529.1 mW
Partition abstract                  6 differences from the final LEF
Size                                61,441 cells of the top's own
==================================  ============================================

Routing, DRC, LVS, equivalence, the rtl check, gate-level runs, bench, coverage,
mutants, structure, crossings and the constraint checks pass.

The project's checks on the same layout: ``make top-final-checks`` passes (above);
``make flat-timing`` gives setup -0.135 ns at slow (3 endpoints) and hold met at
slow, and at fast setup met and hold -0.016 ns on 4 endpoints, which each level
alone meets; crossings between the levels meet both. ``make clock-report`` at slow:
the top's own registers at 2.72 to 3.98 ns (1.26 ns of spread, 2.47 ns in
``top-route-4``), the partitions' registers 2.49 to 2.76 ns flat, the FFT SRAM clocks
1.61 to 1.63 ns. The full-rate sweep draws 526.0 mW and drops 5.23% (VDD) and 4.96%
(VSS) (``signoff run --only power,ir`` with the workload run).
