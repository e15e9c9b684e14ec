signoff-8: release 1.1 from a clean checkout, through every stage
==================================================================

``make signoff`` ran in a fresh clone of main at commit ``a0035b4`` with an empty
``build/``, from 2026-12-29 00:19:21 UTC, with the thread counts that it pins. At
01:25 UTC, while the top's detailed route ran and before its ECO stage began, the
clone was brought to commit ``58f07f3``, which changes only the ECO stage
(``flow/common/eco.tcl`` and its rule in the Makefile, finding P27). No stage before
the top's ECO reads those files. The run ended at 02:50:49 UTC, after all four
phases, in **2 h 31 min**. Beside it ran a probe of the ECO route on the layout of
run ``signoff-7`` (4 to 6 threads, until 01:32) and the partition's ``--release``
run (3 jobs, 01:33 to 01:58).

Both levels built, and every stage ended. The partition signs off again. The top
does not: sign-off failed on ``rtl``, ``drc`` and ``slack``, and the project's checks
failed on the scan wiring share and on the drop of the full-rate sweep. Each has a
finding (P29 to P33) and a fix committed after this run.

Partition
---------

The partition's flow, ECO stage and timing views took 21.6 minutes. Its final DEF
and timing views are byte for byte those of runs ``signoff-6`` and ``signoff-7``.
``signoff run --record`` gave SIGNOFF PASS, 29 checks (1,670 s), with setup +0.054 ns,
hold +0.031 ns and 95.29 mW, and ``signoff run --release`` on the same layout gave
SIGNOFF PASS, 30 checks. ``make chan-final-checks`` passed, and the strict antenna
probe found no violation in the partition.

Top
---

===============  ==========  ==========
Stage            signoff-8   signoff-7
===============  ==========  ==========
synthesis        0:00:36     0:00:46
floorplan        0:00:50     0:00:51
placement        0:06:24     0:07:26
clock tree       0:03:05     0:03:18
global route     0:06:24     0:08:38
detailed route   0:27:36     0:32:15
fill and report  0:02:44     0:03:28
ECO stage        0:47:53     not ended
===============  ==========  ==========

The base detailed route ended with no violation at its 7th pass, as in
``signoff-7``. The ECO stage found -0.328 ns of setup and -0.665 ns of hold on the
sign-off extraction, repaired them as before (63 slew and load buffers, 9 setup
buffers, 70 hold buffers, 157 diodes), then took every wire up and ran the flow's
global route of every net: no layer over capacity, the same 591 tracks on the
two-dimensional report as the base route, and 41 diodes from the antenna repair at
global route. Its detailed route went::

    36,998   18,488   16,470   1,039   187   1   0     violations after passes 0 to 6

and two antenna rounds (110 nets, then 2) each routed clean again. The same top's
ECO route of every net from the base route's guides had 22 violations after 43 passes
in ``signoff-7`` (finding P27).

``signoff run signoff/sfd_top.toml --record`` (10 jobs, 1,602 s) gave SIGNOFF FAIL,
27 passed::

    FAIL  slack        72 of 84 items passed
        fail hold/func/fast_1p32V_m40C: -0.069964 ns, u_ifft/u_sram3/addr_q[1] to u_ifft/u_sram3/u_macro/A_ADDR[1]; 4 endpoints
        fail hold/scan_shift/slow_1p08V_125C: -0.34429 ns, s_axil_bready to u_regs/s_axil_bvalid; 37 endpoints
    FAIL  rtl          5 of 6 items passed
        fail registers: 16 of 6854 registers' next states differ from the RTL: u_ifft.u_twiddle.twiddle_real[14] ...
    FAIL  drc          3 of 6 items passed
        fail rule/topmetal2_drw_Offgrid: 1120 ...; topmetal2_pin_Offgrid: 64; topvia2_drw_Offgrid: 15796

Setup was +0.048 ns at slow, power 504.1 mW (BIST), and LVS, antenna, routing,
electrical, clocks, crossings, equivalence, gate-level runs, mutants and the drop of
the BIST workload passed. Every off-grid shape lies in the supply taps' columns; the
hold misses and the RTL check are findings P29 to P31.

``make top-final-checks`` failed on the scan wiring share alone::

    PASS scan_shift (223 s)
    FAIL chains (9 s)
        FAIL sfd_top scan wirelength: 188.4 mm of scan wiring in 3412.8 mm on signal nets, 5.52% (routed) ..., limit 5%
    PASS four_state (23 s)
    PASS floorplan (9 s)      54.1% of the top region routed (band 53.0% to 55.0%)
    PASS tm2_spacing (2 s)    closest wide TopMetal2 pair 10.000 um

The routed database before the ECO stage gives 5.38% (finding P32). The drop of both
workloads, with the taps of this run:

===============  ========  ==========  ==============
Workload         Power     VDD         VSS
===============  ========  ==========  ==============
BIST             504.1 mW  0.9895%     0.979%
Full-rate sweep  498.2 mW  0.99975%    1.0041% (fail)
===============  ========  ==========  ==============

both worst in the far partitions, ``u_chan1`` and ``u_chan2`` (finding P33). The pin
table check passed. ``make handoff`` wrote and checked the 46 views of both levels,
and every view check passed; its flat timing failed on the same SRAM hold as
sign-off (-0.070 ns at fast, 4 endpoints; setup +0.048 ns at slow). The clock report
passed.

The strict antenna probe of the kit's deck (the copy of 'signoff help closing') ran
on this top's GDS, with the partitions in it, from 02:29 to 02:45 UTC and found no
violation, where release 1.0's had one net at 200.2 against 200 (finding P6).

Fixes after this run
--------------------

============================  ====================================================  ===========
Failure                       Change                                                Commit
============================  ====================================================  ===========
RTL check, twiddle registers  table output registered in the RTL                    ``27c62c3``
Scan-mode hold at the bus     second hold reference for the bus inputs in the flow  ``3568439``
SRAM hold after the ECO       top ECO repairs hold to 0.12 ns                       ``8d244f9``
Drop, off-grid taps           taps over the partitions' span, on the grid           ``378edc9``
Scan wiring share             runs traded between chains (6.4% shorter, placed)     ``4e7ec9c``
============================  ====================================================  ===========

With only the taps rebuilt on this run's routed layout, the drop was 0.616 to
0.729% on both rails and workloads. The other fixes need a new run of the top.

Wall time
---------

=============================================  ==========  ===========
Phase                                          signoff-8   signoff-3
=============================================  ==========  ===========
1. partition flow, ECO and views               0:21:36     0:50:00
2. top flow and ECO, partition sign-off        1:36:03     3:28:30
3. top sign-off, checks and drop               0:26:42     0:43:38
4. hand-off, flat timing and clock report      0:07:07     0:11:11
whole ``make signoff``                         2:31:28     5:13:30
=============================================  ==========  ===========

So the release 1.1 flow runs in 2 h 31 min on this machine, under the 4 h 30 min
asked, and a machine 1.35 times slower would take about 3 h 25 min. The top's ECO
stage, now 48 minutes, and its base flow, 48 minutes, make up phase 2.
