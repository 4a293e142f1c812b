# Chromite-RXEQ

Chromite-RXEQ is the link-equalization receiver emulator of a PCIe Gen4 x16 protocol analyzer. One
block serves one x8 half of one direction of the link. It takes eight lanes of PIPE data and ADC
samples on their own recovered clocks, aligns 128b/130b blocks, decodes TS1 equalization fields,
forwards deskewed ordered sets to the link layer, captures 1,024-UI windows into sixteen two-clock
macros, evaluates 28 receiver settings against each window with a 4-tap FIR and a one-tap DFE
model, and issues one coefficient request a lane. It is built in ASAP7 at a 1,125 MHz core clock
with 18 macros.

![placed layout: lane front ends west (blue), capture macros and per-lane read registers (orange), engines (red), control (purple), deskew (green), settings and result macros north-east](runs/place-2/place.png)

**Not signed off.** The design has been taken through placement and a first clock tree. Routing,
GDS and a whole sign-off run are open (see below).

## Targets

Figures name the run that gave them; run records are under `runs/`. Layout figures come from run
place-2 (commit 2715e1a); bench, coverage and mutant figures from the same RTL at the commit that
adds `runs/checks.rst`.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27/30 ps uncertainty | slack >= 0 | +40.6 ps on all clocks, TNS 0, ideal clocks, placement parasitics (place-2) | open: no clock tree or routing yet |
| Hold, SS and FF, 8 ps uncertainty | slack >= 0 | +5.2 ps SS, +1.3 ps FF after the clock tree (cts-2); -186.8 ps at FF after global route (route-3) | open |
| West inputs (pipe) | 420 ps max, 60 ps min | in the SDC through the mean clock arrival; met at placement with ideal clocks | open until sign-off timing |
| East outputs: os_ / creq_ | 360 ps / 400 ps | in the SDC; met at placement | open until sign-off timing |
| North: trn_ / rp_ | 440 ps / 4.0 ns | in the SDC; met at placement | open until sign-off timing |
| Insertion delay, every domain | 350 ps | core_clk 513.2 ps at SS, 297.0 at FF; rx_clk at most 336.8; reg_clk 126.8 (run cts-2, placement parasitics) | open: core_clk fails at SS |
| Skew, every domain | 80 ps | core_clk 83.0 ps at SS; rx_clk at most 57.3; reg_clk 1.1 (cts-2) | open: core_clk fails at SS |
| Gray pointer buses: data path / bit spread | 700 ps / 150 ps | worst 134.2 ps / 122.0 ps at SS (cts-2, placement parasitics) | met before routing |
| Utilisation | 53% | 53% at the floorplan; 55% placed with taps and repair buffers (place-2) | floorplan met |
| Aspect ratio, west edge long | height/width <= 1.3 | 185.8 / 154.2 um = 1.205 (place-2) | met |
| Signal layers | M1 to M7 | routing layers M2 to M7 set; not routed | open |
| SLVT share | <= 35% of cells | 0.3% (place-2) | met at placement |
| Static IR drop | 3% per rail | not run | open |
| Turnaround | 16,000 core cycles | 14,388 (bench run workload) | met |
| Placed cells | about 50,000 | 59,459 at NUM_ENGINES = 4 (place-2); planned size corrected in the specification | see Sizing below |
| Whole sign-off run | SIGNOFF PASS | not run | open |


## Closed and open

Closed:

- Specification, interface, design review table (13 plan findings and 5 second-review cases) and
  integration notes in `doc/`.
- The whole RTL at full size: eight lanes, 16 capture macros, 4 engines, sweep, training control,
  register port, 2 single-port macros.
- Reference model and stimulus generator (`model/`, `tests/cases/`), and a self-checking bench of
  nine runs that passes under `signoff run signoff/rxeq.toml --only design,bench`: workload, empty,
  rate8, deskew, resets, reset_lengths, stopped_clock, requests, regs_sweep.
- Constraints for both modes; the early sign-off check of the globally placed database gives
  SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing.
- Mutants: 27 of 30 of the full draw and 18 of 20 in control logic caught (bars 26 and 14).
- Coverage: lines 98.98%, branches 98.14% (bar 90%). Crossings on the placed netlist of place-2:
  PASS in functional mode, none unlisted (`runs/checks.rst`).
- Own regression at NUM_ENGINES 5 and 8 (`make engines`): both pass, no request names a setting
  of 28 or more, turnaround 12,343 and 8,261 cycles.
- Flow through placement on the designed floorplan, with scan flops stitched in 16 chains, placed
  setup met at SS with ideal clocks.

Open:

- Clock trees: built (run cts-2, `runs/cts.rst`), with setup and hold met at SS and FF on
  placement parasitics, but core_clk misses its insertion (513 ps) and skew (83 ps) limits at SS;
  the placed core_clk trunk of the specification is not built yet.
- Routing: global route without overflow, but timing there misses setup by about 100 ps at SS and
  hold by up to 187 ps at FF, so detailed routing, GDS, IR drop and the whole sign-off run have not
  been run.
- Gate-level simulation, equivalence, crossings in shift mode, the scan shift simulation and the
  four-state simulation: not run.
- 1,798 pins of the `scan_en` tree exceed the 200 ps transition limit by at most 0.8 ps after
  placement (run place-2).
- Three mutants of the full draw survive (a deskew clock gate's clock inverted, the TS1 pending
  flag, one elastic buffer entry written when full); the reasons are in `runs/mutants.rst`. The bar (26 of 30) is met.

Sizing: the first synthesis counted 56,341 cells at NUM_ENGINES = 4 and placement 59,459, against
the planned 50,000. NUM_ENGINES stays at 4, the bottom of its range, since each engine adds about
4,900 cells. The control units are larger than planned, mostly the deskew output buffers that the
second review required; the specification (section 12) records the corrected size.

The design is not signed off.

## Use

Tools the project needs: `signoff` (the sign-off command, version 1.6d), yosys with read_slang,
OpenROAD, OpenSTA, Verilator 5.046, Python 3.11, make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, design, bench and mutant checks, then synthesis and placement to global placement, the early constraint check, the floorplan check and its failure test (about 23 minutes) |
| `make synth`, `make floorplan`, `make place` | flow stages; databases under `build/rxeq/` |
| `make engines` | own regression at NUM_ENGINES 5 and 8 (outside the sign-off bench) |
| `python3 model/gen_cases.py` | regenerates the bench's stimulus and expected results in `tests/cases/` |

`.ci/run` installs what is missing and calls `make ci`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, register port protocol, requests and collisions
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/`: run table and run records
