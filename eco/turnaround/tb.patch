diff -ru a/tb/rxeq_bench.svh b/tb/rxeq_bench.svh
--- a/tb/rxeq_bench.svh
+++ b/tb/rxeq_bench.svh
@@ -378,6 +378,316 @@
   end
 
   // --------------------------------------------------------------------------
+  // TURN: turnaround of the last evaluation, from port events
+  // --------------------------------------------------------------------------
+  // The wait of a capture ends in the cycle that core_clk edge C + 2 closes, C being the
+  // first core_clk edge at or after the port event that ends it: a lane's done toggle, at
+  // the lane edge two edges after the one that samples the window's last word, or the fall
+  // of the lane's reset. The first synchroniser stage may take the event one edge later, so
+  // the wait ends at edge C + 2 or C + 3. It ends at edge R + 3 at the earliest and at edge
+  // R + 161 (R + 321 at 8 GT/s) at the latest, R being the edge that samples trn_cap_req.
+  // TURN counts from that cycle to the cycle of the last request's transfer, both counted
+  // (specification, section 7.4).
+  localparam logic [15:0] ADDR_TURN               = 16'h0016;
+  localparam int          TURN_DONE_EDGES         = 2;
+  localparam int          TURN_START_EDGES        = 66;
+  localparam int          TURN_SYNCHRONISER_EDGES = 2;
+  localparam int          TURN_TIMEOUT_16GT       = 160;
+  localparam int          TURN_TIMEOUT_8GT        = 320;
+  localparam int          TURN_SATURATION         = 65535;
+  localparam int          TURN_RING               = 65536;
+  localparam int          CORE_RING               = 131072;
+  localparam longint      TURN_NEVER              = 64'h7FFFFFFFFFFFFFFF;
+
+  real         core_edge_time    [CORE_RING];
+  real         turn_edge_time    [8][TURN_RING];
+  int          turn_edge_stream  [8][TURN_RING];
+  bit          turn_following    = 1'b0;
+  bit          turn_want_request = 1'b0;
+  longint      turn_request_edge = -1;
+  longint      turn_open_edge    [8] = '{default: 0};
+  real         turn_reset_fall   [8] = '{default: 0.0};
+  real         turn_done_first   [8] = '{default: 0.0};
+  real         turn_done_last    [8] = '{default: 0.0};
+  bit          turn_stalled      = 1'b0;
+  longint      turn_take_edge    = -1;
+  bit          turn_full_rate    = 1'b1;
+  logic [7:0]  turn_busy_lanes   = '0;
+  logic [16:0] turn_held         = '0;
+  longint      turn_least_count  = 0;
+  int          turn_evaluations  = 0;
+
+  // Edge times of core_clk, the edge that samples the request, waits for creq_ready and the
+  // edge of the last transfer; a lane edge's time and the stream index that it drives
+  always @(posedge core_clk) begin
+    core_edge_time[int'(core_cycle % CORE_RING)] = $realtime;
+    if (turn_want_request && trn_cap_req === 1'b1) begin
+      turn_request_edge = core_cycle;
+      turn_want_request = 1'b0;
+    end
+    if (monitors_on && core_rst_n === 1'b1 && creq_valid === 1'b1) begin
+      if (creq_ready === 1'b1) begin
+        turn_take_edge = core_cycle;
+      end else begin
+        turn_stalled = 1'b1;
+      end
+    end
+  end
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_turn_lane
+    always @(posedge rx_clk[lane]) begin
+      turn_edge_time[lane][int'(rx_edge[lane] % TURN_RING)]   = $realtime;
+      turn_edge_stream[lane][int'(rx_edge[lane] % TURN_RING)] = stream_index[lane];
+    end
+
+    always @(negedge rx_rst_n[lane]) begin
+      if (turn_following && turn_reset_fall[lane] == 0.0) begin
+        turn_reset_fall[lane] = $realtime;
+      end
+    end
+  end
+
+  // A core reset clears TURN and ends the evaluation that is followed
+  always @(negedge core_rst_n) begin
+    turn_held         = '0;
+    turn_following    = 1'b0;
+    turn_want_request = 1'b0;
+  end
+
+  // Called before a capture request that will be accepted
+  task automatic turn_open(input bit by_register);
+    turn_following    = 1'b1;
+    turn_want_request = !by_register;
+    turn_request_edge = -1;
+    turn_stalled      = 1'b0;
+    turn_full_rate    = trn_rate;
+    for (int lane = 0; lane < 8; lane++) begin
+      turn_open_edge[lane]  = rx_edge[lane];
+      turn_reset_fall[lane] = 0.0;
+      turn_done_first[lane] = 0.0;
+      turn_done_last[lane]  = 0.0;
+    end
+  endtask
+
+  // First core_clk edge at or after a time
+  function automatic longint core_edge_at(input real at_time);
+    longint low;
+    longint high;
+    longint middle;
+    high = core_cycle - 1;
+    low  = core_cycle - CORE_RING + 1;
+    if (low < 0) begin
+      low = 0;
+    end
+    if (high < 0 || core_edge_time[int'(high % CORE_RING)] < at_time) begin
+      return core_cycle;
+    end
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (core_edge_time[int'(middle % CORE_RING)] >= at_time) begin
+        high = middle;
+      end else begin
+        low = middle + 1;
+      end
+    end
+    return low;
+  endfunction
+
+  // Done toggle time of a lane from the window starts that its captured words leave: the
+  // first word is driven at the first lane edge after the request that drives the start.
+  // A start whose done edge is not yet in the edge record leaves the window's end unknown.
+  task automatic turn_note_window(input int lane, input bit candidate [PERIOD_MAX]);
+    longint lane_edge;
+    real    done_time;
+    int     matched;
+    int     found;
+    turn_done_first[lane] = 0.0;
+    turn_done_last[lane]  = 0.0;
+    if (!turn_following) begin
+      return;
+    end
+    if (rx_edge[lane] - turn_open_edge[lane] > longint'(TURN_RING - 256)) begin
+      fail($sformatf("lane %0d: window looked up %0d lane edges after the request, past the edge record", lane,
+                     rx_edge[lane] - turn_open_edge[lane]));
+      return;
+    end
+    matched = 0;
+    found   = 0;
+    for (int start = 0; start < case_period[lane]; start++) begin
+      if (candidate[start]) begin
+        matched++;
+        lane_edge = turn_open_edge[lane];
+        while (lane_edge < rx_edge[lane] && turn_edge_stream[lane][int'(lane_edge % TURN_RING)] != start) begin
+          lane_edge++;
+        end
+        lane_edge += 64 + TURN_DONE_EDGES;
+        if (lane_edge < rx_edge[lane]) begin
+          done_time = turn_edge_time[lane][int'(lane_edge % TURN_RING)];
+          found++;
+          if (turn_done_first[lane] == 0.0 || done_time < turn_done_first[lane]) begin
+            turn_done_first[lane] = done_time;
+          end
+          if (done_time > turn_done_last[lane]) begin
+            turn_done_last[lane] = done_time;
+          end
+        end
+      end
+    end
+    if (found < matched) begin
+      $display("TURN note: lane %0d window matches %0d starts, %0d of them with no done edge in the edge record yet; its end follows from the request",
+               lane, matched, matched - found);
+      turn_done_first[lane] = 0.0;
+      turn_done_last[lane]  = 0.0;
+    end else if (matched > 1) begin
+      $display("TURN note: lane %0d window matches %0d starts; done toggle between %0.3f and %0.3f ns", lane, matched,
+               turn_done_first[lane], turn_done_last[lane]);
+    end
+  endtask
+
+  task automatic turn_read(output logic [31:0] got);
+    reg_read(ADDR_TURN, got);
+    checks++;
+    if (got[31:17] !== 15'd0) begin
+      fail($sformatf("TURN read %08h: bits [31:17] are not 0", got));
+    end
+  endtask
+
+  // TURN still holds the figure of the evaluation before
+  task automatic turn_expect_held(input string when);
+    logic [31:0] got;
+    turn_read(got);
+    if (got !== 32'(turn_held)) begin
+      fail($sformatf("TURN %s read %05h, expected the figure held before, %05h", when, got, turn_held));
+    end
+  endtask
+
+  // A lane's window is done at lane edge D; for a window whose captured words match more
+  // than one start, D follows from the request instead: the start toggle changes at core
+  // edge R + 2, the lane's synchroniser takes it at its first edge at or after that (or the
+  // next), the first write follows two edges later and the toggle 64 edges after that
+  function automatic longint turn_start_edge(input int lane);
+    longint lane_edge;
+    lane_edge = turn_open_edge[lane];
+    while (lane_edge < rx_edge[lane] &&
+           turn_edge_time[lane][int'(lane_edge % TURN_RING)] < core_edge_time[int'((turn_request_edge + 2) % CORE_RING)]) begin
+      lane_edge++;
+    end
+    return lane_edge;
+  endfunction
+
+  // After the evaluation of the capture that turn_open announced: the earliest and the latest
+  // core_clk edge that can end the wait's exit cycle
+  task automatic turn_wait_bounds(input logic [7:0] started, input logic [7:0] abandoned, output bit known,
+                                  output longint wait_first, output longint wait_last);
+    longint lane_first;
+    longint lane_last;
+    longint core_edge;
+    longint lane_edge;
+    longint timeout_edge;
+    bit     unbounded;
+    wait_first = 0;
+    wait_last  = 0;
+    known      = 1'b1;
+    unbounded  = 1'b0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (started[lane]) begin
+        lane_first = TURN_NEVER;
+        lane_last  = TURN_NEVER;
+        if (!abandoned[lane]) begin
+          if (turn_done_first[lane] > 0.0 && (turn_done_first[lane] == turn_done_last[lane] || turn_request_edge < 0)) begin
+            lane_first = core_edge_at(turn_done_first[lane]) + TURN_SYNCHRONISER_EDGES;
+            lane_last  = core_edge_at(turn_done_last[lane]) + TURN_SYNCHRONISER_EDGES + 1;
+            // The window's end must also follow from the request
+            if (turn_request_edge >= 0) begin
+              lane_edge = turn_start_edge(lane);
+              checks++;
+              if (lane_edge + TURN_START_EDGES + 1 >= rx_edge[lane] ||
+                  turn_done_first[lane] < turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES) % TURN_RING)] ||
+                  turn_done_first[lane] > turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES + 1) % TURN_RING)]) begin
+                fail($sformatf("lane %0d: the window's last word leaves the done toggle at %0.3f ns, not at lane edge %0d or %0d after the start toggle",
+                               lane, turn_done_first[lane], TURN_START_EDGES, TURN_START_EDGES + 1));
+              end
+            end
+          end else if (turn_request_edge >= 0) begin
+            lane_edge = turn_start_edge(lane);
+            if (lane_edge + TURN_START_EDGES + 1 < rx_edge[lane]) begin
+              lane_first = core_edge_at(turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES) % TURN_RING)]) +
+                           TURN_SYNCHRONISER_EDGES;
+              lane_last  = core_edge_at(turn_edge_time[lane][int'((lane_edge + TURN_START_EDGES + 1) % TURN_RING)]) +
+                           TURN_SYNCHRONISER_EDGES + 1;
+            end else begin
+              known = 1'b0;
+            end
+          end else begin
+            known = 1'b0;
+          end
+        end
+        if (turn_reset_fall[lane] > 0.0) begin
+          core_edge  = core_edge_at(turn_reset_fall[lane]);
+          lane_first = (core_edge + TURN_SYNCHRONISER_EDGES < lane_first) ? core_edge + TURN_SYNCHRONISER_EDGES : lane_first;
+          lane_last  = (core_edge + TURN_SYNCHRONISER_EDGES + 1 < lane_last) ? core_edge + TURN_SYNCHRONISER_EDGES + 1 :
+                       lane_last;
+        end
+        if (lane_first == TURN_NEVER) begin
+          unbounded = 1'b1;
+        end else begin
+          wait_first = lane_first > wait_first ? lane_first : wait_first;
+          wait_last  = lane_last > wait_last ? lane_last : wait_last;
+        end
+      end
+    end
+    if (turn_request_edge >= 0) begin
+      timeout_edge = turn_request_edge + longint'(turn_full_rate ? TURN_TIMEOUT_16GT : TURN_TIMEOUT_8GT) + 1;
+      wait_first   = (turn_request_edge + 3 > wait_first) ? turn_request_edge + 3 : wait_first;
+      wait_last    = (turn_request_edge + 3 > wait_last) ? turn_request_edge + 3 : wait_last;
+      if (unbounded) begin
+        wait_first = timeout_edge;
+        wait_last  = timeout_edge;
+      end
+      wait_first = wait_first < timeout_edge ? wait_first : timeout_edge;
+      wait_last  = wait_last < timeout_edge ? wait_last : timeout_edge;
+    end else if (unbounded || started == 8'h00) begin
+      known = 1'b0;
+    end
+  endtask
+
+  // The figure lies between the counts from the latest and the earliest possible end of the
+  // wait to the last transfer
+  task automatic turn_check_eval(input logic [7:0] started, input logic [7:0] abandoned, input string name);
+    longint      wait_first;
+    longint      wait_last;
+    longint      turn_least;
+    longint      turn_most;
+    bit          known;
+    logic [31:0] got;
+    if (!turn_following) begin
+      fail($sformatf("TURN %s: no capture request was followed", name));
+      return;
+    end
+    turn_wait_bounds(started, abandoned, known, wait_first, wait_last);
+    if (!known) begin
+      fail($sformatf("TURN %s: no bound for the end of the wait from the port events", name));
+      return;
+    end
+    turn_least       = turn_take_edge - wait_last + 1;
+    turn_most        = turn_take_edge - wait_first + 1;
+    turn_least_count = turn_least;
+    turn_least       = turn_least > TURN_SATURATION ? TURN_SATURATION : turn_least;
+    turn_most        = turn_most > TURN_SATURATION ? TURN_SATURATION : turn_most;
+    turn_read(got);
+    $display("TURN %s: read %05h: %0d cycles, bit 16 %b; expected %0d to %0d, bit 16 %b (wait ends at core edge %0d to %0d, last request taken at edge %0d)",
+             name, got[16:0], got[15:0], got[16], turn_least, turn_most, turn_stalled, wait_first, wait_last,
+             turn_take_edge);
+    if (got[16] !== turn_stalled || longint'(got[15:0]) < turn_least || longint'(got[15:0]) > turn_most) begin
+      fail($sformatf("TURN %s read %05h, expected %0d to %0d cycles with bit 16 %b", name, got[16:0], turn_least,
+                     turn_most, turn_stalled));
+    end
+    turn_held = got[16:0];
+    turn_following = 1'b0;
+    turn_evaluations++;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Ordered-set stream
   // --------------------------------------------------------------------------
   bit     os_check_on = 1'b0;
@@ -608,6 +918,7 @@
   task automatic request_capture(input int aim_lane, input int aim_phase);
     wait (stream_index[aim_lane] == aim_phase);
     @(posedge core_clk);
+    turn_open(1'b0);
     for (int lane = 0; lane < 8; lane++) begin
       request_edge[lane] = rx_edge[lane];
     end
@@ -663,6 +974,7 @@
     end
     window_start[lane] = first;
     window_unique[lane] = (left == 1);
+    turn_note_window(lane, candidate);
   endtask
 
   // The window's last word is the PIPE beat of stream index start + 63, sampled one edge
@@ -729,6 +1041,7 @@
     if (status[15:8] !== case_lane_on || status[19:18] !== trn_eq_phase || status[20] !== trn_rate) begin
       fail($sformatf("STATUS %08h after the capture: lane_on, phase or rate wrong", status));
     end
+    turn_expect_held("during the evaluation");
 
     // The edge times of the window are still in the ring only shortly after the capture
     foreach (lanes[i]) begin
@@ -809,6 +1122,16 @@
         fail($sformatf("turnaround %0d core cycles, more than %0d", turnaround, TURNAROUND_MAX));
       end
     end
+
+    // TURN of the evaluation; with creq_ready always high no request waits
+    turn_check_eval(case_lane_on, 8'h00, test_name);
+    if (!random_ready) begin
+      checks++;
+      if (turn_held[16] !== 1'b0 || turn_held[15:0] >= 16'(TURNAROUND_MAX)) begin
+        fail($sformatf("TURN %05h with creq_ready always high: expected bit 16 at 0 and fewer than %0d cycles", turn_held,
+                       TURNAROUND_MAX));
+      end
+    end
   endtask
 
   // Every row of one lane's window against the model's capture words; the sample of an
@@ -981,6 +1304,7 @@
     reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'h0, "THRESH after a core reset");
     reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, "ABAND after a core reset");
     reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after a core reset");
+    turn_expect_held("after a core reset");
     if (!any_refused) begin
       reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'h0, "REFUSED after a core reset");
     end
@@ -1030,6 +1354,7 @@
   endtask
 
   task automatic send_capture_request(input bit by_register);
+    turn_open(by_register);
     capture_base = creq_taken;
     if (by_register) begin
       reg_write(ADDR_CTRL, 32'h1);
@@ -1050,6 +1375,7 @@
     bit          slot;
     int          order [$];
     int          count;
+    int          evaluated_left;
 
     for (int lane = 0; lane < 8; lane++) begin
       if (lanes[lane]) begin
@@ -1066,6 +1392,19 @@
     if (status[15:8] !== (status[7:0] & trn_lane_en) || status[19:18] !== trn_eq_phase || status[20] !== trn_rate) begin
       fail($sformatf("STATUS %08h after the capture: lane_on, phase or rate wrong", status));
     end
+    // While two evaluated lanes still wait for their requests, a lane's passes are left
+    evaluated_left = 0;
+    foreach (order[i]) begin
+      if (i >= creq_taken - capture_base && !abandoned[order[i]]) begin
+        evaluated_left++;
+      end
+    end
+    if (evaluated_left >= 2) begin
+      turn_expect_held("during the evaluation");
+    end else begin
+      $display("TURN not read during the evaluation: %0d evaluated lanes left, so it may end before the read",
+               evaluated_left);
+    end
     foreach (order[i]) begin
       window_start[order[i]] = -1;
       if (!abandoned[order[i]]) begin
@@ -1111,6 +1450,7 @@
     reg_expect(ADDR_ABAND, 32'h000000FF, 32'(abandoned), "ABAND");
     reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'(refused), "REFUSED");
     reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy");
+    turn_check_eval(lanes & ~turn_busy_lanes, abandoned, $sformatf("%s, capture of lanes %02h", test_name, lanes));
   endtask
 
   task automatic expect_no_request(input int cycles, input string when);
@@ -1261,6 +1601,7 @@
     #25.0;
     @(negedge core_clk);
     rx_rst_n[2] = 1'b1;
+    turn_open(1'b0);
     capture_base = creq_taken;
     request_cycle = core_cycle;
     trn_cap_req = 1'b1;
@@ -1294,6 +1635,18 @@
     wait_core_cycles(OS_SETTLE);
     os_expect_sets(8'hFF, 4);
     reg_expect(ADDR_DSKERR, 32'h0000FFFF, 32'h0, "DSKERR");
+
+    // The evaluation of the seven lanes runs to its end
+    while (creq_taken - capture_base < 7 && core_cycle < request_cycle + REQUEST_DEADLINE) begin
+      @(posedge core_clk);
+    end
+    checks++;
+    if (creq_taken - capture_base != 7) begin
+      fail($sformatf("%0d requests after a capture in the first core cycle after lane 2's reset, expected 7",
+                     creq_taken - capture_base));
+    end
+    wait_core_cycles(8);
+    turn_check_eval(8'hFB, 8'h00, "resets, capture in the first core cycle after lane 2's reset");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1739,6 +2092,7 @@
     switch_lanes_on(8'h08);
     os_pause();
     wait_core_cycles(4);
+    turn_busy_lanes = 8'h08;
     send_capture_request(1'b0);
     finish_capture(8'h08, 8'h08, 0, 1'b0);
     reg_read(ADDR_STATUS, status);
@@ -1760,6 +2114,7 @@
     wait (rx_skipped[3] >= case_period[3] && rx_skipped[3] % case_period[3] == 0);
     rx_clk_run[3] = 1'b1;
     expect_no_request(600, "after the stopped lane's late done toggle");
+    turn_busy_lanes = 8'h00;
     reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after the late done toggle");
     switch_lanes_on(8'h0F);
     os_pause();
@@ -1839,6 +2194,7 @@
     // Back-to-back requests, one during the capture, two during the evaluation
     hold_ready = 1'b1;
     creq_waited = 0;
+    turn_open(1'b0);
     capture_base = creq_taken;
     request_cycle = core_cycle;
     request_time = $realtime;
@@ -1868,6 +2224,10 @@
     end
     hold_ready = 1'b0;
     finish_capture(8'hFF, 8'h00, refused, 1'b0);
+    checks++;
+    if (turn_held[16] !== 1'b1) begin
+      fail($sformatf("TURN %05h after requests that waited for creq_ready: bit 16 is 0", turn_held));
+    end
     // While a request waits, at least the next lane's passes run (specification, section 7.3),
     // so at most six lanes' passes are left when creq_ready rises; 1,000 cycles cover the
     // crossings, prefetch and drain
@@ -1908,7 +2268,7 @@
   // --------------------------------------------------------------------------
   // Run regs_sweep: register accesses to the macros while the sweep uses them
   // --------------------------------------------------------------------------
-  localparam logic [15:0] UNMAPPED [12] = '{16'h0002, 16'h000F, 16'h0016, 16'h001F, 16'h0030, 16'h0114,
+  localparam logic [15:0] UNMAPPED [12] = '{16'h0002, 16'h000F, 16'h0017, 16'h001F, 16'h0030, 16'h0114,
                                             16'h0FFF, 16'h1200, 16'h1314, 16'h4014, 16'h7FFF, 16'hF014};
 
   function automatic logic [31:0] free_row_value(input int row);
@@ -2018,6 +2378,8 @@
     $display("register latency during the sweep: at most %0d reg_clk cycles after the request was sampled", latency_max);
 
     finish_capture(8'hFF, 8'h00, 0, 1'b0);
+    reg_write(ADDR_TURN, ~32'(turn_held));
+    turn_expect_held("after a write to it");
     check_results(7, 1'b0);
     reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'(case_threshold), "THRESH after writes to unmapped addresses");
     for (int row = 56; row < 256; row += 13) begin
@@ -2065,6 +2427,7 @@
   // eight captures every lane meets every edge of the window
   task automatic capture_with_lane_resets(input int first_edge, input int capture);
     @(negedge core_clk);
+    turn_open(1'b0);
     capture_base  = creq_taken;
     request_cycle = core_cycle;
     request_time  = $realtime;
@@ -2114,6 +2477,7 @@
       end
       check_leading_requests(8'hFF, $sformatf("lane resets in capture start sweep %0d", capture));
       reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after a capture with every lane abandoned");
+      turn_check_eval(8'hFF, 8'hFF, $sformatf("capture start sweep %0d, every lane reset and abandoned", capture));
       wait_lanes_up(8'hFF);
     end
   endtask
@@ -2297,6 +2661,200 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run turn: TURN at its limits, at its load and across each reset
+  // --------------------------------------------------------------------------
+  // Lane 3 alone takes part. Its clock stops before the first capture, so that capture's
+  // wait runs out and every later capture finds the lane busy and ends its wait at once:
+  // each evaluation is one kind 3 request, whose transfer the bench places with creq_ready.
+  localparam int  TURN_NEAR_POINTS   = 16;
+  localparam real TURN_NEAR_FIRST_NS = 8.0;
+  localparam real TURN_NEAR_STEP_NS  = 0.5;
+  localparam int  TURN_SATURATE_HOLD = 65600;
+
+  task automatic turn_lane3_capture();
+    turn_open(1'b0);
+    capture_base  = creq_taken;
+    request_cycle = core_cycle;
+    request_time  = $realtime;
+    pulse_trn_request(1);
+  endtask
+
+  task automatic turn_lane3_request(input string when);
+    while (creq_taken == capture_base && core_cycle < request_cycle + REQUEST_DEADLINE + TURN_SATURATE_HOLD) begin
+      @(posedge core_clk);
+    end
+    checks++;
+    if (creq_taken - capture_base != 1 || creq_taken_data[capture_base % CREQ_LOG] !== abandoned_request(3)) begin
+      fail($sformatf("%s: %0d requests, the first %08h; expected one, %08h", when, creq_taken - capture_base,
+                     creq_taken_data[capture_base % CREQ_LOG], abandoned_request(3)));
+    end
+    wait_core_cycles(4);
+  endtask
+
+  task automatic run_turn();
+    logic [31:0] got;
+    logic [31:0] status;
+    logic [16:0] held_before;
+    int          seen_before;
+    int          seen_after;
+
+    watchdog_ns = 100000.0;
+    load_case("workload");
+    start_and_reset();
+    trn_rate     <= 1'b1;
+    trn_eq_phase <= 2'd1;
+
+    // A read in the first reg_clk cycle after the power-up resets finds the core down
+    reg_read_at_once(ADDR_TURN, got);
+    checks++;
+    if (got !== 32'h0) begin
+      fail($sformatf("TURN read in the first reg_clk cycle after the power-up resets returned %08h", got));
+    end
+    wait_core_up();
+    reg_write(ADDR_REG_ST, 32'h2);
+    turn_expect_held("after the power-up resets");
+    wait_lanes_up(8'hFF);
+    switch_lanes_on(8'h08);
+    os_check_on = 1'b0;
+    wait_core_cycles(4);
+
+    // Lanes 1, 2 and 4 to 7 take no part: their clocks stop and they keep their stale
+    // lane_alive
+    for (int lane = 1; lane < 8; lane++) begin
+      if (lane != 3) begin
+        stop_lane_clock(lane);
+      end
+    end
+
+    // Every lane abandoned: the wait runs out 160 cycles after the request
+    stop_lane_clock(3);
+    turn_lane3_capture();
+    turn_expect_held("during the wait of a capture");
+    turn_lane3_request("capture with lane 3 stopped");
+    turn_check_eval(8'h08, 8'h08, "turn, lane 3 stopped, its wait run out");
+    reg_expect(ADDR_ABAND, 32'h000000FF, 32'h08, "ABAND after the wait ran out");
+
+    // Reads around the transfer of the last request: the old figure or the new one. The
+    // figures of successive points differ by about 40 cycles.
+    turn_busy_lanes = 8'h08;
+    seen_before = 0;
+    seen_after  = 0;
+    for (int point = 0; point < TURN_NEAR_POINTS; point++) begin
+      hold_ready = 1'b1;
+      turn_lane3_capture();
+      wait (creq_valid === 1'b1);
+      wait_core_cycles(point % 2 == 1 ? 40 : 0);
+      held_before = turn_held;
+      fork
+        reg_read(ADDR_TURN, got);
+        begin
+          @(posedge reg_clk);
+          #(TURN_NEAR_FIRST_NS + point * TURN_NEAR_STEP_NS);
+          hold_ready = 1'b0;
+        end
+      join
+      turn_lane3_request($sformatf("read near the last request, point %0d", point));
+      turn_check_eval(8'h00, 8'h08, $sformatf("turn, read near the last request, point %0d", point));
+      checks++;
+      if (got === 32'(held_before)) begin
+        seen_before++;
+      end else if (got === 32'(turn_held)) begin
+        seen_after++;
+      end else begin
+        fail($sformatf("TURN read near the last request (point %0d) returned %08h, neither the figure before (%05h) nor after (%05h)",
+                       point, got, held_before, turn_held));
+      end
+    end
+    $display("TURN reads near the last request: %0d returned the figure before, %0d the figure after", seen_before,
+             seen_after);
+    checks++;
+    if (seen_before == 0 || seen_after == 0) begin
+      fail("the reads near the last request did not see both the figure before and the figure after");
+    end
+
+    // A register port reset alone keeps TURN; a read raised at its release is served
+    reg_rst_n = 1'b0;
+    #(REG_RESET_NS);
+    reg_rst_n = 1'b1;
+    reg_read_at_once(ADDR_TURN, got);
+    checks++;
+    if (got !== 32'(turn_held)) begin
+      fail($sformatf("TURN read in the first reg_clk cycle after a register port reset returned %08h, expected %05h", got,
+                     turn_held));
+    end
+
+    // A lane reset alone keeps TURN
+    rx_rst_n[0] = 1'b0;
+    #(LANE_RESET_NS);
+    @(negedge core_clk);
+    rx_rst_n[0] = 1'b1;
+    reg_read_at_once(ADDR_TURN, got);
+    checks++;
+    if (got !== 32'(turn_held)) begin
+      fail($sformatf("TURN read in the first core cycle after a lane reset returned %08h, expected %05h", got, turn_held));
+    end
+
+    // creq_ready low for more than 65,535 cycles: the count stops at FFFFh. Lane 0 stops
+    // too, until the evaluation after the core reset below.
+    stop_lane_clock(0);
+    hold_ready = 1'b1;
+    turn_lane3_capture();
+    wait (creq_valid === 1'b1);
+    turn_expect_held("while the request waits");
+    wait_core_cycles(TURN_SATURATE_HOLD);
+    hold_ready = 1'b0;
+    turn_lane3_request("request held for 65,600 cycles");
+    turn_check_eval(8'h00, 8'h08, "turn, request held for 65,600 cycles");
+    checks++;
+    if (turn_least_count <= TURN_SATURATION) begin
+      fail($sformatf("TURN after a request held for %0d cycles: the port events give %0d cycles or more, not above %0d",
+                     TURN_SATURATE_HOLD, turn_least_count, TURN_SATURATION));
+    end
+
+    // A core reset while the request waits: TURN reads 0, from the first cycle after it on
+    hold_ready = 1'b1;
+    turn_lane3_capture();
+    wait (creq_valid === 1'b1);
+    turn_expect_held("while the request waits, before a core reset");
+    pulse_core_reset(CORE_RESET_NS);
+    reg_read_at_once(ADDR_TURN, got);
+    checks++;
+    if (got !== 32'h0) begin
+      fail($sformatf("TURN read in the first reg_clk cycle after a core reset returned %08h", got));
+    end
+    hold_ready = 1'b0;
+    wait_core_up();
+    reg_write(ADDR_REG_ST, 32'h2);
+    turn_expect_held("after a core reset that cut an evaluation short");
+    expect_no_request(200, "after a core reset that cleared a waiting request");
+
+    // The first evaluation after the core reset: TURN reads 0 until it ends. Lane 0 alone
+    // runs again, after a whole number of stream periods, and a lane reset admits it; the
+    // others keep their stale level and stay out.
+    turn_busy_lanes = 8'h00;
+    restart_lane_clock(0);
+    pulse_lane_reset(0, LANE_RESET_NS);
+    wait_lanes_up(8'h01);
+    switch_lanes_on(8'h01);
+    os_check_on = 1'b0;
+    wait_core_cycles(4);
+    send_capture_request(1'b0);
+    wait_core_cycles(200);
+    reg_read(ADDR_STATUS, status);
+    find_window(0, status[17]);
+    turn_expect_held("during the first evaluation after a core reset");
+    while (creq_taken == capture_base && core_cycle < request_cycle + REQUEST_DEADLINE) begin
+      @(posedge core_clk);
+    end
+    wait_core_cycles(4);
+    turn_check_eval(8'h01, 8'h00, "turn, lane 0 after a core reset");
+    checks++;
+    if (turn_held == 17'h0 || turn_held[16] !== 1'b0) begin
+      fail($sformatf("TURN %05h after the first evaluation after a core reset", turn_held));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Runs
   // --------------------------------------------------------------------------
   task automatic run_capture_case(input string name);
@@ -2345,10 +2903,12 @@
       "stopped_clock":                         run_stopped_clock();
       "requests":                              run_requests();
       "regs_sweep":                            run_regs_sweep();
+      "turn":                                  run_turn();
       default: begin
         fail($sformatf("unknown +test=%s", test_name));
       end
     endcase
+    $display("TURN checked after %0d evaluations", turn_evaluations);
     finish_run();
   endtask
 
