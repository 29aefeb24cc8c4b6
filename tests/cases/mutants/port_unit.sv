module port_unit (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_mode,
  input  logic         test_enable,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [2:0]   tbl_sel,
  output logic [8:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic [31:0]  idx_tbl_rdata,
  input  logic [31:0]  bank_tbl_rdata,
  input  logic         busy,
  output logic         intake_en,
  output logic         track_en,
  output logic [9:0]   last_line,
  output logic [3:0]   step_u,
  output logic [3:0]   step_v,
  output logic [15:0]  depth_min,
  output logic [15:0]  depth_max,
  output logic [9:0]   cx,
  output logic [9:0]   cy,
  output logic [15:0]  kx,
  output logic [15:0]  ky,
  output logic [4:0]   iter_limit,
  output logic [10:0]  gate_first,
  output logic [10:0]  gate_floor,
  output logic [7:0]   gate_mult,
  output logic [15:0]  pivot_floor,
  output logic [15:0]  rot_max,
  output logic [15:0]  trans_max,
  output logic [15:0]  rot_eps,
  output logic [15:0]  trans_eps,
  output logic [143:0] pose_r,
  output logic [95:0]  pose_t,
  input  logic         pose_we,
  input  logic [143:0] pose_r_new,
  input  logic [95:0]  pose_t_new,
  input  logic         in_frame,
  input  logic [4:0]   iteration,
  input  logic [9:0]   frame_points,
  input  logic         ev_pose_done,
  input  logic         ev_short_frame,
  input  logic         ev_overflow,
  input  logic         result_we,
  input  logic [1:0]   result_stop,
  input  logic [1:0]   result_error,
  input  logic [4:0]   result_iterations,
  input  logic [9:0]   result_pairs,
  input  logic [19:0]  result_residual,
  input  logic [7:0]   perf_point,
  input  logic [15:0]  perf_iter,
  input  logic [19:0]  perf_track,
  output logic [16:0]  track_budget,
  input  logic         result_budget
);

  logic         core_rst_sync_n;
  logic         br_req;
  logic         br_write;
  logic [15:2]  br_addr;
  logic [31:0]  br_wdata;
  logic         br_flush_req;
  logic         br_ack;
  logic         br_flush_ack;
  logic [31:0]  br_rdata;
  logic         br_err;
  logic         core_ready_level;
  logic         irq_level;
  logic         reg_req;
  logic         reg_write;
  logic [15:2]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_take;
  logic [15:2]  reg_take_addr;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  ahb_slave u_ahb_slave (.clk(fabric_clk), .rst_n(fabric_rst_n), .*);

  bridge u_bridge (.clk(core_clk), .rst_n(core_rst_sync_n), .*);

  regs u_regs (.clk(core_clk), .rst_n(core_rst_sync_n), .*);

endmodule
