===========================================
Chromite-RXEQ integration notes
===========================================

1. Block
========

Chromite-RXEQ is delivered as one hard block, ``rxeq_top``, built in ASAP7 with signals on M1 to
M7 and its supply pins on M6. The analyzer carries four copies, one for each x8 half of each
direction of a x16 link. The function at the ports, the register port and the outcome of every
collision are given in the interface document.

The outline was fixed at RTL freeze (specification, section 11.1). Its sizes are derived below
from the die, the 2.16 um core margin and the kit's macro abstracts.

===============================  ======================  ==========================================
Size                             Value                   Derivation
===============================  ======================  ==========================================
die                              158.49 x 190.08 um      fixed at RTL freeze
die area                         30,125.8 um2            158.49 x 190.08; the limit is 30,130 um2
core                             154.17 x 185.76 um      die less 2.16 um on each side
core area                        28,638.6 um2            154.17 x 185.76
core height to width             1.205                   185.76 / 154.17, west edge long; limit 1.3
capture macros                   16 x 8.36 x 33.6 um     ``fakeregfile_128x64``, 4,494.3 um2
single-port macros               2 x 8.36 x 42.0 um      ``fakeram7_256x32``, 702.2 um2
macro area                       5,196.6 um2             18.1% of the core
lane slice                       23.22 um                core height / 8
===============================  ======================  ==========================================

The capture macros stand in four rows, two lanes a row, east of the lane strip. The two
``fakeram7_256x32`` macros stand at the north-east corner of the core, the settings macro at the
top (y 145.92 to 187.92 um) and the result macro below it (y 99.888 to 141.888 um), 4 um apart,
the sum of their 2 um halos. Metal 5 to 7 route over every macro.

2. Pins
=======

2.1 Pins by edge
----------------

Every pin is placed by the floorplan stage at the die edge, on the routing track nearest its
computed position. The positions below were read from the database of the floorplan stage of
commit 905918a, whose floorplan script and settings the release run final-8 uses unchanged. Pins on the west and east edges alternate
between M4 and M6; pins on the north and south edges are on M5. Every pin is 0.192 um deep. The
pins of each edge are listed below.

=======  =====  ======  ================  ===============================================================
Edge     Pins   Layers  Span (um)         Contents, in order from south to north or west to east
=======  =====  ======  ================  ===============================================================
west     944    M4, M6  y 2.27 - 187.79   lane 0 at the south end to lane 7 at the north end, 118 pins a
                                          lane inside the lane's slice (section 2.2)
east     172    M4, M6  y 20.94 - 97.68   ``os_valid``, ``os_last``, ``os_lane[2:0]``, ``os_nsym[4:0]``,
                                          ``os_data[0]`` to ``os_data[127]``, then ``creq_valid``,
                                          ``creq_ready``, ``creq_data[0]`` to ``creq_data[31]``; the
                                          top end stays 2 um below the result macro
north    99     M5      x 79.26 - 155.96  ``core_clk`` at the edge centre (x 79.26), then east of it
                                          ``core_rst_n``, ``trn_cap_req``, ``trn_eq_phase``,
                                          ``trn_rate``, ``trn_lane_en``, ``reg_clk`` (x 90.73),
                                          ``reg_rst_n``, ``rp_req``, ``rp_we``, ``rp_addr``,
                                          ``rp_wdata``, ``rp_ack``, ``rp_rdata``
south    35     M5      x 4.38 - 154.14   ``scan_in[k]`` and ``scan_out[k]`` in pairs, chain 0 in the
                                          west to chain 15 in the east, with ``scan_clk`` (x 74.84),
                                          ``test_mode`` and ``scan_en`` between chains 7 and 8
=======  =====  ======  ================  ===============================================================

The pin pitch is 0.197 um on the west edge (118 pins in 23.22 um), 0.449 um on the east edge,
0.776 um on the north edge east of ``core_clk`` and 4.405 um on the south edge.

2.2 West edge: lane slices
--------------------------

The lanes lie in the PHY's lane order. Each lane's pins lie inside its slice, in the order
``rx_rst_n<i>``, ``pipe<i>_valid``, ``pipe<i>_sblk``, ``pipe<i>_sync[1:0]``,
``pipe<i>_data[15:0]`` and ``pipe<i>_adc[95:0]``, lowest bit first. ``rx_clk<i>`` sits in the
middle of the group, between ``pipe<i>_adc[36]`` and ``pipe<i>_adc[37]``. The slices and clock pins
are listed below.

