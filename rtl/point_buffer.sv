module point_buffer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        busy,
  input  logic        pt_we,
  input  logic [8:0]  pt_addr,
  input  logic [15:0] pt_x,
  input  logic [15:0] pt_y,
  input  logic [15:0] pt_z,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_x,
  output logic [15:0] rd_y,
  output logic [15:0] rd_z
);

  logic        select;
  logic        write;
  logic [8:0]  address;
  logic [31:0] xy_rdata;
  logic [31:0] z_rdata;

  // the intake writes while idle, the transform reads during a track
  assign select = busy ? rd_en : pt_we;
  assign write = ~busy & pt_we;
  assign address = busy ? rd_addr : pt_addr;

  sram_512x32 u_ram_xy (
    .clk(clk),
    .test_enable(test_enable),
    .cs(select),
    .we(write),
    .addr(address),
    .wdata({pt_y, pt_x}),
    .rdata(xy_rdata)
  );

  sram_512x32 u_ram_z (
    .clk(clk),
    .test_enable(test_enable),
    .cs(select),
    .we(write),
    .addr(address),
    .wdata({16'd0, pt_z}),
    .rdata(z_rdata)
  );

  assign rd_x = xy_rdata[15:0];
  assign rd_y = xy_rdata[31:16];
  assign rd_z = z_rdata[15:0];

endmodule
