# Chromite-RXEQ

Chromite-RXEQ is the link-equalization receiver emulator of a PCIe Gen4 x16 protocol analyzer. One
block serves one x8 half of one direction of the link. It takes eight lanes of PIPE data and ADC
samples on their own recovered clocks, aligns 128b/130b blocks, decodes TS1 equalization fields,
forwards deskewed ordered sets to the link layer, captures 1,024-UI windows into sixteen two-clock
macros, evaluates 28 receiver settings against each window with a 4-tap FIR and a one-tap DFE
model, and issues one coefficient request a lane. It is built in ASAP7 at a 1,125 MHz core clock
with 18 macros.

![routed layout of run final-8, release 1.2: lane strip west, the 4 x 4 capture macro array, engines and control east, deskew south-east; no router violation](runs/final-8/layout.png)

**Release 1.2** is run final-8 (`runs/final-8.rst`): the flow of commit 77ea017 from synthesis to
GDS in a build folder that started empty on a newly installed machine, then `make signoff
SIGNOFF_FLAGS=--record` at that commit, which found every stage's inputs unchanged and ran its
checks. Its sign-off run signoff-11 (recorded in `runs/signoff.csv`) gives **SIGNOFF PASS**, 28
checks passing, the lock check among them. The release run signoff-12 (`signoff run --release`
on the same database from the main checkout) gives SIGNOFF PASS as well, 29 checks with the lock and record checks. Every part of `make signoff`
passes, the project's clock report among them: core_clk reads 341.9 ps of insertion and 61.3 ps
of skew at SS (limits 350 ps and 80 ps), with the fifth core_clk tree (specification, section
11.2). `signoff/pending` is empty. Every figure below comes from final-8 and signoff-11 unless
the row names another run; the flow that made them is that of commit 77ea017. Run final-9,
`make signoff SIGNOFF_FLAGS=--record` of the same commit in a fresh clone with no build folder,
rebuilt the same layout (identical final DEF, every stage report equal) and its sign-off run
signoff-13 gives SIGNOFF PASS (27 checks; the lock check does not apply outside the main
checkout), and its clock and Gray reports equal final-8's (`runs/final-8.rst`, section 7).Its scan flush passed too; the last part, the scan flush's failure test, was ended unfinished at
the session's landing time, so final-9's `make signoff` has no summary line (the same test
passed in final-8 on the same layout). Release 1.1 was run
final-6 (`runs/final-6.rst`), whose core_clk tree missed insertion at SS (361.3 ps); release 1.0
was run final-4 (`runs/final-4.rst`, 404.4 ps and 106.7 ps).

## Targets

| Target | Limit | Measured (run final-8, commit 77ea017, and its sign-off run signoff-11, unless named) | State |
|---|---|---|---|
| Setup, func, SS / TT / FF | slack >= 0 | +15.2 / +204.3 / +263.2 ps | met |
| Hold, func, SS / TT / FF | slack >= 0 | +9.3 / +8.3 / +5.0 ps | met |
| Setup and hold, shift | slack >= 0 | setup +5.56 ns or more; hold +9.3 / +8.3 / +5.0 ps | met |
| Transition, capacitance, fanout | 200 ps and the kit's limits | 0 pins over; worst transition 190.0 ps at SS | met |
| Router violations, DRC beyond a stock block, LVS | none | 0, 0 (64 of 320 windows), no short or open | met |
| Clock slew at TT | 60 ps | 54.5 ps | met |
| Port registers within 5% of the period of the mean clock arrival | 44.4 ps (core_clk) | every domain within; at most 18.9 ps on core_clk at SS | met |
| Insertion delay, every domain, SS and FF | 350 ps | core_clk 341.9 ps at SS, 215.8 at FF; rx_clk at most 317.8 (rx_clk3, SS); reg_clk 166.5 (`runs/final-8/clock_report.txt`) | met |
| Skew, every domain | 80 ps | core_clk 61.3 ps at SS, 45.3 at FF; rx_clk at most 52.7; reg_clk 11.8 | met |
| Gray buses: data path / spread | 700 ps / 150 ps | worst 222.6 ps / 121.7 ps at SS, with the common-path credit (`runs/final-8/gray_report.txt`) | met |
| Utilisation at the floorplan | 53% | 52.7% in the fixed outline, ABC's buffers out; 58.2% of the core after routing | met |
| Die area (locked goal) | at most 30,130 um2 | 158.49 x 190.08 um = 30,125.8 um2 | met |
| Aspect ratio, west edge long | <= 1.3 | 1.205, lane pins on the west edge | met |
| Signal layers | M2 to M7 | wires on M2 to M7 only | met |
| SLVT share | <= 35% of cells | 0.8% (584 of 69,580 cells, `make metrics`) | met |
| Static IR drop | 3% per rail | VDD 1.23%, VSS 1.73% at 157.3 mW (TT, workload) | met |
| Port buffers | every data port | every data port buffered (electrical check); the 11 clock ports on their trees | met |
| Turnaround | 16,000 core cycles | 14,388 (bench run workload) | met |
| Coverage | 90% lines and branches | 99.45% / 98.61% | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors in `runs/mutants.rst`) | met |
| Scan flush, 16 chains | every chain | pass, and its failure test | met |
| Four-state reset run | no unknown control output | pass | met |
| CI time | about 20 minutes | 532 s (run ci-e, commit b272885, a fresh clone with an empty HOME, a flow run beside it); 477 s alone (ci-d) | met |
| Flow to GDS | one command | 7,672 s from a clean checkout in one command (final-9, commit 77ea017) | met |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (signoff-11; release run signoff-12); `signoff/pending` is empty | met |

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

