top-place-2 and top-place-3: the top's growth and outline with R0 FFT pairs
============================================================================

Both runs place the top against the placed views of the release 1.1 partition, at 4
threads, with the top's own cells of release 1.0 under the Brent-Kung and Booth
recipe (56,161 cells, 794,606 um2 with 6,916 flip-flops), because the top's RTL of
release 1.1 landed after them. ``top-place-2`` measured the growth by class through the
clock tree step (scan flop 14.09 um2 and tree 10.45 um2 a flip-flop, ties 5.3%,
buffers and stitch 8.7%, hold 1.4% of the base), in the outline that the partition of
release 1.1 gives. ``top-place-3`` placed the top in the outline that the generator
then solves with those settings.

The generator solved the unit plan with both FFT SRAM arrangements::

    unit plan R0: 1106282 um2 of cells with growth, 2055566 um2 left to the units, 53.8% of the top region
    every unit in place at 53.8%; at 54% the units need a spine of 1094.88 um, the spine between the partitions is 1097.76 um
    SRAM arrangement: R0 pairs, in a height of 2264.22 um, against 2268.00 um for R90 pairs with 110 ports opposite

With R90 pairs the outline would need one row more and leave partition ports opposite
the macros, so the top has R0 and MX pairs at the north and south ends of the spine.
The die is 3,396.48 x 2,264.22 um (7.690 mm2) against 8.45 mm2 in release 1.0, with a
spine of 1,114.32 um and arms of 90.72 um. The top was placed at 48.7% and estimated at
53.8% routed, and its clock tree step gave 52.8%, 53.7% with what is still to come
(band 53.0% to 55.0%). These arms are 1.8 um taller than the supply taps' arm links
reach, so this outline served placement only. The top's RTL of release 1.1 (45,156
logic cells) gives a smaller top region, which the generator solves again at its first
synthesis; that run, its global route and the scan wiring share (review finding A5)
are not yet recorded.
