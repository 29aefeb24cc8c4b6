module port_miter (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic scan_mode,
  input  logic hsel,
  input  logic [15:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic hready,
  input  logic [31:0] hwdata,
  input  logic [31:0] idx_tbl_rdata,
  input  logic [31:0] bank_tbl_rdata,
  input  logic busy,
  input  logic pose_we,
  input  logic [143:0] pose_r_new,
  input  logic [95:0] pose_t_new,
  input  logic in_frame,
  input  logic [4:0] iteration,
  input  logic [9:0] frame_points,
  input  logic ev_pose_done,
  input  logic ev_short_frame,
  input  logic ev_overflow,
  input  logic result_we,
  input  logic [1:0] result_stop,
  input  logic [1:0] result_error,
  input  logic [4:0] result_iterations,
  input  logic [9:0] result_pairs,
  input  logic [19:0] result_residual,
  input  logic [7:0] perf_point,
  input  logic [15:0] perf_iter,
  input  logic [19:0] perf_track
);

  logic hreadyout_original;
  logic hreadyout_mutant;
  logic hresp_original;
  logic hresp_mutant;
  logic [31:0] hrdata_original;
  logic [31:0] hrdata_mutant;
  logic irq_original;
  logic irq_mutant;
  logic tbl_req_original;
  logic tbl_req_mutant;
  logic tbl_write_original;
  logic tbl_write_mutant;
  logic [2:0] tbl_sel_original;
  logic [2:0] tbl_sel_mutant;
  logic [8:0] tbl_addr_original;
  logic [8:0] tbl_addr_mutant;
  logic [31:0] tbl_wdata_original;
  logic [31:0] tbl_wdata_mutant;
  logic intake_en_original;
  logic intake_en_mutant;
  logic track_en_original;
  logic track_en_mutant;
  logic [9:0] last_line_original;
  logic [9:0] last_line_mutant;
  logic [3:0] step_u_original;
  logic [3:0] step_u_mutant;
  logic [3:0] step_v_original;
  logic [3:0] step_v_mutant;
  logic [15:0] depth_min_original;
  logic [15:0] depth_min_mutant;
  logic [15:0] depth_max_original;
  logic [15:0] depth_max_mutant;
  logic [9:0] cx_original;
  logic [9:0] cx_mutant;
  logic [9:0] cy_original;
  logic [9:0] cy_mutant;
  logic [15:0] kx_original;
  logic [15:0] kx_mutant;
  logic [15:0] ky_original;
  logic [15:0] ky_mutant;
  logic [4:0] iter_limit_original;
  logic [4:0] iter_limit_mutant;
  logic [10:0] gate_first_original;
  logic [10:0] gate_first_mutant;
  logic [10:0] gate_floor_original;
  logic [10:0] gate_floor_mutant;
  logic [7:0] gate_mult_original;
  logic [7:0] gate_mult_mutant;
  logic [15:0] pivot_floor_original;
  logic [15:0] pivot_floor_mutant;
  logic [15:0] rot_max_original;
  logic [15:0] rot_max_mutant;
  logic [15:0] trans_max_original;
  logic [15:0] trans_max_mutant;
  logic [15:0] rot_eps_original;
  logic [15:0] rot_eps_mutant;
  logic [15:0] trans_eps_original;
  logic [15:0] trans_eps_mutant;
  logic [143:0] pose_r_original;
  logic [143:0] pose_r_mutant;
  logic [95:0] pose_t_original;
  logic [95:0] pose_t_mutant;

  port_unit original (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .idx_tbl_rdata(idx_tbl_rdata),
    .bank_tbl_rdata(bank_tbl_rdata),
    .busy(busy),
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
    .hreadyout(hreadyout_original),
    .hresp(hresp_original),
    .hrdata(hrdata_original),
    .irq(irq_original),
    .tbl_req(tbl_req_original),
    .tbl_write(tbl_write_original),
    .tbl_sel(tbl_sel_original),
    .tbl_addr(tbl_addr_original),
    .tbl_wdata(tbl_wdata_original),
    .intake_en(intake_en_original),
    .track_en(track_en_original),
    .last_line(last_line_original),
    .step_u(step_u_original),
    .step_v(step_v_original),
    .depth_min(depth_min_original),
    .depth_max(depth_max_original),
    .cx(cx_original),
    .cy(cy_original),
    .kx(kx_original),
    .ky(ky_original),
    .iter_limit(iter_limit_original),
    .gate_first(gate_first_original),
    .gate_floor(gate_floor_original),
    .gate_mult(gate_mult_original),
    .pivot_floor(pivot_floor_original),
    .rot_max(rot_max_original),
    .trans_max(trans_max_original),
    .rot_eps(rot_eps_original),
    .trans_eps(trans_eps_original),
    .pose_r(pose_r_original),
    .pose_t(pose_t_original)
  );

  port_unit_mutant mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .idx_tbl_rdata(idx_tbl_rdata),
    .bank_tbl_rdata(bank_tbl_rdata),
    .busy(busy),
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
    .hreadyout(hreadyout_mutant),
    .hresp(hresp_mutant),
    .hrdata(hrdata_mutant),
    .irq(irq_mutant),
    .tbl_req(tbl_req_mutant),
    .tbl_write(tbl_write_mutant),
    .tbl_sel(tbl_sel_mutant),
    .tbl_addr(tbl_addr_mutant),
    .tbl_wdata(tbl_wdata_mutant),
    .intake_en(intake_en_mutant),
    .track_en(track_en_mutant),
    .last_line(last_line_mutant),
    .step_u(step_u_mutant),
    .step_v(step_v_mutant),
    .depth_min(depth_min_mutant),
    .depth_max(depth_max_mutant),
    .cx(cx_mutant),
    .cy(cy_mutant),
    .kx(kx_mutant),
    .ky(ky_mutant),
    .iter_limit(iter_limit_mutant),
    .gate_first(gate_first_mutant),
    .gate_floor(gate_floor_mutant),
    .gate_mult(gate_mult_mutant),
    .pivot_floor(pivot_floor_mutant),
    .rot_max(rot_max_mutant),
    .trans_max(trans_max_mutant),
    .rot_eps(rot_eps_mutant),
    .trans_eps(trans_eps_mutant),
    .pose_r(pose_r_mutant),
    .pose_t(pose_t_mutant)
  );
  // from reset, in functional mode
  (* gclk *) logic formal_clk;
  logic first_q = 1'b1;

  always_ff @(posedge formal_clk) begin
    first_q <= 1'b0;
  end

  // registers without a reset power up alike in both copies, except the mutated one
  always_comb begin
    assume (!scan_mode);
    if (first_q) begin
      assume (!core_rst_n && !fabric_rst_n);
      assume (original.u_bridge.reg_write_q == mutant.u_bridge.reg_write_q);
      assume (original.u_bridge.reg_addr_q == mutant.u_bridge.reg_addr_q);
      assume (original.u_bridge.reg_wdata_q == mutant.u_bridge.reg_wdata_q);
      assume (original.u_bridge.rdata_q == mutant.u_bridge.rdata_q);
      assume (original.u_bridge.err_q == mutant.u_bridge.err_q);
      assume (original.u_ahb_slave.br_write_q == mutant.u_ahb_slave.br_write_q);
      assume (original.u_ahb_slave.br_addr_q == mutant.u_ahb_slave.br_addr_q);
      assume (original.u_ahb_slave.br_wdata_q == mutant.u_ahb_slave.br_wdata_q);
      assume (original.u_ahb_slave.write_q == mutant.u_ahb_slave.write_q);
      assume (original.u_ahb_slave.addr_q == mutant.u_ahb_slave.addr_q);
    end
  end

  // every port of the unit, and the request to the register file, agree at every instant
  always_comb begin
    assert (original.reg_req == mutant.reg_req);
    assert (original.reg_write == mutant.reg_write);
    assert (original.reg_addr == mutant.reg_addr);
    assert (original.reg_wdata == mutant.reg_wdata);
    assert (hreadyout_original == hreadyout_mutant);
    assert (hresp_original == hresp_mutant);
    assert (hrdata_original == hrdata_mutant);
    assert (irq_original == irq_mutant);
    assert (tbl_req_original == tbl_req_mutant);
    assert (tbl_write_original == tbl_write_mutant);
    assert (tbl_sel_original == tbl_sel_mutant);
    assert (tbl_addr_original == tbl_addr_mutant);
    assert (tbl_wdata_original == tbl_wdata_mutant);
    assert (intake_en_original == intake_en_mutant);
    assert (track_en_original == track_en_mutant);
    assert (last_line_original == last_line_mutant);
    assert (step_u_original == step_u_mutant);
    assert (step_v_original == step_v_mutant);
    assert (depth_min_original == depth_min_mutant);
    assert (depth_max_original == depth_max_mutant);
    assert (cx_original == cx_mutant);
    assert (cy_original == cy_mutant);
    assert (kx_original == kx_mutant);
    assert (ky_original == ky_mutant);
    assert (iter_limit_original == iter_limit_mutant);
    assert (gate_first_original == gate_first_mutant);
    assert (gate_floor_original == gate_floor_mutant);
    assert (gate_mult_original == gate_mult_mutant);
    assert (pivot_floor_original == pivot_floor_mutant);
    assert (rot_max_original == rot_max_mutant);
    assert (trans_max_original == trans_max_mutant);
    assert (rot_eps_original == rot_eps_mutant);
    assert (trans_eps_original == trans_eps_mutant);
    assert (pose_r_original == pose_r_mutant);
    assert (pose_t_original == pose_t_mutant);
  end

  // not empty: a core reset meets a raised acknowledge, and a bridged access completes
  logic acked_q = 1'b0;

  always_ff @(posedge formal_clk) begin
    if (original.u_bridge.ack_q) begin
      acked_q <= 1'b1;
    end
  end

  always_comb begin
    cover (acked_q && !core_rst_n && original.u_bridge.ack_q != mutant.u_bridge.ack_q);
    cover (original.u_ahb_slave.pending_q && original.u_ahb_slave.complete && !hresp_original);
  end

endmodule
