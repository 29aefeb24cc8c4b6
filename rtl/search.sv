module search #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  gclk,
  input  logic                  rst_n,
  input  logic                  busy,
  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic [2:0]            tbl_sel,
  input  logic [8:0]            tbl_addr,
  input  logic [31:0]           tbl_wdata,
  output logic [31:0]           bank_tbl_rdata,
  input  logic                  vx_valid,
  input  logic [8:0]            vx_start,
  input  logic [2:0]            vx_count,
  input  logic [9:0]            vx_gx,
  input  logic [9:0]            vx_gy,
  input  logic [9:0]            vx_gz,
  input  logic                  vx_out,
  input  logic                  vx_last,
  output logic                  row_valid,
  output logic                  row_first,
  output logic                  row_last,
  output logic                  row_point_last,
  output logic [LANES-1:0]      row_cand_valid,
  output logic [22*LANES-1:0]   row_d2,
  output logic [10*LANES-1:0]   row_cx,
  output logic [10*LANES-1:0]   row_cy,
  output logic [10*LANES-1:0]   row_cz,
  output logic [9:0]            row_gx,
  output logic [9:0]            row_gy,
  output logic [9:0]            row_gz
);

  logic [1:0]                  slot_q;
  logic [2:0]                  count_q;
  logic [8:0]                  addr_q;
  logic                        issue_valid;
  logic                        issue_last;
  logic                        issue_active;
  logic [8:0]                  issue_addr;
  logic [8:0]                  bank_addr;
  logic                        bank_we;
  logic [LANES-1:0]            bank_cs;
  logic [LANES-1:0][31:0]      bank_rdata;
  logic [2:0]                  table_sel_q;
  logic                        a_valid_q;
  logic                        a_first_q;
  logic                        a_last_q;
  logic                        a_active_q;
  logic                        b_valid_q;
  logic                        b_first_q;
  logic                        b_last_q;
  logic                        b_active_q;
  logic                        c_valid_q;
  logic                        c_first_q;
  logic                        c_last_q;
  logic                        d_valid_q;
  logic                        d_first_q;
  logic                        d_last_q;
  logic [9:0]                  point_gx_q;
  logic [9:0]                  point_gy_q;
  logic [9:0]                  point_gz_q;
  logic                        point_last_q;

  // row sequencer
  // every point takes four row slots and masks those past its count, so that its correspondence
  // leaves at a fixed latency
  assign issue_valid = vx_valid | (slot_q != 2'd0);
  assign issue_last = (slot_q == 2'd3);
  assign issue_active = vx_valid ? (~vx_out & (vx_count != 3'd0)) : ({1'b0, slot_q} < count_q);
  assign issue_addr = vx_valid ? vx_start : addr_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
    end else if (vx_valid) begin
      slot_q <= 2'd1;
    end else if (slot_q != 2'd0) begin
      slot_q <= slot_q + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (vx_valid) begin
      count_q <= vx_out ? 3'd0 : vx_count;
    end
    addr_q <= issue_addr + 9'd1;
  end

  // bank pins, firmware owns them while idle
  assign bank_addr = busy ? issue_addr : tbl_addr;
  assign bank_we = ~busy & tbl_write;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign bank_cs[k] = busy ? (issue_valid & issue_active) : (tbl_req & (tbl_sel == 3'(k + 2)));

    sram_512x32 u_bank (
      .clk(clk),
      .test_enable(test_enable),
      .cs(bank_cs[k]),
      .we(bank_we),
      .addr(bank_addr),
      .wdata(tbl_wdata),
      .rdata(bank_rdata[k])
    );
  end

  // table read select, on the free-running clock because the gated one stops while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_sel_q <= 3'd0;
    end else if (tbl_req) begin
      table_sel_q <= tbl_sel;
    end
  end

  always_comb begin
    bank_tbl_rdata = 32'd0;
    for (int k = 0; k < LANES; k++) begin
      if (table_sel_q == 3'(k + 2)) begin
        bank_tbl_rdata = bank_rdata[k];
      end
    end
  end

  // row flags, aligned with the bank data
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_first_q <= 1'b0;
      a_last_q <= 1'b0;
      a_active_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_first_q <= 1'b0;
      b_last_q <= 1'b0;
      b_active_q <= 1'b0;
      c_valid_q <= 1'b0;
      c_first_q <= 1'b0;
      c_last_q <= 1'b0;
      d_valid_q <= 1'b0;
      d_first_q <= 1'b0;
      d_last_q <= 1'b0;
    end else begin
      a_valid_q <= issue_valid;
      a_first_q <= vx_valid;
      a_last_q <= issue_last;
      a_active_q <= issue_active;
      b_valid_q <= a_valid_q;
      b_first_q <= a_first_q;
      b_last_q <= a_last_q;
      b_active_q <= a_active_q;
      c_valid_q <= b_valid_q;
      c_first_q <= b_first_q;
      c_last_q <= b_last_q;
      d_valid_q <= c_valid_q;
      d_first_q <= c_first_q;
      d_last_q <= c_last_q;
    end
  end

  // point, held for the four rows of the distance stage
  always_ff @(posedge gclk) begin
    if (a_first_q) begin
      point_gx_q <= vx_gx;
      point_gy_q <= vx_gy;
      point_gz_q <= vx_gz;
      point_last_q <= vx_last;
    end
  end

  // distance lanes
  for (genvar k = 0; k < LANES; k++) begin : g_dist
    logic [9:0]  cand_x;
    logic [9:0]  cand_y;
    logic [9:0]  cand_z;
    logic [10:0] up_x;
    logic [10:0] up_y;
    logic [10:0] up_z;
    logic [9:0]  down_x;
    logic [9:0]  down_y;
    logic [9:0]  down_z;
    logic        c_cand_q;
    logic [9:0]  c_dist_x_q;
    logic [9:0]  c_dist_y_q;
    logic [9:0]  c_dist_z_q;
    logic [29:0] c_coord_q;
    logic [19:0] square_x;
    logic [19:0] square_y;
    logic [19:0] square_z;
    logic [21:0] d2;
    logic        d_cand_q;
    logic [21:0] d_d2_q;
    logic [29:0] d_coord_q;

    assign cand_x = bank_rdata[k][9:0];
    assign cand_y = bank_rdata[k][19:10];
    assign cand_z = bank_rdata[k][29:20];

    // absolute differences
    assign up_x = {1'b0, point_gx_q} - {1'b0, cand_x};
    assign up_y = {1'b0, point_gy_q} - {1'b0, cand_y};
    assign up_z = {1'b0, point_gz_q} - {1'b0, cand_z};
    assign down_x = cand_x - point_gx_q;
    assign down_y = cand_y - point_gy_q;
    assign down_z = cand_z - point_gz_q;

    always_ff @(posedge gclk) begin
      c_cand_q <= b_active_q & bank_rdata[k][31];
      c_dist_x_q <= up_x[10] ? down_x : up_x[9:0];
      c_dist_y_q <= up_y[10] ? down_y : up_y[9:0];
      c_dist_z_q <= up_z[10] ? down_z : up_z[9:0];
      c_coord_q <= bank_rdata[k][29:0];
    end

    // squares and their sum
    assign square_x = c_dist_x_q * c_dist_x_q;
    assign square_y = c_dist_y_q * c_dist_y_q;
    assign square_z = c_dist_z_q * c_dist_z_q;
    assign d2 = {2'b0, square_x} + {2'b0, square_y} + {2'b0, square_z};

    always_ff @(posedge gclk) begin
      d_cand_q <= c_cand_q;
      d_d2_q <= d2;
      d_coord_q <= c_coord_q;
    end

    assign row_cand_valid[k] = d_cand_q;
    assign row_d2[22*k +: 22] = d_d2_q;
    assign row_cx[10*k +: 10] = d_coord_q[9:0];
    assign row_cy[10*k +: 10] = d_coord_q[19:10];
    assign row_cz[10*k +: 10] = d_coord_q[29:20];
  end

  assign row_valid = d_valid_q;
  assign row_first = d_first_q;
  assign row_last = d_last_q;
  assign row_point_last = point_last_q;
  assign row_gx = point_gx_q;
  assign row_gy = point_gy_q;
  assign row_gz = point_gz_q;

endmodule
