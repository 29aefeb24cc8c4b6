module solver_unit (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   iter_limit,
  input  logic [16:0]  track_budget,
  input  logic         frame_done,
  input  logic         frame_track,
  input  logic [9:0]   frame_points,
  output logic         busy,
  output logic         iter_start,
  output logic [9:0]   num_points,
  output logic         first_iter,
  output logic [19:0]  s_prev,
  output logic [9:0]   n_prev,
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
  input  logic [95:0]  pose_t,
  output logic [4:0]   iteration,
  output logic         ev_pose_done,
  output logic         result_we,
  output logic [1:0]   result_stop,
  output logic [1:0]   result_error,
  output logic [4:0]   result_iterations,
  output logic [9:0]   result_pairs,
  output logic [19:0]  result_residual,
  output logic [7:0]   perf_point,
  output logic [15:0]  perf_iter,
  output logic [19:0]  perf_track,
  output logic         search_enable,
  output logic         accumulator_enable,
  output logic         pose_we,
  output logic [143:0] pose_r_new,
  output logic [95:0]  pose_t_new
);

  logic       solver_clk;
  logic       solver_enable;
  logic       result_budget;
  logic       solve_start;
  logic       solve_done;
  logic [1:0] solve_error;
  logic       solve_converged;

  control u_control (
    .clk(core_clk),
    .acc_n(acc_n[9:0]),
    .acc_s(acc_s[19:0]),
    .*
  );

  clock_gate u_cg_solver (
    .clk(core_clk),
    .enable(solver_enable),
    .test_enable(scan_en),
    .gclk(solver_clk)
  );

  solver u_solver (.clk(solver_clk), .*);

endmodule
