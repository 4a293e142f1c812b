===========================================
Chromite-RXEQ design review
===========================================

1. Plan review
==============

The architecture plan was reviewed before design work by reviewers who had no part in it and were
given only the requirements and the plan. Each finding below came with a failing case worked
through the plan. The plan and the specification carry the fix. No requirement was eased.

The following table lists each finding, its fix, and the bench run, regression or flow stage that
covers it. Bench runs are named by their ``+test`` argument.

=====  ====================================================  ========  ============================================  ==========================================
ID     Failing case                                          Severity  Fix                                           Covered by
=====  ====================================================  ========  ============================================  ==========================================
DR-1   NUM_ENGINES of 5, 6 or 8 gives 30 or 32 slots for     serious   Engines with pN + e >= 28 are idle in the     engines regression at NUM_ENGINES 5 and 8,
       28 settings. Unwritten rows 28 to 31 read as height             last pass, write no result and take no part   all 28 real eyes closed
       0 and beat a lane whose real eyes are all closed.               in the choice (specification, section 7.3).
DR-2   Deskew on TS1 boundaries pairs the wrong sets. TS1s   serious   Offsets are set on a SKP or EIEOS start,      bench run deskew, 80 and 120 UI of skew
       repeat every 130 UI, so a lane 80 UI behind lane 0              held, and rechecked at every SKP              with back-to-back TS1s
       has its previous TS1 nearer, 50 UI ahead.                       (section 5.1).
DR-3   A partner domain learns of a reset two or three of    serious   Each reset reaches every partner through a    bench run resets: each reset alone in
       its cycles late: the register side accepts                      synchroniser that flushes its side of each    mid-traffic, at its minimum length, in
       ``rp_req`` after core_rst_n falls, and a Gray write             crossing and refuses its port; crossing       each cycle of a transfer, and an access in
       pointer jumps from 1011 to 0000 while sampled.                  sources hold until then (section 9.3).        the first cycle after release
DR-4   A lane whose rx_clk stops blocks all later            serious   Window timeout of 160 or 320 core cycles,     bench run stopped_clock: rx_clk3 stopped
       captures; after a core reset with stopped lanes,                lane abandoned and flagged; a lane is         mid-capture; core reset with four lane
       stale pointers and toggles are read.                            admitted only after a reset handshake         clocks stopped, then restarted
                                                                       (sections 7.1 and 7.2).
DR-5   An empty set gives a false eye. All decided bits 0:   serious   Invalid UIs masked; a seen bit on each        bench run empty: all-zero and all-invalid
       the minimum of ones keeps +32,767 and wins; both                accumulator; an empty set reports -65,536     windows
       sets empty wraps to -1.                                         and is never chosen (section 6.2).
DR-6   A second capture request during a capture is          serious   A request is accepted only when the           bench run requests: back-to-back
       accepted; two toggles 0.889 ns apart can be missed              controller is idle; others are refused and    requests, a request during capture and
       by a lane, which then never writes its window.                  counted (section 7.2).                        one during evaluation
DR-7   A 5 um macro pin channel holds no flop once the       serious   11 um pin channel between a lane's two        floorplan and placement stages: legal
       tap rows are cut 2 um from each macro side.                     macros, which face each other; lanes abut     placement and local density per channel,
                                                                       back to back (section 11).                    layout picture
                                                                                                                     run place-2, channel density 54 to 58%
DR-8   Hold fails at FF on the capture macro inputs: 50 ps   serious   Hold buffers budgeted in the lane area and    clock tree run cts-2: hold +1.3 ps at FF
       asked (55 ps derated) against 44.5 ps of flop                   the channel (section 11).                     with 5,799 hold buffers; routed run not
       launch, on 1,088 write inputs.                                                                                yet made
DR-9   Capture macro rclk pins (25 fF each) hung on          serious   One leaf buffer a lane for the rclk pins      clock tree stage: run cts-2, macro leaves
       register leaves add 22 to 64 ps of skew.                        (a lane pair gave too much slew), balanced    within 5.2 ps of their clock's mean; the
                                                                       with the register tree; the skew report       skew report counts macro pins
                                                                       counts macro pins.
