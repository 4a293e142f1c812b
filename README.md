# Chromite-RXEQ

Chromite-RXEQ is the link-equalization receiver emulator of a PCIe Gen4 x16 protocol analyzer. One
block serves one x8 half of one direction of the link. It takes eight lanes of PIPE data and ADC
samples on their own recovered clocks, aligns 128b/130b blocks, decodes TS1 equalization fields,
forwards deskewed ordered sets to the link layer, captures 1,024-UI windows into sixteen two-clock
macros, evaluates 28 receiver settings against each window with a 4-tap FIR and a one-tap DFE
model, and issues one coefficient request a lane. It is built in ASAP7 at a 1,125 MHz core clock
with 18 macros.

![routed layout of run make-signoff-12, release 1.4 (commit baaae1d): lane strip west, the 4 x 4 capture macro array, engines and control east, deskew south-east; no router violation](runs/release-1.4/make-signoff-12-layout.png)

**Release 1.4 is laid out and its sign-off run passes; two clock targets of the specification
stay open.** Its RTL is release 1.3's with ECO 1 folded in
(the turnaround patches now stand in `rtl/` and `tb/`) and repairs of the faults that simulations
of release 1.3 showed: the deskew's search is released by the holding lane's elastic buffer level
and recognises the EIEOS of both rates (faults 1, 2 and 4; specification, sections 4 and 5.1),
a beat after a loss carries a gap flag and a dropped write warns the deskew, either of which ends
the alignment (fault 3; sections 4 and 5.1), each lane has its own capture slot bit (fault 5;
section 3.2), the register port's reset gates every answer (fault 6), and the capture read gates
its first and last flags (fault 7). Each of these has a test that fails on release 1.3's RTL:
bench runs rate8 and deskew (faults 1, 2, 4), stopped_clock (3, 5), reset_lengths (6), and the
four-state reset run with a capture and an evaluation (7). A stop of a lane's clock shorter than
about 16 beats loses line beats that nothing in the block sees (specification, section 5.1). The
specification's sections 13 and 14.1 and the design review's section 5 list the repairs. Two
area changes that keep the function bring utilisation at the floorplan to 0.524 (elastic buffer
entry of 19 bits, inverted deskew slot flops; specification, sections 3, 4, 5.2 and 13).

Release 1.4's layout is run make-signoff-12: `make signoff` of commit baaae1d in a fresh clone
with an empty HOME (`runs/release-1.4.rst`, section 12; excerpts in
`runs/release-1.4/make-signoff-12-summary.txt`). The commits after baaae1d change the clock
report's failure test (273ac08), records and documents. The flow closed timing and routing: setup +5.6 ps at SS and hold +4.9 ps at
FF on extracted wires (the sign-off slack check), 0 router violations, utilisation 0.524 at the
floorplan. Its sign-off run gave **SIGNOFF PASS** with 28 checks passed, record among them (the
lock check is not applicable in a clone outside the main checkout, where the command finds no
locked limits). Run record-ms12, the sign-off run from the main checkout on the same build with
`--record`, gave **SIGNOFF PASS** with 28 checks passed, lock among them, and wrote this
layout's figures into `runs/signoff.csv`. Of the project's parts, the four-state reset run, the utilisation
check, the Gray report and its failure test, metrics, the scan flush and its failure test
passed; the two clock reports failed on the targets below, and the clock report's failure test
failed on its shift-mode case, whose bad input (one slow buffer ahead of core_clk's mux) moved
scan_clk by 5.8 ps, under its 10 ps margin, once the trunk put that buffer beside its loads.
The test now slows every buffer from the port to the mux (commit 273ac08) and passes on the same
database (run test-clock-ms12). `make signoff` ended in FAIL after 12,956 s on those three
parts. CI run ci-o, `.ci/run` in a fresh clone of commit 21d01bd with an empty HOME, passes in
654 s.

Two targets of the specification stay open on this layout, both listed in `signoff/pending`:

- core_clk's insertion delay at SS: 365.4 ps against 350 ps (skew 72.6 ps; 226.0 ps and 42.5 ps
  at FF). The slowest branch is a small-gate branch of the deskew, and the tree stage pads every
  other branch to it.
