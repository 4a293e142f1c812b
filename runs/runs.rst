===========================================
Chromite-RXEQ run record
===========================================

1. Runs
=======

Each run is named by its stage and number. A commit of ``(work)`` means a working tree between
commits, whose flow the next commit holds. Timing is setup at SS with 5% OCV, the specification's
uncertainty and ideal clocks, on placement parasitics, from the flow's own reports. Area is the
design area of cells and macros. The databases are under build/ and are not committed.

=========  =======  =========  ==========  ========  =========  =========  ========  ==============  ===================
Run        Commit   Stage      WNS (ps)    TNS (ps)  Hold       Overflow   DRC       Area (um2)      Result
=========  =======  =========  ==========  ========  =========  =========  ========  ==============  ===================
synth-2    2715e1a  synthesis  -           -         -          -          -         13,938          56,341 cells
place-0    (work)   placement  -           -         -          -          -         -               stopped by the
                                                                                                     SDC (section 2)
place-1    (work)   placement  +40.6       0.0       not run    0          not run   15,763          met
place-2    2715e1a  placement  +40.6       0.0       not run    0          not run   15,763          met
route-4    f20b8b0  grt        0.0         0.0       -5.2 FF    0          -         -               global route
                                                                                                     repaired; detailed
                                                                                                     route stopped
route-6    3be290e  route      -           -         -          0          72,852    -               routed, not
                                                                                                     converged
final-1    3be290e  final      -141.6      -1,876    -17.7 FF   -          39,352    16,854          signoff-2: OPEN
place-3    8279e94  placement  +40.1       0.0       not run    0 at 0.3   not run   -               met; new deskew
                                                                                                     select
cts-3      8279e94  cts        +10.2       0.0       +3.8 FF    -          -         -               stock tree, 6,373
                                                                                                     hold buffers
grt-3      8279e94  grt        -1.3        -1.3      +4.6 FF    0 at 0.3   -         -               repaired
route-7    8279e94  route      -           -         -          0          1         -               converged to 1
                                                                                                     marker
r3         415a9e3  route      +0.1 (grt)  0.0       +5.0 FF    0 at 0.3   1         -               rtl-check synthesis
                                                                                                     fix; converged to 1
r4-cts     823c7f2  cts        +10.3       0.0       +4.3 FF    -          -         -               scripted trunk,
                                                                                                     2,416 hold buffers
h_eco-1    415a9e3  eco        -141.6      -         -117.2 FF  -          80,016    -               ECO on route-6:
                                                                                                     hold worse
ci-c       3e8efc7  ci         -           -         -          -          -         -               CI PASS, 659 s
final-2    b380393  final      -15.8       -64.2     -9.2 FF    0 at 0.3   0         11,368          signoff-3: FAIL
                                                                                                     (stale pending
                                                                                                     rows), open
                                                                                                     slack, electrical
final-3    6a65ff9  final      -3.0        -3.0      -9.4 FF    0 at 0.3   0         -               signoff-4: FAIL
                                                                                                     slack, electrical
cts-4A..G  a2477fc  cts        +9.6 (G)    0.0       +3.7 FF    -          -         -               tree stage only;
                                                                                                     core_clk 385.6 /
                                                                                                     53.0 ps at SS (G)
final-4a   2960326  final      +14.2       0.0       +2.9 FF    0 at 0.3   0         11,372          signoff-5: FAIL
                                                                                                     (stale pending
                                                                                                     rows), port skew
final-4    28995b2  final      +14.2       0.0       +2.9 FF    0 at 0.3   0         11,372          signoff-6: PASS;
                                                                                                     release 1.0
final-5    39d510c  final      +15.0       0.0       +5.0 FF    0 at 0.3   0         -               branch cts-4;
                                                                                                     core_clk 361.3 /
                                                                                                     65.6 ps at SS;
                                                                                                     signoff-8: FAIL
                                                                                                     electrical (1 pin)
ci-d       8a49a6d  ci         -           -         -          -          -         -               CI PASS, 477 s,
                                                                                                     new machine
final-6    8a49a6d  final      +15.0       0.0       +4.9 FF    0 at 0.3   0         11,353          signoff-9: PASS;
                                                                                                     core_clk 361.3 /
                                                                                                     65.6 ps at SS
cts-5A..J  d81911d  cts        +8.7 (J)    0.0       +3.5 FF    -          -         -               tree stage only;
                                                                                                     core_clk 362.5 /
                                                                                                     56.2 ps at SS (J)
final-7a   f90d159  final      +9.9        0.0       -1.4 FF    0 at 0.3   0         -               branch cts-5;
                                                                                                     core_clk 339.9 /
                                                                                                     56.4 ps at SS;
                                                                                                     hold miss, stopped
