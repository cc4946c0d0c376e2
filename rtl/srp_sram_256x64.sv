// Snapshot memory with its port and read capture registers
module srp_sram_256x64 (
  input  logic         clk,
  input  logic [7:0]   addr_in,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  // Cycle 0: port registers beside the macro
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [63:0]  write_data;

  always_ff @(posedge clk) begin
    enable <= ce_in;
    if (ce_in) begin
      write <= we_in;
      address <= addr_in;
    end
    if (ce_in & we_in) begin
      write_data <= wd_in;
    end
  end

  // Cycle 1: macro access
  logic [63:0]  read_data;

  fakeram_256x64 u_macro (
    .clk(clk),
    .addr_in(address),
    .ce_in(enable),
    .we_in(write),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // Cycle 2: read capture
  // The kit model drives rd_out unknown while ce_in is low, so we capture only
  // in the cycle after a read.
  logic         read_pending;

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
    if (read_pending) begin
      rd_out <= read_data;
    end
  end

endmodule
