module intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        depth_valid,
  input  logic [15:0] depth_data,
  input  logic [1:0]  depth_flags,
  input  logic        depth_sof,
  input  logic        depth_eol,
  output logic        depth_ready,
  input  logic        intake_en,
  input  logic        track_en,
  input  logic [9:0]  last_line,
  input  logic [3:0]  step_u,
  input  logic [3:0]  step_v,
  input  logic [15:0] depth_min,
  input  logic [15:0] depth_max,
  input  logic [9:0]  cx,
  input  logic [9:0]  cy,
  input  logic [15:0] kx,
  input  logic [15:0] ky,
  input  logic        busy,
  output logic        pt_we,
  output logic [8:0]  pt_addr,
  output logic [15:0] pt_x,
  output logic [15:0] pt_y,
  output logic [15:0] pt_z,
  output logic        frame_done,
  output logic        frame_track,
  output logic [9:0]  frame_points,
  output logic        in_frame,
  output logic        ev_short_frame,
  output logic        ev_overflow,
  output logic        clock_enable
);

  logic        started_q;
  logic        ready_q;
  logic        ready_d;
  logic        port_valid_q;
  logic        take_q;
  logic [15:0] port_data_q;
  logic [1:0]  port_flags_q;
  logic        port_sof_q;
  logic        port_eol_q;
  logic        transfer;

  logic        hold_valid_q;
  logic        hold_valid_d;
  logic        hold_load;
  logic [15:0] hold_data_q;
  logic [1:0]  hold_flags_q;
  logic        hold_sof_q;
  logic        hold_eol_q;

  logic        track_pending_q;
  logic        track_pending_d;
  logic        stall;
  logic        consume;
  logic [15:0] pixel_data;
  logic [1:0]  pixel_flags;
  logic        pixel_sof;
  logic        pixel_eol;

  logic        in_frame_q;
  logic [9:0]  column_q;
  logic        column_past_q;
  logic [3:0]  column_phase_q;
  logic [9:0]  line_q;
  logic [3:0]  line_phase_q;
  logic [9:0]  count_q;
  logic        frame_live;
  logic [9:0]  column;
  logic        column_past;
  logic [3:0]  column_phase;
  logic [9:0]  line;
  logic [3:0]  line_phase;
  logic [9:0]  count;
  logic        on_grid;
  logic        depth_ok;
  logic        keep;
  logic        is_point;
  logic        frame_end;
  logic [9:0]  count_next;

  logic        s1_valid_q;
  logic        s1_end_q;
  logic [8:0]  s1_index_q;
  logic signed [10:0] s1_du_q;
  logic signed [10:0] s1_dv_q;
  logic [14:0] s1_depth_q;
  logic [9:0]  s1_points_q;
  logic        s1_track_q;

  logic        s2_valid_q;
  logic        s2_end_q;
  logic [8:0]  s2_index_q;
  logic signed [18:0] s2_a_low_q;
  logic signed [18:0] s2_a_high_q;
  logic signed [18:0] s2_b_low_q;
  logic signed [18:0] s2_b_high_q;
  logic [14:0] s2_depth_q;
  logic [9:0]  s2_points_q;
  logic        s2_track_q;

  logic        s3_valid_q;
  logic        s3_end_q;
  logic [8:0]  s3_index_q;
  logic signed [26:0] s3_a_q;
  logic signed [26:0] s3_b_q;
  logic [14:0] s3_depth_q;
  logic [9:0]  s3_points_q;
  logic        s3_track_q;

  logic        s4_valid_q;
  logic        s4_end_q;
  logic [8:0]  s4_index_q;
  logic signed [34:0] s4_x_low_q;
  logic signed [33:0] s4_x_high_q;
  logic signed [34:0] s4_y_low_q;
  logic signed [33:0] s4_y_high_q;
  logic [14:0] s4_depth_q;
  logic [9:0]  s4_points_q;
  logic        s4_track_q;

  logic signed [19:0] x_scaled;
  logic signed [19:0] y_scaled;
  logic [15:0] x_sat;
  logic [15:0] y_sat;

  logic        pt_we_q;
  logic [8:0]  pt_addr_q;
  logic [15:0] pt_x_q;
  logic [15:0] pt_y_q;
  logic [15:0] pt_z_q;
  logic        s5_end_q;
  logic [9:0]  s5_points_q;
  logic        s5_track_q;

  logic        frame_done_q;
  logic        frame_track_q;
  logic [9:0]  frame_points_q;
  logic        short_frame_q;
  logic        overflow_q;
  logic        quiet;

  // port capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      port_valid_q <= depth_valid;
      take_q <= ready_q & intake_en;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= depth_data;
    port_flags_q <= depth_flags;
    port_sof_q <= depth_sof;
    port_eol_q <= depth_eol;
  end

  assign transfer = port_valid_q & take_q;

  // held pixel and stall
  // ready falls one edge after the frame's last pixel is taken, so one more pixel can arrive. It waits in
  // the hold register until the track has ended.
  assign stall = track_pending_q | busy;
  assign hold_load = transfer & (stall | hold_valid_q);
  assign hold_valid_d = intake_en & (hold_load | (hold_valid_q & stall));
  assign consume = intake_en & ~stall & (hold_valid_q | transfer);

  assign pixel_data = hold_valid_q ? hold_data_q : port_data_q;
  assign pixel_flags = hold_valid_q ? hold_flags_q : port_flags_q;
  assign pixel_sof = hold_valid_q ? hold_sof_q : port_sof_q;
  assign pixel_eol = hold_valid_q ? hold_eol_q : port_eol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= hold_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data_q <= port_data_q;
      hold_flags_q <= port_flags_q;
      hold_sof_q <= port_sof_q;
      hold_eol_q <= port_eol_q;
    end
  end

  // frame position
  assign frame_live = pixel_sof | in_frame_q;
  assign column = pixel_sof ? 10'd0 : column_q;
  assign column_past = ~pixel_sof & column_past_q;
  assign column_phase = pixel_sof ? 4'd0 : column_phase_q;
  assign line = pixel_sof ? 10'd0 : line_q;
  assign line_phase = pixel_sof ? 4'd0 : line_phase_q;
  assign count = pixel_sof ? 10'd0 : count_q;

  // sampling and validity
  assign on_grid = frame_live & ~column_past & (column_phase == 4'd0) & (line_phase == 4'd0);
  assign depth_ok = (pixel_flags == 2'b00) & ~pixel_data[15] & (pixel_data >= depth_min) & (pixel_data <= depth_max);
  assign keep = on_grid & depth_ok;
  assign is_point = keep & ~count[9];
  assign frame_end = frame_live & pixel_eol & (line == last_line);
  assign count_next = count + {9'd0, is_point};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      column_q <= 10'd0;
      column_past_q <= 1'b0;
      column_phase_q <= 4'd0;
      line_q <= 10'd0;
      line_phase_q <= 4'd0;
      count_q <= 10'd0;
    end else if (!intake_en) begin
      in_frame_q <= 1'b0;
    end else if (consume && frame_live) begin
      in_frame_q <= ~frame_end;
      count_q <= count_next;
      if (pixel_eol) begin
        column_q <= 10'd0;
        column_past_q <= 1'b0;
        column_phase_q <= 4'd0;
        line_q <= line + 10'd1;
        line_phase_q <= (line_phase == step_v) ? 4'd0 : line_phase + 4'd1;
      end else begin
        column_q <= column + 10'd1;
        column_past_q <= column_past | (column == 10'd1023);
        column_phase_q <= (column_phase == step_u) ? 4'd0 : column_phase + 4'd1;
        line_q <= line;
        line_phase_q <= line_phase;
      end
    end
  end

  // track hand-off and ready
  assign track_pending_d = (track_pending_q & ~busy) | (consume & frame_end & track_en);
  assign ready_d = started_q & (~intake_en | (~track_pending_d & ~busy & ~hold_valid_d));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      ready_q <= 1'b0;
      track_pending_q <= 1'b0;
      short_frame_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
      ready_q <= ready_d;
      track_pending_q <= track_pending_d;
      short_frame_q <= consume & pixel_sof & in_frame_q;
      overflow_q <= consume & keep & count[9];
    end
  end

  // back-projection, stage 1: offsets from the principal point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_end_q <= 1'b0;
    end else begin
      s1_valid_q <= consume & is_point;
      s1_end_q <= consume & frame_end;
    end
  end

  always_ff @(posedge clk) begin
    s1_index_q <= count[8:0];
    s1_du_q <= $signed({1'b0, column}) - $signed({1'b0, cx});
    s1_dv_q <= $signed({1'b0, line}) - $signed({1'b0, cy});
    s1_depth_q <= pixel_data[14:0];
    s1_points_q <= count_next;
    s1_track_q <= track_en;
  end

  // stage 2: a = (u - cx) * kx and b = (v - cy) * ky, split in two halves of the focal factor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_end_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_end_q <= s1_end_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_index_q <= s1_index_q;
    s2_a_low_q <= s1_du_q * $signed({1'b0, kx[7:0]});
    s2_a_high_q <= s1_du_q * $signed({1'b0, kx[15:8]});
    s2_b_low_q <= s1_dv_q * $signed({1'b0, ky[7:0]});
    s2_b_high_q <= s1_dv_q * $signed({1'b0, ky[15:8]});
    s2_depth_q <= s1_depth_q;
    s2_points_q <= s1_points_q;
    s2_track_q <= s1_track_q;
  end

  // stage 3: a and b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
      s3_end_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
      s3_end_q <= s2_end_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_index_q <= s2_index_q;
    s3_a_q <= 27'(s2_a_low_q) + (27'(s2_a_high_q) <<< 8);
    s3_b_q <= 27'(s2_b_low_q) + (27'(s2_b_high_q) <<< 8);
    s3_depth_q <= s2_depth_q;
    s3_points_q <= s2_points_q;
    s3_track_q <= s2_track_q;
  end

  // stage 4: depth products, split in two halves of the depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
      s4_end_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
      s4_end_q <= s3_end_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_index_q <= s3_index_q;
    s4_x_low_q <= s3_a_q * $signed({1'b0, s3_depth_q[7:0]});
    s4_x_high_q <= s3_a_q * $signed({1'b0, s3_depth_q[14:8]});
    s4_y_low_q <= s3_b_q * $signed({1'b0, s3_depth_q[7:0]});
    s4_y_high_q <= s3_b_q * $signed({1'b0, s3_depth_q[14:8]});
    s4_depth_q <= s3_depth_q;
    s4_points_q <= s3_points_q;
    s4_track_q <= s3_track_q;
  end

  // stage 5: round, shift and saturate
  assign x_scaled = 20'((42'(s4_x_low_q) + (42'(s4_x_high_q) <<< 8) + 42'sd2097152) >>> 22);
  assign y_scaled = 20'((42'(s4_y_low_q) + (42'(s4_y_high_q) <<< 8) + 42'sd2097152) >>> 22);
  assign x_sat = (x_scaled[19:15] == 5'b00000 || x_scaled[19:15] == 5'b11111) ? x_scaled[15:0] : {x_scaled[19], {15{~x_scaled[19]}}};
  assign y_sat = (y_scaled[19:15] == 5'b00000 || y_scaled[19:15] == 5'b11111) ? y_scaled[15:0] : {y_scaled[19], {15{~y_scaled[19]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_we_q <= 1'b0;
      s5_end_q <= 1'b0;
    end else begin
      pt_we_q <= s4_valid_q;
      s5_end_q <= s4_end_q;
    end
  end

  always_ff @(posedge clk) begin
    pt_addr_q <= s4_index_q;
    pt_x_q <= x_sat;
    pt_y_q <= y_sat;
    pt_z_q <= {1'b0, s4_depth_q};
    s5_points_q <= s4_points_q;
    s5_track_q <= s4_track_q;
  end

  // frame result, one cycle after the last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_q <= 1'b0;
      frame_track_q <= 1'b0;
      frame_points_q <= 10'd0;
    end else begin
      frame_done_q <= s5_end_q;
      if (s5_end_q) begin
        frame_track_q <= s5_track_q;
        frame_points_q <= s5_points_q;
      end
    end
  end

  // clock request
  assign quiet = started_q & ready_q & ~transfer & ~hold_valid_q & ~in_frame_q & ~track_pending_q
               & ~s1_valid_q & ~s1_end_q & ~s2_valid_q & ~s2_end_q & ~s3_valid_q & ~s3_end_q
               & ~s4_valid_q & ~s4_end_q & ~pt_we_q & ~s5_end_q & ~frame_done_q & ~short_frame_q & ~overflow_q;
  assign clock_enable = intake_en | ~quiet;

  assign depth_ready = ready_q;
  assign pt_we = pt_we_q;
  assign pt_addr = pt_addr_q;
  assign pt_x = pt_x_q;
  assign pt_y = pt_y_q;
  assign pt_z = pt_z_q;
  assign frame_done = frame_done_q;
  assign frame_track = frame_track_q;
  assign frame_points = frame_points_q;
  assign in_frame = in_frame_q;
  assign ev_short_frame = short_frame_q;
  assign ev_overflow = overflow_q;

endmodule
