module nearest #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  row_valid,
  input  logic                  row_first,
  input  logic                  row_last,
  input  logic                  row_point_last,
  input  logic [LANES-1:0]      row_cand_valid,
  input  logic [22*LANES-1:0]   row_d2,
  input  logic [10*LANES-1:0]   row_cx,
  input  logic [10*LANES-1:0]   row_cy,
  input  logic [10*LANES-1:0]   row_cz,
  input  logic [9:0]            row_gx,
  input  logic [9:0]            row_gy,
  input  logic [9:0]            row_gz,
  output logic                  cor_valid,
  output logic                  cor_found,
  output logic [9:0]            cor_gx,
  output logic [9:0]            cor_gy,
  output logic [9:0]            cor_gz,
  output logic [9:0]            cor_cx,
  output logic [9:0]            cor_cy,
  output logic [9:0]            cor_cz,
  output logic [21:0]           cor_d2,
  output logic                  cor_last
);

  logic                  found_q;
  logic [21:0]           d2_q;
  logic [29:0]           coord_q;
  logic [29:0]           point_q;
  logic                  last_q;
  logic                  valid_q;
  logic                  held;
  logic [LANES-1:0]      beats_held;
  logic [LANES-1:0][LANES-1:0] lower_wins;
  logic [LANES-1:0]      win;
  logic                  any_win;
  logic [21:0]           win_d2;
  logic [29:0]           win_coord;

  // a new point starts with nothing held
  assign held = found_q & ~row_first;

  // one comparator for each lane pair and for each lane against the held nearest
  always_comb begin
    lower_wins = '0;
    for (int j = 0; j < LANES; j++) begin
      beats_held[j] = ~held | (row_d2[22*j +: 22] < d2_q);
      for (int k = j + 1; k < LANES; k++) begin
        lower_wins[j][k] = row_d2[22*j +: 22] <= row_d2[22*k +: 22];
      end
    end
  end

  // ties go to the held nearest, then to the lower lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      win[k] = row_cand_valid[k] & beats_held[k];
      for (int j = 0; j < k; j++) begin
        win[k] = win[k] & ~(row_cand_valid[j] & lower_wins[j][k]);
      end
      for (int j = k + 1; j < LANES; j++) begin
        win[k] = win[k] & (~row_cand_valid[j] | lower_wins[k][j]);
      end
    end
  end

  // one-hot select
  always_comb begin
    win_d2 = 22'd0;
    win_coord = 30'd0;
    for (int k = 0; k < LANES; k++) begin
      win_d2 = win_d2 | ({22{win[k]}} & row_d2[22*k +: 22]);
      win_coord = win_coord | ({30{win[k]}} & {row_cz[10*k +: 10], row_cy[10*k +: 10], row_cx[10*k +: 10]});
    end
  end

  assign any_win = |win;

  // running nearest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (row_valid) begin
        found_q <= held | any_win;
      end
      valid_q <= row_valid & row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid & any_win) begin
      d2_q <= win_d2;
      coord_q <= win_coord;
    end
    if (row_valid & row_first) begin
      point_q <= {row_gz, row_gy, row_gx};
      last_q <= row_point_last;
    end
  end

  assign cor_valid = valid_q;
  assign cor_found = found_q;
  assign cor_gx = point_q[9:0];
  assign cor_gy = point_q[19:10];
  assign cor_gz = point_q[29:20];
  assign cor_cx = coord_q[9:0];
  assign cor_cy = coord_q[19:10];
  assign cor_cz = coord_q[29:20];
  assign cor_d2 = d2_q;
  assign cor_last = last_q;

endmodule
