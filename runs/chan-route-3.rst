chan-route-3: partition signed off
==================================

``make chan-abstract`` rebuilt the partition from synthesis with three changes
against ``chan-route-2``: a buffer beside the SRAM pins on each long SRAM input net
(finding P3), ``scan_out`` driven through an AND with ``scan_en`` and a port buffer
(finding P5), and assertions that start once a reset has acted (finding P4). The
partition was built twice. The first build came out one site narrower than the
outline the top was floorplanned for, and its electrical check found the AND
driving the ``scan_out`` ports with no buffer. The second build has the outline
frozen at 1,225.44 x 1,130.22 um and the port buffer, and is the one signed off.

Flow
----

=====================  ==========================================================
Step                   Result
=====================  ==========================================================
Placement              318 SRAM input buffers after global placement; the slew
                       and load repair then put 1,278 buffers on 315 nets, against
                       297 on 270 nets without the SRAM buffers
Detailed route         18 min 38 s on 7 threads, 0 violations, 1 antenna diode
ECO                    setup -0.124 ns on the sign-off parasitics before it (u_sram0
                       read data), 3 cells resized; 9 buffers for 6 slew and 48
                       load violations; 37 nets routed again, 3 antenna diodes
=====================  ==========================================================

Sign-off
--------

The full run on the second build found nothing but a pending row with nothing left
under it, the SRAM input slew. With the row taken out it was run once more
(``signoff run signoff/sfd_chan.toml --record``, 6 jobs)::

    SIGNOFF PASS sfd_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==================================  ============================================
Figure (sign-off, second build)     Value
==================================  ============================================
Setup slack, worst mode, slow       +0.051 ns (``func`` and ``mbist``), SRAM read
                                    data into ``u_sram0/rdata``
Hold slack, worst mode and corner   +0.032 ns (fast), SRAM data input
Clock latency, skew, slew           1.608 ns, 0.209 ns, 108 ps (slow)
Port skew                           0.035 ns (limit 0.5 ns)
Cells, synthesized and placed       23,478 and 28,583 (21,866 logic cells)
Wire length                         1,686,930 um, 0 router and 0 DRC violations
Power, BIST of all 20 SRAMs         99.0 mW, of which 65.9 mW in the SRAMs
Static drop at that power           0.087% (1.04 mV), limit 0.6%
Coverage of the RTL                 100% of lines and branches
Mutants caught                      27 of 30, 18 of 20 in control logic
==================================  ============================================

The SRAM input slew, 26 pins over the limit in ``chan-route-2`` with the worst at
1.80 ns, is met on every pin. Every gate-level run passes, on the synthesized and on
the final netlist, from three random starts and from all ones.

Three mutants survive, all in ``sfd_sram``: the synchronizer that lets the macro
clock run during a reset (``u_reset_seen``, stuck at 0 and its first stage stuck at
1), the ``!rst_n`` that feeds it, and one inverted state compare in the
``A_BIST_EN`` hand-over. No bench run sees the macro clock during a reset, so these
want a check of their own; none is written yet.

Project checks
--------------

``make chan-final-checks`` on the ECO variant:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Scan shift             4 chains of 520, 519, 519 and 519 flops flushed, pass
Chains                 balance 99.8%, a lockup latch before every ``scan_out``,
                       scan wiring 29.9 mm of 1,638.9 mm on signal nets (1.83%)
Four-state             no control output unknown in 400 cycles after reset
=====================  ==========================================================

The picture ``pictures/sfd_chan_routed.png`` shows the routed partition.
