===========================================
Chromite-RXEQ ECO 1 bench runs
===========================================

1. Runs
=======

The bench side of ECO 1 (TURN at 0016h, specification, sections 7.4 and 8) is the patch
``eco/turnaround/tb.patch`` on the released bench; the model, the stimulus generator and the
cases are unchanged. ``make turn-src`` applies it after the RTL patch, and the ECO's design file
adds the run ``+test=turn`` to the ten released runs. Each run below names the tree it ran on.

================  ==============================================  ===================  ==========================
Run               Command                                         Tree                 Result
================  ==============================================  ===================  ==========================
bench-turn-0      ``signoff run signoff/rxeq.toml --only          commit 009f44d       PASS, 14 of 14 and 23 of
                  design,bench --out                              (released files)     23; runs 50 s in all
                  build/turn-bench/release-signoff``
bench-turn-1      ``signoff run signoff/rxeq_turn.toml --only     tb.patch of commit   PASS, 14 of 14 and 24 of
                  design,bench --out build/turn-bench/signoff``   38742e7, then        24; runs 70 s in all
                                                                  uncommitted
bench-turn-rel-1  the same bench on the released RTL: a copy of   as bench-turn-1      FAIL as intended: 10 of
                  the ECO's design file with its RTL paths on                          11 runs fail on TURN,
                  ``rtl/``, not committed                                              43 error lines
mutants-turn-1    ``signoff run signoff/rxeq_turn.toml --only     as bench-turn-1      PASS, 27 of 30 and 18 of
                  mutants --out build/turn-bench/mutants -j 4``                        20 (1 set aside), 633 s
bench-turn-2      as bench-turn-1                                 tb.patch of commit   PASS, 14 of 14 and 24 of
                                                                  368e90b, then        24; runs 84 s in all
                                                                  uncommitted on
                                                                  38742e7
mutants-turn-2    as mutants-turn-1                               as bench-turn-2      PASS, 27 of 30 and 18 of
                                                                                       20 (1 set aside), 604 s
bench-turn-rel-2  as bench-turn-rel-1                             as bench-turn-2      FAIL as intended, as
                                                                                       bench-turn-rel-1
bench-turn-3      ``signoff run signoff/rxeq_turn.toml --only     tb.patch of this     PASS, 14 of 14 and 24 of
                  design,bench --out build/turn-review/signoff    record on commit     24; runs 52 s in all
                  -j 2``                                          9efdcc9, then
                                                                  uncommitted
bench-turn-3-bad  a copy of the bench of bench-turn-3 with two    as bench-turn-3      FAIL as intended: resets 2
                  changes (section 2), built by Verilator with                         and turn 1 error lines
                  the command's bench options and macro models
                  on the ECO's RTL, runs resets and turn only,
                  not committed
================  ==============================================  ===================  ==========================

