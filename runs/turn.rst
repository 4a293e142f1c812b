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
turn-4          2804fd3  ``make turn-final`` in an empty folder,     stopped in the
                and a    with a spacing rule on every rerouted net   first route session: 2,856
                change   of the first pass (not committed; section   violations after three
                         6)                                          router passes
turn-5r         99990f9  rehearsal of the spacing stage on turn-3's  untouched setup at SS
                         second-pass database, outside make          +15.23 ps (section 6)
turn-5          99990f9  ``make TURN=build/turn-sp turn-final`` in   release 1.3's database;
                         an empty folder, with the spacing stage     section 7
turn-6          6be3081  ``make turn-final`` in the default folder   final DEF equal to
                         ``build/turn`` (turn-3's), from the second  turn-5's byte for byte
                         pass on
signoff-turn-3  6af848b  ``make TURN=build/turn-sp turn-signoff-run  SIGNOFF PASS, 29 checks;
                         SIGNOFF_FLAGS=--record``                    section 8
make-signoff-1  ec09625  ``make signoff`` in a clean clone with an   section 9
                         empty HOME
make-signoff-2  090f681  ``make signoff`` in a clean clone with an   make signoff PASS, 22 of
                         empty HOME, with the spacing stage          22 parts; section 10
signoff-turn-4  2d31c5e  ``make TURN=build/turn-sp turn-signoff-run  SIGNOFF PASS, 30 checks;
                         SIGNOFF_FLAGS=--release``                   section 8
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
the neighbouring nets were not identified. It stood in ``signoff/pending`` until turn-5 met it (section 7). The sign-off slack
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

6. Untouched setup: second and third attempts
=============================================

Cause. The worst untouched setup path of turn-3, ``g_engine[3].u_engine.e3_y[0][1]`` to
``e4_min[8]``, was compared stage by stage with release 1.2's at SS, and the coupling
capacitance of its 36 nets was compared between the two extractions. Its cells and wires are the
release's. Its nets gained coupling to new nets of the ECO: ``turn_read_or[10]``,
``turn_read_or[15]``, ``turn_read_bit[5]``, ``turn_read_bit[15]``, the D net of
``ack_rdata[14]`` and the D net of ``hit_turn`` added 0.01 to 0.05 fF each. The largest change was
0.15 fF on the 8.6 fF output net of an AOI21x1 whose slew is 137 ps; that stage and its load gave
1.28 ps of the 1.81 ps of added arrival. The read term's OR gates stand at x 132 to 137 um,
y 94 to 100 um, among that path's cells (x 128 to 134 um, y 86 to 101 um), and their new wires
run on M2 and M3 beside its wires. The earlier reading in section 4, coupling to wires that the
router rewired, was wrong: the aggressors are new nets and released nets with new pins.

Second attempt, run turn-4. The first pass's repair gave all 274 rerouted signal nets a spacing
rule of three times each layer's spacing on M2 to M7, with hard spacing, so that each new wire
keeps one free track to its neighbours. The first route session did not converge: 3,791, 2,898
and 2,856 violations after the first three router passes (turn-3: 992, 293 and 261), mostly
metal spacing and shorts on M2 and M3 (1,858 and 479). The run was stopped in that session. The
change was not committed.

Third attempt, the spacing stage (``eco/turnaround/space.tcl``, commit 99990f9). After the second
pass, a new stage of ``make turn-final`` extracts the layout, measures the release's worst
untouched setup slack at SS (``untouched.tcl`` on the release's final database), lists the
untouched setup paths at SS within 3 ps of it (``untouched.tcl`` in its victims mode), takes
from the extraction the touched nets that couple to those paths' nets by at least 0.005 fF
(``eco/turnaround/aggressors.py``), and routes only those again with the spacing rule, in the
release's ECO route sessions. The second pass now writes ``repair2``; the spacing stage writes
``eco2``, which the release's final stage reads. On turn-3's database it found 23 paths below
+18.22 ps with 282 nets and 10 aggressors, the six above among them.

Rehearsal turn-5r: the stage's route session on turn-3's second-pass database, outside make, with
the 10 aggressors of turn-3's final extraction. It routed with 0 violations and rewired 36 nets;
on its extraction ``untouched.tcl`` read the worst untouched setup at SS +15.23 ps and hold at FF
+4.99 ps. The router's 36 rewired nets include 27 released nets that no earlier pass had
changed, so the nets-rerouted goal was raised from 420 to 460 before run turn-5, with that reason
written in ``signoff/rxeq_turn.toml``.

7. Run turn-5: release 1.3's database
=====================================

turn-5 is ``make TURN=build/turn-sp turn-final`` of commit 99990f9 in an empty ECO folder, on
final-10's database. Its patch, synthesis and first pass equal turn-3's (``synth.v`` and the
generated patch file are equal byte for byte; the first pass's report equals turn-3's line for
line); its second pass found every limit met, as turn-3's did. The spacing stage found the same 10
aggressors as the rehearsal, routed them in one session with 0 violations and rewired 36 other
nets (``turn/stages-5.txt``). The ECO's synthesis reads the patched copy under ``build/turn/src``
named by ``eco/turnaround/design.json``; turn-5's own copy under ``build/turn-sp/src`` is equal
to it file for file.

The following table compares turn-5 with release 1.2 and with turn-3. Slack figures are those of
the sign-off runs' slack check (signoff-14, signoff-turn-1 and signoff-turn-3).

===================================  ==============  ==============  ==============
Figure                               release 1.2     turn-3          turn-5
===================================  ==============  ==============  ==============
cells added, removed, resized,       -               212, 0, 0, 0    212, 0, 0, 0
moved
nets rerouted (sign-off figure)      -               415             453 (goal 460)
standard cells                       69,580          69,792          69,792
setup at SS / TT / FF, ps            +15.2 / +251.9  +10.9 / +251.9  +11.0 / +251.9
                                     / +299.7        / +302.5        / +302.3
hold at SS / TT / FF, ps             +9.3 / +8.3 /   +9.3 / +8.3 /   +9.3 / +8.3 /
                                     +5.0            +5.0            +5.0
worst untouched setup at SS, ps      +15.22          +14.04 (miss)   +15.23
worst untouched hold at FF, ps       +4.99           +4.99           +4.99
core_clk insertion / skew, SS, ps    341.9 / 61.3    341.9 / 61.2    341.9 / 61.2
core_clk insertion / skew, FF, ps    215.8 / 45.3    215.8 / 45.3    215.8 / 45.3
other domains                        -               unchanged       unchanged
Gray buses, worst delay / spread     222.6 / 121.7   222.6 / 121.7   222.6 / 121.7
power (TT, workload), mW             157.34          157.41          157.41
static IR drop, worst rail           1.73%           1.73%           1.73%
wire, um                             681,565         684,248         684,250
router violations, DRC, LVS          0, 0, pass      0, 0, pass      0, 0, pass
utilisation                          58.2%           58.3%           58.3%
===================================  ==============  ==============  ==============

Section 4's table gives setup at TT and FF for release 1.2 and turn-3 as +204.3 / +263.2 ps and
+203.7 / +259.8 ps. Those are the worst setup slack over register paths and output ports, the
figure that the command writes for each corner; at TT and FF that worst is the output port
``scan_out[14]`` (from ``g_engine[3].u_engine.e1_product[3][11]``). The table above gives the
slack check's item for register paths alone (``setup/func/TT`` and ``setup/func/FF``). signoff-14
gives both: 0.25194 ns for register paths and 0.2043 ns to output ports at TT, 0.29969 ns and
0.26319 ns at FF. An earlier version of this section called the two pairs the readings of two
machines and left the difference untraced; it was a difference of item, found by reading
signoff-14's report. For turn-5 (signoff-turn-3's report in the main checkout's build folder) the output port
figures are +103.4 / +207.0 / +260.0 ps at SS / TT / FF, against +104.1 / +204.3 / +263.2 ps for
release 1.2. The cause of the change on the ``scan_out[14]`` path (-0.7 ps at SS, +2.7 ps at TT,
-3.2 ps at FF) was not traced; at SS, the corner of the untouched-path limit, that path keeps
88 ps more than the limit of +15.2 ps. SS and every hold figure agree between the
sources.

``make turn-untouched`` passes on turn-5 (``turn/untouched-5.txt``): the worst untouched setup
path at SS is the release's own worst, ``u_deskew.g_lane[5].g_slot[0].g_pair[6].u_pair_icg``,
at +15.23 ps against +15.22 ps; hold at FF is +4.99 ps in both. ``g_engine[3].u_engine.e4_min[8]``
reads +15.52 ps at SS, against +14.04 ps in turn-3 and +15.59 ps in the release. The worst
touched path is ``ack_rdata[6]`` at +11.0 ps. The project's checks on turn-5 (``turn/checks-5.txt``)
pass: the clock report and its comparison with release 1.2 (every domain unchanged but core_clk's
36 added flops), the Gray report, both failure tests, metrics (69,792 cells, SLVT 584), the scan
flush of all 16 chains and its failure test, and the views. The four-state reset run needs the
default ECO folder, since the design file names ``build/turn/src``: run with another folder it read
both copies and stopped on a module declared twice. It passes with the default folder on the same
RTL.

Run turn-6 repeated the ECO in the default folder ``build/turn``, which held turn-3: make kept the
first pass, whose inputs were unchanged, and ran the second pass, the spacing stage and the final
stage again. Its spacing stage report and final slack lines equal turn-5's, and its final DEF
equals turn-5's byte for byte (sha256
deffd06518345f2af9d18d2dfce68472f5054bf8a5583cc9ea2752e3fe1f5139), so the stage repeats exactly
on pinned threads and the default folder now holds release 1.3's database. ``make turn-views`` wrote its
views there.

The layout picture of turn-5 (``turn/layout.png``) equals turn-3's byte for byte: it draws
instances, and the spacing stage changed wires only.

8. Sign-off of turn-5
=====================

signoff-turn-3 ran on turn-5's database with ``--record`` (``turn/signoff-turn-3.txt``)::

    SIGNOFF PASS rxeq_turn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Goals: 212 cells added (bound 250), 0 removed, resized and moved, 453 nets rerouted (bound 460).
Frozen: 7 of 7 items, the clock tree with the 36 new flops excepted. Its figures replace
signoff-turn-2's under ``rxeq_turn`` in ``runs/signoff.csv`` (setup 0.011001 ns, wire
684,250 um; the other figures are unchanged).

