===========================================
Chromite-RXEQ sign-off runs
===========================================

1. final-1 and signoff-1
========================

Run final-1 is the final stage (``flow/final.tcl``) and the GDS stream (``flow/gds.py``) of commit
3be290e, run outside make on the routed database of run route-6, without the ECO stage: the ECO stage
failed twice on that database (section 3), and the whole sign-off run was wanted first. Run
signoff-1 is ``signoff run signoff/rxeq.toml -j 8`` on final-1's files (the synthesised netlist of
the same flow, ``final.odb`` and ``final.gds``), in 26 minutes 44 seconds. It ran without
``--record``.

Verdict: SIGNOFF FAIL. 21 checks pass (lock, placement, size, grid, structure, design, equiv,
parasitics, bench, corners, crossings, coverage, macros, power, ir, gatesim, constrained,
exceptions, sdc, mutants, goals); frozen, antenna, rebuilt, levels and faults have nothing to
judge; eight fail:

===========  ===========================================================================
Check        What failed
===========  ===========================================================================
routing      39,352 markers from the router's checker, on M2 to M7 and V2 to V6, in the
             deskew area (x 120 to 150 um, y 15 to 50 um)
drc          7,110 results beyond a stock block's (M4 bends, M4 and M5 spacing, M2
             corner spacing), in the same area
lvs          195 shorts between nets, deskew clock leaves and supplies among them
slack        setup at SS -141.6 ps (60 endpoints, TNS -1.876 ns), from the deskew one-hot
             select to the ``os_data`` registers; hold at TT -8.6 ps and FF -17.7 ps on
             deskew scan paths, in both modes
clocks       clock slew at TT 89.4 ps (limit 60 ps) at 47 deskew flop clock pins
electrical   507 pins over 200 ps of transition at SS, all deskew; 936 ports meet logic
             without a port buffer
rtl          192 engine registers (e3_y) read as having other next states than the RTL,
             and 64 registers of the final netlist without a partner; not analysed
record       no ``runs/signoff.csv``
===========  ===========================================================================

Figures from the run's report:

=================================  =====================================================
Figure                             signoff-1
=================================  =====================================================
setup slack, func SS / TT / FF     -141.6 / +179.6 / +241.3 ps
hold slack, func SS / TT / FF      +2.6 / -8.6 / -17.7 ps
setup slack, shift SS / TT / FF    +5,370.6 / +5,545.4 / +5,646.1 ps
hold slack, shift SS / TT / FF     +10.2 / -8.6 / -17.7 ps
mean clock arrival at SS           core_clk 412.1 ps, rx_clk0 to 7 207.5 to 280.9 ps,
                                   reg_clk 108.3 ps; scan_clk 670.1 ps in shift mode
