Runs
====

Every run that decided something has a record here. Timing is at the slow corner,
1.08 V, 125 C, in mode ``func``, with 5% OCV and 250 ps setup uncertainty. Before
the clock tree the clocks are ideal and parasitics are estimated from placement.

==================  ==========  ===============  ========  ======  ==============  ========  ======  =====================
Run                 Level       Stage reached    WNS (ns)  TNS     Hold (ns)       Overflow  DRC     Area
==================  ==========  ===============  ========  ======  ==============  ========  ======  =====================
synth-1             both        synthesis        --        --      --              --        --      22,046 and 61,502
                                                                                                      cells
chan-place-1        sfd_chan    placement        +0.13     0       -0.59 (ideal)   --        --      1,225 x 1,130 um,
                                                                                                      50.0%
top-place-1         sfd_top     placement        +0.54     0       -0.35 (ideal)   --        --      3,527 x 2,351 um,
                                                                                                      53.8%
chan-route-1        sfd_chan    routed, GDS      +0.004    0       -0.089          0         0       1,225 x 1,130 um
top-route-1         sfd_top     global route     --        --      -5.39 (tree)    1,775     --      3,527 x 2,351 um
top-route-2         sfd_top     global route     -0.49     --      --              206       --      3,527 x 2,351 um
chan-route-2        sfd_chan    ECO, sign-off    +0.013    0       +0.031          0         0       28,504 cells,
                                                                                                      72.4% of free core
top-route-3         sfd_top     detailed route   --        --      -0.835 (tree)   85        0       3,527 x 2,351 um
                                (not ended)                                                  (DRT)
chan-route-3        sfd_chan    ECO, sign-off    +0.051    0       +0.032          0         0       28,583 cells,
                                PASS                                                                 1,225 x 1,130 um
top-route-4         sfd_top     routed, GDS,     -4.78     -195.1  -1.10           262       2       3,527 x 2,351 um
                                sign-off
top-route-5         sfd_top     ECO, sign-off    -0.135    -0.18   +0.005          0         0       3,561 x 2,374 um,
                                OPEN                                                                 56.7% routed
top-route-6         sfd_top     routed, GDS,     -2.34     -3.70   --              61        0       3,561 x 2,374 um,
                                drop                                                                 0.78% drop
signoff-1           both        make signoff     +0.288    0       +0.005          7         0       28,583 cells and
                                from a clean                                                         54.6% routed,
                                checkout                                                             top FAIL: drc
signoff-2           both        make signoff     +0.220    0       +0.019          75        0       both levels
                                resumed, top                                                         SIGNOFF PASS,
                                from synthesis                                                       54.7% routed
signoff-3           both        make signoff     +0.220    0       +0.019          75        0       both levels
                                from a clean                                                         SIGNOFF PASS,
                                checkout,                                                            54.7% routed
                                5 h 13 min
signoff-4           both        make signoff     +0.220    0       +0.019          75        0       both levels
                                on a second                                                          SIGNOFF PASS,
                                machine,                                                             54.7% routed
                                7 h 07 min
area-study-1        both        synthesis        --        --      --              --        --      12,785 and 45,156
                                (release 1.1)                                                        logic cells
top-grt-1           sfd_top     global route     +0.352    --      -0.578 (tree)   0 (was    --      release 1.0 top,
                                (release 1.0)                                      8 and 9)          placed views
chan-place-2        sfd_chan    clock tree       --        --      --              --        --      growth by class,
                                (release 1.1)                                                        old outline
chan-place-3        sfd_chan    clock tree       --        --      --              --        --      1,134 x 1,066 um,
                                (release 1.1)                                                        53.8% estimated
top-place-2         sfd_top     clock tree       --        --      --              --        --      growth by class,
                                (release 1.1)                                                        45,186 cells
top-place-3         sfd_top     placement        --        --      --              --        --      3,340 x 2,226 um,
                                (release 1.1)                                                        53.8% estimated
chan-route-4        sfd_chan    ECO stage        --        --      --              0         --      FLW-0932 with an
                                (failed)                                                             ECO antenna margin
top-place-4         sfd_top     placement        --        --      --              --        --      scan 4.34% of
                                (release 1.1)                                                        signal wiring
top-grt-2           sfd_top     global route     --        --      --              820       --      old SRAM grid over
                                (stopped)                                                            R0 pairs
chan-route-5        sfd_chan    ECO, sign-off    -0.005    --      +0.038          0         0       tie slew 0.394 ns,
                                (release 1.1)                                                        fixed and rebuilt
signoff-5           both        make signoff     +0.052    0       +0.031          15 first  0       sfd_chan SIGNOFF
                                resumed; top     (chan)            (chan)          route, 0  (chan)  PASS and --release;
                                ECO stopped                                        repairs           top open at ECO
top-eco-1           sfd_top     ECO route        +0.216    --      --              --        8       stall: a 2nd route
                                (not ended)      (flow)                                      (DRT,   in one session;
                                                                                             pass    whole top in the
                                                                                             52)     first route
signoff-6           both        make signoff     +0.054    0       +0.031          11 first  36      sfd_chan SIGNOFF
                                (release 1.1),   (chan)            (chan)          route     (top    PASS and --release;
                                stopped after                                                DRT,    top route open
                                the top's route                                              pass    over the north
                                                                                             64)     FFT SRAM
signoff-7           both        make signoff     +0.054    0       +0.031          0 first   0 top   P28 fixed; top
                                (release 1.1),   (chan)            (chan)          route     base    ECO route at 22
                                stopped in the                                               route   after 43 passes
                                top's ECO stage
