module control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  iter_limit,
  input  logic        frame_done,
  input  logic        frame_track,
  input  logic [9:0]  frame_points,
  output logic        busy,
  output logic        iter_start,
  output logic [9:0]  num_points,
  output logic        first_iter,
  output logic [19:0] s_prev,
  output logic [9:0]  n_prev,
  input  logic        tp_valid,
  input  logic        pass_done,
  input  logic [9:0]  acc_n,
  input  logic [19:0] acc_s,
  output logic        solve_start,
  input  logic        solve_done,
  input  logic [1:0]  solve_error,
  input  logic        solve_converged,
  output logic [4:0]  iteration,
  output logic        ev_pose_done,
  output logic        result_we,
  output logic [1:0]  result_stop,
  output logic [1:0]  result_error,
  output logic [4:0]  result_iterations,
  output logic [9:0]  result_pairs,
  output logic [19:0] result_residual,
  output logic [7:0]  perf_point,
  output logic [15:0] perf_iter,
  output logic [19:0] perf_track,
  input  logic [16:0] track_budget,
  output logic        result_budget,
  output logic        search_enable,
  output logic        accumulator_enable,
  output logic        solver_enable
);

  // cycles from the transfer that ends a frame to the first cycle of its track
  localparam logic [19:0] FRAME_LATENCY = 20'd8;

  // The budget check stops the track when t + L > TRACK_BUDGET, with t + L the
  // track count plus the iteration count plus 15 in the cycle before the check.
  // The budget count holds that sum: at an iteration's first point it loads the
  // sum of the next cycle, the track count plus 17, and it then steps by two.
  // The longest track (31 iterations of 512 points) keeps it below 2^17.
  localparam logic [16:0] BUDGET_LOAD = 17'd17;

  localparam logic [1:0] STOP_CONVERGED = 2'd1;
  localparam logic [1:0] STOP_LIMIT = 2'd2;
  localparam logic [1:0] STOP_ERROR = 2'd3;
  localparam logic [1:0] ERROR_FEW = 2'd1;

  logic        busy_q;
  logic        solving_q;
  logic        finish_q;
  logic        iter_start_q;
  logic        solve_start_q;
  logic        first_iter_q;
  logic [4:0]  iteration_q;
  logic [9:0]  num_points_q;
  logic [19:0] s_prev_q;
  logic [9:0]  n_prev_q;
  logic [1:0]  result_stop_q;
  logic [1:0]  result_error_q;
  logic [4:0]  result_iterations_q;
  logic        result_budget_q;
  logic        budget_over_q;

  logic        track_begin;
  logic        pass_end;
  logic        few_pairs;
  logic        at_limit;
  logic        stop;
  logic [1:0]  stop_code;
  logic [1:0]  error_code;
  logic        budget_stop;
  logic        next_iteration;

  logic [7:0]  point_gap_q;
  logic [7:0]  point_max_q;
  logic        point_seen_q;
  logic [15:0] iter_cycles_q;
  logic [15:0] iter_max_q;
  logic        iter_timing_q;
  logic [19:0] track_cycles_q;
  logic [15:0] iter_final;
  logic [16:0] budget_count_q;
  logic [7:0]  perf_point_q;
  logic [15:0] perf_iter_q;
  logic [19:0] perf_track_q;

  // stop rules
  assign track_begin = ~busy_q & frame_done & frame_track;
  assign pass_end = busy_q & ~solving_q & ~finish_q & ((num_points_q == 10'd0) | pass_done);
  assign few_pairs = (num_points_q == 10'd0) | (acc_n < 10'd6);
  assign at_limit = ({1'b0, iteration_q} + 6'd1) >= {1'b0, iter_limit};

  always_comb begin
    stop = 1'b0;
    stop_code = STOP_ERROR;
    error_code = 2'd0;
    budget_stop = 1'b0;
    next_iteration = 1'b0;
    if (pass_end && few_pairs) begin
      stop = 1'b1;
      error_code = ERROR_FEW;
    end else if (solving_q && solve_done) begin
      if (solve_error != 2'd0) begin
        stop = 1'b1;
        error_code = solve_error;
      end else if (solve_converged) begin
        stop = 1'b1;
        stop_code = STOP_CONVERGED;
      end else if (at_limit) begin
        stop = 1'b1;
        stop_code = STOP_LIMIT;
      end else if (budget_over_q) begin
        stop = 1'b1;
        stop_code = STOP_LIMIT;
        budget_stop = 1'b1;
      end else begin
        next_iteration = 1'b1;
      end
    end
  end

  // track sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      solving_q <= 1'b0;
      finish_q <= 1'b0;
      iter_start_q <= 1'b0;
      solve_start_q <= 1'b0;
      first_iter_q <= 1'b0;
      iteration_q <= 5'd0;
      num_points_q <= 10'd0;
      s_prev_q <= 20'd0;
      n_prev_q <= 10'd0;
      result_stop_q <= 2'd0;
      result_error_q <= 2'd0;
      result_iterations_q <= 5'd0;
      result_budget_q <= 1'b0;
    end else begin
      iter_start_q <= track_begin | next_iteration;
      solve_start_q <= pass_end & ~few_pairs;
      finish_q <= stop;

      if (track_begin) begin
        busy_q <= 1'b1;
        first_iter_q <= 1'b1;
        iteration_q <= 5'd0;
        num_points_q <= frame_points;
        s_prev_q <= 20'd0;
        n_prev_q <= 10'd0;
      end else if (finish_q) begin
        busy_q <= 1'b0;
      end

      if (pass_done && busy_q && !solving_q) begin
        s_prev_q <= acc_s;
        n_prev_q <= acc_n;
      end

      if (pass_end && !few_pairs) begin
        solving_q <= 1'b1;
      end else if (solve_done) begin
        solving_q <= 1'b0;
      end

      if (next_iteration) begin
        first_iter_q <= 1'b0;
        iteration_q <= iteration_q + 5'd1;
      end

      if (stop) begin
        result_stop_q <= stop_code;
        result_error_q <= error_code;
        result_iterations_q <= iteration_q + 5'd1;
        result_budget_q <= budget_stop;
      end
    end
  end

  // track budget, one cycle ahead
  // The check sees TRACK_BUDGET as it stood in the cycle before the check, so
  // a write that reaches the register in the check cycle counts from the next
  // check on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_count_q <= 17'd0;
      budget_over_q <= 1'b0;
    end else begin
      if (tp_valid && !point_seen_q) begin
        budget_count_q <= track_cycles_q[16:0] + BUDGET_LOAD;
      end else if (busy_q) begin
        budget_count_q <= budget_count_q + 17'd2;
      end
      budget_over_q <= (track_budget != 17'd0) && (budget_count_q > track_budget);
    end
  end

  // point and iteration timing
  assign iter_final = (iter_timing_q && iter_cycles_q > iter_max_q) ? iter_cycles_q : iter_max_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_gap_q <= 8'd0;
      point_max_q <= 8'd0;
      point_seen_q <= 1'b0;
      iter_cycles_q <= 16'd0;
      iter_max_q <= 16'd0;
      iter_timing_q <= 1'b0;
      track_cycles_q <= 20'd0;
      perf_point_q <= 8'd0;
      perf_iter_q <= 16'd0;
      perf_track_q <= 20'd0;
    end else begin
      if (tp_valid) begin
        point_gap_q <= 8'd1;
      end else if (busy_q && point_gap_q != 8'hff) begin
        point_gap_q <= point_gap_q + 8'd1;
      end

      if (iter_start_q) begin
        point_seen_q <= 1'b0;
      end else if (tp_valid) begin
        point_seen_q <= 1'b1;
      end

      if (track_begin) begin
        point_max_q <= 8'd0;
      end else if (tp_valid && point_seen_q && point_gap_q > point_max_q) begin
        point_max_q <= point_gap_q;
      end

      if (track_begin) begin
        iter_max_q <= 16'd0;
        iter_timing_q <= 1'b0;
      end else if (tp_valid && !point_seen_q) begin
        iter_max_q <= iter_final;
        iter_timing_q <= 1'b1;
      end

      if (tp_valid && !point_seen_q) begin
        iter_cycles_q <= 16'd1;
      end else if (busy_q && iter_cycles_q != 16'hffff) begin
        iter_cycles_q <= iter_cycles_q + 16'd1;
      end

      if (track_begin) begin
        track_cycles_q <= FRAME_LATENCY;
      end else if (busy_q && track_cycles_q != 20'hfffff) begin
        track_cycles_q <= track_cycles_q + 20'd1;
      end

      if (finish_q) begin
        perf_point_q <= point_max_q;
        perf_iter_q <= iter_final;
        perf_track_q <= track_cycles_q;
      end
    end
  end

  assign busy = busy_q;
  assign iter_start = iter_start_q;
  assign num_points = num_points_q;
  assign first_iter = first_iter_q;
  assign s_prev = s_prev_q;
  assign n_prev = n_prev_q;
  assign solve_start = solve_start_q;
  assign iteration = iteration_q;
  assign ev_pose_done = finish_q;
  assign result_we = finish_q;
  assign result_stop = result_stop_q;
  assign result_error = result_error_q;
  assign result_iterations = result_iterations_q;
  assign result_budget = result_budget_q;
  assign result_pairs = n_prev_q;
  assign result_residual = s_prev_q;
  assign perf_point = perf_point_q;
  assign perf_iter = perf_iter_q;
  assign perf_track = perf_track_q;

  // unit clock requests
  assign search_enable = busy_q;
  assign accumulator_enable = busy_q;
  assign solver_enable = solving_q;

endmodule
