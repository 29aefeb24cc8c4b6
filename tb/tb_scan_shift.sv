module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int SHIFT_MAX = 4096;
  localparam int EXTRA_SHIFTS = 300;

  // one tester clock drives both clock ports in shift mode
  logic clock = 1'b0;

  logic        depth_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_pose_done;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kearney_icp dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .fabric_clk(clock),
    .fabric_rst_n(1'b1),
    .depth_valid(1'b0),
    .depth_data(16'h0),
    .depth_flags(2'b00),
    .depth_sof(1'b0),
    .depth_eol(1'b0),
    .depth_ready(depth_ready),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'h0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq_pose_done(irq_pose_done),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  logic pattern [CHAINS][SHIFT_MAX];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int shifts;
  int failures;

  // xorshift per chain, so that every chain carries its own sequence
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int shift = 0; shift < SHIFT_MAX; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][shift] = state[0];
      end
    end
  endtask

  initial begin
    int given;
    failures = 0;
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), given) || given < 1) begin
        $display("BENCH FAIL no length for chain %0d", chain);
        failures++;
        given = 1;
      end
      length[chain] = given;
      if (length[chain] + EXTRA_SHIFTS > shifts) shifts = length[chain] + EXTRA_SHIFTS;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (shifts > SHIFT_MAX) begin
      $display("BENCH FAIL chains longer than %0d shifts", SHIFT_MAX - EXTRA_SHIFTS);
      $error("chains too long for the bench");
      $finish;
    end
    make_patterns();

    // Each period: outputs are sampled and inputs changed 10 ns into the low
    // phase, the clock rises at 25 ns and falls at 50 ns. The bit sampled
    // before rising edge k left scan_in before edge k - length.
    for (int shift = 0; shift < shifts; shift++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][shift - length[chain]]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = shift;
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
      #15;
      clock = 1'b1;
      #25;
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, 0 mismatches", chain, length[chain], compared[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, the first at shift %0d",
                 chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
      if (mismatches[chain] != 0 || compared[chain] == 0) failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d chains", failures);
      $error("%0d chains failed", failures);
    end
    $finish;
  end

endmodule
