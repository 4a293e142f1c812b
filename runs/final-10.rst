=========================================
Run final-10: release 1.2 rebuilt
=========================================

1. Run
======

Run final-10 is ``make final`` of commit 009f44d in an empty build folder on a newly installed
machine, started before the ECO's first commit. Every stage script and setting that a stage hash
covers is that of commit 77ea017, release 1.2 (run final-8). The build folder of final-8 was lost
with the earlier machine. The stages ran with 4 threads, the route and the ECO's route sessions
with 8, while the ECO's patch was written and a rehearsal of it ran on this run's route database
(section 4), so the stage times (``final-10/times.txt``) are longer than final-8's.

The release configuration was then signed off on this database as run signoff-14
(``make signoff-run``, 8 jobs, main checkout, commit 8d2e5bc for the files it reads outside
``build/``; none of them is an input of the release's checks). The project's checks of
``make signoff`` ran on it one by one (``final-10/release_checks.txt``).

2. Stages remade unchanged
==========================

Every line of final-8's stage reports (``final-8/stages.txt``, 60 lines from the tree, global
route, route, ECO, second ECO and final stages) was looked up in final-10's reports. 58 lines are
equal. The two that differ are run times: global route 201 s against 162 s, detailed route 2,032 s
against 1,589 s. The slack lines, hold buffer counts (1,177 at the tree stage, 76 at global route,
29 in the second ECO pass), router violations (0) and filler counts (44,229 fillers, 48,479 decaps)
are equal. The ECO's route sessions stopped with DRT-1231 on the same three nets as final-8
(net14778, net15447, net15130) and routed clean in the third session; the second pass routed in
one.

The project's clock report of both corners equals final-8's line for line, and so do the Gray
report's bus lines. Metrics: 69,580 standard cells (LVT 23,560, RVT 45,436, SLVT 584), 58.2%
utilisation, as in final-8.

final-8's DEF was not kept and its digest was not recorded, so the DEFs were not compared byte for
byte. Final-10's DEF has sha256 b8699ac7dfc78eba99e6c94a4033a20dbadb49af6cd20709d36278de2f18be3f,
recorded here for later runs.

3. Sign-off: the released configuration still passes
====================================================

signoff-14 gives::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock and record checks passed. Its figures equal signoff-11's in ``runs/signoff.csv`` to the
file's rounding (setup SS +15.2 ps, hold FF +4.99 ps, 69,580 cells, 11,314.4 um2, 681,565 um of
wire, 157.3 mW, IR 1.73%). ``final-10/signoff_checks.txt`` holds its check lines.

Every project check passed: the four-state reset run, the clock and Gray reports with their
failure tests, metrics, the scan flush of all 16 chains and its failure test (chains 3, 11 and 13
of the damaged copy fail, the rest pass).

4. Rehearsal on the route database (not a release)
===================================================

While the ECO and final stages ran, the ECO's patch and first repair pass ran once on a copy of
final-10's route database with its own extraction, in a scratch folder. It placed the patch (199
cells, 9 leaves, 71 released nets touched), repaired and routed. Its route sessions stopped with
DRT-1231 on the three nets above and then on one more, the scan input of an engine flop; the
rehearsal was ended in its fourth session to free the cores. Nothing of it is used; it showed that
the same three nets stop the ECO's route, so the ECO's sessions start with them opened.

5. Not done
===========

``make signoff`` of the whole release and ECO from a clean checkout was not run in this session
(section 1 of ``runs/turn.rst`` gives the parts that were run and where).
