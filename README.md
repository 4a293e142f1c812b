# Chromite-RXEQ

Chromite-RXEQ is the link-equalization receiver emulator of a PCIe Gen4 x16 protocol analyzer. One
block serves one x8 half of one direction of the link. It takes eight lanes of PIPE data and ADC
samples on their own recovered clocks, aligns 128b/130b blocks, decodes TS1 equalization fields,
forwards deskewed ordered sets to the link layer, captures 1,024-UI windows into sixteen two-clock
macros, evaluates 28 receiver settings against each window with a 4-tap FIR and a one-tap DFE
model, and issues one coefficient request a lane. It is built in ASAP7 at a 1,125 MHz core clock
with 18 macros.

![routed layout of run make-signoff-10, release 1.4 (commit f9395a6; not signed off): lane strip west, the 4 x 4 capture macro array, engines and control east, deskew south-east; no router violation](runs/release-1.4/make-signoff-10-layout.png)

**Release 1.4 is laid out and not signed off.** Its RTL is release 1.3's with ECO 1 folded in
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
entry of 19 bits, inverted deskew slot flops; specification, sections 3, 4, 5.2 and 13). CI run
ci-m, `.ci/run` in a fresh clone of commit f9395a6 with an empty HOME, passes in 716 s.

Release 1.4's layout is run make-signoff-10: `make signoff` of commit f9395a6 in a fresh clone
with an empty HOME (`runs/release-1.4.rst`, section 11; excerpts in
`runs/release-1.4/make-signoff-10-summary.txt`). The flow closed timing and routing: setup
+15.1 ps at SS, hold +5.0 ps at FF on extracted wires, 0 router violations, utilisation 0.524
(check-utilisation passes). Its sign-off run gave **SIGNOFF FAIL** with 26 checks passed
(slack, equiv, gatesim, bench 24 of 24, coverage, mutants, crossings, clocks, drc, lvs, ir and
power among them) and two failed:

