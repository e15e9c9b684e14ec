top-grt-1: the overflow that the repairs after global route left to the detailed router
=========================================================================================

In runs ``signoff-1`` to ``signoff-4`` the top's first global route ended with no
overflow, yet the repairs after it handed 7 to 75 tracks of overflow to the detailed
router, which cleared them in its first passes. This run found why, on the top of
release 1.0 (commit ``9741440``) built to global route against the partition's placed
views at 4 threads, so its figures differ a little from those of the sign-off runs.

Cause
-----

``flow/sfd_top/global_route_settings.tcl`` added ``-allow_congestion`` to every call of
``global_route``, because an early outline overflowed in its first route and each call
sets the overflow rule again (run ``top-route-3``). That also reached the flow's
incremental routes after ``repair_design`` and ``repair_timing``. In OpenROAD's global
router an incremental route that overflows rips up and reroutes the nets of the
congested gcells, up to 30 times, only when congestion is not allowed
(``GlobalRouter::updateDirtyRoutes``). With the flag it kept its overflow and warned::

    [INFO GRT-0096] Final congestion report:
    Metal5 ...                                   1 /  0 /  8
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow lay on Metal5 over the FFT SRAM columns, where only Metal5 crosses, and in
a strip beside the window registers' clock roots. The antenna repair's own reroute
runs without the flag and cleared it, but the guides that it saved were still marked
congested (20,005 guides on 1,169 nets). ``pre_detail_route.tcl`` read the figure of an
earlier step's report, because this OpenROAD writes every incremental route's report
to the first route's file.

Fix and result
--------------

Incremental routes now allow congestion only when the full route before them
overflowed, or when no full route ran in the session (the ECO stage). A last empty
incremental route in ``post_global_route.tcl`` writes the final report, saves every
guide unmarked, and fails the stage on any layer overflow.

================================  ===================  ==================
Step                              Before               After
================================  ===================  ==================
``repair_design`` route           10 s, Metal5 8       38 s, 3 rip-up
                                                       passes, 0
``repair_timing`` route           5 s, Metal5 9        7 s, 0
Antenna repair                    150 s, 107 diodes    74 s, 88 diodes
Guides marked congested           20,005               0 of 596,246
Setup and hold at global route    +0.364 / -0.563 ns   +0.352 / -0.578 ns
================================  ===================  ==================

The congestion report that ``pre_detail_route.tcl`` reads counts tracks on the
two-dimensional grid and reads 25 on the fixed route, whose every layer is within its
capacity, so ``GRT_OVERFLOW_LIMIT`` stays at 100 and the rule of no overflow is the
final route's. Two fixed runs gave equal logs, guides and DEF, but their databases
differ in 32 bytes, for a cause not found. The detailed route on the new guides was not
run here.
