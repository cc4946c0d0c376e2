`timescale 1ns/1ps

// Scan shift through all chains of the netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;

  logic         test_clock = 0;
  logic         clk = 0;
  logic         clk_csr = 0;
  logic         rst_n = 1;
  logic         rst_csr_n = 1;
  logic [63:0]  snap_tdata = '0;
  logic         snap_tvalid = 0;
  logic         snap_tready;
  logic         snap_tlast = 0;
  logic [2:0]   snap_tdest = '0;
  logic [127:0] cand_tdata = '0;
  logic         cand_tvalid = 0;
  logic         cand_tready;
  logic         cand_tlast = 0;
  logic [1:0]   cand_tdest = '0;
  logic         trig_valid = 0;
  logic         trig_ready;
  logic [31:0]  trig_data = '0;
  logic         res_valid;
  logic         res_ready = 0;
  logic [31:0]  res_data;
  logic         csr_awvalid = 0;
  logic         csr_awready;
  logic [7:0]   csr_awaddr = '0;
  logic         csr_wvalid = 0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 0;
  logic         csr_arready;
  logic [7:0]   csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         scan_en = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // One test clock on both clock ports
  // The tester may deliver clk_csr up to 50 ps either side of clk, so +skew_ps delays one port against
  // the other. Only the lock-up latch keeps the crossing chain shifting when clk_csr comes first.
  int skew_ps = 0;
  realtime core_delay = 0;
  realtime register_delay = 0;

  always @(test_clock) clk <= #(core_delay) test_clock;
  always @(test_clock) clk_csr <= #(register_delay) test_clock;

  cloister_srp dut (
    .*
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int longest;
    int edges;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    if (skew_ps > 0) register_delay = skew_ps / 1000.0;
    else core_delay = -skew_ps / 1000.0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("SHIFT no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", i), value));
      invert[i] = value;
      if (length[i] > longest) longest = length[i];
      first_error[i] = -1;
    end
    edges = 2 * longest + EXTRA_BITS;
    sent = new[CHAINS * edges];

    // Shift random bits in, two chain lengths and some
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i * edges + edge_index] = $urandom_range(1);
        scan_in[i] = sent[i * edges + edge_index];
      end
      #1.5 test_clock = 1;
      #2 test_clock = 0;
      #0.5;

      // After edge e, a chain of n flops shows the bit that went in at edge e - n + 1.
      for (int i = 0; i < CHAINS; i++) begin
        int entered;
        entered = edge_index + 1 - length[i];
        if (entered < 0) continue;
        checked[i]++;
        if (scan_out[i] !== (sent[i * edges + entered] ^ invert[i])) begin
          errors[i]++;
          if (first_error[i] < 0) first_error[i] = edge_index + 1;
        end
      end
    end

    for (int i = 0; i < CHAINS; i++)
      $display("SHIFT skew %0d chain %0d length %0d inverted %0d checked %0d errors %0d first_error_edge %0d",
               skew_ps, i, length[i], invert[i], checked[i], errors[i], first_error[i]);
    $display("SHIFT done");
    $finish;
  end

endmodule
