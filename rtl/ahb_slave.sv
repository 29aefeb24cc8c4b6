module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  output logic        br_req,
  output logic        br_write,
  output logic [15:2] br_addr,
  output logic [31:0] br_wdata,
  output logic        br_flush_req,
  input  logic        br_ack,
  input  logic        br_flush_ack,
  input  logic        core_ready_level,
  input  logic        irq_level,
  input  logic [31:0] br_rdata,
  input  logic        br_err
);

  localparam logic [31:0] BLOCK_ID = 32'h4B494350;

  logic        ack_sync;
  logic        flush_ack_sync;
  logic        core_ready_sync;
  logic        irq_sync;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        irq_q;
  logic        pending_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic        req_q;
  logic        br_write_q;
  logic [15:2] br_addr_q;
  logic [31:0] br_wdata_q;
  logic        flush_req_q;
  logic        flush_drop_q;
  logic        link_up_q;
  logic        own_flush_q;
  logic [1:0]  settle_q;

  logic        take;
  logic        local_hit;
  logic        local_gap;
  logic        bad_access;
  logic        link_down;
  logic        link_refused;
  logic        core_down;
  logic        error_first;
  logic        complete;
  logic        launch;
  logic [31:0] local_rdata;

  // synchronizers from the core side
  sync_2ff u_sync_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(br_ack),
    .q(ack_sync)
  );

  sync_2ff u_sync_flush_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(br_flush_ack),
    .q(flush_ack_sync)
  );

  sync_2ff u_sync_core_ready (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ready_level),
    .q(core_ready_sync)
  );

  sync_2ff u_sync_irq (
    .clk(clk),
    .rst_n(rst_n),
    .d(irq_level),
    .q(irq_sync)
  );

  // address phase decode
  assign take = hsel & hready & htrans[1];
  assign local_hit = (haddr[15:3] == 13'd0);
  assign local_gap = (haddr[15:4] == 12'd0) & haddr[3];
  assign bad_access = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | local_gap;
  assign local_rdata = haddr[2] ? {30'd0, flush_req_q | flush_drop_q, link_up_q} : BLOCK_ID;

  // link state
  assign link_down = ~(flush_req_q | flush_drop_q | link_up_q);
  assign core_down = settle_q[1] & ~core_ready_sync;
  assign link_refused = ~link_up_q & ~own_flush_q;

  // data phase of a bridged access
  assign error_first = hresp_q & ~hreadyout_q;
  assign complete = pending_q & req_q & ack_sync;
  assign launch = pending_q & ~req_q & ~ack_sync & link_up_q & ~core_down;

  // the core_ready synchronizer reads 0 for two cycles after reset, so it is not trusted before then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // flush handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_req_q <= 1'b1;
      flush_drop_q <= 1'b0;
      link_up_q <= 1'b0;
    end else if (core_down) begin
      flush_req_q <= 1'b0;
      flush_drop_q <= 1'b0;
      link_up_q <= 1'b0;
    end else if (link_down) begin
      flush_req_q <= core_ready_sync;
    end else if (flush_req_q) begin
      if (flush_ack_sync & ~ack_sync) begin
        flush_req_q <= 1'b0;
        flush_drop_q <= 1'b1;
      end
    end else if (flush_drop_q) begin
      if (!flush_ack_sync) begin
        flush_drop_q <= 1'b0;
        link_up_q <= 1'b1;
      end
    end
  end

  // accesses wait through the flush that follows this side's own reset, and fail in any other
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_flush_q <= 1'b1;
    end else if (core_down | link_up_q) begin
      own_flush_q <= 1'b0;
    end
  end

  // request side of the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (complete | core_down) begin
      req_q <= 1'b0;
    end
  end

  // held while req is high, so never reset
  always_ff @(posedge clk) begin
    if (launch) begin
      br_addr_q <= addr_q;
      br_write_q <= write_q;
      br_wdata_q <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      addr_q <= haddr[15:2];
      write_q <= hwrite;
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      pending_q <= 1'b0;
    end else if (error_first) begin
      hreadyout_q <= 1'b1;
    end else if (pending_q) begin
      if (core_down | (complete & br_err)) begin
        hresp_q <= 1'b1;
        pending_q <= 1'b0;
      end else if (complete) begin
        hreadyout_q <= 1'b1;
        hrdata_q <= write_q ? 32'd0 : br_rdata;
        pending_q <= 1'b0;
      end
    end else if (take & (bad_access | (~local_hit & link_refused))) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
      hrdata_q <= 32'd0;
    end else if (take & ~local_hit) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      pending_q <= 1'b1;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= (take & ~hwrite) ? local_rdata : 32'd0;
    end
  end

  // interrupt, one flop after the synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign irq = irq_q;
  assign br_req = req_q;
  assign br_write = br_write_q;
  assign br_addr = br_addr_q;
  assign br_wdata = br_wdata_q;
  assign br_flush_req = flush_req_q;

endmodule
