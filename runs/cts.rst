===========================================
Chromite-RXEQ clock tree and route runs
===========================================

1. Runs
=======

All runs start from a copy of the placed database of run place-2 and use the clock tree and route
stages of the flow (``flow/cts.tcl``, ``flow/route.tcl``) as committed with this record. The
route runs were started with the openroad command directly, not through make.

========  =========  ==============================  ==============================  ===========
Run       Stage      Setup WNS, SS                   Hold WNS, SS / FF               Overflow
========  =========  ==============================  ==============================  ===========
cts-1     cts        superseded: lane pair 0's rclk  -                               -
                     leaf had 355.8 ps of slew
cts-2     cts        -88.7 ps built, +9.2 ps         -96.4 / -55.1 ps built,         -
                     repaired, TNS 0                 +5.2 / +1.3 ps repaired
route-1   grt        -                               -                               143, stopped
route-2   grt        -103.9 ps after repair          -141.0 ps at FF                 0
route-3   grt        -108.5 ps after repair          -186.8 ps at FF                 0
========  =========  ==============================  ==============================  ===========

2. cts-2
========

The tree builder builds the register trees; the 18 macro clock pins are taken off before it runs
and hung afterwards on 17 leaf buffers (each lane's two rclk pins, each lane's two wclk pins, the two
single-port macros), each placed and sized so that its arrival lies nearest its clock's mean flop
arrival, within 80 ps of slew at SS. The macro leaves land within 5.2 ps of their clock's mean.
Repair at SS and FF together added 5,799 hold buffers, most on scan SI paths.

The clock report (``scripts/clock_report.tcl``, placement parasitics) and the Gray bus report
(``scripts/gray_report.tcl``) on cts-2 give:

============  ================================  ================================
Domain        SS insertion / skew               FF insertion / skew
============  ================================  ================================
core_clk      513.2 / 83.0 ps, FAIL             297.0 / 51.5 ps, pass
rx_clk0 - 7   at most 336.8 / 57.3 ps, pass     pass
reg_clk       126.8 / 1.1 ps, pass              69.8 / 1.1 ps, pass
Gray buses    worst path 134.2 ps, worst        pass
              spread 122.0 ps, pass
============  ================================  ================================

core_clk misses both limits at SS. Its insertion breaks down as 40 ps of port driver, 55 ps of the
scan clock mux (an AO21), about 120 ps of delay buffers that the tree builder added to balance the
flops against the clock-gated branches, and about seven buffer levels. The placed trunk that the
specification's section 11.2 calls for is not built yet; it is the next step. Both report scripts
were seen to fail: the clock report on a database with lane pair 0's rclk leaf fed from the root
(148.3 ps of skew at FF) and with tighter limits, the Gray report with tighter limits.

Files: ``cts-2/cts_excerpt.txt`` (macro leaves and slack), ``cts-2/clock_report_cts_SS.txt`` and
``_FF``, ``cts-2/gray_report_cts_SS.txt`` and ``_FF``.

3. route-1 to route-3
=====================

With a quarter of each layer held back, global routing left 143 overflows in the deskew region
after 30 rounds (route-1). With 0.15 it routed without overflow. Timing at global route then missed
setup by about 97 ps at SS and hold by about 88 ps at FF, and the repair at global route made both
worse after the incremental reroute (route-3: -108.5 ps and -186.8 ps). The stage's guard stopped
before detailed routing, as it should with timing that far off. The cause is not found. No
detailed route, DRC count, GDS or sign-off run exists yet.

4. cts-4: a fourth attempt on core_clk
======================================

The scripted trunk of runs final-2 to final-4 leaves core_clk at 404.5 ps of insertion and
103.3 ps of skew at SS (limits 350 ps and 80 ps). Runs cts-4A to cts-4G built the tree stage alone
on run final-3's placement (4 threads) to find the cause and try changes before any route. They
ran in their own build folder; the scripts of run G are commit a2477fc on branch cts-4, which is
not on main.

Calibration: the clock report on final-3's own tree-stage database, placement estimate, against
its routed figures (extracted):

