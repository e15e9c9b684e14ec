signoff-1: both levels from a clean checkout with make signoff
==============================================================

``make signoff`` ran in a fresh clone of main with an empty ``build/``, started at
commit ``4dd561c`` on 2026-12-26 at 19:34 UTC. It stopped twice on faults of the flow,
each fixed by a commit and the run resumed with ``make signoff`` in the same clone,
which took up every finished stage (``build/logs/wall.txt``):

- The top's detailed route refused the global route's guides (DRT-0352), since the
  repairs' incremental routes had marked 11,582 of them congested over 7 tracks of
  overflow at the north edge's pins. ``flow/sfd_top/pre_detail_route.tcl`` (commit
  ``c78885a``) reads the congestion reports, stops above 20 tracks and unmarks them.
  The run resumed at 21:08 UTC.
- The top's ECO stage stopped at its extraction: 26 clock nets had no parasitics,
  because 27 delay buffers of the clock tree step carried the names of nets of their
  own chains. ``flow/sfd_top/unique_names.tcl`` (commit ``de46e60``) renames such
  instances before the extraction. The run resumed at 23:03 UTC.

The constraints and RTL are those of ``4dd561c`` throughout. The two fixes add steps
to the top's flow, and the other commits during the run changed only the project's
checks, the hand-off scripts and the pending list, as the table at the end says.

Partition
---------

The partition's flow ran alone on 12 threads and took 47 minutes to its timing views.
Its figures equal those of ``chan-route-3`` exactly (28,583 placed cells, setup
+0.051 ns, hold +0.032 ns), so the change from 8 to 12 threads moved nothing. The ECO
stage found -0.124 ns of setup on the sign-off extraction of the routed partition and
repaired it with 3 resized cells, 9 buffers for 48 load and 6 slew misses and 6
diodes, rerouting 37 nets.

``signoff run signoff/sfd_chan.toml --record`` (3 jobs, 36 minutes beside the top's
flow)::

    SIGNOFF PASS sfd_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make chan-final-checks`` passes its scan shift, chain, four-state and floorplan
checks.

Wall time of the partition's stages (``scripts/stage_times.py``; the ECO stage
includes its extraction and the three timing views, timed from the logs' file times)::

    ===============  ========
    Stage            Wall
    ===============  ========
    synthesis        0:00:23
    floorplan        0:00:16
    placement        0:02:47
    clock tree       0:00:49
    global route     0:02:09
    detailed route   0:26:59
    fill and report  0:01:30
    eco stage        0:10:19
    ===============  ========

Top
---

The top was built from synthesis with the partition's final views, on 12 threads.

Placement moved the 516 tie cells of the FFT SRAMs' constant inputs beside their
pins (finding P12) and put 312 buffers on SRAM inputs driven from over 100 um away.
The clock tree step gave each arm a driver at the spine (302 west and 437 east clock
pins), fed the partitions and the register bus gate from the root through 3 repeaters
over 767 to 802 um, and balanced the register trees to the gated registers' mean::

    clock_tree: 2051 registers behind gates, mean late arrival 2.977 ns
    clock_tree: clkarm_east28625, 437 registers, 4 repeaters ahead, mean late arrival 2.930 ns
    clock_tree: clkbuf_regs_0_clk, 3481 registers, 6 repeaters ahead, mean late arrival 2.976 ns
    clock_tree: clkbuf_regs_1_axil_clk, 452 registers, 1 repeaters ahead, mean late arrival 2.981 ns
    clock_tree: clkarm_west28624, 302 registers, 4 repeaters ahead, mean late arrival 2.981 ns

The hold repair after the tree put in 761 buffers (963 in ``top-route-5``). Global
route ended with 7 tracks over capacity (``top-route-5`` had none), at the north
edge's AXI4-Lite and TAP pins and at two places beside ``u_regs``, where the
TopMetal2 taps of finding P10 take tracks::

    Metal4          524832        101231           19.29%             0 /  1 /  2
    Metal5          872336        118597           13.60%             1 /  0 /  4

