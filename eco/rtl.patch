--- a/rtl/bridge.sv
+++ b/rtl/bridge.sv
@@ -17,6 +17,7 @@
   output logic [31:0] reg_wdata,
   input  logic        reg_done,
   input  logic [31:0] reg_rdata,
+  input  logic [31:0] reg_rdata_budget,
   input  logic        reg_err
 );
 
@@ -110,9 +111,15 @@
     end
   end
 
+  // Release 1.4's read data load is kept whole, so that the layout change
+  // reuses its routed logic, and the budget fields join it after.
+  (* keep *) logic [31:0] rdata_next;
+
+  assign rdata_next = reg_done ? reg_rdata : rdata_q;
+
   always_ff @(posedge clk) begin
+    rdata_q <= rdata_next | (reg_rdata_budget & {32{reg_done}});
     if (reg_done) begin
-      rdata_q <= reg_rdata;
       err_q <= reg_err;
     end
   end
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -30,6 +30,8 @@
   output logic [7:0]  perf_point,
   output logic [15:0] perf_iter,
   output logic [19:0] perf_track,
+  input  logic [16:0] track_budget,
+  output logic        result_budget,
   output logic        search_enable,
   output logic        accumulator_enable,
   output logic        solver_enable
@@ -38,6 +40,12 @@
   // cycles from the transfer that ends a frame to the first cycle of its track
   localparam logic [19:0] FRAME_LATENCY = 20'd8;
 
+  // The budget check at cycle c stops the track when t + L > TRACK_BUDGET, with
+  // t = track_cycles_q + 1 (PERF_TRACK of a stop at c) and L = iter_cycles_q + 12
+  // (the 12 cycles from the check to the next iteration's first point). The
+  // compare is registered one cycle ahead, where both counters are one lower.
+  localparam logic [20:0] BUDGET_LEAD = 21'd15;
+
   localparam logic [1:0] STOP_CONVERGED = 2'd1;
   localparam logic [1:0] STOP_LIMIT = 2'd2;
   localparam logic [1:0] STOP_ERROR = 2'd3;
@@ -56,6 +64,8 @@
   logic [1:0]  result_stop_q;
   logic [1:0]  result_error_q;
   logic [4:0]  result_iterations_q;
+  logic        result_budget_q;
+  logic        budget_over_q;
 
   logic        track_begin;
   logic        pass_end;
@@ -64,6 +74,7 @@
   logic        stop;
   logic [1:0]  stop_code;
   logic [1:0]  error_code;
+  logic        budget_stop;
   logic        next_iteration;
 
   logic [7:0]  point_gap_q;
@@ -74,6 +85,7 @@
   logic        iter_timing_q;
   logic [19:0] track_cycles_q;
   logic [15:0] iter_final;
+  logic [20:0] budget_ahead;
   logic [7:0]  perf_point_q;
   logic [15:0] perf_iter_q;
   logic [19:0] perf_track_q;
@@ -88,6 +100,7 @@
     stop = 1'b0;
     stop_code = STOP_ERROR;
     error_code = 2'd0;
+    budget_stop = 1'b0;
     next_iteration = 1'b0;
     if (pass_end && few_pairs) begin
       stop = 1'b1;
@@ -102,6 +115,10 @@
       end else if (at_limit) begin
         stop = 1'b1;
         stop_code = STOP_LIMIT;
+      end else if (budget_over_q) begin
+        stop = 1'b1;
+        stop_code = STOP_LIMIT;
+        budget_stop = 1'b1;
       end else begin
         next_iteration = 1'b1;
       end
@@ -124,6 +141,7 @@
       result_stop_q <= 2'd0;
       result_error_q <= 2'd0;
       result_iterations_q <= 5'd0;
+      result_budget_q <= 1'b0;
     end else begin
       iter_start_q <= track_begin | next_iteration;
       solve_start_q <= pass_end & ~few_pairs;
@@ -160,10 +178,25 @@
         result_stop_q <= stop_code;
         result_error_q <= error_code;
         result_iterations_q <= iteration_q + 5'd1;