- electrical: one pin, `place13779/A`, at 207.6 ps of transition at SS against 200 ps. A BUFx2
  that the first ECO pass inserted drives 27.7 fF of wire to it. The flow's own extraction gives
  the same 207.6 ps at that pin (189.2 ps at the buffer's output), and the second ECO pass
  reported it as its one pin over the limit; its electrical repair left the net unchanged and
  the stage went on. The ECO stage needs to check each load pin after its repair and stop or
  repair again where one stays over; not made or run.
- record: `runs/signoff.csv` holds release 1.2's figures. The run record-ms10 from the main
  checkout with `--record` wrote release 1.4's; they are not committed, since the layout is not
  signed off.

The project's parts of that `make signoff` failed on two targets of the specification that stay
open: core_clk's insertion at SS, 399.5 ps against 350 ps (skew 75.5 ps; the deskew's slot gates
fell into one quadrant's small-gate branch, 3,556 clock pins against 1,366 in make-signoff-7),
and scan_clk in shift mode, 727.8 ps and 391.2 ps at SS against 350 ps and 80 ps. Every rx_clk
and reg_clk meets both limits at SS and FF; the lane clock mux buffers of the tree stage brought
rx_clk3 from 359.3 ps (make-signoff-6) to 269.0 ps. The four-state reset run, the Gray report, both
failure tests, metrics, the scan flush and its failure test passed; the run took 12,627 s.

make-signoff-7 (commit b43e137, release 1.4's RTL before the two area changes) is the other
complete layout: SIGNOFF FAIL with 27 checks passed and only the record failed, utilisation
0.533 (a miss), core_clk 366.0 ps at SS, scan_clk 669.8 ps and 333.4 ps. Its final DEF equals
that of run m7b byte for byte. The ECO stage now runs its setup repair only when setup misses
(run m7's second pass had crashed OpenROAD in that repair with setup met; probes cA, cB, cE,
section 9c), and the scan stitch keeps synchroniser first stages off both ends of a chain
(make-signoff-8 stopped at global route on `scan_in[5]`'s path to a Gray pointer first stage that
began lane 5's chain).

**Release 1.3 stays the last signed-off release**, described below; its RTL is that of
commit 090f681 with the patches of `eco/turnaround/` applied.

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
The targets table below gives release 1.2's figures; release 1.3 differs from it only as the
table above shows. Release 1.1 was run final-6 (`runs/final-6.rst`); release 1.0 was run final-4
(`runs/final-4.rst`).

## Targets

| Target | Limit | Measured (run final-8, commit 77ea017, and its sign-off run signoff-11, unless named) | State |
|---|---|---|---|
| Setup, func, SS / TT / FF | slack >= 0 | +15.2 / +204.3 / +263.2 ps, the worst of register paths and output ports (signoff-14 on final-10 gives the same figures: at TT and FF the worst is the output port `scan_out[14]`; register paths alone +251.9 / +299.7) | met |
| Hold, func, SS / TT / FF | slack >= 0 | +9.3 / +8.3 / +5.0 ps | met |
| Setup and hold, shift | slack >= 0 | setup +5.56 ns or more; hold +9.3 / +8.3 / +5.0 ps | met |
| Transition, capacitance, fanout | 200 ps and the kit's limits | 0 pins over; worst transition 190.0 ps at SS; release 1.4: make-signoff-10, 1 pin over, `place13779/A` at 207.6 ps at SS, on a net that the first ECO pass buffered (make-signoff-6: 3 pins on lane 3's clock mux net at 236.7 ps; make-signoff-7: 0 over) | met for release 1.2 and 1.3; missed for release 1.4 |
| Router violations, DRC beyond a stock block, LVS | none | 0, 0 (64 of 320 windows), no short or open | met |
| Clock slew at TT | 60 ps | 54.5 ps; release 1.4: clocks check PASS in make-signoff-10, at most 56 ps (`u_deskew.slot_data_n[2505]`); 54.1 ps in make-signoff-6 (71.4 ps and a fail in make-signoff-5) | met |
| Port registers within 5% of the period of the mean clock arrival | 44.4 ps (core_clk) | every domain within; at most 18.9 ps on core_clk at SS | met |
| Insertion delay, every domain, SS and FF | 350 ps | core_clk 341.9 / 215.8 ps (SS / FF); rx_clk0 279.4 / 152.5; rx_clk1 309.2 / 165.9; rx_clk2 231.1 / 129.2; rx_clk3 317.8 / 171.0; rx_clk4 248.8 / 138.0; rx_clk5 284.1 / 157.9; rx_clk6 237.9 / 132.9; rx_clk7 272.9 / 150.6; reg_clk 166.5 / 87.8 (`runs/final-8/clock_report.txt`); scan_clk in shift mode: not measured on release 1.2 or 1.3 (databases gone), 698.1 / 407.9 ps on run final-11; release 1.4 (make-signoff-10): core_clk 399.5 / 256.7 ps, every rx_clk and reg_clk at most 278.7 / 161.5 ps, scan_clk 727.8 / 438.2 ps (make-signoff-7: core_clk 366.0 / 230.9 ps, rx_clk at most 275.2 ps at SS, scan_clk 669.8 / 409.3 ps; make-signoff-6: core_clk 374.5 ps, rx_clk3 359.3 ps) | missed for scan_clk; met for the ten functional clocks of release 1.2 and 1.3; missed for core_clk in release 1.4 |
| Skew, every domain, SS and FF | 80 ps | core_clk 61.3 / 45.3 ps (SS / FF); rx_clk0 49.0 / 24.1; rx_clk1 52.7 / 28.0; rx_clk2 20.8 / 11.8; rx_clk3 40.2 / 25.9; rx_clk4 21.5 / 13.0; rx_clk5 30.9 / 21.7; rx_clk6 23.3 / 14.6; rx_clk7 22.3 / 12.6; reg_clk 11.8 / 8.9 (final-8); scan_clk in shift mode: not measured on release 1.2 or 1.3, 349.8 / 207.6 ps on run final-11 (`runs/release-1.4/final-11-summary.txt`); release 1.4 (make-signoff-10): core_clk 75.5 / 59.3 ps, every rx_clk and reg_clk at most 67.6 / 42.1 ps, scan_clk 391.2 / 248.5 ps (make-signoff-7: core_clk 66.4 / 47.9 ps, scan_clk 333.4 / 208.9 ps) | missed for scan_clk; met for the ten functional clocks |
| Gray buses: data path / spread | 700 ps / 150 ps | worst 222.6 ps / 121.7 ps at SS, with the common-path credit (`runs/final-8/gray_report.txt`) | met |
| Utilisation at the floorplan | 53% | 52.7% in the fixed outline, ABC's buffers out; 58.2% of the core after routing (release 1.2); release 1.4: 52.4% (cells 9,813.4 um2 at scan size; make-signoff-10, check-utilisation PASS) after two RTL area changes (`runs/release-1.4.rst`, sections 10 and 11); 53.3% before them (runs fp-2, make-signoff-5 to make-signoff-7) | met |
| Die area (locked goal) | at most 30,130 um2 | 158.49 x 190.08 um = 30,125.8 um2 | met |
| Aspect ratio, west edge long | <= 1.3 | 1.205, lane pins on the west edge | met |
| Signal layers | M2 to M7 | wires on M2 to M7 only | met |
| SLVT share | <= 35% of cells | 0.8% (584 of 69,580 cells, `make metrics`) | met |
| Static IR drop | 3% per rail | VDD 1.23%, VSS 1.73% at 157.3 mW (TT, workload) | met |
| Port buffers | every data port | every data port buffered (electrical check); the 11 clock ports on their trees | met |
| Turnaround | 16,000 core cycles | 14,388 (bench run workload) | met |
| Coverage | 90% lines and branches | 99.45% / 98.61% (release 1.2); release 1.4's RTL 99.47% / 98.68% (ci-k; 99.473% / 98.675% after the area changes in ci-m and make-signoff-10) | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (release 1.2; survivors in `runs/mutants.rst`); after the area changes 27 of 30 and 17 of 20 (ci-m, make-signoff-10): control mutant 98, which the command set aside as scan-only before, now survives because its scan-mode proof reached the command's time limit (reasons in `runs/mutants.rst`); release 1.4's RTL 27 of 30, 18 of 20 (ci-k): survivors 10, 22, 27 (the rollback mutant that `make prove-deskew` covers), 100 and 102, the kinds that `runs/mutants.rst` gives reasons for. In ci-j's draw mutant 1 (the SKP mismatch term of `align_lost` stuck at 0) survived; run deskew now makes a SKP mismatch while aligned and catches it | met |
| Scan flush, 16 chains | every chain | pass, and its failure test | met |
| Four-state reset run | no unknown control output | pass; for release 1.4 the run adds a capture, an evaluation and RESULT reads, on the RTL written by Yosys as multiplexers (ci-k) | met |
| CI time | about 20 minutes | 716 s for release 1.4 (run ci-m, commit f9395a6, a fresh clone with an empty HOME); 643 s in ci-l (commit 3c91782, coverage 99.47% / 98.68%, mutants 27 of 30 and 18 of 20); 584 s in ci-k (commit caa8444, a fresh clone with an empty HOME, where the lock check finds no locked limits and is not applicable; in the main checkout it runs and passes); 614 s in ci-j, 646 s in ci-i; 531 s in ci-h (release 1.3, commit 4e420be) | met |
| Flow to GDS | one command | release 1.2 in 7,534 s and release 1.3's ECO in 2,825 s more, from a clean checkout in one command (make-signoff-2, commit 090f681); 7,672 s for release 1.2 in final-9 (commit 77ea017); release 1.4 in one command from a clean checkout: the final part took 8,330 s in make-signoff-10 (commit f9395a6), 7,451 s in make-signoff-6 | met |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (signoff-11; release run signoff-12; signoff-14 on final-10); release 1.3: signoff-turn-3, release run signoff-turn-4, and `make signoff` PASS for both configurations from a clean checkout in 12,589 s (make-signoff-2, commit 090f681); `signoff/pending` is empty; release 1.4: SIGNOFF FAIL in make-signoff-10 (electrical, one pin at 207.6 ps, and record; 26 passed) and in record-ms10 from the main checkout with --record (electrical; its record not committed); make-signoff-7, the RTL before the area changes: 27 passed, record failed; make-signoff-6: electrical and record | met for release 1.2 and 1.3; missed for release 1.4 |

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
- Setup at TT and FF, read two ways: the targets table's +204.3 / +263.2 ps is the worst setup
  slack over register paths and output ports, which at TT and FF is the output port `scan_out[14]`
  (the command's figure for the corner); the release 1.3 table's +251.9 / +299.7 ps is the slack
  check's item for register paths alone. signoff-14 on final-10 gives both pairs
  (`output_setup/func/TT` 0.2043 ns, `setup/func/TT` 0.25194 ns), so the earlier note of a
  difference between two machines was a misreading; the release 1.3 table now lists both.

Open:

- Release 1.4 (`signoff/pending`): its layout make-signoff-10 (commit f9395a6) fails the
  sign-off run on one pin's transition (207.6 ps at SS on a net that the first ECO pass buffered,
  which the second pass reported and did not repair) and on the record; core_clk's insertion at SS is 399.5 ps
  against 350 ps (366.0 ps in make-signoff-7, whose placement put 1,366 small-gate clock pins in
  the slowest branch against 3,556 here); scan_clk misses both limits in shift mode. Four
  tree-stage changes (runs e1 to e4) moved core_clk's latest clock pin by -2.7 to +3.0 ps; a
  tree that spreads one quadrant's small gates over more taps has not been tried
  (`runs/release-1.4.rst`, sections 9e and 11). The next layout needs an ECO stage that checks every load
  pin after its repair and repairs again or stops, then `make signoff` again and a committed
  record.
- The ECO stage's setup repair crashed OpenROAD (signal 11, `GlobalRouter::addDirtyNet` from a
  cell swap) in run m7's second pass; it now runs only when setup misses at SS. In
  make-signoff-10 the second pass did miss setup (-10.1 ps), ran the repair and did not crash;
  the cause inside the tool was not found, so a later run can meet it again.
- Release 1.4's area changes: the deskew takes the ordered-set flag from the elastic buffer
  entry and no longer checks it against the block-start flag; only the lane front end makes
  them agree (the discard proof takes the entry as free inputs and passes). The slot flops are
  now named `slot_data_n`; the integration notes' port-register example names a flop of
  release 1.2's database (`u_deskew.slot_data[3020]`).
- The ECO stages repair no clock net: the second ECO pass of make-signoff-6 reported the three
  pins of lane 3's mux net over their slew limit and went on, and only the sign-off run failed
  on them.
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

Sizing: 61,034 cells after synthesis and 69,580 after routing at NUM_ENGINES = 4 (final-8), against the
planned 50,000; the specification (section 12) records the corrected size.

## Use

Tools the project needs: `signoff` (the sign-off command, version 1.6d; only SIGNOFF PASS is
signed off), yosys with read_slang, OpenROAD, OpenSTA, Verilator 5.046, Icarus Verilog 13,
KLayout's Python module (`$PYTHON_EXE`), Python 3.11, make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: side by side, the lock, design, bench, coverage and mutant checks, the four-state reset run and the flow to global placement; then the early constraint check and the floorplan and scan check with its failure test. Every part runs when another fails; a table of parts ends the run (646 s, run ci-i) |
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
release 1.3 changes. `make turn-views` at commit 090f681 writes the same views of release 1.3's
database into `build/turn/views/`; they were built for turn-5 (`make TURN=build/turn-sp turn-views`), and its
LEF equals release 1.2's byte for byte.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, register port protocol, requests and collisions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes and hand-off views
- `runs/`: run table and run records
