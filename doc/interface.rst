===========================================
Chromite-RXEQ interface
===========================================

1. Ports
========

All inputs and outputs are synchronous to the clock named in the tables, except the reset inputs,
which may change at any time. The pin of each port, its timing budget and its drive and load are
given in the integration notes, sections 2 and 4.

1.1 West edge: lanes
--------------------

The lanes lie in the PHY's order, lane 0 at the south end. Each lane i has the following ports.

=================  =====  ======  ===========  ===============================================
Port               Dir    Width   Clock        Meaning
=================  =====  ======  ===========  ===============================================
rx_clk<i>          in     1       -            recovered clock, 1,000 MHz at 16 GT/s, 500 MHz
                                               at 8 GT/s
rx_rst_n<i>        in     1       -            lane reset, active low, asynchronous
pipe<i>_data       in     16      rx_clk<i>    two symbols, symbol 2k in [7:0] for beat k of a
                                               block
pipe<i>_valid      in     1       rx_clk<i>    beat holds data; low one cycle in every eight
                                               blocks
pipe<i>_sblk       in     1       rx_clk<i>    first beat of a 128b/130b block
pipe<i>_sync       in     2       rx_clk<i>    sync header with ``sblk``: 2'b01 ordered set,
                                               2'b10 data
pipe<i>_adc        in     96      rx_clk<i>    sixteen 6-bit two's complement samples, sample u
                                               in [6u+5:6u]
=================  =====  ======  ===========  ===============================================

The samples of a cycle belong to the sixteen line bits that the lane emits from that cycle's
input (specification, section 2.1). The PHY aligns its ADC output to its PIPE output so that this
holds.

1.2 North edge: training state, clocks and register port
--------------------------------------------------------

The training state machine, the core clock and the register port connect on the north edge with
the following ports.

=================  =====  ======  ===========  ===============================================
Port               Dir    Width   Clock        Meaning
=================  =====  ======  ===========  ===============================================
core_clk           in     1       -            1,125 MHz
core_rst_n         in     1       -            core reset, active low, asynchronous
trn_cap_req        in     1       core_clk     capture request, one a cycle in which it is 1
trn_eq_phase       in     2       core_clk     equalization phase, recorded with a request
trn_rate           in     1       core_clk     1 at 16 GT/s, 0 at 8 GT/s
trn_lane_en        in     8       core_clk     lanes that take part in deskew and capture
reg_clk            in     1       -            100 MHz
reg_rst_n          in     1       -            register port reset, active low, asynchronous
rp_req             in     1       reg_clk      access request
rp_we              in     1       reg_clk      1 for a write
rp_addr            in     16      reg_clk      word address
rp_wdata           in     32      reg_clk      write data
rp_ack             out    1       reg_clk      access done, one cycle
rp_rdata           out    32      reg_clk      read data, valid with ``rp_ack``
=================  =====  ======  ===========  ===============================================

1.3 East edge: link layer
-------------------------

The link layer receives the ordered-set stream and the coefficient requests on the east edge with
the following ports.

=================  =====  ======  ===========  ===============================================
Port               Dir    Width   Clock        Meaning
=================  =====  ======  ===========  ===============================================
os_valid           out    1       core_clk     an ordered-set beat is present
os_last            out    1       core_clk     last beat of its ordered set
os_lane            out    3       core_clk     lane of the beat
os_nsym            out    5       core_clk     symbols in the beat, 1 to 16
os_data            out    128     core_clk     symbol j in [8j+7:8j]; symbols past ``os_nsym``
                                               are 0
creq_valid         out    1       core_clk     a coefficient request is present
creq_data          out    32      core_clk     request (section 3)
creq_ready         in     1       core_clk     the link layer takes the request
=================  =====  ======  ===========  ===============================================

1.4 South edge: test
--------------------

The scan ports are on the south edge and are listed below.

=================  =====  ======  ===========  ===============================================
Port               Dir    Width   Clock        Meaning
=================  =====  ======  ===========  ===============================================
scan_clk           in     1       -            100 MHz shift clock
test_mode          in     1       -            0 in functional mode, 1 in shift mode
scan_en            in     1       -            0 in functional mode, 1 in shift mode
scan_in            in     16      scan_clk     chain inputs, chain k on bit k
scan_out           out    16      scan_clk     chain outputs, chain k on bit k
=================  =====  ======  ===========  ===============================================

