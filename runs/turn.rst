==========================================
ECO 1 runs: turnaround register on 1.2
==========================================

1. What ran
===========

ECO 1 adds TURN at 0016h (specification, sections 7.4, 8 and 15) to release 1.2. Its stages are
``make turn-final`` (``eco/turnaround/turn.mk``): the patched copy of the sources, synthesis of
the patched RTL with the release's script, the netlist patch generated from that synthesis, the
patch on the release's final database (``eco/turnaround/patch.tcl``), two repair passes on the
touched nets (``eco/turnaround/repair.tcl``), each routed by the release's ECO route sessions,
and the release's final stage and GDS. The release's database is run final-10
(``runs/final-10.rst``), equal to final-8.

The runs below each name the commit of the scripts they ran.

==============  =======  ==========================================  ==========================
Run             Commit   What                                        Result
==============  =======  ==========================================  ==========================
turn-1          368e90b  ``make turn-final``; continued at 6d634ba   second pass stopped twice:
                         after the first stop                        ODB-0362, then RSZ-3006
turn-2          6a1f93f  ``make turn-final`` from the patch stage,   second-pass repair stopped
                         a scan enable buffer for each loaded leaf   with signal 11
turn-3          3ebd858  ``make turn-final`` from the second pass,   final database and GDS;
                         with a check before its repair              section 4
signoff-turn-1  6a1f93f  ``make turn-signoff-run``                   FAIL: frozen (two
                                                                     exceptions that match
                                                                     nothing), record (no row)
signoff-turn-2  3b7f9a9  ``make turn-signoff-run`` with              section 5
                         ``SIGNOFF_FLAGS=--record``
==============  =======  ==========================================  ==========================

2. Run turn-1: two stops in the second pass
===========================================

The patch placed 199 cells: 36 scan flops, 126 cells of their cones and 37 of the read term. The
flops joined 9 leaves of the free-flop core_clk tree on chain 12, four to a leaf (one leaf took
four from 84.2 um away), each leaf 20 ps or more below the domain's latest arrival (291 to 296 ps
against 316.4 ps, the SDC's mid arrival at SS) and with its flops' hold slack 15.1 ps or more.
71 released nets gained pins. The first pass added 4 hold buffers and resized one new cell; its
route ran in one session, with the three nets that stopped the release's ECO route opened from
the start (a rehearsal on the route database stopped on the same three), 0 violations, 113
unchanged nets rewired, no clock net among them.

The second pass stopped twice before its repair:

- ``[ERROR ODB-0362] Attempt to destroy dont_touch instance FILLER_687_1545``. The first pass's
  route sessions had placed fillers again under the release's names, and the pass held every
  released cell before it removed them. Commit 6d634ba removes the fillers first.
- ``[WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_regs.u_core.req_last\[253\]$_DFFE_PP_/SE'
  is dont_touch`` and ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net15262``.
  The new flops' scan enable pins had joined the net of a released scan_en buffer (BUFx2, 17
  released loads and 4 new). Routed and extracted, the net needed repair, which could only buffer
  the held released flops. The patch now gives the new flops of each leaf a scan enable buffer of
  their own on that net (9 cells), so each released net takes one pin.

Changing the repair script made the first pass run again: its stage hash covers the script.

3. Run turn-2: signal 11 in the second pass
===========================================

turn-2 placed 208 cells: the 199 of turn-1 and one scan enable buffer (BUFx2) for each of the 9
loaded leaves. 71 released nets gained pins and 208 nets are new. The first pass repaired hold
(start -18.9 ps at SS and -23.4 ps at FF, all on new paths) with 4 buffers and resized one new
cell; it routed in one session with 0 violations, 286 nets rerouted (3 of them the opened nets)
and 120 unchanged nets rewired, no clock net among them. The second pass's repair session then
ended with signal 11 after its first reports. Its extraction read setup +10.9 ps at SS, hold
+5.0 ps at FF and no slew over: every limit was met and nothing was left to repair. The crash was
not traced. The second pass now checks first (``eco/turnaround/recheck.tcl``) and repairs only
where a limit is missed, as the release's ECO stage does; the first pass always repairs, since its
new nets have no wires until it routes them.

4. Run turn-3: the ECO's database
=================================

turn-3 is ``make turn-final`` in turn-2's build folder. The first pass's hash was unchanged, so it
started at the second pass, whose check read the first pass's layout as met and wrote it as it
stood (``no repair``, one route session that wrote the database). The final stage and the GDS
followed. ``turn/stages.txt`` holds both passes' reports.

The following table compares the ECO's database with release 1.2's (final-10, equal to final-8).

