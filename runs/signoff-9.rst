signoff-9: the top again with the fixes of run signoff-8, stopped in its ECO stage
==================================================================================

``make signoff`` ran from 02:56:44 UTC at commit ``4e7ec9c`` in a copy of the clone of
run ``signoff-8`` with its ``build/``, so that only the stages whose inputs had changed
would run again. The copy had the partition's ECO stamps of ``signoff-8`` touched, since
``eco.tcl`` had changed only on the top's path. The partition's synthesis still ran
again (its file list takes in every RTL file) and so did its whole flow; its final DEF
is byte for byte that of ``signoff-8``, and its sign-off run passed again (1,668 s).

The top ran from synthesis with the fixes of findings P29 to P31 and P33 and the new
scan order:

===============  ==========
Stage            signoff-9
===============  ==========
synthesis        0:00:40
floorplan        0:01:04
placement        0:12:40
clock tree       0:03:26
global route     0:10:01
detailed route   0:35:36
fill and report  0:04:33
===============  ==========

The stages ran partly beside a CI run, and the scan order now takes
about 3.5 minutes of the placement. The new supply taps were built without error, the
global route left 2 tracks on its two-dimensional report, and the detailed route
ended with no violation at its 8th pass. The placed scan wiring fell from 4.63% of
the signal wiring (``signoff-8``, same measure) to 4.42%, so the routed share is
expected near 5.3%, still over 5% (finding P32).

The ECO stage stopped at once, at 04:26 UTC, when OpenSTA crashed (ORD-2018, then
signal 6, in ``enqueueRefPinInputDelays``). The crash repeats in a plain session:
read the ECO's input database and the SDC that the flow wrote, then the project's SDC
again, and time it. It does not happen without the written SDC's new input delays of
the register bus against clk (finding P30's fix, commit ``3568439``), nor with those
delays read once. The ECO stage reads the project's SDC over the written one, so the
fix of P30 has to take another form (finding P34). Nothing after the ECO stage ran
in this session, and the top is not signed off.

With commit ``ffc0f31`` the top's ECO stage keeps the SDC that the flow wrote, and it
was started again at 04:47 UTC (``make top-eco`` in the same copy). It timed without a
crash and read -0.543 ns of setup and -0.780 ns of hold. The setup repair ended at
+0.324 ns. The hold repair, now to 0.12 ns, found 514 endpoints and ended with one
buffer inserted after 220 iterations. It stalled on the window registers' scan inputs
in ``u_regs`` at -0.774 ns, which the flow times with both corners loaded and
sign-off does not see. So the SRAM inputs of finding P31 got no repair in that
attempt (P35). Its route of every net had started when this was written, and the
session ended before its sign-off.
