module sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_clk;
  logic        read_q;
  logic        rdata_clk;
  logic [31:0] dout;
  logic [31:0] unused_dout;
  logic [31:0] rdata_q;

  // port 0 clock
  // The macro takes clock-pin power on every edge, selected or not, so it
  // sees a rising edge only in the cycle that ends with its select.
  clock_gate u_cg_macro (
    .clk(clk),
    .enable(cs),
    .test_enable(test_enable),
    .gclk(macro_clk)
  );

  // port 1 is never used, so its clock is held low
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(macro_clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(4'hf),
    .addr0(addr),
    .din0(wdata),
    .dout0(dout),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(unused_dout)
  );

  // read data register beside the macro, loaded only after a read
  always_ff @(posedge clk) begin
    read_q <= cs & ~we;
  end

  clock_gate u_cg_rdata (
    .clk(clk),
    .enable(read_q),
    .test_enable(test_enable),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