In functional mode ``test_mode`` and ``scan_en`` must be 0 and ``scan_clk`` may stop. Shift mode
and its chains are those of the specification, section 10.

1.5 Output values
-----------------

After reset, ``creq_valid``, ``os_valid``, ``rp_ack``, ``rp_rdata`` and ``scan_out`` are defined in
every cycle. ``creq_data`` carries no defined value while ``creq_valid`` is 0, and ``os_last``,
``os_lane``, ``os_nsym`` and ``os_data`` none while ``os_valid`` is 0: their registers have no
reset, so a four-state simulation shows them unknown until the first transfer.

2. Ordered-set stream
=====================

``os_`` carries every ordered-set block that the block receives while its lanes are aligned
(specification, section 5). A block of 16 symbols or fewer is one beat with ``os_last`` 1. A SKP
block of 20 or 24 symbols is two beats in consecutive cycles, the first with 16 symbols and
``os_last`` 0. Beats of different ordered sets never interleave. There is no backpressure: the
link layer takes a beat in every cycle in which ``os_valid`` is 1. Ordered sets of one lane leave
in the order received. Between lanes, the order is round robin among lanes with a complete set, so
the order of two lanes' sets that complete close together is free.

A loss on a lane ends the alignment before the beats behind it are sent: a write that its elastic
buffer dropped, or two or more cycles with its ``pipe_valid`` low. The set open at the loss is not
sent on any lane, and the stream resumes at the next start common to all lanes (specification,
section 5.1). A lane clock that stops for fewer than about 16 beats is not seen; that lane's set
across the stop leaves spliced, a limit of the block.

3. Coefficient requests
=======================

Each evaluation gives exactly one request for each lane that was on when the capture was
accepted, in ascending lane order. The fields of ``creq_data`` are listed below.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[31:29]    lane
[28:27]    kind: 0 preset request, 1 final coefficients, 2 no result, 3 abandoned
[26:22]    setting index 0 to 27; 31 for kinds 2 and 3
[21:18]    transmitter preset of the setting; 0 for kinds 2 and 3
[17:12]    post-cursor coefficient; 0 for kinds 2 and 3
[11:6]     cursor coefficient; 0 for kinds 2 and 3
[5:0]      pre-cursor coefficient; 0 for kinds 2 and 3
=========  ====================================================================

A request is transferred in a cycle in which ``creq_valid`` and ``creq_ready`` are both 1.
``creq_valid`` stays 1 and ``creq_data`` unchanged until then. While ``creq_ready`` is held low,
the evaluation of later lanes continues, and their requests wait in order. The block promises at
most 16,000 core cycles from a window's last capture write to ``creq_valid`` of the last lane
evaluated from it, with ``creq_ready`` held high.

4. Register port
================

4.1 Protocol
------------

