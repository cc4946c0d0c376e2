// Resets from an arbitrary start state. Verilator gives every register of the design, the
// clock gates' latches and the SRAM models a random value at time 0 (--x-initial unique with
// +verilator+rand+reset+2 and a seed), as power-up or scan shift would leave them. The bench
// holds every input at 0, applies rst_n, rst_csr_n or both from the first edge for their
// minimum lengths, and checks each handshake output in every cycle from the one after k or
// K, as doc/interface.rst, Resets, gives them. +reset=core, csr or both picks the resets.

`timescale 1ns/1ps

// Integrated clock gates: the latch opens while CLK is low, as the cells' Liberty says.
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module srp_reset_start_tb;
  // Edge counts: k = K = clk edge 0; rst_n is sampled low at clk edges 0 to 15 (m = 16),
  // rst_csr_n at the clk_csr edges on clk edges 0, 2, 4 and 6 (M = 8).
  localparam int CoreEnd = 16;
  localparam int CsrEnd = 8;
  localparam int LastEdge = 60;

  logic clk = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_n = 1'b1;
  logic rst_csr_n = 1'b1;

  logic [63:0]  snap_tdata = '0;
  logic         snap_tvalid = 1'b0;
  logic         snap_tready;
  logic         snap_tlast = 1'b0;
  logic [2:0]   snap_tdest = '0;
  logic [127:0] cand_tdata = '0;
  logic         cand_tvalid = 1'b0;
  logic         cand_tready;
  logic         cand_tlast = 1'b0;
  logic [1:0]   cand_tdest = '0;
  logic         trig_valid = 1'b0;
  logic         trig_ready;
  logic [31:0]  trig_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [7:0]   csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [7:0]   csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cloister_srp dut (.*);

  // clk_csr rises with every other clk edge, starting with the first.
  always begin
    #0.5 clk = 1'b1;
    clk_csr = ~clk_csr;
    #0.5 clk = 1'b0;
  end

  string which = "both";
  logic core = 1'b1;
  logic csr = 1'b1;
  int edge_count = 0;
  int errors = 0;
  int checks = 0;

  task automatic expect_low(string name, logic value, string rule);
    checks++;
    if (value !== 1'b0) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s is %b in the cycle after clk edge %0d (%s)", name, value, edge_count - 1, rule);
      end
    end
  endtask

  initial begin
    if ($value$plusargs("reset=%s", which)) begin
      core = which == "core" || which == "both";
      csr = which == "csr" || which == "both";
    end
    if (!(core || csr)) begin
      $display("ERROR +reset=%s is not core, csr or both", which);
      $finish;
    end
    rst_n = !core;
    rst_csr_n = !csr;
  end

  // Each check runs in the low phase after clk edge e, the cycle that edge starts.
  always @(negedge clk) begin
    int e;
    e = edge_count;
    edge_count++;
    if (core && e == CoreEnd - 1) rst_n = 1'b1;
    if (csr && e == CsrEnd - 2) rst_csr_n = 1'b1;

    if (core && e < CoreEnd) begin
      expect_low("trig_ready", trig_ready, "rst_n: from the cycle after k through the cycle that ends at m");
      expect_low("snap_tready", snap_tready, "rst_n: from the cycle after k through the cycle that ends at m");
      expect_low("cand_tready", cand_tready, "rst_n: from the cycle after k through the cycle that ends at m");
      expect_low("res_valid", res_valid, "rst_n: from the cycle after k through the cycle that ends at m");
      if (e >= 1) begin
        checks++;
        if (res_data !== '0) begin
          errors++;
          $display("ERROR res_data is %h in the cycle after clk edge %0d (rst_n: 0 from edge k+1)", res_data, e);
        end
      end
    end
    if (csr && e < CsrEnd) begin
      expect_low("csr_awready", csr_awready, "rst_csr_n: from the cycle after K through the cycle that ends at M");
      expect_low("csr_wready", csr_wready, "rst_csr_n: from the cycle after K through the cycle that ends at M");
      expect_low("csr_arready", csr_arready, "rst_csr_n: from the cycle after K through the cycle that ends at M");
      expect_low("csr_bvalid", csr_bvalid, "rst_csr_n: from the cycle after K through the cycle that ends at M");
      expect_low("csr_rvalid", csr_rvalid, "rst_csr_n: from the cycle after K through the cycle that ends at M");
    end
    if (csr && e >= 1 && e <= CsrEnd) begin
      expect_low("trig_ready", trig_ready, "rst_csr_n: from the cycle after K+1 through the cycle that ends at M+1");
    end

    // After the resets, with every input at 0, no transfer starts, and trig_ready rises in
    // the cycle after m, or after M+1 with both resets.
    if (csr && e >= CsrEnd) begin
      expect_low("csr_awready", csr_awready, "after rst_csr_n, with no valid");
      expect_low("csr_wready", csr_wready, "after rst_csr_n, with no valid");
      expect_low("csr_arready", csr_arready, "after rst_csr_n, with no valid");
      expect_low("csr_bvalid", csr_bvalid, "after rst_csr_n, with no transfer");
      expect_low("csr_rvalid", csr_rvalid, "after rst_csr_n, with no transfer");
    end
    if (core && e >= CoreEnd) begin
      expect_low("snap_tready", snap_tready, "after rst_n, with no tvalid");
      expect_low("cand_tready", cand_tready, "after rst_n, with no tvalid");
      expect_low("res_valid", res_valid, "after rst_n, with no trigger");
      checks++;
      if (trig_ready !== 1'b1) begin
        errors++;
        $display("ERROR trig_ready is %b in the cycle after clk edge %0d (high from the cycle after m)", trig_ready, e);
      end
    end

    if (e == LastEdge) begin
      if (checks == 0) begin
        $display("ERROR no check ran");
        errors++;
      end
      $display("reset=%s: %0d checks, %0d errors", which, checks, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
