===========================================
Chromite-RXEQ mutant runs
===========================================

1. Runs
=======

Both runs are ``signoff run signoff/rxeq.toml --only lock,design,bench,mutants`` with the default
draw.

===========  =======  ====================  ====================  ==========================
Run          Commit   Full draw (bar 26)    Control (bar 14)      Result
===========  =======  ====================  ====================  ==========================
mutants-1    e52343e  21 of 30, 2 proved    passed                FAIL
                      equivalent
mutants-2    435779b  27 of 30              18 of 20              bars met; FAIL only on a
                                                                  stale pending row, removed
mutants-3    bef5f4c  27 of 30, 2 proved    18 of 20, 1 set       PASS (CI dry run from a
                      equivalent            aside                 fresh clone, 441 s)
===========  =======  ====================  ====================  ==========================

2. Tests added after mutants-1
==============================

Each new check was seen to fail with its mutant and to pass without it.

========  ===============  =================================================================
Mutant    Bench run        Check
========  ===============  =================================================================
24, 26    resets           lanes 0 and 5 reset together in their windows; the requests of
                           lanes 1 to 4, 6 and 7 checked (the sweep's first-lane search)
11        stopped_clock    a capture with only a busy lane on still toggles STATUS bit 17
27        requests         with no lane on, STATUS bit 21 (deskew aligned) reads 0
6         stopped_clock    rx_clk0 stopped twice while aligned: ``os_`` idle and DSKERR
                           unchanged while it is stopped (the read pointer's Gray copy)
13        reset_lengths    REG_ST bit 0 still 1 at the fourth reg_clk edge after a core
                           reset release (the core reset hold)
========  ===============  =================================================================

3. Survivors
============

The reasons below come from reading the RTL; no proof was run.

- A deskew output-buffer clock gate with its clock inverted loads its pair register half a core
  cycle early with the same data. ``os_`` would show it only if a slot were read in the cycle it
  is written, and the write slot is always one to three complete beats ahead of the read slot.
- The TS1 pending flag stuck at 0 (full draw and control) changes nothing at the specified clocks.
  The core's acknowledge returns about five rx_clk edges after a load, and the next TS1 completes
  at least seven beats later.
- An elastic buffer entry written while the buffer is full shows only after a lane that takes part
  stalls with its buffer full. The bench does not model which beats are then dropped. This is
  open.
- In control logic, ``log_abandoned`` of the sweep flips on the way to its finish state but is set
  again before it is read.
