module regs (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_take,
  input  logic [15:2]  reg_take_addr,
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
  output logic [16:0]  track_budget,
  input  logic         result_budget,
  output logic         irq_level
);

  // word offsets of the registers that a read returns
  localparam int READS = 48;
  localparam logic [5:0] READ_WORD [READS] = '{
    6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B,
    6'h10, 6'h11, 6'h12, 6'h13, 6'h14,
    6'h18, 6'h19, 6'h1A, 6'h1B, 6'h1C, 6'h1D, 6'h1E, 6'h1F,
    6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27, 6'h28, 6'h29, 6'h2A, 6'h2B,
    6'h30, 6'h31, 6'h32, 6'h33, 6'h34, 6'h35, 6'h36, 6'h37, 6'h38, 6'h39, 6'h3A, 6'h3B, 6'h3C, 6'h3D, 6'h3E
  };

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
  logic [16:0]  track_budget_q;
  logic [143:0] pose_r_q;
  logic [95:0]  pose_t_q;
  logic [143:0] result_r_q;
  logic [95:0]  result_t_q;
  logic [1:0]   result_stop_q;
  logic [1:0]   result_error_q;
  logic [4:0]   result_iterations_q;
  logic [9:0]   result_pairs_q;
  logic [19:0]  result_residual_q;
  logic         result_budget_q;
  logic [1:0]   table_read_q;

  logic         table_hit;
  logic         fault;
  logic         table_read;
  logic         write_en;
  logic [31:0]  page_rdata;
  logic [READS-1:0] read_select;
  logic [READS-1:0] read_select_q;
  logic [31:0]  read_value [READS];
  logic         take_page;
  logic         take_index;
  logic         take_bank;
  logic         mapped_q;
  logic         pose_q;
  logic         index_q;
  logic         bank_q;
  logic [2:0]   events_clear;
  logic [2:0]   events_set;
  logic         in_reset_q;
  logic         config_enable;
  logic         pose_enable;
  logic         result_enable;
  logic         config_clk;
  logic         pose_clk;
  logic         result_clk;

  // registered read select
  // The read address is decoded as the bridge takes the request, from the
  // fabric half's held address, so that the read data is one AND-OR behind
  // registers. The held address is stable until the acknowledge returns.
  assign take_page = (reg_take_addr[15:8] == 8'd0);
  assign take_index = (reg_take_addr[15:12] == 4'b0100);
  assign take_bank = (reg_take_addr[15:13] == 3'b100);

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      read_select[i] = take_page & (reg_take_addr[7:2] == READ_WORD[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_take) begin
      read_select_q <= read_select;
      mapped_q <= |read_select;
      pose_q <= take_page & (reg_take_addr[7:2] >= 6'h20) & (reg_take_addr[7:2] <= 6'h2B);
      index_q <= take_index;
      bank_q <= take_bank;
    end
  end

  assign table_hit = index_q | bank_q;

  // register read values, in READ_WORD order
  assign read_value[0] = {30'd0, ctrl_q};
  assign read_value[1] = {6'd0, frame_points, 3'd0, iteration, 6'd0, in_frame, busy};
  assign read_value[2] = {29'd0, events_q};
  assign read_value[3] = {31'd0, irq_enable_q};
  assign read_value[4] = {16'd0, track_count_q};
  assign read_value[5] = {24'd0, perf_point};
  assign read_value[6] = {16'd0, perf_iter};
  assign read_value[7] = {12'd0, perf_track};
  assign read_value[8] = {22'd0, frame_q};
  assign read_value[9] = {24'd0, stride_q};
  assign read_value[10] = depth_q;
  assign read_value[11] = {6'd0, cy_q, 6'd0, cx_q};
  assign read_value[12] = focal_q;
  assign read_value[13] = {27'd0, iter_limit_q};
  assign read_value[14] = {21'd0, gate_first_q};
  assign read_value[15] = {21'd0, gate_floor_q};
  assign read_value[16] = {24'd0, gate_mult_q};
  assign read_value[17] = {16'd0, pivot_floor_q};
  assign read_value[18] = step_max_q;
  assign read_value[19] = step_eps_q;
  assign read_value[20] = {15'd0, track_budget_q};
  assign read_value[21] = {{16{pose_r_q[15]}}, pose_r_q[15:0]};
  assign read_value[22] = {{16{pose_r_q[31]}}, pose_r_q[31:16]};
  assign read_value[23] = {{16{pose_r_q[47]}}, pose_r_q[47:32]};
  assign read_value[24] = {{16{pose_r_q[63]}}, pose_r_q[63:48]};
  assign read_value[25] = {{16{pose_r_q[79]}}, pose_r_q[79:64]};
  assign read_value[26] = {{16{pose_r_q[95]}}, pose_r_q[95:80]};
  assign read_value[27] = {{16{pose_r_q[111]}}, pose_r_q[111:96]};
  assign read_value[28] = {{16{pose_r_q[127]}}, pose_r_q[127:112]};
  assign read_value[29] = {{16{pose_r_q[143]}}, pose_r_q[143:128]};
  assign read_value[30] = pose_t_q[31:0];
  assign read_value[31] = pose_t_q[63:32];
  assign read_value[32] = pose_t_q[95:64];
  assign read_value[33] = {{16{result_r_q[15]}}, result_r_q[15:0]};
  assign read_value[34] = {{16{result_r_q[31]}}, result_r_q[31:16]};
  assign read_value[35] = {{16{result_r_q[47]}}, result_r_q[47:32]};
  assign read_value[36] = {{16{result_r_q[63]}}, result_r_q[63:48]};
  assign read_value[37] = {{16{result_r_q[79]}}, result_r_q[79:64]};
  assign read_value[38] = {{16{result_r_q[95]}}, result_r_q[95:80]};
  assign read_value[39] = {{16{result_r_q[111]}}, result_r_q[111:96]};
  assign read_value[40] = {{16{result_r_q[127]}}, result_r_q[127:112]};
  assign read_value[41] = {{16{result_r_q[143]}}, result_r_q[143:128]};
  assign read_value[42] = result_t_q[31:0];
  assign read_value[43] = result_t_q[63:32];
  assign read_value[44] = result_t_q[95:64];
  assign read_value[45] = {6'd0, result_pairs_q, 6'd0, result_budget_q, result_iterations_q, result_error_q, result_stop_q};
  assign read_value[46] = {12'd0, result_residual_q};
  assign read_value[47] = {16'd0, track_count_q};

  // register read mux
  always_comb begin
    page_rdata = 32'd0;
    for (int i = 0; i < READS; i++) begin
      page_rdata = page_rdata | (read_value[i] & {32{read_select_q[i]}});
    end
  end

  // access outcome
  assign fault = table_hit ? busy : (~mapped_q | (pose_q & reg_write & busy));
  assign table_read = reg_req & table_hit & ~reg_write & ~busy;
  assign write_en = reg_req & reg_write & ~table_hit & ~fault;

  assign reg_done = (reg_req & ~table_read) | table_read_q[1];
  assign reg_err = reg_req & fault;
  assign reg_rdata = page_rdata | (idx_tbl_rdata & {32{index_q}}) | (bank_tbl_rdata & {32{bank_q}});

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
  assign pose_enable = pose_we | (write_en & pose_q) | in_reset_q;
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
      track_budget_q <= 17'd0;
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
        6'h1F: track_budget_q <= reg_wdata[16:0];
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
    end else if (write_en & pose_q) begin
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
      result_budget_q <= 1'b0;
      track_count_q <= 16'd0;
    end else if (result_we) begin
      result_r_q <= pose_we ? pose_r_new : pose_r_q;
      result_t_q <= pose_we ? pose_t_new : pose_t_q;
      result_stop_q <= result_stop;
      result_error_q <= result_error;
      result_iterations_q <= result_iterations;
      result_pairs_q <= result_pairs;
      result_residual_q <= result_residual;
      result_budget_q <= result_budget;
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
  assign track_budget = track_budget_q;
  assign pose_r = pose_r_q;
  assign pose_t = pose_t_q;
  assign irq_level = irq_level_q;

endmodule
