// Unit testbench for srp_regfile: register map, AXI4-Lite handshakes, sticky errors and resets.

`timescale 1ns/1ps
module srp_regfile_tb;
  logic clk = 0, clk_csr = 0, rst_n = 0, rst_csr_n = 0;
  logic csr_awvalid = 0, csr_awready; logic [7:0] csr_awaddr = 0;
  logic csr_wvalid = 0, csr_wready; logic [31:0] csr_wdata = 0; logic [3:0] csr_wstrb = 0;
  logic csr_bvalid, csr_bready = 0; logic [1:0] csr_bresp;
  logic csr_arvalid = 0, csr_arready; logic [7:0] csr_araddr = 0;
  logic csr_rvalid, csr_rready = 0; logic [31:0] csr_rdata; logic [1:0] csr_rresp;
  logic [31:0] limit [4]; logic [31:0] threshold; logic [7:0] first [5]; logic [7:0] last [5];
  logic [4:0] snap_loaded = 0; logic [3:0] cand_loaded = 0; logic busy = 0; logic [7:0] decision_count = 0;
  logic [31:0] last_result = 0; logic [5:0] result_code [4]; logic result_feasible [4];
  logic [31:0] result_signal [4]; logic [31:0] result_interference [4][4]; logic [4:0] error_set = 0;

  // Reset copies as the top registers them
  logic core_rst_n, csr_rst_n;
  always @(posedge clk) core_rst_n <= rst_n;
  always @(posedge clk_csr) csr_rst_n <= rst_csr_n;

  // Root and bank gates as the top places them
  logic csr_clock_enable, write_accept, read_accept;
  logic response_open, write_open, read_open;
  logic response_clk, write_clk, read_clk;
  always_latch if (!clk_csr) begin
    response_open = csr_clock_enable | ~rst_csr_n;
    write_open = write_accept | ~csr_rst_n;
    read_open = read_accept | ~csr_rst_n;
  end
  assign response_clk = clk_csr & response_open;
  assign write_clk = clk_csr & write_open;
  assign read_clk = clk_csr & read_open;

  srp_regfile #(.LANES(2)) dut (.*, .rst_n(core_rst_n), .rst_csr_n(csr_rst_n), .port_rst_csr_n(rst_csr_n));

  // The response gate must be closed once the port is quiet, and the bank gates pass
  // only acceptance edges and reset edges.
  int gated_edges = 0;
  always @(posedge clk_csr) begin
    if (rst_csr_n && csr_rst_n && !response_open && (csr_bvalid || csr_rvalid)) begin
      $display("ERROR response gate closed with a response pending"); errors++;
    end
    if (write_open && csr_rst_n && !(csr_awvalid && csr_wvalid && csr_awready)) begin
      $display("ERROR write gate open with no write accepted"); errors++;
    end
    if (!response_open) gated_edges++;
  end

  // clk_csr rises with every other clk edge
  always begin #0.4445 clk = 1; clk_csr = ~clk_csr; #0.4445 clk = 0; end

  int errors = 0, strobes = 0;
  always @(negedge clk) if (dut.clear_strobe === 1'b1) strobes++;

  // no handshake signal after the first edge of a reset
  logic reset_seen = 1'b0;
  always @(posedge clk_csr) begin
    reset_seen <= !rst_csr_n;
    if (reset_seen && !rst_csr_n && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)) begin
      $display("ERROR handshake signal high in rst_csr_n"); errors++;
    end
    if (csr_bresp !== 0 || csr_rresp !== 0) begin $display("ERROR resp"); errors++; end
  end

  // The bench drives and samples at the falling edge of clk_csr, halfway between the
  // slave's edges, so that a handshake seen there completes on the next rising edge.
  task automatic write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int n = 0;
    @(negedge clk_csr);
    csr_awvalid = 1; csr_awaddr = addr; csr_wvalid = 1; csr_wdata = data; csr_wstrb = strb;
    do begin @(negedge clk_csr); n++; end while (!(csr_awready && csr_wready) && n < 20);
    @(posedge clk_csr); #0.05;
    csr_awvalid = 0; csr_wvalid = 0; csr_bready = 1;
    n = 0;
    do begin @(negedge clk_csr); n++; end while (!csr_bvalid && n < 20);
    @(posedge clk_csr); #0.05;
    csr_bready = 0;
    if (n >= 20) begin $display("ERROR write timeout"); errors++; end
  endtask

  task automatic read(logic [7:0] addr, output logic [31:0] data);
    int n = 0;
    @(negedge clk_csr);
    csr_arvalid = 1; csr_araddr = addr;
    do begin @(negedge clk_csr); n++; end while (!csr_arready && n < 20);
    @(posedge clk_csr); #0.05;
    csr_arvalid = 0; csr_rready = 1;
    n = 0;
    do begin @(negedge clk_csr); n++; end while (!csr_rvalid && n < 20);
    data = csr_rdata;
    @(posedge clk_csr); #0.05;
    csr_rready = 0;
    if (n >= 20) begin $display("ERROR read timeout"); errors++; end
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== value) begin $display("ERROR %s: read 0x%02x = %08x, expected %08x", what, addr, data, value); errors++; end
  endtask

  function automatic logic [31:0] expected_word(logic [7:0] addr);
    int w = addr[7:2];
    if (w == 0) return 32'h5352_0202;
    if (w == 1) return {decision_count, 7'd0, busy, 7'd0, cand_loaded, snap_loaded};
    if (w == 2) return {27'd0, dut.errors};
    if (w == 3) return last_result;
    if (w >= 4 && w <= 7) return limit[w-4];
    if (w == 8) return threshold;
    if (w >= 9 && w <= 13) return {16'd0, last[w-9], first[w-9]};
    if (w >= 16 && w < 48) begin
      int c = (w - 16) / 8, f = (w - 16) % 8;
      if (f == 0) return {23'd0, result_feasible[c], 2'd0, result_code[c]};
      if (f == 1) return result_signal[c];
      if (f >= 2 && f <= 5) return result_interference[c][f-2];
    end
    return 0;
  endfunction

  task automatic randomize_inputs();
    snap_loaded = 5'($urandom); cand_loaded = 4'($urandom); busy = 1'($urandom); decision_count = 8'($urandom);
    last_result = $urandom;
    for (int c = 0; c < 4; c++) begin
      result_code[c] = 6'($urandom); result_feasible[c] = 1'($urandom); result_signal[c] = $urandom;
      for (int k = 0; k < 4; k++) result_interference[c][k] = $urandom;
    end
  endtask

  task automatic pulse_error(logic [4:0] bits);
    @(negedge clk); error_set = bits; @(negedge clk); error_set = 0;
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] shadow [64];
    randomize_inputs();
    repeat (8) @(posedge clk);
    rst_n = 1; rst_csr_n = 1;
    @(posedge clk_csr);
    // reset values
    expect_read(8'h00, 32'h5352_0202, "ID");
    for (int k = 0; k < 4; k++) expect_read(8'h10 + 4*k, 32'hFFFF_FFFF, "LIMIT reset");
    expect_read(8'h20, 0, "THRESH reset");
    for (int k = 0; k < 5; k++) expect_read(8'h24 + 4*k, 32'h0000_FF00, "RANGE reset");
    expect_read(8'h08, 0, "ERRORS reset");
    // random writes and reads
    for (int i = 0; i < 400; i++) begin
      logic [7:0] addr;
      addr = 8'($urandom_range(0, 63) * 4);
      if ($urandom_range(0, 3) == 0) addr = addr | 8'($urandom_range(0, 3));
      if (addr[7:2] != 2) write(addr, $urandom, 4'($urandom));
      randomize_inputs();
      addr = 8'($urandom_range(0, 63) * 4);
      @(negedge clk);
      expect_read(addr, expected_word(addr), "random read");
    end
    for (int w = 0; w < 64; w++) expect_read(8'(4*w), expected_word(8'(4*w)), "sweep");
    // byte strobes
    write(8'h14, 32'h1234_5678); write(8'h14, 32'hAABB_CCDD, 4'b0101);
    if (limit[1] !== 32'h12BB_56DD) begin $display("ERROR strobe merge %08x", limit[1]); errors++; end
    write(8'h2C, 32'hFFFF_7F80, 4'b0011);
    if (first[2] !== 8'h80 || last[2] !== 8'h7F) begin $display("ERROR range write"); errors++; end
    write(8'h20, 32'hCAFE_0001);
    if (threshold !== 32'hCAFE_0001) begin $display("ERROR threshold write"); errors++; end
    write(8'h00, 32'h0); write(8'h40, 32'h0);
    expect_read(8'h00, 32'h5352_0202, "RO write ignored");
    // sticky errors on both clk phases
    pulse_error(5'b00001); @(negedge clk); pulse_error(5'b10000); pulse_error(5'b00100);
    expect_read(8'h08, 32'h15, "errors set");
    strobes = 0;
    write(8'h08, 32'h0000_0005);
    repeat (4) @(posedge clk);
    if (strobes != 1) begin $display("ERROR %0d clear strobes", strobes); errors++; end
    expect_read(8'h08, 32'h10, "W1C");
    write(8'h08, 32'h0000_001F, 4'b1110);
    expect_read(8'h08, 32'h10, "W1C with wstrb[0] low");
    // set in the strobe cycle
    pulse_error(5'b00010);
    fork
      write(8'h08, 32'h02);
      begin
        do @(negedge clk); while (dut.clear_strobe !== 1'b1);
        error_set = 5'b00010;
        @(negedge clk); error_set = 0;
      end
    join
    expect_read(8'h08, 32'h12, "set wins over clear");
    write(8'h08, 32'h1A);
    expect_read(8'h08, 32'h00, "clear after set");
    // rst_csr_n alone, during a write and a read
    pulse_error(5'b01000);
    write(8'h10, 32'h0000_0042);
    @(negedge clk_csr);
    csr_awvalid = 1; csr_wvalid = 1; csr_awaddr = 8'h18; csr_wdata = 32'h77; csr_wstrb = 4'hF;
    csr_arvalid = 1; csr_araddr = 8'h00;
    @(negedge clk_csr);
    rst_csr_n = 0;
    repeat (4) @(posedge clk_csr);
    #0.05;
    csr_awvalid = 0; csr_wvalid = 0; csr_arvalid = 0;
    rst_csr_n = 1;
    @(posedge clk_csr);
    if (limit[0] !== 32'hFFFF_FFFF || limit[2] !== 32'hFFFF_FFFF || threshold !== 0 || last[2] !== 8'hFF) begin
      $display("ERROR rst_csr_n did not restore the configuration"); errors++;
    end
    expect_read(8'h08, 32'h08, "errors kept over rst_csr_n");
    // three clears plus the strobe that rst_csr_n makes with an empty mask
    if (strobes != 4) begin $display("ERROR strobe count %0d", strobes); errors++; end
    // rst_n alone, with reads of both domains while it is in force
    write(8'h1C, 32'h5555_0000);
    randomize_inputs(); snap_loaded = 5'h1F; last_result = 32'hDEAD_BEEF; result_signal[2] = 32'h1234_5678;
    @(negedge clk); rst_n = 0;
    expect_read(8'h04, 32'h0, "STATUS during rst_n");
    expect_read(8'h0C, 32'h0, "LAST during rst_n");
    expect_read(8'h84, 32'h0, "SIG_2 during rst_n");
    expect_read(8'h00, 32'h5352_0202, "ID during rst_n");
    expect_read(8'h1C, 32'h5555_0000, "config during rst_n");
    rst_n = 1;
    @(posedge clk); @(posedge clk);
    expect_read(8'h08, 32'h0, "errors cleared by rst_n");
    expect_read(8'h1C, 32'h5555_0000, "config kept over rst_n");
    expect_read(8'h0C, 32'hDEAD_BEEF, "LAST read after rst_n");
    // W1C and a config write taken at the first edge of rst_csr_n: the clear acts, the
    // register is reset at the next clk_csr edge and the response is dropped
    pulse_error(5'b00110);
    write(8'h20, 32'h0000_0033);
    @(negedge clk_csr);
    csr_awvalid = 1; csr_wvalid = 1; csr_awaddr = 8'h08; csr_wdata = 32'h04; csr_wstrb = 4'h1;
    do @(negedge clk_csr); while (!csr_awready);
    rst_csr_n = 0;
    @(posedge clk_csr); #0.05;
    csr_awvalid = 0; csr_wvalid = 0;
    if (csr_bvalid || csr_awready) begin $display("ERROR handshake after the first edge of rst_csr_n"); errors++; end
    if (threshold !== 32'h33) begin $display("ERROR THRESH reset at the first edge of rst_csr_n"); errors++; end
    @(posedge clk); #0.05;
    if (dut.errors !== 5'b00010) begin $display("ERROR W1C at the first edge of rst_csr_n: %05b", dut.errors); errors++; end
    @(posedge clk_csr); #0.05;
    if (threshold !== 32'h0) begin $display("ERROR THRESH not reset at the second edge of rst_csr_n"); errors++; end
    repeat (3) @(negedge clk_csr); rst_csr_n = 1;
    @(posedge clk_csr); #0.05;
    if (csr_bvalid) begin $display("ERROR B response after rst_csr_n"); errors++; end
    write(8'h08, 32'h02);
    // read accepted on the edge of a write to the same register
    write(8'h20, 32'h0000_0011);
    @(negedge clk_csr);
    csr_awvalid = 1; csr_wvalid = 1; csr_awaddr = 8'h20; csr_wdata = 32'h0000_0022; csr_wstrb = 4'hF;
    csr_arvalid = 1; csr_araddr = 8'h20;
    do @(negedge clk_csr); while (!(csr_awready && csr_arready));
    @(posedge clk_csr); #0.05;
    csr_awvalid = 0; csr_wvalid = 0; csr_arvalid = 0; csr_bready = 1; csr_rready = 1;
    @(negedge clk_csr);
    if (!csr_rvalid || csr_rdata !== 32'h11 || !csr_bvalid) begin $display("ERROR read beside write got %08x", csr_rdata); errors++; end
    @(posedge clk_csr); #0.05; csr_bready = 0; csr_rready = 0;
    expect_read(8'h20, 32'h22, "write after");
    // rst_csr_n with a read response pending
    @(negedge clk_csr); csr_arvalid = 1; csr_araddr = 8'h04;
    repeat (3) @(negedge clk_csr);
    if (!csr_rvalid) begin $display("ERROR no rvalid"); errors++; end
    rst_csr_n = 0; csr_arvalid = 0;
    @(posedge clk_csr); #0.1;
    if (csr_rvalid) begin $display("ERROR rvalid after the first edge of reset"); errors++; end
    repeat (4) @(negedge clk_csr); rst_csr_n = 1;
    repeat (2) @(posedge clk_csr);
    if (csr_rvalid || csr_bvalid) begin $display("ERROR response after reset"); errors++; end
    expect_read(8'h00, 32'h5352_0202, "first access after reset");
    $display("regfile: %0d clear strobes, response gate closed at %0d clk_csr edges", strobes, gated_edges);
    if (errors == 0 && gated_edges > 10) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
  initial begin #200000; $display("BENCH FAIL watchdog"); $finish; end
endmodule