bench-turn-2 differs from bench-turn-1 only in a comment and one printed line ("TURN checked
after N evaluations"). mutants-turn-1's folder was renamed ``build/turn-bench/mutants-1`` before
mutants-turn-2 ran. The run times come from the command on a machine that a layout flow loaded
with 9 to 19 processes; they are not comparable between rows (section 7).

PASS in the Result column is the verdict of the design and bench parts. The command's own last
line reads SIGNOFF PARTIAL in every run that kept its log (bench-turn-0, bench-turn-2 and
bench-turn-3), since only those two parts ran. bench-turn-1's log was overwritten by
bench-turn-2's.

2. Changes in bench-turn-3
==========================

bench-turn-3 runs the bench after these changes to the patch.

- The saturation check of the turn run compared TURN with a typed-in 1FFFFh. The figure is now
  judged only against the range from the port events, which section 7.4 of the specification
  saturates at 65,535, and the run requires the count from the port events to lie above 65,535:
  65,665 cycles from the end of the wait (core edge 3,620) to the last request (core edge
  69,284) in bench-turn-3.
- The read of TURN during an evaluation is skipped when fewer than two evaluated lanes are left
  at the read, since the evaluation may end before it. The skip had no printed line; the bench
  now prints one. It prints it in regs_sweep, whose evaluation has ended before the read, and in
  the stopped_clock capture with lane 3 alone and busy.
- A window start whose done edge was not yet in the bench's edge record was left out of the
  window's range without a line, so that a window matching several starts could be taken as
  matching one. Such a window's end now follows from the request (specification, section 7.4),
  with a printed line; with a CTRL request, which has no port edge R, the check then fails. No
  run of bench-turn-3 prints that line.
- In resets, the TURN check after the capture in the first core cycle after lane 2's reset
  waited for seven requests with a deadline but did not check their count, so a late
  evaluation would have been judged against the previous request. It now checks the count.
- The searches for a window's done toggle and for the bounds of the wait ran in processes
  started by a flag, with a comment that defended the construct; they are now tasks. Names that
  were not whole words (``lo``, ``hi``, ``w_lo``, ``cap``, ``e``, ``t``, ``req``, ``ref``,
  ``rst``, ``evals``, ``SYNC``) are now whole words. A comment that defended stopping the idle
  lanes' clocks by the run time is cut to what it does.

The TURN and FIGURE lines of all eleven runs of bench-turn-3 equal those of bench-turn-2, line
for line; the two printed skip lines are the only additions.

bench-turn-3-bad shows the two new checks failing. Its copy of the bench holds the request of the
saturation case for 60,000 cycles in place of 65,600, and ends the resets wait after six
requests. turn fails with "TURN after a request held for 60000 cycles: the port events give 60065
cycles or more, not above 65535", after the range check passed at 60,065. resets fails with "6
requests after a capture in the first core cycle after lane 2's reset, expected 7", followed by
the TURN check of that capture (read 00000, expected 10,799 to 10,801).

3. Released runs on the ECO's RTL
=================================

Every released run passes in bench-turn-1, bench-turn-2 and bench-turn-3. The FIGURE lines are
those of bench-turn-0, line for line: ``turnaround_cycles`` 14,388 in workload and in empty, and
7,223 in rate8, so that bench_turnaround_cycles is 14,388 in bench-turn-0, bench-turn-1,
bench-turn-2 and bench-turn-3.

The other printed counts of a run (``os_`` beats, window starts of the later captures, requests
taken before a core reset cuts an evaluation short) differ from bench-turn-0, since the added TURN
reads move the later stimulus in time. resets takes three more requests, because it now waits for
the end of its last evaluation. regs_sweep probes 0017h in place of 0016h among its unmapped
addresses; this is the one released check that the ECO changes.

4. TURN figures
===============

The bench reads TURN after every evaluation that ends, and checks it against the range that the
port events allow (specification, section 7.4). It also reads it during each evaluation that
still has two evaluated lanes to go (and prints a line where it does not), after every core reset,
and after a write to it (regs_sweep). The turn run adds the reads in the first cycle after each
reset. A window that matches more than one start (lanes 1 and 4 of empty) takes its done toggle
from the request instead: lane edge S + 66 or S + 67, S being the lane's first edge at or after
the core_clk edge that follows the request's by two (specification, section 7.4). The figures of
bench-turn-2 follow; bench-turn-3 gave the same.

===============  ===============================================  ========  =============  ======
Run              Evaluation                                       TURN      Range allowed  Bit 16
===============  ===============================================  ========  =============  ======
workload         eight lanes                                      03830h    14,383-14,384  0
empty            eight lanes, two windows matching every start    03830h    14,383-14,384  0
rate8            four lanes at 8 GT/s, random ``creq_ready``      11C31h    7,216-7,217    1
resets           eight lanes, lane and reg resets after the wait  03830h    14,383-14,384  0
resets           seven lanes, request in the first cycle after    03130h    12,590-12,592  0
                 lane 2's reset (four windows from the request)
reset_lengths    lanes 0 and 7, after the reset sweeps            00E30h    3,631-3,632    0
reset_transfers  eight captures, every lane reset in its start    00014h    19-20          0
                 (each of the eight)
stopped_clock    lane 3 stopped in its window: wait runs out      03130h    12,592         0
stopped_clock    lane 3 alone and busy: no lane started           00006h    6              0
stopped_clock    seven lanes, lane 3 busy                         03130h    12,591-12,592  0
stopped_clock    lanes 0 to 3                                     01C30h    7,215-7,216    0
stopped_clock    lanes 4 to 7 after a core reset                  01C30h    7,215-7,216    0
requests         eight lanes, ``creq_ready`` low 8,000 cycles     1410Eh    16,653-16,654  1
requests         lanes 0 and 3, capture by CTRL                   00E30h    3,631-3,632    0
regs_sweep       eight lanes, register traffic                    03830h    14,383-14,384  0
turn             lane 3 alone, stopped: wait runs out             00006h    6              0
turn             16 captures, a TURN read near each last request  see text  19-72          1
turn             request held 65,600 cycles                       1FFFFh    65,535         1
turn             lane 0 alone, first evaluation after a core      00730h    1,839-1,840    0
                 reset
===============  ===============================================  ========  =============  ======

The turn run also reads TURN in the first reg_clk cycle after the power-up resets, a core reset
(both 0, the core down), a reg reset and a lane reset (both the figure held); 0 after a core reset
that cut a waiting evaluation short; and the figure held during the wait, while a request waits
and during the first evaluation after the core reset (0). Of the 16 reads near the last request,
10 returned the figure before and 6 the figure after, none another value. Counted evaluations: 1
in workload, empty, rate8, reset_lengths and regs_sweep, 2 in resets and requests, 8 in
reset_transfers, 5 in stopped_clock, 19 in turn; deskew has none. With ``creq_ready`` always high
(workload) the bench also requires bit 16 at 0 and a figure below 16,000; in requests it requires
bit 16 at 1.

In every case the figure read is the upper end of its range, which is the count from the port
event with the synchroniser taking it at the first edge; the simulations have no delays.

5. Failing lines on the released RTL
====================================

The patched bench of bench-turn-2, run on the released RTL (bench-turn-rel-2), fails every run that evaluates:
workload, empty, rate8, resets, reset_lengths, reset_transfers, stopped_clock, requests, regs_sweep
and turn, with 43 error lines; deskew passes. The released RTL answers 0016h as an unmapped
address, so every TURN read returns 0. Some of the lines follow.

.. code-block:: text

   workload:  ERROR 35505.000 ns: TURN workload read 00000, expected 14383 to 14384 cycles with bit 16 0
   rate8:     ERROR 13675.000 ns: TURN rate8 read 00000, expected 7216 to 7217 cycles with bit 16 1
   requests:  ERROR 19935.000 ns: TURN 00000 after requests that waited for creq_ready: bit 16 is 0
   reset_transfers: ERROR 1255.000 ns: TURN capture start sweep 0, every lane reset and abandoned
              read 00000, expected 19 to 20 cycles with bit 16 0
   stopped_clock: ERROR 19635.000 ns: TURN stopped_clock, capture of lanes 08 read 00000, expected
              6 to 6 cycles with bit 16 0
   turn:      ERROR 61645.000 ns: TURN 00000 after a request held for 65600 cycles, expected 1FFFF
   turn:      ERROR 2995.000 ns: the reads near the last request did not see both the figure
              before and the figure after

The turn run stops at the bench's limit of 20 errors. The bench of bench-turn-3 was not run on
the released RTL.

6. Mutants
==========

Both sign-off draws (mutants-turn-1 and mutants-turn-2) give the same verdicts: 27 of 30 caught in
the full draw (bar 26) and 18 of 20 in control logic (bar 14), one set aside by the command's rule
(97, ``beat_in[2]`` stuck at 1 in the deskew's ``in_skp``). One mutant falls in the new logic, 5, ``creq_valid & ~creq_ready``
stuck at 0 in ``turn_stall``; rate8 catches it. The survivors are those of the release: 10, a
deskew output clock gate's clock inverted; 22 and 101, the TS1 pending flag; 26, ``~discard``
stuck at 1 in the deskew's ``abandon``, proved equivalent outside the command; 99,
``log_abandoned`` of the sweep on the way to its finish state (the mutant runs record,
section 3). No survivor lies in the new logic.

Ten more mutants of the new logic were applied to a copy of the ECO's RTL, outside the command,
each chosen by a plusarg of that copy, and run with the bench of bench-turn-2. The turn run
catches all ten. Without the turn run, the other runs catch the five that were tried. That copy
is not in the repository, and these runs were not repeated with the bench of bench-turn-3.

===============================================  =================  ==========================
Mutant                                           turn run           Other runs
===============================================  =================  ==========================
``turn_stall`` stuck at 0                        caught             requests
count wraps at FFFFh                             caught             not tried
``turn_wait`` takes only the last stall          caught             requests
TURN without its reset                           caught             stopped_clock
``hit_turn`` stuck at 1                          caught             not tried
``hit_turn`` stuck at 0                          caught             not tried
bit 16 left out of the read word                 caught             not tried
count cleared only in ST_IDLE                    caught             not tried
figure one more than the count                   caught             requests
figure one less than the count                   caught             stopped_clock (timeout,
                                                                    exact); inside the
                                                                    tolerance elsewhere
===============================================  =================  ==========================

7. Run time
===========

bench-turn-0 measured 50 s for the ten released runs. Run one at a time from the commands'
own binaries on the loaded machine, the ten released runs took 66.2 s of CPU on the released
RTL and bench, and 64.4 s on the ECO's; the turn run added 10.2 s (74.6 s in all). Run alone
earlier, with less load, the turn run took 6.6 s, of which the 65,600-cycle hold is about nine
tenths of its simulated time. resets grows by about 2.7 s, since it waits for the end of its last
evaluation. The released runs were already above the 40 s that the sign-off command advises; the
ECO adds about 7 to 10 s. In bench-turn-3 the command gives 52 s for the eleven runs, of which
the turn run took 7.0 s; the load differed from the earlier rows.

8. Weaknesses and what was not run
==================================

- Where the wait ends through a synchroniser, the allowed range has two values (three or four for
  a window taken from the request), and the zero-delay simulations always read the upper one. A
  figure one cycle short passes there; the exact cases (a wait that runs out, a capture with no
  lane started) catch it, as the mutant "figure one less than the count" of section 6 shows.
- The reads in the first reg_clk cycle after the power-up resets and after a core reset find the
  core down, so their 0 is the register port's answer for any core address, not TURN's own
  clear. TURN's 0 after a core reset is seen by the later reads, once the core is admitted.
- The reads near the last request show both the figure before and after; which of them falls in
  the very cycle of the load is not seen at the ports.
- The mutants part was not run with the bench of bench-turn-3; mutants-turn-1 and mutants-turn-2
  used the benches of bench-turn-1 and bench-turn-2.
- Gate-level simulation of the ECO's netlists, coverage, and every check after synthesis were not
  run for this record. The tolerance for clock trees' insertion delays is not derived
  (specification, section 7.4), so the bench's TURN checks hold for zero-delay simulation only.