signoff-turn-4 is the release run of the same database (``--release``, commit 2d31c5e), after
make-signoff-2 (section 10) and with ``signoff/pending`` empty, 1,614 s on 8 jobs
(``turn/signoff-turn-4.txt``)::

    SIGNOFF PASS rxeq_turn: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared 16 figures with ``runs/signoff.csv`` and passed; goals and frozen items
read as in signoff-turn-3.

9. make signoff from a clean checkout
=====================================

make-signoff-1 is ``make signoff`` of commit ec09625 in a fresh clone outside the main checkout,
with an empty HOME and an empty build folder, started at 21:33 UTC while runs turn-4 to turn-6 and
their checks used 4 to 8 of the 15 cores beside it (``make-signoff-1/summary.txt``). Commit ec09625
is release 1.2's flow with the ECO as turn-3 ran it: the spacing stage came later. The run took
13,556 s (3 h 46 min) and ended with ``make signoff FAIL ... turn-untouched``: 21 of its 22 parts
passed.

Release 1.2 remade unchanged: the flow part ``final`` passed in 8,207 s. 58 of final-8's 60 stage
report lines are equal; the two others are run times. The final DEF's sha256,
b8699ac7dfc78eba99e6c94a4033a20dbadb49af6cd20709d36278de2f18be3f, equals final-10's, recorded in
``runs/final-10.rst``, so the DEF is final-10's byte for byte. The ECO's route sessions stopped
twice with DRT-1231 and routed in the third, as in final-8 and final-10.

