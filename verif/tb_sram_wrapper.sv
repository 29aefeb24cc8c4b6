module tb_sram_wrapper;

  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        cs = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;
  logic [31:0] reference_dout;
  logic [31:0] reference_unused;
  logic [31:0] reference_q;
  logic        read_d1 = 1'b0;
  logic        read_d2 = 1'b0;
  logic        select_d1 = 1'b0;
  logic        test_d1 = 1'b0;
  logic        test_d2 = 1'b0;
  int          selects = 0;
  int          macro_edges = 0;
  int          reads = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  sram_512x32 dut (
    .clk(clk),
    .test_enable(test_enable),
    .cs(cs),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // reference: the wrapper without gates, port 0 on the free clock and the
  // read data register loaded every cycle
  sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_reference (
    .clk0(clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(4'hf),
    .addr0(addr),
    .din0(wdata),
    .dout0(reference_dout),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(reference_unused)
  );

  always @(posedge clk) begin
    reference_q <= reference_dout;
    read_d1 <= cs & ~we;
    read_d2 <= read_d1;
    test_d1 <= test_enable;
    test_d2 <= test_d1;
    select_d1 <= cs | test_enable;
    if (select_d1) begin
      selects <= selects + 1;
    end
  end

  always @(posedge dut.macro_clk) begin
    macro_edges <= macro_edges + 1;
  end

  // compare in the cycle after each read, and in every cycle once test enable
  // has held for two edges
  always @(negedge clk) begin
    if (read_d2 | (test_d1 & test_d2)) begin
      reads <= reads + 1;
      if (rdata !== reference_q) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("mismatch at %0t: read data 0x%08h, reference 0x%08h", $time, rdata, reference_q);
        end
      end
    end
  end

  task automatic cycle(input logic select, input logic write, input logic [8:0] address);
    cs <= select;
    we <= write;
    addr <= address;
    wdata <= $urandom;
    @(posedge clk);
  endtask

  initial begin
    repeat (2) @(posedge clk);

    // fill
    for (int a = 0; a < 512; a++) begin
      cycle(1'b1, 1'b1, 9'(a));
    end

    // random traffic: idle, single and back-to-back reads, writes between
    for (int i = 0; i < 20000; i++) begin
      case ($urandom_range(0, 3))
        0: cycle(1'b0, 1'($urandom), 9'($urandom));
        1, 2: cycle(1'b1, 1'b0, 9'($urandom_range(0, 15)));
        default: cycle(1'b1, 1'b1, 9'($urandom_range(0, 15)));
      endcase
    end

    // shift: every gate passes the clock
    test_enable <= 1'b1;
    for (int i = 0; i < 200; i++) begin
      cycle(1'($urandom), 1'($urandom), 9'($urandom_range(0, 15)));
    end
    test_enable <= 1'b0;
    cycle(1'b0, 1'b0, 9'd0);
    repeat (3) @(posedge clk);

    $display("sram wrapper: %0d reads compared, %0d mismatches, %0d macro clock edges for %0d selected cycles",
             reads, errors, macro_edges, selects);
    if (errors == 0 && reads > 10000 && macro_edges == selects) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("sram wrapper differs from the reference");
    end
    $finish;
  end

endmodule