DR-10  ``os_`` cannot carry ordered sets other than 16       minor     ``os_last`` and ``os_nsym``; a 20- or         bench run deskew, 8- and 24-symbol SKPs
       symbols: SKPs are 8 to 24 symbols.                              24-symbol SKP takes two beats (section 5.2).  on all lanes
DR-11  A setting switched at one instant corrupts the last   minor     A pass-start flag travels with the data;      bench run workload: every eye height
       8 UI of each pass.                                              each stage switches when it arrives           against the model, passes back to back
                                                                       (section 6.3).
DR-12  The stage budget of 780 ps is 31 to 67 ps high once   minor     A stage has about 710 ps of logic and wire.   placement stage: timing at SS with scan
       scan-flop clock-to-Q and setup are derated.                                                                   flops, clock gates, OCV and uncertainty:
                                                                                                                     run place-2, +40.6 ps with ideal clocks
DR-13  Hold on the lane inputs fails against the 60 ps       none      Not a fault: port budgets count from the      sign-off timing, clocks check (not yet
       minimum input delay once the rx tree adds 83 ps.                mean clock arrival, which holds if the input  run)
                                                                       registers lie within 30 ps of the mean.
=====  ====================================================  ========  ============================================  ==========================================

2. Second review
================

A second reading of the plan and the requirements found five more cases. Each held for the plan.

=====  ====================================================  ========  ============================================  ==========================================
ID     Failing case                                          Severity  Fix                                           Covered by
=====  ====================================================  ========  ============================================  ==========================================
R2-1   A partner reset asserted asynchronously into the      serious   Partner resets pass through a plain two-      bench run resets; crossings check of the
       synchronous logic of a running domain can reach                 stage synchroniser before any logic;          netlist (reset scheme)
       some registers of the flush and not others, or                  crossing sources of the resetting domain
       leave them metastable.                                          hold until the slowest partner's flush is
                                                                       active; minimum reset lengths cover it
                                                                       (section 9.3).
R2-2   An abandoned lane either blocks all later captures,   serious   An abandoned lane is left out of the idle     bench run stopped_clock: rx_clk3 stopped
       or its late done toggle is taken for the next                   test, gets no new start until its old done    after 30 writes, a second capture, then
       capture's window of another preset.                             toggle has arrived and been discarded or it   the clock restored
                                                                       has left ``lane_up`` (section 7.2).
R2-3   An invalid UI still enters the FIR and DFE terms of   serious   UI n takes part only when it and the three    bench run empty: coefficients 64, -16, 0, 0
       the three UIs after it, so one bad sample moves the             UIs before it are valid (section 6.2).        with one invalid UI of sample +31
       eye of a setting with post-cursor taps.
R2-4   A window with an empty set in every pass, or an       serious   Kind 2 (no result) and kind 3 (abandoned)     bench runs empty and stopped_clock
       abandoned lane, has no defined request.                         requests, within the turnaround
                                                                       (sections 2.5 and 7.3).
R2-5   A 20-symbol SKP on all lanes followed by TS1s         minor     The beats of one ordered set are sent in      bench run deskew, 24-symbol SKPs on all
       overflows a two-beat output buffer unless beats of              consecutive cycles; three complete beats a    lanes followed by back-to-back TS1s
       different lanes are interleaved.                                lane besides the one being assembled
                                                                       (section 5.2).
=====  ====================================================  ========  ============================================  ==========================================

3. Review of the two-level deskew select
========================================

The deskew's output select changed after RTL freeze (specification, sections 5.2 and 13). One
reviewer with no part in the change held a plan review of the unit. The reviewer was given the
requirements, the specification's sections 4, 5 and 9.1, this document and the reason for the
change, and also ran two small simulations of the unit outside the repository. R3-1 and R3-2 are
faults of the unit that predate the change; both are fixed in the RTL.

The following table lists each finding, its fix and what covers it.

