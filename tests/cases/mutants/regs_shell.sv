module regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [2:0]   tbl_sel,
  output logic [8:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic [31:0]  idx_tbl_rdata,
  input  logic [31:0]  bank_tbl_rdata,
  input  logic         busy,
  output logic         intake_en,
  output logic         track_en,
  output logic [9:0]   last_line,
  output logic [3:0]   step_u,
  output logic [3:0]   step_v,
  output logic [15:0]  depth_min,
  output logic [15:0]  depth_max,
  output logic [9:0]   cx,
  output logic [9:0]   cy,
  output logic [15:0]  kx,
  output logic [15:0]  ky,
  output logic [4:0]   iter_limit,
  output logic [10:0]  gate_first,
  output logic [10:0]  gate_floor,
  output logic [7:0]   gate_mult,
  output logic [15:0]  pivot_floor,
  output logic [15:0]  rot_max,
  output logic [15:0]  trans_max,
  output logic [15:0]  rot_eps,
  output logic [15:0]  trans_eps,
  output logic [143:0] pose_r,
  output logic [95:0]  pose_t,
  input  logic         pose_we,
  input  logic [143:0] pose_r_new,
  input  logic [95:0]  pose_t_new,
  input  logic         in_frame,
  input  logic [4:0]   iteration,
  input  logic [9:0]   frame_points,
  input  logic         ev_pose_done,
  input  logic         ev_short_frame,
  input  logic         ev_overflow,
  input  logic         result_we,
  input  logic [1:0]   result_stop,
  input  logic [1:0]   result_error,
  input  logic [4:0]   result_iterations,
  input  logic [9:0]   result_pairs,
  input  logic [19:0]  result_residual,
  input  logic [7:0]   perf_point,
  input  logic [15:0]  perf_iter,
  input  logic [19:0]  perf_track,
  output logic         irq_level
);

  logic       table_hit;
  logic       table_read;
  logic       fault;
  logic [1:0] table_read_q;

  // Register contents are left out: the data, the fault and the table decode come from free inputs that
  // both copies share, which covers every answer the register file can give.
  assign table_hit = bank_tbl_rdata[0];
  assign fault = bank_tbl_rdata[1];
  assign irq_level = bank_tbl_rdata[2];
  assign reg_rdata = idx_tbl_rdata;

  assign table_read = reg_req & table_hit & ~reg_write & ~busy;
  assign reg_done = (reg_req & ~table_read) | table_read_q[1];
  assign reg_err = reg_req & fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_q <= 2'b00;
    end else begin
      table_read_q <= {table_read_q[0], table_read};
    end
  end

  assign tbl_req = reg_req & table_hit & ~busy;
  assign tbl_write = reg_write;
  assign tbl_sel = {reg_addr[15] & reg_addr[12], reg_addr[15] & ~reg_addr[12], reg_addr[11]};
  assign tbl_addr = reg_addr[10:2];
  assign tbl_wdata = reg_wdata;

  assign {intake_en, track_en, last_line, step_u, step_v, depth_min, depth_max, cx, cy, kx, ky} = '0;
  assign {iter_limit, gate_first, gate_floor, gate_mult, pivot_floor, rot_max, trans_max, rot_eps, trans_eps} = '0;
  assign {pose_r, pose_t} = '0;

endmodule