=====  ==================  =======================
Lane   Slice, y (um)       ``rx_clk<i>``, y (um)
=====  ==================  =======================
0        2.16 -  25.38       13.692
1       25.38 -  48.60       36.876
2       48.60 -  71.82       60.108
3       71.82 -  95.04       83.340
4       95.04 - 118.26      106.572
5      118.26 - 141.48      129.756
6      141.48 - 164.70      152.988
7      164.70 - 187.92      176.220
=====  ==================  =======================

3. Clocks
=========

3.1 Clock inputs
----------------

The clocks of both modes are listed below, as the specification, section 9.1, and the
constraints give them. Every functional clock is asynchronous to every other. Each functional
clock input drives the block's scan clock mux for that clock directly, without a port buffer.

==============  ==========  =========  ==========================  ===============  ==============
Clock           Period      Mode       Source                      Setup            Hold
                                                                   uncertainty      uncertainty
==============  ==========  =========  ==========================  ===============  ==============
core_clk        0.8889 ns   func       chip PLL, 1,125 MHz         27 ps            8 ps
rx_clk0 - 7     0.9997 ns   func       PHY CDR of the lane         30 ps            8 ps
reg_clk         10 ns       func       board controller, 100 MHz   20 ps            8 ps
scan_clk        10 ns       shift      tester, 100 MHz             20 ps            8 ps
==============  ==========  =========  ==========================  ===============  ==============

rx_clk<i> is constrained at 1,000 MHz plus 300 ppm. SSC downspread only lengthens its period, and
at 8 GT/s it runs at 500 MHz under the same constraints. In functional mode ``test_mode`` and
``scan_en`` must be 0 and ``scan_clk`` may stop. In shift mode ``test_mode`` is 1 and every one of
the ten clock roots runs on ``scan_clk``.

3.2 Insertion delay and skew
----------------------------

The specification, section 11.2, limits every domain to 350 ps of insertion delay and 80 ps of
skew at SS and FF, and defines both. The insertion delay of a domain is the latest late arrival of
the rising edge at its sinks (flop clock pins and macro clock pins), counted from the edge at the
clock port through the constraints' driving cell, the port wire, the scan clock mux and the tree,
with extracted parasitics and the 5% late derate. Its skew is the latest less the earliest of the
same arrivals. The mean arrival is the mean, over the domain's flop clock pins, of the midpoint of
the early and late arrival; port budgets count from it (section 4.1).

The figures of the release run are listed below. Insertion, skew and mean arrival come from the
clock report of run final-8 (``make signoff-clock-report``); the scan_clk mean arrival comes from
sign-off run signoff-11 (figures clock_arrival_scan_clk_shift). The functional mean arrivals of
signoff-11 (figures clock_arrival_*) agree with the clock report's to 0.1 ps.

scan_clk, the one clock of shift mode, misses both limits. The clock report measures it in shift
mode (``make clock_report_shift``). final-8's database is gone, so its row has no insertion or
skew. On run final-11, the flow of release 1.3's RTL in one piece, scan_clk has 698.1 ps of
insertion and 349.8 ps of skew at SS, and 407.9 ps and 207.6 ps at FF; it reaches the ten clock
muxes through a net that the placement stage buffered as data, up to 201 ps apart at SS on
final-11's tree stage (93.3 ps at lane 0's mux, 294.1 ps at core_clk's). Release 1.4's layout
gives scan_clk a trunk of its own to the muxes (section 12).

=========  =============  =============  =============  =============  =============  =============
Domain     Insertion SS   Skew SS        Insertion FF   Skew FF        Mean arrival   Mean arrival
                                                                       SS             FF
