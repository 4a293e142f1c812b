===========================================
Chromite-RXEQ run final-4
===========================================

1. Run
======

final-4 is ``make signoff SIGNOFF_FLAGS=--record`` in a checkout of commit 28995b2, whose build
folder took synth to route of run final-3 (and so of run final-2, one ``make signoff`` from a
clean checkout) unchanged: every one of those stages' input hashes is the same at both commits, so
make kept them. The ECO and final stages and every later part ran anew. Sign-off run signoff-6 is
its ``signoff run``. An earlier try, final-4a at commit 2960326, differs only in the ECO's port
register step (section 3); its sign-off run is signoff-5.

2. Cause of the hold miss that the flow did not see
===================================================

Sign-off run signoff-4 found hold at FF -9.4 ps from ``scan_in[13]`` to
``u_cap_rd.g_r1[1].word[15]/SI``, where the flow's final stage showed +4.2 ps on the same
database. The constraints count each port budget from the register whose clock arrival lies
nearest the clock's mean (``at_mean_arrival``), and that register is chosen when the SDC is read.
The ECO and final stages read the SDC before the extracted parasitics, so the register was chosen
on a tree without wires; sign-off reads its parasitics first. A probe session on final-3's
database that read the SPEF first and the SDC after gave -9.46 ps on the same path, sign-off's
figure, and the input delay counted from the same arrival (184.14 ps at FF). Both stages now read
the parasitics first (commit 2960326). The stage's own figures then show the miss: the ECO of
final-4a read hold at FF -9.2 ps on the routed wires, and repaired it.

The setup miss of final-3 (-3.0 ps at SS, ``u_cap_rd.select_lane[2]`` to
``u_cap_rd.reg_rdata[27]``) was a path that the ECO had repaired to +5.4 ps before its new nets had
wires. The ECO's setup margin is now 15 ps. The three transition pins of final-3 (200.8 ps) lay
on nets whose wires the router changed after the repair; the electrical repair now keeps a 5%
margin under each limit.

3. final-4a and the port register step
======================================

final-4a (commit 2960326) passed slack and electrical on the layout: sign-off run signoff-5 failed
those two checks only on the pending rows left from final-3 ("nothing fails under the pending row:
remove the row"). It failed one new item of the clocks check:
``port_skew/func/SS/core_clk``, 46.0 ps (at most 44.4 ps), the first synchroniser stage of lane
1's reset in the core domain (``g_lane[1].u_lane_rst_in_core.stage1``) at 276.4 ps against a mean
of 322.4 ps. In signoff-4 the same register stood 43.2 ps early; the ECO's reroute of its leaf
moved it by 2.8 ps.

Sign-off holds every register on a port path within 5% of its clock's period, or 30 ps, of the
clock's mean register arrival, at every corner. The ECO now measures the registers on port paths
(the ends of paths from the data inputs and the starts of paths to the outputs, in the functional
case analysis) with the SDC's own measure, and gives an early one pad buffers (BUFx4) at its
clock pin, one at a time, until it lies within the limit less 8 ps; this happens before the
repair, so that hold is repaired against the new arrival. A probe on final-4a's database found
four registers beyond 36.4 ps; one pad each brought them to 12.5 to 21.9 ps. In final-4 the ECO
found one on the routed wires and padded it to 19.0 ps. A late register cannot be helped by a pad;
the stage reports it.

4. Results
==========

===========================  ======================================================================
Part                         Result
===========================  ======================================================================
ECO                          routed setup at SS -15.8 ps, hold at FF -9.2 ps (now seen), 90 slew
                             pins, 1 port register over the limit less 8 ps; 1 pad; 245 cells
                             changed (165 added, 80 resized), 534 nets rerouted; the router left
                             0 violations; 55 untouched nets rewired, 4 of them clock nets
                             (``final-4/eco.txt``); 975 s
final                        extracted setup at SS +14.2 ps, hold at FF +2.9 ps (the flow's view,
                             SDC read after the SPEF)
signoff-6                    SIGNOFF PASS: 27 checks pass (``final-4/signoff_checks.txt``)
signoff-7 (--release)        SIGNOFF PASS: 29 checks pass, lock and record among them
                             (``final-4/release_checks.txt``)
clock report                 fail: core_clk at SS 404.4 ps insertion, 106.7 ps skew; FF and every
                             other domain pass (``final-4/clock_report.txt``)
Gray report                  pass: worst spread 122.7 ps, worst data path 222.4 ps at SS
clock and Gray tests         pass
metrics                      pass: SLVT 1.0% (710 of 70,749 cells), aspect 1.205, 58.4% of the
                             core after routing
scan flush and its test      pass
four-state reset run         pass
make signoff                 FAIL after 2,800 s, on the clock report part alone
views                        ``make views`` wrote every view for final-4
===========================  ======================================================================

signoff-6's figures: setup func SS / TT / FF +14.2 / +193.6 / +247.3 ps; hold func SS / TT / FF
+16.7 / +10.1 / +2.9 ps; setup shift +5.51 ns or more; hold shift +16.7 / +10.1 / +3.9 ps;
transition worst 192.9 ps at SS with no pin over; router violations 0; DRC beyond a stock block 0
(64 of 320 windows); LVS no short or open; clock slew at TT 52.1 ps; port registers of core_clk at
most 38.5 ps from the mean at SS (limit 44.4 ps); IR drop VDD 1.25%, VSS 1.81% at 157.7 mW;
70,749 placed cells; utilisation 58.4% after routing. The worst paths: setup at SS
``g_engine[2].u_engine.hist_sample[13]`` to ``e1_product[0][40]`` (+14.2 ps), hold at FF
``u_deskew.head_data[69]`` to ``slot_data[2437]`` (+2.9 ps) (``final-4/worst_paths.txt``).

Sign-off run signoff-7 is ``signoff run signoff/rxeq.toml --release`` from the main checkout at
commit 28995b2, with this run's records not yet committed, on final-4's build folder; it ran the
lock check against the locked limits, which the worktree of final-4 cannot reach. Its figures
equal signoff-6's. Release 1.0 is final-4.

signoff-5 (final-4a) for comparison: SIGNOFF FAIL, 24 checks pass; slack and electrical failed
only on the stale pending rows; clocks failed on the port register of section 3. Its setup and
hold figures equal final-4's to 0.1 ps.

5. Files
========

``final-4/layout.png`` (the layout picture), ``final-4/worst_paths.txt`` (the first setup and hold
path of the func mode at SS and FF from signoff-6's own reports), ``final-4/clock_report.txt``,
``final-4/gray_report.txt``, ``final-4/signoff_checks.txt`` and ``final-4/eco.txt`` (the ECO
stage's report).