=====  ====================================================  ========  ============================================  ==========================================
ID     Failing case                                          Severity  Fix                                           Covered by
=====  ====================================================  ========  ============================================  ==========================================
R3-1   A 16-symbol SKP whose E1h is damaged, then a TS1.     serious   The block start's symbol pairs go to the      the reviewer's unit simulation, run again
       The SKP's first beat is committed as part of a                  slot that the removed beat held (write slot   on the fixed RTL: the TS1 left as 1E 41 42
       longer SKP; the TS1 start removes it, but TS1                   less the step-back). Section 5.2 states       43; no bench run makes the case yet (open)
       symbols 0 and 1 were written to the old write slot,             what a block start does to an open set.
       and the TS1 left as AA AA 42 43.
R3-2   A SKP_END at symbol 21 gives a length of 25: the      minor     The length from SKP_END is held to 24         the reviewer's unit simulation, run again:
       block ends at 24 symbols, but the second beat has               symbols (section 5.2).                        second beat ``os_nsym`` 8; no bench run
       ``os_nsym`` 9 and shows a stale symbol 8.                                                                     makes the case yet (open)
R3-3   The two-level select has the logic depth of the old   serious   Each lane's select is a unit of its own that  placement stage timing at SS
       32-way select; nothing shows that it meets 1,125                synthesis keeps beside the lane's slots       (runs/place-3.rst)
       MHz with the wire from the farthest lane.                       (section 5.2); timing is read at placement.
R3-4   The pick path (round robin, send pointer, 32-way      minor     Timing is read at placement; no change.       placement stage timing at SS
       select of ``slot_nsym`` and ``slot_last``) reaches                                                            (runs/place-3.rst)
       every lane in one cycle; no budget is given.
R3-5   ``os_`` output timing against 360 ps of output        minor     Section 5.2 states that every ``os_`` output  sign-off port budgets of the func mode
       delay holds only if each output comes from a                    comes from its own register with one port
       register with no logic after it.                                buffer after it.
R3-6   ``os_last``, ``os_lane`` and ``os_nsym`` have no      none      Not a fault: the interface document defines   four-state reset run (``make xreset``),
       reset and are unknown until the first beat.                     these outputs only while ``os_valid`` is 1.   which checks ``os_valid``
R3-7   Alignment lost with sets in the buffers: section 5.2  minor     Section 5.2 states that complete sets still   bench run deskew does not make the case
       does not say what happens to them.                              leave, up to three beats a lane, and the set  (open)
                                                                       being assembled is removed.
R3-8   A drop in the middle of a set: section 5.2 did not    minor     Section 5.2 states that the stored first      bench run deskew does not make the case
       say that the stored first beat is removed.                      beat is removed.                              (open)
R3-9   A slot written in the cycle in which it is picked.    none      None needed; section 5.2 states the cycle in  bench run deskew (every beat against the
       Worked cycle by cycle, the write slot is another                which a beat leaves.                          model)
       slot in the pick cycle and the next.
R3-10  Full buffers in the worst case of section 5.2,        none      None needed.                                  bench run deskew, 24-symbol SKPs then
       worked with a beat-level model: SKPs of 8 to 24                                                               back-to-back TS1s
       symbols then 60 TS1s, at both rx_clk limits, every
       round-robin start: at most three beats a lane.
R3-11  The OR of eight lane beats is correct only if at      none      None needed: the bits come from one lane      bench run deskew (every beat against the
       most one select bit is set.                                     number gated by its valid.                    model)
=====  ====================================================  ========  ============================================  ==========================================

4. ECO 1: turnaround register
=============================

ECO 1 adds the read-only core register TURN at 0016h to release 1.2 (specification, sections 7.4,
8 and 15). Each finding below names its failing case. The fixes are in the ECO's RTL, bench, flow
and documents. The ECO's flow run is turn-5 and its sign-off run signoff-turn-3 (earlier: turn-3 and
signoff-turn-2); bench runs are named by their ``+test`` argument. The last column names the run
or check that covers each finding. The runs were made after the table was written; their
results are in the ECO's run record and the README. Run turn-3 missed the untouched setup limit
at SS (ECO-2 and ECO-8) by coupling from new wires; the ECO's spacing stage, added after the
table, closes it in turn-5.

The following table lists each finding, its fix and what will cover it.