================  ============  ========  ==========  ========
core_clk           insertion    mean      earliest    skew
================  ============  ========  ==========  ========
SS, tree stage     413.9 ps     369.1 ps  323.7 ps    90.2 ps
SS, routed         404.5 ps     349.7 ps  301.3 ps    103.3 ps
FF, tree stage     268.7 ps     233.1 ps  209.6 ps    59.2 ps
FF, routed         256.8 ps     217.0 ps  191.7 ps    65.1 ps
================  ============  ========  ==========  ========

At SS the tree-stage figure reads insertion 9.4 ps high and skew 13.1 ps low: routed, the
branches with long trunk legs came out 20 to 25 ps faster than estimated, the padded branches only
12 to 15 ps faster.

Cause, read from final-3's routed tree at SS:

- The small-gate branch is the slowest, and every other branch is padded up to it with BUFx4
  pads of 26 to 38 ps each (up to four a branch). Its latest sink (``u_deskew.slot_data[606]``,
  403.7 ps) passes the mux (35.8 ps), the root (34.9), two trunk repeaters (37.7 and 29.9 with
  their wires), a pad (32.5), the gate tap (25.6), a cluster buffer (34.0), the pair gate ICGx5
  (50.7, with 84.8 ps of slew at its clock input after 20.1 ps of wire) and its leaf BUFx8
  (54.9).
- The earliest sink (a free flop of quadrant 0, 301.3 ps) passes the mux, the root, one
  repeater, the tap and four tree levels of 29 to 32 ps.
- The legs of 180 and 184 um to the small-gate taps took a second repeater at the 90 um hop.
- Each flop tap drove only the tree builder's root buffer below it, two levels where one does;
  the large gates the same.
- Pads were measured before their new nets had wire estimates, and a pad could overshoot the
  target (gate ``g_r1[4]``: 11.7 ps past it at the tree stage, 387 to 400 ps routed).
- The deskew pair gates stand 47 to 74 um from their flops; the 170 gates more than 30 um away
  average 366.3 ps at the tree stage against 351.7 ps for the rest, and set the latest sinks.

Runs (figures: core_clk insertion / mean / earliest / skew in ps at the tree-stage estimate; the
stage's own slack after repair; hold buffers added by the stage):

=====  ======================================  =========================  =========================  ======================  ========
Run    Change                                  SS                         FF                         Setup SS / hold SS /    Hold
                                                                                                     hold FF (ps)            buffers
=====  ======================================  =========================  =========================  ======================  ========
A      every gate moved to its flops; tap      stopped during the setup   -                          -253.0 before repair    -
       takes its tree's root                   repair
B      tap and large-gate root merge;          418.6/379.6/332.6/86.0     259.9/240.5/214.5/45.5     +10.2 / +10.9 / +3.7    2,151
       100 um hop
C      B with 90 um hop, 30 ps gate slew       413.1/382.4/331.1/82.1     264.3/242.1/212.2/52.1     +9.3 / +5.2 / +3.6      2,422
D      B with pads added in rounds, wires      385.6/359.3/332.6/53.0     255.6/228.7/205.7/49.8     +9.6 / +15.8 / +3.7     2,054
       estimated after each round
E      D with 169 far gates moved              397.0/372.7/333.1/63.9     255.9/235.1/213.3/42.6     +8.9 / +14.5 / +3.6     1,985
F      E with 110 um hop                       384.7/357.4/337.6/47.1     248.6/227.4/205.0/43.6     +9.3 / +12.4 / +2.6     1,975
G      D with 65 ps slew at the macro leaves   385.6/359.3/332.6/53.0     255.6/228.7/205.7/49.8     +9.6 / +15.8 / +3.7     2,046
=====  ======================================  =========================  =========================  ======================  ========

final-3's own tree stage: +9.5 / +9.9 / +3.6 ps and 2,222 hold buffers. Every rx_clk and reg_clk
passes in runs B to G with final-3's figures. Moving the far gates (E, F) gained no insertion and
took the worst setup before repair from -141.5 to about -290 ps; in E the moved gates joined the
quadrant 1 tap, whose leg passed 200 um and took two repeaters again. G keeps D's structure and
limits the macro leaves' slew, since D read 66.9 ps of clock slew at TT on the result RAM's clock
pin with the placement estimate (G: 56.7 ps; final-3: 58.9 ps on the same estimate).

Run G skew passes with margin at the tree stage; insertion is 35.6 ps over. Calibrated by the
figures above, the routed tree would read about 376 ps and 66 ps at SS. What remains is the
deskew pair gates' distance from their flops, which placement sets. The global route stage on
run D's tree stopped with GRT-0183 (heap underflow in 3D maze routing on data net
``cap_wdata[94]``) inside the repair's incremental route; before the repair it read setup at SS
-22.6 ps and hold at FF -3.6 ps. Whether the tree caused the stop is not known.

