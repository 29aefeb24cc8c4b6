module solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         solve_start,
  input  logic [31:0]  acc_n,
  input  logic [31:0]  acc_s,
  input  logic [31:0]  acc_sp0,
  input  logic [31:0]  acc_sp1,
  input  logic [31:0]  acc_sp2,
  input  logic [31:0]  acc_s00,
  input  logic [31:0]  acc_s11,
  input  logic [31:0]  acc_s22,
  input  logic [31:0]  acc_s01,
  input  logic [31:0]  acc_s02,
  input  logic [31:0]  acc_s12,
  input  logic [31:0]  acc_sc0,
  input  logic [31:0]  acc_sc1,
  input  logic [31:0]  acc_sc2,
  input  logic [31:0]  acc_se0,
  input  logic [31:0]  acc_se1,
  input  logic [31:0]  acc_se2,
  input  logic [15:0]  pivot_floor,
  input  logic [15:0]  rot_max,
  input  logic [15:0]  trans_max,
  input  logic [15:0]  rot_eps,
  input  logic [15:0]  trans_eps,
  input  logic [143:0] pose_r,
  input  logic [95:0]  pose_t,
  output logic         solve_done,
  output logic [1:0]   solve_error,
  output logic         solve_converged,
  output logic         pose_we,
  output logic [143:0] pose_r_new,
  output logic [95:0]  pose_t_new
);

  // every step of the solve adds one product a * b to an accumulator, and a group of products ends with a
  // write of the shifted and saturated sum into the register file. Groups that take products away hold the
  // ones' complement of their sum, so they start at -1 less their first term, add every product and invert
  // the result, which is exact because the shift and the saturation both commute with inversion.

  // sequence phases
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] PROLOGUE = 4'd1;
  localparam logic [3:0] FACTOR = 4'd2;
  localparam logic [3:0] SCALE = 4'd3;
  localparam logic [3:0] DIAGONAL = 4'd4;
  localparam logic [3:0] BACK = 4'd5;
  localparam logic [3:0] ROTATE = 4'd6;
  localparam logic [3:0] COMPOSE = 4'd7;
  localparam logic [3:0] DRAIN = 4'd8;

  // register file words: W holds rows 0 to 6 with the pivots on its diagonal, and its row 6 holds z, then
  // y and then x in place. L holds rows 1 to 5. W[3][0] and L[3][0] are always zero and have no register.
  // Once the factor is no longer read, W[3][1] onwards takes the new pose and L[3][1] onwards dR.
  localparam int WORDS = 49;
  localparam logic [5:0] X_BASE = 6'd21;
  localparam logic [5:0] L_BASE = 6'd27;
  localparam logic [5:0] P_BASE = 6'd42;
  localparam logic [5:0] FLOOR_WORD = 6'd48;
  localparam logic [5:0] POSE_BASE = 6'd7;
  localparam logic [5:0] DR_BASE = 6'd31;
  localparam int W30_WORD = 6;
  localparam int L30_WORD = 30;

  // words that each operand reads: W off the diagonal, W[0][0], W[1][1] and W[2][2] for a, and x, L and P
  // for b
  localparam logic [WORDS-1:0] A_WORDS = 49'h0000_07EF_BDBF;
  localparam logic [WORDS-1:0] B_WORDS = 49'h0000_FFFF_BFE0_0000;

  // operand a
  localparam logic [2:0] A_FILE = 3'd0;
  localparam logic [2:0] A_SUM = 3'd1;
  localparam logic [2:0] A_ROTATION = 3'd2;
  localparam logic [2:0] A_TRANSLATION = 3'd3;
  localparam logic [2:0] A_ZERO = 3'd4;

  // sums as operand a
  localparam logic [3:0] SUM_N16 = 4'd0;
  localparam logic [3:0] SUM_S00 = 4'd1;
  localparam logic [3:0] SUM_S11 = 4'd2;
  localparam logic [3:0] SUM_S22 = 4'd3;
  localparam logic [3:0] SUM_S01 = 4'd4;
  localparam logic [3:0] SUM_S02 = 4'd5;
  localparam logic [3:0] SUM_S12 = 4'd6;
  localparam logic [3:0] SUM_SP0 = 4'd7;
  localparam logic [3:0] SUM_SP1 = 4'd8;
  localparam logic [3:0] SUM_SP2 = 4'd9;
  localparam logic [3:0] SUM_SC0 = 4'd10;
  localparam logic [3:0] SUM_SC1 = 4'd11;
  localparam logic [3:0] SUM_SC2 = 4'd12;
  localparam logic [3:0] SUM_SE0 = 4'd13;
  localparam logic [3:0] SUM_SE1 = 4'd14;

  // operand b
  localparam logic [3:0] B_FILE = 4'd0;
  localparam logic [3:0] B_ONE = 4'd1;
  localparam logic [3:0] B_MINUS_ONE = 4'd2;
  localparam logic [3:0] B_FLOOR = 4'd3;
  localparam logic [3:0] B_MINUS16 = 4'd4;
  localparam logic [3:0] B_MINUS24 = 4'd5;
  localparam logic [3:0] B_PLUS23 = 4'd6;
  localparam logic [3:0] B_MINUS23 = 4'd7;
  localparam logic [3:0] B_PLUS18 = 4'd8;
  localparam logic [3:0] B_MINUS18 = 4'd9;
  localparam logic [3:0] B_SCALE30 = 4'd10;

  // accumulator start
  localparam logic [2:0] BASE_ZERO = 3'd0;
  localparam logic [2:0] BASE_ROUND = 3'd1;
  localparam logic [2:0] BASE_TRANSLATION = 3'd2;
  localparam logic [2:0] BASE_ROTATION = 3'd3;
  localparam logic [2:0] BASE_ONES = 3'd4;

  // right shift of the finished sum
  localparam logic [2:0] SHIFT_2 = 3'd0;
  localparam logic [2:0] SHIFT_5 = 3'd1;
  localparam logic [2:0] SHIFT_16 = 3'd2;
  localparam logic [2:0] SHIFT_24 = 3'd3;
  localparam logic [2:0] SHIFT_30 = 3'd4;

  localparam logic [1:0] ERROR_PIVOT = 2'd2;
  localparam logic [1:0] ERROR_STEP = 2'd3;

  // first word of row i in W, i (i + 1) / 2
  function automatic logic [5:0] row_start(input logic [2:0] row);
    case (row)
      3'd0: row_start = 6'd0;
      3'd1: row_start = 6'd1;
      3'd2: row_start = 6'd3;
      3'd3: row_start = 6'd6;
      3'd4: row_start = 6'd10;
      3'd5: row_start = 6'd15;
      default: row_start = 6'd21;
    endcase
  endfunction

  function automatic logic [5:0] w_word(input logic [2:0] row, input logic [2:0] col);
    w_word = row_start(row) + {3'd0, col};
  endfunction

  function automatic logic [5:0] l_word(input logic [2:0] row, input logic [2:0] col);
    l_word = L_BASE + row_start(row - 3'd1) + {3'd0, col};
  endfunction

  logic [3:0]  phase_q;
  logic [2:0]  row_q;
  logic [2:0]  col_q;
  logic [3:0]  step_q;
  logic [1:0]  error_q;
  logic        moved_q;
  logic        done_q;
  logic        pose_we_q;
  logic        converged_q;

  logic        issue;
  logic [2:0]  a_source;
  logic [3:0]  a_index;
  logic [5:0]  a_word;
  logic [3:0]  b_source;
  logic [5:0]  b_word;
  logic        op_first;
  logic [2:0]  op_base;
  logic        op_invert;
  logic        op_last;
  logic [5:0]  op_target;
  logic [2:0]  op_shift;
  logic        op_narrow;
  logic        op_pivot;
  logic        op_check;
  logic        group_end;
  logic        m1_write;
  logic        m2_write;
  logic        a_pending;
  logic        b_pending;
  logic        pivot_pending;
  logic        reciprocal_wait;
  logic        stall;
  logic        advance;

  logic [WORDS-1:0][31:0] file_q;
  logic [31:0]            a_file;
  logic [31:0]            b_file;
  logic [31:0]            sum_value;
  logic [15:0]            rotation_value;
  logic [31:0]            translation_value;
  logic signed [32:0]     a_value;
  logic signed [31:0]     b_value;

  // multiply and accumulate pipeline: m1 operands, m2 partial products, wb finished sum
  logic               m1_valid_q;
  logic               m1_first_q;
  logic [2:0]         m1_base_q;
  logic               m1_invert_q;
  logic               m1_last_q;
  logic [5:0]         m1_target_q;
  logic [2:0]         m1_shift_q;
  logic               m1_narrow_q;
  logic               m1_pivot_q;
  logic               m1_check_q;
  logic signed [32:0] a_q;
  logic signed [31:0] b_q;

  logic               m2_valid_q;
  logic               m2_first_q;
  logic               m2_invert_q;
  logic [2:0]         m2_base_q;
  logic               m2_last_q;
  logic [5:0]         m2_target_q;
  logic [2:0]         m2_shift_q;
  logic               m2_narrow_q;
  logic               m2_pivot_q;
  logic               m2_check_q;
  logic signed [48:0] high_q;
  logic signed [49:0] low_q;

  logic               wb_valid_q;
  logic               wb_invert_q;
  logic [5:0]         wb_target_q;
  logic [2:0]         wb_shift_q;
  logic               wb_narrow_q;
  logic               wb_pivot_q;
  logic               wb_check_q;
  logic signed [65:0] acc_q;

  logic signed [65:0] base_value;
  logic signed [65:0] high_term;
  logic signed [65:0] low_term;
  logic signed [65:0] acc_next;
  logic signed [65:0] shifted;
  logic               overflow;
  logic [31:0]        result;
  logic               write;

  logic [31:0] magnitude;
  logic        over_max;
  logic        under_eps;

  // pivot reciprocal
  logic        divider_busy_q;
  logic [3:0]  divider_count_q;
  logic [31:0] divisor_q;
  logic [30:0] remainder_q;
  logic [29:0] quotient_q;
  logic        pivot_check_q;
  logic        step_check_q;
  logic        rotation_check_q;
  logic [31:0] trial_one;
  logic        bit_one;
  logic [30:0] remainder_one;
  logic [31:0] trial_two;
  logic        bit_two;
  logic [30:0] remainder_two;
  logic [31:0] quotient_next;
  logic [31:0] reciprocal;
  logic        reciprocal_write;
  logic        pivot_low;

  // operation of the current step
  always_comb begin
    issue = 1'b0;
    a_source = A_FILE;
    a_index = 4'd0;
    a_word = 6'd0;
    b_source = B_FILE;
    b_word = 6'd0;
    op_first = 1'b0;
    op_base = BASE_ZERO;
    op_invert = 1'b0;
    op_last = 1'b0;
    op_target = 6'd0;
    op_shift = SHIFT_16;
    op_narrow = 1'b0;
    op_pivot = 1'b0;
    op_check = 1'b0;
    group_end = 1'b0;
    case (phase_q)
      PROLOGUE: begin
        issue = 1'b1;
        a_source = A_SUM;
        b_source = B_ONE;
        op_shift = SHIFT_2;
        case (step_q)
          4'd0: begin
            a_index = SUM_S11;
            op_first = 1'b1;
          end
          4'd1: begin
            a_index = SUM_S22;
            op_last = 1'b1;
            op_target = w_word(3'd0, 3'd0);
          end
          4'd2: begin
            a_index = SUM_S00;
            op_first = 1'b1;
          end
          4'd3: begin
            a_index = SUM_S22;
            op_last = 1'b1;
            op_target = w_word(3'd1, 3'd1);
          end
          4'd4: begin
            a_index = SUM_S00;
            op_first = 1'b1;
          end
          4'd5: begin
            a_index = SUM_S11;
            op_last = 1'b1;
            op_target = w_word(3'd2, 3'd2);
          end
          4'd6: begin
            a_index = SUM_S01;
            b_source = B_MINUS_ONE;
            op_first = 1'b1;
            op_last = 1'b1;
            op_target = w_word(3'd1, 3'd0);
          end
          4'd7: begin
            a_index = SUM_S02;
            b_source = B_MINUS_ONE;
            op_first = 1'b1;
            op_last = 1'b1;
            op_target = w_word(3'd2, 3'd0);
          end
          4'd8: begin
            a_index = SUM_S12;
            b_source = B_MINUS_ONE;
            op_first = 1'b1;
            op_last = 1'b1;
            op_target = w_word(3'd2, 3'd1);
          end
          default: begin
            a_index = SUM_N16;
            b_source = B_FLOOR;
            op_first = 1'b1;
            op_last = 1'b1;
            op_target = FLOOR_WORD;
            op_shift = SHIFT_16;
            group_end = 1'b1;
          end
        endcase
      end

      // D and W of column col_q, with b as row 6
      FACTOR: begin
        issue = 1'b1;
        op_target = w_word(row_q, col_q);
        op_pivot = row_q == col_q;
        op_base = BASE_ONES;
        op_invert = 1'b1;
        op_last = step_q[2:0] == col_q;
        group_end = op_last;
        if (step_q == 4'd0) begin
          op_first = 1'b1;
          a_word = op_target;
          b_source = B_MINUS16;
          case ({row_q, col_q})
            {3'd0, 3'd0}, {3'd1, 3'd0}, {3'd2, 3'd0}, {3'd1, 3'd1}, {3'd2, 3'd1}, {3'd2, 3'd2}: begin
              a_source = A_FILE;
            end
            {3'd3, 3'd1}: begin
              a_source = A_SUM;
              a_index = SUM_SP2;
              b_source = B_MINUS23;
            end
            {3'd4, 3'd0}: begin
              a_source = A_SUM;
              a_index = SUM_SP2;
              b_source = B_PLUS23;
            end
            {3'd5, 3'd0}: begin
              a_source = A_SUM;
              a_index = SUM_SP1;
              b_source = B_MINUS23;
            end
            {3'd3, 3'd2}: begin
              a_source = A_SUM;
              a_index = SUM_SP1;
              b_source = B_PLUS23;
            end
            {3'd4, 3'd2}: begin
              a_source = A_SUM;
              a_index = SUM_SP0;
              b_source = B_MINUS23;
            end
            {3'd5, 3'd1}: begin
              a_source = A_SUM;
              a_index = SUM_SP0;
              b_source = B_PLUS23;
            end
            {3'd3, 3'd3}, {3'd4, 3'd4}, {3'd5, 3'd5}: begin
              a_source = A_SUM;
              a_index = SUM_N16;
            end
            {3'd6, 3'd0}, {3'd6, 3'd1}, {3'd6, 3'd2}: begin
              a_source = A_SUM;
              a_index = SUM_SC0 + {1'b0, col_q};
            end
            {3'd6, 3'd3}, {3'd6, 3'd4}, {3'd6, 3'd5}: begin
              a_source = A_SUM;
              a_index = SUM_SE0 + {1'b0, col_q} - 4'd3;
              b_source = B_MINUS24;
            end
            default: begin
              a_source = A_ZERO;
            end
          endcase
        end else begin
          a_word = w_word(row_q, step_q[2:0] - 3'd1);
          b_word = l_word(col_q, step_q[2:0] - 3'd1);
        end
      end

      // L of column col_q, once its reciprocal pivot is written
      SCALE: begin
        issue = 1'b1;
        a_word = w_word(row_q, col_q);
        b_word = P_BASE + {3'd0, col_q};
        op_first = 1'b1;
        op_last = 1'b1;
        op_target = l_word(row_q, col_q);
        op_shift = SHIFT_24;
        group_end = 1'b1;
      end

      // y over z once every z has been read
      DIAGONAL: begin
        issue = 1'b1;
        a_word = X_BASE + {3'd0, col_q};
        b_word = P_BASE + {3'd0, col_q};
        op_first = 1'b1;
        op_last = 1'b1;
        op_target = a_word;
        op_shift = SHIFT_24;
        group_end = 1'b1;
      end

      // x over y, latest x last
      BACK: begin
        issue = 1'b1;
        op_target = X_BASE + {3'd0, row_q};
        op_check = 1'b1;
        op_base = BASE_ONES;
        op_invert = 1'b1;
        op_last = step_q[2:0] == 3'd5 - row_q;
        group_end = op_last;
        if (step_q == 4'd0) begin
          a_word = op_target;
          b_source = B_MINUS16;
          op_first = 1'b1;
        end else begin
          a_word = X_BASE + {3'd0, 3'd6 - step_q[2:0]};
          b_word = l_word(3'd6 - step_q[2:0], row_q);
        end
      end

      // dR[row][col], shifted by 5
      ROTATE: begin
        issue = 1'b1;
        op_target = DR_BASE + 6'd3 * {3'd0, row_q} + {3'd0, col_q};
        op_shift = SHIFT_5;
        op_first = step_q == 4'd0;
        op_last = step_q != 4'd0;
        group_end = op_last;
        if (row_q == col_q) begin
          op_base = BASE_ROTATION;
          op_invert = 1'b1;
          if (step_q == 4'd0) begin
            a_word = X_BASE + ((row_q == 3'd0) ? 6'd1 : 6'd0);
          end else begin
            a_word = X_BASE + ((row_q == 3'd2) ? 6'd1 : 6'd2);
          end
          b_word = a_word;
        end else if (step_q == 4'd0) begin
          a_word = X_BASE + {3'd0, 3'd3 - row_q - col_q};
          if ({row_q, col_q} == {3'd1, 3'd0} || {row_q, col_q} == {3'd2, 3'd1} || {row_q, col_q} == {3'd0, 3'd2}) begin
            b_source = B_PLUS18;
          end else begin
            b_source = B_MINUS18;
          end
        end else begin
          a_word = X_BASE + {3'd0, row_q};
          b_word = X_BASE + {3'd0, col_q};
        end
      end

      // R' and then T' of row row_q
      COMPOSE: begin
        issue = 1'b1;
        op_shift = SHIFT_30;
        op_first = step_q == 4'd0;
        if (col_q != 3'd3) begin
          a_source = A_ROTATION;
          a_index = 4'd3 * step_q + {1'b0, col_q};
          b_word = DR_BASE + 6'd3 * {3'd0, row_q} + {2'd0, step_q};
          op_base = BASE_ROUND;
          op_last = step_q == 4'd2;
          op_narrow = 1'b1;
          op_target = POSE_BASE + 6'd3 * {3'd0, row_q} + {3'd0, col_q};
        end else begin
          op_base = BASE_TRANSLATION;
          op_last = step_q == 4'd3;
          op_target = POSE_BASE + 6'd9 + {3'd0, row_q};
          if (step_q == 4'd0) begin
            a_word = X_BASE + 6'd3 + {3'd0, row_q};
            b_source = B_SCALE30;
          end else begin
            a_source = A_TRANSLATION;
            a_index = step_q - 4'd1;
            b_word = DR_BASE + 6'd3 * {3'd0, row_q} + {2'd0, step_q} - 6'd1;
          end
        end
        group_end = op_last;
      end

      default: begin
      end
    endcase
  end

  // a step waits while a word that it reads is still to be written, and a product with P waits while the
  // divider works on it
  assign m1_write = m1_valid_q && m1_last_q;
  assign m2_write = m2_valid_q && m2_last_q;
  assign a_pending = (m1_write && m1_target_q == a_word) || (m2_write && m2_target_q == a_word)
                   || (wb_valid_q && wb_target_q == a_word);
  assign b_pending = (m1_write && m1_target_q == b_word) || (m2_write && m2_target_q == b_word)
                   || (wb_valid_q && wb_target_q == b_word);
  assign pivot_pending = (m1_valid_q && m1_pivot_q) || (m2_valid_q && m2_pivot_q) || (wb_valid_q && wb_pivot_q);
  assign reciprocal_wait = phase_q == SCALE || (phase_q == DIAGONAL && col_q == 3'd5);
  assign stall = (a_source == A_FILE && a_pending) || (b_source == B_FILE && b_pending)
               || (reciprocal_wait && (divider_busy_q || pivot_pending));
  assign advance = issue && !stall && error_q == 2'd0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      row_q <= 3'd0;
      col_q <= 3'd0;
      step_q <= 4'd0;
    end else if (solve_start) begin
      phase_q <= PROLOGUE;
      row_q <= 3'd0;
      col_q <= 3'd0;
      step_q <= 4'd0;
    end else if (issue && error_q != 2'd0) begin
      phase_q <= DRAIN;
    end else if (phase_q == DRAIN) begin
      if (!m1_valid_q && !m2_valid_q && !wb_valid_q) begin
        phase_q <= IDLE;
      end
    end else if (advance) begin
      step_q <= group_end ? 4'd0 : step_q + 4'd1;
      if (group_end) begin
        case (phase_q)
          PROLOGUE: begin
            phase_q <= FACTOR;
          end
          FACTOR: begin
            if (row_q != 3'd6) begin
              row_q <= row_q + 3'd1;
            end else if (col_q != 3'd5) begin
              phase_q <= SCALE;
              row_q <= col_q + 3'd1;
            end else begin
              phase_q <= DIAGONAL;
              col_q <= 3'd0;
            end
          end
          SCALE: begin
            if (row_q != 3'd5) begin
              row_q <= row_q + 3'd1;
            end else begin
              phase_q <= FACTOR;
              row_q <= col_q + 3'd1;
              col_q <= col_q + 3'd1;
            end
          end
          DIAGONAL: begin
            if (col_q != 3'd5) begin
              col_q <= col_q + 3'd1;
            end else begin
              phase_q <= BACK;
              row_q <= 3'd5;
            end
          end
          BACK: begin
            if (row_q != 3'd0) begin
              row_q <= row_q - 3'd1;
            end else begin
              phase_q <= ROTATE;
              col_q <= 3'd0;
            end
          end
          ROTATE: begin
            if (col_q != 3'd2) begin
              col_q <= col_q + 3'd1;
            end else if (row_q != 3'd2) begin
              row_q <= row_q + 3'd1;
              col_q <= 3'd0;
            end else begin
              phase_q <= COMPOSE;
              row_q <= 3'd0;
              col_q <= 3'd0;
            end
          end
          default: begin
            if (col_q != 3'd3) begin
              col_q <= col_q + 3'd1;
            end else if (row_q != 3'd2) begin
              row_q <= row_q + 3'd1;
              col_q <= 3'd0;
            end else begin
              phase_q <= DRAIN;
            end
          end
        endcase
      end
    end
  end

  // operand a
  always_comb begin
    case (a_index)
      SUM_N16: sum_value = {acc_n[15:0], 16'd0};
      SUM_S00: sum_value = acc_s00;
      SUM_S11: sum_value = acc_s11;
      SUM_S22: sum_value = acc_s22;
      SUM_S01: sum_value = acc_s01;
      SUM_S02: sum_value = acc_s02;
      SUM_S12: sum_value = acc_s12;
      SUM_SP0: sum_value = acc_sp0;
      SUM_SP1: sum_value = acc_sp1;
      SUM_SP2: sum_value = acc_sp2;
      SUM_SC0: sum_value = {acc_sc0[31], acc_sc0[31:1]};
      SUM_SC1: sum_value = {acc_sc1[31], acc_sc1[31:1]};
      SUM_SC2: sum_value = {acc_sc2[31], acc_sc2[31:1]};
      SUM_SE0: sum_value = acc_se0;
      SUM_SE1: sum_value = acc_se1;
      default: sum_value = acc_se2;
    endcase
  end

  always_comb begin
    rotation_value = 16'd0;
    translation_value = 32'd0;
    for (int m = 0; m < 9; m++) begin
      if (a_index == 4'(m)) begin
        rotation_value = pose_r[16*m +: 16];
      end
    end
    for (int m = 0; m < 3; m++) begin
      if (a_index == 4'(m)) begin
        translation_value = pose_t[32*m +: 32];
      end
    end
  end
  always_comb begin
    a_file = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (A_WORDS[w]) begin
        a_file = a_file | ({32{a_word == 6'(w)}} & file_q[w]);
      end
    end
  end

  always_comb begin
    case (a_source)
      A_FILE: a_value = 33'(signed'(a_file));
      A_SUM: a_value = 33'(signed'(sum_value));
      A_ROTATION: a_value = 33'(signed'(rotation_value));
      A_TRANSLATION: a_value = 33'(signed'(translation_value)) - 33'sh20000;
      default: a_value = 33'sd0;
    endcase
  end

  // operand b
  always_comb begin
    b_file = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (B_WORDS[w]) begin
        b_file = b_file | ({32{b_word == 6'(w)}} & file_q[w]);
      end
    end
  end

  always_comb begin
    case (b_source)
      B_ONE: b_value = 32'sd1;
      B_MINUS_ONE: b_value = -32'sd1;
      B_FLOOR: b_value = signed'({16'd0, pivot_floor});
      B_MINUS16: b_value = -32'sh0001_0000;
      B_MINUS24: b_value = -32'sh0100_0000;
      B_PLUS23: b_value = 32'sh0080_0000;
      B_MINUS23: b_value = -32'sh0080_0000;
      B_PLUS18: b_value = 32'sh0004_0000;
      B_MINUS18: b_value = -32'sh0004_0000;
      B_SCALE30: b_value = 32'sh4000_0000;
      default: b_value = signed'(b_file);
    endcase
  end

  // operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= advance && !solve_start;
    end
  end

  always_ff @(posedge clk) begin
    a_q <= a_value;
    b_q <= b_value;
    m1_first_q <= op_first;
    m1_base_q <= op_base;
    m1_invert_q <= op_invert;
    m1_last_q <= op_last;
    m1_target_q <= op_target;
    m1_shift_q <= op_shift;
    m1_narrow_q <= op_narrow;
    m1_pivot_q <= op_pivot;
    m1_check_q <= op_check;
  end

  // partial products, split at bit 16 of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid_q <= 1'b0;
    end else begin
      m2_valid_q <= m1_valid_q && !solve_start;
    end
  end

  always_ff @(posedge clk) begin
    high_q <= a_q * signed'(b_q[31:16]);
    low_q <= a_q * signed'({1'b0, b_q[15:0]});
    m2_first_q <= m1_first_q;
    m2_invert_q <= m1_invert_q;
    m2_base_q <= m1_base_q;
    m2_last_q <= m1_last_q;
    m2_target_q <= m1_target_q;
    m2_shift_q <= m1_shift_q;
    m2_narrow_q <= m1_narrow_q;
    m2_pivot_q <= m1_pivot_q;
    m2_check_q <= m1_check_q;
  end

  // accumulate
  always_comb begin
    case (m2_base_q)
      BASE_ROUND: base_value = 66'sh0_2000_0000;
      BASE_TRANSLATION: base_value = 66'sh8000_2000_0000;
      BASE_ROTATION: base_value = -66'sh8_0000_0001;
      BASE_ONES: base_value = -66'sd1;
      default: base_value = 66'sd0;
    endcase
    if (!m2_first_q) begin
      base_value = acc_q;
    end
  end

  assign high_term = {high_q[48], high_q, 16'd0};
  assign low_term = 66'(low_q);
  assign acc_next = base_value + high_term + low_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= m2_valid_q && m2_last_q && !solve_start;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid_q) begin
      acc_q <= acc_next;
    end
    wb_target_q <= m2_target_q;
    wb_invert_q <= m2_invert_q;
    wb_shift_q <= m2_shift_q;
    wb_narrow_q <= m2_narrow_q;
    wb_pivot_q <= m2_pivot_q;
    wb_check_q <= m2_check_q;
  end

  // shift and saturate
  always_comb begin
    case (wb_shift_q)
      SHIFT_2: shifted = acc_q >>> 2;
      SHIFT_5: shifted = acc_q >>> 5;
      SHIFT_16: shifted = acc_q >>> 16;
      SHIFT_24: shifted = acc_q >>> 24;
      default: shifted = acc_q >>> 30;
    endcase
    if (wb_narrow_q) begin
      overflow = shifted[65:15] != {51{shifted[65]}};
      result = overflow ? {{17{shifted[65]}}, {15{~shifted[65]}}} : 32'(signed'(shifted[15:0]));
    end else begin
      overflow = shifted[65:31] != {35{shifted[65]}};
      result = overflow ? {shifted[65], {31{~shifted[65]}}} : shifted[31:0];
    end
    result = result ^ {32{wb_invert_q}};
  end

  assign write = wb_valid_q;

  // register file
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    if (w == W30_WORD || w == L30_WORD) begin : g_zero
      assign file_q[w] = 32'd0;
    end else if (w >= int'(P_BASE) && w < int'(P_BASE) + 6) begin : g_pivot
      always_ff @(posedge clk) begin
        if (reciprocal_write && col_q == 3'(w - int'(P_BASE))) begin
          file_q[w] <= reciprocal;
        end
      end
    end else begin : g_value
      always_ff @(posedge clk) begin
        if (write && wb_target_q == 6'(w)) begin
          file_q[w] <= result;
        end
      end
    end
  end

  // P = min(2^40 / D, 2^31 - 1), two quotient bits a cycle. The remainder starts at 2^40 >> 32, and D is
  // at least 2^9 unless the pivot test stops the solve, so the quotient has 32 bits.
  assign trial_one = {remainder_q, 1'b0};
  assign bit_one = trial_one >= {1'b0, divisor_q[30:0]};
  assign remainder_one = bit_one ? 31'(trial_one - {1'b0, divisor_q[30:0]}) : trial_one[30:0];
  assign trial_two = {remainder_one, 1'b0};
  assign bit_two = trial_two >= {1'b0, divisor_q[30:0]};
  assign remainder_two = bit_two ? 31'(trial_two - {1'b0, divisor_q[30:0]}) : trial_two[30:0];
  assign quotient_next = {quotient_q, bit_one, bit_two};
  assign reciprocal = quotient_next[31] ? 32'h7fff_ffff : {1'b0, quotient_next[30:0]};
  assign reciprocal_write = divider_busy_q && divider_count_q == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy_q <= 1'b0;
      divider_count_q <= 4'd0;
      pivot_check_q <= 1'b0;
      step_check_q <= 1'b0;
      rotation_check_q <= 1'b0;
    end else if (solve_start) begin
      divider_busy_q <= 1'b0;
      divider_count_q <= 4'd0;
      pivot_check_q <= 1'b0;
      step_check_q <= 1'b0;
      rotation_check_q <= 1'b0;
    end else begin
      pivot_check_q <= write && wb_pivot_q;
      step_check_q <= write && wb_check_q;
      rotation_check_q <= wb_target_q < X_BASE + 6'd3;
      if (write && wb_pivot_q) begin
        divider_busy_q <= 1'b1;
        divider_count_q <= 4'd0;
      end else if (divider_busy_q) begin
        divider_busy_q <= !reciprocal_write;
        divider_count_q <= divider_count_q + 4'd1;
      end
    end
  end

  // the divider is idle during the back solve, so its divisor register also holds each x for its test
  always_ff @(posedge clk) begin
    if (write && (wb_pivot_q || wb_check_q)) begin
      divisor_q <= result;
      remainder_q <= 31'd256;
      quotient_q <= 30'd0;
    end else if (divider_busy_q) begin
      remainder_q <= remainder_two;
      quotient_q <= quotient_next[29:0];
    end
  end

  // pivot floor max(PIVOT_FLOOR * N * 2^8, 2^9), with PIVOT_FLOOR * N in its own word
  assign pivot_low = (signed'(divisor_q) < 32'sd512) || ((signed'(divisor_q) >>> 8) < signed'(file_q[FLOOR_WORD]));

  // increment limits
  assign magnitude = divisor_q[31] ? 32'd0 - divisor_q : divisor_q;
  assign over_max = magnitude > {16'd0, rotation_check_q ? rot_max : trans_max};
  assign under_eps = magnitude < {16'd0, rotation_check_q ? rot_eps : trans_eps};

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 2'd0;
      moved_q <= 1'b0;
      done_q <= 1'b0;
      pose_we_q <= 1'b0;
      converged_q <= 1'b0;
    end else if (solve_start) begin
      error_q <= 2'd0;
      moved_q <= 1'b0;
      done_q <= 1'b0;
      pose_we_q <= 1'b0;
      converged_q <= 1'b0;
    end else begin
      if (pivot_check_q && pivot_low && error_q == 2'd0) begin
        error_q <= ERROR_PIVOT;
      end else if (step_check_q && over_max && error_q == 2'd0) begin
        error_q <= ERROR_STEP;
      end
      if (step_check_q && !under_eps) begin
        moved_q <= 1'b1;
      end
      done_q <= phase_q == DRAIN && !m1_valid_q && !m2_valid_q && !wb_valid_q;
      pose_we_q <= phase_q == DRAIN && !m1_valid_q && !m2_valid_q && !wb_valid_q && error_q == 2'd0;
      if (phase_q == DRAIN) begin
        converged_q <= error_q == 2'd0 && !moved_q;
      end
    end
  end

  assign solve_done = done_q;
  assign solve_error = error_q;
  assign solve_converged = converged_q;
  assign pose_we = pose_we_q;

  for (genvar m = 0; m < 9; m++) begin : g_rotation
    assign pose_r_new[16*m +: 16] = file_q[int'(POSE_BASE) + m][15:0];
  end

  for (genvar m = 0; m < 3; m++) begin : g_translation
    assign pose_t_new[32*m +: 32] = file_q[int'(POSE_BASE) + 9 + m];
  end

endmodule