final-7    0e6fe25  final      +2.1        0.0       +10.4 FF   0 at 0.3   321       -               branch cts-5; ECO
                                                                                                     hold margin 15 ps,
                                                                                                     2,454 hold buffers;
                                                                                                     stopped
cts-6      e909c26  cts        +8.9        0.0       +3.5 FF    -          -         -               fifth tree on
                                                                                                     main; core_clk
                                                                                                     362.7 / 56.2 ps
                                                                                                     at SS
final-8    77ea017  final      +15.2       0.0       +5.0 FF    0 at 0.3   0         11,314          signoff-11: PASS;
                                                                                                     core_clk 341.9 /
                                                                                                     61.3 ps at SS;
                                                                                                     release 1.2
ci-e       b272885  ci         -           -         -          -          -         -               CI PASS, 532 s,
                                                                                                     beside a flow run
final-9    77ea017  final      +15.2       0.0       +5.0 FF    0 at 0.3   0         11,314          clean checkout;
                                                                                                     signoff-13: PASS;
                                                                                                     same layout as
                                                                                                     final-8
final-10   009f44d  final      +15.2       0.0       +5.0 FF    0 at 0.3   0         11,314          signoff-14: PASS;
                                                                                                     release 1.2 rebuilt,
                                                                                                     equal to final-8
turn-1     368e90b  eco        -           -         -          -          -         -               ECO 1; second pass
                                                                                                     stopped (ODB-0362,
                                                                                                     RSZ-3006)
turn-2     6a1f93f  eco        -           -         -          -          -         -               second pass stopped
                                                                                                     (signal 11)
turn-3     3ebd858  eco        +10.9       0.0       +5.0 FF    -          0         11,344          ECO 1 database;
                                                                                                     untouched setup
                                                                                                     +14.04 ps (miss)
ci-f       c3bb672  ci         -           -         -          -          -         -               CI PASS, 630 s,
                                                                                                     ECO flow beside it
turn-4     (work)   eco        -           -         -          -          -         -               2804fd3 with a spacing
                                                                                                     rule on every rerouted
                                                                                                     net; route did not
                                                                                                     converge
turn-5     99990f9  eco        +11.0       0.0       +5.0 FF    -          0         11,344          release 1.3;
                                                                                                     signoff-turn-3: PASS;
                                                                                                     untouched +15.23 ps
ci-g       8e65bfc  ci         -           -         -          -          -         -               CI PASS, 574 s,
                                                                                                     fresh clone, empty HOME
make-      ec09625  signoff    +15.2       0.0       +5.0 FF    -          0         11,314          release DEF equal to
signoff-1                                                                                            final-10's; both
                                                                                                     sign-off runs PASS;
                                                                                                     fails turn-untouched
make-      090f681  signoff    +11.0       0.0       +5.0 FF    -          0         11,344          make signoff PASS,
signoff-2                                                                                            22 of 22 parts; both
                                                                                                     DEFs equal final-10's
                                                                                                     and turn-5's
ci-h       4e420be  ci         -           -         -          -          -         -               CI PASS, 531 s,
                                                                                                     fresh clone, empty HOME
final-11   fde1cfe  final      +9.0        0.0       +5.0 FF    0 at 0.3   -         15,108          ECO 1 folded in;
                                                                                                     core_clk 353.3 /
                                                                                                     84.4 ps at SS (miss)
make-      41e9399  signoff    +15.1       0.0       +5.0 FF    0 at 0.3   0         15,322          trial: earlier
signoff-3                                                                                            search limit; stopped
                                                                                                     at landing (release-1.4)
make-      165b5aa  signoff    -           -         -          -          -         -               gplace stopped:
signoff-4                                                                                            RSZ-3006
ci-i       7411370  ci         -           -         -          -          -         -               CI PASS, 646 s,
                                                                                                     fresh clone, empty HOME
ci-j       07d61f1  ci         -           -         -          -          -         -               CI PASS, 614 s,
                                                                                                     fresh clone, empty HOME
fp-1       7411370  floorplan  -           -         -          -          -         15,151          52.9% of the core;
                                                                                                     faults 1, 2, 4-7
fp-2       0d89c74  floorplan  -           -         -          -          -         15,255          53.3% of the core
                                                                                                     (miss); with fault 3
make-      44a776e  signoff    +14.4       0.0       +0.3 FF    0 at 0.3   0         15,255          final RTL; SIGNOFF
signoff-5                                                                                            FAIL: TT clock slew
                                                                                                     71.4 ps, record
e1 to e4   b30b71d  cts        +9.7 to     0.0       +3.4 FF    -          -         -               tree stage alone on
                               +10.5                                                                 make-signoff-5's
                                                                                                     placement; e2 to e4
                                                                                                     on branches
