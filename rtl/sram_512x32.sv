module sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic [31:0] unused_dout;
  logic [31:0] rdata_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(4'hf),
    .addr0(addr),
    .din0(wdata),
    .dout0(dout),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(unused_dout)
  );

  // read data register beside the macro
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
