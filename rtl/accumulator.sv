module accumulator (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        iter_start,
  input  logic        pair_valid,
  input  logic        pair_accept,
  input  logic [9:0]  pair_p0,
  input  logic [9:0]  pair_p1,
  input  logic [9:0]  pair_p2,
  input  logic [10:0] pair_e0,
  input  logic [10:0] pair_e1,
  input  logic [10:0] pair_e2,
  input  logic [10:0] pair_d,
  input  logic        pair_last,
  output logic [31:0] acc_n,
  output logic [31:0] acc_s,
  output logic [31:0] acc_sp0,
  output logic [31:0] acc_sp1,
  output logic [31:0] acc_sp2,
  output logic [31:0] acc_s00,
  output logic [31:0] acc_s11,
  output logic [31:0] acc_s22,
  output logic [31:0] acc_s01,
  output logic [31:0] acc_s02,
  output logic [31:0] acc_s12,
  output logic [31:0] acc_sc0,
  output logic [31:0] acc_sc1,
  output logic [31:0] acc_sc2,
  output logic [31:0] acc_se0,
  output logic [31:0] acc_se1,
  output logic [31:0] acc_se2,
  output logic        pass_done
);

  // a sum has at most 512 terms, so it is held at the width that 512 terms need and sign-extended at the
  // port

  logic               take;
  logic               sum_enable;
  logic               product_enable;
  logic               sum_clk;
  logic               product_clk;
  logic [2:0]         phase_q;
  logic [3:0]         slot_q;
  logic               product_take_q;
  logic               product_last_q;
  logic               pass_done_q;

  logic [9:0]         count_q;
  logic [19:0]        residual_q;
  logic [18:0]        sp0_q;
  logic [18:0]        sp1_q;
  logic [18:0]        sp2_q;
  logic [19:0]        se0_q;
  logic [19:0]        se1_q;
  logic [19:0]        se2_q;
  logic [27:0]        s00_q;
  logic [27:0]        s11_q;
  logic [27:0]        s22_q;
  logic [28:0]        s01_q;
  logic [28:0]        s02_q;
  logic [28:0]        s12_q;
  logic [29:0]        sc0_q;
  logic [29:0]        sc1_q;
  logic [29:0]        sc2_q;

  logic signed [9:0]  square_a;
  logic signed [9:0]  square_b;
  logic signed [9:0]  cross_a;
  logic signed [10:0] cross_b;
  logic signed [9:0]  moment_a;
  logic signed [10:0] moment_b;
  logic signed [19:0] square_q;
  logic signed [20:0] cross_q;
  logic signed [20:0] moment_q;
  logic signed [28:0] square_sum;
  logic signed [29:0] cross_sum;
  logic signed [29:0] moment_sum;

  assign take = pair_valid & pair_accept;

  // four product slots per pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
      slot_q <= 4'd0;
      product_take_q <= 1'b0;
      product_last_q <= 1'b0;
      pass_done_q <= 1'b0;
    end else begin
      phase_q <= {phase_q[1:0], pair_valid};
      slot_q <= {phase_q, pair_valid};
      product_take_q <= pair_accept;
      product_last_q <= pair_last;
      pass_done_q <= slot_q[3] & product_last_q;
    end
  end

  // the gate holds the pair fields until its next pair, at least four cycles later, so they are read in
  // place during all four slots
  always_comb begin
    square_a = pair_p0;
    square_b = pair_p0;
    cross_a = pair_p1;
    cross_b = {pair_p2[9], pair_p2};
    moment_a = pair_p2;
    moment_b = pair_e0;
    if (phase_q[0]) begin
      square_b = pair_p1;
      cross_a = pair_p2;
      cross_b = {pair_p2[9], pair_p2};
      moment_a = pair_p0;
      moment_b = pair_e2;
    end
    if (phase_q[1]) begin
      square_b = pair_p2;
      cross_a = pair_p1;
      cross_b = pair_e2;
      moment_a = pair_p0;
      moment_b = pair_e1;
    end
    if (phase_q[2]) begin
      square_a = pair_p1;
      square_b = pair_p1;
      cross_a = pair_p2;
      cross_b = pair_e1;
      moment_a = pair_p1;
      moment_b = pair_e0;
    end
  end

  always_ff @(posedge clk) begin
    square_q <= square_a * square_b;
    cross_q <= cross_a * cross_b;
    moment_q <= moment_a * moment_b;
  end

  // product sums
  always_comb begin
    square_sum = {1'b0, s00_q};
    if (slot_q[1]) begin
      square_sum = s01_q;
    end
    if (slot_q[2]) begin
      square_sum = s02_q;
    end
    if (slot_q[3]) begin
      square_sum = {1'b0, s11_q};
    end
    square_sum = square_sum + 29'(square_q);
  end

  always_comb begin
    cross_sum = 30'(signed'(s12_q));
    if (slot_q[1]) begin
      cross_sum = {2'b00, s22_q};
    end
    if (slot_q[2] | slot_q[3]) begin
      cross_sum = sc0_q;
    end
    if (slot_q[3]) begin
      cross_sum = cross_sum - 30'(cross_q);
    end else begin
      cross_sum = cross_sum + 30'(cross_q);
    end
  end

  always_comb begin
    moment_sum = (slot_q[0] | slot_q[1]) ? sc1_q : sc2_q;
    if (slot_q[1] | slot_q[3]) begin
      moment_sum = moment_sum - 30'(moment_q);
    end else begin
      moment_sum = moment_sum + 30'(moment_q);
    end
  end

  // sum clocks
  // The sums change only when an iteration starts, when a pair is taken, and
  // in the four product slots of a taken pair. The accept flag holds from one
  // pair to the next, so the product gate also needs a slot.
  assign sum_enable = iter_start | take;
  assign product_enable = iter_start | (product_take_q & (|slot_q));

  clock_gate u_cg_sum (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gclk(sum_clk)
  );

  clock_gate u_cg_product (
    .clk(clk),
    .enable(product_enable),
    .test_enable(test_enable),
    .gclk(product_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (iter_start) begin
      count_q <= '0;
      residual_q <= '0;
      sp0_q <= '0;
      sp1_q <= '0;
      sp2_q <= '0;
      se0_q <= '0;
      se1_q <= '0;
      se2_q <= '0;
    end else begin
      count_q <= count_q + 10'd1;
      residual_q <= residual_q + 20'(pair_d);
      sp0_q <= sp0_q + 19'(signed'(pair_p0));
      sp1_q <= sp1_q + 19'(signed'(pair_p1));
      sp2_q <= sp2_q + 19'(signed'(pair_p2));
      se0_q <= se0_q + 20'(signed'(pair_e0));
      se1_q <= se1_q + 20'(signed'(pair_e1));
      se2_q <= se2_q + 20'(signed'(pair_e2));
    end
  end

  always_ff @(posedge product_clk) begin
    if (iter_start) begin
      s00_q <= '0;
      s11_q <= '0;
      s22_q <= '0;
      s01_q <= '0;
      s02_q <= '0;
      s12_q <= '0;
      sc0_q <= '0;
      sc1_q <= '0;
      sc2_q <= '0;
    end else begin
      if (slot_q[0]) begin
        s00_q <= square_sum[27:0];
        s12_q <= cross_sum[28:0];
        sc1_q <= moment_sum;
      end
      if (slot_q[1]) begin
        s01_q <= square_sum;
        s22_q <= cross_sum[27:0];
        sc1_q <= moment_sum;
      end
      if (slot_q[2]) begin
        s02_q <= square_sum;
        sc0_q <= cross_sum;
        sc2_q <= moment_sum;
      end
      if (slot_q[3]) begin
        s11_q <= square_sum[27:0];
        sc0_q <= cross_sum;
        sc2_q <= moment_sum;
      end
    end
  end

  assign acc_n = {22'd0, count_q};
  assign acc_s = {12'd0, residual_q};
  assign acc_sp0 = 32'(signed'(sp0_q));
  assign acc_sp1 = 32'(signed'(sp1_q));
  assign acc_sp2 = 32'(signed'(sp2_q));
  assign acc_s00 = {4'd0, s00_q};
  assign acc_s11 = {4'd0, s11_q};
  assign acc_s22 = {4'd0, s22_q};
  assign acc_s01 = 32'(signed'(s01_q));
  assign acc_s02 = 32'(signed'(s02_q));
  assign acc_s12 = 32'(signed'(s12_q));
  assign acc_sc0 = 32'(signed'(sc0_q));
  assign acc_sc1 = 32'(signed'(sc1_q));
  assign acc_sc2 = 32'(signed'(sc2_q));
  assign acc_se0 = 32'(signed'(se0_q));
  assign acc_se1 = 32'(signed'(se1_q));
  assign acc_se2 = 32'(signed'(se2_q));
  assign pass_done = pass_done_q;

endmodule
