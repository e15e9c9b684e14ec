top-place-5: scan port buffers beside their ports, 4.01% of the signal wiring at placement
==========================================================================================

Run ``signoff-9``'s routed top, before its ECO stage, was read hop by hop with the
project's scan trace (168.0 mm of scan wiring, 4.93% of the signal wiring). Two causes
stood out:

- Chains 8 to 11 ran from their ``scan_in`` port on the north edge to the port's buffer
  at about (2,170, 1,450) um and back north to their first register, and left through
  the ``scan_out`` port's buffer at the same place: about 1,000 um a hop, 13.9 mm in
  all. Port buffering (the flow's ``buffer_ports``) runs before global placement, when
  those ports still fed the partitions' scan pins, so the placer put the buffers beside
  those pins. The stitch after global placement kept them there.
- Two nets of ``u_hub`` (``adc_data[105]`` and ``adc_data[107]``) counted about 1.5 mm
  each of scan wiring for a scan hop of 5 um. Their wire to a partition input passes
  through the pin of an antenna diode, and the check's graph of the wire did not join
  the two pieces that end on that pin, so it counted the trunk to the diode as serving
  only the scan pin. With pin shapes joining the pieces (``scripts/wire_graph.py``),
  the same route reads 161.6 mm, 4.74%.

The stitch now moves every buffer between a scan port and its chain beside the port,
where the port's gate and latch already stand (``flow/dft/stitch.tcl``). Run
``top-place-5`` placed the top again from ``signoff-9``'s floorplan with that change
(a copy of its build, global placement onward, 6 threads):

==================================  ==========  ============
Placed top                          signoff-9   top-place-5
==================================  ==========  ============
Scan port buffers moved             --          36
Scan wiring, spanning trees (mm)    131.9       119.1
Signal wiring, spanning trees (mm)  2,984.8     2,971.3
Scan share at placement             4.42%       4.01%
==================================  ==========  ============

On ``signoff-9`` the routed share was 1.07 times the placed one on the corrected
measure, which puts this placement near 4.3% once routed. The routed figure comes from
the next full run.

Not done: hops across the FFT SRAMs (registers of ``u_ifft/u_sram0`` on both sides of
the macro) route 600 to 900 um for 230 um apart, about 15 mm in all. The order measures
plain distance and does not see the macros.
