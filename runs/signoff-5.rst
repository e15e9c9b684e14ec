signoff-5: release 1.1 built through sign-off, partition signed off, the top's ECO stage open
=============================================================================================

``make signoff`` started in the working build at commit ``1c6e88b`` on 2026-12-28 at
05:37:50 UTC, with the partition already built through its ECO stage and views by
``make chan-abstract`` at the same flow (05:04 to 05:32 UTC, run ``chan-route-5``'s
fix). It is a resumed run, not one from a clean checkout. Later commits changed the
pin table and its run name, the documents, the antenna repair (finding P26) and the
ECO stage's detailed route, which this run took up where they bear on the stage that
it ran next, as noted below.

Partition
---------

The partition's flow took 28 minutes on 12 threads from its floorplan to its timing
views (detailed route 11 min 12 s, ECO stage 8 min 12 s). ``signoff run
signoff/sfd_chan.toml --record`` (3 jobs, 1,779 s, beside the top's flow):

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sfd_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.052 ns at slow, hold +0.031 ns, 95.3 mW and 281,335 um2 of cells, the
figures it wrote to ``signoff.csv``. ``make chan-final-checks`` passed (scan shift
through the four chains of 440, chains and lockup latches, scan wiring 2.51% routed,
four-state, floorplan at 53.4% routed). ``signoff run signoff/sfd_chan.toml
--release`` (3 jobs, not recorded) on the same layout:

.. code-block:: text

   SIGNOFF PASS sfd_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The top's flow on 12 threads, from its synthesis at 05:37:50 UTC:

===============  ==========  ====================
Stage            signoff-5   signoff-3 (1.0)
===============  ==========  ====================
synthesis        0:00:38     0:01:05
floorplan        0:00:38     0:01:38
placement        0:08:07     0:11:54
clock tree       0:05:14     0:06:28
global route     0:18:36     0:19:14
detailed route   0:45:09     1:28:34
fill and report  0:04:35     0:06:21
===============  ==========  ====================

With the new SRAM grid the first global route ended 15 tracks over (820 with the old
grid, run ``top-grt-2``), and the repairs' incremental routes ended with none. The
repair at global route left setup at +0.200 ns. Its antenna repair put 328 jumpers on
278 nets and then stopped at the first diode for an SRAM tie net, which is dont_touch
(ODB-0373, finding P26), so 83 nets went on to the detailed route with antenna
violations. The detailed route ended with no violation after 45 minutes, half the time
of release 1.0's. The scan wiring at placement was 4.58% of the signal wiring (138.8
of 3,031.2 mm).

The ECO stage did not complete. On the sign-off extraction it found -0.614 ns of
setup (``u_regs`` AXI4-Lite read data) and repaired it to +0.216 ns, made 59 slew and
load buffers, and its antenna repair, with the fix of P26 in place, put 188 diodes on
99 nets. Its detailed route of the 1,779 changed nets then stopped at once:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ifft/u_sram0/u_macro/A_BIST_BM[33] does not have access point

That pin is the SRAM end of the tie net that stopped the antenna repair at global
route. The repair's estimate on global routes gave the net a violation that the
sign-off antenna check, run on the routed base layout, does not find (83 nets, none on
a macro pin), and a diode on it sent the net back to the router. (Run ``top-eco-1`` read the ECO's database before its route again: there the net
has only its tie cell and the SRAM pin and keeps its wire, so this reading is not
confirmed.) A second attempt
also routed again the nets of the macro pins within 10 um, and on the same error every
net on a macro pin (1,354). The router then found access for every pin but stayed at
9,700 to 9,750 violations from its 5th to its 18th pass, and it was stopped.

A third attempt routed the whole top again from its guides on that error, as the
sign-off command's closing notes advise (08:32 to 09:34 UTC, with a CI run beside it).
It stalled the same way: 38,416 violations after the first pass, 11,041 after the
fourth, then 10,359 down to 9,789 by the 18th, and it was stopped. The base route of
the same placement and guides had ended with none. Even the first, incremental
attempt left 9,406 violations after its first pass over 2,100 nets. So the cause lies
in what the ECO stage changed or in how it routes, not in the router's access to one
pin. One lead was checked after the run: the antenna repair marks guides congested
where the route before it overflowed, which the flow's own detailed route has undone
first (``pre_detail_route.tcl``, DRT-0352 in run ``signoff-1``). The ECO stage run up
to its detailed route on the same inputs left no guide marked (0 of 473,416), so that
is not the cause. Not yet followed: where the ECO's 188 diodes and 59 buffers stand,
since they are legalized with every other cell in place and may block the SRAM or
partition pins, and what the violations are.

The ECO's route writes its violation report only at its end, so the next run should
let it end after a few passes (``-droute_end_iter``) to read the violation types and
places. The sign-off of the top, its checks, both workloads' drop, the hand-off and the
flat timing have not been run on release 1.1.

The strict antenna probe of finding P6 (a stricter copy of the kit's antenna deck,
which does not count a diode that only a higher metal joins, run once outside the flow
with KLayout) found no net on the partition's final GDS, in 4.5 minutes. Release 1.0's one
net at 200.2 was inside a partition. The probe has not been run on the release 1.1 top,
whose final GDS does not exist yet, and the sign-off command has not judged the top.
