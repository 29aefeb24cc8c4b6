module regs (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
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
  output logic         irq_level
);

  localparam logic [143:0] IDENTITY = {16'h4000, 16'h0000, 16'h0000, 16'h0000, 16'h4000, 16'h0000, 16'h0000, 16'h0000, 16'h4000};

  logic [1:0]   ctrl_q;
  logic [2:0]   events_q;
  logic         irq_enable_q;
  logic         irq_level_q;
  logic [15:0]  track_count_q;
  logic [9:0]   frame_q;
  logic [7:0]   stride_q;
  logic [31:0]  depth_q;
  logic [9:0]   cx_q;
  logic [9:0]   cy_q;
  logic [31:0]  focal_q;
  logic [4:0]   iter_limit_q;
  logic [10:0]  gate_first_q;
  logic [10:0]  gate_floor_q;
  logic [7:0]   gate_mult_q;
  logic [15:0]  pivot_floor_q;
  logic [31:0]  step_max_q;
  logic [31:0]  step_eps_q;
  logic [143:0] pose_r_q;
  logic [95:0]  pose_t_q;
  logic [143:0] result_r_q;
  logic [95:0]  result_t_q;
  logic [1:0]   result_stop_q;
  logic [1:0]   result_error_q;
  logic [4:0]   result_iterations_q;
  logic [9:0]   result_pairs_q;
  logic [19:0]  result_residual_q;
  logic [1:0]   table_read_q;

  logic         page_hit;
  logic         index_hit;
  logic         bank_hit;
  logic         table_hit;
  logic         pose_hit;
  logic         mapped;
  logic         fault;
  logic         table_read;
  logic         write_en;
  logic [31:0]  page_rdata;
  logic [2:0]   events_clear;
  logic [2:0]   events_set;
  logic         in_reset_q;
  logic         config_enable;
  logic         pose_enable;
  logic         result_enable;
  logic         config_clk;
  logic         pose_clk;
  logic         result_clk;

  // address decode
  assign page_hit = (reg_addr[15:8] == 8'd0);
  assign index_hit = (reg_addr[15:12] == 4'b0100);
  assign bank_hit = (reg_addr[15:13] == 3'b100);
  assign table_hit = index_hit | bank_hit;
  assign pose_hit = page_hit & (reg_addr[7:2] >= 6'h20) & (reg_addr[7:2] <= 6'h2B);

  // register read mux
  always_comb begin
    mapped = 1'b1;
    page_rdata = 32'd0;
    case (reg_addr[7:2])
      6'h04: page_rdata = {30'd0, ctrl_q};
      6'h05: page_rdata = {6'd0, frame_points, 3'd0, iteration, 6'd0, in_frame, busy};
      6'h06: page_rdata = {29'd0, events_q};
      6'h07: page_rdata = {31'd0, irq_enable_q};
      6'h08: page_rdata = {16'd0, track_count_q};
      6'h09: page_rdata = {24'd0, perf_point};
      6'h0A: page_rdata = {16'd0, perf_iter};
      6'h0B: page_rdata = {12'd0, perf_track};
      6'h10: page_rdata = {22'd0, frame_q};
      6'h11: page_rdata = {24'd0, stride_q};
      6'h12: page_rdata = depth_q;
      6'h13: page_rdata = {6'd0, cy_q, 6'd0, cx_q};
      6'h14: page_rdata = focal_q;
      6'h18: page_rdata = {27'd0, iter_limit_q};
      6'h19: page_rdata = {21'd0, gate_first_q};
      6'h1A: page_rdata = {21'd0, gate_floor_q};
      6'h1B: page_rdata = {24'd0, gate_mult_q};
      6'h1C: page_rdata = {16'd0, pivot_floor_q};
      6'h1D: page_rdata = step_max_q;
      6'h1E: page_rdata = step_eps_q;
      6'h20: page_rdata = {{16{pose_r_q[15]}}, pose_r_q[15:0]};
      6'h21: page_rdata = {{16{pose_r_q[31]}}, pose_r_q[31:16]};
      6'h22: page_rdata = {{16{pose_r_q[47]}}, pose_r_q[47:32]};
      6'h23: page_rdata = {{16{pose_r_q[63]}}, pose_r_q[63:48]};
      6'h24: page_rdata = {{16{pose_r_q[79]}}, pose_r_q[79:64]};
      6'h25: page_rdata = {{16{pose_r_q[95]}}, pose_r_q[95:80]};
      6'h26: page_rdata = {{16{pose_r_q[111]}}, pose_r_q[111:96]};
      6'h27: page_rdata = {{16{pose_r_q[127]}}, pose_r_q[127:112]};
      6'h28: page_rdata = {{16{pose_r_q[143]}}, pose_r_q[143:128]};
      6'h29: page_rdata = pose_t_q[31:0];
      6'h2A: page_rdata = pose_t_q[63:32];
      6'h2B: page_rdata = pose_t_q[95:64];
      6'h30: page_rdata = {{16{result_r_q[15]}}, result_r_q[15:0]};
      6'h31: page_rdata = {{16{result_r_q[31]}}, result_r_q[31:16]};
      6'h32: page_rdata = {{16{result_r_q[47]}}, result_r_q[47:32]};
      6'h33: page_rdata = {{16{result_r_q[63]}}, result_r_q[63:48]};
      6'h34: page_rdata = {{16{result_r_q[79]}}, result_r_q[79:64]};
      6'h35: page_rdata = {{16{result_r_q[95]}}, result_r_q[95:80]};
      6'h36: page_rdata = {{16{result_r_q[111]}}, result_r_q[111:96]};
      6'h37: page_rdata = {{16{result_r_q[127]}}, result_r_q[127:112]};
      6'h38: page_rdata = {{16{result_r_q[143]}}, result_r_q[143:128]};
      6'h39: page_rdata = result_t_q[31:0];
      6'h3A: page_rdata = result_t_q[63:32];
      6'h3B: page_rdata = result_t_q[95:64];
      6'h3C: page_rdata = {6'd0, result_pairs_q, 7'd0, result_iterations_q, result_error_q, result_stop_q};
      6'h3D: page_rdata = {12'd0, result_residual_q};
      6'h3E: page_rdata = {16'd0, track_count_q};
      default: mapped = 1'b0;
    endcase
  end

  // access outcome
  assign fault = table_hit ? busy : (~(page_hit & mapped) | (pose_hit & reg_write & busy));
  assign table_read = reg_req & table_hit & ~reg_write & ~busy;
  assign write_en = reg_req & reg_write & page_hit & ~fault;

  assign reg_done = (reg_req & ~table_read) | table_read_q[1];
  assign reg_err = reg_req & fault;
  assign reg_rdata = table_hit ? (reg_addr[15] ? bank_tbl_rdata : idx_tbl_rdata) : page_rdata;

  // table port, driven from the held request
  assign tbl_req = reg_req & table_hit & ~busy;
  assign tbl_write = reg_write;
  assign tbl_sel = {reg_addr[15] & reg_addr[12], reg_addr[15] & ~reg_addr[12], reg_addr[11]};
  assign tbl_addr = reg_addr[10:2];
  assign tbl_wdata = reg_wdata;

  // table read data two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_q <= 2'b00;
    end else begin
      table_read_q <= {table_read_q[0], table_read};
    end
  end

  // register group clocks
  // Configuration, pose and result registers hold for all but a few cycles of
  // a track, so each group is clocked only in a cycle that writes it. Each gate
  // also opens while the core reset is asserted and for one cycle after, so
  // that a group leaves reset with its reset value even where the reset was
  // already low at power-up and gave its asynchronous input no edge. The
  // reset reaches the gates through a flip-flop, since the reset tree drives
  // reset pins alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset_q <= 1'b1;
    end else begin
      in_reset_q <= 1'b0;
    end
  end

  assign config_enable = write_en | in_reset_q;
  assign pose_enable = pose_we | (write_en & pose_hit) | in_reset_q;
  assign result_enable = result_we | in_reset_q;

  clock_gate u_cg_config (
    .clk(clk),
    .enable(config_enable),
    .test_enable(test_enable),
    .gclk(config_clk)
  );

  clock_gate u_cg_pose (
    .clk(clk),
    .enable(pose_enable),
    .test_enable(test_enable),
    .gclk(pose_clk)
  );

  clock_gate u_cg_result (
    .clk(clk),
    .enable(result_enable),
    .test_enable(test_enable),
    .gclk(result_clk)
  );

  // control and configuration
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 2'd0;
      irq_enable_q <= 1'b0;
      frame_q <= 10'h0EF;
      stride_q <= 8'd0;
      depth_q <= 32'h7FFF0001;
      cx_q <= 10'd0;
      cy_q <= 10'd0;
      focal_q <= 32'd0;
      iter_limit_q <= 5'd20;
      gate_first_q <= 11'h7FF;
      gate_floor_q <= 11'd0;
      gate_mult_q <= 8'h30;
      pivot_floor_q <= 16'h0001;
      step_max_q <= 32'hFFFFFFFF;
      step_eps_q <= 32'h00400040;
    end else if (write_en) begin
      case (reg_addr[7:2])
        6'h04: ctrl_q <= reg_wdata[1:0];
        6'h07: irq_enable_q <= reg_wdata[0];
        6'h10: frame_q <= reg_wdata[9:0];
        6'h11: stride_q <= reg_wdata[7:0];
        6'h12: depth_q <= reg_wdata;
        6'h13: begin
          cx_q <= reg_wdata[9:0];
          cy_q <= reg_wdata[25:16];
        end
        6'h14: focal_q <= reg_wdata;
        6'h18: iter_limit_q <= reg_wdata[4:0];
        6'h19: gate_first_q <= reg_wdata[10:0];
        6'h1A: gate_floor_q <= reg_wdata[10:0];
        6'h1B: gate_mult_q <= reg_wdata[7:0];
        6'h1C: pivot_floor_q <= reg_wdata[15:0];
        6'h1D: step_max_q <= reg_wdata;
        6'h1E: step_eps_q <= reg_wdata;
        default: ;
      endcase
    end
  end

  // events, set wins over clear
  assign events_set = {ev_overflow, ev_short_frame, ev_pose_done};
  assign events_clear = (write_en & (reg_addr[7:2] == 6'h06)) ? reg_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= 3'd0;
      irq_level_q <= 1'b0;
    end else begin
      events_q <= (events_q & ~events_clear) | events_set;
      irq_level_q <= events_q[0] & irq_enable_q;
    end
  end

  // running pose, the solver takes precedence
  always_ff @(posedge pose_clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_r_q <= IDENTITY;
      pose_t_q <= 96'd0;
    end else if (pose_we) begin
      pose_r_q <= pose_r_new;
      pose_t_q <= pose_t_new;
    end else if (write_en & pose_hit) begin
      for (int i = 0; i < 9; i++) begin
        if (reg_addr[5:2] == 4'(i)) begin
          pose_r_q[16*i +: 16] <= reg_wdata[15:0];
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (reg_addr[5:2] == 4'(i + 9)) begin
          pose_t_q[32*i +: 32] <= reg_wdata;
        end
      end
    end
  end

  // result copy and track count
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_r_q <= IDENTITY;
      result_t_q <= 96'd0;
      result_stop_q <= 2'd0;
      result_error_q <= 2'd0;
      result_iterations_q <= 5'd0;
      result_pairs_q <= 10'd0;
      result_residual_q <= 20'd0;
      track_count_q <= 16'd0;
    end else if (result_we) begin
      result_r_q <= pose_we ? pose_r_new : pose_r_q;
      result_t_q <= pose_we ? pose_t_new : pose_t_q;
      result_stop_q <= result_stop;
      result_error_q <= result_error;
      result_iterations_q <= result_iterations;
      result_pairs_q <= result_pairs;
      result_residual_q <= result_residual;
      track_count_q <= track_count_q + 16'd1;
    end
  end

  assign intake_en = ctrl_q[0];
  assign track_en = ctrl_q[1];
  assign last_line = frame_q;
  assign step_u = stride_q[3:0];
  assign step_v = stride_q[7:4];
  assign depth_min = depth_q[15:0];
  assign depth_max = depth_q[31:16];
  assign cx = cx_q;
  assign cy = cy_q;
  assign kx = focal_q[15:0];
  assign ky = focal_q[31:16];
  assign iter_limit = iter_limit_q;
  assign gate_first = gate_first_q;
  assign gate_floor = gate_floor_q;
  assign gate_mult = gate_mult_q;
  assign pivot_floor = pivot_floor_q;
  assign rot_max = step_max_q[15:0];
  assign trans_max = step_max_q[31:16];
  assign rot_eps = step_eps_q[15:0];
  assign trans_eps = step_eps_q[31:16];
  assign pose_r = pose_r_q;
  assign pose_t = pose_t_q;
  assign irq_level = irq_level_q;

endmodule
