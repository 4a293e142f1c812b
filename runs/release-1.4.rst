==================================================
Release 1.4: repaired RTL, its first layout runs
==================================================

Release 1.4 is release 1.3's RTL with ECO 1 folded in and the repairs of faults 1 to 7 (the
specification, sections 3.2, 4, 5 and 9; the interface document, section 4.1), laid out again
from its RTL. This record covers the runs of 2026-12-25 from 14:56 UTC: the flow of the RTL with
ECO 1 alone (final-11), and the first ``make signoff`` runs of the repaired RTL in fresh clones
(make-signoff-3 and make-signoff-4).

1. Runs
=======

==============  =======  ============================================  ================================
Run             Commit   Command                                       Result
==============  =======  ============================================  ================================
final-11        fde1cfe  ``make final THREADS=8``, main checkout       final database; core_clk
                                                                       353.3 ps / 84.4 ps at SS
make-signoff-3  fd6b875  ``make signoff``, fresh clone, empty HOME     floorplan stopped: 53.5% of the
(try 1)                                                                core, above 53%
make-signoff-3  b6bc5c1  the same                                      global placement stopped: the
(try 2)                                                                SDC counted 88 pointer stages
make-signoff-3  c496dc8  the same                                      global placement stopped on a
(try 3)                                                                removed port buffer
make-signoff-3  41e9399  the same                                      trial layout; SIGNOFF FAIL
(try 4)                                                                (clocks, record); section 4
make-signoff-4  165b5aa  the same, port buffers held in placement      global placement stopped:
                                                                       RSZ-3006
==============  =======  ============================================  ================================

Each ``make signoff`` ran as ``git clone`` of the main checkout into a fresh folder outside it, checkout of the commit, ``make signoff`` with an empty
HOME and no build folder, 4 threads a stage and 8 in the detailed router (the Makefile's
defaults). A try of make-signoff-3 that stopped was started again in a new clone of the next
commit under the same name.

2. final-11: the RTL with ECO 1 alone
=====================================

``make final THREADS=8`` of commit fde1cfe, the first commit with ECO 1's patches applied to
``rtl/`` and ``tb/``, in the main checkout's empty build folder. It ran while the repairs were
written and served two purposes: to see whether the flow closes on the RTL with ECO 1 folded in,
and to give a routed database for the clock report's new shift mode.

- Floorplan: cells 9,911.8 um2 at scan size, macros 5,196.6 um2, 52.8% of the locked core.
- Final stage, extracted parasitics: setup +9.0 ps at SS and +239.0 ps at FF, hold +15.2 ps at SS
  and +5.0 ps at FF.
- Clock report: core_clk 353.3 ps of insertion and 84.4 ps of skew at SS, both over the limits
  (release 1.2: 341.9 ps and 61.3 ps), 217.2 ps and 48.1 ps at FF; every rx_clk and reg_clk
  within both limits at both corners.
- scan_clk in shift mode: 698.1 ps of insertion and 349.8 ps of skew at SS, 407.9 ps and 207.6 ps
  at FF, against 350 ps and 80 ps.

The figures are in ``release-1.4/final-11-summary.txt`` and the stage times in
``release-1.4/final-11-times.txt``. This run used 8 threads in every stage, the release runs 4,
so its placement and tree are not those of a ``make signoff`` of the same commit.

3. Stops of the first make signoff runs
=======================================

Try 1 (fd6b875) stopped in the floorplan stage::

    floorplan: cells 10125.2 um2, macros 5196.6 um2, core 154.17 x 185.76 um, die 158.49 x 190.08 um, utilisation 53.5%
    Error: floorplan.tcl, 70 floorplan: cells and macros fill 53.5% of the core, above 53%

The repairs added 213.4 um2 of cells against final-11. By unit, from the two synthesised
netlists at scan size: deskew +55 um2, elastic buffers +58 um2 (the gap bit of 16 entries a lane),
capture read +19 um2, training control, lane front ends and register block +15 um2 together, and
the engines +70 um2, whose RTL did not change (flat synthesis mapped their logic otherwise). The
die area is a locked goal, so the outline cannot grow. The floorplan stage now writes the limit
and its state in its report and goes on; the new sign-off part ``check-utilisation`` fails on a
miss (commit b6bc5c1). The utilisation target stays open (``signoff/pending``).

Try 2 (b6bc5c1) stopped when global placement read the SDC::

    Error: rxeq_func.sdc, 135 rxeq_func.sdc: found 88 Gray pointer first stages, expected 80; synthesis must keep register names

The query took every synchroniser under ``g_lane*.u_ebuf``, the drop flag's among them. It now
names the two pointer synchronisers (commit c496dc8); read on try 2's scan database it finds 80.

Try 3 (c496dc8) stopped after global placement with ``invalid command name "NULL"`` at the move
of the port buffers to their pins: the timing-driven placement had removed one of them. Commit
41e9399 names such a buffer and goes on; try 4 named it::

    gplace: buffer input1005 on port scan_in[7] was removed by the placement's repair

input1005 is the port buffer that ``buffer_ports`` inserted for ``scan_in[7]``, so the port is left
without one. make-signoff-4 (165b5aa) held the port buffers dont-touch during global placement;
the placement's repair then stopped in its first timing-driven iteration::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output1239/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_regs.u_port.req_wdata\[28\]$_DFFE_PP__QN

