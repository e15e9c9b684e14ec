top-route-4: the top routed
===========================

The top was placed again from its synthesis with the changes of this pass: an AND
with ``scan_en`` at each own ``scan_out`` port (finding P5), 314 buffers beside the
pins of the FFT SRAMs on their long input nets (finding P3), and the partition views
of the first build of ``chan-route-3``, whose pins match the frozen outline. The
flow's antenna repair after detailed routing is left to the ECO stage.

Clock tree
----------

The first tree step stopped in legalization after the hold repair: 9 cells at the
west end of the arm, where the front-end ports enter in 60 um of height, found no
site within the default displacement of 240 um. The hold repair had worked on 1,338
endpoints, the worst a window gate's test enable fed by the TAP's test_mode
register, -1.75 ns. That register is a constant in every sign-off mode, so the
flow's constraints no longer check hold through it (a ``-from`` on its output pin
was ignored by OpenSTA as no start point; ``-through`` took). The repair then saw
600 endpoints and put in 1,237 buffers, leaving -0.541 ns on shift paths between the
window table's byte registers, whose gated branches differ by up to 1.2 ns. The
legalization still failed on 6 cells at the same place and passed with the wider
displacement that the tree step now falls back to (finding P8).

Global route
------------

A first global route with the adjustments that served other designs on this kit
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) still overflowed by 4,254 tracks in
1,742 cells after 25 iterations, around the front-end ports and in the FFT
butterfly, and was stopped. With the adjustments of ``top-route-3`` it ended after
25 minutes, four rounds of 30 iterations, with 262 tracks over::

    Metal2          440461        220136           49.98%             0 /  1 / 22
    Metal3          531420        263396           49.56%             2 /  0 / 115
    Metal5          816597        165998           20.33%             2 /  0 / 122

The overflow lies over the FFT SRAMs south of the spine's middle, as in
``top-route-3`` (85 tracks), and at the west end of the arm. Timing on placement
parasitics after the route: setup -1.08 ns into ``u_fe_io`` from its ports, the
registers that the wide legalization moved along the arm; -0.27 ns on the
``s_axil_*ready`` outputs; hold -0.44 ns on the window table's shift paths.

Detailed route
--------------

The first pass ended with 68,089 violations and the second with 38,059, almost all
Metal2 shorts and spacing, as in ``top-route-3``.
