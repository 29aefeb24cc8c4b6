module tb_kearney_icp;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_LINK = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_EVENTS = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] ADDR_TRACK_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_PERF_POINT = 16'h0024;
  localparam logic [15:0] ADDR_PERF_ITER = 16'h0028;
  localparam logic [15:0] ADDR_PERF_TRACK = 16'h002C;
  localparam logic [15:0] ADDR_FRAME = 16'h0040;
  localparam logic [15:0] ADDR_STRIDE = 16'h0044;
  localparam logic [15:0] ADDR_DEPTH = 16'h0048;
  localparam logic [15:0] ADDR_CENTER = 16'h004C;
  localparam logic [15:0] ADDR_FOCAL = 16'h0050;
  localparam logic [15:0] ADDR_ITER_LIMIT = 16'h0060;
  localparam logic [15:0] ADDR_GATE_FIRST = 16'h0064;
  localparam logic [15:0] ADDR_GATE_FLOOR = 16'h0068;
  localparam logic [15:0] ADDR_GATE_MULT = 16'h006C;
  localparam logic [15:0] ADDR_PIVOT_FLOOR = 16'h0070;
  localparam logic [15:0] ADDR_STEP_MAX = 16'h0074;
  localparam logic [15:0] ADDR_STEP_EPS = 16'h0078;
  localparam logic [15:0] ADDR_TRACK_BUDGET = 16'h007C;
  localparam logic [15:0] ADDR_POSE_R = 16'h0080;
  localparam logic [15:0] ADDR_POSE_T = 16'h00A4;
  localparam logic [15:0] ADDR_RESULT_R = 16'h00C0;
  localparam logic [15:0] ADDR_RESULT_T = 16'h00E4;
  localparam logic [15:0] ADDR_RESULT_STATUS = 16'h00F0;
  localparam logic [15:0] ADDR_RESULT_RESIDUAL = 16'h00F4;
  localparam logic [15:0] ADDR_RESULT_TRACK = 16'h00F8;
  localparam logic [15:0] ADDR_INDEX = 16'h4000;
  localparam logic [15:0] ADDR_BANKS = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4B494350;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int INDEX_WORDS = 1024;
  localparam int BANK_WORDS = 2048;
  localparam int CONFIG_WORDS = 24;
  localparam int EXPECT_WORDS = 21;
  localparam int FRAME_WORDS = 65536;
  localparam int FRAMES_MAX = 16;
  localparam int XFER_MAX = 64;
  localparam int BRIDGE_WAIT_LIMIT = 12;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  // clocks
  real core_period_ns = 12.5;
  real fabric_period_ns = 20.0;
  real fabric_phase_ns = 7.071;

  logic core_clk;
  logic fabric_clk;

  // rising edges at phase + k * period
  initial begin
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    #(core_period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    fabric_clk = 1'b0;
    if ($value$plusargs("fabric_phase_ns=%f", fabric_phase_ns)) begin
      $display("fabric_clk first edge at %0.3f ns", fabric_phase_ns);
    end
    #(fabric_phase_ns);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period_ns / 2.0);
    end
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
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

  // another slave's data phase on the same bus
  logic other_phase;
  logic other_ready;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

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

  tb_port_checker u_checker (
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .depth_ready(depth_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq_pose_done(irq_pose_done)
  );

  // reporting
  int errors = 0;
  string test_name = "";
  string case_root = "tests/cases";

  // failures are queued and reported by one process, which keeps each call site small
  string failures [$];

  task automatic fail(input string message);
    failures.push_back(message);
  endtask

  initial begin : reporter
    string message;
    forever begin
      wait (failures.size() != 0);
      message = failures.pop_front();
      errors++;
      $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
      $error("%s", message);
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // steps: inputs change a quarter period after each rising edge
  task automatic core_step();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(fabric_period_ns / 4.0);
  endtask

  function automatic longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic fabric_align();
    longint offset;
    longint period;
    period = longint'(fabric_period_ns * 1000.0);
    offset = time_ps() - longint'((fabric_phase_ns + fabric_period_ns / 4.0) * 1000.0);
    if (offset < 0 || offset % period != 0) begin
      fabric_step();
    end
  endtask

  task automatic core_align();
    longint offset;
    longint period;
    period = longint'(core_period_ns * 1000.0);
    offset = time_ps() - longint'(core_period_ns * 750.0);
    if (offset < 0 || offset % period != 0) begin
      core_step();
    end
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) begin
      fabric_step();
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      core_step();
    end
  endtask

  // AHB-Lite master: a list of transfers, pipelined address and data phases
  logic [15:0] x_addr [XFER_MAX];
  logic        x_write [XFER_MAX];
  logic [31:0] x_wdata [XFER_MAX];
  logic [2:0]  x_size [XFER_MAX];
  logic [1:0]  x_trans [XFER_MAX];
  logic        x_sel [XFER_MAX];
  int          x_other_waits [XFER_MAX];
  logic [31:0] x_rdata [XFER_MAX];
  logic        x_resp [XFER_MAX];
  int          x_waits [XFER_MAX];
  logic        x_done [XFER_MAX];
  longint      x_end_cycle [XFER_MAX];
  int          x_check [XFER_MAX];
  logic [31:0] x_expect [XFER_MAX];
  logic [31:0] x_mask [XFER_MAX];
  string       x_name [XFER_MAX];
  int          x_count = 0;
  bit          wait_limit_on = 1'b1;

  task automatic xfer_clear();
    x_count = 0;
  endtask

  task automatic xfer_add(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [1:0] trans, input logic sel,
                          input int other_waits);
    x_addr[x_count] = addr;
    x_write[x_count] = write;
    x_wdata[x_count] = wdata;
    x_size[x_count] = size;
    x_trans[x_count] = trans;
    x_sel[x_count] = sel;
    x_other_waits[x_count] = other_waits;
    x_rdata[x_count] = 32'h0;
    x_resp[x_count] = 1'b0;
    x_waits[x_count] = 0;
    x_done[x_count] = 1'b0;
    x_end_cycle[x_count] = 0;
    x_check[x_count] = CHECK_NONE;
    x_count++;
  endtask

  // response rule of the transfer added last, checked by the engine
  task automatic xfer_expect(input int check_kind, input logic [31:0] value, input logic [31:0] mask,
                             input string name);
    x_check[x_count - 1] = check_kind;
    x_expect[x_count - 1] = value;
    x_mask[x_count - 1] = mask;
    x_name[x_count - 1] = name;
  endtask

  task automatic xfer_read(input logic [15:0] addr);
    xfer_add(addr, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 0);
  endtask

  task automatic xfer_write(input logic [15:0] addr, input logic [31:0] data);
    xfer_add(addr, 1'b1, data, 3'd2, TRANS_NONSEQ, 1'b1, 0);
  endtask

  function automatic bit is_local(input logic [15:0] addr);
    return addr == ADDR_ID || addr == ADDR_LINK;
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 16'h0;
  endtask

  // one process runs every list of transfers, so that callers stay small
  int bus_requests = 0;
  int bus_completions = 0;

  task automatic ahb_run();
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  initial begin : bus_engine
    int addr_index;
    int data_index;
    int other_left;
    bit ready;
    bit accepted;
    forever begin
      wait (bus_requests != bus_completions);
      addr_index = 0;
      data_index = -1;
      other_left = 0;
      fabric_align();
      forever begin
        if (!fabric_rst_n) begin
          drive_idle();
          other_phase = 1'b0;
          break;
        end

        // data phase of this cycle
        if (data_index >= 0 && x_sel[data_index]) begin
          other_phase = 1'b0;
          ready = ahb_hreadyout;
          ahb_hwdata = x_write[data_index] ? x_wdata[data_index] : 32'h0;
        end else if (data_index >= 0) begin
          other_phase = 1'b1;
          other_ready = (other_left == 0);
          ready = other_ready;
        end else begin
          other_phase = 1'b0;
          ready = ahb_hreadyout;
        end
        if (data_index >= 0) begin
          if (ready) begin
            x_rdata[data_index] = ahb_hrdata;
            x_resp[data_index] = x_sel[data_index] ? ahb_hresp : 1'b0;
            x_done[data_index] = 1'b1;
            x_end_cycle[data_index] = fabric_cycle + 1;
          end else if (!(x_sel[data_index] && ahb_hresp)) begin
            x_waits[data_index]++;
            if (x_waits[data_index] > 2000) begin
              fail($sformatf("access to 0x%04h hung in wait states", x_addr[data_index]));
              drive_idle();
              other_phase = 1'b0;
              break;
            end
          end
          if (!x_sel[data_index] && other_left > 0) begin
            other_left--;
          end
        end

        // address phase of this cycle
        if (addr_index < x_count) begin
          ahb_hsel = x_sel[addr_index];
          ahb_haddr = x_addr[addr_index];
          ahb_hwrite = x_write[addr_index];
          ahb_hsize = x_size[addr_index];
          ahb_htrans = x_trans[addr_index];
          accepted = ready;
        end else begin
          drive_idle();
          accepted = 1'b0;
        end

        if (data_index >= 0 && ready) begin
          data_index = -1;
        end
        if (accepted) begin
          data_index = addr_index;
          other_left = x_other_waits[addr_index];
          addr_index++;
        end
        if (addr_index >= x_count && data_index < 0) begin
          break;
        end
        fabric_step();
      end
      other_phase = 1'b0;

      // response timing rules
      for (int k = 0; k < x_count; k++) begin
        if (x_done[k] && x_sel[k] && x_trans[k][1] && !x_resp[k]) begin
          if (is_local(x_addr[k]) && x_waits[k] != 0) begin
            fail($sformatf("local register 0x%04h took %0d wait states", x_addr[k], x_waits[k]));
          end
          if (!is_local(x_addr[k]) && wait_limit_on && x_waits[k] > BRIDGE_WAIT_LIMIT) begin
            fail($sformatf("access to 0x%04h took %0d wait states", x_addr[k], x_waits[k]));
          end
          if (!is_local(x_addr[k]) && x_waits[k] == 0) begin
            fail($sformatf("bridged access to 0x%04h completed without a wait state", x_addr[k]));
          end
        end
        if (x_done[k] && x_sel[k] && !x_trans[k][1] && (x_resp[k] || x_waits[k] != 0)) begin
          fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
        end
        if (x_check[k] != CHECK_NONE && !x_done[k]) begin
          fail($sformatf("%s (0x%04h): transfer did not complete", x_name[k], x_addr[k]));
        end else if (x_check[k] == CHECK_ERROR && !x_resp[k]) begin
          fail($sformatf("%s (0x%04h): %s got OKAY, expected ERROR", x_name[k], x_addr[k],
                         x_write[k] ? "write" : "read"));
        end else if ((x_check[k] == CHECK_OKAY || x_check[k] == CHECK_VALUE) && x_resp[k]) begin
          fail($sformatf("%s (0x%04h): %s got ERROR", x_name[k], x_addr[k], x_write[k] ? "write" : "read"));
        end else if (x_check[k] == CHECK_VALUE && ((x_rdata[k] ^ x_expect[k]) & x_mask[k]) != 0) begin
          fail($sformatf("%s (0x%04h) read 0x%h, expected 0x%h", x_name[k], x_addr[k], x_rdata[k],
                         x_expect[k]));
        end
      end
      bus_completions++;
    end
  end

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic resp);
    xfer_clear();
    xfer_read(addr);
    ahb_run();
    data = x_rdata[0];
    resp = x_resp[0];
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic resp);
    xfer_clear();
    xfer_write(addr, data);
    ahb_run();
    resp = x_resp[0];
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    xfer_clear();
    xfer_read(addr);
    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "read");
    ahb_run();
    data = x_rdata[0];
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    xfer_clear();
    xfer_write(addr, data);
    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "write");
    ahb_run();
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string name);
    xfer_clear();
    xfer_read(addr);
    xfer_expect(CHECK_VALUE, expected, 32'hFFFFFFFF, name);
    ahb_run();
  endtask

  task automatic read_error(input logic [15:0] addr, input string name);
    xfer_clear();
    xfer_read(addr);
    xfer_expect(CHECK_ERROR, 32'h0, 32'h0, name);
    ahb_run();
  endtask

  task automatic write_error(input logic [15:0] addr, input logic [31:0] data, input string name);
    xfer_clear();
    xfer_write(addr, data);
    xfer_expect(CHECK_ERROR, 32'h0, 32'h0, name);
    ahb_run();
  endtask

  // case files
  logic [31:0] index_words [INDEX_WORDS];
  logic [31:0] bank_words [BANK_WORDS];
  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];
  logic [31:0] frame_words [FRAME_WORDS];
  int          frame_pixels = 0;
  int          case_frames = 0;
  string       case_name = "";

  function automatic bit is_hex_digit(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // words in a readmemh file, -1 when it cannot be opened
  function automatic int count_words(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 0 && is_hex_digit(line[0])) begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic string case_file(input string name, input string file);
    return {case_root, "/", name, "/", file};
  endfunction

  task automatic load_case(input string name);
    string path;
    case_name = name;

    path = case_file(name, "index.hex");
    check(count_words(path) == INDEX_WORDS, {path, " missing or not ", "1024 words"});
    $readmemh(path, index_words);

    path = case_file(name, "banks.hex");
    check(count_words(path) == BANK_WORDS, {path, " missing or not ", "2048 words"});
    $readmemh(path, bank_words);

    path = case_file(name, "config.hex");
    check(count_words(path) == CONFIG_WORDS, {path, " missing or not ", "24 words"});
    $readmemh(path, config_words);

    case_frames = 0;
    while (case_frames < FRAMES_MAX
           && count_words(case_file(name, $sformatf("frame%0d.hex", case_frames))) > 0) begin
      case_frames++;
    end
    check(case_frames > 0, {"no frame files in ", case_root, "/", name});
    $display("case %s: %0d frames", name, case_frames);
  endtask

  task automatic load_frame(input int number);
    string path;
    int words;
    path = case_file(case_name, $sformatf("frame%0d.hex", number));
    words = count_words(path);
    check(words > 0 && words <= FRAME_WORDS, {path, " missing or too long"});
    $readmemh(path, frame_words);
    frame_pixels = int'(frame_words[0]);
    check(words == frame_pixels + 1, $sformatf("%s holds %0d words for %0d pixels", path, words, frame_pixels));
  endtask

  function automatic bit load_expect(input int number);
    string path;
    int words;
    path = case_file(case_name, $sformatf("expect%0d.hex", number));
    words = count_words(path);
    if (words < 0) begin
      return 1'b0;
    end
    if (words != EXPECT_WORDS) begin
      $display("BENCH FAIL %s holds %0d words", path, words);
      errors++;
      $error("bad expect file");
    end
    $readmemh(path, expect_words);
    return 1'b1;
  endfunction

  // register lists
  string config_names [CONFIG_WORDS];
  string expect_names [EXPECT_WORDS];

  initial begin
    string names [12];
    string results [9];
    names = '{"FRAME", "STRIDE", "DEPTH", "CENTER", "FOCAL", "ITER_LIMIT", "GATE_FIRST", "GATE_FLOOR",
              "GATE_MULT", "PIVOT_FLOOR", "STEP_MAX", "STEP_EPS"};
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (i < 12) begin
        config_names[i] = names[i];
      end else if (i < 21) begin
        config_names[i] = $sformatf("POSE_R%0d%0d", (i - 12) / 3, (i - 12) % 3);
      end else begin
        config_names[i] = $sformatf("POSE_T%0d", i - 21);
      end
    end
    results = '{"RESULT_STATUS", "RESULT_RESIDUAL", "RESULT_TRACK", "TRACK_COUNT", "STATUS", "EVENTS", "PERF_POINT",
                "PERF_ITER", "PERF_TRACK"};
    for (int j = 0; j < EXPECT_WORDS; j++) begin
      if (j < 9) begin
        expect_names[j] = $sformatf("RESULT_R%0d%0d", j / 3, j % 3);
      end else if (j < 12) begin
        expect_names[j] = $sformatf("RESULT_T%0d", j - 9);
      end else begin
        expect_names[j] = results[j - 12];
      end
    end
  end

  function automatic logic [15:0] config_address(input int i);
    if (i < 5) begin
      return ADDR_FRAME + 16'(4 * i);
    end else if (i < 12) begin
      return ADDR_ITER_LIMIT + 16'(4 * (i - 5));
    end
    return ADDR_POSE_R + 16'(4 * (i - 12));
  endfunction

  // value read back after a write: reserved bits read 0, rotations sign-extended
  function automatic logic [31:0] config_readback(input int i, input logic [31:0] value);
    logic [31:0] masks [12];
    masks = '{32'h000003FF, 32'h000000FF, 32'hFFFFFFFF, 32'h03FF03FF, 32'hFFFFFFFF, 32'h0000001F,
              32'h000007FF, 32'h000007FF, 32'h000000FF, 32'h0000FFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
    if (i < 12) begin
      return value & masks[i];
    end else if (i < 21) begin
      return {{16{value[15]}}, value[15:0]};
    end
    return value;
  endfunction

  function automatic logic [31:0] config_reset(input int i);
    logic [31:0] values [12];
    values = '{32'h000000EF, 32'h0, 32'h7FFF0001, 32'h0, 32'h0, 32'd20, 32'h7FF, 32'h0, 32'h30, 32'h1,
               32'hFFFFFFFF, 32'h00400040};
    if (i < 12) begin
      return values[i];
    end else if (i < 21) begin
      return ((i - 12) % 4 == 0) ? 32'h4000 : 32'h0;
    end
    return 32'h0;
  endfunction

  function automatic logic [15:0] expect_address(input int j);
    if (j < 9) begin
      return ADDR_RESULT_R + 16'(4 * j);
    end else if (j < 12) begin
      return ADDR_RESULT_T + 16'(4 * (j - 9));
    end
    case (j)
      12: return ADDR_RESULT_STATUS;
      13: return ADDR_RESULT_RESIDUAL;
      14: return ADDR_RESULT_TRACK;
      15: return ADDR_TRACK_COUNT;
      16: return ADDR_STATUS;
      17: return ADDR_EVENTS;
      18: return ADDR_PERF_POINT;
      19: return ADDR_PERF_ITER;
      default: return ADDR_PERF_TRACK;
    endcase
  endfunction

  // core registers and their reset values
  task automatic check_reset_values();
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      read_expect(config_address(i), config_reset(i), config_names[i]);
    end
    for (int j = 0; j < 16; j++) begin
      read_expect(expect_address(j), (j < 9 && j % 4 == 0) ? 32'h4000 : 32'h0, expect_names[j]);
    end
    read_expect(ADDR_STATUS, 32'h0, "STATUS");
    read_expect(ADDR_EVENTS, 32'h0, "EVENTS");
    read_expect(ADDR_CTRL, 32'h0, "CTRL");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    read_expect(ADDR_PERF_POINT, 32'h0, "PERF_POINT");
    read_expect(ADDR_PERF_ITER, 32'h0, "PERF_ITER");
    read_expect(ADDR_PERF_TRACK, 32'h0, "PERF_TRACK");
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_LINK, 32'h1, "LINK");
  endtask

  // resets
  task automatic wait_core_ready(input int limit);
    logic [31:0] link;
    int polls;
    polls = 0;
    forever begin
      read_ok(ADDR_LINK, link);
      if (link[0]) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("LINK.CORE_READY not set after %0d polls (LINK 0x%h)", polls, link));
        break;
      end
    end
    check(link[1] == 1'b0, "LINK.FLUSH set with LINK.CORE_READY");
  endtask

  // the system releases fabric_rst_n just after a rising edge of fabric_clk
  task automatic fabric_reset_assert();
    @(posedge fabric_clk);
    #(fabric_period_ns / 8.0);
    fabric_rst_n = 1'b0;
  endtask

  // returns a quarter period after the edge, ready to start a transfer in the first cycle out of reset
  task automatic fabric_reset_release();
    @(posedge fabric_clk);
    #(fabric_period_ns / 8.0);
    fabric_rst_n = 1'b1;
    #(fabric_period_ns / 8.0);
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period_ns * 0.39);
    core_rst_n = 1'b1;
  endtask

  // held until the fabric side has seen the reset, so that a stale LINK.CORE_READY is never taken
  task automatic core_reset_recover();
    logic [31:0] link;
    int polls;
    polls = 0;
    do begin
      read_ok(ADDR_LINK, link);
      polls++;
    end while (link[0] && polls < 20);
    check(!link[0], "LINK.CORE_READY still set 20 cycles into a core reset");
    core_reset_release();
    wait_limit_on = 1'b0;
    wait_core_ready(100);
    wait_limit_on = 1'b1;
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(core_period_ns * 0.61);
    core_reset_assert();
    core_cycles(4);
    core_reset_recover();
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    core_reset_release();
    fabric_cycles(2);
    fabric_reset_release();
    wait_limit_on = 1'b0;
    wait_core_ready(100);
    wait_limit_on = 1'b1;
  endtask

  // depth stream
  int     pixels_taken = 0;
  longint last_take_cycle = 0;
  bit     stream_busy = 1'b0;

  task automatic stream_idle();
    depth_valid = 1'b0;
    depth_sof = 1'b0;
    depth_eol = 1'b0;
    depth_flags = 2'b00;
    depth_data = 16'h0;
  endtask

  task automatic send_pixel(input logic [31:0] word);
    depth_valid = 1'b0;
    repeat (int'(word[23:20])) begin
      core_step();
    end
    depth_valid = 1'b1;
    depth_data = word[15:0];
    depth_flags = word[17:16];
    depth_sof = word[18];
    depth_eol = word[19];
    while (depth_ready !== 1'b1) begin
      core_step();
    end
    last_take_cycle = core_cycle + 1;
    pixels_taken++;
    core_step();
  endtask

  task automatic send_pixels(input int first, input int count);
    core_align();
    for (int k = first; k < first + count; k++) begin
      send_pixel(frame_words[1 + k]);
    end
    stream_idle();
  endtask

  // pixels of the loaded frame offered beside other work
  task automatic send_pixels_background(input int first, input int count);
    stream_busy = 1'b1;
    fork
      begin
        send_pixels(first, count);
        stream_busy = 1'b0;
      end
    join_none
  endtask

  task automatic send_frame(input int number);
    load_frame(number);
    send_pixels(0, frame_pixels);
  endtask

  // a pixel word as in the frame files
  function automatic logic [31:0] pixel_word(input logic [15:0] depth, input logic [1:0] flags,
                                             input logic sof, input logic eol);
    return {8'h0, 4'h0, eol, sof, flags, depth};
  endfunction

  // firmware
  task automatic program_config();
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      write_ok(config_address(i), config_words[i]);
    end
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      read_expect(config_address(i), config_readback(i, config_words[i]), config_names[i]);
    end
  endtask

  function automatic logic [15:0] table_address(input int i);
    if (i < INDEX_WORDS) begin
      return ADDR_INDEX + 16'(4 * i);
    end
    return ADDR_BANKS + 16'(4 * (i - INDEX_WORDS));
  endfunction

  function automatic logic [31:0] table_word(input int i);
    if (i < INDEX_WORDS) begin
      return index_words[i];
    end
    return bank_words[i - INDEX_WORDS];
  endfunction

  // bits of a table word that the search uses
  function automatic logic [31:0] table_mask(input int i);
    return (i < INDEX_WORDS) ? 32'h0FFF0FFF : 32'hBFFFFFFF;
  endfunction

  task automatic load_tables(input int first, input int last);
    int i;
    i = first;
    while (i < last) begin
      xfer_clear();
      for (int k = 0; k < 32 && i + k < last; k++) begin
        xfer_write(table_address(i + k), table_word(i + k));
        xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "table load");
      end
      ahb_run();
      i += x_count;
    end
  endtask

  task automatic check_tables(input int step);
    for (int i = 0; i < INDEX_WORDS + BANK_WORDS; i += step) begin
      xfer_clear();
      xfer_read(table_address(i));
      xfer_expect(CHECK_VALUE, table_word(i), table_mask(i), "table word");
      ahb_run();
    end
  endtask

  // STATUS.BUSY is set at most 12 core cycles after the transfer that ends a tracked frame
  task automatic check_busy();
    logic [31:0] status;
    while (core_cycle < last_take_cycle + 12) begin
      core_step();
    end
    read_ok(ADDR_STATUS, status);
    check(status[0] == 1'b1, $sformatf("STATUS 0x%h: BUSY not set 12 cycles after a tracked frame", status));
  endtask

  task automatic wait_pose_done(input int limit);
    int cycles;
    cycles = 0;
    fabric_align();
    while (irq_pose_done !== 1'b1) begin
      fabric_step();
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no irq_pose_done within %0d fabric cycles", limit));
        break;
      end
    end
  endtask

  // firmware's rule: RESULT_TRACK, the words, RESULT_TRACK again, repeated on a change
  logic [31:0] result_words [EXPECT_WORDS];
  bit          perf_read = 1'b0;

  task automatic read_result();
    logic [31:0] count_before;
    logic [31:0] count_after;
    perf_read = 1'b0;
    read_ok(ADDR_EVENTS, result_words[17]);
    read_ok(ADDR_STATUS, result_words[16]);
    forever begin
      read_ok(ADDR_RESULT_TRACK, count_before);
      for (int j = 0; j < 16; j++) begin
        read_ok(expect_address(j), result_words[j]);
      end
      read_ok(ADDR_RESULT_TRACK, count_after);
      if (count_before == count_after) begin
        break;
      end
    end
  endtask

  // The performance registers are compared with the model only where they were read after the result.
  // The reset runs leave them out, so that their accesses keep their timing against the track.
  task automatic read_perf();
    for (int j = 18; j < EXPECT_WORDS; j++) begin
      read_ok(expect_address(j), result_words[j]);
    end
    perf_read = 1'b1;
  endtask

  task automatic compare_result(input string label);
    bit same;
    int words;
    same = 1'b1;
    words = perf_read ? EXPECT_WORDS : 18;
    for (int j = 0; j < words; j++) begin
      if (result_words[j] != expect_words[j]) begin
        same = 1'b0;
      end
    end
    for (int j = 0; j < words; j++) begin
      $display("  %s %s 0x%h  model 0x%h%s", label, expect_names[j], result_words[j], expect_words[j],
               (result_words[j] == expect_words[j]) ? "" : "  <>");
    end
    if (!same) begin
      fail({label, " differs from the model"});
    end
  endtask

  task automatic clear_events(input logic [31:0] events);
    int cycles;
    bit irq_was_high;
    irq_was_high = irq_pose_done;
    write_ok(ADDR_EVENTS, events);
    if (events[0] && irq_was_high) begin
      cycles = 0;
      while (irq_pose_done !== 1'b0 && cycles < 4) begin
        fabric_step();
        cycles++;
      end
      check(irq_pose_done === 1'b0, "irq_pose_done still high 4 cycles after EVENTS.POSE_DONE was cleared");
    end
  endtask

  task automatic start_case(input string name);
    load_case(name);
    core_reset_pulse();
    program_config();
    load_tables(0, INDEX_WORDS + BANK_WORDS);
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_CTRL, 32'h3);
  endtask

  task automatic finish_frame(input int number);
    wait_pose_done(200000);
    read_result();
    read_perf();
    compare_result($sformatf("%s frame%0d", case_name, number));
    clear_events(32'h7);
  endtask

  task automatic run_case(input string name);
    logic [31:0] data;
    start_case(name);
    for (int n = 0; n < case_frames; n++) begin
      send_frame(n);
      if (load_expect(n)) begin
        finish_frame(n);
      end
    end
    read_ok(ADDR_STATUS, data);
    check(data[0] == 1'b0, {name, ": STATUS.BUSY set after the last frame"});
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  // background steps beside an access that the caller runs; fork and join are avoided because the
  // simulator's function splitting loses the join's state
  bit     background_done;
  longint reset_cycle;
  real    reset_time;

  task automatic fabric_reset_after(input int edges);
    background_done = 1'b0;
    fork
      begin
        repeat (edges) begin
          @(posedge fabric_clk);
        end
        #(fabric_period_ns / 8.0);
        fabric_rst_n = 1'b0;
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic core_reset_after(input int steps);
    background_done = 1'b0;
    fork
      begin
        repeat (steps) begin
          fabric_step();
        end
        #(fabric_period_ns * 0.37);
        core_reset_assert();
        reset_cycle = fabric_cycle;
        repeat (3) begin
          @(posedge fabric_clk);
        end
        #(fabric_period_ns / 8.0);
        check(irq_pose_done === 1'b0, "irq_pose_done high 3 fabric cycles after core_rst_n");
        background_done = 1'b1;
      end
    join_none
  endtask

  // timed from the step at which the master drives the next transfer's address phase
  task automatic core_reset_into_access(input real delay_ns);
    background_done = 1'b0;
    fork
      begin
        wait (ahb_hsel && ahb_htrans[1] && ahb_hready);
        #(delay_ns);
        core_reset_assert();
        reset_cycle = fabric_cycle;
        reset_time = $realtime;
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic irq_expected_after(input int edges, input logic level, input string message);
    background_done = 1'b0;
    fork
      begin
        repeat (edges) begin
          @(posedge fabric_clk);
        end
        #(fabric_period_ns / 8.0);
        check(irq_pose_done === level, message);
        background_done = 1'b1;
      end
    join_none
  endtask

  // workload: figures, and the second frame stalled by the first frame's track
  longint frame_end;
  longint irq_cycle;
  real    ready_rise_time;
  real    busy_poll_time;
  int     taken_at_end;
  bit     frame_ended;
  bit     stall_checked;
  bit     polls_done;
  bit     frames_sent;

  task automatic test_workload();
    int     held;
    logic [31:0] perf_point;
    logic [31:0] perf_iter;
    logic [31:0] perf_track;
    longint latency;

    start_case("workload");
    check(case_frames >= 2, "workload needs two frames");
    frame_ended = 1'b0;
    stall_checked = 1'b0;
    polls_done = 1'b0;
    frames_sent = 1'b0;
    ready_rise_time = 0.0;
    busy_poll_time = 0.0;
    irq_cycle = 0;
    fork
      begin
        send_frame(0);
        frame_end = last_take_cycle;
        taken_at_end = pixels_taken;
        frame_ended = 1'b1;
        send_frame(1);
        frames_sent = 1'b1;
      end
      begin
        wait (frame_ended);
        while (core_cycle < frame_end + 2) begin
          core_step();
        end
        held = pixels_taken - taken_at_end;
        check(depth_ready === 1'b0, "depth_ready not low two edges after the frame's last transfer");
        check(held <= 2, $sformatf("%0d pixels taken after the frame's last pixel", held));
        while (depth_ready !== 1'b1) begin
          core_step();
        end
        ready_rise_time = $realtime;
        stall_checked = 1'b1;
      end
      begin
        wait (frame_ended);
        @(posedge irq_pose_done);
        irq_cycle = core_cycle;
      end
      begin
        logic [31:0] status;
        real start;
        wait (frame_ended);
        while (irq_pose_done !== 1'b1) begin
          fabric_align();
          start = $realtime;
          read_ok(ADDR_STATUS, status);
          if (status[0]) begin
            busy_poll_time = start;
          end
          fabric_cycles(16);
        end
        polls_done = 1'b1;
      end
    join_none
    wait (polls_done && stall_checked && irq_cycle != 0);

    latency = irq_cycle - frame_end;
    check(busy_poll_time > 0.0, "STATUS.BUSY never seen set during the track");
    check(busy_poll_time < ready_rise_time, "depth_ready rose while STATUS.BUSY was still set");
    check(ready_rise_time <= $realtime, "depth_ready still low after the track ended");

    read_result();
    read_perf();
    check(load_expect(0), "workload has no expect0.hex");
    compare_result("workload frame0");
    clear_events(32'h7);
    check_perf(latency, perf_point, perf_iter, perf_track);

    $display("FIGURE point_interval_cycles %0d", perf_point[7:0]);
    $display("FIGURE iteration_cycles %0d", perf_iter[15:0]);
    $display("FIGURE pose_latency_cycles %0d", latency);
    if (perf_point[7:0] > 5) begin
      $display("note: point interval of %0d cycles is above the requirement's 5", perf_point[7:0]);
    end
    if (perf_iter[15:0] > 3000) begin
      $display("note: iteration of %0d cycles is above the requirement's 3000", perf_iter[15:0]);
    end
    if (latency > 60000) begin
      $display("note: pose latency of %0d cycles is above the requirement's 60000", latency);
    end

    // the counters keep the last track's figures while the next one runs
    wait (frames_sent);
    frame_end = last_take_cycle;
    irq_cycle = 0;
    fork
      begin
        @(posedge irq_pose_done);
        irq_cycle = core_cycle;
      end
    join_none
    check_busy();
    read_expect(ADDR_PERF_TRACK, perf_track, "PERF_TRACK during the next track");
    read_expect(ADDR_PERF_ITER, perf_iter, "PERF_ITER during the next track");
    read_expect(ADDR_PERF_POINT, perf_point, "PERF_POINT during the next track");

    check(load_expect(1), "workload has no expect1.hex");
    finish_frame(1);
    wait (irq_cycle != 0);
    check_perf(irq_cycle - frame_end, perf_point, perf_iter, perf_track);
  endtask

  // Core cycles from the frame's last transfer until irq_pose_done rises, for a track of the given PERF_TRACK.
  // The track ends on core edge frame_end + PERF_TRACK, which sets EVENTS.POSE_DONE. The interrupt level
  // follows one edge later and then passes three fabric_clk flip-flops, so the count depends on the phase
  // of the two clocks. Core edge n is at (n - 1/2) core periods.
  function automatic longint irq_latency(input longint frame_end, input longint track_cycles);
    longint core_ps;
    longint fabric_ps;
    longint phase_ps;
    longint level_ps;
    longint rise_ps;
    core_ps = longint'(core_period_ns * 1000.0);
    fabric_ps = longint'(fabric_period_ns * 1000.0);
    phase_ps = longint'(fabric_phase_ns * 1000.0);
    level_ps = core_ps / 2 + (frame_end + track_cycles) * core_ps;
    rise_ps = phase_ps + ((level_ps - phase_ps) / fabric_ps + 3) * fabric_ps;
    return (rise_ps - core_ps / 2) / core_ps + 1 - frame_end;
  endfunction

  // counters of the track whose result was just read, against the bench's own latency and the result
  task automatic check_perf(input longint latency, output logic [31:0] perf_point, output logic [31:0] perf_iter,
                            output logic [31:0] perf_track);
    int iterations;
    int points;
    read_ok(ADDR_PERF_POINT, perf_point);
    read_ok(ADDR_PERF_ITER, perf_iter);
    read_ok(ADDR_PERF_TRACK, perf_track);
    iterations = int'(result_words[12][8:4]);
    points = int'(result_words[16][25:16]);
    $display("PERF_POINT %0d, PERF_ITER %0d, PERF_TRACK %0d, irq_pose_done %0d cycles after the frame's last transfer",
             perf_point, perf_iter, perf_track, latency);

    // the interrupt follows the end of the track through the event register and its synchronizer
    check(latency == irq_latency(frame_end, longint'(expect_words[20])),
          $sformatf("pose latency of %0d cycles, the model's track of %0d cycles gives %0d", latency, expect_words[20],
                    irq_latency(frame_end, longint'(expect_words[20]))));

    // the iterations lie inside the track, which starts issuing points within 100 cycles of the frame's end
    check(perf_iter[31:16] == 16'h0 && perf_point[31:8] == 24'h0 && perf_track[31:20] == 12'h0,
          "reserved bits set in PERF_POINT, PERF_ITER or PERF_TRACK");
    check(perf_iter <= perf_track && iterations * int'(perf_iter) >= int'(perf_track) - 100,
          $sformatf("PERF_ITER %0d is not the longest of %0d iterations in PERF_TRACK %0d", perf_iter, iterations,
                    perf_track));
    check(points < 2 || (perf_point >= 1 && perf_point <= perf_iter),
          $sformatf("PERF_POINT %0d outside 1 to PERF_ITER", perf_point));
  endtask

  // a core reset alone; the four cycles for the ERROR of the access in flight are counted from the first
  // fabric edge after the assertion, so the response completes by the fifth edge
  task automatic core_reset_during_access(input logic [15:0] addr, input logic write, input logic [31:0] data,
                                          input int delay);
    fabric_align();
    core_reset_after(delay);
    xfer_clear();
    if (write) begin
      xfer_write(addr, data);
    end else begin
      xfer_read(addr);
    end
    ahb_run();
    wait (background_done);
    check(x_done[0] && x_resp[0], "bridged access in flight at core_rst_n did not end with ERROR");
    check(x_end_cycle[0] - reset_cycle <= 5,
          $sformatf("ERROR completed at the %0d-th fabric edge after core_rst_n", x_end_cycle[0] - reset_cycle));
    $display("access in flight at core_rst_n: ERROR completed at fabric edge %0d after the assertion",
             x_end_cycle[0] - reset_cycle);
  endtask

  task automatic check_while_core_reset();
    logic [31:0] link;
    read_ok(ADDR_LINK, link);
    check(link[0] == 1'b0, "LINK.CORE_READY set while core_rst_n is low");
    read_error(ADDR_CTRL, "CTRL in core reset");
    write_error(ADDR_CTRL, 32'h3, "CTRL in core reset");
    write_error(ADDR_INDEX, 32'h0, "index in core reset");
    read_error(ADDR_BANKS, "bank in core reset");
    read_expect(ADDR_ID, ID_VALUE, "ID in core reset");
    check(depth_ready === 1'b0, "depth_ready high in core reset");
  endtask

  // released just before a fabric step, so that a transfer can start in the first cycle after it
  task automatic core_reset_release_at_fabric_step();
    fabric_align();
    @(posedge fabric_clk);
    #(fabric_period_ns / 8.0);
    core_rst_n = 1'b1;
    #(fabric_period_ns / 8.0);
  endtask

  // first access from the release: ERROR until LINK.CORE_READY, then normal
  task automatic access_after_core_release(input logic [15:0] addr, input logic [31:0] data);
    logic resp;
    real release_time;
    release_time = $realtime;
    ahb_write(addr, data, resp);
    check(resp, "access in the first cycle after the core reset did not get ERROR");
    wait_core_ready(100);
    write_ok(addr, data);
    $display("first bridged write after the core reset: OKAY %0.1f ns after the release", $realtime - release_time);
  endtask

  // LINK read every cycle from the release. A bridged read right after the first LINK.FLUSH reading is
  // taken inside the handshake, whose round trip through two synchronizers cannot end in one cycle.
  task automatic link_after_core_release();
    logic [31:0] link;
    logic [31:0] previous;
    logic [31:0] data;
    logic resp;
    real release_time;
    real ready_time;
    bit flush_checked;
    int polls;
    release_time = $realtime - fabric_period_ns / 8.0;
    previous = 32'h0;
    flush_checked = 1'b0;
    polls = 0;
    forever begin
      read_ok(ADDR_LINK, link);
      polls++;
      if (link[0] || polls > 60) begin
        break;
      end
      if (link[1] && !flush_checked) begin
        check(previous == 32'h0, "LINK.FLUSH read without its start");
        ahb_read(ADDR_FRAME, data, resp);
        check(resp, "access during the crossing's reset handshake did not get ERROR");
        flush_checked = 1'b1;
      end
      previous = link;
    end
    check(link == 32'h1, $sformatf("LINK 0x%h: LINK.CORE_READY not set 60 polls after the core reset", link));
    check(flush_checked, "LINK.FLUSH never read set after the core reset");

    // set at the latest at the edge before the one that captured it
    ready_time = fabric_phase_ns + fabric_period_ns * real'(x_end_cycle[0] - 3);
    $display("LINK.CORE_READY set at the latest %0.1f ns after the release of core_rst_n", ready_time - release_time);
    check(ready_time - release_time <= 2 * core_period_ns + 12 * fabric_period_ns,
          "LINK.CORE_READY set later than 2 core cycles and 12 fabric cycles after the release");
  endtask

  // core reset swept over bridged table accesses
  int sweep_errors_early;
  int sweep_errors_late;
  int sweep_okays_early;
  int sweep_okays_late;
  int sweep_unanswered;

  // The core half cannot have answered before the third rising edge of core_clk after the fabric_clk edge that
  // ends the access's first data-phase cycle, because req rises no earlier than that edge and then passes two
  // synchronizer stages before the flip-flop that raises ack.
  real answer_time;
  bit  answer_known;

  task automatic answer_watch();
    answer_known = 1'b0;
    fork
      begin
        wait (ahb_hsel && ahb_htrans[1] && ahb_hready);
        repeat (2) begin
          @(posedge fabric_clk);
        end
        repeat (3) begin
          @(posedge core_clk);
        end
        answer_time = $realtime;
        answer_known = 1'b1;
      end
    join_none
  endtask

  // fabric cycles after which both clocks repeat their phases
  function automatic int clock_pattern_cycles();
    longint core_ps;
    longint fabric_ps;
    core_ps = longint'(core_period_ns * 1000.0);
    fabric_ps = longint'(fabric_period_ns * 1000.0);
    for (int n = 1; n < 1000; n++) begin
      if ((fabric_ps * n) % core_ps == 0) begin
        return n;
      end
    end
    return 1;
  endfunction

  // every access of a sweep starts from an idle crossing at the same phase of both clocks, so only the reset
  // point moves; one whole clock pattern of idle cycles lets the last access's acknowledge fall first
  task automatic sweep_align();
    fabric_align();
    fabric_cycles(clock_pattern_cycles());
    while (fabric_cycle % clock_pattern_cycles() != 0) begin
      fabric_step();
    end
  endtask

  // an access the core half had answered may end with OKAY and its data, any other ends with ERROR by the
  // fifth fabric edge after the assertion
  task automatic core_reset_point(input int word, input logic write, input logic [31:0] value, input real delay_ns,
                                  input real span_ns);
    string kind;
    string outcome;
    logic resp;
    bit late;
    kind = write ? "write" : "read";
    late = (delay_ns >= span_ns / 2.0);
    sweep_align();
    core_reset_into_access(delay_ns);
    answer_watch();
    xfer_clear();
    if (write) begin
      xfer_write(table_address(word), value);
    end else begin
      xfer_read(table_address(word));
    end
    ahb_run();
    wait (background_done);
    wait (answer_known);
    resp = x_resp[0];
    if (reset_time < answer_time) begin
      sweep_unanswered++;
    end

    if (!x_done[0] || reset_cycle >= x_end_cycle[0]) begin
      fail($sformatf("core reset %0.1f ns into a bridged %s came after its end", delay_ns, kind));
      outcome = "not in flight";
    end else if (resp) begin
      check(x_end_cycle[0] - reset_cycle <= 5,
            $sformatf("core reset %0.1f ns into a bridged %s: ERROR completed at the %0d-th fabric edge", delay_ns,
                      kind, x_end_cycle[0] - reset_cycle));
      outcome = $sformatf("ERROR at fabric edge %0d", x_end_cycle[0] - reset_cycle);
      if (late) begin
        sweep_errors_late++;
      end else begin
        sweep_errors_early++;
      end
    end else begin
      check(reset_time >= answer_time,
            $sformatf("core reset %0.1f ns into a bridged %s: OKAY, %0.1f ns before the core half could have answered",
                      delay_ns, kind, answer_time - reset_time));
      if (!write) begin
        check(((x_rdata[0] ^ value) & table_mask(word)) == 0,
              $sformatf("core reset %0.1f ns into a bridged read of 0x%04h: OKAY with 0x%h, expected 0x%h", delay_ns,
                        table_address(word), x_rdata[0], value));
      end
      outcome = write ? "OKAY" : $sformatf("OKAY with 0x%h", x_rdata[0]);
      if (late) begin
        sweep_okays_late++;
      end else begin
        sweep_okays_early++;
      end
    end
    $display("core reset %0.1f ns into a bridged %s of 0x%04h: %s", delay_ns, kind, table_address(word), outcome);
    core_reset_recover();

    // a write answered before the reset has taken effect; one ended with ERROR leaves only its own word undefined
    if (write) begin
      xfer_clear();
      xfer_read(table_address(word));
      if (resp) begin
        xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "word of a write ended by the core reset");
      end else begin
        xfer_expect(CHECK_VALUE, value, table_mask(word), "write answered before the core reset");
      end
      xfer_read(table_address(word + 1));
      xfer_expect(CHECK_VALUE, table_word(word + 1), table_mask(word + 1), "word beside a write at the core reset");
      ahb_run();
      write_ok(table_address(word), table_word(word));
    end
  endtask

  // The first point falls in the address phase and the last in the final wait state of an undisturbed access.
  // The step divides neither clock period, so the points meet both clocks at many phases, and none of the first 43
  // lands on a clock edge.
  task automatic core_reset_sweep(input int first, input logic write);
    string kind;
    real span_ns;
    real delay_ns;
    real step_ns;
    int points;
    kind = write ? "write" : "read";
    sweep_errors_early = 0;
    sweep_errors_late = 0;
    sweep_okays_early = 0;
    sweep_okays_late = 0;
    sweep_unanswered = 0;

    sweep_align();
    xfer_clear();
    if (write) begin
      xfer_write(table_address(first), table_word(first));
      xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "bridged write before the sweep");
    end else begin
      xfer_read(table_address(first));
      xfer_expect(CHECK_VALUE, table_word(first), table_mask(first), "bridged read before the sweep");
    end
    ahb_run();
    span_ns = fabric_period_ns * (real'(x_waits[0]) + 1.75);

    step_ns = 7.3;
    delay_ns = 1.1;
    points = 0;
    while (delay_ns < span_ns) begin
      core_reset_point(first + points, write, write ? ~table_word(first + points) : table_word(first + points),
                       delay_ns, span_ns);
      delay_ns += step_ns;
      points++;
    end

    // tables keep their contents through every reset
    for (int i = first; i <= first + points; i++) begin
      xfer_clear();
      xfer_read(table_address(i));
      xfer_expect(CHECK_VALUE, table_word(i), table_mask(i), "table word after the core reset sweep");
      ahb_run();
    end

    $display("INFO core reset swept over a bridged %s of %0.1f ns in %0d points: ERROR at %0d early and %0d late, %s",
             kind, span_ns, points, sweep_errors_early, sweep_errors_late,
             $sformatf("OKAY at %0d early and %0d late, %0d before the core half could answer, fabric_clk at %0.3f ns",
                       sweep_okays_early, sweep_okays_late, sweep_unanswered, fabric_phase_ns));
    check(sweep_errors_early >= 1, $sformatf("no early core reset ended the bridged %s with ERROR", kind));
    check(sweep_okays_late >= 1, $sformatf("no late core reset let the bridged %s end with OKAY", kind));
  endtask

  task automatic test_core_reset();
    int split;
    logic [31:0] data;

    load_case("converge");
    load_frame(0);
    program_config();
    write_ok(ADDR_IRQ_ENABLE, 32'h1);

    // reset in the middle of table loading, with pixels offered
    split = 700;
    load_tables(0, split);
    send_pixels_background(0, 200);
    core_reset_during_access(table_address(split), 1'b1, table_word(split), 2);
    check_while_core_reset();
    core_cycles(7);
    core_reset_release_at_fabric_step();
    access_after_core_release(table_address(split), table_word(split));
    check_reset_values();
    program_config();
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    load_tables(split + 1, INDEX_WORDS + BANK_WORDS);
    wait (!stream_busy);

    // a full track, left with its interrupt pending
    write_ok(ADDR_CTRL, 32'h3);
    send_frame(0);
    check(load_expect(0), "converge has no expect0.hex");
    wait_pose_done(200000);
    read_result();
    compare_result("converge before core reset");

    // the same frame again, reset in the middle of its track and of a read
    send_frame(0);
    send_pixels_background(0, 60);
    core_cycles(300);
    read_ok(ADDR_STATUS, data);
    check(data[0] == 1'b1, "STATUS.BUSY not set during the second track");
    check(irq_pose_done === 1'b1, "irq_pose_done not pending before the core reset");
    core_reset_during_access(ADDR_RESULT_TRACK, 1'b0, 32'h0, 3);
    check_while_core_reset();
    core_cycles(20);

    // LINK polled every cycle from the release
    core_reset_release_at_fabric_step();
    link_after_core_release();
    check(irq_pose_done === 1'b0, "irq_pose_done high after the core reset");
    check_reset_values();
    wait (!stream_busy);

    // tables and point buffer kept; the intake waits for depth_sof
    program_config();
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_CTRL, 32'h3);
    load_frame(0);
    send_pixels(frame_pixels - 30, 30);
    send_pixels(0, frame_pixels);
    wait_pose_done(200000);
    read_result();
    compare_result("converge after core reset");

    // scan_mode takes core_rst_n past the synchronizer, so the stream is ready two edges after the release
    scan_mode = 1'b1;
    @(posedge core_clk);
    #(core_period_ns * 0.61);
    core_reset_assert();
    core_cycles(4);
    core_reset_release();
    core_cycles(3);
    check(depth_ready === 1'b1, "depth_ready low 3 edges after a core reset with scan_mode set");
    scan_mode = 1'b0;
    wait_core_ready(100);
    check_reset_values();

    // core reset at every point of a bridged read and of a bridged write
    core_reset_sweep(INDEX_WORDS + 64, 1'b0);
    core_reset_sweep(INDEX_WORDS + 576, 1'b1);

    // A core reset at each of 30 cycles from the end of a frame, which covers every cycle of a point
    // interval while the short ties track issues points, each followed by a whole track. A pipeline flag
    // that the reset left set would add a point to the next track.
    start_case("ties");
    for (int offset = 0; offset < 30; offset++) begin
      send_frame(0);
      core_cycles(offset);
      core_reset_assert();
      core_cycles(4);
      core_reset_release();
      wait_core_ready(100);
      program_config();
      write_ok(ADDR_IRQ_ENABLE, 32'h1);
      write_ok(ADDR_CTRL, 32'h3);
      send_frame(0);
      check(load_expect(0), "ties has no expect0.hex");
      wait_pose_done(200000);
      read_result();
      compare_result($sformatf("ties after a core reset %0d cycles after a frame", offset));
    end
  endtask

  // a one-cycle fabric reset some cycles into access A, then read B at once; the idle cycles before A
  // move the core clock's phase by 7.5 ns a cycle against the pulse
  task automatic fabric_pulse_during_access(input int idle, input int delay, input logic write,
                                            input logic [15:0] addr_a, input logic [15:0] addr_b,
                                            input logic [31:0] value_b, input logic [31:0] mask_b);
    logic [31:0] data;
    logic resp;
    fabric_align();
    fabric_cycles(idle);
    fabric_reset_after(delay);
    xfer_clear();
    if (write) begin
      xfer_write(addr_a, 32'h1);
    end else begin
      xfer_read(addr_a);
    end
    ahb_run();
    wait (background_done);
    fabric_reset_release();
    ahb_read(addr_b, data, resp);
    if (resp || ((data ^ value_b) & mask_b) != 0) begin
      fail($sformatf("one-cycle fabric reset %0d cycles into access A (%0d idle): read B returned 0x%h, ERROR %0d",
                     delay, idle, data, resp));
    end
  endtask

  // fabric reset swept over a bridged table write
  int fabric_sweep_kept;
  int fabric_sweep_taken;

  // edges counted from the one that takes the next transfer's address phase
  task automatic fabric_reset_into_access(input int edges, input real offset_ns);
    background_done = 1'b0;
    fork
      begin
        wait (ahb_hsel && ahb_htrans[1] && ahb_hready);
        repeat (edges) begin
          @(posedge fabric_clk);
        end
        #(offset_ns);
        fabric_rst_n = 1'b0;
        background_done = 1'b1;
      end
    join_none
  endtask

  // a one-cycle fabric reset some edges and offset_ns into a write, then the word beside it and the word itself
  task automatic fabric_reset_point(input int word, input int edges, input real offset_ns);
    logic [31:0] value;
    logic [31:0] mask;
    string point;
    value = ~table_word(word);
    mask = table_mask(word);
    point = $sformatf("fabric reset %0.1f ns after edge %0d of a bridged write of 0x%04h", offset_ns, edges,
                      table_address(word));
    sweep_align();
    fabric_reset_into_access(edges, offset_ns);
    xfer_clear();
    xfer_write(table_address(word), value);
    ahb_run();
    wait (background_done);
    check(!x_done[0], {point, ": came after its end"});
    fabric_reset_release();

    xfer_clear();
    xfer_read(table_address(word + 1));
    xfer_expect(CHECK_VALUE, table_word(word + 1), table_mask(word + 1), {point, ": word beside it"});
    xfer_read(table_address(word));
    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, point);
    ahb_run();
    if (((x_rdata[1] ^ value) & mask) == 0) begin
      fabric_sweep_taken++;
      $display("%s: taken", point);
      write_ok(table_address(word), table_word(word));
    end else if (((x_rdata[1] ^ table_word(word)) & mask) == 0) begin
      fabric_sweep_kept++;
      $display("%s: not taken", point);
    end else begin
      fail($sformatf("%s: the word read 0x%h, neither its old value 0x%h nor the written 0x%h", point, x_rdata[1],
                     table_word(word), value));
    end
  endtask

  // fabric_rst_n is timed as a clocked input with 9 ns of input delay, so the reset is asserted 1.3, 4.8 and
  // 8.4 ns after each edge of the access, which puts it on both sides of the core edges that follow
  task automatic fabric_reset_sweep(input int first);
    real offsets [3];
    int waits;
    int points;
    offsets = '{1.3, 4.8, 8.4};
    fabric_sweep_kept = 0;
    fabric_sweep_taken = 0;

    sweep_align();
    xfer_clear();
    xfer_write(table_address(first), table_word(first));
    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "bridged write before the fabric reset sweep");
    ahb_run();
    waits = x_waits[0];

    wait_limit_on = 1'b0;
    points = 0;
    for (int edges = 1; edges <= waits; edges++) begin
      foreach (offsets[k]) begin
        fabric_reset_point(first + points, edges, offsets[k]);
        points++;
      end
    end
    wait_limit_on = 1'b1;

    for (int i = first; i <= first + points; i++) begin
      xfer_clear();
      xfer_read(table_address(i));
      xfer_expect(CHECK_VALUE, table_word(i), table_mask(i), "table word after the fabric reset sweep");
      ahb_run();
    end

    $display("INFO fabric reset swept over a bridged write with %0d wait states in %0d points: taken at %0d, %s",
             waits, points, fabric_sweep_taken,
             $sformatf("not taken at %0d, fabric_clk at %0.3f ns", fabric_sweep_kept, fabric_phase_ns));
    check(fabric_sweep_kept >= 1, "no fabric reset left the bridged write without effect");
    check(fabric_sweep_taken >= 1, "no fabric reset let the bridged write take effect");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    logic [31:0] value_a;
    logic [31:0] value_b;
    int bank_a;
    int bank_b;
    int cycles;

    start_case("converge");

    // a local register answers in the first cycle out of reset
    fabric_reset_assert();
    fabric_cycles(3);
    fabric_reset_release();
    xfer_clear();
    xfer_read(ADDR_ID);
    ahb_run();
    check(x_done[0] && !x_resp[0] && x_rdata[0] == ID_VALUE && x_waits[0] == 0,
          "ID read in the first cycle after the fabric reset");

    // table reads are the slowest core accesses, so they leave the widest window for a stale acknowledge
    bank_a = INDEX_WORDS;
    bank_b = INDEX_WORDS + 1;
    while (bank_b < INDEX_WORDS + BANK_WORDS
           && ((table_word(bank_a) ^ table_word(bank_b)) & table_mask(bank_a)) == 0) begin
      bank_b++;
    end
    check(bank_b < INDEX_WORDS + BANK_WORDS, "no two different bank words in the case");
    wait_limit_on = 1'b0;
    for (int idle = 0; idle < 5; idle++) begin
      for (int delay = 1; delay <= 8; delay++) begin
        fabric_pulse_during_access(idle, delay, 1'b0, table_address(bank_a), table_address(bank_b),
                                   table_word(bank_b), table_mask(bank_b));
        fabric_pulse_during_access(idle, delay, 1'b0, table_address(bank_b), table_address(bank_a),
                                   table_word(bank_a), table_mask(bank_a));
      end
    end
    wait_limit_on = 1'b1;

    value_a = config_readback(2, config_words[2]);
    value_b = config_readback(3, config_words[3]);
    check(value_a != value_b, "DEPTH and CENTER of the case are equal");

    check(load_expect(0), "converge has no expect0.hex");
    send_frame(0);
    check_busy();

    // one-cycle resets at every point of a bridged access, while the core tracks
    wait_limit_on = 1'b0;
    for (int idle = 0; idle < 5; idle++) begin
      for (int delay = 1; delay <= 8; delay++) begin
        fabric_pulse_during_access(idle, delay, 1'b0, ADDR_DEPTH, ADDR_CENTER, value_b, 32'hFFFFFFFF);
        fabric_pulse_during_access(idle, delay, 1'b1, ADDR_IRQ_ENABLE, ADDR_DEPTH, value_a, 32'hFFFFFFFF);
      end
    end
    read_ok(ADDR_STATUS, data);
    check(data[0] == 1'b1, "track ended before the fabric reset checks; the case is too short for them");

    // a longer reset over the end of the track, with a read in flight
    fabric_align();
    fabric_reset_after(3);
    xfer_clear();
    xfer_read(ADDR_RESULT_TRACK);
    ahb_run();
    wait (background_done);
    cycles = 0;
    while (depth_ready !== 1'b1 && cycles < 400000) begin
      core_step();
      cycles++;
    end
    check(depth_ready === 1'b1, "track did not end while the fabric was in reset");
    core_cycles(20);
    fabric_reset_release();
    irq_expected_after(3, 1'b1, "irq_pose_done not shown again 3 cycles after the fabric reset");
    xfer_clear();
    xfer_read(ADDR_RESULT_TRACK);
    ahb_run();
    wait (background_done);
    check(x_done[0] && !x_resp[0] && x_rdata[0] == expect_words[14],
          $sformatf("first read after the fabric reset returned 0x%h", x_rdata[0]));
    $display("first bridged read after the fabric reset: %0d wait states", x_waits[0]);
    wait_limit_on = 1'b1;

    read_result();
    compare_result("converge across fabric resets");
    clear_events(result_words[17]);

    // a reset at many points of a bridged write, each followed by an access in the first cycle out of reset
    fabric_reset_sweep(INDEX_WORDS + 1152);
  endtask

  // protocol
  int sequences;
  int straddled;

  task automatic test_protocol();
    logic [31:0] data;
    logic [31:0] saved;
    logic resp;
    logic [15:0] unmapped [20];
    logic [15:0] readonly [10];
    int index_probe;
    int bank_probe;

    // reset values and register fields
    check_reset_values();

    // IDLE and BUSY with hsel, a transfer without hsel, a read straight after IDLE
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, 32'h3, 3'd2, TRANS_IDLE, 1'b1, 0);
    xfer_add(ADDR_CTRL, 1'b1, 32'h3, 3'd2, TRANS_BUSY, 1'b1, 0);
    xfer_add(ADDR_CTRL, 1'b1, 32'h3, 3'd2, TRANS_NONSEQ, 1'b0, 0);
    xfer_add(ADDR_ID, 1'b0, 32'h0, 3'd2, TRANS_IDLE, 1'b1, 0);
    xfer_read(ADDR_ID);
    xfer_add(ADDR_ID, 1'b0, 32'h0, 3'd2, TRANS_IDLE, 1'b1, 0);
    xfer_read(ADDR_FRAME);
    ahb_run();
    for (int k = 0; k < 4; k++) begin
      check(x_done[k] && !x_resp[k] && x_waits[k] == 0, $sformatf("idle transfer %0d not a zero-wait OKAY", k));
    end
    check(x_rdata[4] == ID_VALUE && !x_resp[4] && x_waits[4] == 0, "ID read after IDLE");
    check(x_rdata[6] == 32'hEF && !x_resp[6] && x_waits[6] >= 1, "FRAME read after IDLE");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after IDLE, BUSY and unselected writes");

    // another slave's wait states hold our address phase
    xfer_clear();
    xfer_add(16'h0000, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 3);
    xfer_read(ADDR_FRAME);
    xfer_add(16'h0000, 1'b1, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 2);
    xfer_read(ADDR_ID);
    xfer_write(ADDR_GATE_FLOOR, 32'h15);
    xfer_add(16'h0000, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 4);
    xfer_read(ADDR_GATE_FLOOR);
    ahb_run();
    check(!x_resp[1] && x_rdata[1] == 32'hEF, "FRAME read behind another slave's wait states");
    check(!x_resp[3] && x_rdata[3] == ID_VALUE, "ID read behind another slave's wait states");
    check(!x_resp[6] && x_rdata[6] == 32'h15, "GATE_FLOOR read behind another slave's wait states");
    write_ok(ADDR_GATE_FLOOR, 32'h0);

    // two-cycle errors with no effect
    unmapped = '{16'h0008, 16'h000C, 16'h0030, 16'h003C, 16'h0054, 16'h0058, 16'h005C, 16'h00B0, 16'h00BC,
                 16'h00FC, 16'h0100, 16'h0110, 16'h0FFC, 16'h1010, 16'h3FFC, 16'h5000, 16'h7FFC, 16'hA000,
                 16'hC010, 16'hFFFC};
    foreach (unmapped[k]) begin
      read_error(unmapped[k], "an unmapped address");
      write_error(unmapped[k], 32'hFFFFFFFF, "an unmapped address");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        xfer_clear();
        xfer_add(ADDR_IRQ_ENABLE, 1'b1, 32'h1, 3'(size), TRANS_NONSEQ, 1'b1, 0);
        xfer_add(ADDR_FRAME, 1'b0, 32'h0, 3'(size), TRANS_NONSEQ, 1'b1, 0);
        xfer_add(ADDR_ID, 1'b0, 32'h0, 3'(size), TRANS_NONSEQ, 1'b1, 0);
        ahb_run();
        for (int k = 0; k < 3; k++) begin
          check(x_resp[k], $sformatf("size %0d transfer %0d did not get ERROR", size, k));
        end
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_error(ADDR_IRQ_ENABLE + 16'(offset), 32'h1, "a misaligned address");
      write_error(ADDR_CTRL + 16'(offset), 32'h3, "a misaligned address");
      read_error(ADDR_FRAME + 16'(offset), "a misaligned address");
      read_error(ADDR_ID + 16'(offset), "a misaligned address");
      write_error(ADDR_INDEX + 16'(offset), 32'h0, "a misaligned address");
    end
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused writes");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after refused writes");

    // read-only registers ignore writes
    readonly = '{ADDR_ID, ADDR_LINK, ADDR_STATUS, ADDR_TRACK_COUNT, ADDR_PERF_POINT, ADDR_PERF_ITER,
                 ADDR_PERF_TRACK, ADDR_RESULT_STATUS, ADDR_RESULT_RESIDUAL, ADDR_RESULT_TRACK};
    foreach (readonly[k]) begin
      write_ok(readonly[k], 32'hFFFFFFFF);
    end
    for (int j = 0; j < 12; j++) begin
      write_ok(expect_address(j), 32'h00001234);
    end
    check_reset_values();

    // field widths of the read-write registers
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      write_ok(config_address(i), 32'hFFFFFFFF);
      read_expect(config_address(i), config_readback(i, 32'hFFFFFFFF), config_names[i]);
      write_ok(config_address(i), 32'h0);
      read_expect(config_address(i), 32'h0, config_names[i]);
    end
    write_ok(ADDR_CTRL, 32'hFFFFFFFF);
    read_expect(ADDR_CTRL, 32'h3, "CTRL");
    write_ok(ADDR_CTRL, 32'h0);
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
    read_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);

    // tables
    load_case("converge");
    program_config();
    load_tables(0, INDEX_WORDS + BANK_WORDS);
    check_tables(37);

    // back-to-back transfers, errors among them
    index_probe = 6;
    xfer_clear();
    xfer_write(ADDR_ITER_LIMIT, 32'h5);
    xfer_read(ADDR_ITER_LIMIT);
    xfer_read(ADDR_LINK);
    xfer_read(16'h0030);
    xfer_read(ADDR_ITER_LIMIT);
    xfer_write(ADDR_GATE_MULT, 32'h21);
    xfer_write(ADDR_PIVOT_FLOOR, 32'h1234);
    xfer_read(ADDR_GATE_MULT);
    xfer_read(ADDR_ID);
    xfer_add(ADDR_ID, 1'b0, 32'h0, 3'd1, TRANS_NONSEQ, 1'b1, 0);
    xfer_read(ADDR_PIVOT_FLOOR);
    xfer_write(table_address(index_probe), 32'h5A5A_0A5A);
    xfer_read(table_address(index_probe));
    xfer_write(ADDR_ITER_LIMIT + 16'h2, 32'h7);
    xfer_read(ADDR_ITER_LIMIT);
    ahb_run();
    check(!x_resp[0] && !x_resp[1] && x_rdata[1] == 32'h5, "back-to-back write and read of ITER_LIMIT");
    check(!x_resp[2] && x_rdata[2] == 32'h1, "back-to-back LINK read");
    check(x_resp[3], "back-to-back unmapped read did not get ERROR");
    check(!x_resp[4] && x_rdata[4] == 32'h5, "ITER_LIMIT read after an ERROR");
    check(!x_resp[7] && x_rdata[7] == 32'h21, "back-to-back GATE_MULT");
    check(!x_resp[8] && x_rdata[8] == ID_VALUE, "back-to-back ID");
    check(x_resp[9], "halfword ID read did not get ERROR");
    check(!x_resp[10] && x_rdata[10] == 32'h1234, "PIVOT_FLOOR read after an ERROR");
    check(!x_resp[12] && ((x_rdata[12] ^ 32'h5A5A_0A5A) & table_mask(index_probe)) == 0,
          "back-to-back table write and read");
    check(x_resp[13], "misaligned write did not get ERROR");
    check(!x_resp[14] && x_rdata[14] == 32'h5, "ITER_LIMIT after a misaligned write");
    for (int k = 0; k < x_count; k++) begin
      check(x_done[k], "back-to-back transfer not completed");
    end
    program_config();
    write_ok(table_address(index_probe), table_word(index_probe));

    // a track: table and pose writes refused, TRACK_EN cleared while it runs
    bank_probe = INDEX_WORDS + 517;
    check(load_expect(0), "converge has no expect0.hex");
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_CTRL, 32'h3);
    send_frame(0);
    check_busy();
    write_error(table_address(index_probe), ~table_word(index_probe), "an index word while busy");
    read_error(table_address(index_probe), "an index word while busy");
    write_error(table_address(bank_probe), ~table_word(bank_probe), "a bank word while busy");
    read_error(table_address(bank_probe), "a bank word while busy");
    write_error(ADDR_POSE_R, 32'h1111, "POSE_R00 while busy");
    write_error(ADDR_POSE_R + 16'd20, 32'h2222, "POSE_R12 while busy");
    write_error(ADDR_POSE_T + 16'd8, 32'h3333, "POSE_T2 while busy");
    read_ok(ADDR_POSE_R, data);
    write_ok(ADDR_CTRL, 32'h1);
    read_ok(ADDR_STATUS, data);
    check(data[0] == 1'b1, "track ended during the busy checks; the case is too short for them");
    wait_pose_done(200000);
    read_result();
    compare_result("converge with refused writes");
    for (int i = 0; i < 9; i++) begin
      read_expect(ADDR_POSE_R + 16'(4 * i), result_words[i], "running pose after the track");
    end
    for (int i = 0; i < 3; i++) begin
      read_expect(ADDR_POSE_T + 16'(4 * i), result_words[9 + i], "running pose after the track");
    end
    read_ok(table_address(index_probe), data);
    check(((data ^ table_word(index_probe)) & table_mask(index_probe)) == 0, "index word changed while busy");
    read_ok(table_address(bank_probe), data);
    check(((data ^ table_word(bank_probe)) & table_mask(bank_probe)) == 0, "bank word changed while busy");

    // TRACK_EN was cleared: the next frame is taken and not tracked
    send_frame(0);
    core_cycles(50);
    read_expect(ADDR_TRACK_COUNT, 32'h1, "TRACK_COUNT after an untracked frame");
    read_ok(ADDR_STATUS, data);
    check(data == (expect_words[16] & 32'hFFFFFFFE), $sformatf("STATUS 0x%h after an untracked frame", data));
    check(depth_ready === 1'b1, "depth_ready low after an untracked frame");

    // frame rules and intake events, on frames of one line
    write_ok(ADDR_FRAME, 32'h0);
    write_ok(ADDR_STRIDE, 32'h0);
    write_ok(ADDR_DEPTH, 32'h7FFF0001);
    core_align();
    send_pixel(pixel_word(16'd900, 2'b00, 1'b1, 1'b0));
    for (int k = 0; k < 3; k++) begin
      send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b0));
    end
    stream_idle();
    read_ok(ADDR_STATUS, data);
    check(data[1] == 1'b1, "STATUS.IN_FRAME not set inside a frame");

    // clearing INTAKE_EN abandons the frame with no event; pixels before the next depth_sof are dropped
    write_ok(ADDR_CTRL, 32'h0);
    read_ok(ADDR_STATUS, data);
    check(data[1] == 1'b0, "STATUS.IN_FRAME set after CTRL.INTAKE_EN was cleared");
    read_expect(ADDR_EVENTS, expect_words[17], "EVENTS after a frame abandoned by CTRL.INTAKE_EN");
    write_ok(ADDR_CTRL, 32'h1);
    core_align();
    for (int k = 0; k < 4; k++) begin
      send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b0));
    end
    send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b1));
    stream_idle();
    read_ok(ADDR_STATUS, data);
    check(data[25:16] == expect_words[16][25:16] && data[1:0] == 2'b00,
          $sformatf("STATUS 0x%h after pixels with no depth_sof", data));
    read_expect(ADDR_EVENTS, expect_words[17], "EVENTS after pixels with no depth_sof");

    // a frame cut by depth_sof
    core_align();
    send_pixel(pixel_word(16'd900, 2'b00, 1'b1, 1'b0));
    for (int k = 0; k < 3; k++) begin
      send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b0));
    end
    core_align();
    send_pixel(pixel_word(16'd900, 2'b00, 1'b1, 1'b0));
    for (int k = 0; k < 8; k++) begin
      send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b0));
    end
    send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b1));
    stream_idle();
    read_ok(ADDR_STATUS, data);
    check(data[25:16] == 10'd10 && data[1:0] == 2'b00, $sformatf("STATUS 0x%h after a 10-point frame", data));
    read_expect(ADDR_EVENTS, expect_words[17] | 32'h2, "EVENTS after a frame cut by depth_sof");
    core_align();
    send_pixel(pixel_word(16'd900, 2'b00, 1'b1, 1'b0));
    for (int k = 0; k < 598; k++) begin
      send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b0));
    end
    send_pixel(pixel_word(16'd900, 2'b00, 1'b0, 1'b1));
    stream_idle();
    read_ok(ADDR_STATUS, data);
    check(data[25:16] == 10'd512 && data[1:0] == 2'b00, $sformatf("STATUS 0x%h after a 600-pixel frame", data));

    // EVENTS is write-one-to-clear; the interrupt follows POSE_DONE and its enable
    read_expect(ADDR_EVENTS, 32'h7, "EVENTS after an overflowing frame");
    write_ok(ADDR_EVENTS, 32'h0);
    read_expect(ADDR_EVENTS, 32'h7, "EVENTS after writing 0");
    write_ok(ADDR_EVENTS, 32'h2);
    read_expect(ADDR_EVENTS, 32'h5, "EVENTS after clearing SHORT_FRAME");
    write_ok(ADDR_EVENTS, 32'hFFFFFFFC);
    read_expect(ADDR_EVENTS, 32'h1, "EVENTS after clearing OVERFLOW");
    check(irq_pose_done === 1'b1, "irq_pose_done low with POSE_DONE and its enable set");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    fabric_cycles(4);
    check(irq_pose_done === 1'b0, "irq_pose_done high with its enable clear");
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    fabric_cycles(4);
    check(irq_pose_done === 1'b1, "irq_pose_done low after its enable was set again");
    clear_events(32'h1);
    read_expect(ADDR_EVENTS, 32'h0, "EVENTS after clearing POSE_DONE");

    // result read across the end of a track: a frame with no point from an identity pose
    for (int i = 0; i < 12; i++) begin
      write_ok(ADDR_POSE_R + 16'(4 * i), (i < 9 && i % 4 == 0) ? 32'h4000 : 32'h0);
    end
    write_ok(ADDR_CTRL, 32'h3);
    sequences = 0;
    straddled = 0;
    background_done = 1'b0;
    fork
      begin
        core_align();
        send_pixel(pixel_word(16'd900, 2'b01, 1'b1, 1'b0));
        for (int k = 0; k < 3; k++) begin
          send_pixel(pixel_word(16'd900, 2'b01, 1'b0, 1'b0));
        end
        stream_idle();
        wait (sequences == 1);
        core_align();
        send_pixel(pixel_word(16'd900, 2'b01, 1'b0, 1'b1));
        stream_idle();
        background_done = 1'b1;
      end
    join_none
    begin
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] words [12];
      forever begin
        read_ok(ADDR_RESULT_TRACK, count_before);
        sequences++;
        for (int j = 0; j < 12; j++) begin
          read_ok(expect_address(j), words[j]);
        end
        read_ok(ADDR_RESULT_TRACK, count_after);
        if (count_before != count_after) begin
          straddled++;
          continue;
        end
        for (int j = 0; j < 12; j++) begin
          logic [31:0] expected;
          if (count_after == 32'h1) begin
            expected = expect_words[j];
          end else begin
            expected = (j < 9 && j % 4 == 0) ? 32'h4000 : 32'h0;
          end
          check(words[j] == expected, $sformatf("%s 0x%h in a consistent read of result %0d",
                                                expect_names[j], words[j], count_after));
        end
        if (count_after == 32'h2) begin
          break;
        end
        check(sequences < 10, "second result not seen");
        if (sequences >= 10) begin
          break;
        end
      end
    end
    wait (background_done);
    $display("result read %0d times, %0d across the end of the track", sequences, straddled);
    check(straddled >= 1, "no result read spanned the end of the track");
    read_expect(ADDR_RESULT_STATUS, 32'h17, "RESULT_STATUS of a frame with no point");
    read_expect(ADDR_RESULT_RESIDUAL, 32'h0, "RESULT_RESIDUAL of a frame with no point");
    read_expect(ADDR_TRACK_COUNT, 32'h2, "TRACK_COUNT");
    wait_pose_done(1000);
    clear_events(32'h1);
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  // track budget
  localparam int SETUP_WORDS = 64;
  localparam longint TRACK_START_CYCLES = 19;
  localparam longint ITERATION_FIXED_CYCLES = 281;
  localparam logic [31:0] BUDGET_MASK = 32'h0001FFFF;

  logic [31:0] setup_words [SETUP_WORDS];
  logic [31:0] midtrack_words [2];
  logic [31:0] setup_budget = 32'h0;
  int          track_points = 0;

  function automatic string register_name(input logic [15:0] addr);
    if (addr == ADDR_TRACK_BUDGET) begin
      return "TRACK_BUDGET";
    end
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (config_address(i) == addr) begin
        return config_names[i];
      end
    end
    return $sformatf("register 0x%04h", addr);
  endfunction

  task automatic write_named(input logic [15:0] addr, input logic [31:0] data, input string name);
    xfer_clear();
    xfer_write(addr, data);
    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, name);
    ahb_run();
  endtask

  // A budget case on the tables that the run's own test left loaded starts without loading them again, which
  // saves a third of a millisecond. A sample of the words is read back instead.
  task automatic resume_case(input string name);
    logic [31:0] index_before [INDEX_WORDS];
    logic [31:0] bank_before [BANK_WORDS];
    bit same;
    index_before = index_words;
    bank_before = bank_words;
    load_case(name);
    same = 1'b1;
    for (int i = 0; i < INDEX_WORDS; i++) begin
      same &= (index_words[i] == index_before[i]);
    end
    for (int i = 0; i < BANK_WORDS; i++) begin
      same &= (bank_words[i] == bank_before[i]);
    end
    core_reset_pulse();
    program_config();
    if (same) begin
      check_tables(61);
    end else begin
      load_tables(0, INDEX_WORDS + BANK_WORDS);
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_CTRL, 32'h3);
    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after the core reset");
  endtask

  // registers that a case writes before a frame, as address and value pairs
  task automatic run_setup(input int number);
    string path;
    int words;
    logic [15:0] addr;
    path = case_file(case_name, $sformatf("setup%0d.hex", number));
    words = count_words(path);
    if (words < 0) begin
      return;
    end
    check(words > 0 && words % 2 == 0 && words <= SETUP_WORDS, {path, " is not a list of address and value pairs"});
    $readmemh(path, setup_words);
    for (int k = 0; k + 1 < words; k += 2) begin
      addr = setup_words[k][15:0];
      write_named(addr, setup_words[k + 1], $sformatf("%s before frame%0d", register_name(addr), number));
      if (addr == ADDR_TRACK_BUDGET) begin
        setup_budget = setup_words[k + 1];
        read_expect(ADDR_TRACK_BUDGET, setup_budget & BUDGET_MASK, $sformatf("TRACK_BUDGET before frame%0d", number));
      end
    end
  endtask

  // first core cycle of iteration k of the track after frame_end, while every solve takes its full length
  function automatic longint iteration_start(input int k);
    return frame_end + TRACK_START_CYCLES + longint'(k) * (5 * longint'(track_points) + ITERATION_FIXED_CYCLES);
  endfunction

  task automatic wait_core_cycle(input longint cycle);
    while (core_cycle < cycle) begin
      core_step();
    end
  endtask

  // The write is issued in the middle of iteration k and must complete well before the iteration's last
  // cycles, where the track decides whether to go on.
  task automatic midtrack_write(input int number);
    string path;
    int k;
    longint issued;
    path = case_file(case_name, $sformatf("midtrack%0d.hex", number));
    if (count_words(path) < 0) begin
      return;
    end
    check(count_words(path) == 2, {path, " is not one iteration and one value"});
    $readmemh(path, midtrack_words);
    k = int'(midtrack_words[0]);
    wait_core_cycle((iteration_start(k) + iteration_start(k + 1)) / 2 - 20);
    issued = core_cycle;
    write_named(ADDR_TRACK_BUDGET, midtrack_words[1], $sformatf("TRACK_BUDGET during iteration %0d", k));
    $display("TRACK_BUDGET 0x%h written during iteration %0d, core cycles %0d to %0d of the track", midtrack_words[1],
             k, issued - frame_end, core_cycle - frame_end);
    check(core_cycle < iteration_start(k + 1) - 40,
          $sformatf("TRACK_BUDGET write in iteration %0d completed %0d cycles into the track, too late for its check",
                    k, core_cycle - frame_end));
  endtask

  task automatic finish_budget_frame(input int number);
    finish_frame(number);
    check(result_words[12][9] == expect_words[12][9],
          $sformatf("%s frame%0d: RESULT_STATUS.BUDGET %0d, the model gives %0d", case_name, number,
                    result_words[12][9], expect_words[12][9]));
    check(result_words[12][8:4] == expect_words[12][8:4],
          $sformatf("%s frame%0d: %0d iterations, the model gives %0d", case_name, number, result_words[12][8:4],
                    expect_words[12][8:4]));
  endtask

  task automatic run_budget_case(input string name);
    resume_case(name);
    for (int n = 0; n < case_frames; n++) begin
      run_setup(n);
      check(load_expect(n), $sformatf("%s has no expect%0d.hex", name, n));
      send_frame(n);
      frame_end = last_take_cycle;
      track_points = int'(expect_words[16][25:16]);
      midtrack_write(n);
      finish_budget_frame(n);
    end
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  // the specification's workload at ITER_LIMIT 31 with the grade's budget, then its two-iteration example
  task automatic test_budget_workload();
    string name;
    longint grade_cycles;
    longint latency;
    longint predicted;
    if (core_period_ns == 12.5) begin
      name = "budget_workload80";
      grade_cycles = 80000;
    end else if (core_period_ns == 10.0) begin
      name = "budget_workload100";
      grade_cycles = 100000;
    end else begin
      fail($sformatf("no track budget case for a core period of %0.3f ns", core_period_ns));
      return;
    end

    resume_case(name);
    run_setup(0);
    check(load_expect(0), {name, " has no expect0.hex"});
    send_frame(0);
    frame_end = last_take_cycle;
    irq_cycle = 0;
    fork
      begin
        @(posedge irq_pose_done);
        irq_cycle = core_cycle;
      end
    join_none
    finish_budget_frame(0);
    wait (irq_cycle != 0);

    latency = irq_cycle - frame_end;
    predicted = irq_latency(frame_end, longint'(expect_words[20]));
    $display("PERF_TRACK %0d with TRACK_BUDGET %0d, irq_pose_done %0d cycles after the frame's last transfer",
             result_words[20], setup_budget, latency);
    $display("FIGURE budget_irq_cycles %0d", latency);
    check(latency == predicted, $sformatf("irq_pose_done %0d cycles after the frame, the model's track of %0d cycles gives %0d",
                                          latency, expect_words[20], predicted));
    check(latency <= grade_cycles, $sformatf("irq_pose_done %0d cycles after the frame, more than the %0d of 1 ms",
                                             latency, grade_cycles));

    for (int n = 1; n < case_frames; n++) begin
      run_setup(n);
      check(load_expect(n), $sformatf("%s has no expect%0d.hex", name, n));
      send_frame(n);
      finish_budget_frame(n);
    end
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  task automatic test_budget_core_reset();
    logic [31:0] status;
    resume_case("budget_core_reset");
    run_setup(0);
    send_frame(0);
    frame_end = last_take_cycle;
    read_ok(ADDR_STATUS, status);
    track_points = int'(status[25:16]);
    wait_core_cycle(iteration_start(2) + 100);
    read_ok(ADDR_STATUS, status);
    check(status[0] == 1'b1, "STATUS.BUSY not set in the third iteration, before the core reset");
    core_reset_pulse();
    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET, first access after a core reset in mid-track");

    // the next track runs with no budget
    program_config();
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_CTRL, 32'h3);
    run_setup(1);
    check(load_expect(1), "budget_core_reset has no expect1.hex");
    send_frame(1);
    finish_budget_frame(1);
    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after the track that followed the core reset");
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  // the fabric is held in reset over two of the track's checks
  task automatic test_budget_fabric_reset();
    logic [31:0] status;
    resume_case("budget_fabric_reset");
    run_setup(0);
    check(load_expect(0), "budget_fabric_reset has no expect0.hex");
    send_frame(0);
    frame_end = last_take_cycle;
    track_points = int'(expect_words[16][25:16]);
    wait_core_cycle(iteration_start(1) + 100);
    read_ok(ADDR_STATUS, status);
    check(status[0] == 1'b1, "STATUS.BUSY not set in the second iteration, before the fabric reset");
    fabric_reset_assert();
    wait_core_cycle(iteration_start(3) + 100);
    check(depth_ready === 1'b0, "track ended while the fabric was in reset, before its budget stop");
    fabric_reset_release();
    wait_limit_on = 1'b0;
    read_ok(ADDR_STATUS, status);
    wait_limit_on = 1'b1;
    check(status[0] == 1'b1, "STATUS.BUSY not set after the fabric reset, before the budget stop");
    finish_budget_frame(0);
    read_expect(ADDR_TRACK_BUDGET, setup_budget & BUDGET_MASK, "TRACK_BUDGET after a fabric reset in mid-track");
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  // reset value, field width and decode beside the neighbouring registers
  task automatic test_budget_register();
    core_reset_pulse();
    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after a core reset");
    write_named(ADDR_TRACK_BUDGET, 32'hFFFFFFFF, "TRACK_BUDGET");
    read_expect(ADDR_TRACK_BUDGET, 32'h0001FFFF, "TRACK_BUDGET after writing all ones");
    for (int b = 0; b < 32; b++) begin
      write_named(ADDR_TRACK_BUDGET, 32'h1 << b, "TRACK_BUDGET");
      read_expect(ADDR_TRACK_BUDGET, (32'h1 << b) & BUDGET_MASK, $sformatf("TRACK_BUDGET after writing bit %0d alone", b));
    end

    xfer_clear();
    xfer_write(ADDR_TRACK_BUDGET, 32'hFFFEA5C3);
    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "TRACK_BUDGET");
    xfer_write(ADDR_STEP_EPS, 32'h12345678);
    xfer_expect(CHECK_OKAY, 32'h0, 32'h0, "STEP_EPS");
    xfer_read(ADDR_STEP_EPS);
    xfer_expect(CHECK_VALUE, 32'h12345678, 32'hFFFFFFFF, "STEP_EPS after TRACK_BUDGET");
    xfer_read(ADDR_TRACK_BUDGET);
    xfer_expect(CHECK_VALUE, 32'h0000A5C3, 32'hFFFFFFFF, "TRACK_BUDGET after STEP_EPS");
    xfer_read(ADDR_POSE_R);
    xfer_expect(CHECK_VALUE, 32'h00004000, 32'hFFFFFFFF, "POSE_R00 after TRACK_BUDGET");
    xfer_add(ADDR_TRACK_BUDGET, 1'b1, 32'h0, 3'd1, TRANS_NONSEQ, 1'b1, 0);
    xfer_expect(CHECK_ERROR, 32'h0, 32'h0, "TRACK_BUDGET halfword");
    xfer_write(ADDR_TRACK_BUDGET + 16'h2, 32'h0);
    xfer_expect(CHECK_ERROR, 32'h0, 32'h0, "TRACK_BUDGET misaligned");
    xfer_read(ADDR_TRACK_BUDGET);
    xfer_expect(CHECK_VALUE, 32'h0000A5C3, 32'hFFFFFFFF, "TRACK_BUDGET after refused writes");
    ahb_run();

    write_named(ADDR_STEP_EPS, config_reset(11), "STEP_EPS");
    write_named(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET");
    read_expect(ADDR_TRACK_BUDGET, 32'h0, "TRACK_BUDGET after writing 0");
  endtask

  // Iteration timing at the control unit: the first point after iter_start, the point interval, the end of
  // the pass after the last point and the length of each solve. It reads the control unit inside the
  // design, so it is compiled in only for runs on the RTL, with ITERATION_TIMING defined.
`ifdef ITERATION_TIMING
  localparam longint FIRST_POINT_CYCLES = 11;
  localparam longint POINT_INTERVAL_CYCLES = 5;
  localparam longint PASS_END_CYCLES = 23;
  localparam longint SOLVE_CYCLES = 250;

  longint iter_start_cycle = -1;
  longint last_point_cycle = -1;
  longint solve_start_cycle = -1;
  int points_issued = 0;

  always @(posedge core_clk) begin : iteration_timing
    if (!dut.u_control.rst_n) begin
      iter_start_cycle = -1;
      solve_start_cycle = -1;
      points_issued = 0;
    end else begin
      if (dut.u_control.tp_valid) begin
        if (!dut.u_control.busy || iter_start_cycle < 0) begin
          fail("iteration timing: a point outside a track");
        end else if (points_issued >= int'(dut.u_control.num_points)) begin
          fail($sformatf("iteration timing: point %0d of a frame of %0d points", points_issued + 1,
            dut.u_control.num_points));
        end else if (points_issued == 0) begin
          check(core_cycle - iter_start_cycle == FIRST_POINT_CYCLES,
            $sformatf("iteration timing: first point %0d cycles after iter_start, expected %0d",
              core_cycle - iter_start_cycle, FIRST_POINT_CYCLES));
        end else begin
          check(core_cycle - last_point_cycle == POINT_INTERVAL_CYCLES,
            $sformatf("iteration timing: point %0d comes %0d cycles after the one before", points_issued + 1,
              core_cycle - last_point_cycle));
        end
        points_issued++;
        last_point_cycle = core_cycle;
      end

      if (dut.u_control.pass_done) begin
        check(dut.u_control.busy && points_issued != 0 && points_issued == int'(dut.u_control.num_points)
          && core_cycle - last_point_cycle == PASS_END_CYCLES,
          $sformatf("iteration timing: pass ends %0d cycles after point %0d of %0d, expected %0d after the last",
            core_cycle - last_point_cycle, points_issued, dut.u_control.num_points, PASS_END_CYCLES));
      end

      if (dut.u_control.solve_start) begin
        solve_start_cycle = core_cycle;
      end
      if (dut.u_control.solve_done) begin
        if (dut.u_control.solve_error == 2'd0) begin
          check(dut.u_control.solver_enable && solve_start_cycle >= 0
            && core_cycle - solve_start_cycle == SOLVE_CYCLES,
            $sformatf("iteration timing: solve of %0d cycles, expected %0d", core_cycle - solve_start_cycle,
              SOLVE_CYCLES));
        end else begin
          check(dut.u_control.solver_enable && solve_start_cycle >= 0 && core_cycle > solve_start_cycle
            && core_cycle - solve_start_cycle < SOLVE_CYCLES,
            $sformatf("iteration timing: solve with an error of %0d cycles, expected fewer than %0d",
              core_cycle - solve_start_cycle, SOLVE_CYCLES));
        end
      end

      if (dut.u_control.iter_start) begin
        iter_start_cycle = core_cycle;
        points_issued = 0;
      end
    end
  end
`endif

  // watchdog
  real watchdog_ns = 3.0e6;

  initial begin
    if ($test$plusargs("test=workload")) begin
      watchdog_ns = 5.0e6;
    end
    if ($test$plusargs("test=core_reset") || $test$plusargs("test=limits")) begin
      watchdog_ns = 6.0e6;
    end
    if ($test$plusargs("budget")) begin
      watchdog_ns += 3.0e6;
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // each test runs in a process of its own
  localparam int TEST_NONE = 0;
  localparam int TEST_WORKLOAD = 1;
  localparam int TEST_FRAMES = 2;
  localparam int TEST_CONVERGE = 3;
  localparam int TEST_PIVOT = 4;
  localparam int TEST_GATE = 5;
  localparam int TEST_TIES = 6;
  localparam int TEST_CORE_RESET = 7;
  localparam int TEST_FABRIC_RESET = 8;
  localparam int TEST_PROTOCOL = 9;
  localparam int TEST_LIMITS = 10;

  int test_id = TEST_NONE;
  string limit_cases [5] = '{"limit7", "limit8", "limit9", "limit15", "limit16"};
  bit test_started = 1'b0;
  bit test_done = 1'b0;
  bit budget_started = 1'b0;
  bit budget_done = 1'b0;

  initial begin
    wait (test_started && test_id == TEST_WORKLOAD);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_started && (test_id == TEST_FRAMES || test_id == TEST_CONVERGE || test_id == TEST_TIES));
    case (test_id)
      TEST_FRAMES: run_case("frames");
      TEST_CONVERGE: run_case("converge");
      default: run_case("ties");
    endcase
    test_done = 1'b1;
  end

  initial begin
    wait (test_started && (test_id == TEST_PIVOT || test_id == TEST_GATE));
    run_case(test_id == TEST_PIVOT ? "pivot" : "skewed");
    run_case(test_id == TEST_PIVOT ? "few" : "step");
    test_done = 1'b1;
  end

  // tracks that stop at ITER_LIMIT 7, 8, 9, 15 and 16 without converging
  initial begin
    wait (test_started && test_id == TEST_LIMITS);
    foreach (limit_cases[i]) begin
      run_case(limit_cases[i]);
    end
    test_done = 1'b1;
  end

  initial begin
    wait (test_started && test_id == TEST_CORE_RESET);
    test_core_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_started && test_id == TEST_FABRIC_RESET);
    test_fabric_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_started && test_id == TEST_PROTOCOL);
    test_protocol();
    test_done = 1'b1;
  end

  // the track budget phase follows the run's own test
  initial begin
    wait (budget_started);
    case (test_id)
      TEST_CONVERGE: test_budget_workload();
      TEST_LIMITS: run_budget_case("budget_stops");
      TEST_CORE_RESET: test_budget_core_reset();
      TEST_FABRIC_RESET: test_budget_fabric_reset();
      TEST_PROTOCOL: test_budget_register();
      default: fail({"no track budget phase for test ", test_name});
    endcase
    budget_done = 1'b1;
  end

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    stream_idle();
    drive_idle();
    ahb_hwdata = 32'h0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("cases=%s", case_root));
    $display("test %s", test_name);
    case (test_name)
      "workload": test_id = TEST_WORKLOAD;
      "frames": test_id = TEST_FRAMES;
      "converge": test_id = TEST_CONVERGE;
      "pivot": test_id = TEST_PIVOT;
      "gate": test_id = TEST_GATE;
      "ties": test_id = TEST_TIES;
      "core_reset": test_id = TEST_CORE_RESET;
      "fabric_reset": test_id = TEST_FABRIC_RESET;
      "protocol": test_id = TEST_PROTOCOL;
      "limits": test_id = TEST_LIMITS;
      default: test_id = TEST_NONE;
    endcase

    power_on_reset();
    if (test_id == TEST_NONE) begin
      fail({"unknown test ", test_name});
    end else begin
      test_started = 1'b1;
      wait (test_done);
      if ($test$plusargs("budget")) begin
        test_name = {test_name, " budget"};
        budget_started = 1'b1;
        wait (budget_done);
      end
    end

    fabric_cycles(8);
    errors += u_checker.errors;
    $display("%s: %0.1f us simulated, %0d pixels taken", test_name, $realtime / 1000.0, pixels_taken);
    if (errors == 0 && failures.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + failures.size());
    end
    $finish;
  end

endmodule