- scan_clk in shift mode: 566.7 ps of insertion and 208.3 ps of skew at SS, 362.6 ps and
  143.6 ps at FF, against 350 ps and 80 ps. This stays within the figures at which the miss was
  accepted (686.6 / 341.1 ps at SS and 415.9 / 214.0 ps at FF). scan_clk reaches the ten clock
  muxes through a trunk of its own (specification, section 11.2): at SS the edge is at the core
  clock mux 202.6 ps after the port, and core_clk's tree below the mux takes 364.1 ps to the
  latest pin.

Every rx_clk and reg_clk meets both limits at SS and FF.

**Release 1.3 is the last release whose `make signoff` passed every part**, described below;
its RTL is that of commit 090f681 with the patches of `eco/turnaround/` applied.

The ECO scripts and patches of release 1.3 (`eco/turnaround/`, with its make file and its sign-off
configuration `eco/turnaround/rxeq_turn.toml`) are outside the build and CI now; they run at
commit 090f681, where the Makefile includes them.

**Release 1.3** is release 1.2 with ECO 1, the turnaround register TURN at 0016h (specification,
sections 7.4, 8 and 15; interface document, section 4.3), made as a script on release 1.2's final
database: run turn-5 (`runs/turn.rst`, section 7), scripts of commit 99990f9, on run final-10,
which rebuilt release 1.2 in an empty build folder equal to final-8 (`runs/final-10.rst`). The
released RTL and stage scripts are unchanged; the RTL and bench changes are patches in
`eco/turnaround/` that make applies to a copy. Sign-off run signoff-turn-3 of the ECO's
configuration (now `eco/turnaround/rxeq_turn.toml`, the same limits with a frozen table and its own goals)
gives **SIGNOFF PASS**, 29 checks (equiv, frozen, goals, slack, clocks, gate simulation, coverage
and mutants among them; recorded in `runs/signoff.csv`), and every project script passes on the
ECO's database, the untouched-path limit among them (+15.23 ps against release 1.2's +15.22 ps at
SS in turn-5, `runs/turn/untouched-5.txt`, after a spacing stage for the new wires that coupled to an engine path; `runs/turn.rst`,
section 6). The released configuration still passes on final-10 (signoff-14, SIGNOFF PASS, 29
checks). One `make signoff` of both from a clean checkout, run make-signoff-2 of commit 090f681
(`runs/turn.rst`, section 10; `runs/make-signoff-2/summary.txt`), passed all 22 parts in 12,589 s:
it rebuilt release 1.2 with a final DEF equal to final-10's byte for byte and release 1.3 with a
final DEF equal to turn-5's byte for byte, and gave SIGNOFF PASS for both configurations (28 and
29 checks; the lock check is not applicable in a clone outside the main checkout, where the
command finds no locked limits, and ran and passed in signoff-14 and signoff-turn-3 in the main
checkout). The release run of the ECO's configuration, signoff-turn-4 (`--release`, commit
2d31c5e, main checkout, `signoff/pending` empty), gives **SIGNOFF PASS** with 30 checks, lock and
record among them (`runs/turn/signoff-turn-4.txt`). Release 1.3 is signed off. The commits after
090f681 change records and documents only.

