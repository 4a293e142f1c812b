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
  logic [135:0] os_mem       [0:8*OS_BEATS_MAX-1];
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

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run %s still busy at %0.3f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real    core_period_ns = 0.0;
  bit     clocks_on = 1'b0;
  real    rx_period_ns [8] = '{default: 1.0};
  real    rx_phase_ns  [8] = '{default: 0.0};
  bit     rx_clk_run   [8] = '{default: 1'b1};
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
        if (rx_clk_run[lane]) begin
          rx_clk[lane] = ~rx_clk[lane];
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
      if (case_period[lane] > 0) begin
        stream_index[lane] <= (stream_index[lane] + 1) % case_period[lane];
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
  bit          creq_pending = 1'b0;
  logic [31:0] creq_held = '0;
  real         creq_seen_time = 0.0;
  int          creq_taken = 0;
  logic [31:0] creq_taken_data [16];
  real         creq_taken_seen [16];

  initial begin
    for (int k = 0; k < 16; k++) begin
      creq_taken_data[k] = '0;
      creq_taken_seen[k] = 0.0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      creq_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
    if (!monitors_on) begin
      creq_pending = 1'b0;
    end else if (creq_valid === 1'b1) begin
      if (!creq_pending) begin
        creq_pending   = 1'b1;
        creq_held      = creq_data;
        creq_seen_time = $realtime;
      end else if (creq_data !== creq_held) begin
        fail($sformatf("creq_data changed from %08h to %08h while waiting for creq_ready", creq_held, creq_data));
      end
      if (creq_ready) begin
        if (creq_taken < 16) begin
          creq_taken_data[creq_taken] = creq_data;
          creq_taken_seen[creq_taken] = creq_seen_time;
        end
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
  // Ordered-set stream
  // --------------------------------------------------------------------------
  bit     os_check_on = 1'b0;
  int     os_count    [8] = '{default: 0};
  int     os_pointer  [8] = '{default: 0};
  bit     os_started  [8] = '{default: 1'b0};
  int     os_sets     [8] = '{default: 0};
  int     os_start_set = -1;
  int     os_open_lane = -1;
  int     os_sets_max = 0;
  longint os_set_cycle [64] = '{default: 0};
  int     os_beats_seen = 0;

  function automatic int os_set_ordinal(input int lane, input int entry);
    int ordinal = 0;
    for (int k = 0; k < entry; k++) begin
      if (os_mem[lane * OS_BEATS_MAX + k][134]) begin
        ordinal++;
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
    if (!os_started[lane]) begin
      found = -1;
      for (int k = 0; k < os_count[lane]; k++) begin
        if (found < 0 && os_mem[lane * OS_BEATS_MAX + k][135] && os_mem[lane * OS_BEATS_MAX + k][133:0] == beat) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("first os_ beat of lane %0d is no SKP or EIEOS of its stream: last %0d nsym %0d data %032h",
                       lane, beat[133], beat[132:128], beat[127:0]));
        return;
      end
      ordinal = os_set_ordinal(lane, found);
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
      if (os_sets[lane] > os_sets_max) begin
        os_sets_max = os_sets[lane];
        os_set_cycle[os_sets[lane] % 64] = core_cycle;
      end else if (core_cycle - os_set_cycle[os_sets[lane] % 64] > OS_LANE_SPREAD) begin
        fail($sformatf("lane %0d sent its ordered set %0d %0d core cycles after the first lane", lane,
                       os_sets[lane], core_cycle - os_set_cycle[os_sets[lane] % 64]));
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

  task automatic run_deskew_case(input string name);
    load_case(name);
    start_and_reset();
    wait_lanes_up(8'hFF);
    switch_lanes_on(case_lane_on);
    wait_core_cycles(5000);
    os_final_checks(48);
  endtask

  task automatic run_test();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "workload", "empty", "rate8", "engines": run_capture_case(test_name);
      "deskew":                                run_deskew_case(test_name);
      default: begin
        fail($sformatf("unknown +test=%s", test_name));
      end
    endcase
    finish_run();
  endtask

  initial begin
    run_test();
  end
