// Unit testbench for the SRAM wrappers: write, read latency and the read capture mask.

`timescale 1ns/1ps
module srp_sram_tb;
  logic clk = 0;
  logic [7:0] addr_in = 0;
  logic ce_in = 0, we_in = 0;
  logic [63:0] wd_narrow = 0;
  logic [127:0] wd_wide = 0;
  logic [63:0] rd_narrow;
  logic [127:0] rd_wide;

  srp_sram_256x64 narrow (.clk, .addr_in, .ce_in, .we_in, .wd_in(wd_narrow), .rd_out(rd_narrow));
  srp_sram_256x128 wide (.clk, .addr_in, .ce_in, .we_in, .wd_in(wd_wide), .rd_out(rd_wide));

  always #0.4445 clk = ~clk;

  int errors = 0;
  logic [127:0] image [256];

  // Inputs change just after a falling edge, and each falling edge samples what the last
  // rising edge took. A read taken at edge t reaches the macro at t+1 and rd_out at t+2.
  task automatic access(logic write, logic [7:0] address, logic [127:0] data);
    @(negedge clk); #0.1;
    ce_in = 1; we_in = write; addr_in = address; wd_narrow = data[63:0]; wd_wide = data;
  endtask

  task automatic idle();
    @(negedge clk); #0.1;
    ce_in = 0; we_in = 0; addr_in = 8'($urandom); wd_narrow = {$urandom, $urandom}; wd_wide = {4{$urandom}};
  endtask

  logic [127:0] expected [$];
  logic         expect_read [$];
  int           reads = 0;

  always @(negedge clk) begin
    expected.push_back(image[addr_in]);
    expect_read.push_back(ce_in && !we_in);
    if (ce_in && we_in) image[addr_in] = wd_wide;
    if (expect_read.size() > 2) begin
      logic [127:0] value;
      logic read;
      value = expected.pop_front();
      read = expect_read.pop_front();
      if (!read && (rd_narrow !== 0 || rd_wide !== 0)) begin
        $display("ERROR capture not 0 outside a read: %016x %032x", rd_narrow, rd_wide); errors++;
      end
      if (read && (rd_narrow !== value[63:0] || rd_wide !== value)) begin
        $display("ERROR read %032x, expected %032x", rd_wide, value); errors++;
      end
      if (read) reads++;
    end
  end

  initial begin
    for (int a = 0; a < 256; a++) image[a] = {4{$urandom}};
    repeat (4) idle();
    for (int a = 0; a < 256; a++) access(1, 8'(a), image[a]);
    for (int i = 0; i < 2000; i++) begin
      int kind;
      kind = $urandom_range(0, 3);
      if (kind == 0) idle();
      else if (kind == 1) access(1, 8'($urandom), {4{$urandom}});
      else access(0, 8'($urandom), '0);
    end
    repeat (4) idle();
    $display("sram: %0d reads checked", reads);
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
  initial begin #100000; $display("BENCH FAIL watchdog"); $finish; end
endmodule