The table compares release 1.3 (turn-5, signoff-turn-3 and the project's scripts) with release
1.2 (final-10 and signoff-14, equal to final-8 and signoff-11). Slack figures are the sign-off
slack check's.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Cells added / removed / resized / moved | - | 212 / 0 / 0 / 0 (goals 250 / 0 / 0 / 0) |
| Nets rerouted | - | 453 (goal 460, raised from 420 before turn-5 with its reason) |
| Standard cells, cell area | 69,580, 11,314.4 um2 | 69,792, 11,343.6 um2 |
| Setup, func, register paths, SS / TT / FF | +15.2 / +251.9 / +299.7 ps | +11.0 / +251.9 / +302.3 ps (worst touched: `ack_rdata[6]`) |
| Setup, func, register to output port, SS / TT / FF | +104.1 / +204.3 / +263.2 ps | +103.4 / +207.0 / +260.0 ps (`scan_out[14]` at TT and FF) |
| Hold, func, SS / TT / FF | +9.3 / +8.3 / +5.0 ps | +9.3 / +8.3 / +5.0 ps |
| Worst untouched path, setup SS / hold FF | +15.22 / +4.99 ps | +15.23 / +4.99 ps (turn-3: +14.04, a miss) |
| core_clk insertion / skew, SS | 341.9 / 61.3 ps | 341.9 / 61.2 ps |
| core_clk insertion / skew, FF | 215.8 / 45.3 ps | 215.8 / 45.3 ps |
| rx_clk0-7, reg_clk insertion and skew | `runs/final-10/release_checks.txt` | unchanged in every domain (turn-5: `runs/turn/summary-5.txt`) |
| Gray buses, worst delay / spread, SS | 222.6 / 121.7 ps | 222.6 / 121.7 ps |
| Static IR drop, worst rail; power at TT | 1.73%; 157.34 mW | 1.73%; 157.41 mW |
| Wire | 681,565 um | 684,250 um |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass |
| Pins, pin order, outline, LEF | - | unchanged (frozen check; LEF equal byte for byte) |
| Scan chains | 16, chain 12 of 1,455 flops | 16, chain 12 of 1,491 flops; flush passes (turn-5, `runs/turn/checks-5.txt`) |
| Turnaround (bench run workload) | 14,388 | 14,388 (signoff-turn-3); TURN reads 14,384 with bit 16 at 0 (bench-turn-3, commit 8d2e5bc, `runs/eco-bench.rst`) |

**Release 1.2** is run final-8 (`runs/final-8.rst`), rebuilt unchanged as final-10: the flow of
commit 77ea017, SIGNOFF PASS in signoff-11 (28 checks) and in the release run signoff-12 (29).
The targets table below gives release 1.4's figures; the table above compares release 1.3 with
release 1.2. Release 1.1 was run final-6 (`runs/final-6.rst`); release 1.0 was run final-4
(`runs/final-4.rst`).

## Targets

The figures are those of release 1.4's layout, run make-signoff-12 (`make signoff` of commit
baaae1d in a fresh clone), from its sign-off run and the project's parts of that `make signoff`,
unless a row names another run. Slack figures are the sign-off slack check's.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, func, SS / TT / FF | slack >= 0 | register paths +5.6 / +240.4 / +283.3 ps; output ports +76.2 / +183.8 / +243.8 ps (`scan_out[13]`) | met |
| Hold, func, SS / TT / FF | slack >= 0 | +19.7 / +10.1 / +4.9 ps | met |
| Setup and hold, shift | slack >= 0 | setup +5.56 ns or more; hold +19.7 / +10.1 / +5.0 ps | met |
| Transition, capacitance, fanout | 200 ps and the kit's limits | 0 pins over at SS, TT and FF in both modes; worst transition 190.8 ps at SS (`g_lane[0].u_ebuf.storage[191]/SI`) | met |
| Router violations, DRC beyond a stock block, LVS | none | 0, 0 (64 of 320 windows), no short or open | met |
| Clock slew at TT | 60 ps | 52.1 ps (`u_deskew.slot_data_n[262]`) | met |
| Port registers within 5% of the period of the mean clock arrival | 44.4 ps (core_clk) | every domain within; at most 22.1 ps on core_clk at SS | met |
| Insertion delay, every domain, SS and FF | 350 ps | core_clk 365.4 / 226.0 ps (SS / FF); rx_clk0 282.1 / 165.5; rx_clk1 275.9 / 158.6; rx_clk2 228.0 / 131.7; rx_clk3 271.2 / 158.3; rx_clk4 226.9 / 131.4; rx_clk5 274.3 / 159.1; rx_clk6 233.3 / 135.2; rx_clk7 247.0 / 142.4; reg_clk 128.8 / 72.7; scan_clk in shift mode 566.7 / 362.6 | missed for core_clk at SS and for scan_clk; met for the nine other clocks |
| Skew, every domain, SS and FF | 80 ps | core_clk 72.6 / 42.5 ps (SS / FF); rx_clk0 23.5 / 17.7; rx_clk1 65.0 / 40.6; rx_clk2 20.9 / 12.4; rx_clk3 27.2 / 19.8; rx_clk4 15.4 / 9.3; rx_clk5 47.0 / 30.3; rx_clk6 16.2 / 9.9; rx_clk7 44.8 / 25.1; reg_clk 3.8 / 3.7; scan_clk in shift mode 208.3 / 143.6 | missed for scan_clk; met for the ten functional clocks |
| Gray buses: data path / spread | 700 ps / 150 ps | worst 209.4 ps / 91.4 ps at SS, with the common-path credit | met |
| Utilisation at the floorplan | 53% | 52.4% (cells 9,813.4 um2 at scan size and macros over the core; check-utilisation) | met |
| Die area (locked goal) | at most 30,130 um2 | 158.49 x 190.08 um = 30,125.8 um2 | met |
| Aspect ratio, west edge long | <= 1.3 | 1.205, lane pins on the west edge | met |
| Signal layers | M2 to M7 | wires on M2 to M7 only (707,722 um) | met |
| SLVT share | <= 35% of cells | 0.9% (574 of 66,067 standard cells, `make metrics`) | met |
| Static IR drop | 3% per rail | VDD 1.20%, VSS 0.92% at 158.1 mW (TT, workload) | met |
| Port buffers | every data port | every data port buffered (electrical check); the 11 clock ports on their trees | met |
| Turnaround | 16,000 core cycles | 14,388 (bench run workload) | met |
| Coverage | 90% lines and branches | 99.47% / 98.68% | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20; survivors 10, 21 and 26 of the full draw and 98, 100 and 102 in control logic, with their reasons in `runs/mutants.rst` | met |
| Scan flush, 16 chains | every chain | pass, and its failure test | met |
| Four-state reset run | no unknown control output | pass, with a capture, an evaluation and RESULT reads, on the RTL written by Yosys as multiplexers | met |
| CI time | about 20 minutes | 654 s (run ci-o, commit 21d01bd, a fresh clone with an empty HOME) | met |
| Flow to GDS | one command | 8,653 s for the final part of `make signoff` | met |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock not applicable in the clone); SIGNOFF PASS in run record-ms12 from the main checkout, 28 checks with lock (record not applicable with `--record`) | met |

