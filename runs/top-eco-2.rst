top-eco-2: the top's hold repaired with the fast corner alone, signed off but for two items
=============================================================================================

The top's ECO stage of run ``signoff-9`` stalled in its hold repair (finding P35). Its
worst endpoint, ``u_regs/g_window[84].g_byte[0].value[6]/SCD``, is captured by the
generated register bus clock ``axil_clk``. In a session with the slow and fast corners
loaded, OpenSTA gave that clock the slow corner's latency up to its gate at the fast
corner too: 1.552 ns at the gate's output against 0.72 ns of fast delays, and -0.774 ns
of hold. With the fast corner alone the same path has +0.07 ns, and the worst hold of
the top is -0.114 ns, at ``u_ifft/u_sram0``'s data input (plain sessions on the ECO's
input and the sign-off command's extraction).

The ECO stage now runs in two sessions for the top (``ECO_PHASE``):

1. ``hold``, with the fast corner alone, repairs hold to 0.12 ns on the base route's
   extraction, legalizes, and writes ``6_0_eco_hold.odb`` with the names of the nets it
   changed.
2. ``after_hold``, with both corners, repairs slew, load and setup and routes every net
   again, as before, with no hold repair.

The nets that the first session made have no extraction in the second, and those it
changed keep their old one. ``est::estimate_parasitic_net`` on them crashed OpenSTA
(signal 11 in ``computeAverageCutResistance``), so they are timed that way until the
route. The partition's ECO stays one session.

Run ``top-eco-2`` ran this stage in a copy of ``signoff-9``'s build at commit
``3ff2af4``'s ECO script, with 8 threads:

=====================================  ===================================
Step                                   Result
=====================================  ===================================
Hold session                           34 buffers, worst hold +0.120 ns at
                                       fast, setup +1.86 ns at fast
Second session, repairs                60 buffers for slew and load,
                                       4 for setup
Route of every net                     0 violations
Antenna rounds after the route         3, with 208 and 18 diodes
=====================================  ===================================

``signoff run signoff/sfd_top.toml`` on the result passed 29 checks and failed two:

- ``slack`` passed 84 of 84 items: setup +0.452 ns at slow, hold +0.0026 ns, every
  mode and corner. Findings P30, P31 and P35 do not show on this layout.
- ``drc``, ``lvs``, ``antenna``, ``ir`` and ``electrical`` passed. The supply taps'
  grid fix of finding P33 passes DRC.
- ``rtl`` stopped: the configuration's ``[[retimed]]`` entry for the twiddle's cosine
  index matched no register, since the RTL now registers the table's output (finding
  P29's fix). With that entry taken out (commit ``cdcd5aa``), ``--only rtl`` passed
  7 of 7 on the same layout.
- ``record`` compares with the figures that ``signoff-8`` recorded, -0.344 ns of hold
  among them. It is written again by the next full run with ``--record``.

Hold stands 2.6 ps above zero after a repair to 120 ps: the route of every net after
the repair takes that margin, as in ``signoff-8`` (finding P31).