=========  =============  =============  =============  =============  =============  =============
core_clk   341.9 ps       61.3 ps        215.8 ps       45.3 ps        291.6 ps       180.1 ps
rx_clk0    279.4 ps       49.0 ps        152.5 ps       24.1 ps        225.9 ps       128.3 ps
rx_clk1    309.2 ps       52.7 ps        165.9 ps       28.0 ps        272.9 ps       148.7 ps
rx_clk2    231.1 ps       20.8 ps        129.2 ps       11.8 ps        206.4 ps       116.6 ps
rx_clk3    317.8 ps       40.2 ps        171.0 ps       25.9 ps        280.4 ps       150.7 ps
rx_clk4    248.8 ps       21.5 ps        138.0 ps       13.0 ps        223.4 ps       124.5 ps
rx_clk5    284.1 ps       30.9 ps        157.9 ps       21.7 ps        253.8 ps       139.7 ps
rx_clk6    237.9 ps       23.3 ps        132.9 ps       14.6 ps        214.5 ps       120.3 ps
rx_clk7    272.9 ps       22.3 ps        150.6 ps       12.6 ps        243.8 ps       134.7 ps
reg_clk    166.5 ps       11.8 ps        87.8 ps        8.9 ps         145.3 ps       74.7 ps
scan_clk   -              -              -              -              532.6 ps       306.0 ps
=========  =============  =============  =============  =============  =============  =============

3.3 Balancing at the top
------------------------

The port budgets of section 4.1 count from the block's mean clock arrival, not from its clock
pin. The top therefore balances each clock to the block's mean arrival of that domain in
section 3.2: the top's arrival at the block's clock pin plus the block's mean arrival equals the
top's own mean arrival at the registers that exchange data with the block. For core_clk these are
the registers of the link layer (``os_``, ``creq_``), the training state machine (``trn_``) and the
trace buffer. For rx_clk<i> the PHY's launch budget assumes the block's insertion delay of at most
350 ps. reg_clk has 4.0 ns budgets on a 10 ns period and needs no balancing beyond that.

The Liberty views count their checks from the clock at the block's pin, and hold their own clock
tree inside the arcs (section 8.3). A top that times the block from its Liberty view balances
through those arcs; a top that times it flat reads the same arrivals from the netlist and SPEF.

4. Port timing
==============

4.1 Port budgets
----------------

Port budgets are those of the specification and the functional constraints. Each counts from the
mean clock arrival at the block's registers (section 3.2), with the early and late figure given as
minimum and maximum delay outside the block. The time left inside the block is the period less the
maximum outside delay and the setup uncertainty; it holds the port wire, the port buffer, the
register's setup or clock-to-output time and any logic between them. The budgets and the time left
are listed below.

===================================  ==========  ============  ============  ====================
Ports                                Clock       Outside,      Outside,      Left inside the
                                                 maximum       minimum       block (setup)
===================================  ==========  ============  ============  ====================
``pipe<i>_*`` in                     rx_clk<i>   420 ps        60 ps         549.7 ps
``trn_*`` in                         core_clk    440 ps        0             421.9 ps
``creq_ready`` in                    core_clk    400 ps        0             461.9 ps
``creq_valid``, ``creq_data`` out    core_clk    400 ps        0             461.9 ps
``os_*`` out                         core_clk    360 ps        0             501.9 ps
``rp_*`` in and out                  reg_clk     4,000 ps      0             5,980 ps
``scan_in``, ``scan_out`` (func)     chain's     half the      0             469.9 ps (lanes),
                                     clock       period                      4,980 ps (reg_clk),
                                                                             417.5 ps (core)
===================================  ==========  ============  ============  ====================

Chains 0 to 7 run on rx_clk0 to rx_clk7, chain 8 on reg_clk and chains 9 to 15 on core_clk
(specification, section 10). In functional mode the scan ports reach only scan pins, so their
budgets only keep every path constrained.

Registers on port paths lie within 5% of their clock's period, or 30 ps where that is more, of
their tree's mean arrival (specification, section 11.2): 44.4 ps on core_clk, 50.0 ps on
rx_clk<i> and 500 ps on reg_clk and scan_clk. A budget that counts from the mean arrival holds at
each such register within that distance. In sign-off run signoff-11 the register furthest from its
clock's mean in functional mode is ``u_deskew.slot_data[3020]``, 18.9 ps before core_clk's mean at
SS (16.8 ps at TT, 14.8 ps at FF); the clocks check passes. The furthest register of any
rx_clk<i> lies 14.6 ps from its mean (rx_clk3 at SS), and that of reg_clk 9.9 ps. In shift mode
the furthest register lies 215.4 ps before the mean arrival of ``scan_clk`` at SS. The top that
counts its budgets from the mean arrival keeps these distances in its margin.

4.2 Shift mode
--------------

