// Stream ingress for one memory group. A beat goes from the port straight into the
// ingress register and is written to its memory on the next edge at its beat index,
// and the packet checks and loaded bits follow it. During a decision the register
// keeps its beat and tready stays low, so a trigger always wins over the stream.

module srp_ingress #(
  parameter int WIDTH = 64,
  parameter int DESTS = 5,
  parameter int DEST_BITS = 3
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 data_clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  input  logic [WIDTH-1:0]     tdata,
  input  logic                 tvalid,
  output logic                 tready,
  input  logic                 tlast,
  input  logic [DEST_BITS-1:0] tdest,

  input  logic                 hold,
  input  logic                 hold_next,
  output logic                 gate_enable,
  output logic                 gate_next,

  output logic [DESTS-1:0]     write_enable,
  output logic [7:0]           write_address,
  output logic [WIDTH-1:0]     write_data,

  output logic [DESTS-1:0]     loaded,
  output logic                 early_last,
  output logic                 missing_last,
  output logic                 bad_dest
);

  // Port handshake
  logic                 ready;
  logic                 take;
  logic                 in_packet;
  logic                 gate_open;
  logic [DESTS-1:0]     dest_select;
  logic [DESTS-1:0]     first_take;

  assign tready = ready;
  assign take = tvalid & ready;

  always_comb begin
    for (int k = 0; k < DESTS; k++) begin
      dest_select[k] = tdest == DEST_BITS'(k);
    end
  end

  assign first_take = {DESTS{take & ~in_packet}} & dest_select;

  // Ingress register
  logic [WIDTH-1:0]     beat_data;
  logic                 beat_valid;
  logic                 beat_last;
  logic                 beat_first;
  logic [DESTS-1:0]     beat_dest;
  logic                 issue;

  // The gate passes the edge after tready rises, and stays open while a beat
  // waits to leave, so the beat taken on that edge is never lost. The ready and
  // the gate sample the port's reset, one edge ahead of the packet state.
  assign gate_next = (tvalid & ~hold_next) | ready | (beat_valid & ~hold_next);
  assign gate_enable = gate_open;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
      gate_open <= 1'b1;
    end else begin
      ready <= tvalid & ~hold_next;
      gate_open <= gate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (take) begin
      in_packet <= ~tlast;
    end
  end

  // With tready high the register is empty or its beat leaves on this edge, so
  // we load it without looking at tvalid. Its own root gate takes tready as the
  // enable and passes exactly the edges that load it, so the bank has no enable
  // and no gate of its own below the root.
  always_ff @(posedge data_clk) begin
    beat_data <= tdata;
    beat_last <= tlast;
    beat_first <= ~in_packet;
    beat_dest <= dest_select;
  end

  assign issue = beat_valid & ~hold & gate_open;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (take) begin
      beat_valid <= 1'b1;
    end else if (issue) begin
      beat_valid <= 1'b0;
    end
  end

  // Packet state
  logic [7:0]           count;
  logic [DESTS-1:0]     packet_dest;
  logic                 dropping;
  logic [7:0]           index;
  logic [DESTS-1:0]     dest;
  logic                 discard;
  logic                 write;
  logic                 final_beat;
  logic                 complete;

  assign index = beat_first ? 8'd0 : count;
  assign dest = beat_first ? beat_dest : packet_dest;
  assign discard = beat_first ? ~|beat_dest : dropping;
  assign write = issue & ~discard;
  assign final_beat = index == 8'd255;
  assign complete = write & beat_last & final_beat;

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      count <= index + 8'd1;
      packet_dest <= dest;
      dropping <= discard | (~beat_last & final_beat);
    end
  end

  assign write_enable = {DESTS{write}} & dest;
  assign write_address = index;
  assign write_data = beat_data;

  // Loaded bits
  // A completed packet sets its bit one edge after the write leaves, when the
  // macro commits it. A first beat to the same memory in between cancels the set.
  logic [DESTS-1:0]     pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      loaded <= '0;
    end else begin
      pending <= {DESTS{complete}} & dest & ~first_take;
      loaded <= (loaded | pending) & ~first_take;
    end
  end

  // Packet errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_last <= 1'b0;
      missing_last <= 1'b0;
      bad_dest <= 1'b0;
    end else begin
      early_last <= write & beat_last & ~final_beat;
      missing_last <= write & ~beat_last & final_beat;
      bad_dest <= issue & beat_first & ~|beat_dest;
    end
  end

endmodule
