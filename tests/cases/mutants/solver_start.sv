module solver_start (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   iter_limit,
  input  logic [16:0]  track_budget,
  input  logic         frame_done,
  input  logic         frame_track,
  input  logic [9:0]   frame_points,
  input  logic         tp_valid,
  input  logic         pass_done,
  input  logic [31:0]  acc_n,
  input  logic [31:0]  acc_s,
  input  logic [31:0]  acc_sp0,
  input  logic [31:0]  acc_sp1,
  input  logic [31:0]  acc_sp2,
  input  logic [31:0]  acc_s00,
  input  logic [31:0]  acc_s11,
  input  logic [31:0]  acc_s22,
  input  logic [31:0]  acc_s01,
  input  logic [31:0]  acc_s02,
  input  logic [31:0]  acc_s12,
  input  logic [31:0]  acc_sc0,
  input  logic [31:0]  acc_sc1,
  input  logic [31:0]  acc_sc2,
  input  logic [31:0]  acc_se0,
  input  logic [31:0]  acc_se1,
  input  logic [31:0]  acc_se2,
  input  logic [15:0]  pivot_floor,
  input  logic [15:0]  rot_max,
  input  logic [15:0]  trans_max,
  input  logic [15:0]  rot_eps,
  input  logic [15:0]  trans_eps,
  input  logic [143:0] pose_r,
  input  logic [95:0]  pose_t
);

  logic         busy;
  logic         iter_start;
  logic [9:0]   num_points;
  logic         first_iter;
  logic [19:0]  s_prev;
  logic [9:0]   n_prev;
  logic [4:0]   iteration;
  logic         ev_pose_done;
  logic         result_we;
  logic [1:0]   result_stop;
  logic [1:0]   result_error;
  logic [4:0]   result_iterations;
  logic [9:0]   result_pairs;
  logic [19:0]  result_residual;
  logic [7:0]   perf_point;
  logic [15:0]  perf_iter;
  logic [19:0]  perf_track;
  logic         search_enable;
  logic         accumulator_enable;
  logic         pose_we;
  logic [143:0] pose_r_new;
  logic [95:0]  pose_t_new;

  solver_unit unit (.*);

  // from reset, in functional mode
  (* gclk *) logic formal_clk;
  logic first_q = 1'b1;

  always_ff @(posedge formal_clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
    if (first_q) begin
      assume (!rst_n);
    end
  end

  // the solver is never asked to start while it issues a step
  always_comb begin
    assert (!(unit.u_solver.solve_start && unit.u_solver.advance));
  end

  // not empty: a start finds the solver idle, the solver issues steps, and a solve ends
  always_comb begin
    cover (unit.u_solver.solve_start && unit.u_solver.phase_q == 4'd0);
    cover (unit.u_solver.advance && unit.u_solver.phase_q == 4'd2);
    cover (unit.u_solver.solve_done && unit.u_solver.solve_error == 2'd2);
  end

endmodule
