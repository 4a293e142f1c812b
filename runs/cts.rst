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
