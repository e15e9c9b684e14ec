top-eco-1: why the top's ECO route does not converge (release 1.1)
==================================================================

Probes on the databases of run ``signoff-5`` at commit ``c2ac9d7``, OpenROAD 26Q2 at
12 threads, outside ``make``. Finding P27.

What was run
------------

1. The ECO stage of ``flow/common/eco.tcl`` on the routed top of ``signoff-5``, stopped
   after ``global_route -end_incremental`` and written as a database, then one pass of
   ``detailed_route -droute_end_iter 0 -output_drc`` on it in a session of its own.
2. The same single pass on the ECO's input (the base variant's ``6_final.odb``, fillers
   taken out, nothing changed) and on the base variant's ``5_2_route.odb``, the output
   of the detailed route that had ended with no violation.
3. The first database again, with the non-default rules taken off every net, up to the
   second pass.
4. A comparison of every instance's master, place and orientation before and after the
   ECO's repairs.

What it showed
--------------

.. code-block:: text

   database                         Metal1 spacing  Metal2 spacing  Metal3 spacing  total
   5_2_route.odb (routed, 0 at end)            876             970              11  1,857
   ECO input, fillers out                      877             970              11  1,858
   ECO before its route, pass 0                877           2,140             111  11,236
   same, non-default rules off                   0             949              28  8,784

- The routed top, read again in a session of its own, has 1,857 spacing violations in
  the detailed router's eyes, all on nets with one of the clock tree's 303 non-default
  rules (653 nets). 876 of them are on Metal1, between a supply rail and the pin of a
  tree buffer, which no route can change. The route that wrote that database had
  reported none at its end. The ECO's route kept them through all its passes (877 on
  Metal1 at each), and with the rules taken off the Metal1 ones are gone.
- The shorts are of another kind. Of the 11,236 violations of the first pass, every
  short has at least one net that the ECO routes again (5,120 against a kept net, 985
  between two such nets), and 5,699 of 6,120 shorts lie in the standard-cell area, away
  from the SRAMs and partitions. With the rules off the first pass still left 2,674
  shorts on Metal2 and 2,036 on Metal3, and the second pass stopped at the same SRAM pin
  (DRT-1231, ``u_ifft/u_sram0/u_macro/A_BIST_BM[33]``).
- The repairs resized 76 cells, 58 of them in place. ``net_shape`` compared each net's
  pins by instance, pin, place and orientation, not by master, so the nets of the 58
  kept their old wires on the new pins' shapes.

Decided
-------

- ``net_shape`` now includes the master, so a cell resized in place sends its nets to
  the router.
- The ECO stage takes the clock tree's non-default rules off before its detailed route
  (``clear_tree_rules``). Routed wires keep their width; nets routed again get the
  default width and spacing. The sign-off DRC judges the layout by the kit's deck,
  which knows no such rule.

The ECO stage again, with both changes
--------------------------------------

The ECO stage of the working tree (``eco.tcl`` with both changes) was run again on the
same inputs, 15:08 to 15:41 UTC, at 12 threads. The repairs gave the same setup and
hold figures; 1,876 nets went to the router (1,779 before, the rest on the cells resized
in place) and 320 beside their macro pins, and the tree's rules came off 653 nets. The
first pass left 8,784 violations and the second stopped at the same SRAM pin
(DRT-1231), so the stage routed the whole top again from its guides:

.. code-block:: text

   pass          0       1       2      3      4      5  ...     23
   this run 39,585  22,964  21,456  8,374  7,865  7,781  ...  7,407
   signoff-5 46,853 27,274  25,460 11,052 10,359 10,171  ...  (9,789 at 16)
   base route 37,433 17,399 16,405  1,253    613    499  ...  (0 at its end)

Taking the rules off removed about 2,400 violations that no pass could mend, but the
route still stalled, at about 7,400 (2,399 shorts on Metal2, 1,600 on Metal3, 857
spacing violations on Metal2), and it was stopped after its 24th pass. The first four
passes of the base route, from the same guides on nearly the same placement, came to
1,253.

The SRAM pin on which the route stops, ``A_BIST_BM[33]`` of ``u_ifft/u_sram0``, is a
0.26 um Metal2 pin off the routing grid (DRT-0418, as for 316 other SRAM pins in both
routes), on a tie net whose wire the ECO keeps (its two pins, the tie cell and the SRAM, did not
change). The pin access step found access for all 2,812 macro and port pins in every
route of these runs, the base route's included, so why a later pass finds none for this
pin is not known.

The same route in a session of its own
--------------------------------------

The database of step 1, with the tree's rules taken off and every signal wire taken up,
was routed once more by ``detailed_route -droute_end_iter 6`` in a session of its own
(15:42 to 15:58 UTC, 12 threads):

.. code-block:: text

   pass          0       1       2      3    4    5    6
   own session 32,262  15,641  14,133  1,051  542  458  393

That is the base route's course (1,253 at its 4th pass, 499 at its 6th), on the ECO's
placement and guides. The stall of the stage's own whole-top route therefore came from
routing a second time in the session whose first route had stopped on DRT-1231, not from
the ECO's cells, places or guides. The stage now stops on that error (FLW-0933) instead
of routing again in the same session, and the top's ECO routes every net from its guides
in its first route (``ECO_ROUTE_ALL = 1``, given in the Makefile's top ECO recipe), so
that no route stops on a kept net.

The ECO stage with ``ECO_ROUTE_ALL``
------------------------------------

The ECO stage of commit ``1c5d640`` was started on the same inputs at 15:59 UTC, 12
threads. Its repairs gave the same figures; its route of every net began at 16:03 and
went the same course as the route in a session of its own, pass for pass:

.. code-block:: text

   pass   0       3      6    10   20   30   40   52
          32,262  1,051  393  240  103  58   61   8

At 16:41, 38 minutes into the route, it was at its 53rd pass with 8 violations left. Work
stopped before the route ended, so its last count, its antenna rounds, the fill, the
final report and GDS, and the top's sign-off were not reached.

Still open
----------

- Why the routed top, read again, breaks its own tree rules.
- Whether the ECO's route ends with no violation: it had 8 left at its 53rd pass, where
  the base route had ended with none.
- Why the route finds no access point for ``A_BIST_BM[33]``. The record of ``signoff-5``
  put a diode on its tie net (``net2463``); in this run's database the net has only the
  tie cell and the SRAM pin, and keeps its wire.
- The base top of this build was routed after an antenna repair at global route that
  stopped early (ODB-0373, before the fix of P26), which left 83 nets and most of the
  ECO's 188 diodes. A top routed with that fix in place has not been run.
