// Candidate memory with its port and read capture registers
module srp_sram_256x128 (
  input  logic         clk,
  input  logic [7:0]   addr_in,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Cycle 0: port registers beside the macro
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;

  // The port registers load on every edge of the gated clock. An enable here would become a
  // second clock gate under the SRAM root gate, at the far end of the deepest branch of the
  // tree. The macro ignores the address and data while enable is low.
  always_ff @(posedge clk) begin
    enable <= ce_in;
    write <= we_in;
    address <= addr_in;
    write_data <= wd_in;
  end

  // Cycle 1: macro access
  logic [127:0] read_data;

  fakeram_256x128 u_macro (
    .clk(clk),
    .addr_in(address),
    .ce_in(enable),
    .we_in(write),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // Cycle 2: read capture
  // The kit model drives rd_out unknown while ce_in is low, so the capture is masked to 0
  // outside the cycle after a read. A mask rather than an enable keeps this bank off a
  // second clock gate.
  logic         read_pending;

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
    rd_out <= read_data & {128{read_pending}};
  end

endmodule