=====  ====================================================  ========  ============================================  ==========================================
ID     Failing case                                          Severity  Fix                                           Covered by
=====  ====================================================  ========  ============================================  ==========================================
ECO-1  Bench run regs_sweep of the release reads 0016h       serious   The probe moves to another unmapped address.  bench run regs_sweep on the ECO's RTL
       among its unmapped addresses and expects 0. After               The specification's change list (section 15)  (sign-off check bench) and netlists (check
       ECO 1 it would read about 3840h, TURN after an                  names it as the one released check that ECO   gatesim), run signoff-turn-3
       evaluation of about 14,400 cycles, and fail.                    1 changes.
ECO-2  One repair pass does not keep hold at FF. In the      serious   Two passes as in the release's ECO stage:     sign-off check slack of run
       release's first ECO pass (run final-8) the reroute              repair, route, extract in a session of its    signoff-turn-3: hold at FF against the
       took hold at FF from +5.0 ps to -4.4 ps and rewired             own, repair again, route again. Rewired nets  release's +5.0 ps
       28 unchanged nets, two of them clock nets; run                  count as touched; untouched paths are judged
       final-7a ended at -1.4 ps the same way.                         on the final extraction.
ECO-3  Taking the changed read cones whole adds about 550    serious   Smallest patch: the TURN term joins the       sign-off checks frozen, goals and equiv of
       cells and removes about 400 (the cones of                       released cones at the register inputs,        run signoff-turn-3
       ``ack_rdata[15:0]`` hold 472 cells), against goals              proved exact by equivalence. The goals are
       set from 150 to 250 cells. The new address also                 set from the patch's own count before the
       needs its own decode flop (about 35 flops with the              run.
       wait flag).
ECO-4  TURN counts every cycle in which a request waits for  serious   TURN bit 16 marks an evaluation in which any  bench runs workload (bit 16 at 0, figure
       ``creq_ready``, so an evaluation that keeps the                 request waited. The interface document,       below 16,000) and requests (bit 16 at 1)
       promise can read over 16,000: bench run requests,               section 4.3, relates the figure to the        on the ECO's RTL
       with ``creq_ready`` held low for 8,000 cycles, would            promise only with bit 16 at 0 and states
       read about 16,700.                                              what lies outside the count.
ECO-5  Neither a read in TURN's load cycle nor TURN's exact  serious   The read in the load cycle returns the old    the ECO's bench: a TURN read near the last
       value can be observed at the ports: the core access             or the new value, never a mix; the order is   request of an evaluation, and every TURN
       cycle follows the request toggle's synchroniser, and            free (interface document, section 4.3). The   figure within the tolerance
       the wait's end follows the done toggle's.                       bench checks TURN from port events within
                                                                       the tolerance that the specification derives
                                                                       (section 7.4).
ECO-6  STATUS bit 17 and ABAND change one cycle after the    minor     The start is the ST_WAIT cycle in which the   the specification, section 7.4; the TURN
       wait ends, and in the first evaluation after a reset            exit condition holds (specification, section  figures of the ECO's bench runs
       without an abandoned lane neither changes.                      7.4).
ECO-7  Training control sees only ``eval_done``, two cycles  minor     The counter runs between the control's own    the TURN figures of the ECO's bench runs
       after the last handshake.                                       events, where its figure equals the           and a STATUS read
                                                                       definition; TURN changes as busy falls
                                                                       (specification, section 7.4).
ECO-8  New flops on a clock leaf clock its other flops       minor     Leaves are chosen with slack above the        sign-off checks slack and clocks of run
       later and move hold and setup of untouched paths:               release's worst by more than the added        signoff-turn-3; the project's clock report
       the ``trn_*`` input registers, at 0 ps of minimum               delay; paths through a loaded leaf count as   of runs final-8 and turn-5
       input delay, stand beside the new cells.                        touched.
=====  ====================================================  ========  ============================================  ==========================================

5. Release 1.4 repairs
======================

