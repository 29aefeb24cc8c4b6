module iter_max (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  iter_limit,
  input  logic [16:0] track_budget,
  input  logic        frame_done,
  input  logic        frame_track,
  input  logic [9:0]  frame_points,
  input  logic        tp_valid,
  input  logic        pass_done,
  input  logic [9:0]  acc_n,
  input  logic [19:0] acc_s,
  input  logic        solve_done,
  input  logic [1:0]  solve_error,
  input  logic        solve_converged,
  input  logic [15:0] pass_cycles,
  input  logic [15:0] solve_cycles
);

  // the specification's cycles from iter_start to an iteration's first point
  localparam logic [15:0] FIRST_POINT = 16'd11;

  logic        busy;
  logic        iter_start;
  logic [9:0]  num_points;
  logic        first_iter;
  logic [19:0] s_prev;
  logic [9:0]  n_prev;
  logic        solve_start;
  logic [4:0]  iteration;
  logic        ev_pose_done;
  logic        result_we;
  logic [1:0]  result_stop;
  logic [1:0]  result_error;
  logic [4:0]  result_iterations;
  logic [9:0]  result_pairs;
  logic [19:0] result_residual;
  logic [7:0]  perf_point;
  logic [15:0] perf_iter;
  logic [19:0] perf_track;
  logic        search_enable;
  logic        accumulator_enable;
  logic        solver_enable;
  logic        result_budget;

  control u_control (.*);

  // from reset
  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
  end

  // Pass and solve timing of the units around the control unit, which are cut here. The pass length and
  // the length of a solve without error are free, and the same for every iteration of a track.
  logic        seen_q;
  logic [15:0] since_start_q;
  logic [15:0] since_first_q;
  logic [15:0] since_solve_q;
  logic [15:0] pass_q;
  logic [15:0] solve_q;
  logic        first_point;

  assign first_point = tp_valid && !seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      since_start_q <= 16'd0;
      since_first_q <= 16'd0;
      since_solve_q <= 16'd0;
      pass_q <= 16'd1;
      solve_q <= 16'd1;
    end else begin
      if (iter_start) begin
        seen_q <= 1'b0;
      end else if (tp_valid) begin
        seen_q <= 1'b1;
      end

      if (iter_start) begin
        since_start_q <= 16'd1;
      end else if (busy && since_start_q != 16'hffff) begin
        since_start_q <= since_start_q + 16'd1;
      end

      if (first_point) begin
        since_first_q <= 16'd1;
      end else if (busy && since_first_q != 16'hffff) begin
        since_first_q <= since_first_q + 16'd1;
      end

      if (solve_start) begin
        since_solve_q <= 16'd1;
      end else if (busy && since_solve_q != 16'hffff) begin
        since_solve_q <= since_solve_q + 16'd1;
      end

      if (!busy) begin
        pass_q <= pass_cycles;
        solve_q <= solve_cycles;
      end
    end
  end

  logic point_due;
  logic pass_due;
  logic solve_due;

  assign point_due = busy && !iter_start && !seen_q && since_start_q == FIRST_POINT && num_points != 10'd0;
  assign pass_due = busy && seen_q && !iter_start && since_first_q == pass_q;
  assign solve_due = u_control.solving_q && !solve_start && since_solve_q == solve_q;

  always_comb begin
    if (rst_n) begin
      assume (pass_cycles != 16'd0 && pass_cycles < 16'h4000);
      assume (solve_cycles != 16'd0 && solve_cycles < 16'h4000);

      // points only during a track, the first one exactly FIRST_POINT cycles after iter_start and only
      // if the frame has points
      assume (!tp_valid || busy);
      assume (first_point == point_due);

      // the pass ends exactly pass_q cycles after the first point
      assume (pass_done == pass_due);

      // a solve without error ends exactly solve_q cycles after solve_start, one with an error no later
      assume (!solve_done || (u_control.solving_q && !solve_start && since_solve_q != 16'd0
        && (solve_error == 2'd0 ? since_solve_q == solve_q : since_solve_q <= solve_q)));
      assume (!solve_due || solve_done);
    end
  end

  // The unit runs with the mutated compare. Wherever iter_final is stored it must equal the original
  // expression on the same state, so that the mutant takes the original's steps from reset on.
  logic        store;
  logic [15:0] held_max;
  logic [15:0] cycles;
  logic [15:0] original_final;

  assign held_max = u_control.iter_max_q;
  assign cycles = u_control.iter_cycles_q;
  assign store = (tp_valid && !u_control.point_seen_q && !u_control.track_begin) || u_control.finish_q;
  assign original_final = (u_control.iter_timing_q && cycles > held_max) ? cycles : held_max;

  always_comb begin
    if (rst_n && store) begin
      assert (u_control.iter_final == original_final);
    end
  end

  // Invariants that carry the induction: the control unit's count equals the cycles since the first point,
  // and the stored maximum is the length of a whole iteration, pass_q + solve_q + FIRST_POINT + 2, from the
  // second iteration's first point on.
  logic [15:0] length;
  logic        waiting;
  logic        passing;
  logic        before_first;

  assign length = pass_q + solve_q + FIRST_POINT + 16'd2;
  assign waiting = busy && !iter_start && !seen_q;
  assign passing = busy && !iter_start && seen_q && !u_control.solving_q && !u_control.finish_q;
  assign before_first = iter_start || !seen_q;

  always_comb begin
    if (rst_n) begin
      assert (seen_q == u_control.point_seen_q);
      assert (since_first_q == cycles);
      assert (pass_q != 16'd0 && pass_q < 16'h4000 && solve_q != 16'd0 && solve_q < 16'h4000);
      assert (!u_control.solving_q || (busy && seen_q && !iter_start && !u_control.finish_q));
      assert (!solve_start || u_control.solving_q);
      assert (!u_control.finish_q || (busy && !iter_start));
      assert (!iter_start || busy);
      assert (!busy || num_points != 10'd0
        || (iteration == 5'd0 && (iter_start || (!seen_q && u_control.finish_q))));

      if (busy && iteration == 5'd0 && before_first) begin
        assert (!u_control.iter_timing_q && held_max == 16'd0);
      end
      if (busy && !(iteration == 5'd0 && before_first)) begin
        assert (u_control.iter_timing_q);
        assert (held_max == ((iteration >= 5'd2 || (iteration == 5'd1 && !before_first)) ? length : 16'd0));
      end

      if (iter_start && iteration != 5'd0) begin
        assert (seen_q && cycles == length - FIRST_POINT);
      end
      if (waiting) begin
        assert (since_start_q != 16'd0 && since_start_q <= FIRST_POINT);
        assert (iteration == 5'd0 || cycles == length - FIRST_POINT + since_start_q);
      end
      if (passing) begin
        assert (cycles != 16'd0 && cycles <= pass_q);
      end
      if (u_control.solving_q && solve_start) begin
        assert (cycles == pass_q + 16'd1);
      end
      if (u_control.solving_q && !solve_start) begin
        assert (since_solve_q != 16'd0 && since_solve_q <= solve_q && cycles == pass_q + 16'd1 + since_solve_q);
      end
      if (u_control.finish_q && seen_q) begin
        assert (cycles <= pass_q + solve_q + 16'd2);
      end
    end
  end

  // not empty: a later iteration's first point, a track that ends after a solve, one that ends at its
  // first pass
  always_comb begin
    cover (rst_n && store && !u_control.finish_q && iteration == 5'd2);
    cover (rst_n && u_control.finish_q && iteration == 5'd2 && result_stop == 2'd2);
    cover (rst_n && u_control.finish_q && iteration == 5'd0 && result_error == 2'd1);
  end

endmodule