The host raises ``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` and holds all four until it
samples ``rp_ack`` high. ``rp_ack`` is 1 for exactly one reg_clk cycle, and ``rp_rdata`` is valid
in that cycle (0 for a write). The block starts no transfer in the cycle in which ``rp_ack`` is 1;
``rp_req`` sampled high in the next cycle starts the next transfer, so a host may hold ``rp_req``
high and change the other inputs after the ack cycle. ``rp_rdata`` is 0 in every cycle without
``rp_ack``.

The edge at which ``rp_ack`` rises, counted from the reg_clk edge that samples ``rp_req``, is given
below.

=============================================  ==============================================
Access                                         ``rp_ack`` rises at
=============================================  ==============================================
ID or REG_ST                                   the edge that samples ``rp_req``
core address while the core is down            the edge that samples ``rp_req``
core address                                   three or four edges later, four only for some
                                               capture macro reads; macro accesses while the
                                               sweep runs included
core address after a reg reset alone           up to four edges later than that, while the
                                               core is admitted again (specification,
                                               section 8)
=============================================  ==============================================

4.2 Register map
----------------

The register map is that of the specification, section 8.

4.3 Turnaround register
-----------------------

TURN at 0016h is a read-only core register that ECO 1 adds (specification, sections 7.4 and 15).
Bits [15:0] count the core_clk cycles of the last completed evaluation, from the cycle in which its
capture wait ends to the cycle in which its last request is taken (``creq_valid`` and
``creq_ready`` both 1), both counted, and saturate at FFFFh. The wait ends in the cycle in which
the controller's exit condition holds, one cycle before STATUS bit 17 and ABAND take the values
of the new capture. Bit 16 is 1 when any request of the evaluation waited for ``creq_ready``. Bits
[31:17] read 0.

TURN holds the previous figure while an evaluation runs and changes as STATUS busy falls. It reads
0 after a core reset until the first evaluation ends. An evaluation cut short by a core reset
leaves no figure, and a reg reset alone does not change TURN. An evaluation whose lanes were all
abandoned gives a figure, counted to its last request of kind 3.

Only with bit 16 at 0 can the figure be compared with the promise of section 3, which holds with
``creq_ready`` high. With bit 16 at 0 each request was taken in the first cycle of its
``creq_valid``, so the count ends where the promise ends. With bit 16 at 1 the figure includes
every cycle in which a request waited, and it can exceed 16,000 in an evaluation that meets the
promise. The promise counts from a window's last capture write, and TURN from the end of the
capture wait, which comes later. Two parts of the promised interval lie outside the count: the
crossing of the window's done toggle into the core, and, when a lane is abandoned at the window
timeout, the wait from the done windows to the timeout. With bit 16 at 0, TURN is therefore shorter
than the interval that the promise bounds for each window evaluated in its evaluation.

A read of TURN whose core access falls in the cycle in which TURN loads returns the old or the new
value, never a mix of the two; the order is free, as for the other collisions of section 5. The
core access follows the request toggle's synchroniser, so its cycle is not fixed at the ports.

5. Shared resources and collisions
==================================

The following table states the outcome wherever two requests can meet on one address or resource.

=========================================================  ==================================================
Case                                                       Outcome
=========================================================  ==================================================
capture request while a capture or evaluation is open      refused, REFUSED incremented, no start sent
capture request after the last request is taken            sampled at L + 1 or earlier, refused; from L + 2,
                                                           the edge at which STATUS busy falls, accepted
                                                           (L as in the specification, section 7.4)
two capture requests in consecutive cycles                 the first accepted, the second refused
``trn_cap_req`` and a CTRL write in the same core cycle    two requests: at most one accepted, the other
                                                           refused and counted; which one is free
capture request with no lane on                            refused and counted
lane busy with an abandoned window at a new request        no start sent; the lane's request is kind 3
register write to a settings row during an evaluation      the sweep may read the old or the new value;
                                                           the order is free
register write to THRESH during an evaluation              each lane's kind uses the value held when its
                                                           request is formed after its last pass; the
                                                           order is free
register read of a result row during an evaluation         returns the row before or after the sweep's
                                                           write; the order is free
register access to a macro while the sweep uses it         takes the first core cycle in which the sweep
                                                           does not use the macro; the sweep never uses a
                                                           macro in two consecutive cycles
register read of the capture slot being written            returns old data, new data or a mix of the two
                                                           for the row being written; the order is free
register read of TURN in the cycle in which TURN loads     returns the old or the new value, never a mix;
                                                           the order is free (section 4.3)
``creq_ready`` held low                                    requests wait in lane order; passes continue
core address accessed while the core is down               answered at once, ``rp_rdata`` 0, write dropped,
                                                           REG_ST bit 1 set
access in the first reg_clk cycle after a reg reset        served normally: the port samples ``rp_req``
                                                           from the third reg_clk edge after the release,
                                                           once both stages of its reset synchroniser
                                                           have cleared; ``rp_ack`` stays 0 until then
access while ``reg_rst_n`` is low                          no ``rp_ack``
=========================================================  ==================================================

A capture or evaluation is open while a capture is written or an evaluation runs or waits
(specification, section 7.2).

6. Resets
=========

Each reset may be asserted at any time and alone. Its minimum length and effect are those of the
specification, section 9.3, which the integration notes, section 5, repeat. While a domain is in
reset, no port behind it accepts a transfer. The behaviour at the ports is listed below, with the
bound that the bench's resets run checks (specification, section 14.1).

=============  ====================================================================================
Reset          Ports while it is asserted
=============  ====================================================================================
rx_rst_n<i>    the lane ignores its PIPE inputs, and the core drops the lane from ``lane_up``
core_rst_n     ``creq_valid`` and ``os_valid`` are 0 from the third core_clk edge after the reset
               falls; ``trn_cap_req`` is ignored; core addresses on the register port are answered
               at once with ``rp_rdata`` 0 and REG_ST bit 1 set
reg_rst_n      ``rp_ack`` is 0 from the third reg_clk edge after the reset falls, and stays 0 until
               the release (section 4.1)
=============  ====================================================================================
