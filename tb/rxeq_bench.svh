// ============================================================================
// rxeq_bench.svh : clocks, drivers, register tasks, checkers and runs
// ============================================================================

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  localparam int PERIOD_MAX      = 136;
  localparam int OS_BEATS_MAX    = 64;
  localparam int RECORD_WORDS    = 48;
  localparam int KEY_PIECES      = 8;
  localparam int PARAM_WORDS     = 64;
  localparam int SETTING_ROWS    = 64;
  localparam int TIME_RING       = 16384;

  localparam int FLAG_CHECK_OS     = 0;
  localparam int FLAG_EXPECT_NO_OS = 1;
  localparam int FLAG_CAPTURE      = 2;
  localparam int FLAG_SPARE_ROWS   = 3;
  localparam int FLAG_RANDOM_READY = 4;
  localparam int FLAG_FULL_WINDOW  = 5;

  localparam int REC_CREQ    = 2 * KEY_PIECES;
  localparam int REC_FLAGS   = 2 * KEY_PIECES + 1;
  localparam int REC_CLASS   = 2 * KEY_PIECES + 2;
  localparam int REC_RESULTS = 2 * KEY_PIECES + 4;

  localparam int TURNAROUND_MAX    = 16000;
  localparam int OS_LANE_SPREAD    = 48;
  localparam int REG_ACK_CYCLES    = 13;
  localparam int RESULT_SETTLE     = 64;
  localparam int  REQUEST_DEADLINE  = 20000;
  localparam real WATCHDOG_NS      = 60000.0;
  localparam int  CREQ_LOG         = 64;

  // Window pieces read back through CAPTURE addresses: row in the slot, high macro, upper half
  localparam int PIECE_ROW   [KEY_PIECES] = '{0, 63, 0, 0, 0, 63, 32, 32};
  localparam int PIECE_HIGH  [KEY_PIECES] = '{0, 1, 0, 1, 1, 0, 0, 1};
  localparam int PIECE_UPPER [KEY_PIECES] = '{0, 1, 1, 0, 1, 0, 0, 1};

  // Register map
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0010;
  localparam logic [15:0] ADDR_STATUS   = 16'h0011;
  localparam logic [15:0] ADDR_ABAND    = 16'h0012;
  localparam logic [15:0] ADDR_REFUSED  = 16'h0013;
  localparam logic [15:0] ADDR_THRESH   = 16'h0014;
  localparam logic [15:0] ADDR_DSKERR   = 16'h0015;
  localparam logic [15:0] ADDR_TS1      = 16'h0020;
  localparam logic [15:0] ADDR_REQ      = 16'h0028;
  localparam logic [15:0] ADDR_SETTINGS = 16'h1000;
  localparam logic [15:0] ADDR_RESULT   = 16'h1100;
  localparam logic [15:0] ADDR_CAPTURE  = 16'h8000;

  logic [31:0]  param_mem    [0:PARAM_WORDS-1];
  logic [31:0]  settings_mem [0:SETTING_ROWS-1];
  logic [115:0] pipe_mem     [0:8*PERIOD_MAX-1];
  logic [31:0]  expect_mem   [0:8*PERIOD_MAX*RECORD_WORDS-1];
  logic [139:0] os_mem       [0:8*OS_BEATS_MAX-1];
  logic [127:0] words_mem    [0:8*PERIOD_MAX-1];

  string test_name = "";
  int    case_rate = 0;
  int    case_flags = 0;
  logic [7:0]  case_lane_on = '0;
  logic [16:0] case_threshold = '0;
  int    case_period [8] = '{default: 0};
  int    case_delay  [8] = '{default: 0};

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              trn_cap_req = 1'b0;
  logic [1:0]        trn_eq_phase = 2'd0;
  logic              trn_rate = 1'b1;
  logic [7:0]        trn_lane_en = 8'h00;
  logic              creq_valid;
  logic [31:0]       creq_data;
  logic              creq_ready = 1'b0;
  logic              os_valid;
  logic              os_last;
  logic [2:0]        os_lane;
  logic [4:0]        os_nsym;
  logic [127:0]      os_data;
  logic              reg_clk = 1'b0;
  logic              reg_rst_n = 1'b0;
  logic              rp_req = 1'b0;
  logic              rp_we = 1'b0;
  logic [15:0]       rp_addr = '0;
  logic [31:0]       rp_wdata = '0;
  logic              rp_ack;
  logic [31:0]       rp_rdata;
  logic [7:0]        rx_clk = '0;
  logic [7:0]        rx_rst_n = '0;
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

  // --------------------------------------------------------------------------
  // Errors and the verdict
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("run %s: %0d comparisons, %0d os_ beats, %0d requests, window starts %0d %0d %0d %0d %0d %0d %0d %0d",
             test_name, checks, os_beats_seen, creq_taken, window_start[0], window_start[1], window_start[2],
             window_start[3], window_start[4], window_start[5], window_start[6], window_start[7]);
    if (errors == 0 && checks == 0) begin
      fail("the run compared nothing");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A run sets its own limit before it starts
  real watchdog_ns = WATCHDOG_NS;

  initial begin
    forever begin
      #100.0;
      if ($realtime >= watchdog_ns) begin
        $display("ERROR watchdog: run %s still busy at %0.3f ns", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real    core_period_ns = 0.0;
  bit     clocks_on = 1'b0;
  real    rx_period_ns [8] = '{default: 1.0};
  real    rx_phase_ns  [8] = '{default: 0.0};
  bit     rx_clk_run   [8] = '{default: 1'b1};
  int     rx_skipped   [8] = '{default: 0};
  longint core_cycle = 0;

  // Edges are placed at absolute multiples of the half period, so the mean period is exact
  initial begin
    longint edge_count;
    real    start;
    wait (clocks_on);
    start = $realtime;
    edge_count = 0;
    forever begin
      edge_count++;
      #(start + edge_count * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    wait (clocks_on);
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clk
    initial begin
      longint edge_count;
      real    start;
      wait (clocks_on);
      #(rx_phase_ns[lane]);
      start = $realtime;
      edge_count = 0;
      forever begin
        edge_count++;
        #(start + edge_count * rx_period_ns[lane] / 2.0 - $realtime);
        // The line goes on while a recovered clock stops, so its beats are lost, not delayed
        if (rx_clk_run[lane]) begin
          rx_clk[lane] = ~rx_clk[lane];
        end else if (edge_count % 2 == 1) begin
          rx_skipped[lane]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // PIPE drivers, one a lane
  // --------------------------------------------------------------------------
  // Edge k of a lane drives stream index (k - delay) mod period; the design samples it at
  // edge k + 1, whose time is kept for the turnaround.
  bit     pipe_on      [8] = '{default: 1'b0};
  longint rx_edge      [8] = '{default: 0};
  longint valid_edges  [8] = '{default: 0};
  int     stream_index [8] = '{default: 0};
  real    edge_time    [8][TIME_RING];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < TIME_RING; k++) begin
        edge_time[lane][k] = 0.0;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_pipe
    always @(posedge rx_clk[lane]) begin
      logic [115:0] beat;
      edge_time[lane][int'(rx_edge[lane] % TIME_RING)] = $realtime;
      if (pipe_on[lane]) begin
        beat = pipe_mem[lane * PERIOD_MAX + stream_index[lane]];
        pipe_valid[lane] <= beat[115];
        pipe_sblk[lane]  <= beat[114];
        pipe_sync[lane]  <= beat[113:112];
        pipe_data[lane]  <= beat[111:96];
        pipe_adc[lane]   <= beat[95:0];
      end else begin
        pipe_valid[lane] <= 1'b0;
        pipe_sblk[lane]  <= 1'b0;
        pipe_sync[lane]  <= 2'b00;
        pipe_data[lane]  <= '0;
        pipe_adc[lane]   <= '0;
      end
      rx_edge[lane] <= rx_edge[lane] + 1;
      if (pipe_valid[lane] === 1'b1) begin
        valid_edges[lane] <= valid_edges[lane] + 1;
      end
      if (case_period[lane] > 0) begin
        stream_index[lane] <= (stream_index[lane] + 1 + rx_skipped[lane]) % case_period[lane];
        rx_skipped[lane] = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  // Outputs are judged only once every reset has been released and has acted
  bit monitors_on = 1'b0;

  longint reg_cycle = 0;
  longint reg_last_ack = -1;
  int     reg_latency = 0;

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (monitors_on && rp_ack === 1'b1 && reg_last_ack == reg_cycle - 1) begin
      fail("rp_ack high in two consecutive reg_clk cycles");
    end
    if (rp_ack === 1'b1) begin
      reg_last_ack <= reg_cycle;
    end
  end

  // An access starts at the next reg_clk edge, so one idle cycle follows each acknowledge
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
      if (waited > REG_ACK_CYCLES + 1) begin
        fail($sformatf("no rp_ack within %0d reg_clk cycles, address %04h", REG_ACK_CYCLES, addr));
        $display("BENCH FAIL");
        $finish;
      end
    end while (rp_ack !== 1'b1);
    rdata = rp_rdata;
    reg_latency = waited - 1;
    rp_req <= 1'b0;
    if (we && rdata !== 32'h0) begin
      fail($sformatf("write to %04h acknowledged with rp_rdata %08h", addr, rdata));
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] want,
                            input string name);
    logic [31:0] got;
    reg_read(addr, got);
    checks++;
    if ((got & mask) !== (want & mask)) begin
      fail($sformatf("%s (%04h) read %08h, expected %08h under mask %08h", name, addr, got, want, mask));
    end
  endtask

  // --------------------------------------------------------------------------
  // Coefficient requests
  // --------------------------------------------------------------------------
  bit          random_ready = 1'b0;
  bit          hold_ready = 1'b0;
  bit          creq_pending = 1'b0;
  logic [31:0] creq_held = '0;
  real         creq_seen_time = 0.0;
  int          creq_taken = 0;
  logic [31:0] creq_taken_data  [CREQ_LOG];
  real         creq_taken_seen  [CREQ_LOG];
  longint      creq_taken_cycle [CREQ_LOG];
  int          creq_waited = 0;

  initial begin
    for (int k = 0; k < CREQ_LOG; k++) begin
      creq_taken_data[k]  = '0;
      creq_taken_seen[k]  = 0.0;
      creq_taken_cycle[k] = 0;
    end
  end

  // A core reset clears a waiting request, so the wait is forgotten with it
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      creq_ready <= hold_ready ? 1'b0 : random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
    if (!monitors_on || core_rst_n !== 1'b1) begin
      creq_pending = 1'b0;
    end else if (creq_valid === 1'b1) begin
      if (!creq_pending) begin
        creq_pending   = 1'b1;
        creq_held      = creq_data;
        creq_seen_time = $realtime;
      end else if (creq_data !== creq_held) begin
        fail($sformatf("creq_data changed from %08h to %08h while waiting for creq_ready", creq_held, creq_data));
      end
      if (!creq_ready) begin
        creq_waited++;
      end
      if (creq_ready) begin
        creq_taken_data[creq_taken % CREQ_LOG]  = creq_data;
        creq_taken_seen[creq_taken % CREQ_LOG]  = creq_seen_time;
        creq_taken_cycle[creq_taken % CREQ_LOG] = core_cycle;
        $display("request %0d: creq_data %08h first seen at %0.3f ns, taken at %0.3f ns", creq_taken, creq_data,
                 creq_seen_time, $realtime);
        creq_taken++;
        creq_pending = 1'b0;
      end
    end else if (creq_pending) begin
      fail("creq_valid fell before creq_ready");
      creq_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // TURN: turnaround of the last evaluation, from port events
  // --------------------------------------------------------------------------
  // The wait of a capture ends in the cycle that core_clk edge C + 2 closes, C being the
  // first core_clk edge at or after the port event that ends it: a lane's done toggle, at
  // the lane edge two edges after the one that samples the window's last word, or the fall
  // of the lane's reset. The first synchroniser stage may take the event one edge later, so
  // the wait ends at edge C + 2 or C + 3. It ends at edge R + 3 at the earliest and at edge
  // R + 161 (R + 321 at 8 GT/s) at the latest, R being the edge that samples trn_cap_req.
  // TURN counts from that cycle to the cycle of the last request's transfer, both counted
  // (specification, section 7.4).
  localparam logic [15:0] ADDR_TURN               = 16'h0016;
  localparam int          TURN_DONE_EDGES         = 2;
  localparam int          TURN_START_EDGES        = 66;
  localparam int          TURN_SYNCHRONISER_EDGES = 2;
  localparam int          TURN_TIMEOUT_16GT       = 160;
  localparam int          TURN_TIMEOUT_8GT        = 320;
  localparam int          TURN_SATURATION         = 65535;
  localparam int          TURN_RING               = 65536;
  localparam int          CORE_RING               = 131072;
  localparam longint      TURN_NEVER              = 64'h7FFFFFFFFFFFFFFF;

  real         core_edge_time    [CORE_RING];
  real         turn_edge_time    [8][TURN_RING];
  int          turn_edge_stream  [8][TURN_RING];
  bit          turn_following    = 1'b0;
  bit          turn_want_request = 1'b0;
  longint      turn_request_edge = -1;
  longint      turn_open_edge    [8] = '{default: 0};
  real         turn_reset_fall   [8] = '{default: 0.0};
  real         turn_done_first   [8] = '{default: 0.0};
  real         turn_done_last    [8] = '{default: 0.0};
  bit          turn_stalled      = 1'b0;
  longint      turn_take_edge    = -1;
  bit          turn_full_rate    = 1'b1;
  logic [7:0]  turn_busy_lanes   = '0;
  logic [16:0] turn_held         = '0;
  longint      turn_least_count  = 0;
  int          turn_evaluations  = 0;

  // Edge times of core_clk, the edge that samples the request, waits for creq_ready and the
  // edge of the last transfer; a lane edge's time and the stream index that it drives
  always @(posedge core_clk) begin
    core_edge_time[int'(core_cycle % CORE_RING)] = $realtime;
    if (turn_want_request && trn_cap_req === 1'b1) begin
      turn_request_edge = core_cycle;
      turn_want_request = 1'b0;
    end
    if (monitors_on && core_rst_n === 1'b1 && creq_valid === 1'b1) begin
      if (creq_ready === 1'b1) begin
        turn_take_edge = core_cycle;
      end else begin
        turn_stalled = 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_turn_lane
    always @(posedge rx_clk[lane]) begin
      turn_edge_time[lane][int'(rx_edge[lane] % TURN_RING)]   = $realtime;
      turn_edge_stream[lane][int'(rx_edge[lane] % TURN_RING)] = stream_index[lane];
    end

    always @(negedge rx_rst_n[lane]) begin
      if (turn_following && turn_reset_fall[lane] == 0.0) begin
        turn_reset_fall[lane] = $realtime;
      end
    end
  end

  // A core reset clears TURN and ends the evaluation that is followed
  always @(negedge core_rst_n) begin
    turn_held         = '0;
    turn_following    = 1'b0;
    turn_want_request = 1'b0;
  end

  // Called before a capture request that will be accepted
  task automatic turn_open(input bit by_register);
    turn_following    = 1'b1;
    turn_want_request = !by_register;
    turn_request_edge = -1;
    turn_stalled      = 1'b0;
    turn_full_rate    = trn_rate;
    for (int lane = 0; lane < 8; lane++) begin
      turn_open_edge[lane]  = rx_edge[lane];
      turn_reset_fall[lane] = 0.0;
      turn_done_first[lane] = 0.0;
      turn_done_last[lane]  = 0.0;
    end
  endtask

  // First core_clk edge at or after a time
  function automatic longint core_edge_at(input real at_time);
    longint low;
    longint high;
    longint middle;
    high = core_cycle - 1;
    low  = core_cycle - CORE_RING + 1;
    if (low < 0) begin
      low = 0;
    end
    if (high < 0 || core_edge_time[int'(high % CORE_RING)] < at_time) begin
      return core_cycle;
    end
    while (low < high) begin
      middle = (low + high) / 2;
      if (core_edge_time[int'(middle % CORE_RING)] >= at_time) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // Done toggle time of a lane from the window starts that its captured words leave: the
  // first word is driven at the first lane edge after the request that drives the start.
  // A start whose done edge is not yet in the edge record leaves the window's end unknown.
  task automatic turn_note_window(input int lane, input bit candidate [PERIOD_MAX]);
    longint lane_edge;
    real    done_time;
    int     matched;
    int     found;
    turn_done_first[lane] = 0.0;
    turn_done_last[lane]  = 0.0;
    if (!turn_following) begin
      return;
    end
    if (rx_edge[lane] - turn_open_edge[lane] > longint'(TURN_RING - 256)) begin
      fail($sformatf("lane %0d: window looked up %0d lane edges after the request, past the edge record", lane,
                     rx_edge[lane] - turn_open_edge[lane]));
      return;
    end
    matched = 0;
    found   = 0;
    for (int start = 0; start < case_period[lane]; start++) begin
      if (candidate[start]) begin
        matched++;
        lane_edge = turn_open_edge[lane];
        while (lane_edge < rx_edge[lane] && turn_edge_stream[lane][int'(lane_edge % TURN_RING)] != start) begin
          lane_edge++;
        end
        lane_edge += 64 + TURN_DONE_EDGES;
        if (lane_edge < rx_edge[lane]) begin
          done_time = turn_edge_time[lane][int'(lane_edge % TURN_RING)];
          found++;
          if (turn_done_first[lane] == 0.0 || done_time < turn_done_first[lane]) begin
            turn_done_first[lane] = done_time;
          end
          if (done_time > turn_done_last[lane]) begin
            turn_done_last[lane] = done_time;
          end
        end
      end
    end
    if (found < matched) begin
      $display("TURN note: lane %0d window matches %0d starts, %0d of them with no done edge in the edge record yet; its end follows from the request",
               lane, matched, matched - found);
      turn_done_first[lane] = 0.0;
      turn_done_last[lane]  = 0.0;
    end else if (matched > 1) begin
      $display("TURN note: lane %0d window matches %0d starts; done toggle between %0.3f and %0.3f ns", lane, matched,
               turn_done_first[lane], turn_done_last[lane]);
    end
  endtask

  task automatic turn_read(output logic [31:0] got);
    reg_read(ADDR_TURN, got);
    checks++;
    if (got[31:17] !== 15'd0) begin
      fail($sformatf("TURN read %08h: bits [31:17] are not 0", got));
    end
  endtask

  // TURN still holds the figure of the evaluation before
  task automatic turn_expect_held(input string when);
    logic [31:0] got;
    turn_read(got);
    if (got !== 32'(turn_held)) begin
      fail($sformatf("TURN %s read %05h, expected the figure held before, %05h", when, got, turn_held));
    end
  endtask

  // A lane's window is done at lane edge D; for a window whose captured words match more
  // than one start, D follows from the request instead: the start toggle changes at core
  // edge R + 2, the lane's synchroniser takes it at its first edge at or after that (or the
  // next), the first write follows two edges later and the toggle 64 edges after that
  function automatic longint turn_start_edge(input int lane);
    longint lane_edge;
    lane_edge = turn_open_edge[lane];
    while (lane_edge < rx_edge[lane] &&
           turn_edge_time[lane][int'(lane_edge % TURN_RING)] < core_edge_time[int'((turn_request_edge + 2) % CORE_RING)]) begin
      lane_edge++;
    end
    return lane_edge;
  endfunction

  // After the evaluation of the capture that turn_open announced: the earliest and the latest
  // core_clk edge that can end the wait's exit cycle
  task automatic turn_wait_bounds(input logic [7:0] started, input logic [7:0] abandoned, output bit known,
                                  output longint wait_first, output longint wait_last);
    longint lane_first;
    longint lane_last;
    longint core_edge;
    longint lane_edge;
    longint timeout_edge;
    bit     unbounded;
    wait_first = 0;
    wait_last  = 0;
    known      = 1'b1;
    unbounded  = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (started[lane]) begin
        lane_first = TURN_NEVER;
        lane_last  = TURN_NEVER;
        if (!abandoned[lane]) begin
          if (turn_done_first[lane] > 0.0 && (turn_done_first[lane] == turn_done_last[lane] || turn_request_edge < 0)) begin
            lane_first = core_edge_at(turn_done_first[lane]) + TURN_SYNCHRONISER_EDGES;
            lane_last  = core_edge_at(turn_done_last[lane]) + TURN_SYNCHRONISER_EDGES + 1;
            // The window's end must also follow from the request
            if (turn_request_edge >= 0) begin
              lane_edge = turn_start_edge(lane);
              checks++;
              if (lane_edge + TURN_START_EDGES + 1 >= rx_edge[lane] ||
                  turn_done_first[lane] < turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES) % TURN_RING)] ||
                  turn_done_first[lane] > turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES + 1) % TURN_RING)]) begin
                fail($sformatf("lane %0d: the window's last word leaves the done toggle at %0.3f ns, not at lane edge %0d or %0d after the start toggle",
                               lane, turn_done_first[lane], TURN_START_EDGES, TURN_START_EDGES + 1));
              end
            end
          end else if (turn_request_edge >= 0) begin
            lane_edge = turn_start_edge(lane);
            if (lane_edge + TURN_START_EDGES + 1 < rx_edge[lane]) begin
              lane_first = core_edge_at(turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES) % TURN_RING)]) +
                           TURN_SYNCHRONISER_EDGES;
              lane_last  = core_edge_at(turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES + 1) % TURN_RING)]) +
                           TURN_SYNCHRONISER_EDGES + 1;
            end else begin
              known = 1'b0;
            end
          end else begin
            known = 1'b0;
          end
        end
        if (turn_reset_fall[lane] > 0.0) begin
          core_edge  = core_edge_at(turn_reset_fall[lane]);
          lane_first = (core_edge + TURN_SYNCHRONISER_EDGES < lane_first) ? core_edge + TURN_SYNCHRONISER_EDGES : lane_first;
          lane_last  = (core_edge + TURN_SYNCHRONISER_EDGES + 1 < lane_last) ? core_edge + TURN_SYNCHRONISER_EDGES + 1 :
                       lane_last;
        end
        if (lane_first == TURN_NEVER) begin
          unbounded = 1'b1;
        end else begin
          wait_first = lane_first > wait_first ? lane_first : wait_first;
          wait_last  = lane_last > wait_last ? lane_last : wait_last;
        end
      end
    end
    if (turn_request_edge >= 0) begin
      timeout_edge = turn_request_edge + longint'(turn_full_rate ? TURN_TIMEOUT_16GT : TURN_TIMEOUT_8GT) + 1;
      wait_first   = (turn_request_edge + 3 > wait_first) ? turn_request_edge + 3 : wait_first;
      wait_last    = (turn_request_edge + 3 > wait_last) ? turn_request_edge + 3 : wait_last;
      if (unbounded) begin
        wait_first = timeout_edge;
        wait_last  = timeout_edge;
      end
      wait_first = wait_first < timeout_edge ? wait_first : timeout_edge;
      wait_last  = wait_last < timeout_edge ? wait_last : timeout_edge;
    end else if (unbounded || started == 8'h00) begin
      known = 1'b0;
    end
  endtask

  // The figure lies between the counts from the latest and the earliest possible end of the
  // wait to the last transfer
  task automatic turn_check_eval(input logic [7:0] started, input logic [7:0] abandoned, input string name);
    longint      wait_first;
    longint      wait_last;
    longint      turn_least;
    longint      turn_most;
    bit          known;
    logic [31:0] got;
    if (!turn_following) begin
      fail($sformatf("TURN %s: no capture request was followed", name));
      return;
    end
    turn_wait_bounds(started, abandoned, known, wait_first, wait_last);
    if (!known) begin
      fail($sformatf("TURN %s: no bound for the end of the wait from the port events", name));
      return;
    end
    turn_least       = turn_take_edge - wait_last + 1;
    turn_most        = turn_take_edge - wait_first + 1;
    turn_least_count = turn_least;
    turn_least       = turn_least > TURN_SATURATION ? TURN_SATURATION : turn_least;
    turn_most        = turn_most > TURN_SATURATION ? TURN_SATURATION : turn_most;
    turn_read(got);
    $display("TURN %s: read %05h: %0d cycles, bit 16 %b; expected %0d to %0d, bit 16 %b (wait ends at core edge %0d to %0d, last request taken at edge %0d)",
             name, got[16:0], got[15:0], got[16], turn_least, turn_most, turn_stalled, wait_first, wait_last,
             turn_take_edge);
    if (got[16] !== turn_stalled || longint'(got[15:0]) < turn_least || longint'(got[15:0]) > turn_most) begin
      fail($sformatf("TURN %s read %05h, expected %0d to %0d cycles with bit 16 %b", name, got[16:0], turn_least,
                     turn_most, turn_stalled));
    end
    turn_held = got[16:0];
    turn_following = 1'b0;
    turn_evaluations++;
  endtask

  // --------------------------------------------------------------------------
  // Ordered-set stream
  // --------------------------------------------------------------------------
  bit     os_check_on = 1'b0;
  int     os_count    [8] = '{default: 0};
  int     os_pointer  [8] = '{default: 0};
  bit     os_started  [8] = '{default: 1'b0};
  int     os_sets     [8] = '{default: 0};
  int     os_start_set = -1;
  int     os_open_lane = -1;
  int     os_stream_sets [8] = '{default: 0};
  int     os_set_tag   [64] = '{default: -1};
  longint os_set_cycle [64] = '{default: 0};
  int     os_beats_seen = 0;
  bit     os_midstream = 1'b0;
  int     os_want_set  = -1;
  int     os_first_beat [8] = '{default: -1};
  logic [133:0] os_first_data [8];

  // Ordered sets of the period before an entry's set, counting those cut short; for a set
  // after sets cut short, the count stops at the first of them, where alignment may have been
  function automatic int os_set_ordinal(input int lane, input int entry);
    int ordinal = 0;
    for (int k = 0; k < entry; k++) begin
      if (os_mem[lane * OS_BEATS_MAX + k][134]) begin
        ordinal += 1 + int'(os_mem[lane * OS_BEATS_MAX + k][139:136]);
      end
    end
    return ordinal;
  endfunction

  always @(posedge core_clk) begin
    if (os_check_on) begin
      if (os_open_lane >= 0 && (os_valid !== 1'b1 || int'(os_lane) != os_open_lane)) begin
        fail($sformatf("ordered set of lane %0d broken off before its last beat", os_open_lane));
        os_open_lane = -1;
      end
      if (os_valid === 1'b1) begin
        os_beat(int'(os_lane), {os_last, os_nsym, os_data});
      end
    end
  end

  task automatic os_beat(input int lane, input logic [133:0] beat);
    int entry;
    int found;
    int ordinal;
    os_beats_seen++;
    if (case_flags[FLAG_EXPECT_NO_OS]) begin
      fail($sformatf("os_ beat of lane %0d, but the deskew cannot align in this run", lane));
      return;
    end
    if (!case_lane_on[lane]) begin
      fail($sformatf("os_ beat of lane %0d, which is not on", lane));
      return;
    end
    if (!os_started[lane] && os_midstream) begin
      found = -1;
      for (int k = 0; k < os_count[lane]; k++) begin
        if (os_mem[lane * OS_BEATS_MAX + k][134] && os_mem[lane * OS_BEATS_MAX + k][133:0] == beat) begin
          if (found >= 0) begin
            fail($sformatf("os_ beat of lane %0d matches two ordered sets of its stream", lane));
          end
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("first os_ beat of lane %0d after a disturbance is no ordered set of its stream: last %0d nsym %0d data %032h",
                       lane, beat[133], beat[132:128], beat[127:0]));
        return;
      end
      os_started[lane] = 1'b1;
      os_pointer[lane] = found;
    end
    if (!os_started[lane]) begin
      // Starts whose first beats are equal (a 24-symbol SKP and a late SKP) are told apart by
      // the second beat; the first beat is kept until then
      if (os_first_beat[lane] < 0 && !beat[133]) begin
        os_first_beat[lane] = 0;
        os_first_data[lane] = beat;
        os_open_lane = lane;
        return;
      end
      found = -1;
      for (int k = 0; k < os_count[lane]; k++) begin
        if (os_first_beat[lane] < 0) begin
          if (found < 0 && os_mem[lane * OS_BEATS_MAX + k][135] && os_mem[lane * OS_BEATS_MAX + k][133:0] == beat) begin
            found = k;
          end
        end else if (found < 0 && k + 1 < os_count[lane] && os_mem[lane * OS_BEATS_MAX + k][135]
                     && os_mem[lane * OS_BEATS_MAX + k][133:0] == os_first_data[lane]
                     && os_mem[lane * OS_BEATS_MAX + k + 1][133:0] == beat) begin
          found = k;
        end
      end
      if (os_first_beat[lane] >= 0 && found >= 0) begin
        checks++;
        found++;
      end
      os_first_beat[lane] = -1;
      if (found < 0) begin
        fail($sformatf("first os_ beat of lane %0d is no alignment start of its stream, nor the set after one cut short: last %0d nsym %0d data %032h",
                       lane, beat[133], beat[132:128], beat[127:0]));
        return;
      end
      ordinal = os_set_ordinal(lane, found - int'(!os_mem[lane * OS_BEATS_MAX + found][134]));
      if (os_want_set >= 0 && ordinal != os_want_set) begin
        fail($sformatf("lane %0d starts at ordered set %0d of the period, expected set %0d, the first start common to all lanes",
                       lane, ordinal, os_want_set));
      end
      if (os_start_set < 0) begin
        os_start_set = ordinal;
      end else if (ordinal != os_start_set) begin
        fail($sformatf("lane %0d starts at ordered set %0d of the period, the first lane at set %0d: lanes paired wrongly",
                       lane, ordinal, os_start_set));
      end
      os_started[lane] = 1'b1;
      os_pointer[lane] = found;
    end
    entry = lane * OS_BEATS_MAX + os_pointer[lane];
    checks++;
    if (os_mem[entry][133:0] !== beat) begin
      fail($sformatf("os_ lane %0d beat: last %0d nsym %0d data %032h, expected last %0d nsym %0d data %032h",
                     lane, beat[133], beat[132:128], beat[127:0], os_mem[entry][133], os_mem[entry][132:128],
                     os_mem[entry][127:0]));
    end
    os_pointer[lane] = (os_pointer[lane] + 1) % os_count[lane];
    if (beat[133]) begin
      os_open_lane = -1;
      os_sets[lane]++;
      // Sets of the stream are numbered with those cut short, which leave no beat, so that
      // the same number is the same set on every lane. After a disturbance the lanes start
      // at different sets, so their spread is not judged.
      os_stream_sets[lane] += 1 + int'(os_mem[entry][139:136]);
      if (!os_midstream && os_set_tag[os_stream_sets[lane] % 64] != os_stream_sets[lane]) begin
        os_set_tag[os_stream_sets[lane] % 64]   = os_stream_sets[lane];
        os_set_cycle[os_stream_sets[lane] % 64] = core_cycle;
      end else if (!os_midstream && core_cycle - os_set_cycle[os_stream_sets[lane] % 64] > OS_LANE_SPREAD) begin
        fail($sformatf("lane %0d sent ordered set %0d of its stream %0d core cycles after the first lane", lane,
                       os_stream_sets[lane], core_cycle - os_set_cycle[os_stream_sets[lane] % 64]));
      end
    end else begin
      os_open_lane = lane;
    end
  endtask

  task automatic os_final_checks(input int min_sets);
    if (!case_flags[FLAG_CHECK_OS]) begin
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (case_lane_on[lane] && os_sets[lane] < min_sets) begin
        fail($sformatf("lane %0d sent %0d ordered sets on os_, expected at least %0d", lane, os_sets[lane], min_sets));
      end
    end
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, 32'h0, "DSKERR");
    reg_expect(ADDR_STATUS, 32'h00200000, 32'h00200000, "STATUS deskew aligned");
  endtask

  // --------------------------------------------------------------------------
  // Case set-up, reset and admission
  // --------------------------------------------------------------------------
  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    $readmemh({base, "_param.hex"}, param_mem);
    $readmemh({base, "_settings.hex"}, settings_mem);
    $readmemh({base, "_pipe.hex"}, pipe_mem);
    $readmemh({base, "_os.hex"}, os_mem);
    case_rate      = int'(param_mem[0]);
    case_threshold = param_mem[1][16:0];
    case_lane_on   = param_mem[2][7:0];
    case_flags     = int'(param_mem[7]);
    if (case_flags[FLAG_CAPTURE]) begin
      $readmemh({base, "_expect.hex"}, expect_mem);
      $readmemh({base, "_words.hex"}, words_mem);
    end
    for (int lane = 0; lane < 8; lane++) begin
      case_delay[lane]   = int'(param_mem[8 + lane]);
      os_count[lane]     = int'(param_mem[16 + lane]);
      rx_phase_ns[lane]  = real'(param_mem[32 + lane]) / 1000.0;
      rx_period_ns[lane] = real'(param_mem[40 + lane]) / 1.0e6;
      case_period[lane]  = int'(param_mem[48 + lane]);
      if (case_period[lane] < 1 || case_period[lane] > PERIOD_MAX) begin
        fail($sformatf("case %s: lane %0d has period %0d", name, lane, case_period[lane]));
        finish_run();
      end
      stream_index[lane] = (case_period[lane] - case_delay[lane] % case_period[lane]) % case_period[lane];
    end
    random_ready = case_flags[FLAG_RANDOM_READY];
  endtask

  // Each reset is held well past its minimum length (core 100 ns, reg 50 ns, lane 20 ns)
  task automatic start_and_reset();
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      fail("no +period_ns plusarg for core_clk");
      finish_run();
    end
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    rx_rst_n   = '0;
    clocks_on  = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      pipe_on[lane] = 1'b1;
    end
    #200.0;
    core_rst_n  = 1'b1;
    reg_rst_n   = 1'b1;
    rx_rst_n    = '1;
    monitors_on = 1'b1;
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_lanes_up(input logic [7:0] lanes);
    logic [31:0] status;
    for (int attempt = 0; attempt < 60; attempt++) begin
      reg_read(ADDR_STATUS, status);
      if (status[7:0] == lanes) begin
        return;
      end
    end
    fail($sformatf("lanes up %02h after 60 STATUS reads, expected %02h", status[7:0], lanes));
    finish_run();
  endtask

  task automatic switch_lanes_on(input logic [7:0] lanes);
    @(posedge core_clk);
    trn_lane_en <= lanes;
    os_check_on = 1'b1;
  endtask

  task automatic write_settings(input int rows);
    for (int row = 0; row < rows; row++) begin
      reg_write(ADDR_SETTINGS + 16'(row), settings_mem[row]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Capture and evaluation
  // --------------------------------------------------------------------------
  longint request_edge [8] = '{default: 0};
  longint request_cycle = 0;
  real    request_time = 0.0;
  int     window_start [8] = '{default: -1};
  real    window_end   [8] = '{default: 0.0};
  bit     window_unique [8] = '{default: 1'b0};

  function automatic logic [31:0] expected_word(input int lane, input int start, input int word);
    return expect_mem[(lane * PERIOD_MAX + start) * RECORD_WORDS + word];
  endfunction

  task automatic request_capture(input int aim_lane, input int aim_phase);
    wait (stream_index[aim_lane] == aim_phase);
    @(posedge core_clk);
    turn_open(1'b0);
    for (int lane = 0; lane < 8; lane++) begin
      request_edge[lane] = rx_edge[lane];
    end
    request_cycle = core_cycle;
    request_time = $realtime;
    trn_cap_req <= 1'b1;
    @(posedge core_clk);
    trn_cap_req <= 1'b0;
  endtask

  // Reads window pieces until one window start is left or the pieces run out; the starts
  // that are left must all expect the same results
  task automatic find_window(input int lane, input bit slot);
    bit          candidate [PERIOD_MAX];
    logic [31:0] piece;
    logic [15:0] addr;
    int          left;
    int          first;
    for (int start = 0; start < PERIOD_MAX; start++) begin
      candidate[start] = start < case_period[lane];
    end
    left = case_period[lane];
    first = -1;
    for (int k = 0; k < KEY_PIECES && left > 1; k++) begin
      addr = ADDR_CAPTURE | 16'(lane << 9) | 16'(PIECE_HIGH[k] << 8) | 16'((64 * int'(slot) + PIECE_ROW[k]) << 1)
             | 16'(PIECE_UPPER[k]);
      reg_read(addr, piece);
      left = 0;
      first = -1;
      for (int start = 0; start < case_period[lane]; start++) begin
        if (candidate[start]) begin
          if (((piece ^ expected_word(lane, start, k)) & expected_word(lane, start, KEY_PIECES + k)) != 0) begin
            candidate[start] = 1'b0;
          end else begin
            left++;
            if (first < 0) begin
              first = start;
            end
          end
        end
      end
      if (left == 0) begin
        fail($sformatf("lane %0d: captured window matches no start of the lane's stream (piece %0d read %08h)",
                       lane, k, piece));
        return;
      end
    end
    for (int start = 0; start < case_period[lane]; start++) begin
      if (candidate[start] && expected_word(lane, start, REC_CLASS) != expected_word(lane, first, REC_CLASS)) begin
        fail($sformatf("lane %0d: window starts %0d and %0d are left and expect different results", lane, first, start));
        return;
      end
    end
    window_start[lane] = first;
    window_unique[lane] = (left == 1);
    turn_note_window(lane, candidate);
  endtask

  // The window's last word is the PIPE beat of stream index start + 63, sampled one edge
  // after it was driven; the first such beat at or after 16 edges before the request
  function automatic real window_end_time(input int lane);
    longint edge_index;
    int     period;
    int     index;
    period = case_period[lane];
    edge_index = request_edge[lane] - 16;
    index = int'((edge_index - case_delay[lane] + 1000 * period) % period);
    while (index != window_start[lane]) begin
      edge_index++;
      index = (index + 1) % period;
    end
    edge_index += 63 + 1;
    return edge_time[lane][int'(edge_index % TIME_RING)];
  endfunction

  task automatic check_results(input int lane, input bit spare_rows);
    logic [31:0] got;
    for (int setting = 0; setting < 28; setting++) begin
      reg_read(ADDR_RESULT + 16'(32 * lane + setting), got);
      checks++;
      if (got !== expected_word(lane, window_start[lane], REC_RESULTS + setting)) begin
        fail($sformatf("result row lane %0d setting %0d: %08h, expected %08h (window start %0d)", lane, setting, got,
                       expected_word(lane, window_start[lane], REC_RESULTS + setting), window_start[lane]));
      end
    end
    if (spare_rows) begin
      for (int row = 28; row < 32; row++) begin
        reg_read(ADDR_RESULT + 16'(32 * lane + row), got);
        checks++;
        if (got !== spare_marker(lane, row)) begin
          fail($sformatf("result row %0d of lane %0d was written: %08h", row, lane, got));
        end
      end
    end
  endtask

  function automatic logic [31:0] spare_marker(input int lane, input int row);
    return 32'hA5000000 | 32'(lane << 8) | 32'(row);
  endfunction

  task automatic run_evaluation(input int aim_lane, input int aim_phase, input logic [7:0] isolated);
    logic [31:0] status;
    bit          slot;
    int          lanes [$];
    real         last_write;
    real         last_request;
    longint      turnaround;
    logic [31:0] want;

    for (int lane = 0; lane < 8; lane++) begin
      if (case_lane_on[lane]) begin
        lanes.push_back(lane);
      end
    end

    request_capture(aim_lane, aim_phase);
    wait_core_cycles(case_rate ? 200 : 380);
    reg_read(ADDR_STATUS, status);
    slot = status[17];
    if (status[15:8] !== case_lane_on || status[19:18] !== trn_eq_phase || status[20] !== trn_rate) begin
      fail($sformatf("STATUS %08h after the capture: lane_on, phase or rate wrong", status));
    end
    turn_expect_held("during the evaluation");

    // The edge times of the window are still in the ring only shortly after the capture
    foreach (lanes[i]) begin
      find_window(lanes[i], slot);
      if (window_unique[lanes[i]]) begin
        window_end[lanes[i]] = window_end_time(lanes[i]);
      end
    end

    // The full window is read while the sweep runs, since the port waits for requests anyway
    if (case_flags[FLAG_FULL_WINDOW] && window_start[param_mem[56]] >= 0) begin
      check_full_window(int'(param_mem[56]), slot);
    end

    // Rows of a lane are read once its request has been taken
    foreach (lanes[i]) begin
      while (creq_taken <= i && core_cycle < request_cycle + REQUEST_DEADLINE) begin
        @(posedge core_clk);
      end
      if (creq_taken <= i) begin
        fail($sformatf("no request for lane %0d within %0d core cycles of the capture request", lanes[i],
                       REQUEST_DEADLINE));
        finish_run();
      end
      wait_core_cycles(RESULT_SETTLE);
      if (window_start[lanes[i]] >= 0) begin
        check_results(lanes[i], case_flags[FLAG_SPARE_ROWS]);
      end
    end
    wait_core_cycles(100);

    // Requests in ascending lane order, one a lane
    if (creq_taken != lanes.size()) begin
      fail($sformatf("%0d coefficient requests, expected %0d", creq_taken, lanes.size()));
    end
    foreach (lanes[i]) begin
      if (i < creq_taken && window_start[lanes[i]] >= 0) begin
        want = expected_word(lanes[i], window_start[lanes[i]], REC_CREQ);
        checks++;
        if (creq_taken_data[i] !== want) begin
          fail($sformatf("request %0d: creq_data %08h, expected %08h for lane %0d (window start %0d)", i,
                         creq_taken_data[i], want, lanes[i], window_start[lanes[i]]));
        end
        reg_expect(ADDR_REQ + 16'(lanes[i]), 32'hFFFFFFFF, want, $sformatf("REQ_%0d", lanes[i]));
      end
    end

    foreach (lanes[i]) begin
      want = (window_start[lanes[i]] >= 0) ? expected_word(lanes[i], window_start[lanes[i]], REC_FLAGS) : 32'h1;
      if (isolated[lanes[i]] && !want[0]) begin
        fail($sformatf("lane %0d: window start %0d holds no isolated invalid cycle, so the run tests no exclusion",
                       lanes[i], window_start[lanes[i]]));
      end
    end

    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, "ABAND");
    reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'h0, "REFUSED");
    reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy");

    // Turnaround: core_clk edges after the rx_clk edge that samples the last window word at the
    // pins, up to the edge at which creq_valid of the last lane is first seen high. A lane whose
    // window content repeats within the period has no known end and is left out.
    last_write = 0.0;
    foreach (lanes[i]) begin
      if (window_unique[lanes[i]] && window_end[lanes[i]] > last_write) begin
        last_write = window_end[lanes[i]];
      end
    end
    if (last_write == 0.0) begin
      fail("no lane's window start is known to the cycle, so the turnaround cannot be measured");
    end else if (creq_taken >= lanes.size() && lanes.size() > 0) begin
      last_request = creq_taken_seen[lanes.size() - 1];
      turnaround = longint'($ceil((last_request - last_write) / core_period_ns));
      $display("capture requested at %0.3f ns, last window word sampled at %0.3f ns, last request at %0.3f ns",
               request_time, last_write, last_request);
      $display("FIGURE turnaround_cycles %0d", turnaround);
      if (!random_ready && turnaround > TURNAROUND_MAX) begin
        fail($sformatf("turnaround %0d core cycles, more than %0d", turnaround, TURNAROUND_MAX));
      end
    end

    // TURN of the evaluation; with creq_ready always high no request waits
    turn_check_eval(case_lane_on, 8'h00, test_name);
    if (!random_ready) begin
      checks++;
      if (turn_held[16] !== 1'b0 || turn_held[15:0] >= 16'(TURNAROUND_MAX)) begin
        fail($sformatf("TURN %05h with creq_ready always high: expected bit 16 at 0 and fewer than %0d cycles", turn_held,
                       TURNAROUND_MAX));
      end
    end
  endtask

  // Every row of one lane's window against the model's capture words; the sample of an
  // invalid UI is not compared
  task automatic check_full_window(input int lane, input bit slot);
    logic [127:0] want;
    logic [31:0]  got;
    logic [31:0]  part;
    logic [31:0]  mask;
    logic [15:0]  addr;
    for (int row = 0; row < 64; row++) begin
      want = words_mem[lane * PERIOD_MAX + (window_start[lane] + row) % case_period[lane]];
      for (int k = 0; k < 4; k++) begin
        addr = ADDR_CAPTURE | 16'(lane << 9) | 16'((k / 2) << 8) | 16'((64 * int'(slot) + row) << 1) | 16'(k % 2);
        reg_read(addr, got);
        part = want[32 * k +: 32];
        for (int ui = 0; ui < 4; ui++) begin
          mask[8 * ui +: 8] = part[8 * ui + 7] ? 8'hFF : 8'hC0;
        end
        checks++;
        if (((got ^ part) & mask) != 0) begin
          fail($sformatf("capture lane %0d row %0d part %0d: %08h, expected %08h under mask %08h (window start %0d)",
                         lane, row, k, got, part, mask, window_start[lane]));
        end
      end
    end
  endtask

  task automatic check_ts1_registers();
    logic [31:0] want;
    for (int lane = 0; lane < 8; lane++) begin
      want = param_mem[24 + lane];
      if (want[31]) begin
        reg_expect(ADDR_TS1 + 16'(lane), 32'h81FFFFFF, want, $sformatf("TS1_%0d", lane));
      end else begin
        reg_expect(ADDR_TS1 + 16'(lane), 32'h80000000, 32'h0, $sformatf("TS1_%0d seen bit", lane));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets, stopped clocks, collisions and the register port
  // --------------------------------------------------------------------------
  localparam real CORE_RESET_NS    = 100.0;
  localparam real REG_RESET_NS     = 50.0;
  localparam real LANE_RESET_NS    = 20.0;
  localparam int  REG_LOCAL_CYCLES = 2;
  localparam int  REG_CORE_CYCLES  = 12;
  localparam int  REG_MACRO_CYCLES = 13;
  localparam int  PASS_CYCLES      = 7 * 256;
  localparam int  READY_HOLD       = 8000;
  localparam int  OS_SETTLE        = 1500;

  localparam logic [15:0] ADDR_REG_ST = 16'h0001;
  localparam logic [31:0] ID_VALUE    = 32'h52584551;

  // Sweeps across the transfers between clocks, in edges after a capture request. The lanes
  // flip their done toggles at lane edge 69 or 70 after the request (run reset_transfers).
  localparam int  SWEEP_EDGES          = 8;
  localparam int  START_FIRST_EDGE     = 0;
  localparam int  DONE_FIRST_EDGE      = 65;
  localparam int  CORE_DONE_FIRST_EDGE = 66;
  localparam int  TS1_FIRST_INDEX      = 18;
  localparam int  TS1_SWEEP_EDGES      = 9;
  localparam real TS1_READ_DELAY       = 10.0;
  localparam real EDGE_MARGIN_NS       = 0.05;

  int core_reset_edges = 0;
  int reg_reset_edges  = 0;

  // An asynchronous reset reaches the output registers at the next edge of their clock
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges > 2 && (os_valid !== 1'b0 || creq_valid !== 1'b0)) begin
        fail($sformatf("os_valid %b, creq_valid %b during a core reset", os_valid, creq_valid));
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_reset_edges++;
      if (reg_reset_edges > 2 && rp_ack !== 1'b0) begin
        fail($sformatf("rp_ack %b during a register port reset", rp_ack));
      end
    end else begin
      reg_reset_edges = 0;
    end
  end

  // rp_rdata is 0 in every reg_clk cycle without rp_ack (interface, section 4.1). A reset
  // acts at the first reg_clk edge that sees its synchroniser set, at the latest the second
  // edge that samples reg_rst_n low; every cycle after that is judged, in every later reset
  // and release too, in every run.
  int reg_rdata_reset_edges = 0;
  bit reg_rdata_judged      = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_rdata_judged && rp_ack !== 1'b1 && rp_rdata !== 32'h0) begin
      fail($sformatf("rp_rdata %08h in a reg_clk cycle with rp_ack %b", rp_rdata, rp_ack));
    end
    if (reg_rst_n === 1'b0 && reg_rdata_reset_edges < 2) begin
      reg_rdata_reset_edges++;
    end
    if (reg_rdata_reset_edges >= 2) begin
      reg_rdata_judged = 1'b1;
    end
  end

  function automatic logic [31:0] abandoned_request(input int lane);
    return {3'(lane), 2'd3, 5'd31, 22'd0};
  endfunction

  // os_ beats are not judged while lanes drop out or stall; afterwards each lane may resume
  // at any ordered set of its stream and is then followed set by set
  task automatic os_pause();
    os_check_on = 1'b0;
  endtask

  task automatic os_resume(input logic [7:0] lanes);
    for (int lane = 0; lane < 8; lane++) begin
      os_started[lane]     = 1'b0;
      os_sets[lane]        = 0;
      os_stream_sets[lane] = 0;
      os_first_beat[lane]  = -1;
    end
    os_open_lane = -1;
    os_start_set = -1;
    os_want_set  = -1;
    os_midstream = 1'b1;
    case_lane_on = lanes;
    os_check_on = 1'b1;
  endtask

  // After a search: each lane must start at an alignment start, all lanes at the same set of
  // the period (want_set, when it is not negative), and are then followed set by set with the
  // spread between lanes judged
  task automatic os_restart(input logic [7:0] lanes, input int want_set);
    for (int lane = 0; lane < 8; lane++) begin
      os_started[lane]     = 1'b0;
      os_sets[lane]        = 0;
      os_stream_sets[lane] = 0;
      os_first_beat[lane]  = -1;
    end
    for (int k = 0; k < 64; k++) begin
      os_set_tag[k] = -1;
    end
    os_open_lane = -1;
    os_start_set = -1;
    os_want_set  = want_set;
    os_midstream = 1'b0;
    case_lane_on = lanes;
    os_check_on  = 1'b1;
  endtask

  // Every lane sent at least min_sets, and all lanes the same sets of their streams within
  // one: a lane that lost a whole set, or a whole period, falls behind the others
  task automatic os_expect_every_set(input logic [7:0] lanes, input int min_sets, input string when);
    int least;
    int most;
    least = 1 << 30;
    most  = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        checks++;
        if (os_sets[lane] < min_sets) begin
          fail($sformatf("%s: lane %0d sent %0d ordered sets, expected at least %0d", when, lane, os_sets[lane],
                         min_sets));
        end
        least = os_stream_sets[lane] < least ? os_stream_sets[lane] : least;
        most  = os_stream_sets[lane] > most ? os_stream_sets[lane] : most;
      end
    end
    if (most - least > 1) begin
      fail($sformatf("%s: the lanes sent %0d to %0d sets of their streams since alignment", when, least, most));
    end
  endtask

  task automatic os_expect_sets(input logic [7:0] lanes, input int min_sets);
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane] && os_sets[lane] < min_sets) begin
        fail($sformatf("lane %0d sent %0d ordered sets on os_ since the last check, expected at least %0d", lane,
                       os_sets[lane], min_sets));
      end
      checks++;
    end
  endtask

  task automatic reg_expect_latency(input int cycles, input int limit, input string name);
    checks++;
    if (cycles > limit) begin
      fail($sformatf("%s answered %0d reg_clk cycles after the request was sampled, limit %0d", name, cycles, limit));
    end
  endtask

  // The request is raised at once, not at the next reg_clk edge, so that the first edge
  // after a release samples it
  task automatic reg_read_at_once(input logic [15:0] addr, output logic [31:0] rdata);
    int waited;
    rp_req   = 1'b1;
    rp_we    = 1'b0;
    rp_addr  = addr;
    rp_wdata = 32'h0;
    waited   = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited <= REG_ACK_CYCLES + 2);
    if (rp_ack !== 1'b1) begin
      fail($sformatf("no rp_ack for a read of %04h raised at a release", addr));
    end
    rdata = rp_rdata;
    rp_req <= 1'b0;
  endtask

  task automatic wait_core_up();
    logic [31:0] reg_status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(ADDR_REG_ST, reg_status);
      if (reg_status[0] === 1'b0) begin
        return;
      end
    end
    fail("REG_ST bit 0 (core down) still set 100 reads after the core reset");
    finish_run();
  endtask

  // After a core reset: every lane admitted again, the core's registers at their reset values
  task automatic core_recover(input logic [7:0] lanes, input bit any_refused);
    wait_core_up();
    wait_lanes_up(lanes);
    reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'h0, "THRESH after a core reset");
    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, "ABAND after a core reset");
    reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after a core reset");
    turn_expect_held("after a core reset");
    if (!any_refused) begin
      reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'h0, "REFUSED after a core reset");
    end
    reg_write(ADDR_THRESH, 32'(case_threshold));
    reg_write(ADDR_REG_ST, 32'h2);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    os_pause();
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lane_reset(input int lane, input real length_ns);
    rx_rst_n[lane] = 1'b0;
    #(length_ns);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic setup_workload(input real watchdog);
    watchdog_ns = watchdog;
    load_case("workload");
    start_and_reset();
    trn_rate     <= case_rate[0];
    trn_eq_phase <= 2'd1;
    reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    wait_lanes_up(8'hFF);
    write_settings(56);
    reg_write(ADDR_THRESH, 32'(case_threshold));
    switch_lanes_on(8'hFF);
    wait_core_cycles(600);
  endtask

  // --------------------------------------------------------------------------
  // Capture and evaluation with abandoned lanes
  // --------------------------------------------------------------------------
  int capture_base = 0;

  // trn_cap_req changes at falling edges: the design's clock passes the root clock select, so
  // a change at the rising edge itself would race with its registers
  task automatic pulse_trn_request(input int cycles);
    @(negedge core_clk);
    trn_cap_req = 1'b1;
    repeat (cycles) @(negedge core_clk);
    trn_cap_req = 1'b0;
  endtask

  task automatic send_capture_request(input bit by_register);
    turn_open(by_register);
    capture_base = creq_taken;
    if (by_register) begin
      reg_write(ADDR_CTRL, 32'h1);
    end
    request_cycle = core_cycle;
    request_time = $realtime;
    if (!by_register) begin
      pulse_trn_request(1);
    end
  endtask

  // Lanes in abandoned must get kind 3; every other lane in lanes is checked against the
  // model for the window start that the capture macros show
  task automatic finish_capture(input logic [7:0] lanes, input logic [7:0] abandoned, input int refused,
                                input bit results);
    logic [31:0] status;
    logic [31:0] want;
    bit          slot;
    int          order [$];
    int          count;
    int          evaluated_left;

    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        order.push_back(lane);
      end
    end
    count = order.size();
    while (core_cycle < request_cycle + (case_rate ? 200 : 380)) begin
      @(posedge core_clk);
    end
    reg_read(ADDR_STATUS, status);
    slot = status[17];
    checks++;
    if (status[15:8] !== (status[7:0] & trn_lane_en) || status[19:18] !== trn_eq_phase || status[20] !== trn_rate) begin
      fail($sformatf("STATUS %08h after the capture: lane_on, phase or rate wrong", status));
    end
    // While two evaluated lanes still wait for their requests, a lane's passes are left
    evaluated_left = 0;
    foreach (order[i]) begin
      if (i >= creq_taken - capture_base && !abandoned[order[i]]) begin
        evaluated_left++;
      end
    end
    if (evaluated_left >= 2) begin
      turn_expect_held("during the evaluation");
    end else begin
      $display("TURN not read during the evaluation: %0d evaluated lanes left, so it may end before the read",
               evaluated_left);
    end
    foreach (order[i]) begin
      window_start[order[i]] = -1;
      if (!abandoned[order[i]]) begin
        find_window(order[i], slot);
      end
    end

    foreach (order[i]) begin
      while (creq_taken - capture_base <= i && core_cycle < request_cycle + REQUEST_DEADLINE) begin
        @(posedge core_clk);
      end
      if (creq_taken - capture_base <= i) begin
        fail($sformatf("no request for lane %0d within %0d core cycles of the capture request", order[i],
                       REQUEST_DEADLINE));
        finish_run();
      end
      if (results && !abandoned[order[i]] && window_start[order[i]] >= 0) begin
        wait_core_cycles(RESULT_SETTLE);
        check_results(order[i], 1'b0);
      end
    end
    wait_core_cycles(100);

    checks++;
    if (creq_taken - capture_base != count) begin
      fail($sformatf("%0d coefficient requests, expected %0d", creq_taken - capture_base, count));
    end
    foreach (order[i]) begin
      if (abandoned[order[i]]) begin
        want = abandoned_request(order[i]);
      end else if (window_start[order[i]] >= 0) begin
        want = expected_word(order[i], window_start[order[i]], REC_CREQ);
      end else begin
        continue;
      end
      checks++;
      if (creq_taken_data[(capture_base + i) % CREQ_LOG] !== want) begin
        fail($sformatf("request %0d: creq_data %08h, expected %08h for lane %0d (window start %0d)", i,
                       creq_taken_data[(capture_base + i) % CREQ_LOG], want, order[i], window_start[order[i]]));
      end
      reg_expect(ADDR_REQ + 16'(order[i]), 32'hFFFFFFFF, want, $sformatf("REQ_%0d", order[i]));
    end
    reg_expect(ADDR_ABAND, 32'h000000FF, 32'(abandoned), "ABAND");
    reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'(refused), "REFUSED");
    reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy");
    turn_check_eval(lanes & ~turn_busy_lanes, abandoned, $sformatf("%s, capture of lanes %02h", test_name, lanes));
  endtask

  task automatic expect_no_request(input int cycles, input string when);
    int taken;
    taken = creq_taken;
    wait_core_cycles(cycles);
    checks++;
    if (creq_taken != taken || creq_valid === 1'b1) begin
      fail($sformatf("a coefficient request appeared %s", when));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run resets: each reset alone in mid-traffic
  // --------------------------------------------------------------------------
  bit reg_traffic_on   = 1'b0;
  bit reg_traffic_busy = 1'b0;

  // Reads whose values do not change, beside the run's own accesses
  task automatic reg_traffic();
    reg_traffic_busy = 1'b1;
    while (reg_traffic_on) begin
      reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'(case_threshold), "THRESH during traffic");
      reg_expect(ADDR_TS1 + 16'(core_cycle % 8), 32'h81FFFFFF, param_mem[24 + int'(core_cycle % 8)], "TS1 during traffic");
    end
    reg_traffic_busy = 1'b0;
  endtask

  task automatic run_resets();
    logic [31:0] got;
    logic [31:0] refused;
    logic [31:0] want;

    setup_workload(90000.0);

    // Each lane reset alone and a register port reset, while the sweep runs
    send_capture_request(1'b0);
    wait_core_cycles(400);
    os_pause();
    reg_traffic_on = 1'b1;
    fork
      reg_traffic();
    join_none
    for (int lane = 0; lane < 8; lane++) begin
      pulse_lane_reset(lane, 30.0);
      wait_core_cycles(1200);
    end
    reg_traffic_on = 1'b0;
    wait (!reg_traffic_busy);
    reg_reset_in_access(35.3, 1'b1, 80.0);
    wait_core_cycles(OS_SETTLE);
    os_resume(8'hFF);
    finish_capture(8'hFF, 8'h00, 0, 1'b1);
    os_expect_sets(8'hFF, 4);
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, 32'h0, "DSKERR after lane resets");

    // Lanes 0 and 5 reset during their windows: abandoned, the others evaluated. The sweep
    // then meets an abandoned lane both first in the order and between evaluated lanes.
    os_pause();
    send_capture_request(1'b0);
    #30.0;
    rx_rst_n[0] = 1'b0;
    rx_rst_n[5] = 1'b0;
    #30.0;
    rx_rst_n[0] = 1'b1;
    rx_rst_n[5] = 1'b1;
    wait_core_cycles(200);
    reg_read(ADDR_STATUS, got);
    for (int lane = 1; lane < 8; lane++) begin
      if (lane != 5) begin
        find_window(lane, got[17]);
      end
    end
    while (creq_taken - capture_base < 7) begin
      @(posedge core_clk);
    end
    hold_ready = 1'b1;
    for (int lane = 0; lane < 7; lane++) begin
      want = (lane == 0 || lane == 5) ? abandoned_request(lane) : expected_word(lane, window_start[lane], REC_CREQ);
      checks++;
      if (creq_taken_data[(capture_base + lane) % CREQ_LOG] !== want) begin
        fail($sformatf("lanes 0 and 5 reset in their windows: request %0d %08h, expected %08h", lane,
                       creq_taken_data[(capture_base + lane) % CREQ_LOG], want));
      end
    end
    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h21, "ABAND after lanes 0 and 5 reset in their windows");

    // Core reset while lane 7's request waits for creq_ready
    wait (creq_valid === 1'b1);
    checks++;
    if (creq_data !== expected_word(7, window_start[7], REC_CREQ)) begin
      fail($sformatf("lanes 0 and 5 reset in their windows: request of lane 7 %08h, expected %08h", creq_data,
                     expected_word(7, window_start[7], REC_CREQ)));
    end
    wait_core_cycles(20);
    fork
      pulse_core_reset(400.0);
      begin
        #150.0;
        reg_read(ADDR_THRESH, got);
        checks++;
        if (got !== 32'h0) begin
          fail($sformatf("THRESH read while the core is down returned %08h", got));
        end
        reg_expect_latency(reg_latency, REG_LOCAL_CYCLES, "THRESH while the core is down");
        reg_write(ADDR_THRESH, 32'h155);
        reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID while the core is down");
        reg_expect(ADDR_REG_ST, 32'h3, 32'h3, "REG_ST while the core is down");
      end
    join
    hold_ready = 1'b0;

    // First cycle after the release: a capture request and a register access
    trn_cap_req = 1'b1;
    fork
      begin
        @(negedge core_clk);
        trn_cap_req = 1'b0;
      end
      reg_read_at_once(ADDR_THRESH, got);
    join
    checks++;
    if (got !== 32'h0) begin
      fail($sformatf("THRESH read in the first reg_clk cycle after the core reset returned %08h", got));
    end
    expect_no_request(400, "after a core reset that cleared a waiting request");
    reg_read(ADDR_REFUSED, refused);
    checks++;
    if (refused > 1) begin
      fail($sformatf("REFUSED %0d after one capture request in the first cycle after a core reset", refused));
    end
    core_recover(8'hFF, 1'b1);
    os_resume(8'hFF);

    // Core reset during the window writes
    send_capture_request(1'b0);
    #40.0;
    pulse_core_reset(150.0);
    expect_no_request(300, "after a core reset during a capture");
    core_recover(8'hFF, 1'b0);
    os_resume(8'hFF);
    wait_core_cycles(OS_SETTLE);
    os_expect_sets(8'hFF, 4);

    // A capture request in the first core cycle after a lane reset: the lane is not on yet
    os_pause();
    rx_rst_n[2] = 1'b0;
    #25.0;
    @(negedge core_clk);
    rx_rst_n[2] = 1'b1;
    turn_open(1'b0);
    capture_base = creq_taken;
    request_cycle = core_cycle;
    trn_cap_req = 1'b1;
    @(negedge core_clk);
    trn_cap_req = 1'b0;
    wait_core_cycles(200);
    reg_read(ADDR_STATUS, got);
    reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'h0, "REFUSED after a request in the first cycle after a lane reset");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2) begin
        find_window(lane, got[17]);
      end
    end

    // Lanes 0, 1 and 3 come first; lane 2 was not on at the request
    while (creq_taken - capture_base < 3 && core_cycle < request_cycle + REQUEST_DEADLINE) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 3; k++) begin
      checks++;
      if (creq_taken - capture_base <= k || creq_taken_data[(capture_base + k) % CREQ_LOG] !==
          expected_word(k < 2 ? k : 3, window_start[k < 2 ? k : 3], REC_CREQ)) begin
        fail($sformatf("request %0d after a capture in the first cycle after lane 2's reset: %08h, expected %08h", k,
                       creq_taken_data[(capture_base + k) % CREQ_LOG],
                       expected_word(k < 2 ? k : 3, window_start[k < 2 ? k : 3], REC_CREQ)));
      end
    end
    wait_lanes_up(8'hFF);
    wait_core_cycles(OS_SETTLE);
    os_resume(8'hFF);
    wait_core_cycles(OS_SETTLE);
    os_expect_sets(8'hFF, 4);
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, 32'h0, "DSKERR");

    // The evaluation of the seven lanes runs to its end
    while (creq_taken - capture_base < 7 && core_cycle < request_cycle + REQUEST_DEADLINE) begin
      @(posedge core_clk);
    end
    checks++;
    if (creq_taken - capture_base != 7) begin
      fail($sformatf("%0d requests after a capture in the first core cycle after lane 2's reset, expected 7",
                     creq_taken - capture_base));
    end
    wait_core_cycles(8);
    turn_check_eval(8'hFB, 8'h00, "resets, capture in the first core cycle after lane 2's reset");
  endtask

  // --------------------------------------------------------------------------
  // Run reset_lengths: minimum lengths, from a random start, across each crossing
  // --------------------------------------------------------------------------
  // The run's plusarg +verilator+rand+reset+2 starts every register and macro word at a
  // random value; the ports are looked at before the first clock edge to see that it did.
  // Random inputs then run before any reset, so that the design also leaves that state.
  task automatic random_start();
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      fail("no +period_ns plusarg for core_clk");
      finish_run();
    end
    fork
      begin
        #0.1;
        checks++;
        if ({os_data, creq_data} === '0) begin
          fail("os_data and creq_data are 0 before the first clock edge: the run starts from zeros, not from a random state");
        end
      end
    join_none
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    rx_rst_n   = '1;
    clocks_on  = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      pipe_on[lane] = 1'b1;
    end
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(posedge core_clk);
      trn_cap_req <= ($urandom_range(0, 7) == 0);
      trn_lane_en <= 8'($urandom());
    end
    trn_cap_req <= 1'b0;
    trn_lane_en <= 8'h00;
  endtask

  // All resets asserted together, each released after its minimum length
  task automatic all_resets_minimum();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    rx_rst_n   = '0;
    #(LANE_RESET_NS);
    rx_rst_n   = '1;
    #(REG_RESET_NS - LANE_RESET_NS);
    reg_rst_n  = 1'b1;
    #(CORE_RESET_NS - REG_RESET_NS);
    core_rst_n = 1'b1;
  endtask

  // Register port reset during an access to a core address; the host drops the access with
  // the reset and raises a read of THRESH at the release
  task automatic reg_reset_in_access(input real offset, input bit write, input real length_ns);
    logic [31:0] got;
    real         deadline;
    int          waited;
    begin
      @(posedge reg_clk);
      rp_req   <= 1'b1;
      rp_we    <= write;
      rp_addr  <= write ? ADDR_THRESH : ADDR_TS1 + 16'd1;
      rp_wdata <= write ? 32'h155 : 32'h0;
      deadline = $realtime + offset;
      fork
        begin
          #(deadline - $realtime);
          reg_rst_n = 1'b0;
          rp_req    = 1'b0;
          #(length_ns);
          rp_req    = 1'b1;
          rp_we     = 1'b0;
          rp_addr   = ADDR_THRESH;
          rp_wdata  = 32'h0;
          reg_rst_n = 1'b1;
        end
        while ($realtime < deadline) begin
          @(posedge reg_clk or negedge reg_rst_n);
          if (reg_rst_n === 1'b1 && rp_ack === 1'b1) begin
            rp_req <= 1'b0;
          end
        end
      join
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (rp_ack !== 1'b1 && waited <= REG_CORE_CYCLES + 3);
      got = rp_rdata;
      rp_req <= 1'b0;
      checks++;
      if (rp_ack !== 1'b1) begin
        fail($sformatf("register port reset %0.2f ns into an access: no rp_ack for the access at the release",
                       offset));
      end else if (got !== 32'(case_threshold) && !(write && got === 32'h155)) begin
        fail($sformatf("register port reset %0.2f ns into an access: THRESH read at the release returned %08h",
                       offset, got));
      end
      if (write) begin
        reg_write(ADDR_THRESH, 32'(case_threshold));
      end
    end
  endtask

  // The core's copy of the alive level stays low until the core's own reset has ended, at
  // least one core_clk period after core_rst_n rises, and the register side sees it through
  // two synchroniser stages before it admits the core. With the release 0.2 ns before a
  // reg_clk edge E1, a REG_ST read sampled at E4 still finds the core down.
  task automatic core_reset_before_reg_edge();
    logic [31:0] got;
    int          waited;
    os_pause();
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    @(posedge reg_clk);
    #(9.8);
    core_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    rp_req  <= 1'b1;
    rp_we   <= 1'b0;
    rp_addr <= ADDR_REG_ST;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited <= REG_ACK_CYCLES);
    got = rp_rdata;
    rp_req <= 1'b0;
    checks++;
    if (rp_ack !== 1'b1 || got[0] !== 1'b1) begin
      fail($sformatf("REG_ST read at the fourth reg_clk edge after a core reset release: rp_ack %b, %08h", rp_ack, got));
    end
    reg_expect_latency(waited - 1, REG_LOCAL_CYCLES, "REG_ST at the fourth reg_clk edge after a core reset release");
  endtask

  // Register port reset at each point of an access to a core address
  task automatic sweep_reg_reset();
    for (int point = 0; point < 16; point++) begin
      reg_reset_in_access(0.6 + point * 8.1, point % 2, REG_RESET_NS);
    end
  endtask

  // rp_rdata around a register port reset, judged by the rp_rdata monitor: a read of a core
  // address cut by a reset that falls in each reg_clk cycle from the second to the seventh
  // after the request is sampled, so that one falls in the cycle in which the acknowledge
  // toggle returns; then a REG_ST read held high across the release.
  task automatic sweep_reg_reset_answer();
    logic [31:0] got;
    for (int point = 0; point < 6; point++) begin
      reg_reset_in_access(20.5 + point * 10.0, 1'b0, REG_RESET_NS);
    end
    @(posedge reg_clk);
    reg_rst_n = 1'b0;
    rp_req    = 1'b1;
    rp_we     = 1'b0;
    rp_addr   = ADDR_REG_ST;
    rp_wdata  = 32'h0;
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
    reg_read_at_once(ADDR_REG_ST, got);
    checks++;
    if (got[31:2] !== 30'd0 || got[1] !== 1'b0) begin
      fail($sformatf("REG_ST read held across a register port reset returned %08h", got));
    end
  endtask

  // Core reset at each point of an access to a core address. The request is sampled at the
  // reg_clk edge 10 ns after the start: points 8 to 15 fall in each core cycle in which the
  // core takes and answers it, points 16 and 17 in the reg_clk cycles that points 0 to 7 miss.
  localparam real CORE_ACCESS_OFFSET [18] = '{0.3, 15.6, 30.9, 46.2, 61.5, 76.8, 92.1, 107.4,
                                              10.3, 11.19, 12.08, 12.97, 13.86, 14.75, 15.64, 16.53,
                                              25.3, 55.3};

  task automatic sweep_core_reset_access();
    logic [31:0] got;
    real         offset;
    for (int point = 0; point < 18; point++) begin
      offset = CORE_ACCESS_OFFSET[point];
      fork
        reg_read(ADDR_THRESH, got);
        begin
          @(posedge reg_clk);
          #(offset);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      checks++;
      if (got !== 32'(case_threshold) && got !== 32'h0) begin
        fail($sformatf("core reset %0.2f ns into a THRESH read: returned %08h", offset, got));
      end
      reg_expect_latency(reg_latency, REG_CORE_CYCLES, "THRESH across a core reset");
      if (got === 32'h0) begin
        reg_expect(ADDR_REG_ST, 32'h2, 32'h2, "REG_ST refused bit after a read answered while the core was down");
      end
      core_recover(8'hFF, 1'b0);
    end
    os_resume(8'hFF);
  endtask

  // Core reset in each core cycle of a capture start, from the request to the lanes' first
  // writes, and in each lane 0 cycle around the lanes' done toggles; the next capture must
  // find every lane idle. A second core reset ends that capture's evaluation, so that the
  // next point's request meets an idle controller.
  task automatic sweep_core_reset_capture();
    longint edge_at_request;
    string  where;
    for (int point = 0; point < 2 * SWEEP_EDGES; point++) begin
      where = point < SWEEP_EDGES ? $sformatf("core cycle %0d", point) :
              $sformatf("lane 0 edge %0d", CORE_DONE_FIRST_EDGE + point - SWEEP_EDGES);
      reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, $sformatf("STATUS busy before the capture reset at %s", where));
      @(negedge core_clk);
      capture_base    = creq_taken;
      request_cycle   = core_cycle;
      request_time    = $realtime;
      edge_at_request = rx_edge[0];
      trn_cap_req     = 1'b1;
      fork
        begin
          @(negedge core_clk);
          trn_cap_req = 1'b0;
        end
        begin
          if (point < SWEEP_EDGES) begin
            repeat (point) @(posedge core_clk);
          end else begin
            wait (rx_edge[0] >= edge_at_request + longint'(CORE_DONE_FIRST_EDGE + point - SWEEP_EDGES));
          end
          #(EDGE_MARGIN_NS);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      core_recover(8'hFF, 1'b0);
      send_capture_request(1'b0);
      wait_core_cycles(200);
      reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, $sformatf("ABAND after a core reset at %s of a capture", where));
      reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'h0, "REFUSED");
      reg_expect(ADDR_STATUS, 32'h00010000, 32'h00010000, "STATUS busy");
      pulse_core_reset(CORE_RESET_NS);
      wait_core_up();
      wait_lanes_up(8'hFF);
    end
    core_recover(8'hFF, 1'b0);
  endtask

  // Lane reset at each point of a capture start and its done toggle: the lane is abandoned or
  // its window is whole
  task automatic sweep_lane_reset_capture();
    logic [31:0] status;
    logic [31:0] aband;
    logic [31:0] want;
    real         offset;
    int          lane;
    for (int point = 0; point < 17; point++) begin
      lane = point < 10 ? 0 : point - 9;
      offset = point < 5 ? 0.4 + point * 2.3 : point < 10 ? 58.3 + (point - 5) * 4.3 : 33.0;
      send_capture_request(1'b0);
      #(offset);
      os_pause();
      pulse_lane_reset(lane, LANE_RESET_NS);
      wait_core_cycles(200);
      reg_read(ADDR_ABAND, aband);
      checks++;
      if ((aband[7:0] & ~(8'h01 << lane)) !== 8'h00 || (point >= 10 && aband[lane] !== 1'b1)) begin
        fail($sformatf("lane %0d reset %0.2f ns into a capture: ABAND %02h", lane, offset, aband[7:0]));
      end
      if (lane == 0) begin
        reg_read(ADDR_STATUS, status);
        if (!aband[0]) begin
          find_window(0, status[17]);
        end
        while (creq_taken == capture_base && core_cycle < request_cycle + 4000) begin
          @(posedge core_clk);
        end
        want = aband[0] ? abandoned_request(0) :
               window_start[0] >= 0 ? expected_word(0, window_start[0], REC_CREQ) : 32'hX;
        checks++;
        if (creq_taken == capture_base || creq_taken_data[capture_base % CREQ_LOG] !== want) begin
          fail($sformatf("lane 0 reset %0.2f ns into a capture: request %08h, expected %08h", offset,
                         creq_taken_data[capture_base % CREQ_LOG], want));
        end
      end
      pulse_core_reset(CORE_RESET_NS);
      core_recover(8'hFF, 1'b0);
    end
    os_resume(8'hFF);
  endtask

  task automatic run_reset_lengths();
    watchdog_ns = 160000.0;
    load_case("workload");
    random_start();
    all_resets_minimum();
    monitors_on = 1'b1;
    trn_rate     <= case_rate[0];
    trn_eq_phase <= 2'd3;
    reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    wait_core_up();
    wait_lanes_up(8'hFF);
    reg_expect(ADDR_REG_ST, 32'h3, 32'h0, "REG_ST after all resets");
    reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'h0, "THRESH after all resets");
    reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'h0, "REFUSED after all resets");
    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, "ABAND after all resets");
    reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after all resets");
    write_settings(56);
    reg_write(ADDR_THRESH, 32'(case_threshold));
    switch_lanes_on(8'hFF);
    os_resume(8'hFF);
    wait_core_cycles(600);

    sweep_reg_reset();
    sweep_reg_reset_answer();
    sweep_core_reset_access();
    sweep_core_reset_capture();
    sweep_lane_reset_capture();

    // Every reset alone at its minimum length, then a whole evaluation
    core_reset_before_reg_edge();
    core_recover(8'hFF, 1'b0);
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
    os_pause();
    for (int lane = 0; lane < 8; lane++) begin
      pulse_lane_reset(lane, LANE_RESET_NS);
      #(37.0);
    end
    wait_lanes_up(8'hFF);
    switch_lanes_on(8'h81);
    os_pause();
    wait_core_cycles(OS_SETTLE);
    os_resume(8'h81);
    send_capture_request(1'b0);
    finish_capture(8'h81, 8'h00, 0, 1'b1);
    os_expect_sets(8'h81, 4);
  endtask

  // --------------------------------------------------------------------------
  // Run stopped_clock: a lane clock stopped during a capture and during a core reset
  // --------------------------------------------------------------------------
  task automatic stop_lane_clock(input int lane);
    @(negedge rx_clk[lane]);
    rx_clk_run[lane] = 1'b0;
  endtask

  // A lane that takes part stops its clock while the deskew is aligned: once the beats in
  // flight have left, nothing is popped, so os_ stays idle and no error is counted
  task automatic check_stall(input int lane, input logic [31:0] dskerr_before, input string when);
    logic [31:0] dskerr_after;
    int          beats;
    wait_core_cycles(60);
    beats = 0;
    repeat (400) begin
      @(posedge core_clk);
      if (os_valid !== 1'b0) begin
        beats++;
      end
    end
    reg_read(ADDR_DSKERR, dskerr_after);
    checks++;
    if (beats != 0 || dskerr_after[15:0] != dskerr_before[15:0]) begin
      fail($sformatf("lane %0d clock stopped %s: %0d os_ beats and DSKERR %0d to %0d while it is stopped", lane, when,
                     beats, dskerr_before[15:0], dskerr_after[15:0]));
    end
  endtask

  // The clock returns after a whole number of stream periods, so that the line stays in step
  task automatic restart_lane_clock(input int lane);
    wait (rx_skipped[lane] >= case_period[lane] && rx_skipped[lane] % case_period[lane] == 0);
    rx_clk_run[lane] = 1'b1;
  endtask

  // Elastic buffers filled behind a stopped lane. With the blocking lane on and stopped, the
  // other lanes hold at the next alignment start of their period, the EIEOS of cycle 66 or
  // the SKP of cycle 1 in turn. Each buffer keeps the 16 beats behind the start and drops
  // the beats after them (specification, section 4) until the clock stops, 22 cycles after
  // the start. The other lanes alone then align at that start and send its set and the TS1
  // behind it, whole; the next block is incomplete, so exactly two sets leave. The stopped
  // time is a whole number of periods and a period is 128 beats, so each round moves the
  // buffer's pointers against the stream by the same odd number of dropped beats, and 16
  // rounds find each buffer full at each of its 16 entries.
  localparam int EB_FILL_ROUNDS      = 16;
  localparam int EB_SWITCH_INDEX [2] = '{40, 120};
  localparam int EB_STOP_INDEX   [2] = '{88, 23};
  localparam int EB_DRAIN_CYCLES     = 80;

  task automatic fill_elastic_buffers(input int blocker);
    logic [7:0] filled;
    logic [7:0] waiting;
    int         pace;
    filled = ~(8'h01 << blocker);
    pace   = blocker == 0 ? 1 : 0;

    // The blocking lane stops while it takes no part, so that no beat of it is left to search
    @(posedge core_clk);
    trn_lane_en <= filled;
    wait_core_cycles(EB_DRAIN_CYCLES);
    stop_lane_clock(blocker);

    for (int round = 0; round < EB_FILL_ROUNDS; round++) begin
      // The lanes sent spliced sets since the last round, so os_ stays unchecked here
      os_pause();
      wait (stream_index[pace] == EB_SWITCH_INDEX[round % 2]);
      @(posedge core_clk);
      trn_lane_en <= 8'hFF;

      // Stops and restarts are taken at core_clk edges: a core_clk period is shorter than an
      // rx_clk period, so each stream index and each count of skipped edges is seen
      waiting = filled;
      while (waiting != 8'h00) begin
        @(posedge core_clk);
        for (int lane = 0; lane < 8; lane++) begin
          if (waiting[lane] && stream_index[lane] == EB_STOP_INDEX[round % 2]) begin
            rx_clk_run[lane] = 1'b0;
            waiting[lane] = 1'b0;
          end
        end
      end

      os_resume(filled);
      switch_lanes_on(filled);
      wait_core_cycles(EB_DRAIN_CYCLES);
      for (int lane = 0; lane < 8; lane++) begin
        if (filled[lane]) begin
          checks++;
          if (os_sets[lane] != 2) begin
            fail($sformatf("elastic buffer round %0d: lane %0d sent %0d ordered sets from its full buffer, expected 2",
                           round, lane, os_sets[lane]));
          end
        end
      end
      os_pause();

      waiting = filled;
      while (waiting != 8'h00) begin
        @(posedge core_clk);
        for (int lane = 0; lane < 8; lane++) begin
          if (waiting[lane] && rx_skipped[lane] >= case_period[lane] && rx_skipped[lane] % case_period[lane] == 0) begin
            rx_clk_run[lane] = 1'b1;
            waiting[lane] = 1'b0;
          end
        end
      end
    end
    restart_lane_clock(blocker);
  endtask

  // Eight key pieces of a lane's window in a slot, as find_window reads them
  task automatic read_key_pieces(input int lane, input bit slot, output logic [32*KEY_PIECES-1:0] pieces);
    logic [31:0] piece;
    logic [15:0] addr;
    for (int k = 0; k < KEY_PIECES; k++) begin
      addr = ADDR_CAPTURE | 16'(lane << 9) | 16'(PIECE_HIGH[k] << 8) | 16'((64 * int'(slot) + PIECE_ROW[k]) << 1)
             | 16'(PIECE_UPPER[k]);
      reg_read(addr, piece);
      pieces[32 * k +: 32] = piece;
    end
  endtask

  task automatic expect_last_slot(input bit slot, input string when);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[17] !== slot) begin
      fail($sformatf("STATUS last slot %b %s, expected %b", status[17], when, slot));
    end
  endtask

  // The slot of a start toggle that a stopped clock holds up (specification, sections 3.2
  // and 9.2). Lanes 1 and 7 are on. Capture 0 writes slot 0. In capture 1 (slot 1) rx_clk7
  // stops right after the start toggle changes at core edge R + 2, before lane 7's
  // synchroniser takes it; lane 7 is abandoned at the timeout and stays busy. Capture 2
  // (slot 0) starts lane 1 alone. When rx_clk7 returns, lane 7 writes capture 1's window,
  // which must go to slot 1 and leave capture 0's window in slot 0.
  task automatic late_window_slot();
    logic [32*KEY_PIECES-1:0] slot0_before;
    logic [32*KEY_PIECES-1:0] slot0_after;

    switch_lanes_on(8'h82);
    os_pause();
    wait_core_cycles(4);
    send_capture_request(1'b0);
    finish_capture(8'h82, 8'h00, 0, 1'b0);
    expect_last_slot(1'b0, "after the first capture");
    read_key_pieces(7, 1'b0, slot0_before);

    send_capture_request(1'b0);
    @(posedge core_clk);
    @(posedge core_clk);
    #(EDGE_MARGIN_NS);
    rx_clk_run[7] = 1'b0;
    finish_capture(8'h82, 8'h80, 0, 1'b0);
    expect_last_slot(1'b1, "after the capture that abandoned lane 7");

    turn_busy_lanes = 8'h80;
    send_capture_request(1'b0);
    finish_capture(8'h82, 8'h80, 0, 1'b0);
    expect_last_slot(1'b0, "after the capture with lane 7 busy");

    restart_lane_clock(7);
    expect_no_request(600, "after lane 7's late window");
    turn_busy_lanes = 8'h00;
    reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after lane 7's late window");
    read_key_pieces(7, 1'b0, slot0_after);
    checks++;
    if (slot0_after !== slot0_before) begin
      fail($sformatf("lane 7's late window changed slot 0: key pieces %064h, before it %064h", slot0_after,
                     slot0_before));
    end
    window_start[7] = -1;
    find_window(7, 1'b1);
    checks++;
    if (window_start[7] < 0) begin
      fail("lane 7's late window is not in slot 1");
    end

    switch_lanes_on(8'hFF);
    os_pause();
    wait_core_cycles(OS_SETTLE);
    os_resume(8'hFF);
  endtask

  // A lane that stops delivering while the lanes are aligned, on the workload case: rx_clk3
  // stops in the SKP at stream index 4 for whole periods of about 200 to 800 ns, and
  // pipe3_valid is low from the TS1 at index 12 for 100 to 600 ns, and for 6 ns, too short to
  // fill the other buffers. After a long stop the other lanes' buffers fill and drop writes.
  // The deskew must lose alignment before lane 3's later beats are popped with the others,
  // send only ordered sets as received (the os_ check follows each lane from its first set
  // after the stop), align again at a later common start, and count no error (specification,
  // sections 4 and 5.1).
  localparam int  STALL_POINTS        = 3;
  localparam int  STALL_VALID_POINTS  = 4;
  localparam real STALL_CLOCK_NS [3]  = '{200.0, 450.0, 700.0};
  localparam real STALL_VALID_NS [4]  = '{6.0, 100.0, 350.0, 600.0};
  localparam int  STALL_CLOCK_INDEX   = 4;
  localparam int  STALL_VALID_INDEX   = 12;
  localparam real STALL_RESUME_NS     = 40.0;
  localparam int  STALL_REALIGN       = 450;
  localparam int  STALL_MIN_SETS      = 4;

  task automatic stall_while_aligned();
    logic [31:0] dskerr;
    switch_lanes_on(8'hFF);
    os_pause();
    wait_core_cycles(400);
    reg_expect(ADDR_STATUS, 32'h00200000, 32'h00200000, "STATUS deskew aligned before lane 3 stalls");
    reg_read(ADDR_DSKERR, dskerr);
    for (int point = 0; point < STALL_POINTS + STALL_VALID_POINTS; point++) begin
      os_pause();
      if (point < STALL_POINTS) begin
        wait (stream_index[3] == STALL_CLOCK_INDEX);
        stop_lane_clock(3);
        #(STALL_RESUME_NS);
        os_resume(8'hFF);
        #(STALL_CLOCK_NS[point] - STALL_RESUME_NS);
        restart_lane_clock(3);
      end else begin
        wait (stream_index[3] == STALL_VALID_INDEX);
        @(negedge rx_clk[3]);
        pipe_on[3] = 1'b0;
        fork
          begin
            #(STALL_RESUME_NS);
            os_resume(8'hFF);
          end
          begin
            #(STALL_VALID_NS[point - STALL_POINTS]);
            @(negedge rx_clk[3]);
            pipe_on[3] = 1'b1;
          end
        join
      end
      wait_core_cycles(STALL_REALIGN);
      os_expect_sets(8'hFF, STALL_MIN_SETS);
      reg_expect(ADDR_STATUS, 32'h00200000, 32'h00200000,
                 $sformatf("STATUS deskew aligned again after lane 3's %s", point < STALL_POINTS ? "stopped clock" : "pipe_valid gap"));
    end
    os_pause();
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, dskerr, "DSKERR after lane 3's stalls while aligned");
  endtask

  task automatic run_stopped_clock();
    longint      edge_at_request;
    longint      writes_at_stop;
    logic [31:0] dskerr;
    logic [31:0] status;
    logic        slot_before;

    setup_workload(130000.0);
    late_window_slot();

    // rx_clk3 stops after about 30 of the 64 window writes
    send_capture_request(1'b0);
    edge_at_request = rx_edge[3];
    wait (rx_edge[3] >= edge_at_request + 34);
    stop_lane_clock(3);
    os_pause();
    finish_capture(8'hFF, 8'h08, 0, 1'b1);

    // Lane 3 alone on and still busy: the capture is accepted, nothing starts and the wait
    // ends at once; the slot toggles as for every accepted capture
    reg_read(ADDR_STATUS, status);
    slot_before = status[17];
    switch_lanes_on(8'h08);
    os_pause();
    wait_core_cycles(4);
    turn_busy_lanes = 8'h08;
    send_capture_request(1'b0);
    finish_capture(8'h08, 8'h08, 0, 1'b0);
    reg_read(ADDR_STATUS, status);
    checks++;
    if (status[17] === slot_before) begin
      fail($sformatf("STATUS last slot %b after a capture with only a busy lane on, %b before it", status[17],
                     slot_before));
    end
    switch_lanes_on(8'hFF);
    os_pause();
    wait_core_cycles(4);

    // A second capture while lane 3 is still stopped: no start for it, kind 3 again
    send_capture_request(1'b0);
    finish_capture(8'hFF, 8'h08, 0, 1'b0);

    // The late done toggle of lane 3 is discarded: no request, no evaluation. The clock returns
    // after a whole number of stream periods, so the locked bit queue and the samples stay in step.
    wait (rx_skipped[3] >= case_period[3] && rx_skipped[3] % case_period[3] == 0);
    rx_clk_run[3] = 1'b1;
    expect_no_request(600, "after the stopped lane's late done toggle");
    turn_busy_lanes = 8'h00;
    reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after the late done toggle");
    switch_lanes_on(8'h0F);
    os_pause();
    wait_core_cycles(OS_SETTLE);
    os_resume(8'h0F);

    // A third capture evaluates lane 3 again
    send_capture_request(1'b0);
    finish_capture(8'h0F, 8'h00, 0, 1'b1);
    os_expect_sets(8'h0F, 4);

    // rx_clk0 stops twice with lanes 0 to 3 aligned. Between the stops lane 0 writes 8k + 4
    // beats into its elastic buffer, so its drained read pointer stands at two Gray codes
    // whose bit 1 differs.
    os_pause();
    reg_read(ADDR_DSKERR, dskerr);
    stop_lane_clock(0);
    writes_at_stop = valid_edges[0];
    check_stall(0, dskerr, "the first time");
    restart_lane_clock(0);
    wait_core_cycles(OS_SETTLE);
    reg_expect(ADDR_STATUS, 32'h00200000, 32'h00200000, "STATUS deskew aligned before the second stop of rx_clk0");
    reg_read(ADDR_DSKERR, dskerr);
    do begin
      @(negedge rx_clk[0]);
    end while ((valid_edges[0] - writes_at_stop) % 8 != 4);
    rx_clk_run[0] = 1'b0;
    check_stall(0, dskerr, "the second time");
    restart_lane_clock(0);

    // Core reset with lanes 4 to 7 stopped: they keep a stale lane_alive and stay out
    os_pause();
    for (int lane = 4; lane < 8; lane++) begin
      stop_lane_clock(lane);
    end
    #50.0;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    wait_core_up();
    wait_lanes_up(8'h0F);
    wait_core_cycles(2000);
    reg_expect(ADDR_STATUS, 32'h000000FF, 32'h0000000F, "STATUS lane_up with lanes 4 to 7 stopped");
    for (int lane = 4; lane < 8; lane++) begin
      rx_clk_run[lane] = 1'b1;
    end
    wait_core_cycles(2000);
    reg_expect(ADDR_STATUS, 32'h000000FF, 32'h0000000F, "STATUS lane_up after lanes 4 to 7 restarted without a reset");
    for (int lane = 4; lane < 8; lane++) begin
      pulse_lane_reset(lane, LANE_RESET_NS);
    end
    wait_lanes_up(8'hFF);
    reg_write(ADDR_THRESH, 32'(case_threshold));
    switch_lanes_on(8'hF0);
    os_pause();
    wait_core_cycles(OS_SETTLE);
    os_resume(8'hF0);
    send_capture_request(1'b0);
    finish_capture(8'hF0, 8'h00, 0, 1'b1);
    os_expect_sets(8'hF0, 4);

    os_pause();
    fill_elastic_buffers(0);
    fill_elastic_buffers(7);
    stall_while_aligned();
  endtask

  // --------------------------------------------------------------------------
  // Run requests: capture requests that meet a capture, an evaluation or no lane
  // --------------------------------------------------------------------------
  task automatic run_requests();
    longint held_until;
    int     refused;

    setup_workload(60000.0);
    refused = 0;

    // Back-to-back requests, one during the capture, two during the evaluation
    hold_ready = 1'b1;
    creq_waited = 0;
    turn_open(1'b0);
    capture_base = creq_taken;
    request_cycle = core_cycle;
    request_time = $realtime;
    pulse_trn_request(2);
    refused++;
    wait_core_cycles(20);
    pulse_trn_request(1);
    refused++;
    wait_core_cycles(1000);
    reg_expect(ADDR_STATUS, 32'h00010000, 32'h00010000, "STATUS busy during the evaluation");
    pulse_trn_request(1);
    refused++;
    reg_write(ADDR_CTRL, 32'h1);
    refused++;
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'(refused), "REFUSED during the evaluation");

    // creq_ready low for 8,000 cycles: the passes go on and the requests wait in lane order
    held_until = request_cycle + READY_HOLD;
    while (core_cycle < held_until) begin
      @(posedge core_clk);
    end
    checks++;
    if (creq_taken != capture_base || creq_waited == 0) begin
      fail($sformatf("creq_ready held low: %0d requests taken, creq_valid high for %0d cycles", creq_taken - capture_base,
                     creq_waited));
    end
    hold_ready = 1'b0;
    finish_capture(8'hFF, 8'h00, refused, 1'b0);
    checks++;
    if (turn_held[16] !== 1'b1) begin
      fail($sformatf("TURN %05h after requests that waited for creq_ready: bit 16 is 0", turn_held));
    end
    // While a request waits, at least the next lane's passes run (specification, section 7.3),
    // so at most six lanes' passes are left when creq_ready rises; 1,000 cycles cover the
    // crossings, prefetch and drain
    checks++;
    $display("last request taken %0d core cycles after the capture request, creq_ready held low for %0d",
             creq_taken_cycle[(capture_base + 7) % CREQ_LOG] - request_cycle, READY_HOLD);
    if (creq_taken_cycle[(capture_base + 7) % CREQ_LOG] > request_cycle + READY_HOLD + 6 * PASS_CYCLES + 1000) begin
      fail($sformatf("last request taken %0d core cycles after the capture request with creq_ready held low for %0d",
                     creq_taken_cycle[(capture_base + 7) % CREQ_LOG] - request_cycle, READY_HOLD));
    end

    // A request by CTRL bit 0 with lanes 0 and 3 on
    os_pause();
    switch_lanes_on(8'h09);
    os_check_on = 1'b0;
    wait_core_cycles(OS_SETTLE);
    os_resume(8'h09);
    send_capture_request(1'b1);
    finish_capture(8'h09, 8'h00, refused, 1'b0);
    os_expect_sets(8'h09, 4);

    // No lane on: both kinds of request are refused, nothing starts, no os_ beat
    switch_lanes_on(8'h00);
    os_check_on = 1'b0;
    wait_core_cycles(OS_SETTLE);
    os_resume(8'h00);
    capture_base = creq_taken;
    pulse_trn_request(1);
    refused++;
    reg_write(ADDR_CTRL, 32'h1);
    refused++;
    expect_no_request(2000, "with no lane on");
    reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'(refused), "REFUSED with no lane on");
    reg_expect(ADDR_STATUS, 32'h0021FF00, 32'h0, "STATUS busy, lane_on and deskew aligned with no lane on");
    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, "ABAND with no lane on");
  endtask

  // --------------------------------------------------------------------------
  // Run regs_sweep: register accesses to the macros while the sweep uses them
  // --------------------------------------------------------------------------
  localparam logic [15:0] UNMAPPED [12] = '{16'h0002, 16'h000F, 16'h0017, 16'h001F, 16'h0030, 16'h0114,
                                            16'h0FFF, 16'h1200, 16'h1314, 16'h4014, 16'h7FFF, 16'hF014};

  function automatic logic [31:0] free_row_value(input int row);
    return 32'h5E000000 | 32'(row << 12) | 32'(~row & 8'hFF);
  endfunction

  // No result row has bits [31:18] set
  function automatic logic [31:0] before_marker(input int setting);
    return 32'hB0000000 | 32'(setting);
  endfunction

  task automatic run_regs_sweep();
    logic [31:0] got;
    logic [31:0] want;
    logic [31:0] status;
    bit          slot;
    bit          seen_after [28];
    int          reads_before;
    int          reads_after;
    int          latency_max;
    logic [15:0] addr;

    setup_workload(60000.0);
    for (int setting = 0; setting < 28; setting++) begin
      reg_write(ADDR_RESULT + 16'(32 * 7 + setting), before_marker(setting));
      seen_after[setting] = 1'b0;
    end
    send_capture_request(1'b0);
    wait_core_cycles(200);
    reg_read(ADDR_STATUS, status);
    slot = status[17];
    latency_max = 0;

    // Capture macro reads while the passes of lane 0 read the same slot
    find_window(0, slot);
    find_window(7, slot);
    for (int row = 0; row < 12; row++) begin
      for (int k = 0; k < 4; k++) begin
        addr = ADDR_CAPTURE | 16'((k / 2) << 8) | 16'((64 * int'(slot) + row) << 1) | 16'(k % 2);
        reg_read(addr, got);
        reg_expect_latency(reg_latency, REG_MACRO_CYCLES, "capture macro read during the sweep");
        latency_max = reg_latency > latency_max ? reg_latency : latency_max;
        want = words_mem[(window_start[0] + row) % case_period[0]][32 * k +: 32];
        checks++;
        if (((got ^ want) & (model_mask(want))) != 0) begin
          fail($sformatf("capture lane 0 row %0d part %0d during the sweep: %08h, expected %08h", row, k, got, want));
        end
      end
    end

    // Settings rows the sweep uses, written with their own values, and free rows
    for (int row = 0; row < 56; row++) begin
      reg_write(ADDR_SETTINGS + 16'(row), settings_mem[row]);
      reg_expect_latency(reg_latency, REG_MACRO_CYCLES, "settings write during the sweep");
      latency_max = reg_latency > latency_max ? reg_latency : latency_max;
    end
    for (int row = 56; row < 256; row += 13) begin
      reg_write(ADDR_SETTINGS + 16'(row), free_row_value(row));
    end
    for (int row = 56; row < 256; row += 13) begin
      reg_expect(ADDR_SETTINGS + 16'(row), 32'hFFFFFFFF, free_row_value(row), $sformatf("settings row %0d", row));
      latency_max = reg_latency > latency_max ? reg_latency : latency_max;
    end

    // Result rows of lane 7 read before and after the sweep writes them
    reads_before = 0;
    reads_after = 0;
    while (creq_taken - capture_base < 8 && core_cycle < request_cycle + REQUEST_DEADLINE) begin
      for (int setting = 0; setting < 28; setting += 3) begin
        want = expected_word(7, window_start[7], REC_RESULTS + setting);
        reg_read(ADDR_RESULT + 16'(32 * 7 + setting), got);
        reg_expect_latency(reg_latency, REG_MACRO_CYCLES, "result read during the sweep");
        latency_max = reg_latency > latency_max ? reg_latency : latency_max;
        checks++;
        if (got === before_marker(setting) && !seen_after[setting]) begin
          reads_before++;
        end else if (got === want) begin
          seen_after[setting] = 1'b1;
          reads_after++;
        end else begin
          fail($sformatf("result row lane 7 setting %0d during the sweep: %08h, neither the value before (%08h) nor after (%08h)",
                         setting, got, before_marker(setting), want));
        end
      end
    end
    $display("result rows of lane 7 during the sweep: %0d reads before the write, %0d after", reads_before, reads_after);
    checks++;
    if (reads_before == 0 || reads_after == 0) begin
      fail("the result reads during the sweep did not see both the value before and after the write");
    end

    // Unmapped addresses read 0 and take no write
    for (int k = 0; k < 12; k++) begin
      reg_write(UNMAPPED[k], 32'hDEADBEEF);
      reg_expect(UNMAPPED[k], 32'hFFFFFFFF, 32'h0, $sformatf("unmapped address %04h", UNMAPPED[k]));
      reg_expect_latency(reg_latency, REG_CORE_CYCLES, "unmapped address");
    end

    // Writes to read-only registers are ignored
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_REFUSED, 32'h1234);
    reg_write(ADDR_CAPTURE | 16'((64 * int'(slot)) << 1), 32'hFFFFFFFF);
    reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    reg_expect_latency(reg_latency, REG_LOCAL_CYCLES, "ID");
    reg_expect(ADDR_REG_ST, 32'h3, 32'h0, "REG_ST");
    reg_expect_latency(reg_latency, REG_LOCAL_CYCLES, "REG_ST");
    $display("register latency during the sweep: at most %0d reg_clk cycles after the request was sampled", latency_max);

    finish_capture(8'hFF, 8'h00, 0, 1'b0);
    reg_write(ADDR_TURN, ~32'(turn_held));
    turn_expect_held("after a write to it");
    check_results(7, 1'b0);
    reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'(case_threshold), "THRESH after writes to unmapped addresses");
    for (int row = 56; row < 256; row += 13) begin
      reg_expect(ADDR_SETTINGS + 16'(row), 32'hFFFFFFFF, free_row_value(row), $sformatf("settings row %0d", row));
    end
    reg_expect(ADDR_SETTINGS, 32'hFFFFFFFF, settings_mem[0], "settings row 0 after writes to unmapped addresses");
    reg_expect(ADDR_RESULT, 32'hFFFFFFFF, expected_word(0, window_start[0], REC_RESULTS), "result row 0");
    want = words_mem[window_start[0] % case_period[0]][31:0];
    reg_read(ADDR_CAPTURE | 16'((64 * int'(slot)) << 1), got);
    checks++;
    if (((got ^ want) & model_mask(want)) != 0) begin
      fail($sformatf("capture lane 0 row 0 after a write to it: %08h, expected %08h", got, want));
    end
  endtask

  function automatic logic [31:0] model_mask(input logic [31:0] part);
    logic [31:0] mask;
    for (int ui = 0; ui < 4; ui++) begin
      mask[8 * ui +: 8] = part[8 * ui + 7] ? 8'hFF : 8'hC0;
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Run reset_transfers: each reset in each cycle of a transfer between clocks
  // --------------------------------------------------------------------------
  logic [7:0] sweep_abandoned [SWEEP_EDGES];
  logic [7:0] lane_reset_armed = '0;
  longint     lane_reset_edge [8] = '{default: 0};

  // An armed lane is reset 50 ps after its rx_clk edge lane_reset_edge
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    initial begin
      forever begin
        wait (lane_reset_armed[lane]);
        wait (rx_edge[lane] >= lane_reset_edge[lane]);
        #(EDGE_MARGIN_NS);
        pulse_lane_reset(lane, LANE_RESET_NS);
        lane_reset_armed[lane] = 1'b0;
      end
    end
  end

  // Lane i is reset at lane edge first + (capture + i) mod 8 after the request, so that over
  // eight captures every lane meets every edge of the window
  task automatic capture_with_lane_resets(input int first_edge, input int capture);
    @(negedge core_clk);
    turn_open(1'b0);
    capture_base  = creq_taken;
    request_cycle = core_cycle;
    request_time  = $realtime;
    trn_cap_req   = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      lane_reset_edge[lane] = rx_edge[lane] + longint'(first_edge + (capture + lane) % SWEEP_EDGES);
    end
    lane_reset_armed = 8'hFF;
    @(negedge core_clk);
    trn_cap_req = 1'b0;
    wait (lane_reset_armed == 8'h00);
  endtask

  // Kind 3 requests of the abandoned lanes ahead of the first evaluated lane leave at once
  task automatic check_leading_requests(input logic [7:0] abandoned, input string when);
    int leading;
    leading = 0;
    while (leading < 8 && abandoned[leading]) begin
      leading++;
    end
    while (creq_taken - capture_base < leading && core_cycle < request_cycle + 600) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < leading; k++) begin
      checks++;
      if (creq_taken - capture_base <= k || creq_taken_data[(capture_base + k) % CREQ_LOG] !== abandoned_request(k)) begin
        fail($sformatf("%s: request %0d %08h, expected kind 3 for lane %0d", when, k,
                       creq_taken_data[(capture_base + k) % CREQ_LOG], k));
      end
    end
  endtask

  // Every lane reset in each lane cycle of the capture start transfer: every lane is
  // abandoned and the evaluation ends with eight kind 3 requests
  task automatic sweep_lane_reset_start();
    logic [31:0] aband;
    for (int capture = 0; capture < SWEEP_EDGES; capture++) begin
      capture_with_lane_resets(START_FIRST_EDGE, capture);
      while (core_cycle < request_cycle + (case_rate ? 200 : 380)) begin
        @(posedge core_clk);
      end
      reg_read(ADDR_ABAND, aband);
      checks++;
      if (aband[7:0] !== 8'hFF) begin
        fail($sformatf("lane resets at lane edges %0d to %0d of a capture start: ABAND %02h, expected FF",
                       START_FIRST_EDGE, START_FIRST_EDGE + SWEEP_EDGES - 1, aband[7:0]));
      end
      check_leading_requests(8'hFF, $sformatf("lane resets in capture start sweep %0d", capture));
      reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after a capture with every lane abandoned");
      turn_check_eval(8'hFF, 8'hFF, $sformatf("capture start sweep %0d, every lane reset and abandoned", capture));
      wait_lanes_up(8'hFF);
    end
  endtask

  // Every lane reset in each lane cycle around its done toggle: a lane reset before the
  // toggle is abandoned, one after it is evaluated with its whole window, and each lane's
  // change from one to the other lies inside the window. A core reset ends each evaluation.
  task automatic sweep_lane_reset_done();
    logic [31:0] status;
    logic [31:0] aband;
    int          edge_offset;
    int          change;
    bit          abandoned;
    bit          seen_abandoned;
    bit          seen_evaluated;
    bit          order_kept;
    for (int capture = 0; capture < SWEEP_EDGES; capture++) begin
      capture_with_lane_resets(DONE_FIRST_EDGE, capture);
      while (core_cycle < request_cycle + (case_rate ? 200 : 380)) begin
        @(posedge core_clk);
      end
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ABAND, aband);
      sweep_abandoned[capture] = aband[7:0];
      for (int lane = 0; lane < 8; lane++) begin
        window_start[lane] = -1;
        if (!aband[lane]) begin
          find_window(lane, status[17]);
        end
      end
      check_leading_requests(aband[7:0], $sformatf("lane resets in capture done sweep %0d", capture));
      pulse_core_reset(CORE_RESET_NS);
      core_recover(8'hFF, 1'b0);
    end

    for (int lane = 0; lane < 8; lane++) begin
      seen_abandoned = 1'b0;
      seen_evaluated = 1'b0;
      order_kept     = 1'b1;
      change         = -1;
      for (int position = 0; position < SWEEP_EDGES; position++) begin
        abandoned = sweep_abandoned[(position - lane + SWEEP_EDGES) % SWEEP_EDGES][lane];
        if (abandoned && seen_evaluated) begin
          order_kept = 1'b0;
        end
        if (!abandoned && !seen_evaluated) begin
          change = DONE_FIRST_EDGE + position;
        end
        seen_abandoned |= abandoned;
        seen_evaluated |= !abandoned;
      end
      checks++;
      if (!seen_abandoned || !seen_evaluated || !order_kept) begin
        fail($sformatf("lane %0d reset at lane edges %0d to %0d of a capture: abandoned at edges %b (first edge right), expected abandoned before one edge and evaluated from it on",
                       lane, DONE_FIRST_EDGE, DONE_FIRST_EDGE + SWEEP_EDGES - 1, lane_sweep_pattern(lane)));
      end else begin
        $display("lane %0d: abandoned when reset before lane edge %0d after the request, evaluated from it on", lane,
                 change);
      end
    end
  endtask

  function automatic logic [SWEEP_EDGES-1:0] lane_sweep_pattern(input int lane);
    logic [SWEEP_EDGES-1:0] pattern;
    for (int position = 0; position < SWEEP_EDGES; position++) begin
      pattern[position] = sweep_abandoned[(position - lane + SWEEP_EDGES) % SWEEP_EDGES][lane];
    end
    return pattern;
  endfunction

  // Each lane reset at each lane cycle of the TS1 transfer of its stream index 16, one lane
  // in each stream period. The reset returns the lane's toggle to 0; had the core taken that
  // change as a TS1, TS1_i would read fields 0 until the next TS1, 63 beats later, so it is
  // read in between.
  task automatic sweep_lane_reset_ts1();
    logic [31:0] got;
    int          lane;
    int          index;
    for (int round = 0; round < 8 * TS1_SWEEP_EDGES; round++) begin
      lane  = round % 8;
      index = TS1_FIRST_INDEX + round / 8;
      do begin
        @(posedge rx_clk[lane]);
        #(EDGE_MARGIN_NS);
      end while (stream_index[lane] != index);
      fork
        pulse_lane_reset(lane, LANE_RESET_NS);
        begin
          #(TS1_READ_DELAY);
          reg_read(ADDR_TS1 + 16'(lane), got);
          checks++;
          if ((got & 32'h81FFFFFF) !== (param_mem[24 + lane] & 32'h81FFFFFF)) begin
            fail($sformatf("lane %0d reset at stream index %0d of a TS1 transfer: TS1_%0d read %08h, expected %08h",
                           lane, index, lane, got, param_mem[24 + lane] & 32'h81FFFFFF));
          end
        end
      join
    end
    wait_lanes_up(8'hFF);
  endtask

  // A capture request in the first core cycle after a lane reset ends, with only that lane
  // enabled: the lane is not admitted yet, so the request is refused and nothing starts
  task automatic lane_release_requests();
    logic [31:0] refused;
    for (int lane = 0; lane < 8; lane++) begin
      @(posedge core_clk);
      trn_lane_en <= 8'h01 << lane;
      wait_core_cycles(4);
      reg_read(ADDR_REFUSED, refused);
      rx_rst_n[lane] = 1'b0;
      #(LANE_RESET_NS);
      @(negedge core_clk);
      rx_rst_n[lane] = 1'b1;
      trn_cap_req    = 1'b1;
      @(negedge core_clk);
      trn_cap_req    = 1'b0;
      wait_core_cycles(20);
      reg_expect(ADDR_REFUSED, 32'h0000FFFF, refused + 32'h1,
                 $sformatf("REFUSED after a request in the first core cycle after lane %0d's reset", lane));
      reg_expect(ADDR_STATUS, 32'h00010000, 32'h0,
                 $sformatf("STATUS busy after a request in the first core cycle after lane %0d's reset", lane));
      wait_lanes_up(8'hFF);
    end
    @(posedge core_clk);
    trn_lane_en <= 8'hFF;
    wait_core_cycles(4);
  endtask

  // Register port reset in each core cycle of the core's part of a core-address access:
  // the request toggle is sampled at the reg_clk edge 10 ns after the start, the core takes it
  // two or three core cycles later and answers within a few more
  task automatic sweep_reg_reset_core_cycles();
    for (int point = 0; point < 10; point++) begin
      reg_reset_in_access(8.0 + point * 0.89, point % 2, REG_RESET_NS);
    end
  endtask

  // Every lane captured whole after the sweeps, then cut short by a core reset
  task automatic capture_after_sweeps();
    logic [31:0] status;
    send_capture_request(1'b0);
    while (core_cycle < request_cycle + (case_rate ? 200 : 380)) begin
      @(posedge core_clk);
    end
    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, "ABAND of a capture after the reset sweeps");
    reg_read(ADDR_STATUS, status);
    for (int lane = 0; lane < 8; lane++) begin
      find_window(lane, status[17]);
    end
    pulse_core_reset(CORE_RESET_NS);
    core_recover(8'hFF, 1'b0);
  endtask

  task automatic run_reset_transfers();
    watchdog_ns = 120000.0;
    load_case("workload");
    start_and_reset();
    trn_rate     <= case_rate[0];
    trn_eq_phase <= 2'd1;
    wait_lanes_up(8'hFF);
    reg_write(ADDR_THRESH, 32'(case_threshold));
    switch_lanes_on(8'hFF);
    os_pause();
    wait_core_cycles(600);

    sweep_lane_reset_start();
    sweep_lane_reset_done();
    sweep_lane_reset_ts1();
    lane_release_requests();
    sweep_reg_reset_core_cycles();
    capture_after_sweeps();

    // Each lane's TS1 transfer works again, and os_ follows every lane set by set
    wait_core_cycles(OS_SETTLE);
    check_ts1_registers();
    os_resume(8'hFF);
    wait_core_cycles(OS_SETTLE);
    os_expect_sets(8'hFF, 4);
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, 32'h0, "DSKERR after the reset sweeps");
  endtask

  // --------------------------------------------------------------------------
  // Run turn: TURN at its limits, at its load and across each reset
  // --------------------------------------------------------------------------
  // Lane 3 alone takes part. Its clock stops before the first capture, so that capture's
  // wait runs out and every later capture finds the lane busy and ends its wait at once:
  // each evaluation is one kind 3 request, whose transfer the bench places with creq_ready.
  localparam int  TURN_NEAR_POINTS   = 16;
  localparam real TURN_NEAR_FIRST_NS = 8.0;
  localparam real TURN_NEAR_STEP_NS  = 0.5;
  localparam int  TURN_SATURATE_HOLD = 65600;

  task automatic turn_lane3_capture();
    turn_open(1'b0);
    capture_base  = creq_taken;
    request_cycle = core_cycle;
    request_time  = $realtime;
    pulse_trn_request(1);
  endtask

  task automatic turn_lane3_request(input string when);
    while (creq_taken == capture_base && core_cycle < request_cycle + REQUEST_DEADLINE + TURN_SATURATE_HOLD) begin
      @(posedge core_clk);
    end
    checks++;
    if (creq_taken - capture_base != 1 || creq_taken_data[capture_base % CREQ_LOG] !== abandoned_request(3)) begin
      fail($sformatf("%s: %0d requests, the first %08h; expected one, %08h", when, creq_taken - capture_base,
                     creq_taken_data[capture_base % CREQ_LOG], abandoned_request(3)));
    end
    wait_core_cycles(4);
  endtask

  task automatic run_turn();
    logic [31:0] got;
    logic [31:0] status;
    logic [16:0] held_before;
    int          seen_before;
    int          seen_after;

    watchdog_ns = 100000.0;
    load_case("workload");
    start_and_reset();
    trn_rate     <= 1'b1;
    trn_eq_phase <= 2'd1;

    // A read in the first reg_clk cycle after the power-up resets finds the core down
    reg_read_at_once(ADDR_TURN, got);
    checks++;
    if (got !== 32'h0) begin
      fail($sformatf("TURN read in the first reg_clk cycle after the power-up resets returned %08h", got));
    end
    wait_core_up();
    reg_write(ADDR_REG_ST, 32'h2);
    turn_expect_held("after the power-up resets");
    wait_lanes_up(8'hFF);
    switch_lanes_on(8'h08);
    os_check_on = 1'b0;
    wait_core_cycles(4);

    // Lanes 1, 2 and 4 to 7 take no part: their clocks stop and they keep their stale
    // lane_alive
    for (int lane = 1; lane < 8; lane++) begin
      if (lane != 3) begin
        stop_lane_clock(lane);
      end
    end

    // Every lane abandoned: the wait runs out 160 cycles after the request
    stop_lane_clock(3);
    turn_lane3_capture();
    turn_expect_held("during the wait of a capture");
    turn_lane3_request("capture with lane 3 stopped");
    turn_check_eval(8'h08, 8'h08, "turn, lane 3 stopped, its wait run out");
    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h08, "ABAND after the wait ran out");

    // Reads around the transfer of the last request: the old figure or the new one. The
    // figures of successive points differ by about 40 cycles.
    turn_busy_lanes = 8'h08;
    seen_before = 0;
    seen_after  = 0;
    for (int point = 0; point < TURN_NEAR_POINTS; point++) begin
      hold_ready = 1'b1;
      turn_lane3_capture();
      wait (creq_valid === 1'b1);
      wait_core_cycles(point % 2 == 1 ? 40 : 0);
      held_before = turn_held;
      fork
        reg_read(ADDR_TURN, got);
        begin
          @(posedge reg_clk);
          #(TURN_NEAR_FIRST_NS + point * TURN_NEAR_STEP_NS);
          hold_ready = 1'b0;
        end
      join
      turn_lane3_request($sformatf("read near the last request, point %0d", point));
      turn_check_eval(8'h00, 8'h08, $sformatf("turn, read near the last request, point %0d", point));
      checks++;
      if (got === 32'(held_before)) begin
        seen_before++;
      end else if (got === 32'(turn_held)) begin
        seen_after++;
      end else begin
        fail($sformatf("TURN read near the last request (point %0d) returned %08h, neither the figure before (%05h) nor after (%05h)",
                       point, got, held_before, turn_held));
      end
    end
    $display("TURN reads near the last request: %0d returned the figure before, %0d the figure after", seen_before,
             seen_after);
    checks++;
    if (seen_before == 0 || seen_after == 0) begin
      fail("the reads near the last request did not see both the figure before and the figure after");
    end

    // A register port reset alone keeps TURN; a read raised at its release is served
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
    reg_read_at_once(ADDR_TURN, got);
    checks++;
    if (got !== 32'(turn_held)) begin
      fail($sformatf("TURN read in the first reg_clk cycle after a register port reset returned %08h, expected %05h", got,
                     turn_held));
    end

    // A lane reset alone keeps TURN
    rx_rst_n[0] = 1'b0;
    #(LANE_RESET_NS);
    @(negedge core_clk);
    rx_rst_n[0] = 1'b1;
    reg_read_at_once(ADDR_TURN, got);
    checks++;
    if (got !== 32'(turn_held)) begin
      fail($sformatf("TURN read in the first core cycle after a lane reset returned %08h, expected %05h", got, turn_held));
    end

    // creq_ready low for more than 65,535 cycles: the count stops at FFFFh. Lane 0 stops
    // too, until the evaluation after the core reset below.
    stop_lane_clock(0);
    hold_ready = 1'b1;
    turn_lane3_capture();
    wait (creq_valid === 1'b1);
    turn_expect_held("while the request waits");
    wait_core_cycles(TURN_SATURATE_HOLD);
    hold_ready = 1'b0;
    turn_lane3_request("request held for 65,600 cycles");
    turn_check_eval(8'h00, 8'h08, "turn, request held for 65,600 cycles");
    checks++;
    if (turn_least_count <= TURN_SATURATION) begin
      fail($sformatf("TURN after a request held for %0d cycles: the port events give %0d cycles or more, not above %0d",
                     TURN_SATURATE_HOLD, turn_least_count, TURN_SATURATION));
    end

    // A core reset while the request waits: TURN reads 0, from the first cycle after it on
    hold_ready = 1'b1;
    turn_lane3_capture();
    wait (creq_valid === 1'b1);
    turn_expect_held("while the request waits, before a core reset");
    pulse_core_reset(CORE_RESET_NS);
    reg_read_at_once(ADDR_TURN, got);
    checks++;
    if (got !== 32'h0) begin
      fail($sformatf("TURN read in the first reg_clk cycle after a core reset returned %08h", got));
    end
    hold_ready = 1'b0;
    wait_core_up();
    reg_write(ADDR_REG_ST, 32'h2);
    turn_expect_held("after a core reset that cut an evaluation short");
    expect_no_request(200, "after a core reset that cleared a waiting request");

    // The first evaluation after the core reset: TURN reads 0 until it ends. Lane 0 alone
    // runs again, after a whole number of stream periods, and a lane reset admits it; the
    // others keep their stale level and stay out.
    turn_busy_lanes = 8'h00;
    restart_lane_clock(0);
    pulse_lane_reset(0, LANE_RESET_NS);
    wait_lanes_up(8'h01);
    switch_lanes_on(8'h01);
    os_check_on = 1'b0;
    wait_core_cycles(4);
    send_capture_request(1'b0);
    wait_core_cycles(200);
    reg_read(ADDR_STATUS, status);
    find_window(0, status[17]);
    turn_expect_held("during the first evaluation after a core reset");
    while (creq_taken == capture_base && core_cycle < request_cycle + REQUEST_DEADLINE) begin
      @(posedge core_clk);
    end
    wait_core_cycles(4);
    turn_check_eval(8'h01, 8'h00, "turn, lane 0 after a core reset");
    checks++;
    if (turn_held == 17'h0 || turn_held[16] !== 1'b0) begin
      fail($sformatf("TURN %05h after the first evaluation after a core reset", turn_held));
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_capture_case(input string name);
    load_case(name);
    start_and_reset();
    trn_rate     <= case_rate[0];
    trn_eq_phase <= 2'd2;
    reg_expect(ADDR_ID, 32'hFFFFFFFF, 32'h52584551, "ID");
    wait_lanes_up(8'hFF);
    write_settings(case_flags[FLAG_SPARE_ROWS] ? 64 : 56);
    if (case_flags[FLAG_SPARE_ROWS]) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int row = 28; row < 32; row++) begin
          reg_write(ADDR_RESULT + 16'(32 * lane + row), spare_marker(lane, row));
        end
      end
    end
    reg_write(ADDR_THRESH, 32'(case_threshold));
    reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'(case_threshold), "THRESH");
    switch_lanes_on(case_lane_on);
    wait_core_cycles(600);
    run_evaluation(int'(param_mem[4]), int'(param_mem[5]), param_mem[6][7:0]);
    check_ts1_registers();
    os_final_checks(4);
  endtask

  // --------------------------------------------------------------------------
  // Searches: a leading lane at 8 GT/s, the EIEOS of 16 GT/s, a lane reset near a start
  // --------------------------------------------------------------------------
  // Run rate8, after its capture. All lanes are on and lane 1 leads the other seven by 0 to 8
  // beats. In the data blocks before the EIEOS, trn_lane_en goes to 00h and back to FFh, so
  // that the deskew searches: it must align at that EIEOS, the first start common to all
  // lanes (specification, section 5.1). The lanes are moved while they take no part.
  localparam int LEAD_MAX         = 8;
  localparam int LEAD_MOVE_INDEX  = 20;
  localparam int LEAD_CHECK_INDEX = 100;
  localparam int LEAD_EIEOS_SET   = 3;

  task automatic search_with_lead();
    logic [31:0] dskerr;
    reg_read(ADDR_DSKERR, dskerr);
    for (int lead = 0; lead <= LEAD_MAX; lead++) begin
      os_pause();
      @(posedge core_clk);
      trn_lane_en <= 8'h00;
      wait (stream_index[0] == LEAD_MOVE_INDEX);
      @(posedge rx_clk[0]);
      #0.1;
      for (int lane = 1; lane < 8; lane++) begin
        stream_index[lane] = (stream_index[0] + (lane == 1 ? lead : 0)) % case_period[lane];
      end
      wait_core_cycles(10);
      os_restart(8'hFF, LEAD_EIEOS_SET);
      @(posedge core_clk);
      trn_lane_en <= 8'hFF;
      wait (stream_index[0] == LEAD_CHECK_INDEX);
      os_expect_every_set(8'hFF, 2, $sformatf("8 GT/s search with lane 1 leading by %0d beats", lead));
    end
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, dskerr, "DSKERR after the 8 GT/s searches");
  endtask

  // Run deskew, after the deskew case: the search case's streams replace it on clocks that
  // do not change. The lanes take no part while their streams change.
  task automatic load_streams(input string name);
    real period [8];
    real phase  [8];
    os_pause();
    @(posedge core_clk);
    trn_lane_en <= 8'h00;
    wait_core_cycles(4);
    period = rx_period_ns;
    phase  = rx_phase_ns;
    @(posedge rx_clk[0]);
    #0.6;
    load_case(name);
    for (int lane = 0; lane < 8; lane++) begin
      if (rx_period_ns[lane] != period[lane] || rx_phase_ns[lane] != phase[lane]) begin
        fail($sformatf("case %s: lane %0d clock differs from the running one", name, lane));
      end
    end
    wait_core_cycles(20);
    switch_lanes_on(case_lane_on);
    os_pause();
    wait_core_cycles(600);
    reg_expect(ADDR_STATUS, 32'h00200000, 32'h00200000, $sformatf("STATUS deskew aligned on the %s streams", name));
  endtask

  // Each 130-beat period of the search case has a SKP at stream index 1 and a 16.0 GT/s EIEOS
  // at index 33, the next SKP 98 beats later. trn_lane_en goes from FFh to FDh once every lane
  // has passed the SKP, so the deskew searches and must align at the EIEOS: STATUS bit 21 is 1
  // when read before the next SKP, and the EIEOS and the TS1s after it leave. The check starts
  // once the sets complete before the change have left (at most three beats a lane).
  localparam int SEARCH_SWITCH_INDEX = 19;
  localparam int SEARCH_LEFT_CYCLES  = 24;
  localparam int SEARCH_STATUS_INDEX = 46;
  localparam int SEARCH_END_INDEX    = 129;
  localparam int SEARCH_EIEOS_SET    = 3;

  task automatic search_eieos16();
    logic [31:0] status;
    wait (stream_index[0] == SEARCH_SWITCH_INDEX);
    @(posedge core_clk);
    trn_lane_en <= 8'hFD;
    wait_core_cycles(SEARCH_LEFT_CYCLES);
    os_restart(8'hFD, SEARCH_EIEOS_SET);
    wait (stream_index[0] == SEARCH_STATUS_INDEX);
    reg_read(ADDR_STATUS, status);
    checks++;
    $display("STATUS read at the 16 GT/s EIEOS ended at stream index %0d of lane 0", stream_index[0]);
    if (stream_index[0] >= SEARCH_END_INDEX || stream_index[0] < SEARCH_STATUS_INDEX) begin
      fail($sformatf("STATUS read at the 16 GT/s EIEOS ended at stream index %0d, after the next SKP", stream_index[0]));
    end
    if (status[21] !== 1'b1) begin
      fail($sformatf("STATUS %08h: deskew not aligned at the 16 GT/s EIEOS, before the next SKP", status));
    end
    wait (stream_index[0] == SEARCH_END_INDEX);
    os_expect_every_set(8'hFD, 3, "16 GT/s EIEOS after a change of trn_lane_en");
  endtask

  // Lane 0 of the deskew case leads the other seven lanes by up to seven beats. In each point
  // the lanes take no part for a while, so that no set is left over, and return after a SKP,
  // so that the deskew searches; rx_rst_n0 falls for 20 ns, its minimum, from 12 ns before
  // that return to 3 ns after it, at 1 ns steps. The other seven lanes hold at the next SKP
  // and align, and lane 0 is admitted around that time, after its own SKP has passed; the
  // next SKP follows 36 beats later. Every lane must then send every set of its stream from
  // the first common start on, and DSKERR must not change (specification, sections 5.1 and
  // 9.3).
  localparam int  RESET_POINTS      = 16;
  localparam real RESET_FIRST_NS    = 0.0;
  localparam real RESET_STEP_NS     = 1.0;
  localparam int  RESET_OFF_INDEX   = 10;
  localparam int  RESET_FALL_INDEX  = 45;
  localparam int  RESET_ON_INDEX    = 57;
  localparam int  RESET_CHECK_INDEX = 60;
  localparam int  RESET_MIN_SETS    = 6;

  task automatic search_lane_reset();
    logic [31:0] dskerr;
    reg_read(ADDR_DSKERR, dskerr);
    for (int point = 0; point < RESET_POINTS; point++) begin
      os_pause();
      wait (stream_index[0] == RESET_OFF_INDEX);
      @(posedge core_clk);
      trn_lane_en <= 8'h00;
      fork
        begin
          wait (stream_index[0] == RESET_FALL_INDEX);
          #(RESET_FIRST_NS + point * RESET_STEP_NS);
          pulse_lane_reset(0, LANE_RESET_NS);
        end
        begin
          wait (stream_index[0] == RESET_ON_INDEX);
          os_restart(8'hFF, -1);
          @(posedge core_clk);
          trn_lane_en <= 8'hFF;
        end
      join
      wait (stream_index[0] == RESET_CHECK_INDEX);
      os_expect_every_set(8'hFF, RESET_MIN_SETS, $sformatf("lane 0 reset %0.1f ns after stream index %0d, in a search",
                          RESET_FIRST_NS + point * RESET_STEP_NS, RESET_FALL_INDEX));
    end
    os_pause();
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, dskerr, "DSKERR after lane 0 resets in searches");
  endtask

  // While the lanes are aligned on the deskew case, lane 6's line skips 5 beats between two
  // SKPs, so that it reaches the next SKP 5 pops before the others: the SKP mismatch must pulse
  // error once (DSKERR one higher) and end the alignment, and the lanes must align again at
  // that SKP, where lane 6 holds (specification, section 5.1). Lane 6's set across the skip is
  // not judged.
  localparam int SKIP_LANE   = 6;
  localparam int SKIP_BEATS  = 5;
  localparam int SKIP_INDEX  = 20;
  localparam int SKIP_RESUME = 60;

  task automatic skp_mismatch_after_skip();
    logic [31:0] dskerr;
    switch_lanes_on(8'hFF);
    os_pause();
    wait_core_cycles(300);
    reg_read(ADDR_DSKERR, dskerr);
    wait (stream_index[SKIP_LANE] == SKIP_INDEX);
    @(posedge rx_clk[SKIP_LANE]);
    #0.1;
    stream_index[SKIP_LANE] = (stream_index[SKIP_LANE] + SKIP_BEATS) % case_period[SKIP_LANE];
    wait_core_cycles(SKIP_RESUME);
    os_resume(8'hFF);
    wait_core_cycles(300);
    os_expect_sets(8'hFF, 4);
    reg_expect(ADDR_STATUS, 32'h00200000, 32'h00200000, "STATUS deskew aligned again after the SKP mismatch");
    reg_expect(ADDR_DSKERR, 32'h0000FFFF, dskerr + 32'd1, "DSKERR after one SKP mismatch");
    os_pause();
  endtask

  task automatic run_deskew_case(input string name);
    load_case(name);
    start_and_reset();
    wait_lanes_up(8'hFF);
    switch_lanes_on(case_lane_on);
    wait_core_cycles(5000);
    os_final_checks(48);
    search_lane_reset();
    skp_mismatch_after_skip();
    load_streams("search");
    search_eieos16();
  endtask

  task automatic run_test();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "workload", "empty", "engines":         run_capture_case(test_name);
      "rate8": begin
        run_capture_case(test_name);
        search_with_lead();
      end
      "deskew":                                run_deskew_case(test_name);
      "resets":                                run_resets();
      "reset_lengths":                         run_reset_lengths();
      "reset_transfers":                       run_reset_transfers();
      "stopped_clock":                         run_stopped_clock();
      "requests":                              run_requests();
      "regs_sweep":                            run_regs_sweep();
      "turn":                                  run_turn();
      default: begin
        fail($sformatf("unknown +test=%s", test_name));
      end
    endcase
    $display("TURN checked after %0d evaluations", turn_evaluations);
    finish_run();
  endtask

  initial begin
    run_test();
  end
