===========================================
Chromite-RXEQ integration notes
===========================================

1. Block
========

Chromite-RXEQ is delivered as one hard block, ``rxeq_top``, built in ASAP7 with signals on M1 to
M7. The analyzer carries four copies, one for each x8 half of each direction of a x16 link. The
ports, their timing and the register map are given in the interface document.

2. Pins by edge
===============

=======  ====================================================================================
Edge     Pins
=======  ====================================================================================
west     lane 0 at the south end to lane 7 at the north end; each lane's ``rx_clk<i>``,
         ``rx_rst_n<i>`` and ``pipe<i>_*`` pins within its 21 um slice, the clock in the middle
north    ``core_clk`` at the centre, ``core_rst_n``, ``trn_*``, ``reg_clk``, ``reg_rst_n``, ``rp_*``
east     ``os_*`` and ``creq_*``
south    ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=======  ====================================================================================

3. Clocks and resets
====================

The clock periods, crossings and reset rules are those of the specification, section 9. Every
clock is asynchronous to the others. Each reset input is asynchronous and must be held low for at
least its minimum length: core_rst_n 100 ns, reg_rst_n 50 ns, rx_rst_n<i> 20 ns. The block brings
its own reset synchronisers. In functional mode ``test_mode`` and ``scan_en`` are tied to 0.

4. Views
========

The hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, and the SDC
of both modes) come from the final database and are not built yet. The insertion delay and skew
of each domain and the power figures follow with the first routed run.
