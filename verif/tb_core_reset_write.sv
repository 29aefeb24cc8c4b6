module tb_core_reset_write;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        depth_ready;
  logic        irq_pose_done;
  logic [7:0]  scan_out;
  int          errors = 0;

  localparam logic [15:0] LINK = 16'h0004;

  // configuration registers: address, reset value, a value to write and
  // what it reads back as
  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset_value;
    logic [31:0] write_value;
    logic [31:0] read_value;
  } register_t;

  register_t registers[14] = '{
    '{16'h0010, 32'h0000_0000, 32'h0000_0001, 32'h0000_0001},
    '{16'h001C, 32'h0000_0000, 32'h0000_0001, 32'h0000_0001},
    '{16'h0040, 32'h0000_00EF, 32'h0000_0123, 32'h0000_0123},
    '{16'h0044, 32'h0000_0000, 32'h0000_0055, 32'h0000_0055},
    '{16'h0048, 32'h7FFF_0001, 32'h1234_0042, 32'h1234_0042},
    '{16'h004C, 32'h0000_0000, 32'h0055_0033, 32'h0055_0033},
    '{16'h0050, 32'h0000_0000, 32'h0102_0304, 32'h0102_0304},
    '{16'h0060, 32'h0000_0014, 32'h0000_001F, 32'h0000_001F},
    '{16'h0064, 32'h0000_07FF, 32'h0000_0123, 32'h0000_0123},
    '{16'h0068, 32'h0000_0000, 32'h0000_0045, 32'h0000_0045},
    '{16'h006C, 32'h0000_0030, 32'h0000_005A, 32'h0000_005A},
    '{16'h0070, 32'h0000_0001, 32'h0000_1234, 32'h0000_1234},
    '{16'h0074, 32'hFFFF_FFFF, 32'h1234_5678, 32'h1234_5678},
    '{16'h0078, 32'h0040_0040, 32'h0020_0020, 32'h0020_0020}
  };

  always #6.25 core_clk = ~core_clk;
  always #10 fabric_clk = ~fabric_clk;

  kearney_icp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .depth_valid(1'b0),
    .depth_data(16'd0),
    .depth_flags(2'd0),
    .depth_sof(1'b0),
    .depth_eol(1'b0),
    .depth_ready(depth_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq_pose_done(irq_pose_done),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // one single transfer, address phase then data phase to its ready
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic resp);
    int waits = 0;
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;
    while (1) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout) break;
      waits++;
      if (waits > 200) begin
        $display("transfer to 0x%04h hung", addr);
        errors++;
        break;
      end
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic        resp;
    for (int i = 0; i < 50; i++) begin
      transfer(1'b0, LINK, 32'd0, data, resp);
      if (data[0]) return;
    end
    $display("LINK.CORE_READY never set");
    errors++;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic        resp;
    transfer(1'b0, addr, 32'd0, data, resp);
    if (resp || data !== value) begin
      $display("%s: 0x%04h read 0x%08h%s, expected 0x%08h", what, addr, data, resp ? " with ERROR" : "",
               value);
      errors++;
    end
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // A core reset alone, straight after a register write, must leave that
  // register at its reset value, whatever the crossing still holds of the
  // write.
  initial begin
    logic [31:0] data;
    logic        resp;
    repeat (4) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();

    foreach (registers[i]) begin
      expect_read(registers[i].addr, registers[i].reset_value, "reset value");
      transfer(1'b1, registers[i].addr, registers[i].write_value, data, resp);
      expect_read(registers[i].addr, registers[i].read_value, "written");
      transfer(1'b1, registers[i].addr, registers[i].write_value, data, resp);
      core_reset();
      expect_read(registers[i].addr, registers[i].reset_value, "after core reset");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