signoff-8           both        make signoff     +0.048    0       -0.344          0 first   0 top   sfd_chan SIGNOFF
                                (release 1.1),   (top)             (top, scan      route     ECO     PASS; top FAIL: rtl,
                                every stage,                       modes)                    route,  DRC, hold; scan
                                2 h 31 min                                                   pass 6  5.52%, drop 1.0041%
signoff-9           both        top's ECO stage  --        --      --              2 first   0 top   fixes of P29-P31,
                                (stopped: STA                                      route     base    P33; placed scan
                                crash, P34)                                                  route   4.42% (was 4.63%)
top-place-5         sfd_top     placement        --        --      --              --        --      scan port buffers
                                                                                                      beside ports; scan
                                                                                                      4.01% (was 4.42%)
top-eco-2           sfd_top     ECO, sign-off    +0.452    0       +0.0026         0         0       hold in its own
                                                                                                      fast session; 29
                                                                                                      pass, rtl, record
signoff-10          both        top's ECO stage  --        --      --              0 first   0 top   GRT-0116 and
                                (stopped twice,                                    route     base    DRT-0352 in the
                                not ended)                                                   route   ECO's antenna rounds
signoff-11          both        make signoff     +0.411    0       +0.021          0 first   0 top   reset fix; chan PASS;
                                (reset fix),     (top)             (top)           route     ECO     top FAIL: 2 pins over
                                every stage                                                  route   slew; scan 4.46%
signoff-12          sfd_top     limit stage,     +0.411    0       -0.014          --        0 top   slew item cleared;
                                sign-off FAIL                                                ECO     top FAIL on one hold
                                                                                             route   path at slow
signoff-13          both        hold stage,      +0.411    0       +0.018          --        0 top   both levels PASS and
                                sign-off PASS    (top)             (top)                     ECO     --release; 6 hold
                                                                                             route   buffers
==================  ==========  ===============  ========  ======  ==============  ========  ======  =====================

The placement runs report OpenSTA with ideal clocks; chan-route-1 and chan-route-2
report the sign-off command on extracted parasitics, chan-route-2 its full run. The
top's global routes report the flow's figures: hold after the clock tree before its
repair, setup after it, and overflow in tracks; top-route-3's DRC column counts the
detailed router's violations at the end of its first route (24 passes), before the
antenna repair's second route, which had not ended. top-route-4 reports the sign-off
command on the routed top before any repair on routed parasitics, its DRC column the
router's violations at its last pass; top-route-5 the full sign-off of its ECO
variant (its routed database before the ECO stage read -1.18 ns of setup and -0.17 ns
of hold), its DRC column the detailed router's violations before the ECO stage. top-route-6 reports the flow's setup at global route
after its repair, and the sign-off command's drop only. signoff-1 reports the top's full
sign-off of its ECO variant, its overflow column the tracks that global route left to the
detailed router, and the partition's figures equal chan-route-3's. signoff-2 reports the
top's full sign-off of its ECO variant, and its overflow column the tracks that the
top's global route and repairs left to the detailed router; signoff-3 the same figures,
from one ``make signoff`` in a clean checkout, whose layouts equal signoff-2's, and
signoff-4 the same again, from a clean checkout of a later commit with the same flow on a
second machine. Runs from area-study-1 on are the work of release 1.1 (top-grt-1 on the release 1.0 top): top-grt-1 reports the
flow's figures at global route after the repairs, and its overflow column the tracks over
on any layer after the repairs' incremental routes; the placement runs report growth and
outlines, whose timing is judged later. top-eco-1 reports the ECO's setup after its
repairs and the detailed router's violations at the last pass of its ECO stage with
``ECO_ROUTE_ALL`` (7,407 at pass 23 before that change). signoff-6 reports the
partition's sign-off and the top's first global route and detailed route, and signoff-7
the same with the north ports of finding P28. signoff-8 reports the top's full sign-off
of its ECO variant, with its ECO stage routing every net from a new global route
(P27); signoff-9 the top's flow with the fixes that followed, up to its ECO stage.
top-place-5 reports the scan wiring share at placement; top-eco-2 the full sign-off of
the top's ECO variant made in two sessions on signoff-9's route (P35); signoff-10 the
stops of that ECO stage in a clean checkout, whose fixes followed; signoff-11 the full
sign-off of both levels after the reset-domain fix; signoff-12 and signoff-13 the top's
full sign-off after its limit stage (P39) and then its hold stage (P40) on signoff-11's
layout, their overflow column left empty since those stages route only the nets they
change. The sign-off command's
main figures of each level's last full run are in ``signoff.csv``.

Records: ``synth-1.rst``, ``chan-place-1.rst``, ``top-place-1.rst``, ``chan-route-1.rst``,
``top-route-1.rst``, ``top-route-2.rst``, ``chan-route-2.rst``, ``top-route-3.rst``,
``chan-route-3.rst``, ``top-route-4.rst``, ``top-route-5.rst``, ``top-route-6.rst``,
``signoff-1.rst``, ``signoff-2.rst``, ``signoff-3.rst``, ``signoff-4.rst``, and for
release 1.1 ``area-study-1.rst``, ``top-grt-1.rst``, ``chan-place-3.rst`` (with
chan-place-2), ``top-place-3.rst`` (with top-place-2), ``chan-route-4.rst``,
``top-place-4.rst``, ``top-grt-2.rst``, ``chan-route-5.rst``, ``signoff-5.rst``,
``top-eco-1.rst``, ``signoff-6.rst``, ``signoff-7.rst``, ``signoff-8.rst``, ``signoff-9.rst``,
``top-place-5.rst``, ``top-eco-2.rst``, ``signoff-10.rst``, ``signoff-11.rst``,
``signoff-12.rst`` and ``signoff-13.rst``. Pictures of each level are in ``pictures/``.
