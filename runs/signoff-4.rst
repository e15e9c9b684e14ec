signoff-4: release 1.0 rebuilt by make signoff on a second machine
==================================================================

``make signoff`` ran once more at commit ``9741440``, as a new user would run it: in a
fresh clone of main with an empty ``build/`` and no lock folder beside the checkout, on
a second machine of the same kind (15 cores, 47 GB). It started at 15:30:42 UTC and
ended at 22:37:22 UTC, 7 h 07 min later, with every part passing. The flow, constraints
and RTL equal those of ``df59123``, which run ``signoff-3`` built in 5 h 13 min, since the
commits between them touch only documents and run records.

Results
-------

Both levels gave SIGNOFF PASS, ``sfd_chan`` with 28 checks and ``sfd_top`` with 29. The
lock check had no lock folder to compare against and was not applicable, which is why
each level counts one check fewer than in ``signoff-3``. This also shows that the
repository builds without one.

Both ``--record`` runs rewrote ``runs/signoff.csv`` byte for byte equal to the committed
file (setup +0.05498 and +0.21987 ns, hold +0.032112 and +0.018682 ns, power 98.992 and
525.57 mW), so the layouts are those of ``signoff-2`` and ``signoff-3``. The top's
checks passed with the same figures: scan shift, chains of 750 and 751 flops with 4.60%
scan wiring, four-state, floorplan at 54.7%, TM2.bR with the closest wide pair 10.000 um
apart, both workloads' drop, the pin table and ``make handoff`` with every check. Flat
timing gave +0.0758 ns of setup at slow and +0.0366 ns of hold at fast, and the clock
report put the top's registers at 2.573 to 2.936 ns at slow.

Wall time
---------

====================================  ==============  ===========  =========
Part (UTC on the second machine)      signoff-4       signoff-3    Ratio
====================================  ==============  ===========  =========
Partition to its views                15:30 - 16:32   50 min       1.24
Top synthesis to global route         16:32 - 17:31   40 min       1.5
Top detailed route                    17:31 - 19:24   1 h 29 min   1.28
Top fill and report                   19:24 - 19:30   6 min        0.95
Top ECO stage                         19:35 - 21:07   1 h 13 min   1.25
Top sign-off (``--record``)           21:07 - 22:22   44 min       1.73
Hand-off and flat timing              22:22 - 22:37   11 min       1.34
Whole run                             7 h 07 min      5 h 13 min   1.36
====================================  ==============  ===========  =========

The times of ``signoff-4`` are read to the minute from its stage logs, so the ratios of
the short parts are rough. The top's sign-off run took 4,526 s, of which its DRC took
4,514 s, against 2,606 s in ``signoff-3``.

The wall time of ``make signoff`` therefore depends on the machine, 5 h 13 min and
7 h 07 min for the same commit. On the second machine the top's detailed route, its ECO
stage and its sign-off run, which follow each other, took about 4 h 40 min together.
A session must land within six hours, so a run of this length cannot serve as the
release run of one session. Release 1.1 aims at 4 h 30 min on the machine of
``signoff-3``, so that a machine 1.35 times slower still ends within about six hours.
