signoff-3: both levels from a clean checkout with make signoff, in one run
==========================================================================

``make signoff`` ran in a fresh clone of main with an empty ``build/``, started at
commit ``df59123`` on 2026-12-27 at 09:31:40 UTC, and ended at 14:45:10 UTC, 5 h 13 min later,
with no stop and every part passing (``build/logs/wall.txt``)::

    signoff start 2026-12-27T09:31:40Z df59123
    chan-final-checks exit 0, 44 s
    signoff-chan exit 0, 2273 s
    top-eco exit 0, 12510 s
    pin-table-check exit 0, 1 s
    top-final-checks exit 0, 511 s
    power-workloads exit 0, 894 s
    signoff-top-record exit 0, 2618 s
    clock-report exit 0, 240 s
    handoff exit 0, 671 s
    signoff end 2026-12-27T14:45:10Z

The first phase, the partition's flow to its views (``make chan-abstract``), writes no
line there; its time below is from its logs.

The flow, constraints and RTL are those of ``df59123`` throughout; the commits made
during the run and after it changed only the review table, the README, the integration
notes and the run records. The thread counts were
those that ``make signoff`` pins, and nothing else ran on the machine beside it except
two sign-off runs of the layouts of ``signoff-2`` (3 jobs each, from 09:32 and 11:06
UTC, see below) and the strict antenna deck's probe on that run's top (one thread,
from 09:32 to 10:10 UTC, review finding P6).

Partition
---------

The partition's flow, ECO stage and timing views took 50 minutes on 12 threads, from
09:31:40 to 10:21:49 UTC::

    ===============  ==========
    Stage            signoff-3
    ===============  ==========
    synthesis        0:00:24
    floorplan        0:00:22
    placement        0:03:39
    clock tree       0:01:04
    global route     0:02:26
    detailed route   0:27:09
    fill and report  0:01:58
    eco stage        0:09:15
    timing views     0:03:52
    ===============  ==========

The ECO stage's time includes the sign-off command's extraction that it reads, and the
views were written one corner a session. Its three timing views are byte for byte those of
``signoff-2``, and its GDS differs from that run's only in the time stamp of its
header, so the flow repeats exactly at the pinned thread count.

``signoff run signoff/sfd_chan.toml --record`` (3 jobs, 38 minutes beside the top's
flow)::

    SIGNOFF PASS sfd_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.055 ns and hold +0.032 ns, as in ``signoff-2``, and ``make
chan-final-checks`` passes (44 s).

Top
---

The top's stages took, from its synthesis at 10:21:49 UTC on 12 threads::

    ===============  ==========  ==========
    Stage            signoff-3   signoff-2
    ===============  ==========  ==========
    synthesis        0:01:05     0:01:18
    floorplan        0:01:38     0:02:18
    placement        0:11:54     0:16:50
    clock tree       0:06:28     0:09:29
    global route     0:19:14     0:23:32
    detailed route   1:28:34     1:45:53
    fill and report  0:06:21     0:07:35
    eco stage        1:13:18     1:25:20
    ===============  ==========  ==========

Every stage repeated ``signoff-2``'s results: the repairs after global route left the
same 75 tracks over capacity, which the detailed route cleared in 28 passes, and the
ECO stage found the same -0.492 ns of setup and -0.630 ns of hold on the sign-off
extraction and made the same repair (169 buffers, 4 setup and 6 hold buffers, 1,346
nets rerouted), with antenna repairs of 132, 43 and 4 diodes. The stages ran faster than in ``signoff-2`` since nothing
but the partition's sign-off run and one 3-job sign-off run shared the machine.

``signoff run signoff/sfd_top.toml --record`` (10 jobs, 44 minutes, beside the top's
checks, both workloads' drop and the pin table check)::

    PASS  antenna      1 of 1 items passed, 140 s
    PASS  electrical   37 of 37 items passed, 258 s
    PASS  slack        84 of 84 items passed, 270 s
    PASS  clocks       38 of 38 items passed, 410 s
    PASS  lvs          11 of 11 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 2606 s
    SIGNOFF PASS sfd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.220 ns at slow, hold +0.019 ns and 525.6 mW, the 19 figures it writes to
``runs/signoff.csv`` equal to those of ``signoff-2``. The top's final DEF is byte for
byte that of ``signoff-2``, and its GDS differs only in the time stamps of its
structures, so the layouts of Release 1.0 are now rebuilt from a clean checkout, and
the pictures in ``runs/pictures`` show this run's layouts as well.

``make top-final-checks`` (8.5 minutes) passes::

    PASS scan_shift (441 s)
    PASS chains (15 s)
    PASS four_state (38 s)
    PASS floorplan (15 s)
    PASS tm2_spacing (2 s)

with 20 chains of 750 and 751 flops, 4.60% of the signal wiring on scan nets, 54.7% of
the top region routed (band 53.5 to 57.6%) and the closest wide TopMetal2 pair 10.000 um
apart. Both workloads' drop (4 jobs each) passes: BIST 525.6 mW at 0.761% (VSS), the
full-rate sweep 521.3 mW at 0.772% (VSS). The pin table check passes.

Hand-off and flat timing
------------------------

``make handoff`` (11 minutes, beside the clock report) writes the 46 views of both
levels with their manifest and passes every check at both levels: the SDC of each of
4 modes and 3 corners reads back to the sign-off slacks, both LEF abstracts match their
layouts, and both Liberty models match their netlists' port timing at every corner::

    sfd_chan_slow.lib: 219 arcs against the netlist at 0.01 pF, tolerance 10 ps
      outputs: 78, largest difference -3.0 ps at drain_rdata[58]
    sfd_top_slow.lib: 387 arcs against the netlist at 0.01 pF, tolerance 10 ps
      outputs: 171, largest difference -3.1 ps at tdo

The flat timing of both levels under the top's hand-off constraints::

    corner  mode  check  paths     wns_ns  status
    slow    func  setup  all       0.0758  met
    slow    func  hold   all       0.0678  met
    fast    func  setup  all       1.8968  met
    fast    func  hold   all       0.0366  met

The clock report (4 minutes) puts the top's 6,723 registers at 2.573 to 2.936 ns at
slow and the partitions' 8,324 at 2.446 to 2.689 ns, the 15,047 together within
0.490 ns.

The sign-off command at version 1.6d
------------------------------------

On the layouts of ``signoff-2``, beside this
run, ``signoff run signoff/sfd_chan.toml`` (3 jobs, 42 minutes) and ``signoff run
signoff/sfd_top.toml`` (3 jobs, 89 minutes) gave::

    SIGNOFF PASS sfd_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfd_top: 31 passed; not applicable: frozen, rebuilt, faults

with the figures of ``signoff-2`` (top setup +0.220 ns, hold +0.019 ns, 525.6 mW).

Release runs
------------

After the run, on its layouts, ``signoff run signoff/sfd_chan.toml --release`` (6 jobs)
and ``signoff run signoff/sfd_top.toml --release`` (8 jobs), side by side, each with its
own output folder, ended at 15:04 and 15:12 UTC::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sfd_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sfd_top: 31 passed; not applicable: frozen, rebuilt, faults