+        result_budget_q <= budget_stop;
       end
     end
   end
 
+  // track budget, one cycle ahead
+  // The check sees TRACK_BUDGET as it stood in the cycle before the check, so
+  // a write that reaches the register in the check cycle counts from the next
+  // check on.
+  assign budget_ahead = {1'b0, track_cycles_q} + {5'd0, iter_cycles_q} + BUDGET_LEAD;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      budget_over_q <= 1'b0;
+    end else begin
+      budget_over_q <= (track_budget != 17'd0) && (budget_ahead > {4'd0, track_budget});
+    end
+  end
+
   // point and iteration timing
   assign iter_final = (iter_timing_q && iter_cycles_q > iter_max_q) ? iter_cycles_q : iter_max_q;
 
@@ -239,6 +272,7 @@
   assign result_stop = result_stop_q;
   assign result_error = result_error_q;
   assign result_iterations = result_iterations_q;
+  assign result_budget = result_budget_q;
   assign result_pairs = n_prev_q;
   assign result_residual = s_prev_q;
   assign perf_point = perf_point_q;
--- a/rtl/kearney_icp.sv
+++ b/rtl/kearney_icp.sv
@@ -58,6 +58,7 @@
   logic [31:0]  reg_wdata;
   logic         reg_done;
   logic [31:0]  reg_rdata;
+  logic [31:0]  reg_rdata_budget;
   logic         reg_err;
   logic         tbl_req;
   logic         tbl_write;
@@ -88,6 +89,7 @@
   logic [15:0]  trans_max;
   logic [15:0]  rot_eps;
   logic [15:0]  trans_eps;
+  logic [16:0]  track_budget;
   logic [143:0] pose_r;
   logic [95:0]  pose_t;
 
@@ -125,6 +127,7 @@
   logic [4:0]   result_iterations;
   logic [9:0]   result_pairs;
   logic [19:0]  result_residual;
+  logic         result_budget;
   logic [7:0]   perf_point;
   logic [15:0]  perf_iter;
   logic [19:0]  perf_track;
@@ -286,6 +289,7 @@
     .reg_wdata(reg_wdata),
     .reg_done(reg_done),
     .reg_rdata(reg_rdata),
+    .reg_rdata_budget(reg_rdata_budget),
     .reg_err(reg_err)
   );
 
@@ -299,6 +303,7 @@
     .reg_wdata(reg_wdata),
     .reg_done(reg_done),
     .reg_rdata(reg_rdata),
+    .reg_rdata_budget(reg_rdata_budget),
     .reg_err(reg_err),
     .tbl_req(tbl_req),
     .tbl_write(tbl_write),
@@ -348,6 +353,8 @@
     .perf_point(perf_point),
     .perf_iter(perf_iter),
     .perf_track(perf_track),
+    .track_budget(track_budget),
+    .result_budget(result_budget),
     .irq_level(irq_level)
   );
 
@@ -384,6 +391,8 @@
     .perf_point(perf_point),
     .perf_iter(perf_iter),
     .perf_track(perf_track),
+    .track_budget(track_budget),
+    .result_budget(result_budget),
     .search_enable(search_enable),
     .accumulator_enable(accumulator_enable),
     .solver_enable(solver_enable)
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -8,6 +8,7 @@
   input  logic [31:0]  reg_wdata,
   output logic         reg_done,
   output logic [31:0]  reg_rdata,
+  output logic [31:0]  reg_rdata_budget,
   output logic         reg_err,
   output logic         tbl_req,
   output logic         tbl_write,
@@ -57,6 +58,8 @@
   input  logic [7:0]   perf_point,
   input  logic [15:0]  perf_iter,
   input  logic [19:0]  perf_track,
+  output logic [16:0]  track_budget,
+  input  logic         result_budget,
   output logic         irq_level
 );
 
@@ -80,6 +83,7 @@
   logic [15:0]  pivot_floor_q;
   logic [31:0]  step_max_q;
   logic [31:0]  step_eps_q;