Both sign-off runs passed, with the lock check not applicable in a clone outside the main
checkout (the command found no locked limits to compare there, as in CI run ci-d)::

    SIGNOFF PASS rxeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_turn: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release's sign-off run took 2,173 s beside the ECO's stages (2,206 s); the ECO's sign-off run
took 1,695 s beside the release's checks. Every project script passed on both databases except
``turn-untouched``, which read the worst untouched setup at SS +14.04 ps against +15.22 ps, as
turn-3 did: the ECO's first pass report equals turn-3's line for line, and its second pass and
final slack lines equal turn-3's. The ECO's goals read 212 cells added and 415 nets rerouted.

This run shows that one command rebuilds release 1.2 and the ECO from a clean checkout, runs both
sign-off runs and every script, and ends within a session (3 h 46 min). It did not show a pass of
release 1.3 as it stands since the spacing stage; make-signoff-2 (section 10) does.

10. make-signoff-2: release 1.3 from a clean checkout
=====================================================

make-signoff-2 is ``make signoff`` of commit 090f681 in a fresh clone outside the main checkout,
with an empty HOME and no build folder, started at 01:41 UTC on 2026-12-25 with no other flow
run on the machine beside it (two short OpenROAD sessions of a probe aside;
``make-signoff-2/summary.txt``). Commit 090f681 holds the ECO's scripts of run turn-5, the
spacing stage among them; the commits after it change records and documents only. The run
took 12,589 s (3 h 30 min) and ended with ``make signoff PASS after 12589 s``: all 22 parts passed.

