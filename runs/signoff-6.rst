signoff-6: release 1.1 from a clean checkout, partition signed off, stopped after the top's detailed route
==========================================================================================================

``make signoff`` ran in a fresh clone of main at commit ``d9a8caf`` with an empty
``build/``, from 2026-12-28 17:03:37 UTC, with the thread counts that it pins. It was
stopped at 19:52 UTC, 2 h 48 min in, once the top's detailed route had ended with 36
violations and before the top's ECO stage, which routes every net again from the same
guides. Release 1.1 is not signed off by this run. ``build/logs/wall.txt`` up to the
stop::

    signoff start 2026-12-28T17:03:37Z d9a8caf
    chan-final-checks exit 0, 17 s
    signoff-chan exit 0, 1563 s

Partition
---------

The partition's flow, ECO stage and timing views took 18 minutes on 12 threads, from
17:03:37 to 17:21:31 UTC (stage ends from the logs' times):

===============  ==========  ==========
Stage            signoff-6   signoff-3
===============  ==========  ==========
synthesis        0:00:14     0:00:24
floorplan        0:00:14     0:00:22
placement        0:01:19     0:03:39
clock tree       0:00:26     0:01:04
global route     0:01:03     0:02:26
detailed route   0:07:45     0:27:09
fill and report  0:00:46     0:01:58
eco stage        0:04:17     0:09:15
timing views     0:01:50     0:03:52
===============  ==========  ==========

This is the first partition built with the ECO stage of run ``top-eco-1`` (clock tree
rules taken off 18 nets before its route, resized cells' nets rerouted). Its repair
added 14 buffers and 27 hold buffers and routed 415 nets; the route came to no
violation, and the antenna repair's 10 diodes and their route to none as well.

``signoff run signoff/sfd_chan.toml --record`` (3 jobs, 1,563 s, beside the top's
flow)::

    SIGNOFF PASS sfd_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.0544 ns at slow, hold +0.0313 ns, 95.29 mW and 281,340 um2 of cells,
against +0.0525 ns, +0.0311 ns and 95.29 mW in ``signoff-5``. The mutants check's two
survivors are the two named in the README. ``make chan-final-checks`` passed in 17 s:
scan shift through the four chains of 440, chains and lockup latches, scan wiring
2.51% routed, four-state, floorplan at 53.4% routed. ``signoff run
signoff/sfd_chan.toml --release`` (3 jobs, with its own output folder, started after
the recorded run) on the same layout::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sfd_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The top's stages on 12 threads, from 17:21:31 UTC:

===============  ==========  ==========
Stage            signoff-6   signoff-5
===============  ==========  ==========
synthesis        0:00:36     0:00:38
floorplan        0:00:47     0:00:38
placement        0:07:11     0:08:07
clock tree       0:05:01     0:05:14
global route     0:14:44     0:18:36
detailed route   2:01:53     0:45:09
===============  ==========  ==========

The first global route ended 11 tracks over. The detailed route went
37,745 violations after its first pass, 1,648 after the fourth, 240 after the 23rd
and 38 after the 62nd, and ended at its 64th pass with 36. Every one of the 36 lies
over the north FFT SRAM ``u_ifft/u_sram1`` (1,277 to 2,062 um east, 2,031 to 2,223 um
north): 34 on Metal5 and 2 on TopMetal1, 33 of them against a VDD or VSS stripe of
the SRAM's grid. The signal net of 30 is an ``s_axil_wdata`` bit, of the rest
``s_axil_rdata``, ``scan_in`` and ``scan_out`` bits and one net of the top's own, and
the router's reports at every fifth pass put the tail in the same place from the 20th
pass on.

Cause
-----

The north ports were spread over the whole north edge of the spine, and 127 of the
156 stood over the north FFT SRAM, whose top edge is 3.78 um from the die edge. Under
a port the macro blocks Metal1 to Metal4, so each net climbs at once to Metal5, where
the SRAM's grid has stripe pairs every 38 um, and crosses the 460 um of the SRAM pair
on TopMetal1, where the SRAM grid's 12 um straps leave 14 um of every 40 um, four or
five tracks. The base route of ``signoff-5`` met the same floorplan with none left
after 45 minutes, so the margin was thin: this run's partition, built with the changed
ECO stage, gave slightly different timing views, the top's repairs changed with them,
and the route did not close. The floorplan's own unit plan already starts the register
file under the AXI4-Lite ports in the strip west of the north pair.

The top's north ports now enter over the strips beside the north pair: the register
bus over the west strip, the TAP, clock and scan enable ports over the east strip, 0.96
um apart on Metal4, with the scan ports still above their columns
(``flow/floorplan/top_floorplan.py``, finding P28). Run ``signoff-7``, a new ``make
signoff`` from a clean checkout, builds both levels again with them. A trial of the
new floorplan on this run's partition was stopped in its placement, so that run could
have the machine.

Wall time
---------

The run was stopped after 2 h 48 min, so it gives no whole figure against 4 h 30 min.
Its partition phase (18 min) and partition sign-off (26 min, beside the top) were the
shortest yet; the top's detailed route, at 2 h 02 min against 45 min in ``signoff-5``,
was where the time went.