Commit ceca13d returned the stage to 41e9399's script. In try 4 the later repair buffered the net
of ``scan_in[7]`` again, and the sign-off electrical check found every port buffered (section 4);
nothing in the flow yet puts back a port buffer that global placement removes.

4. make-signoff-3, try 4 (commit 41e9399)
=========================================

Try 4 of make-signoff-3 is ``make signoff`` of commit 41e9399, started at 17:19 UTC. Its RTL has
the capture slot, register port and capture read repairs and a first form of the deskew repairs:
a 4-bit count of dropped beats a lane with a shared age for the search limit, and the gap flag
and drop warning. The bench of commit 97ae18e later showed that search limit overflowing the
elastic buffers in a lane-reset sweep (that commit's message), and it was replaced by the
holding lane's buffer level. This layout is therefore not release 1.4's; it is recorded as a
trial of an RTL close to it.

Stage figures, from the stage reports in the clone's build folder (setup and hold at SS and FF,
the resizer's figures after each stage's repair):

==============  ===========================================================================
Stage           Figures
==============  ===========================================================================
floorplan       cells 10,125.2 um2, macros 5,196.6 um2, 53.5% of the core: MISSED (53%)
global place    removed the port buffer of ``scan_in[7]`` (section 3); 465.6 s
tree            repaired setup +9.1 ps SS, hold +11.9 ps SS and +3.0 ps FF; 1,369 hold buffers
global route    no overflow; repaired setup -1.2 ps SS, hold +14.1 ps SS and +5.0 ps FF
route           0 violations, 2,058.8 s (detailed route 1,904 s on 8 threads)
ECO, first      routed -9.5 ps SS, hold -5.7 ps FF; repaired +15.2 ps SS, +5.0 ps FF; 256
                cells changed, 508 nets rerouted; routed in one session
ECO, second     routed -3.4 ps SS, hold -0.8 ps FF; repaired +15.1 ps SS, +5.0 ps FF; the
                first route session stopped with DRT-1231 and the next was started
==============  ===========================================================================

The clock report on this run's tree-stage database (placement parasitics, SS) gave core_clk
395.8 ps of insertion and 76.1 ps of skew, against 371.0 ps and 64.6 ps on final-11's tree
stage; every rx_clk and reg_clk was within both limits. The core_clk taps and gates were
padded to a mean late arrival of 350 to 362 ps (``core_tap_flops_q2`` 258.0 ps before four pads,
362.2 ps after), so the tree's insertion comes from its balance target, the slowest branch,
not from one late leaf.

Final stage, extracted parasitics: setup +15.1 ps at SS and +242.5 ps at FF, hold +16.7 ps at SS
and +5.0 ps at FF. The detailed routes left no violation. ``check-utilisation`` failed, as it
must at 53.5%.

The project's clock report on the final database (run from the main checkout on a folder that
links this run's final database and Liberty copies; ``release-1.4/make-signoff-3-summary.txt``):
core_clk 362.0 ps of insertion and 70.0 ps of skew at SS, 226.9 ps and 46.7 ps at FF, so the
insertion limit of 350 ps is missed at SS; every rx_clk and reg_clk is within both limits at
both corners (at most 315.4 ps and 23.7 ps). scan_clk in shift mode: 695.9 ps and 351.8 ps at SS,
411.4 ps and 214.6 ps at FF, both limits missed as on final-11.

The layout picture is ``release-1.4/make-signoff-3-layout.png`` (71,015 instances, no router
marker): the placement keeps release 1.2's regions.

