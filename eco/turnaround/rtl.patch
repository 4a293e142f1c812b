diff -ru a/rtl/rxeq_regs.sv b/rtl/rxeq_regs.sv
--- a/rtl/rxeq_regs.sv
+++ b/rtl/rxeq_regs.sv
@@ -35,6 +35,7 @@
   input  logic                             train_busy,
   input  logic                             last_slot,
   input  logic [15:0]                      refused_count,
+  input  logic [16:0]                      turn,
   input  logic [1:0]                       eq_phase,
   input  logic                             rate,
   input  logic                             deskew_aligned,
@@ -171,6 +172,7 @@
     .train_busy     (train_busy),
     .last_slot      (last_slot),
     .refused_count  (refused_count),
+    .turn           (turn),
     .eq_phase       (eq_phase),
     .rate           (rate),
     .deskew_aligned (deskew_aligned),
diff -ru a/rtl/rxeq_regs_core.sv b/rtl/rxeq_regs_core.sv
--- a/rtl/rxeq_regs_core.sv
+++ b/rtl/rxeq_regs_core.sv
@@ -32,6 +32,7 @@
   input  logic                             train_busy,
   input  logic                             last_slot,
   input  logic [15:0]                      refused_count,
+  input  logic [16:0]                      turn,
   input  logic [1:0]                       eq_phase,
   input  logic                             rate,
   input  logic                             deskew_aligned,
@@ -90,6 +91,7 @@
   logic        hit_refused;
   logic        hit_thresh;
   logic        hit_dskerr;
+  logic        hit_turn;
   logic        hit_set;
   logic        hit_res;
   logic        hit_cap;
@@ -149,6 +151,7 @@
       hit_refused <= (acc_addr == 16'h0013);
       hit_thresh  <= (acc_addr == 16'h0014);
       hit_dskerr  <= (acc_addr == 16'h0015);
+      hit_turn    <= (acc_addr == 16'h0016);
       hit_set     <= (acc_addr[15:8] == 8'h10);
       hit_res     <= (acc_addr[15:8] == 8'h11);
       hit_cap     <= (acc_addr[15:12] == 4'h8) & ~acc_we;
@@ -280,6 +283,7 @@
   logic [31:0]          status_word;
   logic [31:0]          ts1_word;
   logic [31:0]          req_word;
+  logic [31:0]          turn_word;
 
   // One-hot lane selects, taken at decode to keep the lane index off the read path.
   // A lane's storage has no reset, so a lane not yet loaded is never selected.
@@ -304,6 +308,9 @@
     end
   end
 
+  assign turn_word = {15'd0, turn & {17{hit_turn}}};
+
+  // TURN joins last as an OR term: every other source reads 0 at its address
   always_comb begin
     local_rdata = ts1_word | req_word;
     if (hit_status) begin
@@ -321,6 +328,7 @@
     if (hit_dskerr) begin
       local_rdata = {16'd0, deskew_errors};
     end
+    local_rdata = local_rdata | turn_word;
   end
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/rxeq_top.sv b/rtl/rxeq_top.sv
--- a/rtl/rxeq_top.sv
+++ b/rtl/rxeq_top.sv
@@ -349,6 +349,7 @@
   logic [7:0]  eval_abandoned;
   logic        eval_slot;
   logic        eval_done;
+  logic [16:0] turn;
 
   rxeq_train_ctl u_train_ctl (
     .clk            (core_clk_root),
@@ -372,12 +373,15 @@
     .eval_abandoned (eval_abandoned),
     .eval_slot      (eval_slot),
     .eval_done      (eval_done),
+    .creq_valid     (creq_valid),
+    .creq_ready     (creq_ready),
     .busy           (train_busy),
     .last_slot      (last_slot),
     .lane_abandoned (lane_abandoned),
     .refused_count  (refused_count),
     .eq_phase       (eq_phase),
-    .rate           (rate)
+    .rate           (rate),
+    .turn           (turn)
   );
 
   // --------------------------------------------------------------------------
@@ -551,6 +555,7 @@
     .train_busy     (train_busy),
     .last_slot      (last_slot),
     .refused_count  (refused_count),
+    .turn           (turn),
     .eq_phase       (eq_phase),
     .rate           (rate),
     .deskew_aligned (deskew_aligned),
diff -ru a/rtl/rxeq_train_ctl.sv b/rtl/rxeq_train_ctl.sv
--- a/rtl/rxeq_train_ctl.sv
+++ b/rtl/rxeq_train_ctl.sv
@@ -25,12 +25,15 @@
   output logic [NUM_LANES-1:0] eval_abandoned,
   output logic                 eval_slot,
   input  logic                 eval_done,
+  input  logic                 creq_valid,
+  input  logic                 creq_ready,
   output logic                 busy,
   output logic                 last_slot,
   output logic [NUM_LANES-1:0] lane_abandoned,
   output logic [15:0]          refused_count,
   output logic [1:0]           eq_phase,
-  output logic                 rate
+  output logic                 rate,
+  output logic [16:0]          turn
 );
 
   // Window timeout in core cycles from acceptance, by line rate
@@ -68,6 +71,9 @@
   logic                 accept;
   logic [1:0]           refused_now;
   logic [16:0]          refused_sum;
+  logic                 turn_stall;
+  logic                 turn_wait;
+  logic [15:0]          turn_count;
 
   // Port inputs registered first
   always_ff @(posedge clk) begin
@@ -248,6 +254,35 @@
     end
   end
 
+  // Turnaround of the last evaluation (TURN)
+  // The count runs in ST_EVAL. eval_done comes two cycles after the last request is
+  // taken, so the count in that cycle equals the cycles from the wait's exit cycle to
+  // the last request, both counted. Both registers are cleared outside ST_EVAL, so they
+  // need no reset.
+  always_ff @(posedge clk) begin
+    turn_stall <= creq_valid & ~creq_ready;
+  end
+
+  always_ff @(posedge clk) begin
+    if (state != ST_EVAL) begin
+      turn_count <= '0;
+      turn_wait  <= 1'b0;
+    end else begin
+      if (turn_count != 16'hFFFF) begin
+        turn_count <= turn_count + 16'd1;
+      end
+      turn_wait <= turn_wait | turn_stall;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      turn <= '0;
+    end else if (state == ST_EVAL && eval_done) begin
+      turn <= {turn_wait, turn_count};
+    end
+  end
+
   // Status of the last capture
   assign busy           = (state != ST_IDLE);
   assign last_slot      = eval_slot;