Simulations of release 1.3 (release 1.2's RTL with ECO 1) at the block's ports showed seven
faults. R14-1 to R14-7 are those faults in their order, each failing case as the simulation showed
it. The fixes are in the RTL of release 1.4 (specification, section 13). Each fix has a bench test,
and the commit that made the fix records that test failing on release 1.3's RTL. Bench runs are
named by their ``+test`` argument and checks by the bench task that makes them. No layout of
release 1.4's RTL has been signed off; the table covers the RTL and the bench only.

R14-1 to R14-4 lose or corrupt ordered sets on ``os_`` and are serious. R14-7 is serious because
the four-state check of the requirements fails, and in silicon ``bc_first`` can pulse before the
first pass with the pass control following it. R14-5 is minor because the misplaced window is an
abandoned one, which no evaluation reads, though a CAPTURE read of the other slot returns it.
R14-6 is minor because it occurs only around a register port reset, and a host that takes
``rp_rdata`` only with ``rp_ack`` does not see it.

The following table lists each finding, its fix and what covers it.

=====  ====================================================  ========  ============================================  ==========================================
ID     Failing case                                          Severity  Fix                                           Covered by
=====  ====================================================  ========  ============================================  ==========================================
R14-1  At 8 GT/s, all lanes on, lane 1 leading by 6 beats,   serious   Each elastic buffer's read side registers     bench run rate8, ``search_with_lead``:
       ``trn_lane_en`` to 00h and back to FFh in the data              ``rlimit`` at 10 entries or more. The search  lane 1 leading by 0 to 8 beats at 8 GT/s;
       blocks. Lane 1 held at the next start (block 45);               starts again when a lane that does not hold   every lane must start at the EIEOS and
       the other seven lanes each dropped a beat every 2.25            drops a beat while a holding lane's buffer    send every set after it. Fails on release
       core cycles, so the search timed out after 12 core              flags ``rlimit``; the count ``search_count``  1.3's RTL at a lead of 6 beats. At 16 GT/s
       cycles, about five beats of each, and dropped lane              is gone (specification, sections 4 and 5.1).  the bench's largest skew is about 7.5
       1's start, and again at later starts. The deskew                                                              beats (deskew case).
       aligned at block 66, or not for 2 us and more, and
       lost every ordered set in between.
R14-2  At 16 GT/s, the deskew searching: rx_rst_n6 low for   serious   R14-1's fix. The limit is the holding lane's  bench run deskew, ``search_lane_reset``:
       20.7 ns while an EIEOS reached the other seven                  own buffer level, which no change of          rx_rst_n0 low for 20 ns at 16 points 1 ns
       lanes. They aligned at it; lane 6's admission ended             ``lane_on``, restart or backlog clears        apart around the return to a search; every
       the alignment and restarted the count from 0 while              (specification, section 5.1). The derivation  lane must send every set, DSKERR
       they still held, so their elastic buffers filled and            of the 10 entries against the 16              unchanged. Fails on release 1.3's RTL
       dropped writes. After the lanes aligned at the next             (specification, section 4) is an estimate,    (spliced TS1s, lost sets). In the runs of
       SKP, lane 2 sent a TS1 spliced from two blocks, lane            not a proof.                                  the fix one point met the case of the
       0 lost a block and DSKERR read 1. About one lane                                                              seven lanes aligning in the cycle of lane
       reset in a hundred near a start did this.                                                                     0's admission; no check keeps a point
                                                                                                                     there.
R14-3  At 16 GT/s, lanes aligned on back-to-back TS1s:       serious   Entry bit 19, the gap flag, is set on a beat  bench run stopped_clock,
       rx_clk3 stopped for 200 to 800 ns, or                           after two or more rx_clk cycles with          ``stall_while_aligned``: rx_clk3 stopped
       ``pipe3_valid`` low for 100 to 600 ns. The other                ``pipe_valid`` low, and on the first write    for 260, 520 and 780 ns, ``pipe3_valid``
       lanes' buffers dropped writes with no trace; after              taken after a dropped write (``wdropped``,    low for 6, 100, 350 and 600 ns; only sets
       the restart the deskew popped all lanes in step, and            which also crosses to core_clk as             as received, aligned again with 4 sets a
       lane 0 sent TS1s whose last symbols came from a                 ``rdropped``). While aligned, a flagged head  lane within 450 core cycles, DSKERR
       later TS1 until the next SKP mismatch; after the                or a rise of ``rdropped`` on a lane that      unchanged. Fails on release 1.3's RTL. A
       ``pipe_valid`` gap lane 3 sent a TS1 whose last beat            takes part ends the alignment without an      stop shorter than about 16 beats is a
       came from another block.                                        error pulse (specification, sections 4 and    limit of the block (specification, section
                                                                       5.1).                                         5.1); no run makes it.
