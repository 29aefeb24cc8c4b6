module tb_port_checker (
  input logic        scan_mode,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        depth_ready,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata,
  input logic        irq_pose_done
);

  int errors = 0;

  // a random start state means nothing until each domain has seen its reset at a clock edge
  int fabric_reset_edges = 0;
  int core_reset_edges = 0;
  logic fabric_armed;
  logic core_armed;

  assign fabric_armed = (fabric_reset_edges >= 2);
  assign core_armed = (core_reset_edges >= 2);

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && fabric_reset_edges < 2) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges < 2) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  task automatic report(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns port check: %s", $realtime, message);
    $error("%s", message);
  endtask

  // control port, sampled mid-cycle so that flip-flop outputs and bench inputs have settled
  logic data_phase = 1'b0;
  logic data_write = 1'b0;
  logic error_first = 1'b0;

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (fabric_armed && ahb_hsel) begin
        report("bench drove ahb_hsel high while fabric_rst_n is low");
      end
      data_phase = 1'b0;
      error_first = 1'b0;
    end else if (fabric_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq_pose_done})) begin
        report("unknown value on ahb_hreadyout, ahb_hresp or irq_pose_done");
      end

      // two-cycle error response
      if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
        report("second cycle of an ERROR response is not hresp = 1, hreadyout = 1");
      end
      if (ahb_hresp && ahb_hreadyout && !error_first) begin
        report("ERROR response without its first cycle (hreadyout low)");
      end
      if (!ahb_hreadyout && !data_phase) begin
        report("hreadyout low outside the data phase of a transfer");
      end
      if (ahb_hresp && !data_phase) begin
        report("hresp high outside the data phase of a transfer");
      end
      if (data_phase && ahb_hready !== ahb_hreadyout) begin
        report("bench: ahb_hready does not follow the block in its data phase");
      end

      // read data is zero unless a read completes with OKAY
      if ((!data_phase || data_write || ahb_hresp) && ahb_hrdata !== 32'h0) begin
        report($sformatf("hrdata 0x%h outside an OKAY read data phase", ahb_hrdata));
      end

      error_first = ahb_hresp && !ahb_hreadyout;

      if (!data_phase || ahb_hreadyout) begin
        data_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
        data_write = ahb_hwrite;
      end
    end
  end

  // fabric reset: the slave answers nothing and shows no interrupt
  always @(negedge fabric_clk) begin
    if (!fabric_rst_n && fabric_armed) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) begin
        report("control port not idle (hreadyout 1, hresp 0, hrdata 0) while fabric_rst_n is low");
      end
      if (irq_pose_done !== 1'b0) begin
        report("irq_pose_done high while fabric_rst_n is low");
      end
    end
  end

  // core reset: the stream takes nothing
  always @(negedge core_clk) begin
    if (core_armed) begin
      if (!core_rst_n && depth_ready !== 1'b0) begin
        report("depth_ready not low while core_rst_n is low");
      end
      if (core_rst_n && $isunknown(depth_ready)) begin
        report("depth_ready unknown after reset");
      end
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (core_armed && depth_ready !== 1'b0) begin
      report("depth_ready did not fall at the assertion of core_rst_n");
    end
  end

  // depth_ready stays low until the second edge after the synchronizer releases the core, or after
  // core_rst_n itself when scan_mode bypasses the synchronizer
  int release_edges = -1;
  int ready_edge = 4;

  always @(posedge core_rst_n) begin
    release_edges = 0;
    ready_edge = scan_mode ? 2 : 4;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      release_edges = -1;
    end else if (release_edges >= 0 && core_armed) begin
      if (release_edges < ready_edge && depth_ready !== 1'b0) begin
        report($sformatf("depth_ready high after edge %0d of the core reset release", release_edges));
      end
      if (release_edges == ready_edge && depth_ready !== 1'b1) begin
        report($sformatf("depth_ready not high after edge %0d of the core reset release", ready_edge));
      end
      if (release_edges == ready_edge) begin
        release_edges = -1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && release_edges >= 0) begin
      release_edges = release_edges + 1;
    end
  end

endmodule