In shift mode the tester applies every data input, the scan inputs included, 4.0 ns after the
``scan_clk`` edge and strobes every data output 4.0 ns before the next edge. Both count from the
mean arrival of ``scan_clk`` at the registers (section 3.2), and minimum and maximum are equal.
This leaves 6,000 ps of the 10 ns period, 5,980 ps after the 20 ps of setup uncertainty, for the
first and last cells of each chain and the wire to the pins.

4.3 Reset inputs
----------------

The reset inputs are asynchronous. Each reaches its own domain's reset synchroniser and a
two-stage synchroniser in every partner domain. The constraints bound each of those paths to one
period of the receiving domain (888.9 ps into the core, 999.7 ps into a lane, 10 ns into the
register port, 10 ns on ``scan_clk`` in shift mode) with ``set_max_delay -ignore_clock_latency``,
and take no hold check on them.

4.4 Drive and load
------------------

Every input is specified as driven by a ``BUFx4_ASAP7_75t_L``, and every output drives 10 fF
(about 40 um of wire and one input of the receiving block). Each of the 1,019 data inputs drives
one ``BUFx2_ASAP7_75t_L`` beside its pin, and each of the 220 outputs is driven by one
``BUFx4_ASAP7_75t_L`` beside its pin; the reset inputs, ``test_mode`` and ``scan_en`` count as data
inputs. The eleven clock inputs have no port buffer. Each functional clock drives its own scan
clock mux directly, and ``scan_clk`` drives the ten muxes through buffers of its own. The block's
nets are constrained to a maximum transition of 200 ps and a maximum fanout of 32. Whether the
release meets them is the electrical check of sign-off run signoff-11 (section 9).

5. Resets
=========

Each reset input is active low and asserted asynchronously. Its release is synchronised inside the
block by ``rxeq_rst_sync`` in its own domain, so a reset may be released at any time, and no order
between the releases is required. At power-up every reset input is asserted, and each is held for
at least its minimum length. After that each reset may be asserted alone at any time. The minimum
lengths, the hold of the crossing sources and the effect of a reset of one domain alone are those
of the specification, section 9.3. They are listed below, with what is seen at the ports (interface
document, section 6).

=============  =========  ==============  ===============================================================
Reset          Minimum    Hold (own       What a reset of this domain alone does
               length     cycles)
=============  =========  ==============  ===============================================================
core_rst_n     100 ns     40              clears the core; ``creq_valid`` and ``os_valid`` go to 0;
                                          lanes stop writing the elastic buffers and ignore capture
                                          starts; the register port refuses core addresses; all lanes
                                          are admitted again by the handshake of section 7.1 of the
                                          specification
reg_rst_n      50 ns      2               clears the register port; the core drops a register access
                                          in flight; ``rp_ack`` stays 0
rx_rst_n<i>    20 ns      4               clears lane i; the core drops the lane from ``lane_up``,
                                          flushes its elastic buffer and deskew, and abandons its
                                          window if a capture waits; the lane's PIPE inputs are ignored
=============  =========  ==============  ===============================================================

Each minimum length covers the partner synchronisers, the hold and the domain's own pipelines at
its slowest clock: 40 core cycles of hold (35.6 ns) and three reg_clk cycles (30 ns) for
core_rst_n, three reg_clk cycles to release and two of hold for reg_rst_n, and four rx_clk cycles
of hold and three of release at 500 MHz (14 ns) for rx_rst_n<i>. A reset pulse shorter than its
minimum length is outside the specification. The reset tests of each case are listed in the
specification, section 14.1.

6. Gray pointer buses
=====================

Each lane's elastic buffer crosses a 5-bit Gray write pointer from rx_clk<i> to core_clk and a
5-bit Gray read pointer back, each through a two-stage synchroniser inside the lane's slice. The
specification, section 9.2, limits each bus to 700 ps of data path and 150 ps of spread of bit
arrivals at the first synchroniser stage, at SS and FF; section 11.2 defines the spread over the
20 ordered bit pairs with the common clock path pessimism of the two launching registers removed.

The figures of the release run are listed below, from the Gray report of run final-8
(``make signoff-gray-report``, extracted parasitics). Each cell gives the data path and the spread.