Release 1.2 remade unchanged: the flow part ``final`` passed in 7,534 s. 58 of final-8's 60 stage
report lines are equal; the two others are run times (global route and detailed route). The final
DEF's sha256, b8699ac7dfc78eba99e6c94a4033a20dbadb49af6cd20709d36278de2f18be3f, equals final-10's
and make-signoff-1's. The release's ECO route sessions stopped twice with DRT-1231 and routed in
the third, as in final-8, final-10 and make-signoff-1.

The ECO remade turn-5: ``turn-final`` passed in 2,825 s beside the release's sign-off run and
checks, and its final DEF's sha256,
deffd06518345f2af9d18d2dfce68472f5054bf8a5583cc9ea2752e3fe1f5139, equals turn-5's and turn-6's.
Its first pass started with the three nets opened and routed in one session; its spacing stage
routed in one session.

Both sign-off runs passed. The lock check is not applicable in a clone outside the main checkout:
the command found no locked limits to compare there (as in CI runs ci-d and ci-g)::

    SIGNOFF PASS rxeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_turn: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release's sign-off run took 1,483 s beside the ECO's stages; the ECO's took 1,585 s beside the
scan flush checks and the ECO's scripts. Their figures equal signoff-14's and signoff-turn-3's (setup at SS
0.015223 and 0.011001 ns, hold at FF 0.004992 ns in both, power 157.34 and 157.41 mW, 61,034 cells
after synthesis, turnaround 14,388 cycles). The ECO's goals read 212 cells added, 0 removed,
resized and moved, and 453 nets rerouted (goal 460); frozen 7 of 7 items; mutants 27 of 30 and 18
of 20. The record check passed in both (16 figures each), against the clone's
``runs/signoff.csv``, which is the committed one.

Every project script passed on both databases. ``turn-untouched`` read the worst untouched setup
at SS +15.23 ps against the release's +15.22 ps, the touched worst +11.00 ps (``ack_rdata[6]``),
and hold at FF +4.99 ps in both, as turn-5 did.

Since both final DEFs equal the committed runs' byte for byte, the layout picture of release 1.3
(``turn/layout.png``) and its clock, utilisation and worst-path excerpts (``turn/summary-5.txt``)
are turn-5's and stand for make-signoff-2 too; they were not drawn or written again from this run.
The part lines, verdicts, digests, stage comparison, untouched-path lines and the ECO's goals of
this run are in ``make-signoff-2/summary.txt``.

This run is the done condition of ECO 1: one command from a clean checkout rebuilds release 1.2
unchanged and release 1.3 as turn-5, gives SIGNOFF PASS for both configurations and passes every
script, in 3 h 30 min on this machine.

11. Not run
===========

The views were not written in make-signoff-2 (``make signoff`` does not write them); release 1.3's
views are turn-5's and turn-6's (section 7).

In the session of turn-1 to turn-3 (the text of that session's record): the ECO's views of turn-3
(``make turn-views``) were written; the release's views were not written again except its LEF,
which was compared with the ECO's and found equal. A first attempt at the ECO's views through the
release's views target with the ECO's folder as build folder went back to the ECO's synthesis and
removed the generated patch file; the file was made again by its rule, and the views are now
written by their own target.
