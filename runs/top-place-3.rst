top-place-2 and top-place-3: the top of release 1.1 placed, with R0 FFT pairs
==============================================================================

Both runs place the top of release 1.1 (45,186 cells without 3,322 synthesis buffers,
689,022 um2 with 6,862 flip-flops, commit ``11d4ba5``) against the placed views of the
release 1.1 partition, at 4 threads. ``top-place-2`` measured the growth by class
through the clock tree step: a scan flop adds 14.07 um2 and the tree 10.00 um2 a
flip-flop, ties 4.3%, repair, port and SRAM input buffers and the stitch 8.4%, hold
buffers 1.6% of the base. ``top-place-3`` placed the top in the outline that the
generator then solves with those settings (``FLOORPLAN_FLOP_AREA`` 24.1 um2,
``FLOORPLAN_CELL_GROWTH`` 1.167).

The generator solves the unit plan with both FFT SRAM arrangements. R90 pairs leave 110
of the 880 partition ports opposite their macros, so it builds R0 and MX pairs at the
north and south ends of the spine. The die is 3,339.84 x 2,226.42 um (7.436 mm2),
12.0% smaller than release 1.0's 8.45 mm2, with a spine of 1,041.36 um, arms of
68.04 um and plain channels of 11.34 to 15.36 um. The top was placed at 48.4% and
estimated at 53.8% routed (band 53.0% to 55.0%), and the floorplan check passes on it,
with every partition port facing the hub. The supply taps place five per rail on each
edge.

Found and not yet fixed:

- Scan wiring is 162.9 mm of 3,034.4 mm of signal wiring at placement, 5.37%. Release
  1.0 placed at 4.50% and routed at 4.60%, so this routes at about 5.5%, over the
  specification's 5% (review finding A5). A trial with wider strips in ``order_top``
  and a wider window in ``shorten`` (``flow/dft/chain_order.py``) gave 5.02%. About
  18.5 mm of what is left, 0.6% of the signal wiring, is the 16 wires from each
  partition's scan output back to the scan ports on the north edge.
- With R0 pairs, ``flow/sfd_top/pdn.tcl`` reaches the FFT SRAMs only where a TopMetal1
  strap happens to lie over one of their Metal4 pins: 43 VDD and 21 VSS via stacks a
  macro, against 340 of each on R90 pairs. The grid over the macros needs straps that
  cross their pins before the drop can be judged.
- ``supply_taps.tcl`` stops when three TopMetal2 straps lie wholly inside an arm, which
  can happen from arms of about 80 um. These arms are 68 um.