=============================  ===========================  ===========================  =============
Bus                            SS: data path, spread        FF: data path, spread        Verdict
=============================  ===========================  ===========================  =============
``g_lane[0].u_ebuf.wr_gray``   195.1 ps, 98.7 ps            97.4 ps, 47.5 ps             pass
``g_lane[0].u_ebuf.rd_gray``   194.4 ps, 49.8 ps            96.4 ps, 23.5 ps             pass
``g_lane[1].u_ebuf.wr_gray``   159.7 ps, 71.0 ps            81.2 ps, 35.0 ps             pass
``g_lane[1].u_ebuf.rd_gray``   124.9 ps, 42.0 ps            63.3 ps, 20.9 ps             pass
``g_lane[2].u_ebuf.wr_gray``   222.4 ps, 121.7 ps           113.3 ps, 62.2 ps            pass
``g_lane[2].u_ebuf.rd_gray``   222.6 ps, 60.1 ps            111.7 ps, 27.0 ps            pass
``g_lane[3].u_ebuf.wr_gray``   130.6 ps, 50.1 ps            67.3 ps, 26.4 ps             pass
``g_lane[3].u_ebuf.rd_gray``   140.0 ps, 63.4 ps            69.7 ps, 29.9 ps             pass
``g_lane[4].u_ebuf.wr_gray``   149.5 ps, 55.1 ps            75.5 ps, 27.0 ps             pass
``g_lane[4].u_ebuf.rd_gray``   131.5 ps, 40.4 ps            65.8 ps, 20.3 ps             pass
``g_lane[5].u_ebuf.wr_gray``   145.5 ps, 43.0 ps            73.8 ps, 20.7 ps             pass
``g_lane[5].u_ebuf.rd_gray``   133.5 ps, 72.6 ps            67.7 ps, 46.8 ps             pass
``g_lane[6].u_ebuf.wr_gray``   141.1 ps, 53.7 ps            71.6 ps, 27.2 ps             pass
``g_lane[6].u_ebuf.rd_gray``   135.7 ps, 53.7 ps            68.6 ps, 27.3 ps             pass
``g_lane[7].u_ebuf.wr_gray``   199.1 ps, 91.5 ps            99.3 ps, 44.9 ps             pass
``g_lane[7].u_ebuf.rd_gray``   164.3 ps, 68.5 ps            80.7 ps, 33.2 ps             pass
=============================  ===========================  ===========================  =============

Every Gray bus lies inside the block, so the top has no part in these figures. They are given
because the block's crossings rest on them.

7. Power and IR drop
====================

7.1 Macro powers assumed
------------------------

The kit's macro models are abstracts with a typical Liberty view. Their power tables are not those
of a real SRAM, so the specification, section 11.3, assumes a power for each macro. Sign-off adds
that figure to each instance's own Liberty power, in the power total and in the IR analysis. The
assumed figures are listed below.

=========================  =========  ===========  ===========
Macro                      Count      Assumed,     Assumed,
                                      each         in all
=========================  =========  ===========  ===========
``fakeregfile_128x64``     16         1.2 mW       19.2 mW
``fakeram7_256x32``        2          0.6 mW       1.2 mW
total                      18                      20.4 mW
=========================  =========  ===========  ===========

