module gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cor_valid,
  input  logic        cor_found,
  input  logic [9:0]  cor_gx,
  input  logic [9:0]  cor_gy,
  input  logic [9:0]  cor_gz,
  input  logic [9:0]  cor_cx,
  input  logic [9:0]  cor_cy,
  input  logic [9:0]  cor_cz,
  input  logic [21:0] cor_d2,
  input  logic        cor_last,
  input  logic        first_iter,
  input  logic [19:0] s_prev,
  input  logic [9:0]  n_prev,
  input  logic [10:0] gate_first,
  input  logic [10:0] gate_floor,
  input  logic [7:0]  gate_mult,
  output logic        pair_valid,
  output logic        pair_accept,
  output logic [9:0]  pair_p0,
  output logic [9:0]  pair_p1,
  output logic [9:0]  pair_p2,
  output logic [10:0] pair_e0,
  output logic [10:0] pair_e1,
  output logic [10:0] pair_e2,
  output logic [10:0] pair_d,
  output logic        pair_last
);

  // six root stages of two digits each, a product stage, then the test
  localparam int ROOT_STAGES = 6;
  localparam int STAGES = ROOT_STAGES + 1;

  // one digit of the integer square root, step 1 taking the top two bits of d2
  function automatic logic [21:0] root_digit(
    input logic [10:0] remainder,
    input logic [10:0] root,
    input logic [1:0]  pair,
    input int          step
  );
    logic [12:0] candidate;
    logic [12:0] trial;
    logic [10:0] difference;
    logic [10:0] mask;
    logic        take;
    candidate = {remainder, pair};
    trial = {root, 2'b01};
    take = candidate >= trial;
    difference = candidate[10:0] - trial[10:0];
    mask = 11'((12'd1 << (step + 1)) - 12'd1);
    root_digit = {(take ? difference : candidate[10:0]) & mask, root[9:0], take};
  endfunction

  logic [STAGES:0]             valid_q;
  logic [1:0]                  found_q;
  logic [1:0]                  last_q;
  logic [1:0][29:0]            point_q;
  logic [1:0][29:0]            cand_q;
  logic [ROOT_STAGES-1:0][21:0] radicand_q;
  logic [ROOT_STAGES-1:0][10:0] rem_q;
  logic [ROOT_STAGES:0][10:0]  root_q;
  logic [ROOT_STAGES:1][21:0]  digit_a;
  logic [ROOT_STAGES:1][21:0]  digit_b;

  logic [20:0] scaled_q;
  logic        floor_ok_q;
  logic        first_ok_q;
  logic [10:0] residual_q;
  logic [27:0] limit_q;
  logic        mean_ok;

  // stage 0 is the correspondence as it arrives
  assign valid_q[0] = cor_valid;
  assign radicand_q[0] = cor_d2;
  assign rem_q[0] = 11'd0;
  assign root_q[0] = 11'd0;

  // pair stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[STAGES:1] <= '0;
    end else begin
      valid_q[STAGES:1] <= valid_q[STAGES-1:0];
    end
  end

  // pairs come at least four cycles apart, so the fields of a pair wait in a first register until it is
  // halfway down the root stages, then in a second one until it leaves
  always_ff @(posedge clk) begin
    if (cor_valid) begin
      found_q[0] <= cor_found;
      last_q[0] <= cor_last;
      point_q[0] <= {cor_gz, cor_gy, cor_gx};
      cand_q[0] <= {cor_cz, cor_cy, cor_cx};
    end
    if (valid_q[3]) begin
      found_q[1] <= found_q[0];
      last_q[1] <= last_q[0];
      point_q[1] <= point_q[0];
      cand_q[1] <= cand_q[0];
    end
  end

  // square root of d2
  for (genvar s = 1; s <= ROOT_STAGES; s++) begin : g_root
    assign digit_a[s] = root_digit(rem_q[s-1], root_q[s-1], radicand_q[s-1][25-4*s -: 2], 2 * s - 1);
    if (2 * s <= 11) begin : g_two
      assign digit_b[s] = root_digit(digit_a[s][21:11], digit_a[s][10:0], radicand_q[s-1][23-4*s -: 2], 2 * s);
    end else begin : g_one
      assign digit_b[s] = digit_a[s];
    end

    always_ff @(posedge clk) begin
      root_q[s] <= digit_b[s][10:0];
    end

    if (s < ROOT_STAGES) begin : g_carry
      always_ff @(posedge clk) begin
        radicand_q[s] <= radicand_q[s-1];
        rem_q[s] <= digit_b[s][21:11];
      end
    end
  end

  // scaled residual and the fixed thresholds
  always_ff @(posedge clk) begin
    scaled_q <= root_q[ROOT_STAGES] * n_prev;
    floor_ok_q <= root_q[ROOT_STAGES] <= gate_floor;
    first_ok_q <= root_q[ROOT_STAGES] <= gate_first;
    residual_q <= root_q[ROOT_STAGES];
    limit_q <= gate_mult * s_prev;
  end

  // gate test
  assign mean_ok = {3'b000, scaled_q, 4'b0000} <= limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_accept <= 1'b0;
      pair_last <= 1'b0;
    end else if (valid_q[STAGES]) begin
      pair_accept <= found_q[1] & (floor_ok_q | (first_iter ? first_ok_q : mean_ok));
      pair_last <= last_q[1];
    end
  end

  // the fields hold until the next pair, which the accumulator relies on
  always_ff @(posedge clk) begin
    if (valid_q[STAGES]) begin
      pair_p0 <= {~point_q[1][9], point_q[1][8:0]};
      pair_p1 <= {~point_q[1][19], point_q[1][18:10]};
      pair_p2 <= {~point_q[1][29], point_q[1][28:20]};
      pair_e0 <= {1'b0, cand_q[1][9:0]} - {1'b0, point_q[1][9:0]};
      pair_e1 <= {1'b0, cand_q[1][19:10]} - {1'b0, point_q[1][19:10]};
      pair_e2 <= {1'b0, cand_q[1][29:20]} - {1'b0, point_q[1][29:20]};
      pair_d <= residual_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= valid_q[STAGES];
    end
  end

endmodule
