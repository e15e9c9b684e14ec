signoff-2: the partition's views, the ECO's estimates and the top's grid fixed
==============================================================================

``make signoff`` was started again in the clone of ``signoff-1`` on 2026-12-27 at
02:37 UTC, at commit ``0d95d3e``, so that every stage whose inputs had changed was
built again and the rest were taken up. Three fixes were in:

- The supply grid's arm links on the 5 nm manufacturing grid (finding P21, ``0c0f96c``).
  The top was built again from its floorplan.
- The partition's timing views time their clocked outputs on the netlist with the
  wire to the port (finding P19). The partition's ECO stage and views were built
  again, and the top from synthesis with them.
- The ECO stage estimates the nets that it makes from their placement, where it had
  seen them without any wire (finding P20).

This is not a run from a clean checkout: the partition's flow up to its routed
database and the platform copy are those of ``signoff-1``, whose inputs did not
change.

Partition
---------

The ECO stage on the same routed partition found -0.124 ns of setup, as before, and
repaired it with 10 buffers, 5 resized cells and 4 diodes, rerouting 60 nets (37 in
``signoff-1``). ``signoff run signoff/sfd_chan.toml --record`` (3 jobs, 49 minutes
beside the top's flow)::

    SIGNOFF PASS sfd_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.055 ns and hold +0.032 ns (+0.051 and +0.032 ns before), and
``make chan-final-checks`` passes. ``signoff run signoff/sfd_chan.toml --release``
(3 jobs, 43 minutes) on the same layout::

    SIGNOFF PASS sfd_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

The new views moved the partition's clock-to-output arcs at slow by up to 199 ps
(``drain_rdata[43]``, 1.785 to 1.983 ns at the smallest load). ``make chan-handoff``,
run on this layout after the partition's sign-off, passes every check, its Liberty
check among them::

    sfd_chan_slow.lib: 219 arcs against the netlist at 0.01 pF, tolerance 10 ps
      outputs: 78, largest difference -3.0 ps at drain_rdata[58]
      inputs: 141, largest difference 0.0 ps at adc_rx0_data[4]
    PASS

The view stage also read the extraction with 16 SRAM clock pins left unannotated,
since 24 names of the database kept an escaped slash that the extraction writes
plain. It now renames them first and stops on any pin without parasitics.

Top
---

The top's global route ended with no overflow. Its repairs then added 121 buffers, 47
hold buffers, 435 antenna jumpers and 90 diodes, and their incremental routes left 75
tracks over capacity in 51 gcells, one or two each, beside the FFT SRAMs and the window
registers (7 in ``signoff-1``). The flow stopped there at its limit of 20 tracks.
Commit ``4b59fcd`` raised the limit to 100, and the top resumed from its detailed route
at 03:55 UTC. The detailed route ended with no violation after 26 passes in 1 h 46 min,
the last two Metal5 shorts over ``u_ifft/u_sram2`` taking ten of them.

The ECO stage started from -0.492 ns of setup and -0.630 ns of hold on the sign-off
extraction of the routed top, the hold at a scan input of the window registers
(``u_regs/g_window[58].g_byte[1].value[5]``) that no buffer could mend. Its repair
added 169 buffers for 287 load, 88 slew and 4 fanout misses, 6 hold buffers and 132
diodes, and rerouted 1,346 nets (1,041 in ``signoff-1``).

Wall time of the top's stages::

    ===============  ========
    Stage            Wall
    ===============  ========
    synthesis        0:01:18
    floorplan        0:02:18
    placement        0:16:50
    clock tree       0:09:29
    global route     0:23:32
    detailed route   1:45:53
    fill and report  0:07:35
    eco stage        1:25:20
    ===============  ========

Placement, the clock tree and global route took longer than in ``signoff-1`` beside the
partition's sign-off and release runs and short probes of the fixes above.

Release runs
------------

After the run, on the same layouts, ``signoff run signoff/sfd_chan.toml --release``
(3 jobs, 43 minutes, beside the top's flow) and ``signoff run signoff/sfd_top.toml
--release`` (8 jobs, 28 minutes, beside the hand-off)::

    SIGNOFF PASS sfd_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sfd_top: 31 passed; not applicable: frozen, rebuilt, faults

Commits
-------

================  ===================================================================
Commit            Change during the run
================  ===================================================================
``0d95d3e``       start
``1b99128``       hand-off Liberty check per clock and capturing edge (read in the
                  last phase)
``4b59fcd``       overflow limit of the top's detailed route at 100 tracks
``7d2a3a6``       review table and pending list
``ccf63ec``       pending list emptied ahead of the top's sign-off run
================  ===================================================================

The top's flow report of its ECO variant (OpenROAD's extraction, three corners in one
session) shows setup met (worst +0.49 ns), no load or slew miss where ``signoff-1`` had
6 load misses, and 3 drivers over their fanout limit of 8: each net carries two or three
of the ECO's antenna diodes among its loads (finding P22)::

    place24233/X                              8     11     -3 (VIOLATED)
    fanout29499/X                             8      9        (VIOLATED)
    u_ifft/u_butterfly/three.b_total[13]$_DFFE_PP_/Q      8      9        (VIOLATED)

The sign-off command counts no diode as a fanout load, and its electrical check passes
these drivers (``u_ifft/u_butterfly/three.b_total[13]$_DFFE_PP_/Q``, 7 loads, is its
worst), so the flow's count needs no repair.

``signoff run signoff/sfd_top.toml --record`` (10 jobs, 52 minutes, from 07:14 UTC with
the pending list empty, beside the top's checks and both workloads' drop)::

    PASS  electrical   37 of 37 items passed, 372 s
    PASS  slack        84 of 84 items passed, 378 s
    PASS  clocks       38 of 38 items passed, 747 s
    PASS  drc          3 of 3 items passed, 3081 s
    SIGNOFF PASS sfd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ====================  ====================
Figure                         signoff-1             signoff-2
=============================  ====================  ====================
Setup, slow                    +0.288 ns             +0.220 ns
Setup, scan modes              +3.38 ns              +4.64 ns
Hold, worst                    +0.005 ns             +0.019 ns
Load misses, slow              6                     0
Antenna nets                   0                     0
Register bus port skew         0.194 ns              0.163 ns
Drop, BIST (VDD, VSS)          0.622%, 0.761%        0.624%, 0.761%
Drop, sweep (VDD, VSS)         0.641%, 0.774%        0.639%, 0.772%
Routed utilization, top        54.6%                 54.7%
DRC                            160 off-grid edges    pass
Verdict                        SIGNOFF FAIL          SIGNOFF PASS
=============================  ====================  ====================

The worst setup path is still the window read from ``u_fetch/window_index[0]`` to
``u_fetch/weight[0]``. ``make top-final-checks`` passes (scan shift through all 20
chains, chains of 750 and 751 flops with 4.60% of the signal wiring, four-state,
floorplan at 54.7% routed, TM2.bR with the closest wide pair 10.000 um apart), as do
both workloads' drop and the pin table check.

Hand-off and flat timing
------------------------

``make handoff`` (13 minutes) writes the 46 views of both levels and passes every check:
the SDC of each mode and corner reads back to the sign-off slacks, both LEF abstracts
match their layouts, and both Liberty models match their netlists' port timing at every
corner (the top's at slow: 387 arcs, outputs within 3.1 ps at ``tdo``). The flat timing
of both levels under the top's hand-off constraints meets setup (+0.076 ns at slow) and
hold (+0.037 ns at fast). The clock report gives the top's registers 2.57 to 2.94 ns at
slow and the partitions' 2.45 to 2.69 ns.

The run ended at 08:19 UTC, 5 h 42 min after its start, with every part after the
resume passing (``build/logs/wall.txt``). The 8 minutes of the stop and the start of the
top's sign-off on the old layout, stopped when the flow had failed, are in that
time.
