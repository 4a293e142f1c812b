diff -ru a/tb/rxeq_bench.svh b/tb/rxeq_bench.svh
--- a/tb/rxeq_bench.svh
+++ b/tb/rxeq_bench.svh
@@ -378,6 +378,326 @@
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
+  localparam logic [15:0] ADDR_TURN         = 16'h0016;
+  localparam int          TURN_DONE_EDGES   = 2;
+  localparam int          TURN_START_EDGES  = 66;
+  localparam int          TURN_SYNC_EDGES   = 2;
+  localparam int          TURN_TIMEOUT_16GT = 160;
+  localparam int          TURN_TIMEOUT_8GT  = 320;
+  localparam int          TURN_RING         = 65536;
+  localparam int          CORE_RING         = 131072;
+  localparam longint      TURN_NEVER        = 64'h7FFFFFFFFFFFFFFF;
+
+  real         core_edge_time   [CORE_RING];
+  real         turn_edge_time   [8][TURN_RING];
+  int          turn_edge_stream [8][TURN_RING];
+  bit          turn_following  = 1'b0;
+  bit          turn_want_req   = 1'b0;
+  longint      turn_req_edge   = -1;
+  longint      turn_ref_edge   [8] = '{default: 0};
+  real         turn_rst_fall   [8] = '{default: 0.0};
+  real         turn_done_lo    [8] = '{default: 0.0};
+  real         turn_done_hi    [8] = '{default: 0.0};
+  bit          turn_stalled    = 1'b0;
+  longint      turn_take_edge  = -1;
+  bit          turn_rate_hi    = 1'b1;
+  logic [7:0]  turn_busy_lanes = '0;
+  logic [16:0] turn_held       = '0;
+  int          turn_evals      = 0;
+
+  // Edge times of core_clk, the edge that samples the request, waits for creq_ready and the
+  // edge of the last transfer; a lane edge's time and the stream index that it drives
+  always @(posedge core_clk) begin
+    core_edge_time[int'(core_cycle % CORE_RING)] = $realtime;
+    if (turn_want_req && trn_cap_req === 1'b1) begin
+      turn_req_edge = core_cycle;
+      turn_want_req = 1'b0;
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
+      if (turn_following && turn_rst_fall[lane] == 0.0) begin
+        turn_rst_fall[lane] = $realtime;
+      end
+    end
+  end
+
+  // A core reset clears TURN and ends the evaluation that is followed
+  always @(negedge core_rst_n) begin
+    turn_held      = '0;
+    turn_following = 1'b0;
+    turn_want_req  = 1'b0;
+  end
+
+  // Called before a capture request that will be accepted
+  task automatic turn_open(input bit by_register);
+    turn_following = 1'b1;
+    turn_want_req  = !by_register;
+    turn_req_edge  = -1;
+    turn_stalled   = 1'b0;
+    turn_rate_hi   = trn_rate;
+    for (int lane = 0; lane < 8; lane++) begin
+      turn_ref_edge[lane] = rx_edge[lane];
+      turn_rst_fall[lane] = 0.0;
+      turn_done_lo[lane]  = 0.0;
+      turn_done_hi[lane]  = 0.0;
+    end
+  endtask
+
+  // First core_clk edge at or after a time
+  function automatic longint core_edge_at(input real t);
+    longint lo;
+    longint hi;
+    longint mid;
+    hi = core_cycle - 1;
+    lo = core_cycle - CORE_RING + 1;
+    if (lo < 0) begin
+      lo = 0;
+    end
+    if (hi < 0 || core_edge_time[int'(hi % CORE_RING)] < t) begin
+      return core_cycle;
+    end
+    while (lo < hi) begin
+      mid = (lo + hi) / 2;
+      if (core_edge_time[int'(mid % CORE_RING)] >= t) begin
+        hi = mid;
+      end else begin
+        lo = mid + 1;
+      end
+    end
+    return lo;
+  endfunction
+
+  // Done toggle time of a lane from the window starts that its captured words leave: the
+  // first word is driven at the first lane edge after the request that drives the start.
+  // One process does the search for every caller.
+  bit turn_note_busy = 1'b0;
+  int turn_note_lane = 0;
+  bit turn_note_candidate [PERIOD_MAX];
+
+  always @(posedge turn_note_busy) begin
+    longint e;
+    real    t;
+    int     left;
+    int     lane;
+    lane = turn_note_lane;
+    turn_done_lo[lane] = 0.0;
+    turn_done_hi[lane] = 0.0;
+    left = 0;
+    if (turn_following && rx_edge[lane] - turn_ref_edge[lane] > longint'(TURN_RING - 256)) begin
+      fail($sformatf("lane %0d: window looked up %0d lane edges after the request, past the edge record", lane,
+                     rx_edge[lane] - turn_ref_edge[lane]));
+    end else if (turn_following) begin
+      for (int start = 0; start < case_period[lane]; start++) begin
+        if (turn_note_candidate[start]) begin
+          e = turn_ref_edge[lane];
+          while (e < rx_edge[lane] && turn_edge_stream[lane][int'(e % TURN_RING)] != start) begin
+            e++;
+          end
+          e += 64 + TURN_DONE_EDGES;
+          if (e < rx_edge[lane]) begin
+            t = turn_edge_time[lane][int'(e % TURN_RING)];
+            left++;
+            if (turn_done_lo[lane] == 0.0 || t < turn_done_lo[lane]) begin
+              turn_done_lo[lane] = t;
+            end
+            if (t > turn_done_hi[lane]) begin
+              turn_done_hi[lane] = t;
+            end
+          end
+        end
+      end
+      if (left > 1) begin
+        $display("TURN note: lane %0d window matches %0d starts; done toggle between %0.3f and %0.3f ns", lane, left,
+                 turn_done_lo[lane], turn_done_hi[lane]);
+      end
+    end
+    turn_note_busy = 1'b0;
+  end
+
+  task automatic turn_note_window(input int lane, input bit candidate [PERIOD_MAX]);
+    turn_note_lane      = lane;
+    turn_note_candidate = candidate;
+    turn_note_busy      = 1'b1;
+    wait (!turn_note_busy);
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
+  // After the evaluation of the capture that turn_open announced: the figure lies between the
+  // counts from the latest and the earliest possible end of the wait to the last transfer
+  bit         turn_bounds_busy      = 1'b0;
+  logic [7:0] turn_bounds_started   = '0;
+  logic [7:0] turn_bounds_abandoned = '0;
+  bit         turn_bounds_known     = 1'b0;
+  longint     turn_bounds_lo        = 0;
+  longint     turn_bounds_hi        = 0;
+
+  // A lane's window is done at lane edge D; for a window whose captured words match more
+  // than one start, D follows from the request instead: the start toggle changes at core
+  // edge R + 2, the lane's synchroniser takes it at its first edge at or after that (or the
+  // next), the first write follows two edges later and the toggle 64 edges after that
+  function automatic longint turn_start_edge(input int lane);
+    longint e;
+    e = turn_ref_edge[lane];
+    while (e < rx_edge[lane] && turn_edge_time[lane][int'(e % TURN_RING)] < core_edge_time[int'((turn_req_edge + 2) % CORE_RING)]) begin
+      e++;
+    end
+    return e;
+  endfunction
+
+  always @(posedge turn_bounds_busy) begin
+    longint lane_lo;
+    longint lane_hi;
+    longint c;
+    longint e;
+    longint cap;
+    longint w_lo;
+    longint w_hi;
+    bit     unbounded;
+    w_lo = 0;
+    w_hi = 0;
+    turn_bounds_known = 1'b1;
+    unbounded = 1'b0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (turn_bounds_started[lane]) begin
+        lane_lo = TURN_NEVER;
+        lane_hi = TURN_NEVER;
+        if (!turn_bounds_abandoned[lane]) begin
+          if (turn_done_lo[lane] > 0.0 && (turn_done_lo[lane] == turn_done_hi[lane] || turn_req_edge < 0)) begin
+            lane_lo = core_edge_at(turn_done_lo[lane]) + TURN_SYNC_EDGES;
+            lane_hi = core_edge_at(turn_done_hi[lane]) + TURN_SYNC_EDGES + 1;
+            // The window's end must also follow from the request
+            if (turn_req_edge >= 0) begin
+              e = turn_start_edge(lane);
+              checks++;
+              if (e + TURN_START_EDGES + 1 >= rx_edge[lane] ||
+                  turn_done_lo[lane] < turn_edge_time[lane][int'((e + TURN_START_EDGES) % TURN_RING)] ||
+                  turn_done_lo[lane] > turn_edge_time[lane][int'((e + TURN_START_EDGES + 1) % TURN_RING)]) begin
+                fail($sformatf("lane %0d: the window's last word leaves the done toggle at %0.3f ns, not at lane edge %0d or %0d after the start toggle",
+                               lane, turn_done_lo[lane], TURN_START_EDGES, TURN_START_EDGES + 1));
+              end
+            end
+          end else if (turn_req_edge >= 0) begin
+            e = turn_start_edge(lane);
+            if (e + TURN_START_EDGES + 1 < rx_edge[lane]) begin
+              lane_lo = core_edge_at(turn_edge_time[lane][int'((e + TURN_START_EDGES) % TURN_RING)]) + TURN_SYNC_EDGES;
+              lane_hi = core_edge_at(turn_edge_time[lane][int'((e + TURN_START_EDGES + 1) % TURN_RING)]) + TURN_SYNC_EDGES + 1;
+            end else begin
+              turn_bounds_known = 1'b0;
+            end
+          end else begin
+            turn_bounds_known = 1'b0;
+          end
+        end
+        if (turn_rst_fall[lane] > 0.0) begin
+          c = core_edge_at(turn_rst_fall[lane]);
+          lane_lo = (c + TURN_SYNC_EDGES < lane_lo) ? c + TURN_SYNC_EDGES : lane_lo;
+          lane_hi = (c + TURN_SYNC_EDGES + 1 < lane_hi) ? c + TURN_SYNC_EDGES + 1 : lane_hi;
+        end
+        if (lane_lo == TURN_NEVER) begin
+          unbounded = 1'b1;
+        end else begin
+          w_lo = lane_lo > w_lo ? lane_lo : w_lo;
+          w_hi = lane_hi > w_hi ? lane_hi : w_hi;
+        end
+      end
+    end
+    if (turn_req_edge >= 0) begin
+      cap = turn_req_edge + longint'(turn_rate_hi ? TURN_TIMEOUT_16GT : TURN_TIMEOUT_8GT) + 1;
+      w_lo = (turn_req_edge + 3 > w_lo) ? turn_req_edge + 3 : w_lo;
+      w_hi = (turn_req_edge + 3 > w_hi) ? turn_req_edge + 3 : w_hi;
+      if (unbounded) begin
+        w_lo = cap;
+        w_hi = cap;
+      end
+      w_lo = w_lo < cap ? w_lo : cap;
+      w_hi = w_hi < cap ? w_hi : cap;
+    end else if (unbounded || turn_bounds_started == 8'h00) begin
+      turn_bounds_known = 1'b0;
+    end
+    turn_bounds_lo   = w_lo;
+    turn_bounds_hi   = w_hi;
+    turn_bounds_busy = 1'b0;
+  end
+
+  task automatic turn_check_eval(input logic [7:0] started, input logic [7:0] abandoned, input string name);
+    longint      w_lo;
+    longint      w_hi;
+    longint      turn_lo;
+    longint      turn_hi;
+    bit          known;
+    logic [31:0] got;
+    if (!turn_following) begin
+      fail($sformatf("TURN %s: no capture request was followed", name));
+      return;
+    end
+    turn_bounds_started   = started;
+    turn_bounds_abandoned = abandoned;
+    turn_bounds_busy      = 1'b1;
+    wait (!turn_bounds_busy);
+    known = turn_bounds_known;
+    w_lo  = turn_bounds_lo;
+    w_hi  = turn_bounds_hi;
+    if (!known) begin
+      fail($sformatf("TURN %s: no bound for the end of the wait from the port events", name));
+      return;
+    end
+    turn_lo = turn_take_edge - w_hi + 1;
+    turn_hi = turn_take_edge - w_lo + 1;
+    turn_lo = turn_lo > 65535 ? 65535 : turn_lo;
+    turn_hi = turn_hi > 65535 ? 65535 : turn_hi;
+    turn_read(got);
+    $display("TURN %s: read %05h: %0d cycles, bit 16 %b; expected %0d to %0d, bit 16 %b (wait ends at core edge %0d to %0d, last request taken at edge %0d)",
+             name, got[16:0], got[15:0], got[16], turn_lo, turn_hi, turn_stalled, w_lo, w_hi, turn_take_edge);
+    if (got[16] !== turn_stalled || longint'(got[15:0]) < turn_lo || longint'(got[15:0]) > turn_hi) begin
+      fail($sformatf("TURN %s read %05h, expected %0d to %0d cycles with bit 16 %b", name, got[16:0], turn_lo, turn_hi,
+                     turn_stalled));
+    end
+    turn_held = got[16:0];
+    turn_following = 1'b0;
+    turn_evals++;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Ordered-set stream
   // --------------------------------------------------------------------------
   bit     os_check_on = 1'b0;
@@ -608,6 +928,7 @@
   task automatic request_capture(input int aim_lane, input int aim_phase);
     wait (stream_index[aim_lane] == aim_phase);
     @(posedge core_clk);
+    turn_open(1'b0);
     for (int lane = 0; lane < 8; lane++) begin
       request_edge[lane] = rx_edge[lane];
     end
@@ -663,6 +984,7 @@
     end
     window_start[lane] = first;
     window_unique[lane] = (left == 1);
+    turn_note_window(lane, candidate);
   endtask
 
   // The window's last word is the PIPE beat of stream index start + 63, sampled one edge
@@ -729,6 +1051,7 @@
     if (status[15:8] !== case_lane_on || status[19:18] !== trn_eq_phase || status[20] !== trn_rate) begin
       fail($sformatf("STATUS %08h after the capture: lane_on, phase or rate wrong", status));
     end
+    turn_expect_held("during the evaluation");
 
     // The edge times of the window are still in the ring only shortly after the capture
     foreach (lanes[i]) begin
@@ -809,6 +1132,16 @@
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
@@ -981,6 +1314,7 @@
     reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'h0, "THRESH after a core reset");
     reg_expect(ADDR_ABAND, 32'h000000FF, 32'h0, "ABAND after a core reset");
     reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after a core reset");
+    turn_expect_held("after a core reset");
     if (!any_refused) begin
       reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'h0, "REFUSED after a core reset");
     end
@@ -1030,6 +1364,7 @@
   endtask
 
   task automatic send_capture_request(input bit by_register);
+    turn_open(by_register);
     capture_base = creq_taken;
     if (by_register) begin
       reg_write(ADDR_CTRL, 32'h1);
@@ -1050,6 +1385,7 @@
     bit          slot;
     int          order [$];
     int          count;
+    int          evaluated_left;
 
     for (int lane = 0; lane < 8; lane++) begin
       if (lanes[lane]) begin
@@ -1066,6 +1402,16 @@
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
+    end
     foreach (order[i]) begin
       window_start[order[i]] = -1;
       if (!abandoned[order[i]]) begin
@@ -1111,6 +1457,7 @@
     reg_expect(ADDR_ABAND, 32'h000000FF, 32'(abandoned), "ABAND");
     reg_expect(ADDR_REFUSED, 32'h0000FFFF, 32'(refused), "REFUSED");
     reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy");
+    turn_check_eval(lanes & ~turn_busy_lanes, abandoned, $sformatf("%s, capture of lanes %02h", test_name, lanes));
   endtask
 
   task automatic expect_no_request(input int cycles, input string when);
@@ -1261,6 +1608,7 @@
     #25.0;
     @(negedge core_clk);
     rx_rst_n[2] = 1'b1;
+    turn_open(1'b0);
     capture_base = creq_taken;
     request_cycle = core_cycle;
     trn_cap_req = 1'b1;
@@ -1294,6 +1642,13 @@
     wait_core_cycles(OS_SETTLE);
     os_expect_sets(8'hFF, 4);
     reg_expect(ADDR_DSKERR, 32'h0000FFFF, 32'h0, "DSKERR");
+
+    // The evaluation of the seven lanes runs to its end
+    while (creq_taken - capture_base < 7 && core_cycle < request_cycle + REQUEST_DEADLINE) begin
+      @(posedge core_clk);
+    end
+    wait_core_cycles(8);
+    turn_check_eval(8'hFB, 8'h00, "resets, capture in the first core cycle after lane 2's reset");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1739,6 +2094,7 @@
     switch_lanes_on(8'h08);
     os_pause();
     wait_core_cycles(4);
+    turn_busy_lanes = 8'h08;
     send_capture_request(1'b0);
     finish_capture(8'h08, 8'h08, 0, 1'b0);
     reg_read(ADDR_STATUS, status);
@@ -1760,6 +2116,7 @@
     wait (rx_skipped[3] >= case_period[3] && rx_skipped[3] % case_period[3] == 0);
     rx_clk_run[3] = 1'b1;
     expect_no_request(600, "after the stopped lane's late done toggle");
+    turn_busy_lanes = 8'h00;
     reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after the late done toggle");
     switch_lanes_on(8'h0F);
     os_pause();
@@ -1839,6 +2196,7 @@
     // Back-to-back requests, one during the capture, two during the evaluation
     hold_ready = 1'b1;
     creq_waited = 0;
+    turn_open(1'b0);
     capture_base = creq_taken;
     request_cycle = core_cycle;
     request_time = $realtime;
@@ -1868,6 +2226,10 @@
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
@@ -1908,7 +2270,7 @@
   // --------------------------------------------------------------------------
   // Run regs_sweep: register accesses to the macros while the sweep uses them
   // --------------------------------------------------------------------------
-  localparam logic [15:0] UNMAPPED [12] = '{16'h0002, 16'h000F, 16'h0016, 16'h001F, 16'h0030, 16'h0114,
+  localparam logic [15:0] UNMAPPED [12] = '{16'h0002, 16'h000F, 16'h0017, 16'h001F, 16'h0030, 16'h0114,
                                             16'h0FFF, 16'h1200, 16'h1314, 16'h4014, 16'h7FFF, 16'hF014};
 
   function automatic logic [31:0] free_row_value(input int row);
@@ -2018,6 +2380,8 @@
     $display("register latency during the sweep: at most %0d reg_clk cycles after the request was sampled", latency_max);
 
     finish_capture(8'hFF, 8'h00, 0, 1'b0);
+    reg_write(ADDR_TURN, ~32'(turn_held));
+    turn_expect_held("after a write to it");
     check_results(7, 1'b0);
     reg_expect(ADDR_THRESH, 32'h0001FFFF, 32'(case_threshold), "THRESH after writes to unmapped addresses");
     for (int row = 56; row < 256; row += 13) begin
@@ -2065,6 +2429,7 @@
   // eight captures every lane meets every edge of the window
   task automatic capture_with_lane_resets(input int first_edge, input int capture);
     @(negedge core_clk);
+    turn_open(1'b0);
     capture_base  = creq_taken;
     request_cycle = core_cycle;
     request_time  = $realtime;
@@ -2114,6 +2479,7 @@
       end
       check_leading_requests(8'hFF, $sformatf("lane resets in capture start sweep %0d", capture));
       reg_expect(ADDR_STATUS, 32'h00010000, 32'h0, "STATUS busy after a capture with every lane abandoned");
+      turn_check_eval(8'hFF, 8'hFF, $sformatf("capture start sweep %0d, every lane reset and abandoned", capture));
       wait_lanes_up(8'hFF);
     end
   endtask
@@ -2297,6 +2663,199 @@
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
+    // Lanes 1, 2 and 4 to 7 take no part: their clocks stop, which shortens the run, and
+    // they keep their stale lane_alive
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
+    if (turn_held !== 17'h1FFFF) begin
+      fail($sformatf("TURN %05h after a request held for %0d cycles, expected 1FFFF", turn_held, TURN_SATURATE_HOLD));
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
@@ -2345,10 +2904,12 @@
       "stopped_clock":                         run_stopped_clock();
       "requests":                              run_requests();
       "regs_sweep":                            run_regs_sweep();
+      "turn":                                  run_turn();
       default: begin
         fail($sformatf("unknown +test=%s", test_name));
       end
     endcase
+    $display("TURN checked after %0d evaluations", turn_evals);
     finish_run();
   endtask
 