5. final-5: branch cts-4 through the flow
=========================================

Run final-5 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of branch cts-4
(commit a2477fc; its config change reruns every stage), then ``make final`` and the clock report
after each change to the global route stage. Synthesis to the tree stage ran as in
final-2 (the tree stage as cts-4G, 745 s under load). The global route stage stopped three times:

- a2477fc (grt reads the SDC after a placement estimate): GRT-0183, heap underflow in 3D maze
  routing on data net ``cap_wdata[94]``, in the first iteration of the resizer's electrical
  repair inside the incremental route, as in cts-4D. Before the repair: setup at SS -22.6 ps,
  hold at FF -3.6 ps, no overflow.
- 604479f (the repair outside an incremental route, a whole route after it): the same stop on the
  same net, since the resizer reroutes each net it changes when it times on global-route
  parasitics.
- 17dd400 (the repair on the placement estimate, a whole route after it): no stop, 16 hold
  buffers, but setup at SS -23.1 ps after the repair, below the stage's floor of -20 ps, so the
  stage wrote no database, as it should.

The fourth try (39d510c) leaves that one net untouched by the repair (``set_dont_touch``), with
the repair on global-route parasitics inside the incremental route again. It passed: setup at SS
0.0 ps and hold at FF +1.7 ps after the repair, 109 hold buffers (``final-5/grt.txt``). The
detailed router left 0 violations after 1,906 s. The ECO repaired setup at SS from -11.7 ps, hold
at FF from -5.3 ps and 60 slew pins with 196 changed cells, and the router left 0 violations
(``final-5/eco.txt``); the final stage reads setup at SS +15.0 ps and hold at FF +5.0 ps.

The clock report on final-5's final database, extracted parasitics (``final-5/clock_report.txt``):

================  ============  ========  ==========  ========
core_clk           insertion    mean      earliest    skew
================  ============  ========  ==========  ========
SS                 361.3 ps     332.6 ps  295.7 ps    65.6 ps
FF                 229.5 ps     206.1 ps  185.2 ps    44.2 ps
================  ============  ========  ==========  ========

Skew now meets 80 ps at SS; insertion misses 350 ps by 11.3 ps at SS. Every rx_clk and reg_clk
passes (rx_clk1 at most: 332.9 ps and 53.6 ps at SS). ``final-5/layout.png`` is its layout picture (0
router markers). Sign-off run signoff-8 on final-5 failed the electrical check on one pin of the
untouched net (``runs/signoff.rst``, section 9); with the ECO's fix, branch cts-4 was merged into
main (commit 8a49a6d), and run final-6 (``runs/final-6.rst``) is that commit from a clean
checkout, with the same clock figures to 0.1 ps and SIGNOFF PASS. What is left on insertion is
the deskew pair gates' distance from their flops (section 4).

6. The late tail of core_clk after final-5
==========================================

A probe session on final-5's routed database at SS (extracted parasitics, the sign-off
constraints; a script outside the repository, whose output was lost with the machine; the
figures were written down as it ran) read:

- 426 of the 10,221 core_clk sinks arrive after 350 ps. The latest sink of every first-level
  branch lies between 350 and 362 ps: small gates quadrant 0 356.0 ps (no pad), small gates
  quadrant 1 353.5 ps, large gates quadrant 0 359.2 ps and quadrant 2 356.2 ps, free flops
  quadrant 2 361.3 ps (on the macro leaf ``clkleaf_rclk_lane6``, fed from a point 44 um away) and
  quadrant 0 352.6 ps. No single branch sets the miss.