## Closed and open

Closed in the closure pass (`runs/runs.rst` lists the runs):

- Routability (R-1, R-2): the deskew's 32-way output select is split by lane (specification,
  sections 5.2 and 13); global route holds back 0.3 of each layer, the least that predicted the
  detailed router; the detailed router converges (0 violations in final-2, 65,652 left on the old
  structure). A plan review of the changed unit found two older faults, both fixed and made by
  bench run deskew (design review, section 3).
- The single-port macros stand apart by both halos: abutted, they left the one router marker of
  runs route-7 and r3.
- Clock report and sign-off reconciled (R-4): the report reads the extracted SPEF and follows the
  definition of the specification, section 11.2; its mean arrivals equal sign-off's to 0.05 ps.
  The Gray report removes the common clock path pessimism, cross-checked against the timer.
- Hold buffers (R-5): scan chains are reordered by leaf net after the tree, and the clock cells'
  sizes are judged on re-estimated wires; the tree stage needs 1,177 hold buffers in final-8
  (run cts-6), 2,046 in final-6, against 5,799 before.
- Clock trees (R-3): the fifth core_clk tree (specification, section 11.2; `runs/cts.rst`,
  sections 7 and 8) meets 350 ps and 80 ps at SS and FF in the project's clock report on the
  final database: 341.9 ps and 61.3 ps at SS, 215.8 ps and 45.3 ps at FF (final-8). Every rx_clk
  and reg_clk meets both limits, and clock slew at TT is 54.5 ps. Its path: three root buffers by
  kind of sink, gate leaves sized for the earliest arrival, far gates' leaves beside the gate
  where the slew allows, and every size judged with its nets' wires estimated again. The earlier
  attempts: the stock tree (final-1: 502.2 ps and 118.7 ps), the scripted trunk (final-2 to
  final-4: 404.4 ps and 106.7 ps) and the fourth tree (final-5 and final-6: 361.3 ps and
  65.6 ps).
- Hold after the ECO's reroute: the ECO runs a second pass on its own extracted result. In
  final-8 the first pass's reroute took hold at FF from its repaired +5.0 ps to -4.4 ps; the
  second pass repaired it with 29 buffers to +5.0 ps on the final database (final-7a, without a
  second pass, had ended at -1.4 ps).
- Router stops in the ECO (DRT-1231): the ECO's detailed route runs in sessions of their own from
  the repaired database, and a stop restarts from it with the named nets opened. Routing on after
  a stop in one session had left 612 violations that the router did not reduce (final-8's first
  ECO attempt, `runs/final-8.rst` section 1).
