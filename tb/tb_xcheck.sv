module tb_xcheck;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_LINK = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_EVENTS = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] ADDR_FRAME = 16'h0040;
  localparam logic [15:0] ADDR_INDEX = 16'h4000;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0100;

  localparam int WAIT_LIMIT = 64;
  localparam int READY_POLLS = 50;
  localparam int LINE_PIXELS = 4;
  localparam int FRAME_LINES = 2;

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #6.25 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #10 fabric_clk = ~fabric_clk;
  end

  // design under test
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        depth_valid;
  logic [15:0] depth_data;
  logic [1:0]  depth_flags;
  logic        depth_sof;
  logic        depth_eol;
  logic        depth_ready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_pose_done;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  kearney_icp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .depth_valid(depth_valid),
    .depth_data(depth_data),
    .depth_flags(depth_flags),
    .depth_sof(depth_sof),
    .depth_eol(depth_eol),
    .depth_ready(depth_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq_pose_done(irq_pose_done),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  int errors = 0;
  int unknowns = 0;
  int samples = 0;
  bit judging = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // control outputs, judged at every falling edge of either clock once reset has acted
  task automatic judge_outputs();
    if (!judging) return;
    samples++;
    if ($isunknown({depth_ready, ahb_hreadyout, ahb_hresp, irq_pose_done})) begin
      unknowns++;
      if (unknowns <= 10) begin
        fail($sformatf("unknown control output: depth_ready=%b ahb_hreadyout=%b ahb_hresp=%b irq_pose_done=%b",
                       depth_ready, ahb_hreadyout, ahb_hresp, irq_pose_done));
      end
    end
  endtask

  always @(negedge core_clk) judge_outputs();
  always @(negedge fabric_clk) judge_outputs();

  // Inputs that their qualifier leaves free are driven unknown, so that an
  // unknown which reaches an output through them is seen.
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  endtask

  task automatic stream_idle();
    depth_valid = 1'b0;
    depth_data = 'x;
    depth_flags = 'x;
    depth_sof = 1'bx;
    depth_eol = 1'bx;
  endtask

  // one AHB-Lite transfer: address phase, then the data phase until hreadyout
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge fabric_clk);
    #5;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge fabric_clk);
    if (ahb_hready !== 1'b1) fail($sformatf("address phase of 0x%04h without hready", addr));
    #5;
    bus_idle();
    ahb_hwdata = write ? wdata : 'x;
    waits = 0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("access to 0x%04h hung in wait states", addr));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    #5;
    ahb_hwdata = 'x;
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] rdata;
    logic error;
    transfer(1'b0, addr, 3'd2, 32'h0, rdata, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%04h: ERROR", addr));
    else if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h under 0x%08h", addr, rdata, value, mask));
    end
  endtask

  task automatic write_okay(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    transfer(1'b1, addr, 3'd2, value, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%04h: ERROR", addr));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    transfer(write, addr, size, 32'h0, rdata, error);
    if (error !== 1'b1) fail($sformatf("access to 0x%04h size %0d: no ERROR", addr, size));
  endtask

  task automatic wait_core_ready();
    logic [31:0] rdata;
    logic error;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      transfer(1'b0, ADDR_LINK, 3'd2, 32'h0, rdata, error);
      if (error === 1'b0 && rdata[0] === 1'b1) return;
    end
    fail("LINK.CORE_READY never set");
  endtask

  // one pixel, presented until the block takes it
  task automatic send_pixel(input logic [15:0] depth, input logic sof, input logic eol);
    int waits;
    @(posedge core_clk);
    #3;
    depth_valid = 1'b1;
    depth_data = depth;
    depth_flags = 2'b00;
    depth_sof = sof;
    depth_eol = eol;
    waits = 0;
    forever begin
      @(posedge core_clk);
      if (depth_ready === 1'b1) break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail("pixel not taken");
        break;
      end
    end
    #3;
    stream_idle();
  endtask

  // watchdog
  initial begin
    #200us;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_hwdata = 'x;
    bus_idle();
    stream_idle();

    // both resets, judged once a few edges have passed
    repeat (4) @(posedge fabric_clk);
    judging = 1'b1;
    repeat (8) @(posedge fabric_clk);

    // the fabric reset leaves on a fabric_clk edge, the core reset at any time
    #5;
    fabric_rst_n = 1'b1;
    #17.3;
    core_rst_n = 1'b1;

    // idle
    repeat (300) @(posedge fabric_clk);

    // accesses
    read_expect(ADDR_ID, 32'h4B494350, 32'hFFFFFFFF);
    wait_core_ready();
    read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    write_okay(ADDR_FRAME, FRAME_LINES - 1);
    write_okay(ADDR_CTRL, 32'h1);
    read_expect(ADDR_CTRL, 32'h1, 32'hFFFFFFFF);
    write_okay(ADDR_IRQ_ENABLE, 32'h1);
    read_expect(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF);
    expect_error(1'b0, ADDR_UNMAPPED, 3'd2);
    expect_error(1'b0, ADDR_CTRL, 3'd1);
    write_okay(ADDR_INDEX, 32'h1234_5678);
    read_expect(ADDR_INDEX, 32'h1234_5678, 32'hFFFFFFFF);
    read_expect(ADDR_INDEX + 16'h4, 32'h0, 32'h0);

    // a short untracked frame
    for (int line = 0; line < FRAME_LINES; line++) begin
      for (int column = 0; column < LINE_PIXELS; column++) begin
        send_pixel(16'(1000 + 16 * line + column), line == 0 && column == 0, column == LINE_PIXELS - 1);
      end
    end
    repeat (40) @(posedge core_clk);
    read_expect(ADDR_STATUS, 32'(FRAME_LINES * LINE_PIXELS) << 16, 32'h03FF_0003);

    repeat (100) @(posedge fabric_clk);
    judging = 1'b0;

    $display("%0d samples of the control outputs, %0d unknown", samples, unknowns);
    if (samples == 0) fail("no sample taken");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", errors);
    end
    $finish;
  end

endmodule