===================================  ====================  ====================
Figure                               release 1.2           ECO 1 (turn-3)
===================================  ====================  ====================
standard cells                       69,580                69,792 (212 added)
cells added, removed, resized,       -                     212, 0, 0, 0
moved
nets rerouted (sign-off figure)      -                     415
flops on core_clk                    10,185                10,221
scan chain 12                        1,455 flops           1,491 flops
cell area                            11,314.4 um2          11,343.6 um2
wire                                 681,565 um            684,248 um
setup at SS / TT / FF                +15.2 / +204.3 /      +10.9 / +203.7 /
                                     +263.2 ps             +259.8 ps
hold at SS / TT / FF                 +9.3 / +8.3 /         +9.3 / +8.3 /
                                     +5.0 ps               +5.0 ps
worst untouched setup at SS          +15.22 ps             +14.04 ps (miss)
worst untouched hold at FF           +4.99 ps              +4.99 ps
core_clk insertion / skew, SS        341.9 / 61.3 ps       341.9 / 61.2 ps
core_clk insertion / skew, FF        215.8 / 45.3 ps       215.8 / 45.3 ps
other domains                        unchanged             unchanged
Gray buses, worst delay / spread     222.6 / 121.7 ps      222.6 / 121.7 ps
power (TT, workload)                 157.34 mW             157.41 mW
static IR drop, worst rail           1.73%                 1.73%
router violations, DRC, LVS          0, 0, pass            0, 0, pass
utilisation                          58.2%                 58.3%
turnaround (bench run workload)      14,388                14,388; TURN 14,384
===================================  ====================  ====================

The 212 added cells are the 208 of the patch and 4 hold buffers of the first pass: 36 SDFHx1
flops, 22 NOR2x1, 21 OR2x2, 19 BUFx2 (L), 18 AOI21x1, 17 AO21x1, 15 OA21x2, 14 INVx1, 13 BUFx2
(R) and smaller counts. The worst touched setup path is ``u_regs.u_core.ack_rdata[6]`` at
+10.9 ps (SS): the released read cone with the OR of the TURN term at its register input.

The clock report passes every domain at SS and FF; core_clk gains the 36 new flops and keeps
341.9 ps of insertion at SS (``turn/clock_compare.txt``). Every project check passed on the ECO's
database (``turn/checks.txt``): the four-state reset run on the ECO's RTL, the clock and Gray
reports and their failure tests, metrics, the scan flush of all 16 chains with chain 12 lengthened
by the 36 new flops, and its failure test.

One limit of the ECO's own is missed. ``make turn-untouched`` finds the worst untouched setup path
at SS at +14.04 ps (``g_engine[3].u_engine.e4_min[8]``), 1.18 ps below the release's worst of
+15.22 ps; hold at FF keeps the release's +4.99 ps (``turn/untouched.txt``). That path was +15.59
ps in the release: its arrival grew by 1.81 ps, spread over its stages in steps of 0.01 to 0.5 ps,
with its own wires and cells unchanged (``turn/worst_paths.txt``). Its nets' coupling to wires
that the ECO's router rewired is the likely cause; this rests on reading the two path reports, and
the neighbouring nets were not identified. It stands in ``signoff/pending``. The sign-off slack
check passes, since the path is positive.

5. Sign-off
===========

signoff-turn-1 (``turn/signoff-turn-1.txt``) passed 28 checks, equiv, slack, clocks, goals, gate
simulation, coverage and mutants among them, and failed two. The frozen check failed because the
configuration excepted FILLER* and DECAP*, which the check leaves out and which so matched no
change; the exceptions are now the 36 new flops alone. The record check had no row for the ECO's
configuration in ``runs/signoff.csv``. Its goals read 212 cells added (bound 250), 0 removed,
resized and moved, and 415 nets rerouted (bound 420).

signoff-turn-2 ran with the frozen table's exceptions reduced to the 36 new flops, and with
``--record``, on the same database (``turn/signoff-turn-2.txt``)::

    SIGNOFF PASS rxeq_turn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed 7 of 7 items, the clock tree with the 36 flops excepted; the goals passed
7 of 7. Its figures are recorded in ``runs/signoff.csv`` under ``rxeq_turn``. The released
configuration, run on final-10 as signoff-14, passes as well (``runs/final-10.rst``).

6. Not run
==========

``make signoff`` of release and ECO together from a clean checkout was not run in this session;
its parts ran one by one in the main checkout's build folder. The ECO's views (``make
turn-views``) were written; the release's views were not written again except its LEF, which was
compared with the ECO's and found equal. A first attempt at the ECO's views through the release's
views target with the ECO's folder as build folder went back to the ECO's synthesis and removed
the generated patch file; the file was made again by its rule, and the views are now written by
their own target.
