chan-place-2 and chan-place-3: the partition of release 1.1 placed, and its outline
=====================================================================================

Both runs place the partition of release 1.1 (iterative normalizer, Brent-Kung and
Booth recipe) at 4 threads. ``chan-place-2`` used the release 1.0 outline (core
1,215.84 x 1,122.66 um) and measured the growth by class with
``scripts/utilization_growth.py`` through the clock tree step. ``chan-place-3`` placed
the same netlist in the outline that those figures give, and is the run that fixed it.

==================================  ==========================  ==========================
Quantity                            chan-place-2                chan-place-3
==================================  ==========================  ==========================
Synthesized cells (logic, in all)   12,796 without 1,136        same
                                    buffers, 1,761 flip-flops
Core                                1,215.84 x 1,122.66 um      1,124.64 x 1,058.40 um
Scan flop in place of a plain one   14.51 um2 a flip-flop       14.51 um2
Clock tree at the clock tree step   14.38 um2 a flip-flop       13.22 um2
Placed / estimated routed           --                          48.4% / 53.8%
==================================  ==========================  ==========================

The floorplan check on a later placement of the same netlist in the same outline, as CI runs it::

    ok   utilization: 255671 um2 of cells in 526446 um2 of region, 48.6% placed; with the clock
         tree of 1760 flip-flops (25344 um2) and a growth of 1.011 for the rest, 283827 um2 or
         53.9% when routed (band 53.0% to 55.0%)
    ok   port span: 220 ports from 13.86 to 325.08 um, 748.44 um from the outer edge (at least 470 um)

The settings derived from these runs, and the choice of the aspect (0.65), are in the
specification (Cell growth and the utilization band; Spine, arms and outline). The
partition's outline is 1,134.24 x 1,065.96 um, 1.209 mm2 against 1.385 mm2 in release
1.0. The same netlist placed in a 3.7% larger outline moved single growth classes by up
to 0.4 points of the region, which is why the band is a point either side of 54%. Not
yet run: the routed partition in this outline through sign-off.