+  logic [16:0]  track_budget_q;
   logic [143:0] pose_r_q;
   logic [95:0]  pose_t_q;
   logic [143:0] result_r_q;
@@ -89,6 +93,7 @@
   logic [4:0]   result_iterations_q;
   logic [9:0]   result_pairs_q;
   logic [19:0]  result_residual_q;
+  logic         result_budget_q;
   logic [1:0]   table_read_q;
 
   logic         page_hit;
@@ -96,6 +101,9 @@
   logic         bank_hit;
   logic         table_hit;
   logic         pose_hit;
+  logic         budget_entry;
+  logic         budget_hit;
+  logic         status_hit;
   logic         mapped;
   logic         fault;
   logic         table_read;
@@ -117,6 +125,9 @@
   assign bank_hit = (reg_addr[15:13] == 3'b100);
   assign table_hit = index_hit | bank_hit;
   assign pose_hit = page_hit & (reg_addr[7:2] >= 6'h20) & (reg_addr[7:2] <= 6'h2B);
+  assign budget_entry = (reg_addr[7:2] == 6'h1F);
+  assign budget_hit = page_hit & budget_entry;
+  assign status_hit = page_hit & (reg_addr[7:2] == 6'h3C);
 
   // register read mux
   always_comb begin
@@ -175,14 +186,19 @@
   end
 
   // access outcome
-  assign fault = table_hit ? busy : (~(page_hit & mapped) | (pose_hit & reg_write & busy));
+  assign fault = table_hit ? busy : (~(page_hit & (mapped | budget_entry)) | (pose_hit & reg_write & busy));
   assign table_read = reg_req & table_hit & ~reg_write & ~busy;
   assign write_en = reg_req & reg_write & page_hit & ~fault;
 
   assign reg_done = (reg_req & ~table_read) | table_read_q[1];
   assign reg_err = reg_req & fault;
+
   assign reg_rdata = table_hit ? (reg_addr[15] ? bank_tbl_rdata : idx_tbl_rdata) : page_rdata;
 
+  // The budget fields are decoded apart from the select, which has no gate
+  // level to spare on its worst bits, and join the read data in the bridge.
+  assign reg_rdata_budget = {15'd0, budget_hit ? track_budget_q : 17'd0} | {22'd0, status_hit & result_budget_q, 9'd0};
+
   // table port, driven from the held request
   assign tbl_req = reg_req & table_hit & ~busy;
   assign tbl_write = reg_write;
@@ -258,6 +274,7 @@
       pivot_floor_q <= 16'h0001;
       step_max_q <= 32'hFFFFFFFF;
       step_eps_q <= 32'h00400040;
+      track_budget_q <= 17'd0;
     end else if (write_en) begin
       case (reg_addr[7:2])
         6'h04: ctrl_q <= reg_wdata[1:0];
@@ -277,6 +294,7 @@
         6'h1C: pivot_floor_q <= reg_wdata[15:0];
         6'h1D: step_max_q <= reg_wdata;
         6'h1E: step_eps_q <= reg_wdata;
+        6'h1F: track_budget_q <= reg_wdata[16:0];
         default: ;
       endcase
     end
@@ -328,6 +346,7 @@
       result_iterations_q <= 5'd0;
       result_pairs_q <= 10'd0;
       result_residual_q <= 20'd0;
+      result_budget_q <= 1'b0;
       track_count_q <= 16'd0;
     end else if (result_we) begin
       result_r_q <= pose_we ? pose_r_new : pose_r_q;
@@ -337,6 +356,7 @@
       result_iterations_q <= result_iterations;
       result_pairs_q <= result_pairs;
       result_residual_q <= result_residual;
+      result_budget_q <= result_budget;
       track_count_q <= track_count_q + 16'd1;
     end
   end
@@ -361,6 +381,7 @@
   assign trans_max = step_max_q[31:16];
   assign rot_eps = step_eps_q[15:0];
   assign trans_eps = step_eps_q[31:16];
+  assign track_budget = track_budget_q;
   assign pose_r = pose_r_q;
   assign pose_t = pose_t_q;
   assign irq_level = irq_level_q;
