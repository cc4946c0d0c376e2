// Result port with the last result word and the decision count
module srp_result (
  input  logic        clk,
  input  logic        control_clk,
  input  logic        result_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        send,
  input  logic [31:0] word,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        handshake,

  output logic [31:0] last_result,
  output logic [7:0]  decision_count
);

  assign handshake = res_valid & res_ready;

  // res_valid falls with the port's reset, so no result is taken at an edge that resets
  // LAST and the count.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else if (send) begin
      res_valid <= 1'b1;
    end else if (handshake) begin
      res_valid <= 1'b0;
    end
  end

  // The control gate runs through the whole decision, so res_data keeps its load
  // condition and does not change before res_valid rises.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (send) begin
      res_data <= word;
    end
  end

  // The result gate passes only the handshake edge and the edges of a core reset.
  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      last_result <= '0;
      decision_count <= '0;
    end else begin
      last_result <= res_data;
      decision_count <= decision_count + 8'd1;
    end
  end

endmodule