- The latest path of the small gates of quadrant 0: scan clock mux 35.8 ps (from the port with
  the driver of the constraints), root buffer +35.2, trunk leg to the first repeater +62.1, leg to
  the tap +47.4, cluster buffer +59.9, clock gate +44.4, leaf BUFx8 standing 46 um from its gate
  +63.0, flop clock pin +8.2.
- Resizing the clock cells of the latest branches on the routed database (what-if, no reroute)
  gave 361.3 ps or worse (374.3 ps): the tail is set by wire length and the number of stages,
  not by cell size.

What limits the insertion: six buffer stages after the mux, with sinks up to about 270 um of
Manhattan distance from the north-edge pin (the die is 158.49 x 190.08 um), every branch close to
the same figure, and the deskew pair gates 47 to 74 um from their flops, which placement sets
(section 4). A start on a fifth attempt, in the session before run final-6, was stopped with that
session before it reported and left nothing; section 7 holds the fifth attempt, branch cts-5.

7. cts-5: a fifth attempt on core_clk, tree stage only
======================================================

Runs cts-5A to cts-5J built the tree stage alone (``make cts THREADS=4``, then ``make
clock_report STAGE=cts``, placement estimate) from a copy of the placed database of the release
run final-6 on commit 8a49a6d, each in its own build folder, two at a time. No run was routed. The
settings that the runs changed stand at the top of ``flow/clock_trunk.tcl``; they are not yet in
``flow/config.tcl``, whose change reruns every stage. The reference is that release run's own
tree stage on the same placement, read with the same clock report: it gives the figures of
cts-4G.

Figures: core_clk insertion / mean / earliest / skew in ps at the tree-stage estimate; the
stage's own setup and hold after repair (``reports/cts.txt``); hold buffers added by the stage.
Every rx_clk and reg_clk passes at SS and FF in every run.

=====  =======  ================================  ======================  ======================  ====================  =======
Run    Commit   Change                            SS                      FF                      Setup SS / hold SS    Hold
                                                                                                  / hold FF (ps)        buffers
=====  =======  ================================  ======================  ======================  ====================  =======
ref    8a49a6d  none (the tree on main)           385.6/359.3/332.6/53.0  255.6/228.7/205.7/49.8  +9.6 / +15.8 / +3.7   2,046
A      ee704ca  one BUFx24 root a trunk leg       425.2/397.4/363.6/61.5  261.1/238.2/217.6/43.5  +9.3 / +10.2 / +3.7   2,090
B      f6f989e  far gates' leaf beside the gate   380.8/353.6/323.7/57.1  262.5/226.9/204.7/57.8  +10.3 / +8.4 / +3.7   2,228
C      78486c5  B with a slew fallback            385.1/356.8/332.6/52.5  255.6/227.6/204.7/50.8  +9.6 / +5.4 / +3.7    2,044
D      7e78947  C with one BUFx8 root a leg       384.1/355.4/324.9/59.2  238.8/214.6/195.2/43.5  +10.4 / +5.4 / +3.7   2,047
E      15d92d6  C with three roots by kind        368.6/341.3/314.7/53.8  237.8/213.9/195.5/42.3  +9.5 / +5.4 / +3.7    2,056
F      faf4900  C with legalisation before the    385.1/356.8/332.6/52.5  255.6/227.6/204.7/50.8  +9.6 / +5.4 / +3.7    2,111
                macro leaf fit
G      df7ba1f  E with sizes judged on estimated  368.6/342.0/314.7/53.8  237.8/214.3/195.5/42.3  +8.8 / +5.4 / +3.5    1,121
                wires
H      85373ab  G with 12 gates a cluster buffer  380.6/351.7/322.6/58.0  247.4/220.2/198.0/49.5  +9.8 / +7.0 / +3.4    1,123
I      f5baf72  G with 32 gates a cluster buffer  379.0/345.2/314.7/64.2  236.5/215.5/195.5/41.0  +10.1 / +12.2 / +3.5  1,158
J      d81911d  G with gate leaves sized for the  362.5/339.6/306.3/56.2  236.2/213.4/193.4/42.9  +8.7 / +11.7 / +3.5   1,179
                earliest arrival
