module bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        br_req,
  input  logic        br_write,
  input  logic [15:2] br_addr,
  input  logic [31:0] br_wdata,
  input  logic        br_flush_req,
  output logic        br_ack,
  output logic        br_flush_ack,
  output logic [31:0] br_rdata,
  output logic        br_err,
  output logic        core_ready_level,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_take,
  output logic [15:2] reg_take_addr,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic        req_sync;
  logic        flush_sync;

  logic        ready_q;
  logic        flushed_q;
  logic        active_q;
  logic        reg_req_q;
  logic        ack_q;
  logic        flush_ack_q;
  logic        reg_write_q;
  logic [15:2] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [31:0] rdata_q;
  logic        err_q;

  logic        start;
  logic        idle;

  // synchronizers from the fabric side
  sync_2ff u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(br_req),
    .q(req_sync)
  );

  sync_2ff u_sync_flush_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(br_flush_req),
    .q(flush_sync)
  );

  assign idle = ~active_q & ~ack_q;
  assign start = req_sync & ~flush_sync & flushed_q & idle;

  // ready one cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // access handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      reg_req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      reg_req_q <= start;
      if (start) begin
        active_q <= 1'b1;
      end else if (reg_done) begin
        active_q <= 1'b0;
      end
      if (reg_done) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // flush handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_ack_q <= 1'b0;
      flushed_q <= 1'b0;
    end else if (!flush_sync) begin
      flush_ack_q <= 1'b0;
      if (flush_ack_q) begin
        flushed_q <= 1'b1;
      end
    end else if (~req_sync & idle) begin
      flush_ack_q <= 1'b1;
    end
  end

  // held across the crossing, so never reset
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write_q <= br_write;
      reg_addr_q <= br_addr;
      reg_wdata_q <= br_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_done) begin
      rdata_q <= reg_rdata;
      err_q <= reg_err;
    end
  end

  assign br_ack = ack_q;
  assign br_flush_ack = flush_ack_q;
  assign br_rdata = rdata_q;
  assign br_err = err_q;
  assign core_ready_level = ready_q;
  assign reg_req = reg_req_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;
  assign reg_take = start;
  assign reg_take_addr = br_addr;

endmodule