clock skew, all clocks             545.2 ps (the command's figure over both modes)
power, TT, workload                159.4 mW, of which macros 120.3 mW, clock 13.0 mW,
                                   leakage 2.4 mW; 35,995 ns of workload
IR drop                            VDD 0.75%, VSS 1.12% (7.9 mV)
placed cells                       70,045; 56,341 after synthesis
utilisation                        59.4% of the core, cells, taps and macros
wire length                        757,843 um on M2 to M7, 948,061 vias
coverage                           98.98% of lines, 98.14% of branches
mutants                            28 of 30, 18 of 20
turnaround                         14,388 core cycles
=================================  =====================================================

2. The project's own reports on final-1
=======================================

Files in ``final-1/``, each from the command named, on final-1's database with extracted
parasitics:

- ``layout.png``: ``flow/picture.tcl`` and ``flow/picture.py`` with the detailed router's report
  of route-6 (41,612 markers read, drawn in yellow); lanes blue, capture read orange, engines red,
  control purple, deskew green, macros grey.
- ``clock_report.txt``: ``make clock_report STAGE=final PARASITICS=extracted``. core_clk fails
  at SS (364.2 ps insertion, 129.7 ps skew); every other domain and corner passes.
- ``gray_report.txt``: ``make gray_report STAGE=final PARASITICS=extracted``: every bus passes,
  at most 61.6 ps of path and 43.7 ps of spread at SS.
- ``metrics.txt``: ``make metrics``: utilisation 59.4%, aspect 1.205, SLVT 0.9%.
- ``scan_flush.txt``: ``make scan_flush``: all 16 chains pass on the final netlist. The
  simulation reads the netlist's connections, not the layout's, so the router's shorts are not
  seen by it.
- ``worst_paths.txt``: the path of least slack in each of signoff-1's timing reports.

The clock report's core_clk arrivals at SS (234 to 364 ps) lie below sign-off's mean arrival
(412 ps); the report extracts the wires in its own session. The difference is not explained yet.

3. ECO stage
============

The ECO stage reads route-6's database with its wires extracted in a session of their own
(``flow/extract.tcl``), and found setup at SS -141.6 ps and hold at FF -17.7 ps, the figures of
signoff-1. Its first form stopped in the resizer inside an incremental global route
(RSZ-0074, a deskew net whose global route reached one of two pins); its second, with hold
repair alone, stopped when the global route of every net reported congestion on the routed
database (GRT-0116). The third form allows that congestion (run eco-1, commit a9588bb's
``flow/eco.tcl``): the hold repair changed 605 cells, 1,207 nets were routed again, and the
detailed router's pass 1 left 74,491 violations (72,852 before). The session then placed the
fillers and ended with exit status 0 without writing ``eco.odb``; the log stops after filler
placement. The cause is not found, so no database holds the hold repair, and signoff-1 and
signoff-2 judge final-1, which has none.

4. signoff-2
============

``signoff run signoff/rxeq.toml -j 8 --record`` on final-1's files again, with the record row
taken out of the pending list, in 29 minutes. Verdict: SIGNOFF OPEN. The same 21 checks pass, the
same seven fail with the same figures and stand in ``signoff/pending``, and record wrote 14
figures to ``runs/signoff.csv`` (a generated file: this run's ``--record`` wrote it).

5. Hand-off views of final-1
============================

``make views BUILD=<final-1's folder>`` wrote every view in 11 minutes, each in a session of its
own: ``rxeq_top.gds`` (152 MB), ``rxeq_top.lef``, ``rxeq_top_SS.lib``, ``_TT.lib`` and
``_FF.lib``, ``rxeq_top.v`` and ``rxeq_top.pg.v``, ``rxeq_top_SS.spef``, ``_TT.spef`` and
``_FF.spef`` (the same extraction for each, since the kit's rules hold one RC corner), and
``rxeq_func.sdc`` and ``rxeq_shift.sdc``. They describe a layout that fails sign-off.

6. signoff-3 on final-2
=======================

Sign-off run signoff-3 is the ``signoff run --record`` part of the ``make signoff`` of run
final-2 (``runs/final-2.rst``), 1,502 s on 8 jobs. Its last line::

    SIGNOFF FAIL rxeq (not signed off): 20 passed; failed: rtl, routing, drc, lvs, clocks; open: slack, electrical

Each of the five failed checks printed only "nothing fails under the pending row ...: remove the
row": the layout passed them, and the pending rows of the first pass still stood. The open checks:
setup at SS -15.8 ps on 11 endpoints of the capture read, hold at FF -9.2 ps and at TT -0.35 ps
from ``scan_in[13]`` to a scan input, and 90 pins over 200 ps of transition at SS (worst
236.1 ps). The pending list was emptied after this run. ``runs/signoff.csv`` holds the run's
figures as the command recorded them.

7. signoff-5 and signoff-6 on final-4a and final-4
==================================================

Sign-off runs signoff-5 and signoff-6 are the ``signoff run --record`` parts of the
``make signoff`` runs final-4a and final-4 (``runs/final-4.rst``), 1,504 s and 1,440 s on 8 jobs.
signoff-5's last line::

    SIGNOFF FAIL rxeq (not signed off): 24 passed; failed: slack, clocks, electrical

slack and electrical printed only "nothing fails under the pending row ...: remove the row"; the
clocks check failed ``port_skew/func/SS/core_clk`` (46.0 ps, at most 44.4 ps). The pending list
was emptied, and the ECO pads such registers since final-4. signoff-6's last line::

    SIGNOFF PASS rxeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds signoff-6's figures as the command recorded them.

8. signoff-7: the release run
=============================

``signoff run signoff/rxeq.toml -j 6 -D build=<final-4's build folder> --release`` from the main
checkout at commit 28995b2, 1,727 s. It ran the lock check (the locked limits equal
``signoff/rxeq.limits.toml``) and the record check (every figure within its tolerance of
``runs/signoff.csv``) besides the checks of signoff-6, with the same figures. Its last line::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was listed as open, and ``signoff/pending`` is empty. The project's clock report, which
the command does not run, fails core_clk at SS on the same database (``runs/final-4.rst``).

9. signoff-8 on final-5
=======================

``signoff run signoff/rxeq.toml -j 8`` on run final-5's build folder, from a worktree of branch
cts-4 outside the main checkout, so the lock check was not applicable. Its folder was on a
machine since replaced; the figures below are those written down from its report when it ran.
Verdict: SIGNOFF FAIL, 26 checks passed; failed:

- electrical: one pin over 200 ps of transition in func and shift at SS, 205.2 ps at the output
  of an inverter of lane 0's front end on net ``cap_wdata[94]``. The global route stage had left
  that net untouched (``set_dont_touch``, its GRT-0183 workaround, ``runs/cts.rst`` section 5),
  and the mark stayed on the net through the ECO, whose repair then skipped it. The ECO now
  clears the global route stage's marks before its repair and names the nets in its report
  (commit 4b52e12).
- record: the branch's ``runs/signoff.csv`` held an older run's figures (setup -0.003047 ns, run
  final-3's, against 0.015019 ns measured); the run had no ``--record``.

Every other check passed, clocks (37 items) among them: setup at SS +15.0 ps, hold at FF
+5.0 ps, power 157.69 mW, cell area 11,353 um2, wire 685,490 um.

10. signoff-9 on final-6
========================

Sign-off run signoff-9 is the ``signoff run --record`` part of ``make signoff`` run final-6
(``runs/final-6.rst``), 1,521 s on 8 jobs, in a clean checkout of commit 8a49a6d outside the
main checkout (so the lock check was not applicable). Its last line::

    SIGNOFF PASS rxeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical check passes in every mode and corner: worst transition 194.8 ps at SS, no pin
over. ``runs/signoff.csv`` holds signoff-9's figures as the command recorded them.

11. signoff-10: the release run of final-6
==========================================

``signoff run signoff/rxeq.toml -j 8 -D build=<final-6's build folder> --release`` from the main
checkout at commit 8a49a6d, with final-6's records not yet committed and ``runs/signoff.csv``
holding signoff-9's figures. It ran the lock check (the locked limits equal
``signoff/rxeq.limits.toml``) and the record check (every figure within its tolerance of
``runs/signoff.csv``) besides the checks of signoff-9, with the same figures. Its last line::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was listed as open, and ``signoff/pending`` is empty. Release 1.1 is final-6. The
project's clock report, which the command does not run, fails core_clk insertion at SS on the
same database (``runs/final-6.rst``).

12. signoff-10b: the release run with the project's pending row
===============================================================

``signoff/pending`` now holds one row of the project's own, ``clock_report:core_clk:insertion_SS``,
with the core_clk insertion miss of the project's clock report, its best figure and what limits
it. A row keyed ``rxeq:`` must name one of the command's checks (``rxeq:clock_report:core_clk``
gave SIGNOFF ERROR); a row with another name is the project's own and is not judged by the
command. signoff-10b is signoff-10 again with that row, from the main checkout on final-6's build
folder (``final-6/release_checks_10b.txt``). Its last line::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

13. signoff-11 on final-8
=========================

Sign-off run signoff-11 is the ``signoff run --record`` part of ``make signoff`` in run final-8
(``runs/final-8.rst``), 1,397 s on 8 jobs, in the main checkout at commit 77ea017, so the lock
check ran and passed. Its last line::

    SIGNOFF PASS rxeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check passes in every mode and corner: worst transition 190.0 ps at SS
(``max_slew.rpt``), no pin over. ``runs/signoff.csv`` holds signoff-11's figures as the command
recorded them.

14. signoff-12: the release run of final-8
==========================================

``signoff run signoff/rxeq.toml -j 8 -D build=build/rxeq --release`` from the main checkout at
commit 77ea017, with final-8's records not yet committed, ``runs/signoff.csv`` holding signoff-11's
figures and ``signoff/pending`` empty: the project's row for the core_clk insertion miss is
removed, since final-8's clock report passes every domain. Its last line::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 16 figures with ``runs/signoff.csv`` and passed. Release 1.2 is
final-8 (``final-8/release_checks.txt``).

15. signoff-13 on final-9
=========================

Sign-off run signoff-13 is the ``signoff run --record`` part of ``make signoff`` run final-9, in a
fresh clone of commit 77ea017 outside the main checkout, 1,926 s on 8 jobs. Its last line::

    SIGNOFF PASS rxeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Outside the main checkout the lock check has no locked limits to compare. Its figures were
recorded into that clone's ``runs/signoff.csv``, and that file is identical to the one committed
in the main checkout, which signoff-11 recorded.

16. signoff-14 on final-10
==========================

``make signoff-run`` on run final-10, release 1.2 rebuilt in an empty build folder
(``runs/final-10.rst``), 8 jobs, from the main checkout. Its last line::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks ran and passed; its figures equal signoff-11's.

17. signoff-turn-1 and signoff-turn-2 on turn-3
===============================================

The ECO's configuration (``signoff/rxeq_turn.toml``) on run turn-3 (``runs/turn.rst``, section
5). signoff-turn-1 failed frozen (two exceptions that matched no change) and record (no row);
signoff-turn-2, with the exceptions corrected and ``--record``, gives::

    SIGNOFF PASS rxeq_turn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

18. signoff-turn-3 and signoff-turn-4 on turn-5
===============================================

signoff-turn-3 (``--record``, commit 6af848b) and signoff-turn-4 (``--release``, commit 2d31c5e,
after make-signoff-2 and with ``signoff/pending`` empty) ran the ECO's configuration on run
turn-5's database from the main checkout (``runs/turn.rst``, sections 8 and 10). signoff-turn-4
took 1,614 s on 8 jobs; its lock, frozen, goals and record checks ran and passed
(``turn/signoff-turn-4.txt``)::

    SIGNOFF PASS rxeq_turn: 30 passed; not applicable: antenna, rebuilt, levels, faults

19. What the rtl check leaves out
=================================

The rtl check compares the final netlist with the RTL. Its notes in signoff-14 and
signoff-turn-4 say what it does not prove: it compares with ``scan_en`` at 0 only; it leaves the
16 ``scan_out`` outputs out; and 12 compare points, bits of ``u_regs.u_core.req_last``, rest on 64
random runs of 20,000 cycles (no difference found) instead of a proof: 15,780 of 15,792 register
next states are proved in release 1.2 and 15,816 of 15,828 in release 1.3. The command's log of
the check (``rtl/abc.log`` in its output folder) shows its ABC line, ``&fraig -x -C 100; &sat -a -z
-C 100``: each point has a budget of 100 conflicts, and the 12 points, the upper bits of the
32-bit words, one a lane (bits 29 to 31, 62, 63, 93, 95, 127, 157, 158, 190 and 221), stay undecided within it
(``rtl/points.txt``). What in their logic makes them hard was not traced. The scan path is exercised by the scan flush simulation of the
final netlist (``make scan_flush``), which shifts every chain; it does not compare the netlist
with the RTL.

