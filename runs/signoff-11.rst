signoff-11: both levels with the reset-domain fix, the top one slew item short of sign-off
==========================================================================================

Run ``signoff-11`` is ``make signoff`` in a clean clone, started at 01:12 UTC on
2026-12-30 at commit ``ee40fcd``. The partition's stages ran at that commit and did
not run again. The clone was then brought to the commits of the reset-domain fix
before the top's synthesis, twice more as that fix grew: at 02:00 to ``61593e0``
(scan bypass) and at 02:51 to ``a01ef1c``, whose top flow, ECO stage, sign-off and
checks give every top figure below. Between those commits only top RTL, the top's SDC,
documents and benches changed. The partition's inputs are the same at all three, and
its RTL files were given their old times so that the flow kept its partition.

The first partition sign-off at ``61593e0`` failed its gate-level runs, all 12: the top
RTL around the partition netlist, from random starts, showed RVALID high at the first
edge, because the register file's port reset pair saw no clearing edge in a simulation
that starts with the port low. ``a01ef1c`` makes that reset take the port itself.

=============================  =========================  =========================
Check                          ``sfd_chan``               ``sfd_top``
=============================  =========================  =========================
Sign-off                       SIGNOFF PASS, 29           SIGNOFF FAIL, 29 passed,
                                                          ``electrical`` failed
Setup at slow, hold            +0.054 ns, +0.031 ns       +0.411 ns, +0.021 ns
Power                          95.3 mW                    505.4 mW (BIST),
                                                          498.7 mW (sweep)
Static drop, VDD and VSS       --                         0.706% and 0.625% (BIST),
                                                          0.733% and 0.662% (sweep)
Scan wiring share, routed      --                         4.46% (151.5 mm of
                                                          3,397.7 mm)
Cell area, utilization         281,340 um2                988,904 um2, 54.9% of the
                                                          top region
=============================  =========================  =========================

The top's ``electrical`` check found two pins over their slew limit at slow, in every
mode::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ifft/u_sram0/data_q[39]$_DFF_P_/D
    2.747 ns (at most 2.507), u_ifft/u_sram0/_392_/Y 2.742 ns (at most 2.507)

The driver is an ``sg13g2_o21ai_1`` 234 um from the register it feeds. An SRAM lies
between them, so the route goes about 1 mm round it (182 fF); ``repair_design`` plans
on the placement's estimate and left the net alone. This record first gave antenna
diodes as the cause; the net has none (``signoff-12.rst``). Every other check
passed: ``slack`` 84 of 84, ``rtl`` 7 of 7 (finding P29), ``drc`` and ``lvs`` (P33's taps
on the grid), ``crossings`` 10 of 10 with the new reasons, ``gatesim`` 12 of 12 and
``antenna``. A second slew repair on the ECO's result was written and then taken out
untried, for lack of time, so the item is open.

Wall times: the top's flow and ECO stage took 2 h 30 min from 02:51 (detailed route
31 min, clean; ECO stage with its hold session and two antenna rounds, the second
ending clean at its 28th pass), the top's sign-off 31 min, the drop of both workloads
11 min and the clock report 2 min. The hand-off wrote and checked all 46 views, and
its flat timing then stopped on the check that it finds each synchronized reset
register: the flow had cloned each once. The check now takes the clones, and its run
on this layout is given in the README. The pin table check failed because the committed
table predated P33's taps; it was written again from this run's DEF.

Not done in this run: the strict antenna probe on the top's GDS, and ``--release`` at
either level.