- Nets left untouched by the global route stage's repair: sign-off run signoff-8 on run final-5
  found one such net's driver at 205.2 ps of transition; the ECO now clears those marks before its
  repair (`runs/signoff.rst`, section 9). The stage now leaves every net into a capture macro's
  data pin (914 nets) to the ECO, and final-8 passes the electrical check.
- Registers on port paths: the specification, section 11.2, states the kit's rule as the sign-off
  command applies it (5% of the period or 30 ps, 44.4 ps on core_clk) and gives the plan's 30 ps
  beside it; final-8 meets both, at most 18.9 ps (`u_deskew.slot_data[3020]`, core_clk at SS),
  where final-4 had 38.5 ps.
- ECO (R-6): the ECO and final stages fail when a session ends without its output, and the ECO
  runs as a scripted stage of `make` on the routed database. The cause of eco-1's missing
  database was not reproduced.
- Slack and electrical: the ECO and final stages read the SDC after the extracted parasitics, as
  sign-off does. The port budgets count from the register nearest the mean clock arrival, chosen
  when the SDC is read; chosen on a tree without wires, it had hidden hold at FF -9.4 ps from
  `scan_in[13]` (final-3). The ECO repairs setup with a 15 ps margin and slew with a 5% margin,
  and pads port registers that lie too early against their clock's mean (final-4a had one at
  46.0 ps against 44.4 ps).
- Port buffers (R-7), the rtl check (R-8: synthesis had joined the engine's `e3_y` words),
  `make signoff` (R-9) and CI in 8 minutes (R-10: 477 s in run ci-d).
- The reset test plan (specification, section 14) with a tenth bench run.
- ECO 1's done condition: `make signoff` from a clean checkout passes all 22 parts for release
  1.2 and release 1.3 (make-signoff-2, commit 090f681, 12,589 s, `runs/turn.rst` section 10).
  The first such run, make-signoff-1 at ec09625, predated the spacing stage and failed only
  `turn-untouched` (+14.04 ps), as turn-3 had (`runs/turn.rst`, section 9).
- Setup at TT and FF is read two ways: over register paths alone (the slack check's items
  `setup/func/<corner>`) and with output ports (`output_setup/func/<corner>`), whose worst at TT
  and FF is an output port; the targets table gives both (make-signoff-12: register paths
  +240.4 / +283.3 ps, output ports +183.8 / +243.8 ps at TT / FF).

Open:

- Release 1.4 (`signoff/pending`): on its layout make-signoff-12, core_clk's insertion at SS is
  365.4 ps against 350 ps, and scan_clk in shift mode misses both limits (566.7 ps and 208.3 ps
  at SS), within the figures at which that miss was accepted. On make-signoff-10's placement the
  tree stage tried cluster and leaf changes (runs e1 to e4, within 3 ps), sub-taps under the
  small-gate taps and 110 um trunk hops (runs x2 and x3, -16.1 and -15.6 ps, both taken) and
  small gates moved to their flops (run x5, +6.0 ps, not taken) (`runs/release-1.4.rst`,
  sections 9e and 12b). The project's two clock reports fail on these, so `make signoff` ends in
  FAIL although the sign-off run passes.
- The ECO stage's setup repair crashed OpenROAD (signal 11, `GlobalRouter::addDirtyNet` from a
  cell swap) in run m7's second pass; it now runs only when setup misses at SS. In
  make-signoff-10 the second pass did miss setup (-10.1 ps), ran the repair and did not crash;
  the cause inside the tool was not found, so a later run can meet it again.
- The clock report's failure test (`signoff/pending`) failed in make-signoff-12: its shift-mode bad input, one slow
  buffer ahead of core_clk's mux, moved scan_clk by 5.8 ps with the new trunk, under its 10 ps
  margin. Its repair (commit 273ac08, every buffer from the port to the mux slowed) passed on
  the same database (run test-clock-ms12); no `make signoff` from a clean checkout has run it
  since. The bad input still depends on the scan path being buffers only.
- The ECO stage's electrical repair sees no wire in its session (EST-0027), so the stage then
  takes each driver of a load still over its limit to a larger size of its own cell family. A
  net that the largest size does not repair stays over its limit; the stage reports the count
  of such pins and goes on, and only the sign-off run fails on them (none in make-signoff-12:
  4 drivers upsized in the first pass, 1 in the second, 0 pins over after either).