The repair at global route met setup with its 0.2 ns margin (worst +0.309 ns in the
flow's view) and left the flow's mixed-corner hold view at -0.568 ns on window byte
scan inputs, as before. The antenna repair at global route (finding P13) found 385
violations and ended with none after 78 diodes. The detailed route took the 7 tracks
and ended with no violation after 22 passes in 1 h 37 min; the Metal5 shorts over the
FFT SRAMs were the last to go (1,907 of 2,004 at the 8th pass). The router's check
then counted 139 nets over their antenna ratio (476 in ``top-route-5``).

On the sign-off extraction of the routed top the ECO stage read -1.20 ns of setup and
repaired 96 slew, 303 load and 22 setup misses (169 buffers, 57 resized cells), put
in 31 hold buffers and 216 diodes for 155 antenna violations.

The detailed route of the 1,041 changed nets ended with no violation after 22 passes,
37 nets were still over their antenna ratio, and one more repair (58 diodes) and route
left none. The stage took 1 h 16 min with its extraction, against 3 h 22 min in
``top-route-5``. The 26 nets of the name collisions are described above.

Before the sign-off run the top-level make was held while its ECO stage finished, so
that ``signoff/pending`` could be set from the ECO variant's flow report (commit
``5a2c2db``): the rows of antenna, slack, clocks, macros and drop came out, and
electrical stayed. ``signoff run signoff/sfd_top.toml --record`` (10 jobs, 52 minutes,
beside the top's checks and both workloads' drop)::

    OPEN  electrical   29 of 37 items passed, 334 s
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst wire29664/X 351.7 fF (at most 300), wire29666/X 335.8 fF (at most 300)
    FAIL  drc          3 of 4 items passed, 3077 s
            fail rule/topmetal2_drw_Offgrid: 160 of '3.1 topmetal2_drw_Offgrid: ...' at (2480.38, 1143.78) in sfd_top, ...
    SIGNOFF FAIL sfd_top (not signed off): 28 passed; failed: drc; open: electrical; not applicable: frozen, rebuilt, faults, record

The DRC miss comes from the supply grid of finding P10, whose links across the arms
lie off the 5 nm grid (finding P21); ``top-route-6`` had run only the drop check on
that grid. The load miss is finding P20. Every other check passes:

=============================  ====================  ====================
Figure                         top-route-5           signoff-1
=============================  ====================  ====================
Setup, slow                    -0.135 ns             +0.288 ns
Setup, scan modes              -0.355 ns             +3.38 ns
Hold, worst                    +0.005 ns             +0.005 ns
Slew misses                    65                    0
Load misses, slow              3                     6
Antenna nets                   1                     0
Register bus port skew         0.674 ns              0.194 ns
Top registers' clock spread    1.26 ns               0.42 ns
Drop, BIST (VDD, VSS)          5.11%, 4.84%          0.622%, 0.761%
Drop, sweep (VDD, VSS)         5.23%, 4.96%          0.641%, 0.774%
ECO stage                      3 h 22 min            1 h 16 min
DRC                            pass                  160 off-grid edges
=============================  ====================  ====================

The project's checks of the top pass (``make top-final-checks``: scan shift 614 s,
chains, four-state, floorplan at 54.6% routed inside the band of 53.5 to 57.6%, and
TM2.bR with the closest wide pair 10.000 um apart), as does the pin table check. The
clock report gives the top's registers 2.48 to 2.90 ns at slow and the partitions'
2.44 to 2.70 ns. The hand-off of both levels reads every SDC back to the sign-off
slacks and passes its LEF checks; the partition's Liberty check fails (finding P19),
and so does the top's, whose port timing finds no input paths against the model's
arcs, a fault of the check or the top's model writer not yet traced. Flat timing under the top's hand-off constraints meets setup
(+0.072 ns at slow) and hold (+0.009 ns at fast, -0.016 ns in ``top-route-5``).
``make signoff`` therefore ends with a failure: the top's sign-off run and the
hand-off fail, and every other part passes (``build/logs/wall.txt``).

Wall time of the top's stages::

    ===============  ========
    Stage            Wall
    ===============  ========
    synthesis        0:00:59
    floorplan        0:01:28
    placement        0:10:36
    clock tree       0:07:02
    global route     0:17:41
    detailed route   1:37:03
    fill and report  0:05:56
    eco stage        1:15:37
    ===============  ========

The whole run, from 19:34 to 01:26 UTC (5 h 52 min), includes two stops of about 10 and 5 minutes
for the fixes above and the partition's sign-off run three times, beside the top's
flow each time.

Commits
-------

================  ===================================================================
Commit            Change during the run
================  ===================================================================
``4dd561c``       start
``c78885a``       detailed route takes guides over a small overflow
``1589d69``       hand-off views (read in the last phase)
``67a795a``       phases 3 and 4 rearranged, pin table of the new grid
``de46e60``       instance names apart from net names before the ECO extraction
``5a2c2db``       pending rows set from the ECO variant's flow report
================  ===================================================================

``8edb1b3`` (the CI step count) and ``0c0f96c`` (the grid fix of finding P21) came
after the phases that they could touch, and the layout of this run does not have the
latter.

Release run of the partition
----------------------------

After the run, ``signoff run signoff/sfd_chan.toml --release`` (6 jobs, about 23
minutes) on the same layout::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sfd_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run was not made, since its sign-off run fails.
