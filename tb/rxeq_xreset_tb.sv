// ============================================================================
// rxeq_xreset_tb.sv : four-state check of the outputs after reset
// ============================================================================
`timescale 1ns/1ps

module rxeq_xreset_tb;

  // Minimum reset lengths of the specification, section 9.3
  localparam real CORE_MINIMUM_NS = 100.0;
  localparam real REG_MINIMUM_NS  = 50.0;
  localparam real RX_MINIMUM_NS   = 20.0;

  localparam real CORE_PERIOD_NS  = 0.8889;
  localparam real RX_PERIOD_NS    = 0.9997;
  localparam real REG_PERIOD_NS   = 10.0;
  localparam real SCAN_PERIOD_NS  = 10.0;
  localparam real RUN_AFTER_NS    = 500.0;

  // Capture and evaluation after the idle part: 8 lanes of 7 passes of 256 cycles at four
  // engines (specification, section 7.4) take about 14,400 core cycles (12.8 us)
  localparam real EVAL_LIMIT_NS   = 30000.0;
  localparam int  REG_ACK_LIMIT   = 40;
  localparam int  SETTING_ROWS    = 56;
  localparam logic [15:0] ADDR_STATUS   = 16'h0011;
  localparam logic [15:0] ADDR_SETTINGS = 16'h1000;
  localparam logic [15:0] ADDR_RESULT   = 16'h1100;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  // Resets start unknown and fall at time 0, so that the reset synchronisers see an edge.
  // creq_ready stays low until the capture request, so until then creq_valid keeps its value
  // only through its own reset.
  logic              core_clk = 1'b0;
  logic              core_rst_n;
  logic              trn_cap_req = 1'b0;
  logic [1:0]        trn_eq_phase = 2'd0;
  logic              trn_rate = 1'b1;
  logic [7:0]        trn_lane_en = 8'hFF;
  logic              creq_valid;
  logic [31:0]       creq_data;
  logic              creq_ready = 1'b0;
  logic              os_valid;
  logic              os_last;
  logic [2:0]        os_lane;
  logic [4:0]        os_nsym;
  logic [127:0]      os_data;
  logic              reg_clk = 1'b0;
  logic              reg_rst_n;
  logic              rp_req = 1'b0;
  logic              rp_we = 1'b0;
  logic [15:0]       rp_addr = '0;
  logic [31:0]       rp_wdata = '0;
  logic              rp_ack;
  logic [31:0]       rp_rdata;
  logic [7:0]        rx_clk = '0;
  logic [7:0]        rx_rst_n;
  logic [7:0][15:0]  pipe_data = '0;
  logic [7:0]        pipe_valid = '0;
  logic [7:0]        pipe_sblk = '0;
  logic [7:0][1:0]   pipe_sync = '0;
  logic [7:0][95:0]  pipe_adc = '0;
  logic              scan_clk = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [15:0]       scan_in = '0;
  logic [15:0]       scan_out;

  rxeq_top dut (
    `include "rxeq_dut_ports.svh"
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Edges at absolute multiples of the half period keep the mean period exact
  initial begin
    for (longint edge_count = 1; ; edge_count++) begin
      #(edge_count * CORE_PERIOD_NS / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Each recovered clock starts at its own phase, so no two lanes share edges
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clk
    initial begin
      real start;
      start = 0.131 * lane;
      #(start);
      for (longint edge_count = 1; ; edge_count++) begin
        #(start + edge_count * RX_PERIOD_NS / 2.0 - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // PIPE traffic
  // --------------------------------------------------------------------------
  // Each lane receives data blocks of pseudo-random symbols and samples, with pipe_valid low
  // for one cycle in every eight blocks (specification, section 2.1), so that the lanes lock
  // and their capture words are valid. No ordered set is sent, so the deskew never aligns
  // and os_valid must stay 0. Lane i starts 7i cycles into the 65-cycle period.
  localparam int PIPE_PERIOD = 65;

  for (genvar lane = 0; lane < 8; lane++) begin : g_pipe
    int     position = 7 * lane;
    integer seed     = 1000 + lane;

    always @(posedge rx_clk[lane]) begin
      if (position == 0) begin
        pipe_valid[lane] <= 1'b0;
        pipe_sblk[lane]  <= 1'b0;
        pipe_sync[lane]  <= 2'b00;
      end else begin
        pipe_valid[lane] <= 1'b1;
        pipe_sblk[lane]  <= ((position - 1) % 8 == 0);
        pipe_sync[lane]  <= ((position - 1) % 8 == 0) ? 2'b10 : 2'b00;
      end
      pipe_data[lane] <= 16'($random(seed));
      pipe_adc[lane]  <= {$random(seed), $random(seed), $random(seed)};
      position        <= (position + 1) % PIPE_PERIOD;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // +core_release_ns, +reg_release_ns and +rx_release_ns move a release; the defaults lie
  // just past the minimum lengths. Lane i is released 0.29 ns after lane i - 1.
  // +idle_only ends the run after the idle part, without the capture and evaluation
  bit  idle_only       = 1'b0;
  real core_release_ns = CORE_MINIMUM_NS + 0.7;
  real reg_release_ns  = REG_MINIMUM_NS + 1.3;
  real rx_release_ns   = RX_MINIMUM_NS + 0.4;
  real end_ns;

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    rx_rst_n   = '0;
    idle_only = $test$plusargs("idle_only");
    if (idle_only) begin
      $display("idle part only, by plusarg");
    end
    if ($value$plusargs("core_release_ns=%f", core_release_ns)) begin
      $display("core_rst_n released at %0.3f ns by plusarg", core_release_ns);
    end
    if ($value$plusargs("reg_release_ns=%f", reg_release_ns)) begin
      $display("reg_rst_n released at %0.3f ns by plusarg", reg_release_ns);
    end
    if ($value$plusargs("rx_release_ns=%f", rx_release_ns)) begin
      $display("rx_rst_n0 released at %0.3f ns by plusarg", rx_release_ns);
    end

    end_ns = core_release_ns;
    if (reg_release_ns > end_ns) begin
      end_ns = reg_release_ns;
    end
    if (rx_release_ns + 0.29 * 7 > end_ns) begin
      end_ns = rx_release_ns + 0.29 * 7;
    end
    end_ns = end_ns + RUN_AFTER_NS;

    fork
      begin
        #(core_release_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(reg_release_ns);
        reg_rst_n = 1'b1;
      end
      begin
        #(rx_release_ns);
        rx_rst_n[0] = 1'b1;
        for (int lane = 1; lane < 8; lane++) begin
          #0.29;
          rx_rst_n[lane] = 1'b1;
        end
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // Unknown bits on the outputs
  // --------------------------------------------------------------------------
  // Control outputs, judged in every sample:
  //   creq_valid, os_valid  the valids of the two core_clk streams, held at 0 while the core
  //                         is in reset (interface, section 6)
  //   rp_ack                the register port's acknowledge, 0 from the first reg_clk edge
  //                         of a register reset (interface, section 4.1)
  //   rp_rdata              read data, but 0 in every cycle without rp_ack (interface,
  //                         section 4.1), so it is defined in every cycle
  //   scan_out              chain outputs, tied to 0 in the RTL until the chains are stitched
  // Data outputs, judged only in samples where their valid is not 0:
  //   creq_data             payload of creq_valid
  //   os_last, os_lane,     qualifiers and payload of an os_valid beat
  //   os_nsym, os_data
  // The idle part raises neither valid; the capture and evaluation after it raise
  // creq_valid, so creq_data is judged in those samples. Unknown data samples while the
  // valid is low are counted and printed.
  // Core_clk ports are judged from the core's minimum reset length on, reg_clk ports from the
  // register reset's, both while the reset is still held and after its release.
  localparam int PORT_COUNT = 10;

  localparam int P_CREQ_VALID = 0;
  localparam int P_CREQ_DATA  = 1;
  localparam int P_OS_VALID   = 2;
  localparam int P_OS_LAST    = 3;
  localparam int P_OS_LANE    = 4;
  localparam int P_OS_NSYM    = 5;
  localparam int P_OS_DATA    = 6;
  localparam int P_RP_ACK     = 7;
  localparam int P_RP_RDATA   = 8;
  localparam int P_SCAN_OUT   = 9;

  int  samples       [PORT_COUNT];
  int  unknowns      [PORT_COUNT];
  real first_unknown [PORT_COUNT];
  int  idle_samples  [PORT_COUNT];
  int  idle_unknowns [PORT_COUNT];
  bit  core_judged     = 1'b0;
  bit  reg_judged      = 1'b0;
  bit  reached_end     = 1'b0;
  bit  cap_requested   = 1'b0;
  int  os_valid_high   = 0;
  int  creq_valid_high = 0;

  initial begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      samples[port]       = 0;
      unknowns[port]      = 0;
      first_unknown[port] = 0.0;
      idle_samples[port]  = 0;
      idle_unknowns[port] = 0;
    end
  end

  // A sample whose qualifying valid is 0 is counted apart and never fails
  task automatic sample(input int port, input bit unknown, input logic qualifier);
    if (qualifier === 1'b0) begin
      idle_samples[port]++;
      if (unknown) begin
        idle_unknowns[port]++;
      end
    end else begin
      samples[port]++;
      if (unknown) begin
        if (unknowns[port] == 0) begin
          first_unknown[port] = $realtime;
        end
        unknowns[port]++;
      end
    end
  endtask

  // Outputs change after the rising edge, so each is sampled at the falling edge of its clock
  always @(negedge core_clk) begin
    if (core_judged) begin
      sample(P_CREQ_VALID, $isunknown(creq_valid), 1'b1);
      sample(P_CREQ_DATA,  $isunknown(creq_data),  creq_valid);
      sample(P_OS_VALID,   $isunknown(os_valid),   1'b1);
      sample(P_OS_LAST,    $isunknown(os_last),    os_valid);
      sample(P_OS_LANE,    $isunknown(os_lane),    os_valid);
      sample(P_OS_NSYM,    $isunknown(os_nsym),    os_valid);
      sample(P_OS_DATA,    $isunknown(os_data),    os_valid);
      sample(P_SCAN_OUT,   $isunknown(scan_out),   1'b1);
      if (os_valid === 1'b1) begin
        os_valid_high++;
      end
      if (creq_valid === 1'b1 && !cap_requested) begin
        creq_valid_high++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_judged) begin
      sample(P_RP_ACK,   $isunknown(rp_ack),   1'b1);
      sample(P_RP_RDATA, $isunknown(rp_rdata), 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Register port, capture and evaluation
  // --------------------------------------------------------------------------
  int requests_taken = 0;
  int request_lane_errors = 0;
  int reg_timeouts = 0;
  int result_reads = 0;

  // Requests leave in ascending lane order, one a lane (interface, section 3)
  always @(posedge core_clk) begin
    if (creq_valid === 1'b1 && creq_ready === 1'b1) begin
      if (creq_data[31:29] !== 3'(requests_taken)) begin
        request_lane_errors++;
      end
      requests_taken++;
    end
  end

  // The request is raised after an edge and held until rp_ack is seen at an edge
  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    rp_req   <= 1'b1;
    rp_we    <= we;
    rp_addr  <= addr;
    rp_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < REG_ACK_LIMIT);
    rdata = rp_rdata;
    rp_req <= 1'b0;
    if (rp_ack !== 1'b1) begin
      reg_timeouts++;
      $display("no rp_ack within %0d reg_clk cycles for address %04h at %0.3f ns", REG_ACK_LIMIT, addr, $realtime);
    end
  endtask

  // Settings of defined values (specification, section 2.3)
  function automatic logic [31:0] setting_row(input int row);
    int s;
    s = row / 2;
    if (row % 2 == 0) begin
      return {8'(s % 3), 8'(s % 5 - 2), 8'(s - 14), 8'(40 - s)};
    end
    return {10'(3 * s - 40), 4'(s % 11), 6'(s), 6'(40 - s), 6'(s % 7)};
  endfunction

  task automatic read_result(input int lane, input int setting);
    logic [31:0] got;
    reg_access(1'b0, ADDR_RESULT + 16'(32 * lane + setting), 32'h0, got);
    result_reads++;
  endtask

  // Settings written, then one capture of all lanes with creq_ready high. Lane 0's result
  // rows are read while the sweep evaluates the other lanes, every lane's first and last
  // row after the evaluation.
  task automatic capture_and_evaluate();
    logic [31:0] unused;
    real         deadline;
    for (int row = 0; row < SETTING_ROWS; row++) begin
      reg_access(1'b1, ADDR_SETTINGS + 16'(row), setting_row(row), unused);
    end
    @(negedge core_clk);
    cap_requested = 1'b1;
    creq_ready    = 1'b1;
    trn_cap_req   = 1'b1;
    @(negedge core_clk);
    trn_cap_req   = 1'b0;
    $display("capture of all lanes requested at %0.3f ns", $realtime);
    deadline = $realtime + EVAL_LIMIT_NS;
    while (requests_taken < 1 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    for (int setting = 0; setting < 28 && requests_taken < 8; setting++) begin
      read_result(0, setting);
    end
    while (requests_taken < 8 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    $display("%0d requests taken by %0.3f ns", requests_taken, $realtime);
    for (int lane = 0; lane < 8; lane++) begin
      read_result(lane, 0);
      read_result(lane, 27);
    end
    reg_access(1'b0, ADDR_STATUS, 32'h0, unused);
  endtask

  // --------------------------------------------------------------------------
  // Run and verdict
  // --------------------------------------------------------------------------
  int failures = 0;

  task automatic report_control(input int port, input string name, input int width, input string clock);
    if (samples[port] == 0) begin
      $display("control %-10s %3d bits  %-8s  no sample taken  FAIL", name, width, clock);
      failures++;
    end else if (unknowns[port] > 0) begin
      $display("control %-10s %3d bits  %-8s  unknown in %0d of %0d samples, first at %0.3f ns  FAIL",
               name, width, clock, unknowns[port], samples[port], first_unknown[port]);
      failures++;
    end else begin
      $display("control %-10s %3d bits  %-8s  %0d samples, none unknown", name, width, clock, samples[port]);
    end
  endtask

  task automatic report_data(input int port, input string name, input int width, input string valid);
    if (unknowns[port] > 0) begin
      $display("data    %-10s %3d bits  %-10s high or unknown in %0d samples, data unknown in %0d, first at %0.3f ns  FAIL",
               name, width, valid, samples[port], unknowns[port], first_unknown[port]);
      failures++;
    end else begin
      $display("data    %-10s %3d bits  %-10s high or unknown in %0d samples; low in %0d, with the data unknown in %0d",
               name, width, valid, samples[port], idle_samples[port], idle_unknowns[port]);
    end
  endtask

  initial begin
    fork
      begin
        #(REG_MINIMUM_NS);
        reg_judged = 1'b1;
      end
      begin
        #(CORE_MINIMUM_NS);
        core_judged = 1'b1;
      end
    join
    #(end_ns - $realtime);
    if (!idle_only) begin
      capture_and_evaluate();
    end
    reached_end = 1'b1;

    report_control(P_CREQ_VALID, "creq_valid", 1,   "core_clk");
    report_control(P_OS_VALID,   "os_valid",   1,   "core_clk");
    report_control(P_RP_ACK,     "rp_ack",     1,   "reg_clk");
    report_control(P_RP_RDATA,   "rp_rdata",   32,  "reg_clk");
    report_control(P_SCAN_OUT,   "scan_out",   16,  "core_clk");
    report_data(P_CREQ_DATA,     "creq_data",  32,  "creq_valid");
    report_data(P_OS_LAST,       "os_last",    1,   "os_valid");
    report_data(P_OS_LANE,       "os_lane",    3,   "os_valid");
    report_data(P_OS_NSYM,       "os_nsym",    5,   "os_valid");
    report_data(P_OS_DATA,       "os_data",    128, "os_valid");

    // The lanes carry no ordered set, so os_valid may not rise; creq_valid may not rise before
    // the capture request
    if (os_valid_high > 0) begin
      $display("os_valid high in %0d samples with no ordered set on the lanes  FAIL", os_valid_high);
      failures++;
    end
    if (creq_valid_high > 0) begin
      $display("creq_valid high in %0d samples before the capture request  FAIL", creq_valid_high);
      failures++;
    end
    if (idle_only) begin
      $display("no capture in this run");
    end else if (requests_taken != 8 || request_lane_errors > 0) begin
      $display("%0d coefficient requests taken, %0d out of lane order; expected 8 in lane order  FAIL",
               requests_taken, request_lane_errors);
      failures++;
    end else begin
      $display("8 coefficient requests taken in lane order");
    end
    if (reg_timeouts > 0) begin
      $display("%0d register accesses without rp_ack  FAIL", reg_timeouts);
      failures++;
    end else if (!idle_only) begin
      $display("%0d settings writes and %0d RESULT reads acknowledged", SETTING_ROWS, result_reads);
    end

    $display("run ended at %0.3f ns; core_clk ports judged from %0.1f ns, reg_clk ports from %0.1f ns",
             $realtime, CORE_MINIMUM_NS, REG_MINIMUM_NS);
    if (failures > 0) begin
      $fatal(1, "XRESET FAIL: %0d ports or checks failed", failures);
    end
    $display("XRESET PASS");
    $finish;
  end

  final begin
    if (!reached_end) begin
      $display("XRESET FAIL: the run stopped at %0.3f ns before its end", $realtime);
      $fatal(1, "run did not reach its end");
    end
  end

endmodule