The whole sign-off run of ``make signoff`` (part signoff-run, 8 jobs) ended::

    SIGNOFF FAIL rxeq (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- clocks: clock-pin slew at TT 70.82 ps against 60 ps at ``u_deskew.slot_data[991]``, 15 of
  15,858 pins over, in both modes; every port-skew item passed.
- record: cell area 11,571 um2 against the recorded 11,314 (within 226), and 17,344 excepted
  endpoints against 17,053; the record holds release 1.2's figures, and a new release records
  its own with ``--record``.
- Passed among the 26: equiv, rtl, crossings (the drop flag's new synchroniser entry among
  them), gatesim, slack (setup +15.093 ps at SS), electrical (its port_buffers item: 0 ports
  meet logic with no buffer or pad between, although global placement had removed
  input1005 of ``scan_in[7]``; the placement's repair had buffered that net again), drc, lvs, ir.
- Not applicable: lock (the clone has no locked limits), frozen, antenna, rebuilt, levels,
  faults.

The project's clock report part failed on core_clk at SS, as in the table above. The run was
ended before its remaining parts (the Gray report, the failure tests, metrics and the scan
flush) at the session's landing time; they have no result.

5. Floorplan of the final RTL
=============================

fp-1 and fp-2 are ``make floorplan BUILD=... THREADS=4`` in a scratch worktree of the named
commit, run to read the utilisation of each RTL without a whole flow:

=====  =======  ================================================  ======================
Run    Commit   RTL                                               Floorplan
=====  =======  ================================================  ======================
fp-1   7411370  faults 1, 2 and 4 to 7 repaired                   cells 9,954.3 um2,
                                                                  52.9% of the core
fp-2   0d89c74  fault 3 too (gap flag, 16 entries a lane)         cells 10,058.8 um2,
                                                                  53.3%: MISSED
=====  =======  ================================================  ======================

Macros are 5,196.6 um2 in both. The RTL of the later commits is fp-2's.

6. What the next layout needs
=============================

- The RTL of the current commit, with the buffer-level search limit and the gap flag: its
  floorplan stage fills 53.3% of the core, above 53%.
- core_clk's tree: insertion at SS above 350 ps in final-11 and in this trial, and clock-pin
  slew at TT over 60 ps on 15 deskew slot pins.
- scan_clk in shift mode: both limits missed by far; the scan_clk net to the ten muxes is not
  balanced.


7. Tree-stage runs e1 to e4
===========================

The sign-off run of make-signoff-3 failed the clocks check on one net: the leaf buffer
``clkgate_leaf_41606`` (BUFx16f), below the clock gate of 16 deskew slot flops, drove them over
a box of 16.1 x 39.7 um from a point beside that box, and the routed wire gave 75.5 ps of slew at
SS and 70.8 ps at TT at the farthest flop, against 60 ps at TT. The tree stage had sized that leaf
for 47.5 ps, its estimate on placement wires, within the stage's limit of 50 ps. Over the 297
small-gate leaves of that run, the routed slew at SS was 0.62 to 1.59 times the tree stage's
estimate (median 1.05); the clock wire layer of the estimate (M2, M3, M5 or the platform's
figure) changed the estimate by less than 0.3 ps. Eight leaves had more than 58 ps at SS after
routing. The estimate, not the leaf's size or place alone, is what the limit must allow for.

The tree stage now holds the sinks of a small-gate leaf to 36 ps at SS on estimated wires
(36 x 1.59 = 57 ps), and a leaf that misses it at its largest size splits its sinks in halves,
each half with a leaf at its centroid, down to two sinks a leaf; the gate keeps its limit of
50 ps at its leaves' inputs (commit b30b71d).

The runs below are the tree stage alone (``flow/cts.tcl``, 4 threads) on make-signoff-5's placed
database (commit 44a776e, the final RTL), each from a scratch worktree: e1 at commit b30b71d, e3
at commit b8836d3, e2 and e4 at those commits with the one-line edit that the table names left
uncommitted (e2: BUFx16f added to ``clock_buffers``; e4: a ``clock_cluster_buffer`` of BUFx24),
since neither was kept. Base is
make-signoff-5's own tree stage. Mean is the mean late arrival at SS of the slowest branch
(``core_tap_gates_q1``, the small gates of one quadrant, 1,366 clock pins), to which the stage
pads every other tap; the clock report columns are the project's clock report on the tree
stage's database with placement parasitics, core_clk at SS.

=====  ========================================  =========  =======  =======  ==========  =========
Run    Change                                    Mean of    Leaf     Hold     core_clk    Repaired
                                                 slowest    splits   buffers  insertion   setup SS
                                                 branch                       / skew
=====  ========================================  =========  =======  =======  ==========  =========
base   none (commit 44a776e)                     354.6 ps   4        1,418    384.2 ps /  +9.6 ps
                                                                              61.8 ps
e1     sink limit 36 ps, repeated halving        355.7 ps   63       1,467    384.2 ps /  +10.5 ps
                                                                              61.9 ps
e2     e1 and BUFx16f for the tree builder       355.7 ps   63       1,886    381.5 ps /  +10.2 ps
                                                                              59.3 ps
e3     e1 and at most 12 gates a cluster buffer  349.8 ps   63       1,546    387.2 ps /  +9.7 ps
       (24 before)                                                            62.6 ps
e4     e3 and BUFx24 cluster buffers             352.6 ps   63       1,477    384.2 ps /  +1.6 ps
                                                                              70.7 ps
=====  ========================================  =========  =======  =======  ==========  =========

In e1 the slowest branch's latest flop, ``u_deskew.slot_data[1692]``, had its clock at 380.2 ps:
the scan clock mux and the small-gate root at 82.2 ps, two trunk repeaters and the tap at
222.2 ps, a cluster buffer driving 22 gates (64.5 fF, 65 ps of slew) at 261.8 ps, an ICGx5 at
328.5 ps, its leaf at 376.2 ps. With at most 12 gates a cluster (e3) that branch's mean fell by
5.9 ps, but another small-gate branch rose and the latest clock pin came 3.0 ps later; BUFx24
cluster buffers (e4) gained nothing on the slowest branch and cost setup; a BUFx16f in the tree
builder's list (e2) took 2.7 ps off the latest clock pin and added 419 hold buffers. The sink limit is e1's purpose and the cluster limit of e3 went into commit b8836d3 with
it; neither brings core_clk's insertion at SS near 350 ps, which stays a miss: the small-gate
branch has a trunk of three hops and four levels below its tap, and the balance pads every other
branch to its mean. The routed result of both changes is make-signoff-6's (section 9).

8. make-signoff-5: the final RTL with the earlier tree stage (commit 44a776e)
=============================================================================

``make signoff`` of commit 44a776e in a fresh clone with an empty HOME, started at 20:45 UTC,
4 threads a stage and 8 in the detailed router. Its RTL is release 1.4's (the RTL of every later
commit is the same); its tree stage is the one before section 7's changes. It ended after 9,969 s
with ``make signoff FAIL``: parts check-utilisation, signoff-run, signoff-clock-report and
signoff-clock-report-shift failed or were not run; four-state-reset, final, the Gray report, both
failure tests, metrics, the scan flush and its failure test passed.

==============  ===========================================================================
Stage           Figures
==============  ===========================================================================
floorplan       cells 10,058.8 um2, macros 5,196.6 um2, 53.3% of the core: MISSED (53%)
tree            slowest branch 354.6 ps; repaired setup +9.6 ps SS, hold +7.0 ps SS and
                +3.4 ps FF; 1,418 hold buffers
global route    no overflow; repaired setup 0.0 ps SS, hold +0.1 ps FF; 99 hold buffers
route           0 violations, 1,956.9 s
ECO, first      routed -28.8 ps SS, hold -4.4 ps FF, 55 pins over their slew limit;
                repaired +15.2 ps SS, +5.0 ps FF; 423 nets rerouted in two sessions
ECO, second     routed +14.4 ps SS, hold +0.3 ps FF: no repair
final           extracted +14.4 ps SS, +253.7 ps FF; hold +16.0 ps SS, +0.3 ps FF
==============  ===========================================================================

The whole sign-off run (part signoff-run, 1,769 s)::

    SIGNOFF FAIL rxeq (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- clocks: clock-pin slew at TT 71.39 ps against 60 ps at ``u_deskew.slot_data[487]``, 14 of
  15,830 pins over, in both modes: the fault of make-signoff-3 on another deskew leaf.
- record: 17,316 excepted endpoints against the recorded 17,053 (2% allowed); release 1.2's
  figures. Cell area 11,491 um2 was within 2% of the recorded 11,314.
- Passed among the 26: slack (setup +14.359 ps at SS, hold +0.325 ps), equiv, gatesim, bench
  (24 of 24), coverage, mutants, crossings, electrical, drc, lvs, ir, power.

The project's clock report (extracted parasitics): core_clk 368.6 ps of insertion and 73.8 ps of
skew at SS, 235.7 ps and 57.2 ps at FF; every rx_clk and reg_clk within both limits at both
corners (at most 324.9 ps and 33.8 ps, rx_clk3 and rx_clk0 at SS). The scan_clk report was not
run in the make: its part depended on the functional report's part, which failed on core_clk.
It was run afterwards from the main checkout on this run's final database and SPEF
(``make clock_report_shift STAGE=final PARASITICS=extracted BUILD=...``, commit 78aefac, which
also drops that dependency): 678.4 ps and 333.1 ps at SS, 418.6 ps and 216.7 ps at FF, against
350 ps and 80 ps. Gray report PASS at SS and FF; metrics: 70,374 standard cells, SLVT 697
(1.0%); scan flush PASS.

9. make-signoff-6: release 1.4's layout (commit 1fb6aa4)
========================================================

``make signoff`` of commit 1fb6aa4 (the final RTL, section 7's tree stage) in a fresh clone with
an empty HOME, started at 21:51 UTC, 4 threads a stage and 8 in the detailed router. Every stage
up to placement equals make-signoff-5's (same inputs); the tree stage equals run e3.

==============  ===========================================================================
Stage           Figures
==============  ===========================================================================
floorplan       cells 10,058.8 um2, macros 5,196.6 um2, 53.3% of the core: MISSED (53%)
tree            slowest branch 349.8 ps; 63 leaf splits; repaired setup +9.7 ps SS, hold
                +15.1 ps SS and +3.4 ps FF; 1,546 hold buffers
global route    no overflow, 229 s; repaired setup 0.0 ps SS, hold +0.3 ps FF; 111 hold
                buffers
route           0 violations; 1,997.8 s (detailed route 1,869 s on 8 threads)
ECO, first      routed -26.0 ps SS, hold -5.3 ps FF, 68 pins over their slew limit; repaired
                +16.2 ps SS, +5.0 ps FF; 455 nets rerouted in two sessions
ECO, second     routed +15.9 ps SS, hold -1.3 ps FF, 3 pins over their slew limit;
                repaired hold +5.0 ps FF; 30 nets rerouted
final           extracted +15.9 ps SS, +263.2 ps FF; hold +19.4 ps SS, +5.0 ps FF
==============  ===========================================================================

The whole sign-off run (part signoff-run, 1,802 s)::

    SIGNOFF FAIL rxeq (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- clocks: PASS, 37 of 37 items. Clock-pin slew at TT at most 54.1 ps on the route stage's
  database (a query of every flop and macro clock pin with the route stage's SPEF), against
  71.4 ps in make-signoff-5: the sink limit of section 7 holds after routing.
- electrical: slew at SS over 200 ps on three pins of one net in both modes:
  ``clkbuf_0_g_lane[3].u_cap_hi.wclk/A`` 236.7 ps and ``delaybuf_0_rx_clk3/A`` 234.6 ps. The net
  is the output of lane 3's clock mux, an AO21x1 at (44, 70) um, to the root buffer of the
  capture macro write tree at (91, 47) um and a delay buffer beside the mux; 16.2 fF of wire.
  The same net had 10.6 fF and 165.0 ps in make-signoff-5, whose route took a shorter path. The
  eight lane clock muxes are AO21x1 and drive such nets at 52 to 237 ps in both runs; the tree
  stage upsizes and relieves core_clk's mux only. The ECO stages do not repair clock nets, and
  the second one reported the three pins and went on.
- record: 17,316 excepted endpoints against the recorded 17,053; release 1.2's figures.
- Passed among the 26: slack (setup +15.873 ps at SS, hold +5.017 ps), equiv, gatesim, bench
  (24 of 24), coverage, mutants, crossings, clocks, drc, lvs, ir, power.

The project's clock report (extracted parasitics): core_clk 374.5 ps of insertion and 72.5 ps of
skew at SS (make-signoff-5: 368.6 ps and 73.8 ps), 234.2 ps and 50.8 ps at FF; rx_clk3 359.3 ps
of insertion at SS, over 350 ps, from the slow mux net above (324.9 ps in make-signoff-5); every
other rx_clk and reg_clk within both limits at both corners. The cluster limit of section 7
lowered the slowest branch's mean but not the latest clock pin, as the tree-stage report had
shown (387.2 against 384.2 ps).

The layout picture is ``release-1.4/make-signoff-6-layout.png`` (70,711 instances, no router
marker). ``release-1.4/make-signoff-6-summary.txt`` holds excerpts of the run: the part summary,
the floorplan report, the sign-off run's check lines, the clock reports, and the worst setup path
at SS (+15.9 ps, an engine product to sum) and worst hold path at FF (+5.1 ps, between two deskew
slot flops) of the sign-off timing reports.

Run record-ms6 is the whole sign-off run again, from the main checkout at commit 78aefac (the
same RTL, bench and constraints) on this run's build folder, with ``--record``
(``signoff run signoff/rxeq.toml -j 6 -D build=build/ms6 --record``)::

    SIGNOFF FAIL rxeq (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed there (the main checkout has the locked limits); electrical failed on the same three
pins. It wrote this layout's figures into ``runs/signoff.csv`` (cell area 11,529 um2, 17,316
excepted endpoints, setup +15.873 ps, hold +5.017 ps, 682,766 um of wire, 157.9 mW); the file
was not committed, since the layout is not signed off, and keeps release 1.2's figures.

9a. Lane clock mux buffers (run e5)
===================================

The tree stage now places a BUFx12 beside each lane clock mux; the buffer takes the mux's loads,
the roots of the lane's trees, and the mux drives the buffer alone (commit c0a2c5c). Run e5 is
that tree stage alone on make-signoff-5's placement (the placement of make-signoff-6 too), read
with placement parasitics at SS against make-signoff-6's own tree stage:

=========================================  ======================  ======================
Figure                                     make-signoff-6 (tree)   e5
=========================================  ======================  ======================
slew at the lane mux outputs' loads        59.5 to 186.5 ps        21.0 to 26.6 ps
slew at the new buffers' loads             --                      14.0 to 37.1 ps
rx_clk0-7 insertion at SS (clock report)   233.0 to 332.5 ps       229.9 to 270.8 ps
core_clk insertion / skew at SS            387.2 / 62.6 ps         387.2 / 62.6 ps
repaired setup SS; hold SS / FF            +9.7; +15.1 / +3.4 ps   +9.7; +15.1 / +3.4 ps
hold buffers                               1,546                   1,543
=========================================  ======================  ======================

Routed, make-signoff-6's mux nets had 54 to 237 ps. Run m7 takes e5's tree database through the
rest of the flow (section 9b).

9b. Run m7: the flow from e5's tree (stopped in the second ECO pass)
====================================================================

``make final THREADS=4`` in a worktree of commit c0a2c5c (the lane clock mux buffers) on a copy
of make-signoff-6's build folder, with e5's tree database in place of the tree stage (the stage's
input hash written for that commit first, so that make started at global route). Started at
00:57 UTC and stopped by the tool at 02:14:

=================  ========================================================================
Stage              Figures
=================  ========================================================================
global route       no overflow, 247 s; repaired setup -0.7 ps SS, hold +0.2 ps FF; 112 hold
                   buffers
route              0 violations, 2,055.2 s. Lane mux outputs 20.8 to 26.7 ps and the new
                   buffers' loads 13.8 to 33.1 ps of slew at SS (route stage's SPEF);
                   flop and macro clock pins at most 51.1 ps at TT
ECO, first         routed -29.3 ps SS, hold -3.0 ps FF; repaired +15.1 ps SS, +5.0 ps FF; 450
                   nets rerouted in one session, 0 violations
ECO, second        read the first pass's layout: routed +9.8 ps SS, hold -0.4 ps FF, 0 pins
                   over their slew limit; then OpenROAD stopped with signal 11 in the setup
                   repair (``rsz::VTSwapSpeedMove::doMove``, ``odb::dbInst::swapMaster``,
                   ``grt::GlobalRouter::addDirtyNet``)
=================  ========================================================================

The run has no final database and no sign-off run. With the buffers the lane clock mux nets
stayed far inside the 200 ps transition limit after routing, and no pin was over its slew limit
after the first ECO pass. The crash is in the tool's setup repair on a routed database with a
global route callback; it was not traced, and whether a second run repeats it was not tried.

9c. Probes cA, cB and cE: the second ECO pass's crash
=====================================================

Each probe runs the second ECO pass's repair session alone (``flow/eco.tcl`` with ECO_IN=eco,
ECO_OUT=eco2, 4 threads) on a copy of run m7's first-pass database and its extraction, at commit
8fa3f6a's flow:

=====  ======================================================  ==========================================
Probe  Change                                                  Result
=====  ======================================================  ==========================================
cB     none                                                    signal 11 after 309 s, at the setup
                                                               repair's first move, as in m7
cA     setup repair with ``-skip_vt_swap -skip_crit_vt_swap``  signal 11 after 330 s: ``rsz::SizeUpMove``,
                                                               ``odb::dbInst::swapMaster``,
                                                               ``grt::GlobalRouter::addDirtyNet``
cE     setup repair only when setup misses at SS               no crash, 371 s: 17 hold buffers, hold at
                                                               FF from -0.4 to +5.0 ps, setup at SS
                                                               +9.8 ps unchanged; ``eco2_pre`` written
=====  ======================================================  ==========================================

The crash follows any cell swap of the setup repair in that session, not the Vt swap alone. A
session that only reads the same database and swaps 51,538 cells from LVT to RVT through
``dbInst::swapMaster`` did not crash, so the global route callback that fails is set up inside the
stage's session; which command sets it up was not found (the tool's source is not on this machine).
The stage now runs the setup repair only when setup misses at SS (commit 8aad836, merge b43e137):
the margin of 15 ps exists so that a repair's reroute keeps setup met, and setup was met. A
second pass that misses setup still runs the setup repair and may meet the same crash; this is
listed as a weakness.

9d. Run m7b: m7 completed with the new ECO stage, and its sign-off run
======================================================================

``make final THREADS=4`` in a worktree of commit 8aad836 (the ECO stage's setup repair only on a
setup miss) on a copy of m7's build folder; the ECO stage's input hash was written for that commit
first, so that make started at the second ECO pass, on m7's first-pass database. Started at 03:28
UTC, final database at 03:51:

=================  ========================================================================
Stage              Figures
=================  ========================================================================
ECO, second        routed +9.8 ps SS, hold -0.4 ps FF, 0 pins over their slew limit; no
                   setup repair (setup met); 17 hold buffers, hold +5.0 ps FF; 34 nets
                   rerouted in one session, 0 violations, 772 s
final              extracted +9.8 ps SS setup, +5.0 ps FF hold; GDS written
=================  ========================================================================

Sign-off run m7b-signoff, ``signoff run signoff/rxeq.toml -j 6`` from that worktree on m7b's
database (no ``--record``), 2,596 s: **SIGNOFF FAIL** with 27 checks passed and one failed,
record (excepted endpoints 17,316 against release 1.2's recorded 17,053). Electrical passed: worst
slew 189.4 ps at SS against 200 ps, 0 pins over; the lane clock mux nets no longer appear. The lock
check was not applicable in that worktree (it finds no locked limits outside the main checkout).
The project's clock report on the same database (``make clock_report STAGE=final
PARASITICS=extracted``): core_clk 366.0 ps of insertion and 66.4 ps of skew at SS (FAIL against
350 ps), every rx_clk at most 275.2 ps (rx_clk3; 359.3 ps in make-signoff-6), reg_clk 136.6 ps;
at FF every domain passes (core_clk 230.9 ps).

m7b's RTL is make-signoff-6's, before the two area changes of section 11; it is a trial of the
flow, not the release's layout.

9e. core_clk's latest clock pins after routing (m7b)
====================================================

A timing session at SS on m7b's final database and extraction (the project's report set-up,
``scripts/report_common.tcl``, one thread) listed core_clk's 10,282 clock pins by late arrival:
150 pins between 360 and 366.0 ps, 623 between 350 and 360 ps, and the rest from 299.6 ps up.
The latest are deskew slot flops of lane 3 (``u_deskew.slot_data[1818]`` at 366.0 ps); their
clock path:

==========================================  ================  ======  ===============
Driver                                      Cell              Fanout  Arrival at its
                                                                      load, ps
==========================================  ================  ======  ===============
core_clk's clock mux                        AO21x2            3       42.8
trunk root of the gate branches             BUFx24            2       90.5
trunk repeater ``core_tap_gates_q0_r1``     BUFx24            1       133.1
balance pad ``clkpad_72819_0``              BUFx4             1       167.7
tap ``core_tap_gates_q0``                   BUFx16f           1       224.6
cluster buffer ``core_tap_gates_q0_c0``     BUFx16f           28      270.1
pair clock gate of lane 3, slot 2, pair 1   ICGx5             1       321.7
leaf buffer ``clkgate_leaf_41532``          BUFx16f           16      366.0
==========================================  ================  ======  ===============

The tree stage balanced its branches on estimated wires: it padded this branch (quadrant 0's
small gates, 2,994 clock pins) by one pad, since its estimate (333.7 ps) lay below that of
quadrant 1's small gates (1,366 clock pins, 349.8 ps, the stage's balance target; tree-stage run
e5's report), and after routing it is the latest. Other branches end within 2 ps of it (``g_lane[7].u_ebuf.rd_bin[3]`` at 364.3 ps, below
quadrant 2's flop tap and its four pads), so removing one pad would not bring the insertion near
350 ps. Meeting 350 ps needs the balance target itself about 20 ps lower: the small-gate branch
takes about 48 ps in its trunk repeaters, 45 ps in a cluster buffer of up to 28 loads, 50 ps in
the clock gate and 44 ps in the leaf. This is the reading for the next tree change; no run has
tried it.

10. Where the cell area goes
============================

Synthesis and floorplan-stage runs of commit 1fb6aa4's RTL and of variants, in scratch worktrees
outside the repository, read where the 0.3 point over 53% comes from. Meeting 53.0% needs cells
of at most 9,981.9 um2 at scan size, 76.9 um2 below the 10,058.8 um2 of fp-2 (which the baseline
run of this series reproduced exactly). Nothing below went past the floorplan stage: the timing
figures are a pre-placement estimate at SS with ideal clocks, not a sign-off figure, and no
variant is in the repository.

Cell area at the floorplan by unit, um2 (release 1.3 is commit 090f681's RTL with ECO 1's patch):

================  =========  ===========  ===========  ================================================
Unit              1.3        1.4          Change       Cause
================  =========  ===========  ===========  ================================================
elastic buffers   1,444.2    1,523.0      +78.8        160 flops: the gap bit of 16 entries a lane,
(8)                                                    the dropped-write flag, its synchroniser and
                                                       the level flag
engines (4)       2,849.3    2,870.2      +20.9        none in the RTL: the mapper's result moves
                                                       with unrelated changes (an unused wire in the
                                                       lane front end moved the engines by 13.4 um2)
capture read      672.1      690.8        +18.7        two AND terms, the rest the mapper's
deskew            2,574.7    2,586.7      +12.0        11 flops
lane front ends   1,440.1    1,450.1      +10.0        16 flops
(8)
training control  131.9      137.1        +5.2         8 flops (one slot bit a lane)
total             9,911.8    10,058.8     +147.0       52.8% and 53.3% of the core
================  =========  ===========  ===========  ================================================

Flops are 5,770.3 um2 of the cells (57%). The kit's scan flop gives its value on QN only, and
10,161 INVx1 (444.4 um2) follow flop outputs: 2,433 of them sit between a flop and only another
flop, a macro or a port (1,752 in the lane front ends, ``adc_q`` to ``cap_wdata`` to the capture
macros), and 4,096 after the deskew's slot flops.

Measured changes (cell area change; utilisation; pre-placement worst slack where read):

- Elastic buffer entry of 19 bits: the lane front end writes the ordered-set flag (``sblk`` and
  sync header 01b) in place of the two sync bits, which the deskew uses for nothing else:
  -72.0 um2, 53.02%, a miss alone.
- Deskew slot flops holding the inverted beat: -155.6 um2, 52.73%.
- Both: -250.0 um2, 52.40%; 11 of 11 bench runs passed on a scratch build; no mutants drawn.
- Synthesis mapping flops on the register-to-register paths named above with the value on QN and
  the inverter before D: -348.6 um2, 52.05%; the sign-off equivalence check of that netlist was
  not run.
- ABC scripts for area: -38.9 to -52.3 um2 (53.13% and 53.09%) and one (-341.1 um2) that missed
  timing by 86 ps; the delay target changed nothing.
- Low-drive xp cells: -150.4 um2 with XOR and XNOR alone, more with all of them, at a timing and
  pin-access cost; the kit's platform bars them.

The two RTL changes are the next attempt at the target: each keeps the function, and together
they meet 53% by a margin larger than the mapper's noise of 20 to 30 um2. They need the bench,
the documents of the elastic buffer entry (specification, section 4) and a new layout.

11. make-signoff-7 to make-signoff-10: release 1.4's final layout
=================================================================

Each is ``make signoff`` of the commit named in a fresh clone with an empty HOME, 4 threads a
stage and 8 in the detailed router.

make-signoff-7, commit b43e137 (release 1.4's RTL before the area changes, with the lane clock
mux buffers and the ECO stage of section 9c), started at 03:27 UTC, ended after 12,373 s with
``make signoff FAIL``. Its tree database equals e5's and m7's byte for byte, and its final DEF
equals m7b's byte for byte (sha256 5463ea45...). Parts: four-state reset, final (8,330 s), the
Gray report, both failure tests, metrics, the scan flush and its failure test passed. Failed:
check-utilisation (0.533), the sign-off run (SIGNOFF FAIL, 27 passed, record failed, as m7b's),
the clock report (core_clk 366.0 ps of insertion and 66.4 ps of skew at SS; rx_clk3 275.2 ps)
and the shift-mode clock report (scan_clk 669.8 ps and 333.4 ps at SS, 409.3 ps and 208.9 ps at
FF). It is the fallback layout of release 1.4's function if make-signoff-10 fails.

make-signoff-8, commit 5acac48 (the two area changes of section 10 merged, with the ECO stage of
section 9c): the floorplan holds cells of 9,813.4 um2 at scan size, 0.524 of the core, against
0.533 before. The run stopped at global route after 3,458 s: setup at SS -105.2 ps and hold at
FF -13.4 ps, below the stage's stop limits of -20 ps and -10 ps. One endpoint missed both:
``g_lane[5].u_ebuf.u_rd_gray_sync.stage1[1]``'s scan input, the first flop of lane 5's scan
chain in placement order. Its scan input comes from ``scan_in[5]``, whose input delay counts from
rx_clk5, and the SDC's 700 ps max delay from core_clk and the rx_clks to the Gray pointers' first
stages is set on the cells, so it timed the port's path too: required 678.4 ps, arrival 783.6 ps.
The new RTL changed the placement order of lane 5's flops; in make-signoff-6 the chain started on
``g_lane[5].u_ebuf.wdropped``. The scan stitch now keeps synchroniser first stages off both ends
of a chain (merge f9395a6).

make-signoff-9, commit 2641bcd, carried a first version of that change that only moved a stage
off a chain's end (its commit message read the cause so; it was wrong). Its chain report showed
lane 5's chain still starting on the same stage, and the run was ended (its process group
killed) during gplace, after 11 minutes.

make-signoff-10, commit f9395a6 (the area changes, the ECO stage of section 9c and the stitch
change), started at 05:20 UTC. Lane 5's chain now starts on ``u_rd_gray_sync.q[1]``, the
synchroniser's second stage. Flow: global route without overflow, repaired setup +0.1 ps at SS
and hold +5.0 ps at FF with 140 hold buffers; route 0 violations (2,404 s); first ECO pass routed
-10.6 ps SS, 102 pins over their slew limit, 237 cells changed, 482 nets rerouted; second pass
read -10.1 ps SS and -7.5 ps FF hold, ran the setup repair (no crash) and changed 33 cells;
final +15.1 ps setup at SS and +5.0 ps hold at FF on extracted wires. Parts:

==========================  ======  ====================================================
Part                        Result  Figures
==========================  ======  ====================================================
four-state reset            PASS    139 s
final                       PASS    8,330 s
check-utilisation           PASS    cells 9,813.4 um2 at scan size, 0.524 of the core
signoff-run                 FAIL    SIGNOFF FAIL, 26 passed; electrical and record failed
clock report                FAIL    core_clk 399.5 ps of insertion, 75.5 ps of skew at
                                    SS; every rx_clk and reg_clk within both limits
                                    (at most 278.7 ps, rx_clk5; skew at most 67.6 ps)
clock report, shift mode    FAIL    scan_clk 727.8 ps and 391.2 ps at SS, 438.2 ps and
                                    248.5 ps at FF
Gray report                 PASS
both failure tests          PASS    clock report 239 s, Gray report 157 s
metrics                     PASS
scan flush, failure test    PASS    535 s and 566 s
==========================  ======  ====================================================

The run ended at 08:50 UTC after 12,627 s with ``make signoff FAIL``: signoff-run,
signoff-clock-report and signoff-clock-report-shift.

Electrical: one pin over the 200 ps transition limit at SS, ``place13779/A`` at 207.6 ps. Its
net is driven by ``load_slew17856`` (BUFx2), a buffer that the first ECO pass inserted, over
27.7 fF of wire to two loads. A timing session at SS with the flow's own extraction (the
project's report set-up, one thread) gives 207.6 ps at ``place13779/A`` and 189.2 ps at the
buffer's output, on the second pass's input (``eco.odb`` with ``eco.spef``) and on the final
database alike: the flow and the sign-off command agree. The second pass reported this pin as
its one pin over the limit on the routed wires; its electrical repair (``repair_design`` with a
5% margin) found 4 violations and inserted 3 buffers in 4 nets, left this net unchanged, and the stage went
on. Why the repair passed over the net was not traced; that it judged the net by its driver's
slew, under its 190 ps target, is a reading, not a finding. The record's figures moved
with the new RTL and layout: 57,222 cells after synthesis (61,034 recorded), 708,300 um of wire,
17,188 excepted endpoints.

core_clk: the tree stage's balance target is quadrant 1's small-gate branch, which holds 3,556
clock pins here (mean 386.7 ps on the stage's estimate) against 1,366 in make-signoff-7's
placement (349.8 ps); the deskew's slot gates fell into that quadrant's branch. Insertion at SS
rose from 366.0 to 399.5 ps.

Run record-ms10 is the sign-off run from the main checkout at commit cebffc9 (the same RTL, bench
and constraints) on make-signoff-10's build folder with ``--record``
(``signoff run signoff/rxeq.toml -j 6 -D build=build/ms10 --record``), from 07:41 to 08:30 UTC beside
make-signoff-10's own parts::

    SIGNOFF FAIL rxeq (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed, electrical failed on the same pin. The 14 figures it wrote into ``runs/signoff.csv``
(cell area 11,285 um2, 708,300 um of wire, 158.19 mW, setup +15.061 ps, hold +4.855 ps, 17,188
excepted endpoints) are not committed, since the layout is not signed off.

CI run ci-m, ``.ci/run`` in a fresh clone of commit f9395a6 with an empty HOME: CI PASS after
716 s; coverage 99.473% of lines and 98.675% of branches; mutants 27 of 30 and 17 of 20.
