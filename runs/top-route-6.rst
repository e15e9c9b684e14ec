top-route-6: the top with its grid fed from TopMetal2 taps
==========================================================

The top of ``top-route-5`` was built again from the same synthesis and floorplan
with the power grid of review finding P10: supply pins on TopMetal2, each tap a
30 um TopMetal2 spur from the die edge across its rail's first four TopMetal2
straps, with the pin over the spur's end and the first strap; TopMetal2 straps of
20 um on a 60 um pitch; 12 um TopMetal1 straps over the FFT SRAMs, whose via stacks
to the SRAM pins keep to four columns; links every 200 um across the arms
(``flow/sfd_top/pdn.tcl``, ``flow/sfd_top/supply_taps.tcl``). The rest of the flow is
that of ``top-route-5``.

Our own drop analysis, with the sign-off command's layer resistances and the
instance powers of its BIST run, had found why the grid of ``top-route-5`` dropped
5%. Three of the five north taps of each rail only abutted the end of their strap,
and the analysis merged each such pin's one node into the strap's last via node
outside it, so they fed nothing. With every tap feeding, 22 mV of the 45 mV still
fell between a tap's 2.2 um TopMetal1 strap and the 5 um TopMetal2 straps, 17 mV in
spreading to the partitions, and 6 mV along the west arm, fed only from the spine.

Route
-----

Global route overflowed by 61 tracks, 42 of them on Metal5 over the FFT SRAMs,
where the wider TopMetal1 straps' via stacks stand. After the repair at global
route setup was -2.34 ns on global-route parasitics (-0.31 ns in ``top-route-5``),
not yet analysed. Detailed route reached 0 violations in 2 h 2 min, at the lowest
scheduling priority beside the ECO stage of ``top-route-5``, with 5,551,280 um of
wire, 582,289 vias and 470 nets over their antenna ratio.

Drop
----

``signoff run signoff/sfd_top.toml --only power,ir`` on the routed database
(``-D variant`` pointed at this run's results, 4 jobs)::

    drop/VSS: 0.7805 % (at most 1), 9.37 mV at clkbuf_7_35_0_clk_regs (334.32, 1206.21)
    drop/VDD: 0.661 % (at most 1), 7.93 mV at clkbuf_7_26_0_clk_regs (1112.88, 1156.17)
    static, with ideal supplies: VSS over its 10 pin shapes on TopMetal2; VDD over its 10 pin shapes on TopMetal2

at 530.3 mW under BIST of all 20 SRAMs, each partition at its own 99.0 mW. The
check failed only on the pending row of the drop, which still covers the sign-off
of ``top-route-5``. No other check was run on this layout: its ECO stage, timing,
DRC and LVS are still to come.
