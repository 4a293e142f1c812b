===========================================
Chromite-RXEQ run final-8
===========================================

1. Run
======

final-8 takes the fifth core_clk tree, written again on main (``runs/cts.rst``, section 8),
through the flow on a newly installed machine whose build folder started empty. Every stage from
synthesis to GDS ran in build/rxeq, stage by stage with ``make place``, ``make cts``, ``make
grt``, ``make route`` and ``make final``, each from files whose content is that of commit 77ea017
(the stage hashes of the Makefile); then ``make signoff SIGNOFF_FLAGS=--record`` at that commit
found every stage's hash unchanged, remade nothing and ran its checks. Sign-off run signoff-11 is
its ``signoff run``. The release run signoff-12 (``runs/signoff.rst``, section 14) is
``signoff run --release`` on the same database.

One ECO attempt of the run was not kept. With the ECO of commit e909c26, which routed in the
session of its repair, the detailed router stopped twice with DRT-1231 (a pin without an access
point in the router's window: the SE pins of ``g_lane[4].u_ebuf.storage[137]``, then of
``g_lane[5].u_ebuf.storage[68]`` and ``u_deskew.slot_data[797]``, on scan enable nets that the ECO
had not changed). The stage opened each named net and went on in the same session. Its third
attempt ran all 30 passes and left 612 violations, 357 of them shorts between unchanged nets
spread over the die, which the last 27 passes did not reduce. A probe on the three pins: each
pin crosses a global route cell boundary by 11 to 32 nm, and its one preferred access point lies
3 nm on the other side of that boundary. Commit 77ea017 moves the ECO's detailed route into
sessions of its own (``flow/eco_route.tcl``), each started from the repaired database that the
ECO writes before routing; a DRT-1231 stop lists the named nets, and the next session removes
their wires before it routes. In final-8 the first two sessions stopped at the same pins as
before, and the third, with the three nets opened, routed to 0 violations.

Stage times on 4 threads (8 in the detailed router), from the build folder's ``times.txt``:
synthesis 48 s, floorplan, power grid and scan 65 s, global placement 192 s, placement 833 s,
tree 707 s, global route 436 s, detailed route 1,737 s; first ECO pass: extraction 27 s, repair
364 s, route sessions 275 s, 326 s and 611 s; second ECO pass: extraction 27 s, repair 301 s,
route session 572 s; final 188 s and GDS 8 s: 6,717 s in all, the ECO attempt that was not kept
aside.

2. What changed against final-6
===============================

- The core_clk tree (specification, section 11.2): three root buffers beside the scan clock mux,
  one for each kind of sink; the leaf of a small gate that stands more than 30 um from its flops
  stands beside the gate, or halfway, where the slew limit allows; each small-gate leaf takes the
  size with the earliest latest arrival at its flops within 50 ps of slew, and its gate is sized
  again after its leaves; every clock cell whose size is tried has its nets' wires estimated
  again before the size is judged.
- The global route stage leaves every net into a capture macro's ``wdata_in`` pin as routed: 914
  nets into 1,024 pins (some nets feed two pins; run final-7a's record gave 1,024 as the count of
  nets, which was the count of pins). The ECO clears the marks and repairs those nets.
- The ECO runs twice. The second pass extracts the first pass's layout in a session of its own
  and repairs what the first pass's reroute took.
- The ECO's detailed route runs in sessions of its own, restarted from the repaired database
  after a DRT-1231 stop (section 1).

3. Stage figures
================

From the stages' own reports (``final-8/stages.txt``):

- Tree (run cts-6, ``runs/cts.rst`` section 8): setup at SS +8.9 ps, hold at SS +11.8 ps and at
  FF +3.5 ps after repair, 1,177 hold buffers.
- Global route: before repair setup at SS -23.0 ps, hold at FF -4.7 ps, no overflow; after
  repair -1.3 ps and +5.1 ps with 76 hold buffers.
- Detailed route: 0 violations in 1,589 s on 8 threads.
- First ECO pass: on the routed wires setup at SS -22.3 ps, hold at FF -4.8 ps, 96 slew pins, the
  914 marked nets cleared, no port register to pad; repaired to +15.1 ps and +5.0 ps by the
  resizer's figures; 219 changed cells (155 added, 64 resized), 447 nets rerouted, three of them
  opened after router stops; 0 violations after three route sessions; 28 unchanged nets rewired,
  2 of them clock nets.
- Second ECO pass: on the first pass's extracted wires setup at SS +15.2 ps, hold at FF -4.4 ps,
  no slew pin. The first pass's reroute had taken 9.4 ps of hold at FF from what its repair
  reported (+5.0 ps), as in run final-7a, where it left -1.4 ps. The second pass repaired hold at
  FF to +5.0 ps with 29 hold buffers, rerouted 58 nets in one session with 0 violations and
  rewired one unchanged net.
- Final stage, extracted parasitics: setup at SS +15.2 ps, hold at SS +9.3 ps and at FF +5.0 ps.

4. Results
==========

===========================  ======================================================================
Part                         Result
===========================  ======================================================================
four-state reset run         pass
final (flow to GDS)          pass; every stage's hash unchanged, nothing remade
signoff-11                   SIGNOFF PASS: 28 checks pass, the lock check among them
                             (``final-8/signoff_checks.txt``)
clock report                 pass: core_clk 341.9 ps insertion and 61.3 ps skew at SS, 215.8 ps
                             and 45.3 ps at FF; every domain passes (``final-8/clock_report.txt``)
Gray report                  pass: worst data path 222.6 ps (``g_lane[2].u_ebuf.rd_gray``) and
                             worst spread 121.7 ps (``g_lane[2].u_ebuf.wr_gray``) at SS, 16 buses
                             (``final-8/gray_report.txt``)