In sign-off run signoff-11 (run final-8's layout), each capture macro drew 5.85 mW of Liberty power
over the workload and was given 7.05 mW in the IR analysis, and each single-port macro 3.16 mW and
3.76 mW (the power check's per-instance table and the ir check's instance powers). The IR figure
therefore rests on more macro power than the specification's assumption alone.

7.2 Power and IR figures
------------------------

Power is taken at TT in functional mode over the bench's sustained workload, whose switching
activity comes from a simulation without cell delays, so glitch power is left out. Static IR drop
is taken with the same powers and ideal supplies on the block's M6 supply pins. The figures of the
release run are listed below, from sign-off run signoff-11 (power and ir checks).

===============================  ==============  ==================================================
Figure                           Value           Note
===============================  ==============  ==================================================
total power, TT, workload        157.3 mW        over 35,995 ns of workload
macros                           120.3 mW        Liberty power of the 18 macros plus the 20.4 mW
                                                 assumed (section 7.1)
clock network                    11.2 mW
leakage                          2.4 mW
static IR drop, VDD              1.23%, 8.6 mV   at a core_clk trunk tap, (71.5, 133.7) um
static IR drop, VSS              1.73%, 12.1 mV  at a core_clk trunk tap, (71.5, 133.4) um
===============================  ==============  ==================================================

The limit is 3% per rail (specification, section 11.3). The block's drop counts from its own M6
pins. In the chip the drop of the chip's grid up to those pins adds to it, so the chip's budget
for its own grid is what remains of the chip's total after the block's figure.

8. Hand-off views
=================

8.1 Views
---------

``make views`` writes the hand-off views from the final database into ``build/rxeq/views/``.
It is a target of its own and is not part of ``make signoff``, so it runs after the release run on
the same build folder. Each view is written in an OpenROAD session of its own, and a timing view
has only its own corner loaded. The files are listed below.

=====================  ===============  ==========================================================
File                   Corner or mode   Content
=====================  ===============  ==========================================================
``rxeq_top.gds``       all              layout of the block merged with the kit's cell layouts,
                                        top cell ``rxeq_top``
``rxeq_top.lef``       all              abstract: outline, signal pins, VDD and VSS on the M6
                                        straps and the M5 strap ends at the north and south
                                        edges, and an obstruction over the whole outline on
                                        every layer that the block uses
``rxeq_top_SS.lib``    SS, func         timing model of the block at one corner, functional mode
``rxeq_top_TT.lib``    TT, func         the same at TT
``rxeq_top_FF.lib``    FF, func         the same at FF
``rxeq_top.v``         all              netlist for simulation and timing: every logic cell and
                                        macro, without taps, fillers, decaps or supply pins
``rxeq_top.pg.v``      all              netlist for LVS: every cell, taps, fillers and decaps
                                        included, with VDD and VSS connected
``rxeq_top_SS.spef``   SS               parasitics extracted from the routed wires with the
                                        kit's OpenRCX rules
``rxeq_top_TT.spef``   TT               the same parasitics
``rxeq_top_FF.spef``   FF               the same parasitics
``rxeq_func.sdc``      func             constraints of the mode, written out by OpenSTA
``rxeq_shift.sdc``     shift            the same for shift mode
=====================  ===============  ==========================================================

The kit's extraction rules hold a single RC corner, so the three SPEF files carry the same
resistances and capacitances. Each is named after the Liberty corner that was characterised on
it. The SDC files are the project's constraints expanded into plain SDC. Port budgets are given
with ``-reference_pin`` on the register nearest the mean clock arrival of the port's clock, and
the exceptions list their registers by name.

The views of the release are listed below with the run that wrote them.

=====================  ==============================================
Views                  Run
=====================  ==============================================
all of section 8.1     ``make views`` on run final-8's database,
                       after its sign-off run signoff-11
=====================  ==============================================

8.2 Reading the views
---------------------

For timing of the block itself in OpenSTA or OpenROAD, the netlist is read with the kit's Liberty
of one corner, every flavour, and the macros' typical views. The SPEF and the SDC of the same
corner and mode follow.

.. code-block:: tcl

   foreach lib [glob $lib_dir/asap7sc7p5t_*_SS_*.lib] {
     read_liberty $lib
   }
   read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
   read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
   read_verilog rxeq_top.v
   link_design rxeq_top
   read_spef rxeq_top_SS.spef
   read_sdc rxeq_func.sdc
   report_checks

At a top level the block is read as a macro from its abstract and the Liberty view of each
corner.

.. code-block:: tcl

   read_lef $platform/lef/asap7_tech_1x_201209.lef
   read_lef rxeq_top.lef
   read_liberty rxeq_top_SS.lib

In KLayout the GDS opens with the kit's layer properties
(``klayout -l $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp rxeq_top.gds``). The LEF and a top's
DEF are read with the kit's technology file ``asap7.lyt``, whose LEF paths count from the DEF's
folder.

8.3 Caveats
-----------

- The Liberty views are written from the functional constraints without the input driving cell.
  Otherwise the timing model counts the driver of the clock port into every arc, which hides hold
  at the top. Shift mode has no Liberty view and is timed flat with ``rxeq_shift.sdc``.
- In the Liberty views the setup and hold checks of an input are single values taken at an ideal
  input edge, and each clock-to-output arc holds the late arrival of the block's clock tree only.
  Hold at the top on paths that start at the block's outputs must therefore be judged flat, with
  the netlist and SPEF, and not with the Liberty view.
- The checks of the Liberty views count from the clock at the block's pin. The port budgets of
  the SDC count from the mean clock arrival at the block's registers.
- The Liberty views carry no derate, since the timing model leaves the SDC's derates out, so the
  top applies its own on-chip variation.
- The reset inputs have setup checks only in the Liberty views, because the SDC bounds them by
  ``set_max_delay`` and takes no hold check on them.
- VDD and VSS appear as input pins without timing in the Liberty views.
- The abstract blocks every layer that the block uses over the whole outline, so the top routes
  over the block only above the block's highest layer.

9. Sign-off state
=================

The state of the release is that of sign-off run signoff-11 on run final-8's files, and of the
project's own reports in ``make signoff`` of run final-8. The release sign-off run signoff-12
(``signoff run --release``) ran on the same files. The state is listed below.

===============================  ================  ==================================================
Figure                           Value             Source
===============================  ================  ==================================================
verdict                          SIGNOFF PASS      signoff-11, last line: 28 checks pass, 6 do not
                                                   apply (frozen, antenna, rebuilt, levels,
                                                   faults, record)
release verdict                  SIGNOFF PASS      signoff-12 (``--release``), last line:
                                                   29 checks pass, lock and record
                                                   among them
checks open                      none              signoff-11
setup slack, func, SS            +15.2 ps          signoff-11, slack check
                                                   (``g_lane[2].u_lane_rst_in_core.q`` to the
                                                   clock gate of deskew lane 5, slot 0, pair 6)
hold slack, func, worst corner   +5.0 ps, FF       signoff-11, slack check (lane 1's
                                                   ``cap_wdata`` to its capture macro's
                                                   ``wdata_in``)
hold slack, shift, worst corner  +5.0 ps, FF       signoff-11, slack check
router markers                   0                 signoff-11, routing check
DRC beyond a stock block         0                 signoff-11, drc check (64 of 320 windows)
LVS                              no short, open    signoff-11, lvs check (metal traced to
                                                   the cells' pins; no device extraction)
pins over 200 ps of transition   0                 signoff-11, electrical check (worst 190.0 ps
                                                   at SS)
clock report, SS and FF          pass              section 3.2: core_clk 341.9 ps insertion at
                                                   SS, within 350 ps (skew 61.3 ps, within 80 ps)
Gray report, SS and FF           pass              section 6
scan flush, 16 chains            pass              ``make scan_flush`` on final-8's database,
                                                   and its failure test
===============================  ================  ==================================================

Sign-off's clocks check does not measure insertion delay or skew against the specification's
limits; the project's clock report does. By that report the block meets the specification,
section 11.2, in every domain at SS and FF, core_clk at SS included (341.9 ps of insertion against
350 ps; its skew, 61.3 ps, meets 80 ps), and signoff-11 passes.

10. Estimates
=============

The kit ships ``fakeregfile_128x64`` and ``fakeram7_256x32`` as abstracts (LEF and one typical
Liberty view), with no layout. Every figure that rests on them is an
estimate. They are listed below.

========================  ======================================================================
Figure                    What it rests on
========================  ======================================================================
power                     the macros' typical Liberty power tables, plus the assumed powers of
                          section 7.1; the macros drew 120.3 mW of 157.3 mW in sign-off run
                          signoff-11 (run final-8's layout)
IR drop                   the same macro powers, drawn at the macro instances
macro path timing         the macros' typical view, which stands for every corner with a 10%
                          derate early and late, on setup and hold at SS and FF of every path to
                          and from a macro (specification, section 11.2: 50 ps of hold, 55 ps
                          derated, on the capture macro inputs)
clock insertion and skew  the macro clock pin capacitance of the typical view (25 fF for each
                          capture macro rclk pin), since the macro clock pins are sinks of
                          core_clk and rx_clk<i> (section 3.2)
Liberty views             the macros' typical view in every arc that passes through a macro
DRC and LVS               the macro cells, which are empty in the GDS: the block's stream is not
                          a complete layout, and DRC and LVS at the top see the macros as empty
                          cells
========================  ======================================================================

11. Release 1.3: ECO 1
======================

Release 1.3 is release 1.2 with ECO 1, the turnaround register TURN at 0016h (interface document,
section 4.3; specification, section 15). It was made by a script on release 1.2's final database
(run turn-5). What changes for integration is listed below.

===============================  ===================================================================
Item                             Release 1.3 against release 1.2
===============================  ===================================================================
function                         one read-only core register, TURN at 0016h; every other address
                                 and behaviour unchanged; 0016h no longer reads 0
ports, pins, pin order, outline  unchanged: sign-off's frozen check keeps them from release 1.2's
                                 database, and the LEF view of release 1.3 equals release 1.2's
                                 byte for byte (written by ``make turn-views`` and the release's
                                 views script)
placement                        every released cell in its place (frozen check); 212 cells added
                                 beside their logic, among them 36 flops
clock tree                       unchanged but for 36 added sinks on 9 existing core_clk leaves;
                                 core_clk insertion and skew 341.9 / 61.2 ps at SS and 215.8 /
                                 45.3 ps at FF (section 3.2 gives 341.9 / 61.3 and 215.8 / 45.3);
                                 every other domain unchanged
port timing                      the budgets of section 4 unchanged; ``creq_ready`` gains one
                                 load after its input buffer; sign-off's port checks pass
timing views                     new Liberty, SPEF, netlist and SDC views of the release 1.3
                                 database (``make turn-views``, build folder ``build/turn/views``;
                                 run turn-5's in ``build/turn-sp/views``);
                                 Liberty arcs move by the ECO's small changes; use these views with
                                 release 1.3
power and IR                     157.41 mW against 157.34 mW at TT on the workload; worst rail
                                 1.73% in both
scan                             chain 12 is 36 flops longer (1,491 flops); scan ports unchanged
===============================  ===================================================================

The sign-off state of release 1.3 is that of run signoff-turn-3 on
run turn-5's database (SIGNOFF PASS), given in the README. Section 12 gives what release 1.4
changes. Run make-signoff-2 rebuilt releases 1.2
and 1.3 from a clean checkout with one ``make signoff`` (final DEFs equal to final-10's and
turn-5's byte for byte), with SIGNOFF PASS for both configurations and every script passing. Untouched paths keep release 1.2's
worst slack: setup at SS +15.23 ps against +15.22 ps, hold at FF +4.99 ps in both. Ten touched
nets of the read term carry a spacing rule of three times the layer spacing on M2 to M7 (rule
``eco_space3`` in the database); the LEF view is unchanged by it.

12. Release 1.4: repaired RTL, new layout
=========================================

Release 1.4 is release 1.3's RTL with repairs of seven faults of the deskew, the capture slot,
the register port and the capture read (specification, sections 3.2, 4, 5.1 and 13; interface
document, section 4.1), and two area changes that keep the function. It was laid out again from
its RTL: run make-signoff-12, ``make signoff`` of commit baaae1d in a fresh clone. Its sign-off
run gives SIGNOFF PASS with 28 checks; core_clk's insertion delay and scan_clk in shift mode miss
the specification's limits (section 3.2 and below). What changes for integration is listed
below; figures are make-signoff-12's.

===============================  ===================================================================
Item                             Release 1.4 against release 1.3
===============================  ===================================================================
function                         the deskew, capture slot, register port reset and capture read
                                 repairs; no new register or port behaviour beyond them
ports, pins, outline             no port added, removed or renamed; the floorplan stage places
                                 every pin as in section 2, and the outline is unchanged
placement                        a new placement of the whole block; the sections above that give
                                 release 1.2's figures do not describe it
clock trees                      core_clk 365.4 / 72.6 ps of insertion / skew at SS and 226.0 /
                                 42.5 ps at FF, over the insertion limit at SS; rx_clk0-7 at most
                                 282.1 / 65.0 ps at SS and 165.5 / 40.6 ps at FF; reg_clk 128.8 /
                                 3.8 ps at SS; scan_clk in shift mode 566.7 / 208.3 ps at SS and
                                 362.6 / 143.6 ps at FF, through a trunk of its own from its pin to
                                 the ten clock muxes (specification, section 11.2)
mean clock arrival               core_clk 306.0 ps at SS and 189.3 ps at FF (the clock report's
                                 mean arrival); port budgets count from it (section 4.1)
timing                           setup +5.6 ps at SS on register paths, hold +4.9 ps at FF (the
                                 sign-off slack check); every port register within 5% of its
                                 clock's period of the mean arrival (core_clk at most 22.1 ps)
power and IR                     158.1 mW at TT on the workload; worst rail 1.20% (VDD)
scan                             chains of 665 flops (lanes), 100 (register port) and 1,466
                                 (core); scan ports unchanged
views                            the views of section 8, written from make-signoff-12's final
                                 database by ``flow/views.tcl`` (run views-ms12); ``make views``
                                 after ``make signoff`` writes them
===============================  ===================================================================