- Release 1.4's area changes: the deskew takes the ordered-set flag from the elastic buffer
  entry and no longer checks it against the block-start flag; only the lane front end makes
  them agree (the discard proof takes the entry as free inputs and passes). The slot flops are
  now named `slot_data_n`; the integration notes' port-register example names a flop of
  release 1.2's database (`u_deskew.slot_data[3020]`).
- Release 1.4's deskew: the search releases a holding lane at 10 entries of its elastic buffer
  as the read side sees them. 10 was chosen from bench runs (11 dropped one write, 9 and 10 none),
  so the margin at 16 GT/s is about one beat; the derivation in the specification, section 4, is
  an estimate, not a proof. 8 beats of skew is run at 8 GT/s only (0 to 8 beats); the 16 GT/s
  case holds about 7.5. A clock stop of fewer than about 16 beats loses beats that nothing sees
  (specification, section 5.1); no test covers it. The dropped-write flag can stand for one
  rx_clk cycle, which the synchroniser can miss; the entry's gap flag then ends the alignment
  later. The lane-reset sweep of run deskew meets the issue's window at one of its 16 points,
  and nothing in the bench checks that it still does.
- Release 1.4's fault 7 test relies on the four-state run reading the RTL as Yosys writes it
  (multiplexers); Icarus alone passes the old RTL. The fault 5 test cannot show whether the
  first synchroniser stage took the toggle before rx_clk7 stopped.
- Global placement can remove a port buffer (input1005 of `scan_in[7]` in the trial); the stage
  names it and goes on, and nothing puts it back, though the trial's later repair buffered the
  net again and the electrical check passed.

- final-9's `make signoff` (commit 77ea017, clean checkout) had every part but the last passed;
  its last part, the scan flush's failure test, was ended unfinished at the session's landing
  time, so it has no summary line. final-8's `make signoff` passed every part on the
  same layout.
- The ECO's repair times its changed nets without wires, and its reroute takes hold slack back
  (9.4 ps at FF in final-8's first pass). The second pass catches that on the few paths involved;
  a loss in the second pass's own reroute would be caught only by the final stage and sign-off.
- The cause of DRT-1231 inside the router was not traced; the restart opens the named nets, at
  most five sessions a pass. A probe on final-10's databases (an OpenROAD session outside the
  flow, run at commit b9b6cea, not committed) read the three pins that stop the first pass (the SE pins of
  `g_lane[4].u_ebuf.storage[137]`, `g_lane[5].u_ebuf.storage[68]` and
  `u_deskew.slot_data[797]`): each keeps its net, its placement and its preferred access point
  from the routed database to the repaired one, so the stop does not come from a changed
  connection or a moved cell on those pins.
- 13 of 296 small-gate leaf inputs exceed 50 ps of slew at SS at the tree stage (worst 65.3 ps,
  run cts-6), where ICGx5, the largest gate, cannot drive its leaves faster; at TT they reach
  53.4 ps, and every register clock pin is within 60 ps (54.5 ps in signoff-11).
- Branch cts-5 was lost with the earlier machine: the commits that the records of runs cts-5A
  to J, final-7a and final-7 name are not in the repository (`runs/cts.rst`, section 8).
- Two mutants of the full draw and two in control logic survive with their reasons
  (`runs/mutants.rst`). Mutant 26 is equivalent by the induction of `make prove-deskew`, which
  fails on a copy without the rollback (`make test-prove-deskew`); the sign-off command still
  counts it as a survivor.
- ECO 1: the second pass's repair session crashed with signal 11 in run turn-2 on a layout that
  met every limit; the pass now checks first, and the crash was not traced.
- ECO 1: the router rewired 120 unchanged nets in the first pass (the release's first ECO pass
  rewired 28) and 36 in the spacing stage; the nets-rerouted figure, 453, is near its goal of 460,
  which was raised from 420 before run turn-5 with its reason in `eco/turnaround/rxeq_turn.toml`.
- ECO 1: the design file of the ECO names the patched copy under `build/turn/src`, so targets that
  read the RTL (synthesis, the four-state reset run) read that copy whatever ECO folder make is
  given; run turn-5 in `build/turn-sp` read an equal copy there, and its four-state reset run
  passes only with the default folder.
