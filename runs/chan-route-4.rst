chan-route-4: the first partition of release 1.1, and an antenna margin in the ECO stage
=========================================================================================

The partition of release 1.1 (iterative normalizer, Brent-Kung and Booth recipe) was
built from synthesis through its ECO stage in a clone of main, at 10 threads, with a
candidate outline of release 1.1 (core 1,116.48 x 1,065.96 um, ``FLOORPLAN_EAST_TO_SOUTH``
0.6). The outline that landed is the one of aspect 0.65 (core 1,124.64 x 1,058.40 um,
run ``chan-place-3``), so this run decided the ECO stage only.

Through global route it was clean, with no overflow in the first or the incremental
routes and no setup violation left by the
repair at global route (its hold repair added 2 buffers at SRAM BIST inputs).

The ECO stage then failed twice, with the antenna repair given a ratio margin of 20%::

    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.
    ...
    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR FLW-0932] ECO left unrouted nets

With the margin, the repair after the ECO's detailed route found three nets and
inserted their diodes. The detailed route that followed left at least one net open,
both with the loop ended by the repair's count of diodes and with one more detailed
route after a repair that found none. The cause was not found in the time this run
had. With the release 1.0 loop and no margin, the partition routed again in the same
clone went through its ECO stage (``check_antennas`` found 7 violations, the repair
inserted 8 diodes) to its views. The ECO stage therefore keeps the release 1.0 loop,
which repairs only where ``check_antennas`` finds a violation, with no margin, and the
margin stays at global route. The strict antenna probe's net (review finding P6)
stays open.