=====  =======  ================================  ======================  ======================  ====================  =======

What each change did:

- A: nine BUFx24 roots load the scan clock mux (AO21x2) with 20 fF; the mux took 82.6 ps with
  139.6 ps of slew at SS, against 36.6 ps with two roots. The legs below were faster (root and
  leg to the first repeater 107 ps against 122 ps), but not by enough. A probe on A's database
  with BUFx12 or BUFx8 roots gave the quadrant 0 small-gate tap 4.7 ps earlier at best; D
  (BUFx8 roots) gained 1.0 ps over C.
- B: the leaf beside a gate that stands more than 30 um from its flops' centroid. 158 leaves
  then exceeded 50 ps at their sinks (up to 124 ps) with the largest size, so B is not a valid
  tree. C moves such a leaf halfway to the centroid, then to it, until it meets the limit: 156
  leaves went back, and C gained 3.8 ps on the mean of the quadrant 0 small-gate branch and
  nothing on insertion.
- E: three roots, one for the free flops' legs, one for the small gates' legs and one for the
  large gates' legs, where the gates' root drove five legs. The mux took 43.3 ps, and the
  small-gate legs' first repeater saw 63.0 ps of slew instead of 115.8 ps; insertion fell by
  16.5 ps at SS and 17.8 ps at FF.
- The rclk macro leaves fed from 30 to 60 um away read 10 to 23 ps after core_clk's mean at the
  end of the stage, though fitted within 9 ps of it. F legalised the trees before the fit and
  changed nothing. The cause: ``replace_cell`` leaves the nets of the resized cell without
  parasitics, so every size tried in the macro leaf fit, and in the sizing of the gate leaves,
  gates and merged taps, was judged as if those nets had no wire (a probe on C's database: the
  lane 2 rclk pins at 358.6 ps after ``replace_cell`` on their leaf, 380.8 ps with the wires
  estimated again). G estimates the nets of each resized cell again. The rclk leaves then lie
  within -7.5 to +1.7 ps of the mean at the end of the stage, and the stage needs 1,121 hold
  buffers instead of 2,056. Insertion is unchanged, since the latest sink is a small-gate flop.
- H: with at most 12 gates a cluster buffer, the quadrant 0 small-gate tap drives twice the
  clusters, and the branch's mean came 12.6 ps later than in G.
- I: with at most 32 gates a cluster buffer, insertion rose to 379.0 ps and skew to 64.2 ps.
- J: each small-gate leaf takes the size with the earliest latest arrival at its sinks among
  those within 50 ps, not the smallest. The latest leaf of G, a BUFx8, became a BUFx16f;
  insertion fell by 6.1 ps at SS to 362.5 ps, with 56.2 ps of skew.

Latest path of J at SS (``u_deskew.slot_data[1406]``, 362.5 ps), arrival after each cell: mux
43.3 ps, root +39.2, first repeater with its 90 um leg +60.5, small-gate tap with its 90 um leg
+56.5, cluster buffer +57.2, pair gate ICGx5 +46.6, leaf BUFx16f standing 60 um from its gate
+48.1 (64.3 ps of slew at its input), flop wire +11.1. Latest sinks of the other branches:
free flops quadrant 0 361.7 ps, large gates quadrant 0 356.7 ps, the rest at most 354.4 ps.
The trunk from the mux to the small-gate tap is 199.4 ps of it; the gate and its leaf, 60 um
from its flops, are 105.8 ps.

Trunk legs on M6 and M7: OpenROAD 26Q2 here sets one layer range for all clock nets of the
block (``set_routing_layers -clock``, ``define_clock_layer_range``); its non-default rules
(``create_ndr``, ``assign_ndr``) set width, spacing and vias per net but no layer range. No
per-net layer range was found, so the trunk could not be kept on M6 and M7 without the leaf
nets. The placement estimate uses one resistance and capacitance for every clock net
(``set_wire_rc -clock``); a probe that estimated the seven trunk nets of the reference with
M6's figures (``est::estimate_parasitic_net``) read 372.4 ps instead of 385.6 ps at SS, pads
unchanged. This is a what-if, not a run, and neither the stage nor the clock report can show it.
``global_route -resistance_aware`` exists and was not tried, since the runs stop at the tree.

