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
mutants-4    (bench   28 of 30, 2 proved    18 of 20, 1 set       PASS, 403 s; the bench of
             of this  equivalent            aside                 the commit that adds this
             row)                                                 row, before a comment edit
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
28        stopped_clock    elastic buffers filled behind a stopped lane, 16 rounds each with
                           lane 0 and then lane 7 stopped; the first two sets of every other
                           lane leave whole (mutants-4). The same stuck-at-1 applied to a copy of the RTL on lane 2
                           entry 3, lane 0 entry 1, lane 7 entry 9 and lane 5 entry 12 also fails
                           the run. Each round drops an odd number of beats (five, read by a
                           probe of the buffer's pointers outside the bench), so that the 16
                           rounds fill every entry; the bench does not check that count, and a
                           change that made it even would shrink this coverage without failing
========  ===============  =================================================================

3. Survivors
============

The reasons below come from reading the RTL; no proof was run, except where a proof is named.

- A deskew output-buffer clock gate with its clock inverted loads its pair register half a core
  cycle early with the same data. ``os_`` would show it only if a slot were read in the cycle it
  is written, and the write slot is always one to three complete beats ahead of the read slot.
- The TS1 pending flag stuck at 0 (full draw and control) changes nothing at the specified clocks.
  The core's acknowledge returns about five rx_clk edges after a load, and the next TS1 completes
  at least seven beats later.
- The elastic buffer entry written while full (mutant 28) is caught since mutants-4 (section 2).
  The ``os_`` output after the dropped beats is left unchecked, since the specification does not
  define which sets leave across the drop.
- In control logic, ``log_abandoned`` of the sweep flips on the way to its finish state but is set
  again before it is read.

- Mutant 26 of the draw of commit 8279e94 (``~discard[lane]`` stuck at 1 in the deskew's
  ``abandon``) is equivalent: ``abandon`` is used only under ``partial``, and ``discard`` and
  ``partial`` are never 1 together. ``make prove-deskew`` proves the second part with
  ``yosys sat -tempinduct``: for every lane, ``!(discard[lane] && partial[lane])`` holds one cycle
  after a reset from any state (base case), and with ``rst`` free it holds at the next cycle
  whenever it holds at one (1-step induction). The proof works on run-time copies of the deskew,
  its select, the package and the clock gate wrapper; each clock gate becomes the enable of the
  flops that it clocks (an edge passes when ``en`` or ``scan_en`` is high), and ``scan_en`` is
  left free. ``make test-prove-deskew`` applies a deliberate test bug, the ``partial`` update
  without its rollback, to a second copy and passes only when the same proof fails there with a
  counterexample; its induction step fails. On the RTL of commit 009f44d, in two runs of each,
  ``make prove-deskew`` passed in 4.8 s and 5.5 s and ``make test-prove-deskew`` passed, the
  proof failing, in 5.2 s and 4.3 s (365 MB peak in all four). Two probes were run once, outside the targets: on the copy without the
  rollback, a search from reset of up to 30 cycles found lane 5 with both flags set 15 cycles
  after the reset (145 s); on the released RTL, the proof also passes with every gate's enable
  tied high, so the model's enables are not what makes it pass. The sign-off command's own
  proof of the mutant was undecided, as recorded before these targets existed, and the targets
  change none of the command's inputs, so the command still counts the mutant as a survivor;
  the command was not run for this change. The deskew run's damaged-SKP cases (design review,
  R3-1) exercise the logic.

- Control mutant 98 of release 1.4's RTL after the two area changes (commit 6b1f9e6; lane 2's
  ``beat_in`` stuck at 1 as the enable of the deskew's ``in_skp`` flop) survives. On the RTL
  before those changes (commit 8fa3f6a) the sign-off command set the same mutant aside as one
  that shows only in scan mode and drew mutant 110 in its place, which the bench caught (18 of
  20); on the new RTL its scan-mode analysis reached the command's time limit, so the mutant
  counts (17 of 20, bar 14). Reading the RTL: without a pop, ``in_skp`` takes ``cur_skp``, which
  is ``in_skp`` itself on a continuation beat and, at a block start, the start's own SKP flag,
  the value that the pop of that head gives it; a head that is not valid still holds the last
  beat popped. A lane that is off pops nothing, and after it is admitted the deskew aligns at a
  block start, whose flag comes from the head, not from ``in_skp``. So the mutant changes
  nothing outside scan mode. No proof was run.
