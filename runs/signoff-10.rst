signoff-10: the two-session ECO in a clean checkout, stopped twice in its antenna rounds
=========================================================================================

Run ``signoff-10`` was ``make signoff`` in a clean clone of ``3ff2af4``, started at
07:03 UTC on 2026-12-29. The partition repeated runs ``signoff-8`` and ``signoff-9``
byte for byte in its DEF and passed its sign-off (SIGNOFF PASS, 29 checks), with a
scan wiring share of 2.42% under the corrected measure of finding P36.

==========================  ========
Top stage                   Wall
==========================  ========
Synthesis                   0:37
Floorplan                   1:00
Placement                   13:04
Clock tree                  2:49
Global route                8:15
Detailed route              29:17
Fill and report             3:11
==========================  ========

The top's ECO stage stopped twice, each time after a full route that had ended clean.

1. After its hold session and repairs, the antenna repair added 302 jumpers and
   20 diodes, and its incremental global route left overflow at two gcells near
   y = 1,944 to 1,951 um (usage about 300 against a capacity of 4). The router's
   check stopped the stage on GRT-0116. Since ``cf7b385`` the ECO routes again with
   overflow allowed, and the detailed route hook counts it against its limit.
2. Resumed at ``cf7b385``, the first detailed route ended clean, and an antenna round
   stopped on DRT-0352, because the guides that the antenna repair had marked
   congested were refused. Since ``ee40fcd`` the ECO's antenna rounds unmark those
   guides before their route, as the base route's hook already did.

A second resume at ``ee40fcd`` was still routing when the session ended, and its
outcome was not read. The top was not signed off in this run. With these two fixes the
ECO passes overflow on to the detailed router in its antenna rounds, which release 1.1
meant to avoid (review, P37).