clock and Gray tests         pass
metrics                      pass: SLVT 0.8% (584 of 69,580 cells), aspect 1.205, 58.2% of the
                             core after routing
scan flush and its test      pass (431 s and 431 s)
make signoff                 PASS after 2,703 s, every part passing
                             (``final-8/make_signoff.txt``)
signoff-12 (--release)       SIGNOFF PASS: 29 checks pass, lock and record among them
                             (``final-8/release_checks.txt``)
views                        ``make views`` wrote every view for final-8 (GDS, LEF, netlists,
                             Liberty and SPEF at SS, TT and FF, SDC of both modes)
===========================  ======================================================================

signoff-11's figures: setup func SS / TT / FF +15.2 / +204.3 / +263.2 ps; hold func SS / TT / FF
+9.3 / +8.3 / +5.0 ps; setup shift +5.56 ns or more; hold shift the same as func; transition
worst 190.0 ps at SS (``g_lane[4].u_lane_fe.cap_wdata_INVx1_ASAP7_75t_L_Y_43/Y``, the command's
``max_slew.rpt``) with no pin over; router violations 0; DRC beyond a stock block 0 (64 of 320
windows); LVS no short or open; clock slew at TT 54.5 ps (``u_deskew.slot_data[1122]``);
port registers of core_clk at most 18.9 ps from the mean at SS (limit 44.4 ps,
``u_deskew.slot_data[3020]``); IR drop VDD 1.23%, VSS 1.73% at 157.3 mW; 69,580 placed cells;
cell area 11,314.4 um2; wire 681,565 um. The worst paths (``final-8/worst_paths.txt``): setup at
SS ``g_lane[2].u_lane_rst_in_core.q`` to the clock gate of deskew lane 5, slot 0, pair 6
(+15.2 ps); hold at FF ``g_lane[1].u_lane_fe.cap_wdata[4]`` to
``g_lane[1].u_cap_lo.u_ram/wdata_in[4]`` (+4.99 ps, the slack check's item). The command's
``hold.rpt`` prints slack to four digits, where that path and ``rp_wdata[30]`` to
``u_regs.u_port.req_wdata[30]`` both read +0.0050 ns; ``worst_paths.txt`` holds the first of
the two that its extraction met, the latter.

The clock report on the final database, extracted parasitics:

================  ============  ========  ==========  ========
core_clk           insertion    mean      earliest    skew
================  ============  ========  ==========  ========
SS                 341.9 ps     316.6 ps  280.6 ps    61.3 ps
FF                 215.8 ps     194.5 ps  170.5 ps    45.3 ps
================  ============  ========  ==========  ========

Against final-6, insertion at SS fell from 361.3 ps to 341.9 ps and skew from 65.6 ps to
61.3 ps: both limits are met, by 8.1 ps and 18.7 ps. At the tree stage the same tree read
362.7 ps (run cts-6); routing took 20.8 ps off, as it took 24.3 ps off final-6's tree. The
rx_clk trees read at most 317.8 ps (rx_clk3) and 52.7 ps (rx_clk1) at SS, reg_clk 166.5 ps and
11.8 ps. final-7a's tree, the same design before this machine, read 339.9 ps and 56.4 ps at SS.

5. Open points
==============

- The ECO's repair times the nets that it changes without wires, and its reroute then takes hold
  slack back: 9.4 ps at FF in final-8's first pass, 6.4 ps in final-7a. The second pass repairs
  what is taken on the few paths involved; its own reroute (58 nets) took nothing here, but no
  third pass would catch a loss in it. The final stage's hold figure is the check.
- DRT-1231 in the ECO's route is a router condition on unchanged pins near a global route cell
  boundary, not a fault of the layout; the restart opens the named nets, at most five sessions
  a pass. Its cause in the router was not traced further.
- The 13 of 296 small-gate leaf inputs over 50 ps at SS of run cts-6 remain; clock slew at TT at
  every register clock pin is 54.5 ps, within 60 ps.

6. Files
========

``final-8/layout.png`` (the layout picture: ``flow/picture.tcl`` and ``flow/picture.py`` on the
final database; the route and ECO reports hold no marker), ``final-8/worst_paths.txt`` (the setup
and hold path of least slack of the func mode at SS and FF from signoff-11's own reports),
``final-8/clock_report.txt``, ``final-8/gray_report.txt``, ``final-8/signoff_checks.txt``,
``final-8/stages.txt`` (the stages' reports: tree, global route, detailed route, both ECO
passes and their route sessions, final), ``final-8/make_signoff.txt`` (the parts table of
``make signoff``) and ``final-8/release_checks.txt`` (signoff-12's check lines).

7. final-9: the same commit from a clean checkout
=================================================

final-9 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 77ea017 outside
the main checkout, with no build folder, every stage from synthesis on. Its flow part took
7,672 s (slower than final-8's stages, since the release run signoff-12, ``make views`` and CI
run ci-e shared the machine during its first 40 minutes). Every stage report from the tree stage to the final stage equals final-8's line for
line (tree, global route, both ECO passes with the same three DRT-1231 route sessions, final
slack), and the final DEF and the final SPEF, its date line aside, are identical to final-8's
files. Sign-off run signoff-13 is its ``signoff run``, 1,926 s on 8 jobs; outside the main
checkout the lock check finds no locked limits and is not applicable. Its last line::

    SIGNOFF PASS rxeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The parts of its ``make signoff`` as they stood when this record was written: four-state reset
run, final, signoff-run, clock report, Gray report, both report tests and metrics passed; the
clock and Gray reports give the same figures as final-8's, line for line. The scan flush passed
(427 s). Its failure test (``test_scan_flush``) was ended, unfinished, at the session's landing
time, so final-9's ``make signoff`` has no summary line; the same test passed in final-8 on the
same layout.