- The sign-off rtl check (final netlist against RTL) is not a full proof: it compares with
  `scan_en` at 0 only, leaves the 16 `scan_out` outputs out, and 12 compare points
  (`u_regs.u_core.req_last` bits) rest on 64 random runs of 20,000 cycles: 15,780 of 15,792
  register next states proved in release 1.2 (signoff-14), 15,816 of 15,828 in release 1.3
  (signoff-turn-4). The command's ABC call gives each point 100 conflicts, and these 12 stay
  undecided within it; what in their logic makes them hard was not traced (`runs/signoff.rst`,
  section 19).
- ECO 1's bench runs take about 7 to 10 s more than the released runs, which already exceed the
  40 s that the sign-off command advises on a loaded machine (`runs/eco-bench.rst`, section 7).

Sizing: 57,222 cells after synthesis and 66,067 after routing at NUM_ENGINES = 4
(make-signoff-12), against the planned 50,000; the specification (section 12) records the
corrected size.

## Use

Tools the project needs: `signoff` (the sign-off command, version 1.6d; only SIGNOFF PASS is
signed off), yosys with read_slang, OpenROAD, OpenSTA, Verilator 5.046, Icarus Verilog 13,
KLayout's Python module (`$PYTHON_EXE`), Python 3.11, make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: side by side, the lock, design, bench, coverage and mutant checks, the four-state reset run and the flow to global placement; then the early constraint check and the floorplan and scan check with its failure test. Every part runs when another fails; a table of parts ends the run (654 s, run ci-o) |
| `make signoff` | the flow to GDS with its ECO stage, then the utilisation check, the whole sign-off run, the clock reports of both modes and the Gray report with their failure tests, metrics, the scan flush and its failure test, and the four-state reset run; passes only on SIGNOFF PASS with every part passing; `SIGNOFF_FLAGS=--record` or `--release` goes to the command. ECO 1 has left it: its parts run at commit 090f681 |
| `make signoff-checks` | the same checks on the databases as they stand |
| `make final` | the flow to the final database and GDS under `build/rxeq/`: synth, floorplan, gplace, place, cts, grt, route, eco, eco2 (the ECO's second pass on its own extracted result) and final, each redone only when its inputs' content changes |
| `signoff run signoff/rxeq.toml` | the whole sign-off run (23 minutes on 8 jobs, signoff-11) |
| `make views` | hand-off views from the final database into `build/rxeq/views/` |
| `make clock_report gray_report STAGE=final PARASITICS=extracted` | insertion, skew and Gray bus reports at SS and FF; `make clock_report_shift STAGE=final PARASITICS=extracted` measures scan_clk in shift mode from the same SPEF; `make test_clock_report test_gray_report STAGE=final` are their failure tests |
| `make metrics`, `make scan_flush`, `make xreset` | utilisation and SLVT share; scan chain flush; four-state reset run |
| `make engines` | own regression at NUM_ENGINES 5 and 8 (outside the sign-off bench) |
| `make prove-deskew`, `make test-prove-deskew` | the induction behind mutant 26, and its failure test |
| `python3 model/gen_cases.py` | regenerates the bench's stimulus and expected results in `tests/cases/` |

`.ci/run` installs what is missing and calls `make ci`.

## Hand-off

`make views`, run after `make signoff` on the same build folder, writes the hand-off views of the
final database into `build/rxeq/views/`: GDS, LEF abstract, Liberty at SS, TT and FF (each corner
in a session of its own), netlists with and without supplies, SPEF for each corner, and the SDC
of both modes; they were built for final-8, the release, after its sign-off run. The integration notes
(`doc/integration.rst`) give the pins by edge, the clock and reset requirements, port budgets,
insertion and skew per domain for balancing, the Gray bus table, power and IR with the macro
powers assumed, and which figures are estimates because the kit's macros have only abstracts and
a typical Liberty view. Their figures are those of final-8 and signoff-11; section 11 gives what
release 1.3 changes and section 12 what release 1.4 changes, with figures of make-signoff-12,
whose views `flow/views.tcl` wrote from its final database (run views-ms12, not committed). `make turn-views` at commit 090f681 writes the same views of release 1.3's
database into `build/turn/views/`; they were built for turn-5 (`make TURN=build/turn-sp turn-views`), and its
LEF equals release 1.2's byte for byte.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, register port protocol, requests and collisions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes and hand-off views
- `runs/`: run table and run records
