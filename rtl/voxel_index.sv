module voxel_index (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        busy,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_sel,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] idx_tbl_rdata,
  input  logic        tp_valid,
  input  logic [9:0]  tp_gx,
  input  logic [9:0]  tp_gy,
  input  logic [9:0]  tp_gz,
  input  logic        tp_out,
  input  logic        tp_last,
  output logic        vx_valid,
  output logic [8:0]  vx_start,
  output logic [2:0]  vx_count,
  output logic [9:0]  vx_gx,
  output logic [9:0]  vx_gy,
  output logic [9:0]  vx_gz,
  output logic        vx_out,
  output logic        vx_last
);

  logic [8:0]  point_addr;
  logic [1:0]  point_cs;
  logic [1:0]  table_cs;
  logic [1:0]  ram_cs;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [31:0] ram_rdata_0;
  logic [31:0] ram_rdata_1;
  logic        valid_1_q;
  logic        valid_2_q;
  logic [9:0]  gx_q;
  logic [9:0]  gy_q;
  logic [9:0]  gz_q;
  logic        out_q;
  logic        last_q;
  logic        table_macro_q;
  logic [11:0] entry_low;
  logic [11:0] entry_high;
  logic [11:0] entry;

  // voxel entry address
  assign point_addr = {tp_gz[8:7], tp_gy[9:6], tp_gx[9:7]};
  assign point_cs[0] = tp_valid & ~tp_out & ~tp_gz[9];
  assign point_cs[1] = tp_valid & ~tp_out & tp_gz[9];

  // firmware owns the macros while idle
  assign table_cs[0] = tbl_req & (tbl_sel == 3'd0);
  assign table_cs[1] = tbl_req & (tbl_sel == 3'd1);
  assign ram_cs = busy ? point_cs : table_cs;
  assign ram_we = ~busy & tbl_write;
  assign ram_addr = busy ? point_addr : tbl_addr;

  sram_512x32 u_ram_0 (
    .clk(clk),
    .test_enable(test_enable),
    .cs(ram_cs[0]),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(tbl_wdata),
    .rdata(ram_rdata_0)
  );

  sram_512x32 u_ram_1 (
    .clk(clk),
    .test_enable(test_enable),
    .cs(ram_cs[1]),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(tbl_wdata),
    .rdata(ram_rdata_1)
  );

  // table read select, on the free-running clock because the gated one stops while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_macro_q <= 1'b0;
    end else if (tbl_req) begin
      table_macro_q <= tbl_sel[0];
    end
  end

  assign idx_tbl_rdata = table_macro_q ? ram_rdata_1 : ram_rdata_0;

  // valid pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
    end else begin
      valid_1_q <= tp_valid;
      valid_2_q <= valid_1_q;
    end
  end

  // point held until the next one, which comes four or more cycles later, so the search can still
  // read it in cycle 3
  always_ff @(posedge gclk) begin
    if (tp_valid) begin
      gx_q <= tp_gx;
      gy_q <= tp_gy;
      gz_q <= tp_gz;
      out_q <= tp_out;
      last_q <= tp_last;
    end
  end

  // entry select and count clamp
  assign entry_low = gz_q[9] ? ram_rdata_1[11:0] : ram_rdata_0[11:0];
  assign entry_high = gz_q[9] ? ram_rdata_1[27:16] : ram_rdata_0[27:16];
  assign entry = gx_q[6] ? entry_high : entry_low;

  assign vx_valid = valid_2_q;
  assign vx_start = entry[8:0];
  assign vx_count = entry[11] ? 3'd4 : entry[11:9];
  assign vx_gx = gx_q;
  assign vx_gy = gy_q;
  assign vx_gz = gz_q;
  assign vx_out = out_q;
  assign vx_last = last_q;

endmodule
