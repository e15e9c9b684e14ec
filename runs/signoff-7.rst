signoff-7: release 1.1 from a clean checkout, with the north ports beside the north FFT pair
============================================================================================

``make signoff`` ran in a fresh clone of main at commit ``c7c738f`` with an empty
``build/``, from 2026-12-28 19:56:43 UTC, with the thread counts that it pins. Beside
its first 20 minutes a CI run of commit ``d65fea0`` ran at the lowest scheduling
priority (16 of 16 steps passed). The top's detailed route stopped at once on the
guard that reads the global route's two-dimensional overflow report (FLW-0972, 591
tracks over against a limit of 100), at 20:39:36 UTC. The 591 tracks lay at two cells
of 7.2 um beside the clock pins of ``u_ifft/u_sram0``, where only 8 nets have guides,
and every layer was within capacity, since the repairs' incremental routes may not
overflow once the first route has none. Commit ``ca2f130`` raised the limit to 1,000,
which still stops a failed route (1,775 tracks in ``top-route-1``), the clone was
brought to that commit, and ``make signoff`` was started again at 20:51:51 UTC. It
took up the built stages and ran the rest; the partition's sign-off run and checks ran
again beside the top's flow.

Partition
---------

The partition's flow, ECO stage and timing views took 22 minutes, from 19:56:43 to
20:18:35 UTC, with the CI run beside them. Its final DEF and its three timing views are
byte for byte those of run ``signoff-6``, and ``signoff run --record`` wrote the same
figures, so the partition repeats exactly at the pinned thread count. The partition's
``signoff run --record`` gave SIGNOFF PASS, 29 checks, in both runs of this build
(1,723 and 1,830 s), and ``make chan-final-checks`` passed both times.

Top
---

===============  ==========  ==========  ==========
Stage            signoff-7   signoff-6   signoff-5
===============  ==========  ==========  ==========
synthesis        0:00:46     0:00:36     0:00:38
floorplan        0:00:51     0:00:47     0:00:38
placement        0:07:26     0:07:11     0:08:07
clock tree       0:03:18     0:05:01     0:05:14
global route     0:08:38     0:14:44     0:18:36
detailed route   0:32:15     2:01:53     0:45:09
fill and report  0:03:28     --          0:04:35
===============  ==========  ==========  ==========

The first global route ended with no track over on any layer. The detailed route went
36,128 violations after its first pass, 983 after the fourth and 20 after the sixth,
and ended with none at its eighth pass, where that of ``signoff-6`` had 36 left after
64 passes. So the ports over the north pair were the cause of finding P28.

The ECO stage started at 21:29:51 UTC and found -0.328 ns of setup (``u_regs``
AXI4-Lite read data) and -0.665 ns of hold on the sign-off extraction. It made 63 slew
and load buffers and 9 setup buffers, after which its own timing put setup at +0.132
ns, and 70 hold buffers, after which it still read -0.665 ns at the scan input of a
window register (``u_regs/g_window[81]``), a path of the divided register-bus clock
that the flow times with both corners in one session. It put 157 diodes, took the
clock tree's rules off 646 nets, and routed every net again from its guides
(``ECO_ROUTE_ALL``), from about 21:40 UTC. That route went 31,183 violations after its
first pass, 763 after the fourth, 53 after the 15th, 21 after the 32nd and 7 after the
40th, 28 after the 42nd and 22 after the 43rd, far slower in its tail than the base
route of the same placement, whose tail closed in four passes. From the 42nd pass on a
pass took about seven minutes. The run was stopped at 23:10 UTC in the 44th pass, since
the remaining passes could not end, and the top's sign-off after them could not run,
within the session. The route writes its violation report only at its end, so where
the last violations lay is not known.

Not yet explained: why the ECO's route of every net from the same guides converges so
much more slowly than the base route. The same happened on the layout of run
``signoff-5`` (run ``top-eco-1``: 8 violations at the 53rd pass). Read so far: the
flow's detailed-route step passes no platform argument that the ECO's route lacks
(the kit's platform sets none of the via-in-pin, seed or PDN-via variables, and both
routes stop at 64 passes). Left to follow: what the ECO adds before its route (157
diodes, 142 buffers legalized among placed cells, the tree rules taken off 646 clock
nets) against the violations of a route that is let end after a few passes.

Wall time
---------

No whole figure against 4 h 30 min: the run was stopped once by the overflow guard and
again in the top's ECO stage. Up to the guard it took 43 minutes to the top's global
route (19:56:43 to 20:39:36 UTC), and after the restart 38 minutes to the end of the
top's fill and report (20:51:51 to 21:29:51 UTC), so the top was ready for its ECO
stage after 1 h 21 min of flow. The ECO stage then ran 1 h 40 min without ending. On
the release 1.0 machine ``signoff-3`` spent 4 h 19 min from its start to the end of the
top's ECO stage and 5 h 13 min in all.
