signoff-13: the top's hold stage, and both levels of release 1.1 signed off
===========================================================================

Run ``signoff-13`` continues run ``signoff-12`` in the same build folder. The
partition is run ``signoff-11``'s: its layout, ECO variant and views did not change.
The top's hold stage (``ECO_PHASE=slew_hold`` in ``flow/common/eco.tcl``, target
``hold.done`` in the ``Makefile``) ran on ``signoff-12``'s top and its sign-off
extraction from 19:02 to 19:19 UTC on 2026-12-30. It ran twice: at commit
``0b5fa35`` with a hold margin of 0.05 ns, and then with the margin of 0.15 ns that
commit ``303b68a`` holds, whose ``Makefile`` differs from what ran only in its
comment. The top's sign-off (``--record``), power of both workloads, final checks, pin
table check, clock report and hand-off then ran at ``303b68a`` from 19:19 to 19:58
UTC, and ``signoff run --release`` at both levels beside and after them.

Hold stage
----------

With a margin of 0.05 ns the session read the worst hold at slow as +0.077 ns, on the
path that sign-off had read at -0.014 ns (``scan_in[7]`` to
``u_regs/s_axil_rdata[7]``, SCD), and repaired nothing. The session times the inputs
that the SDC gives against the mean arrival of ``clk`` from the reference pin that the
flow's written SDC froze, ``u_ifft/u_sram2/rdata[11]`` at 2.427 ns at slow; sign-off
picks its own on the final layout, ``u_mbist_ctl/g_march[3].u_march/settle_count[2]``
at 2.336 ns (probe ``holdprobe.tcl``, not committed). With 0.15 ns the repair found
11 endpoints, put in 6 hold buffers (its log names ``u_regs/s_axil_rdata[7]`` first and an
FFT SRAM BIST data input last among the endpoints), and
routed 93 nets again (6 of them beside macro pins), with no violation at the detailed
router's last pass and no antenna violation. The stage took 7 min 12 s.

Results
-------

=============================  =========================  =========================
Check                          ``sfd_chan``               ``sfd_top``
=============================  =========================  =========================
Sign-off                       SIGNOFF PASS, 29 (run      SIGNOFF PASS, 30
                               ``signoff-11``)
``--release``                  SIGNOFF PASS, 30           SIGNOFF PASS, 31
Setup at slow                  +0.054 ns                  +0.411 ns
Hold, worst                    +0.031 ns                  +0.018 ns at slow
                                                          (``scan_in[18]`` to
                                                          ``u_regs/g_window[80]``
                                                          SCD)
Slew, load, fanout             0 pins over                0 pins over; worst slew
                                                          0.263 ns against 0.595 ns
Power                          95.3 mW                    505.4 mW (BIST),
                                                          498.7 mW (sweep)
Static drop, VDD and VSS       0.103% and 0.083%          0.706% and 0.625% (BIST),
                                                          0.733% and 0.662% (sweep)
Scan wiring share, routed      --                         4.44% (150.7 mm of
                                                          3,395.2 mm)
Cell area, utilization         281,340 um2                989,017 um2, 54.9% of the
                                                          top region
=============================  =========================  =========================

The top's sign-off passed all 30 checks, among them ``slack`` 84 of 84, ``drc``,
``lvs`` (141,776 instances, 61,139 nets and 393 ports compared), ``antenna``,
``electrical`` 37 of 37, ``gatesim``, ``rtl``, ``equiv``, ``crossings``, ``coverage``
(100% of lines, 99.6% of branches) and ``mutants`` (28 of 30). The project's checks
pass: scan shift through all 20 chains, chains and lockup latches, four-state,
floorplan, TM2.bR (closest wide pair 10.000 um), the pin table against this run's DEF
(the table of ``signoff-11`` stands unchanged), and the hand-off: 46 views with their
checks, and flat timing of both levels with setup +0.074 ns and hold +0.018 ns at
slow, hold +0.029 ns at fast, and the synchronized reset paths at +3.113 ns of setup.
The clock report puts the mean of all 13,742 registers at 2.59 ns at slow and
1.13 ns at fast.

The strict antenna probe (as in ``signoff-12``, 17 minutes on this GDS) gives the same
40 markers in the same three areas of the spine as on ``signoff-12``'s GDS, at
cumulative ratios of 200.07 to 200.48 against 200; the kit's deck and the sign-off
``antenna`` check pass them (finding P6).

Wall times: hold stage 7 min 12 s; top sign-off 32 min (6 jobs); drop of both
workloads 12 min; hand-off 7 min; clock report 2 min; ``--release`` 17 min for the
partition (4 jobs) and 19 min for the top (6 jobs).

The two stages were then built again by ``make`` at commit ``b4827da`` (target
``hold.done``, 15 min 47 s) in the same folder, from ``signoff-11``'s ECO result and the
extraction of it that ``signoff-12`` used. The limit stage's result, ``6_3_hold_in.odb``,
equals the final database of ``signoff-12`` byte for byte, and the final DEF, netlist
and SDC equal those of ``signoff-13``. The GDS files differ and were not compared
further.

Not done in this run: a ``make signoff`` from a clean checkout at this commit.