make-      1fb6aa4  signoff    +15.9       0.0       +5.0 FF    0 at 0.3   0         15,255          release 1.4's layout;
signoff-6                                                                                            SIGNOFF FAIL:
                                                                                                     electrical, record
record-    78aefac  signoff    +15.9       0.0       +5.0 FF    -          0         15,255          make-signoff-6's
ms6                                                                                                  database, main
                                                                                                     checkout: 27 passed,
                                                                                                     electrical failed
ci-l       3c91782  ci         -           -         -          -          -         -               CI PASS, 643 s,
                                                                                                     fresh clone, empty HOME
m7         c0a2c5c  eco        +15.1       0.0       +5.0 FF    0 at 0.3   0         -               e5's tree routed;
                                                                                                     second ECO pass
                                                                                                     crashed (signal 11)
m7b        8aad836  signoff    +9.8        0.0       +5.0 FF    0 at 0.3   0         15,255          m7 completed;
                                                                                                     SIGNOFF FAIL:
                                                                                                     record only
make-      b43e137  signoff    +9.8        0.0       +5.0 FF    0 at 0.3   0         15,255          final DEF equal to
signoff-7                                                                                            m7b's; SIGNOFF FAIL:
                                                                                                     record only
make-      5acac48  grt        -105.2      -105.2    -13.4 FF   0          -         15,010          stopped at global
signoff-8                                                                                            route: scan_in[5] to
                                                                                                     a Gray first stage
make-      2641bcd  gplace     -           -         -          -          -         15,010          ended: first stitch
signoff-9                                                                                            change, wrong reading
make-      f9395a6  signoff    +15.1       0.0       +5.0 FF    0 at 0.3   0         15,010          SIGNOFF FAIL:
signoff-                                                                                             electrical (1 pin,
10                                                                                                   207.6 ps), record
record-    cebffc9  signoff    +15.1       0.0       +5.0 FF    -          0         15,010          make-signoff-10's
ms10                                                                                                 database, main
                                                                                                     checkout, --record
ci-m       f9395a6  ci         -           -         -          -          -         -               CI PASS, 716 s,
                                                                                                     fresh clone, empty HOME
x1 to x5   a8c47ac  cts        +10.2       0.0       +4.6 FF    -          -         -               tree stage on
           (work)                                                                                    make-signoff-10's
                                                                                                     placement; figures
                                                                                                     of x3, the one taken
q5, q7,    a8c47ac  eco        +15.1       0.0       +5.0 FF    -          -         -               ECO slew probes; e6:
e6         baaae1d                                                                                   0 pins over after
                                                                                                     repair
make-      669e884  -          -           -         -          -          -         -               ended after 8 min
signoff-                                                                                             (scan-flop upsizing)
11
ci-n       669e884  ci         -           -         -          -          -         -               CI PASS, 524 s,
                                                                                                     fresh clone, empty HOME
make-      baaae1d  signoff    +5.6        0.0       +4.9 FF    0 at 0.3   0         15,010          SIGNOFF PASS (28);
signoff-                                                                                             make signoff FAIL:
12                                                                                                   clock reports
test-      273ac08  test       -           -         -          -          -         -               clock report
clock-                                                                                               failure test PASS
ms12                                                                                                 on make-signoff-12
views-     baaae1d  views      -           -         -          -          -         -               views of
ms12                                                                                                 make-signoff-12
record-    baaae1d  signoff    +5.6        0.0       +4.9 FF    -          0         15,010          SIGNOFF PASS (28,
ms12                                                                                                 lock); --record
ci-o       21d01bd  ci         -           -         -          -          -         -               CI PASS, 654 s,
                                                                                                     fresh clone, empty HOME
=========  =======  =========  ==========  ========  =========  =========  ========  ==============  ===================

