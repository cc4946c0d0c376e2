// Result port with the last result word and the decision count
module srp_result (
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data <= '0;
      last_result <= '0;
      decision_count <= '0;
    end else begin
      if (send) begin
        res_data <= word;
      end
      if (handshake) begin
        last_result <= res_data;
        decision_count <= decision_count + 8'd1;
      end
    end
  end

endmodule
