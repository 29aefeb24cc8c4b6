module transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iter_start,
  input  logic [9:0]   num_points,
  input  logic [143:0] pose_r,
  input  logic [95:0]  pose_t,
  output logic         rd_en,
  output logic [8:0]   rd_addr,
  input  logic [15:0]  rd_x,
  input  logic [15:0]  rd_y,
  input  logic [15:0]  rd_z,
  output logic         tp_valid,
  output logic [9:0]   tp_gx,
  output logic [9:0]   tp_gy,
  output logic [9:0]   tp_gz,
  output logic         tp_out,
  output logic         tp_last
);

  logic [4:0]  phase_q;
  logic        rd_en_q;
  logic [9:0]  next_index_q;
  logic        slot_valid_q;
  logic        slot_last_q;
  logic        point_valid_q;
  logic        point_last_q;
  logic        prev_valid_q;
  logic        prev_last_q;
  logic signed [15:0] point_x_q;
  logic signed [15:0] point_y_q;
  logic signed [15:0] point_z_q;

  logic signed [15:0] r00;
  logic signed [15:0] r01;
  logic signed [15:0] r02;
  logic signed [15:0] r10;
  logic signed [15:0] r11;
  logic signed [15:0] r12;
  logic signed [15:0] r20;
  logic signed [15:0] r21;
  logic signed [15:0] r22;
  logic signed [38:0] init0;
  logic signed [38:0] init1;
  logic signed [38:0] init2;

  logic signed [15:0] coef_a;
  logic signed [15:0] coord_a;
  logic signed [15:0] coef_b;
  logic signed [15:0] coord_b;
  logic signed [24:0] low_a_q;
  logic signed [23:0] high_a_q;
  logic signed [24:0] low_b_q;
  logic signed [23:0] high_b_q;
  logic signed [38:0] product_a;
  logic signed [38:0] product_b;

  logic signed [38:0] acc0_q;
  logic signed [38:0] acc1_q;
  logic signed [38:0] acc2_q;

  logic        tp_valid_q;
  logic        tp_last_q;
  logic        tp_out_q;
  logic [9:0]  tp_gx_q;
  logic [9:0]  tp_gy_q;
  logic [9:0]  tp_gz_q;

  // slot phase and point reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 5'b00001;
      rd_en_q <= 1'b0;
      next_index_q <= 10'd0;
      slot_valid_q <= 1'b0;
      slot_last_q <= 1'b0;
    end else if (iter_start) begin
      phase_q <= 5'b00001;
      rd_en_q <= (num_points != 10'd0);
      next_index_q <= 10'd0;
    end else begin
      phase_q <= {phase_q[3:0], phase_q[4]};
      if (phase_q[4]) begin
        rd_en_q <= (next_index_q < num_points);
      end
      if (phase_q[0]) begin
        rd_en_q <= 1'b0;
        slot_valid_q <= rd_en_q;
        slot_last_q <= rd_en_q & (next_index_q + 10'd1 == num_points);
        next_index_q <= next_index_q + {9'd0, rd_en_q};
      end
    end
  end

  // point registers, read data is valid in phase 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid_q <= 1'b0;
      point_last_q <= 1'b0;
      prev_valid_q <= 1'b0;
      prev_last_q <= 1'b0;
    end else if (phase_q[2]) begin
      point_valid_q <= slot_valid_q;
      point_last_q <= slot_last_q;
      prev_valid_q <= point_valid_q;
      prev_last_q <= point_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      point_x_q <= rd_x;
      point_y_q <= rd_y;
      point_z_q <= rd_z;
    end
  end

  // pose terms
  assign r00 = pose_r[15:0];
  assign r01 = pose_r[31:16];
  assign r02 = pose_r[47:32];
  assign r10 = pose_r[63:48];
  assign r11 = pose_r[79:64];
  assign r12 = pose_r[95:80];
  assign r20 = pose_r[111:96];
  assign r21 = pose_r[127:112];
  assign r22 = pose_r[143:128];
  assign init0 = $signed({pose_t[31], pose_t[31:0], 6'd0}) + 39'sd8192;
  assign init1 = $signed({pose_t[63], pose_t[63:32], 6'd0}) + 39'sd8192;
  assign init2 = $signed({pose_t[95], pose_t[95:64], 6'd0}) + 39'sd8192;

  // product schedule: a takes row 0 then two terms of row 2, b takes r22 z then row 1
  assign coef_a = ({16{phase_q[3]}} & r00) | ({16{phase_q[4]}} & r01) | ({16{phase_q[0]}} & r02) | ({16{phase_q[1]}} & r20) | ({16{phase_q[2]}} & r21);
  assign coord_a = ({16{phase_q[3] | phase_q[1]}} & point_x_q) | ({16{phase_q[4] | phase_q[2]}} & point_y_q) | ({16{phase_q[0]}} & point_z_q);
  assign coef_b = ({16{phase_q[3]}} & r22) | ({16{phase_q[4]}} & r10) | ({16{phase_q[0]}} & r11) | ({16{phase_q[1] | phase_q[2]}} & r12);
  assign coord_b = ({16{phase_q[3] | phase_q[1] | phase_q[2]}} & point_z_q) | ({16{phase_q[4]}} & point_x_q) | ({16{phase_q[0]}} & point_y_q);

  // multiplier first stage, coordinate split in bytes
  always_ff @(posedge clk) begin
    low_a_q <= coef_a * $signed({1'b0, coord_a[7:0]});
    high_a_q <= coef_a * $signed(coord_a[15:8]);
    low_b_q <= coef_b * $signed({1'b0, coord_b[7:0]});
    high_b_q <= coef_b * $signed(coord_b[15:8]);
  end

  assign product_a = 39'(low_a_q) + (39'(high_a_q) <<< 8);
  assign product_b = 39'(low_b_q) + (39'(high_b_q) <<< 8);

  // accumulators, one per row
  always_ff @(posedge clk) begin
    if (phase_q[4]) begin
      acc0_q <= init0 + product_a;
    end else if (phase_q[0] || phase_q[1]) begin
      acc0_q <= acc0_q + product_a;
    end

    if (phase_q[0]) begin
      acc1_q <= init1 + product_b;
    end else if (phase_q[1] || phase_q[2]) begin
      acc1_q <= acc1_q + product_b;
    end

    if (phase_q[4]) begin
      acc2_q <= init2 + product_b;
    end else if (phase_q[2] || phase_q[3]) begin
      acc2_q <= acc2_q + product_a;
    end
  end

  // grid point, complete in phase 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_valid_q <= 1'b0;
      tp_last_q <= 1'b0;
    end else begin
      tp_valid_q <= phase_q[4] & prev_valid_q;
      tp_last_q <= phase_q[4] & prev_valid_q & prev_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q[4]) begin
      tp_gx_q <= acc0_q[23:14];
      tp_gy_q <= acc1_q[23:14];
      tp_gz_q <= acc2_q[23:14];
      tp_out_q <= (acc0_q[38:24] != 15'd0) | (acc1_q[38:24] != 15'd0) | (acc2_q[38:24] != 15'd0);
    end
  end

  assign rd_en = rd_en_q;
  assign rd_addr = next_index_q[8:0];
  assign tp_valid = tp_valid_q;
  assign tp_gx = tp_gx_q;
  assign tp_gy = tp_gy_q;
  assign tp_gz = tp_gz_q;
  assign tp_out = tp_out_q;
  assign tp_last = tp_last_q;

endmodule
