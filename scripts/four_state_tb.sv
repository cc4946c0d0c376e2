`timescale 1ns/1ps

// Control outputs of the netlist after both resets, from an unknown start
module four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CSR_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;

  logic         clk = 0;
  logic         clk_csr = 0;
  logic         rst_n = 0;
  logic         rst_csr_n = 0;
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
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cloister_srp dut (.*);

  wire [8:0] control = {trig_ready, snap_tready, cand_tready, res_valid,
                        csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};
  string names [9] = '{"trig_ready", "snap_tready", "cand_tready", "res_valid",
                       "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid"};
  int unknown [9];
  int first_unknown [9];

  // clk at the period of +period_ns, clk_csr at half its rate with rising edges together
  real period_ns = 0.0;
  int edges = 0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("FOUR_STATE no_period");
      $finish;
    end
    forever begin
      #(period_ns / 2) clk = 1;
      clk_csr = ~clk_csr;
      edges++;
      #(period_ns / 2) clk = 0;
    end
  end

  initial begin
    for (int i = 0; i < 9; i++) first_unknown[i] = -1;

    // Both resets from the start, each for its minimum length
    wait (edges == 2 * CSR_RESET_CYCLES);
    @(negedge clk) rst_csr_n = 1;
    wait (edges == RESET_CYCLES);
    @(negedge clk) rst_n = 1;

    // Sample late in each low phase, from the last edge in reset on
    for (int cycle = 0; cycle <= WATCH_CYCLES; cycle++) begin
      #(0.35 * period_ns);
      for (int i = 0; i < 9; i++)
        if (control[8 - i] !== 1'b0 && control[8 - i] !== 1'b1) begin
          unknown[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = cycle;
        end
      @(negedge clk);
    end

    for (int i = 0; i < 9; i++)
      $display("FOUR_STATE %s unknown_cycles %0d first %0d last_value %b",
               names[i], unknown[i], first_unknown[i], control[8 - i]);
    $display("FOUR_STATE data_outputs res_data %b csr_rdata %b", res_data, csr_rdata);
    $display("FOUR_STATE done");
    $finish;
  end

endmodule