Open:

- final-9's `make signoff` (commit 77ea017, clean checkout) had every part but the last passed;
  its last part, the scan flush's failure test, was ended unfinished at the session's landing
  time, so it has no summary line. final-8's `make signoff` passed every part on the
  same layout.
- The ECO's repair times its changed nets without wires, and its reroute takes hold slack back
  (9.4 ps at FF in final-8's first pass). The second pass catches that on the few paths involved;
  a loss in the second pass's own reroute would be caught only by the final stage and sign-off.
- The cause of DRT-1231 inside the router was not traced; the restart opens the named nets, at
  most five sessions a pass.
- 13 of 296 small-gate leaf inputs exceed 50 ps of slew at SS at the tree stage (worst 65.3 ps,
  run cts-6), where ICGx5, the largest gate, cannot drive its leaves faster; at TT they reach
  53.4 ps, and every register clock pin is within 60 ps (54.5 ps in signoff-11).
- Branch cts-5 was lost with the earlier machine: the commits that the records of runs cts-5A
  to J, final-7a and final-7 name are not in the repository (`runs/cts.rst`, section 8).
- Two mutants of the full draw and two in control logic survive with their reasons
  (`runs/mutants.rst`); mutant 26 is equivalent by an induction outside the repository.

Sizing: 61,034 cells after synthesis and 69,580 after routing at NUM_ENGINES = 4 (final-8), against the
planned 50,000; the specification (section 12) records the corrected size.

## Use

Tools the project needs: `signoff` (the sign-off command, version 1.6d; only SIGNOFF PASS is
signed off), yosys with read_slang, OpenROAD, OpenSTA, Verilator 5.046, Icarus Verilog 13,
KLayout's Python module (`$PYTHON_EXE`), Python 3.11, make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: side by side, the lock, design, bench, coverage and mutant checks, the four-state reset run and the flow to global placement; then the early constraint check and the floorplan and scan check with its failure test. Every part runs when another fails; a table of parts ends the run (477 s, run ci-d) |
| `make signoff` | the flow to GDS with its ECO stage, the whole sign-off run, the clock and Gray reports with their failure tests, metrics, the scan flush and its failure test and the four-state reset run; passes only on SIGNOFF PASS with every script passing; `SIGNOFF_FLAGS=--record` or `--release` goes to the command |
| `make signoff-checks` | the same checks on the databases as they stand |
| `make final` | the flow to the final database and GDS under `build/rxeq/`: synth, floorplan, gplace, place, cts, grt, route, eco, eco2 (the ECO's second pass on its own extracted result) and final, each redone only when its inputs' content changes |
| `signoff run signoff/rxeq.toml` | the whole sign-off run (23 minutes on 8 jobs, signoff-11) |
| `make views` | hand-off views from the final database into `build/rxeq/views/` |
| `make clock_report gray_report STAGE=final PARASITICS=extracted` | insertion, skew and Gray bus reports at SS and FF; `make test_clock_report test_gray_report STAGE=final` are their failure tests |
| `make metrics`, `make scan_flush`, `make xreset` | utilisation and SLVT share; scan chain flush; four-state reset run |
| `make engines` | own regression at NUM_ENGINES 5 and 8 (outside the sign-off bench) |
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
a typical Liberty view. Their figures are those of final-8 and signoff-11.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, register port protocol, requests and collisions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes and hand-off views
- `runs/`: run table and run records
