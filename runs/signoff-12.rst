signoff-12: the top's limit stage clears the slew item, and one hold path at slow opens
=======================================================================================

Run ``signoff-12`` starts from the layouts of run ``signoff-11``: the partition's ECO
variant and its views as they were, and the top's ECO result. At commit ``9caa074``
the top's limit stage (``ECO_PHASE=slew`` in ``flow/common/eco.tcl``, target
``slew.done`` in the ``Makefile``) ran on that result and its sign-off extraction,
from 08:14 to 08:25 UTC on 2026-12-30. Its inputs, ``6_2_slew_in`` and the extraction,
were copied and made by hand as the new ``eco.done`` recipe makes them, since the ECO
stage before it did not run again. The top's sign-off (``--record``), power of both
workloads, final checks, pin table check, clock report and hand-off then ran on the
result at the same commit, from 08:31 to 09:14 UTC.

Cause of signoff-11's slew item
-------------------------------

Net ``u_ifft/u_sram0/_048_`` runs from ``_392_`` (``sg13g2_o21ai_1``) at y = 1735 um
to the D input of ``data_q[39]`` at y = 1969 um. The SRAM ``u_ifft/u_sram0/u_macro``
(x 1277 to 2062 um, y 1760 to 1951 um) lies between them, so the route goes about
1 mm round it: 182 fF for 234 um between the pins. ``repair_design`` plans on the
placement's estimate and leaves the net alone (probe ``slewprobe.tcl`` on the ECO's
database, not committed). The net has no antenna diode; the record of ``signoff-11``
first said that it had, which was wrong.

Limit stage
-----------

The stage read the violators from ``report_check_types`` on the sign-off extraction:
2 pins on 1 net. It put ``u_ifft/u_sram0/eco_limit_buffer23887`` (``sg13g2_buf_4``)
beside the driver, routed 13 nets again, with no violation at the detailed router's
third pass and no antenna violation.

Results
-------

=============================  ==================================================
Check                          ``sfd_top``
=============================  ==================================================
Sign-off                       SIGNOFF FAIL: 29 passed, ``slack`` failed, 4 N/A
Slew, load, fanout             0 pins over in every mode and corner; worst slew
                               0.263 ns against 0.595 ns at slow
                               (``u_ifft/u_sram3/u_macro/A_ADDR[6]``)
Setup at slow                  +0.411 ns
Hold                           -0.014 ns at slow in ``func`` and ``mbist``, 1 of
                               14,959 endpoints; +0.014 ns at typ, +0.029 ns at fast
Power, drop                    505.4 mW (BIST); 0.706% VDD, 0.625% VSS
=============================  ==================================================

The one miss::

    fail hold/func/slow_1p08V_125C: -0.013595 ns, scan_in[7] to
    u_regs/s_axil_rdata[7]$_DFFE_PN0P_/SCD; 1 of 14959 endpoints miss

Sign-off times ``scan_in`` against the mean arrival of ``clk``, at
``u_mbist_ctl/g_march[3].u_march/settle_count[2]`` (2.336 ns at slow), and the capture
register sits behind the ``axil_clk`` gate (3.386 ns). Run ``signoff-11`` read its
worst hold at +0.021 ns; what moved this path by 0.035 ns was not traced. The
hand-off's flat timing of both levels reads the same path at -0.0136 ns (slow setup
+0.074 ns, fast hold +0.029 ns), and its 46 views pass their own checks. The clock
report, the final checks, the pin table check and both workloads' power and drop pass.

The strict antenna probe (the kit's antenna deck with no credit for a diode that only a
higher metal joins, run once outside the flow, 17 minutes) on this GDS gives 40 markers
in three areas of the spine, outside the partitions: cumulative ratios of 200.07 to
200.48 against 200, marked on Metal2 and above. The kit's own deck and the sign-off ``antenna``
check pass these nets (finding P6).

What it decided: the limit stage stays, and a hold stage follows it (run
``signoff-13``). Not done in this run: ``--release`` at either level.
