# Chromite-RXEQ

Chromite-RXEQ is the link-equalization receiver emulator of a PCIe Gen4 x16 protocol analyzer. One
block serves one x8 half of one direction of the link. It takes eight lanes of PIPE data and ADC
samples on their own recovered clocks, aligns 128b/130b blocks, decodes TS1 equalization fields,
forwards deskewed ordered sets to the link layer, captures 1,024-UI windows into sixteen two-clock
macros, evaluates 28 receiver settings against each window with a 4-tap FIR and a one-tap DFE
model, and issues one coefficient request a lane. It is built in ASAP7 at a 1,125 MHz core clock
with 18 macros.

![placed layout](runs/place/place.png)

**Not signed off.** The design has been taken through placement only. Routing, the clock trees,
GDS and a whole sign-off run are open (see below).

## Targets

Figures name the run that gave them; run records are under `runs/`.

TARGETS_TABLE

## Closed and open

CLOSED_OPEN

## Use

Tools the project needs: `signoff` (the sign-off command, version 1.6d), yosys with read_slang,
OpenROAD, OpenSTA, Verilator 5.046, Python 3.11, make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and design checks, synthesis, placement to global placement, the early constraint check and the floorplan check |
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
