chan-route-4: the first partition of release 1.1, and an antenna margin in the ECO stage
=========================================================================================

The partition of release 1.1 (iterative normalizer, Brent-Kung and Booth recipe) was
built from synthesis through its ECO stage in a clone of main with the outline of
release 1.1 (core 1,124.64 x 1,058.40 um, ``FLOORPLAN_EAST_TO_SOUTH`` 0.65), at 10
threads.

Through global route it was clean: 17,883 cells placed at 48.6% of the region, no
overflow in the first or the incremental routes, and no setup violation left by the
repair at global route (its hold repair added 2 buffers at SRAM BIST inputs).

The ECO stage then failed twice, with the antenna repair given a ratio margin of 20%::

    [INFO GRT-0012] Found 3 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.
    ...
    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR FLW-0932] ECO left unrouted nets

The margin made the repair after the ECO's detailed route find three nets within 20% of
the limit, which ``check_antennas`` passes, and insert their diodes. The detailed route
that followed left at least one net open, both with the loop ended by the repair's
count of diodes and with one more detailed route after the repair that found none. The
cause was not found in the time this run had. The ECO stage therefore keeps the
release 1.0 loop, which repairs only where ``check_antennas`` finds a violation and
with no margin, and the margin stays at global route. The strict antenna probe's net
(review finding P6) stays open.