Open points and weaknesses:

- Setup after repair at SS is +8.8 ps in G and +8.7 ps in J, under the stage's usual +9 ps.
- The gate ahead of a leaf takes the smallest size that keeps the leaf's input within 50 ps,
  and says nothing when ICGx5 does not. 13 of 296 leaf inputs exceed 50 ps at SS in J (worst
  65.3 ps), 7 in G (worst 57.7 ps), read by a probe on each database; the larger leaves of J
  load their gates more. Their slew at TT was not read.
- As in the reference, five large gates stay over 50 ps at their loads with the largest size
  (59.4 to 74.0 ps in G); the stage reports them.
- J's insertion, 362.5 ps at SS, is below the tree-stage figure of about 365 ps that the route
  of run final-5 suggests for a tree worth routing (385.6 ps at the tree stage, 361.3 ps
  routed), and its skew of 56.2 ps below about 60 ps. Whether J routes to 350 ps is not known;
  no run routed it, and the routed gain of final-5 came mostly on long trunk legs.
- The far-gate setting leaves 156 of its leaves back near their flops; the setting's gain is
  3.8 ps on a branch mean and none on insertion.
- The legalisation before the macro leaf fit (from E on) changed nothing in F and can go.
- The specification, section 11.2, describes the tree of the release, run final-6, with two
  root buffers; the tree of these runs, with three from E on, is on branch cts-5 only.

Run final-7 (``runs/final-7.rst``) takes cts-5J through the flow on branch cts-5.

8. The fifth tree rebuilt on main
=================================

Branch cts-5 did not survive the replacement of the machine: its commits (d81911d, f90d159,
0e6fe25, 21abd76 and those of runs cts-5A to J) were never on main and are not in the
repository. The commits that these records name on that branch are therefore not available;
their figures stand as recorded. Commit e909c26 writes the tree of cts-5J again on main from
the description in section 7, with two differences: the legalisation before the macro leaf fit
(run cts-5F, no effect) is left out, and each small gate is sized again after its leaf buffers
take their sizes. The far-gate distance (30 um) is a setting in ``flow/config.tcl``.

Run cts-6 is that commit's tree stage in build/rxeq (``make cts THREADS=4`` on a placement made
by the same commit from synthesis on, on the new machine), read with ``make clock_report
STAGE=cts`` (placement estimate), and a probe of the slew at the small-gate leaf inputs and at
every register clock pin, SS and TT each in a session of its own.

==================  ==============================  ==============================
Figure              cts-5J (section 7)              cts-6
==================  ==============================  ==============================
core_clk SS         362.5 / 339.6 / 306.3 / 56.2    362.7 / 340.0 / 306.5 / 56.2
(insertion / mean
/ earliest / skew)
core_clk FF         236.2 / 213.4 / 193.4 / 42.9    236.4 / 213.6 / 193.6 / 42.9
setup SS / hold SS  +8.7 / +11.7 / +3.5 ps          +8.9 / +11.8 / +3.5 ps
/ hold FF
hold buffers        1,179                           1,177
leaf inputs over    13 of 296, worst 65.3 ps        13 of 296, worst 65.3 ps
50 ps at SS
==================  ==============================  ==============================

Every rx_clk and reg_clk passes at SS and FF in cts-6. The stage reports 10 small gates whose
leaf inputs stay over 50 ps with ICGx5, the largest size; sizing the gates again after their
leaves changed no leaf input's figure at the end of the stage, where the probe reads 13 over the
limit, the same as cts-5J. At TT the same probe reads 3 leaf inputs over 50 ps (worst 53.4 ps, on
``clkgate_leaf_41053_split``) and no register clock pin over the command's 60 ps (worst 56.7 ps,
``u_result_ram.u_ram/clk``), so the leaf inputs over 50 ps at SS leave the clock slew limit at
TT met at this stage. 167 leaf buffers stood beside a gate more than 30 um from its flops, and
156 of them moved back towards their flops to meet the slew limit, as in run cts-5C.
