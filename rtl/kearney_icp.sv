module kearney_icp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        depth_valid,
  input  logic [15:0] depth_data,
  input  logic [1:0]  depth_flags,
  input  logic        depth_sof,
  input  logic        depth_eol,
  output logic        depth_ready,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_pose_done,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 4;

  logic         core_rst_sync_n;
  logic         intake_clk;
  logic         search_clk;
  logic         accumulator_clk;
  logic         solver_clk;
  logic         intake_enable;
  logic         search_enable;
  logic         accumulator_enable;
  logic         solver_enable;

  // crossing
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

  // register access
  logic         reg_req;
  logic         reg_write;
  logic [15:2]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         reg_take;
  logic [15:2]  reg_take_addr;
  logic         reg_err;
  logic         tbl_req;
  logic         tbl_write;
  logic [2:0]   tbl_sel;
  logic [8:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic [31:0]  idx_tbl_rdata;
  logic [31:0]  bank_tbl_rdata;

  // configuration
  logic         intake_en;
  logic         track_en;
  logic [9:0]   last_line;
  logic [3:0]   step_u;
  logic [3:0]   step_v;
  logic [15:0]  depth_min;
  logic [15:0]  depth_max;
  logic [9:0]   cx;
  logic [9:0]   cy;
  logic [15:0]  kx;
  logic [15:0]  ky;
  logic [4:0]   iter_limit;
  logic [10:0]  gate_first;
  logic [10:0]  gate_floor;
  logic [7:0]   gate_mult;
  logic [15:0]  pivot_floor;
  logic [15:0]  rot_max;
  logic [15:0]  trans_max;
  logic [15:0]  rot_eps;
  logic [15:0]  trans_eps;
  logic [16:0]  track_budget;
  logic [143:0] pose_r;
  logic [95:0]  pose_t;

  // intake and point buffer
  logic         pt_we;
  logic [8:0]   pt_addr;
  logic [15:0]  pt_x;
  logic [15:0]  pt_y;
  logic [15:0]  pt_z;
  logic         frame_done;
  logic         frame_track;
  logic [9:0]   frame_points;
  logic         in_frame;
  logic         ev_short_frame;
  logic         ev_overflow;
  logic         rd_en;
  logic [8:0]   rd_addr;
  logic [15:0]  rd_x;
  logic [15:0]  rd_y;
  logic [15:0]  rd_z;

  // control
  logic         busy;
  logic         iter_start;
  logic [9:0]   num_points;
  logic         first_iter;
  logic [19:0]  s_prev;
  logic [9:0]   n_prev;
  logic         solve_start;
  logic [4:0]   iteration;
  logic         ev_pose_done;
  logic         result_we;
  logic [1:0]   result_stop;
  logic [1:0]   result_error;
  logic [4:0]   result_iterations;
  logic [9:0]   result_pairs;
  logic [19:0]  result_residual;
  logic         result_budget;
  logic [7:0]   perf_point;
  logic [15:0]  perf_iter;
  logic [19:0]  perf_track;

  // point stream
  logic         tp_valid;
  logic [9:0]   tp_gx;
  logic [9:0]   tp_gy;
  logic [9:0]   tp_gz;
  logic         tp_out;
  logic         tp_last;
  logic         vx_valid;
  logic [8:0]   vx_start;
  logic [2:0]   vx_count;
  logic [9:0]   vx_gx;
  logic [9:0]   vx_gy;
  logic [9:0]   vx_gz;
  logic         vx_out;
  logic         vx_last;
  logic                 row_valid;
  logic                 row_first;
  logic                 row_last;
  logic                 row_point_last;
  logic [LANES-1:0]     row_cand_valid;
  logic [22*LANES-1:0]  row_d2;
  logic [10*LANES-1:0]  row_cx;
  logic [10*LANES-1:0]  row_cy;
  logic [10*LANES-1:0]  row_cz;
  logic [9:0]           row_gx;
  logic [9:0]           row_gy;
  logic [9:0]           row_gz;
  logic         cor_valid;
  logic         cor_found;
  logic [9:0]   cor_gx;
  logic [9:0]   cor_gy;
  logic [9:0]   cor_gz;
  logic [9:0]   cor_cx;
  logic [9:0]   cor_cy;
  logic [9:0]   cor_cz;
  logic [21:0]  cor_d2;
  logic         cor_last;
  logic         pair_valid;
  logic         pair_accept;
  logic [9:0]   pair_p0;
  logic [9:0]   pair_p1;
  logic [9:0]   pair_p2;
  logic [10:0]  pair_e0;
  logic [10:0]  pair_e1;
  logic [10:0]  pair_e2;
  logic [10:0]  pair_d;
  logic         pair_last;

  // sums and solver
  logic [31:0]  acc_n;
  logic [31:0]  acc_s;
  logic [31:0]  acc_sp0;
  logic [31:0]  acc_sp1;
  logic [31:0]  acc_sp2;
  logic [31:0]  acc_s00;
  logic [31:0]  acc_s11;
  logic [31:0]  acc_s22;
  logic [31:0]  acc_s01;
  logic [31:0]  acc_s02;
  logic [31:0]  acc_s12;
  logic [31:0]  acc_sc0;
  logic [31:0]  acc_sc1;
  logic [31:0]  acc_sc2;
  logic [31:0]  acc_se0;
  logic [31:0]  acc_se1;
  logic [31:0]  acc_se2;
  logic         pass_done;
  logic         solve_done;
  logic [1:0]   solve_error;
  logic         solve_converged;
  logic         pose_we;
  logic [143:0] pose_r_new;
  logic [95:0]  pose_t_new;

  // resets and clock gates
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  clock_gate u_cg_intake (
    .clk(core_clk),
    .enable(intake_enable),
    .test_enable(scan_en),
    .gclk(intake_clk)
  );

  clock_gate u_cg_search (
    .clk(core_clk),
    .enable(search_enable),
    .test_enable(scan_en),
    .gclk(search_clk)
  );

  clock_gate u_cg_accumulator (
    .clk(core_clk),
    .enable(accumulator_enable),
    .test_enable(scan_en),
    .gclk(accumulator_clk)
  );

  clock_gate u_cg_solver (
    .clk(core_clk),
    .enable(solver_enable),
    .test_enable(scan_en),
    .gclk(solver_clk)
  );

  // control port
  ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hready(ahb_hready),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .irq(irq_pose_done),
    .br_req(br_req),
    .br_write(br_write),
    .br_addr(br_addr),
    .br_wdata(br_wdata),
    .br_flush_req(br_flush_req),
    .br_ack(br_ack),
    .br_flush_ack(br_flush_ack),
    .core_ready_level(core_ready_level),
    .irq_level(irq_level),
    .br_rdata(br_rdata),
    .br_err(br_err)
  );

  bridge u_bridge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .br_req(br_req),
    .br_write(br_write),
    .br_addr(br_addr),
    .br_wdata(br_wdata),
    .br_flush_req(br_flush_req),
    .br_ack(br_ack),
    .br_flush_ack(br_flush_ack),
    .br_rdata(br_rdata),
    .br_err(br_err),
    .core_ready_level(core_ready_level),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_take(reg_take),
    .reg_take_addr(reg_take_addr),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err)
  );

  regs u_regs (
    .clk(core_clk),
    .test_enable(scan_en),
    .rst_n(core_rst_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_take(reg_take),
    .reg_take_addr(reg_take_addr),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .idx_tbl_rdata(idx_tbl_rdata),
    .bank_tbl_rdata(bank_tbl_rdata),
    .busy(busy),
    .intake_en(intake_en),
    .track_en(track_en),
    .last_line(last_line),
    .step_u(step_u),
    .step_v(step_v),
    .depth_min(depth_min),
    .depth_max(depth_max),
    .cx(cx),
    .cy(cy),
    .kx(kx),
    .ky(ky),
    .iter_limit(iter_limit),
    .gate_first(gate_first),
    .gate_floor(gate_floor),
    .gate_mult(gate_mult),
    .pivot_floor(pivot_floor),
    .rot_max(rot_max),
    .trans_max(trans_max),
    .rot_eps(rot_eps),
    .trans_eps(trans_eps),
    .pose_r(pose_r),
    .pose_t(pose_t),
    .pose_we(pose_we),
    .pose_r_new(pose_r_new),
    .pose_t_new(pose_t_new),
    .in_frame(in_frame),
    .iteration(iteration),
    .frame_points(frame_points),
    .ev_pose_done(ev_pose_done),
    .ev_short_frame(ev_short_frame),
    .ev_overflow(ev_overflow),
    .result_we(result_we),
    .result_stop(result_stop),
    .result_error(result_error),
    .result_iterations(result_iterations),
    .result_pairs(result_pairs),
    .result_residual(result_residual),
    .perf_point(perf_point),
    .perf_iter(perf_iter),
    .perf_track(perf_track),
    .track_budget(track_budget),
    .result_budget(result_budget),
    .irq_level(irq_level)
  );

  // track sequencing
  control u_control (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .iter_limit(iter_limit),
    .frame_done(frame_done),
    .frame_track(frame_track),
    .frame_points(frame_points),
    .busy(busy),
    .iter_start(iter_start),
    .num_points(num_points),
    .first_iter(first_iter),
    .s_prev(s_prev),
    .n_prev(n_prev),
    .tp_valid(tp_valid),
    .pass_done(pass_done),
    .acc_n(acc_n[9:0]),
    .acc_s(acc_s[19:0]),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .solve_error(solve_error),
    .solve_converged(solve_converged),
    .iteration(iteration),
    .ev_pose_done(ev_pose_done),
    .result_we(result_we),
    .result_stop(result_stop),
    .result_error(result_error),
    .result_iterations(result_iterations),
    .result_pairs(result_pairs),
    .result_residual(result_residual),
    .perf_point(perf_point),
    .perf_iter(perf_iter),
    .perf_track(perf_track),
    .track_budget(track_budget),
    .result_budget(result_budget),
    .search_enable(search_enable),
    .accumulator_enable(accumulator_enable),
    .solver_enable(solver_enable)
  );

  // frame intake
  intake u_intake (
    .clk(intake_clk),
    .rst_n(core_rst_sync_n),
    .depth_valid(depth_valid),
    .depth_data(depth_data),
    .depth_flags(depth_flags),
    .depth_sof(depth_sof),
    .depth_eol(depth_eol),
    .depth_ready(depth_ready),
    .intake_en(intake_en),
    .track_en(track_en),
    .last_line(last_line),
    .step_u(step_u),
    .step_v(step_v),
    .depth_min(depth_min),
    .depth_max(depth_max),
    .cx(cx),
    .cy(cy),
    .kx(kx),
    .ky(ky),
    .busy(busy),
    .pt_we(pt_we),
    .pt_addr(pt_addr),
    .pt_x(pt_x),
    .pt_y(pt_y),
    .pt_z(pt_z),
    .frame_done(frame_done),
    .frame_track(frame_track),
    .frame_points(frame_points),
    .in_frame(in_frame),
    .ev_short_frame(ev_short_frame),
    .ev_overflow(ev_overflow),
    .clock_enable(intake_enable)
  );

  point_buffer u_point_buffer (
    .clk(core_clk),
    .test_enable(scan_en),
    .busy(busy),
    .pt_we(pt_we),
    .pt_addr(pt_addr),
    .pt_x(pt_x),
    .pt_y(pt_y),
    .pt_z(pt_z),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_x(rd_x),
    .rd_y(rd_y),
    .rd_z(rd_z)
  );

  // iteration datapath
  transform u_transform (
    .clk(search_clk),
    .rst_n(core_rst_sync_n),
    .iter_start(iter_start),
    .num_points(num_points),
    .pose_r(pose_r),
    .pose_t(pose_t),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_x(rd_x),
    .rd_y(rd_y),
    .rd_z(rd_z),
    .tp_valid(tp_valid),
    .tp_gx(tp_gx),
    .tp_gy(tp_gy),
    .tp_gz(tp_gz),
    .tp_out(tp_out),
    .tp_last(tp_last)
  );

  voxel_index u_voxel_index (
    .clk(core_clk),
    .test_enable(scan_en),
    .gclk(search_clk),
    .rst_n(core_rst_sync_n),
    .busy(busy),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .idx_tbl_rdata(idx_tbl_rdata),
    .tp_valid(tp_valid),
    .tp_gx(tp_gx),
    .tp_gy(tp_gy),
    .tp_gz(tp_gz),
    .tp_out(tp_out),
    .tp_last(tp_last),
    .vx_valid(vx_valid),
    .vx_start(vx_start),
    .vx_count(vx_count),
    .vx_gx(vx_gx),
    .vx_gy(vx_gy),
    .vx_gz(vx_gz),
    .vx_out(vx_out),
    .vx_last(vx_last)
  );

  search #(
    .LANES(LANES)
  ) u_search (
    .clk(core_clk),
    .test_enable(scan_en),
    .gclk(search_clk),
    .rst_n(core_rst_sync_n),
    .busy(busy),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .bank_tbl_rdata(bank_tbl_rdata),
    .vx_valid(vx_valid),
    .vx_start(vx_start),
    .vx_count(vx_count),
    .vx_gx(vx_gx),
    .vx_gy(vx_gy),
    .vx_gz(vx_gz),
    .vx_out(vx_out),
    .vx_last(vx_last),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_point_last(row_point_last),
    .row_cand_valid(row_cand_valid),
    .row_d2(row_d2),
    .row_cx(row_cx),
    .row_cy(row_cy),
    .row_cz(row_cz),
    .row_gx(row_gx),
    .row_gy(row_gy),
    .row_gz(row_gz)
  );

  nearest #(
    .LANES(LANES)
  ) u_nearest (
    .clk(search_clk),
    .rst_n(core_rst_sync_n),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_point_last(row_point_last),
    .row_cand_valid(row_cand_valid),
    .row_d2(row_d2),
    .row_cx(row_cx),
    .row_cy(row_cy),
    .row_cz(row_cz),
    .row_gx(row_gx),
    .row_gy(row_gy),
    .row_gz(row_gz),
    .cor_valid(cor_valid),
    .cor_found(cor_found),
    .cor_gx(cor_gx),
    .cor_gy(cor_gy),
    .cor_gz(cor_gz),
    .cor_cx(cor_cx),
    .cor_cy(cor_cy),
    .cor_cz(cor_cz),
    .cor_d2(cor_d2),
    .cor_last(cor_last)
  );

  gate u_gate (
    .clk(search_clk),
    .rst_n(core_rst_sync_n),
    .cor_valid(cor_valid),
    .cor_found(cor_found),
    .cor_gx(cor_gx),
    .cor_gy(cor_gy),
    .cor_gz(cor_gz),
    .cor_cx(cor_cx),
    .cor_cy(cor_cy),
    .cor_cz(cor_cz),
    .cor_d2(cor_d2),
    .cor_last(cor_last),
    .first_iter(first_iter),
    .s_prev(s_prev),
    .n_prev(n_prev),
    .gate_first(gate_first),
    .gate_floor(gate_floor),
    .gate_mult(gate_mult),
    .pair_valid(pair_valid),
    .pair_accept(pair_accept),
    .pair_p0(pair_p0),
    .pair_p1(pair_p1),
    .pair_p2(pair_p2),
    .pair_e0(pair_e0),
    .pair_e1(pair_e1),
    .pair_e2(pair_e2),
    .pair_d(pair_d),
    .pair_last(pair_last)
  );

  accumulator u_accumulator (
    .clk(accumulator_clk),
    .test_enable(scan_en),
    .rst_n(core_rst_sync_n),
    .iter_start(iter_start),
    .pair_valid(pair_valid),
    .pair_accept(pair_accept),
    .pair_p0(pair_p0),
    .pair_p1(pair_p1),
    .pair_p2(pair_p2),
    .pair_e0(pair_e0),
    .pair_e1(pair_e1),
    .pair_e2(pair_e2),
    .pair_d(pair_d),
    .pair_last(pair_last),
    .acc_n(acc_n),
    .acc_s(acc_s),
    .acc_sp0(acc_sp0),
    .acc_sp1(acc_sp1),
    .acc_sp2(acc_sp2),
    .acc_s00(acc_s00),
    .acc_s11(acc_s11),
    .acc_s22(acc_s22),
    .acc_s01(acc_s01),
    .acc_s02(acc_s02),
    .acc_s12(acc_s12),
    .acc_sc0(acc_sc0),
    .acc_sc1(acc_sc1),
    .acc_sc2(acc_sc2),
    .acc_se0(acc_se0),
    .acc_se1(acc_se1),
    .acc_se2(acc_se2),
    .pass_done(pass_done)
  );

  solver u_solver (
    .clk(solver_clk),
    .rst_n(core_rst_sync_n),
    .solve_start(solve_start),
    .acc_n(acc_n),
    .acc_s(acc_s),
    .acc_sp0(acc_sp0),
    .acc_sp1(acc_sp1),
    .acc_sp2(acc_sp2),
    .acc_s00(acc_s00),
    .acc_s11(acc_s11),
    .acc_s22(acc_s22),
    .acc_s01(acc_s01),
    .acc_s02(acc_s02),
    .acc_s12(acc_s12),
    .acc_sc0(acc_sc0),
    .acc_sc1(acc_sc1),
    .acc_sc2(acc_sc2),
    .acc_se0(acc_se0),
    .acc_se1(acc_se1),
    .acc_se2(acc_se2),
    .pivot_floor(pivot_floor),
    .rot_max(rot_max),
    .trans_max(trans_max),
    .rot_eps(rot_eps),
    .trans_eps(trans_eps),
    .pose_r(pose_r),
    .pose_t(pose_t),
    .solve_done(solve_done),
    .solve_error(solve_error),
    .solve_converged(solve_converged),
    .pose_we(pose_we),
    .pose_r_new(pose_r_new),
    .pose_t_new(pose_t_new)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