From route-4 on, timing is the extracted or global-route figure with propagated clocks named in
the run's record: route-4 at global route (``runs/route.rst``), final-1 from sign-off
(``runs/signoff.rst``), where DRC is the router checker's marker count and area is cells and
macros. The clock tree runs are in ``runs/cts.rst``. From place-3 on, the runs are in
``runs/place-3.rst`` and ``runs/route.rst`` (section 4); r3 and r4-cts ran stage by stage in their
own build folders with the scripts of the commit named; cts-3, grt-3 and route-7 in build/rxeq.
Timing of the cts and grt rows is the stage's own report after repair, at SS for setup.
final-4a and final-4 are in ``runs/final-4.rst``; cts-4 and final-5 in ``runs/cts.rst``
(sections 4 and 5); final-6 in ``runs/final-6.rst``, its sign-off runs in ``runs/signoff.rst``
(sections 9 to 11); cts-5 in ``runs/cts.rst``, section 7; final-7a and final-7 in
``runs/final-7.rst``; cts-6 in ``runs/cts.rst``, section 8; final-8 in ``runs/final-8.rst``, its
sign-off runs in ``runs/signoff.rst`` (sections 13 and 14); final-9 in ``runs/final-8.rst``,
section 7, its sign-off run in ``runs/signoff.rst``, section 15. The commits named for cts-5A..J,
final-7a and final-7 were on branch cts-5, which was lost with the earlier machine and is not in
the repository. ci-e is ``.ci/run`` with an empty HOME in a fresh clone of commit b272885 outside
the main checkout, while a flow run used 4 to 8 of the 15 cores beside it. ci-d is ``.ci/run`` with an empty HOME in a fresh clone of commit 8a49a6d
outside the main checkout, on the machine that replaced the earlier one; there the lock check
found no locked limits to compare and was not applicable, and every other part passed.
final-10 and the ECO runs turn-1 to turn-6, make-signoff-1 and make-signoff-2 are in ``runs/final-10.rst`` and ``runs/turn.rst``;
final-11, make-signoff-3 to make-signoff-6, fp-1, fp-2, the tree-stage runs e1 to e5, record-ms6, m7, the probes cA, cB, cE, m7b, make-signoff-7 to make-signoff-10, record-ms10, ci-m, the tree-stage runs x1 to x5, the probes q5, q7 and e6, make-signoff-11, make-signoff-12, test-clock-ms12, views-ms12, record-ms12, ci-n and ci-o are in ``runs/release-1.4.rst`` (area there is cells at scan size and macros at
the floorplan; e4's repaired setup was +1.6 ps, outside the range given); ci-i and ci-j are ``.ci/run`` with an empty HOME in fresh clones;
ci-f is ``.ci/run`` with an empty HOME in a fresh clone of commit c3bb672, beside the ECO's flow;
ci-g the same for commit 8e65bfc (the ECO's spacing stage and the coupling reader's failure test
in ci-turn), with no flow run beside it; there, as in ci-d, the lock check found no locked limits
to compare beside the clone and was not applicable, and every other part passed. ci-h is the same
for commit 4e420be, after make-signoff-2 and the release run signoff-turn-4, with no other run
beside it: CI PASS after 531 s, every part passing (ci-turn 85 s).

2. place-0: Gray pointer query
==============================

The functional SDC stopped the first placement with its own guard::

    Error: rxeq_func.sdc, 135 rxeq_func.sdc: found 160 Gray pointer first stages, expected 80;
    synthesis must keep register names

Synthesis names the inverter on each flop's QN output after the flop, so the name pattern of the
synchroniser first stages matched 80 flops and 80 inverters. The exceptions now end on registers
alone, through one query shared by every exception of both modes. The next run found 80.

3. place-1 and place-2: first placed timing
===========================================

place-1 ran the flow as one placement stage. place-2 ran it split into global placement (gplace,
6 minutes) and repair (place, 14 minutes), on 8 threads, from the committed files. Both gave the
same figures, so the flow repeats exactly.

==============================  ===================================================
Figure                          place-2
==============================  ===================================================
worst setup slack, SS           +40.6 ps (engine E1 product, deskew head decode,
                                elastic buffer read pointer); TNS 0
placed cells                    59,459 (taps, fill and macros aside)
Vt                              LVT 34.7%, RVT 65.0%, SLVT 0.3% of cells
core                            154.2 x 185.8 um, height over width 1.205
utilisation                     53% at the floorplan; 55% placed, with taps and
                                repair buffers
global route estimate           0 overflow, 30.4% of M2 to M7 used
==============================  ===================================================

The files of place-2 come from ``make place THREADS=8`` at commit 2715e1a, copied from
build/rxeq: ``place.png`` (the picture), ``synth_units.txt`` (cells by unit after synthesis),
``vt.txt`` (cells by threshold voltage), ``density.txt`` (cell density of each floorplan region),
``congestion.txt`` (the global route estimate), ``worst_paths.txt`` (the worst path of each clock
group). ``units.txt`` (the worst slack of each unit) comes from ``scripts/report_units.tcl`` on the
same database.

The setup repair targets a 40 ps margin for the clock tree and routing, so every unit sits at or
above it. The closest are the engine's multiplier stage (E1), the deskew's decode of the elastic
buffer head and the capture read's register-port data. The Vt step moved 38,516 cells to RVT where
they had more than 120 ps of slack.

Left open by this run:

- 1,798 pins miss the 200 ps transition limit by at most 0.8 ps, all on the ``scan_en`` tree, which
  repair buffered with the case analysis lifted and detailed placement moved afterwards.
- Timing is with ideal clocks. The clock trees, hold, routing and the second corner are not run.