R14-4  At 16 GT/s, lanes aligned at SKPs, then               serious   An EIEOS start has a first beat of FF00h      bench run deskew, ``search_eieos16`` on
       ``trn_lane_en`` from FFh to FDh with no SKP for a               (8.0 GT/s) or 0000h (16.0 GT/s); both are     the search case (a 16.0 GT/s EIEOS 32
       while; 12 blocks later a 16.0 GT/s EIEOS (00h 00h               taken at either rate (specification, section  beats after a SKP): STATUS bit 21 at 1
       FFh FFh ...) on all lanes, the next SKP 60 blocks               5.1).                                         before the next SKP, every lane starting
       after it. The deskew compared the first beat with                                                             at the EIEOS and sending the TS1s after
       FF00h only: STATUS bit 21 read 0 after the EIEOS,                                                             it. Fails on release 1.3's RTL.
       the EIEOS and the TS1s after it were not sent, and
       the deskew aligned at the SKP.
R14-5  Lanes 1 and 7 on; capture 0 (slot 0) evaluated. In    minor     ``cap_slot`` is one bit a lane, set to the    bench run stopped_clock,
       capture 1 rx_clk7 stopped after the start toggle                accepted capture's slot one core cycle        ``late_window_slot``: the failing case;
       changed, before lane 7 took it; lane 7 was abandoned            before that lane's start toggle and only      slot 0 of lane 7 must keep capture 0's
       and stayed busy. Capture 2 flipped the shared                   when the lane is started, so a busy lane's    window, slot 1 must hold a window of lane
       ``cap_slot`` to 0. When rx_clk7 returned, lane 7                bit holds. The shared slot is the core        7's stream, STATUS bit 17 reads 0, 1, 0.
       wrote capture 1's window into rows 0 to 63, over                register ``capture_slot`` (specification,     Fails on release 1.3's RTL. The run cannot
       capture 0's, and ``cap_waddr[6]`` could sample the              section 3.2).                                 show whether lane 7's first synchroniser
       bit as it changed.                                                                                            stage took the toggle before rx_clk7
                                                                                                                     stopped.
R14-6  (a) A read of a core address in flight, reg_rst_n     minor     The port's reset gates ``idle_req`` and       the bench's ``rp_rdata`` monitor in every
       falling in the reg_clk cycle in which its                       ``core_done``, so no local answer, start,     run, and bench run reset_lengths,
       acknowledge toggle returned: at the next edge                   refusal of a new access or core answer        ``sweep_reg_reset_answer``: cases (a) and
       ``rp_ack`` stayed 0 and ``rp_rdata`` showed the read            happens while it holds, and ``rp_rdata``      (b). Run reset_lengths fails on release
       data for one cycle. (b) ``rp_req`` held high with               loads 0 in every cycle in which ``rp_ack``    1.3's RTL.
       address 0001h across the release: ``rp_rdata``                  is held at 0.
       showed REG_ST with ``rp_ack`` 0. The interface
       document, section 4.1, has ``rp_rdata`` 0 in every
       cycle without ``rp_ack``.
R14-7  Four-state RTL simulation (Icarus) from an unknown    serious   ``bc_first`` and ``bc_last`` are gated by     four-state run (``make xreset``), now with
       state: all resets at their minimum lengths, then a              ``r2_live``, so they are 0 until a pass has   a capture of all lanes, its evaluation and
       capture of all lanes, its evaluation and RESULT                 loaded R2 and between passes.                 RESULT reads, on the RTL as Yosys writes
       reads. ``creq_valid`` was unknown from 3.69 us,                                                               it (specification, section 14.1). Fails on
       after the first pass started, to the end, and                                                                 release 1.3's RTL (no request taken,
       ``rp_ack`` and ``rp_rdata`` on a RESULT read at 16.2                                                          ``rp_rdata`` unknown); read by Icarus
       us: ``bc_first`` followed ``r2_first``, which has no                                                          directly, that RTL passes the run.
       reset and is loaded only by a pass.
=====  ====================================================  ========  ============================================  ==========================================
