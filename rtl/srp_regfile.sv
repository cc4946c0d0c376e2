// AXI4-Lite slave and register file. The writable configuration and the handshakes run
// on clk_csr, while the read multiplexer picks the clk-domain status and results up
// directly, since clk_csr is divided from clk with aligned edges. The sticky error bits
// live on clk, and a write-one-to-clear reaches them as a strobe of exactly one clk
// cycle, made by toggling a clk_csr flag with the write and comparing it on clk. In idle
// only the readies, the reset copy and the root gate enable see clk_csr edges.

module srp_regfile #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_csr,
  input  logic        response_clk,
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        rst_csr_n,
  input  logic        port_rst_csr_n,
  output logic        csr_clock_enable,
  output logic        write_accept,
  output logic        read_accept,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [7:0]  csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic [31:0] limit [4],
  output logic [31:0] threshold,
  output logic [7:0]  first [5],
  output logic [7:0]  last [5],
  input  logic [4:0]  snap_loaded,
  input  logic [3:0]  cand_loaded,
  input  logic        busy,
  input  logic [7:0]  decision_count,
  input  logic [31:0] last_result,
  input  logic [5:0]  result_code [4],
  input  logic        result_feasible [4],
  input  logic [31:0] result_signal [4],
  input  logic [31:0] result_interference [4][4],
  input  logic [4:0]  error_set
);

  // Word addresses
  localparam logic [5:0] AddressId = 6'h00;
  localparam logic [5:0] AddressStatus = 6'h01;
  localparam logic [5:0] AddressErrors = 6'h02;
  localparam logic [5:0] AddressLast = 6'h03;
  localparam logic [5:0] AddressLimit = 6'h04;
  localparam logic [5:0] AddressThreshold = 6'h08;
  localparam logic [5:0] AddressRange = 6'h09;
  localparam logic [5:0] AddressResult = 6'h10;

  localparam logic [31:0] IdWord = {8'h53, 8'h52, 8'h02, 8'(LANES)};

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    end
    return merged;
  endfunction

  // Write channel
  // AW and W are taken together, with ready raised the cycle after both valids are
  // seen. Registering ready keeps the ports free of input-to-output paths.
  logic       write_ready;
  logic       write_response;
  logic [5:0] write_word;

  assign write_accept = write_ready && csr_awvalid && csr_wvalid;
  assign write_word = csr_awaddr[7:2];

  always_ff @(posedge clk_csr) begin
    if (!port_rst_csr_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= csr_awvalid && csr_wvalid && !write_ready && !write_response;
    end
  end

  // A response changes only on an edge that its root gate passes, since the gate has seen
  // both valids before the acceptance edge and the response itself until it clears, and
  // the rst_csr_n port opens it for every edge that samples the port low.
  always_ff @(posedge response_clk) begin
    if (!port_rst_csr_n) begin
      write_response <= 1'b0;
    end else if (write_accept) begin
      write_response <= 1'b1;
    end else if (csr_bready) begin
      write_response <= 1'b0;
    end
  end

  // Handshake outputs come straight from flops, which sample the rst_csr_n port one edge
  // ahead of the configuration, so no transfer completes at an edge that resets it.
  assign csr_awready = write_ready;
  assign csr_wready = write_ready;
  assign csr_bvalid = write_response;
  assign csr_bresp = 2'b00;

  // Configuration
  // The write gate passes only the acceptance edge and the edges of a csr reset.
  always_ff @(posedge write_clk) begin
    if (!rst_csr_n) begin
      for (int k = 0; k < 4; k++) begin
        limit[k] <= '1;
      end
      threshold <= '0;
      for (int k = 0; k < 5; k++) begin
        first[k] <= 8'h00;
        last[k] <= 8'hFF;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write_word == AddressLimit + 6'(k)) begin
          limit[k] <= merge_bytes(limit[k], csr_wdata, csr_wstrb);
        end
      end
      if (write_word == AddressThreshold) begin
        threshold <= merge_bytes(threshold, csr_wdata, csr_wstrb);
      end
      for (int k = 0; k < 5; k++) begin
        if (write_word == AddressRange + 6'(k)) begin
          if (csr_wstrb[0]) begin
            first[k] <= csr_wdata[7:0];
          end
          if (csr_wstrb[1]) begin
            last[k] <= csr_wdata[15:8];
          end
        end
      end
    end
  end

  // Error clear request
  // The mask returns to zero with the toggle, so a toggle made by rst_csr_n alone
  // reaches the clk side as a strobe that clears nothing.
  logic       clear_toggle;
  logic [4:0] clear_mask;

  always_ff @(posedge write_clk) begin
    if (!rst_csr_n) begin
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else if (write_word == AddressErrors && csr_wstrb[0]) begin
      clear_toggle <= ~clear_toggle;
      clear_mask <= csr_wdata[4:0];
    end
  end

  // Sticky errors on clk
  // The toggle changes on a clk edge and clear_seen follows it on the next one, so the
  // strobe lasts exactly one clk cycle. A set in that cycle wins.
  logic       clear_seen;
  logic       clear_strobe;
  logic [4:0] errors;

  assign clear_strobe = clear_toggle ^ clear_seen;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~(clear_strobe ? clear_mask : 5'd0)) | error_set;
    end
  end

  // Read channel
  logic read_ready;
  logic read_response;

  assign read_accept = read_ready && csr_arvalid;

  always_ff @(posedge clk_csr) begin
    if (!port_rst_csr_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= csr_arvalid && !read_ready && !read_response;
    end
  end

  always_ff @(posedge response_clk) begin
    if (!port_rst_csr_n) begin
      read_response <= 1'b0;
    end else if (read_accept) begin
      read_response <= 1'b1;
    end else if (csr_rready) begin
      read_response <= 1'b0;
    end
  end

  // Root gate enable
  // A transfer is taken on the edge after its valids are seen, and the gate opens on the
  // edge after the enable rises, so the enable samples the valids at the port.
  always_ff @(posedge clk_csr) begin
    if (!port_rst_csr_n) begin
      csr_clock_enable <= 1'b1;
    end else begin
      csr_clock_enable <= (csr_awvalid & csr_wvalid) | csr_arvalid | write_response | read_response;
    end
  end

  assign csr_arready = read_ready;
  assign csr_rvalid = read_response;
  assign csr_rresp = 2'b00;

  // Read multiplexer
  logic [31:0] read_word;

  always_comb begin
    logic [5:0] word;
    logic [5:0] result_offset;
    logic [1:0] result_candidate;
    logic [2:0] result_field;

    word = csr_araddr[7:2];
    result_offset = word - AddressResult;
    result_candidate = result_offset[4:3];
    result_field = result_offset[2:0];
    read_word = '0;
    if (word < AddressResult) begin
      case (word[3:0])
        AddressId[3:0]: read_word = IdWord;
        AddressStatus[3:0]: read_word = {decision_count, 7'd0, busy, 7'd0, cand_loaded, snap_loaded};
        AddressErrors[3:0]: read_word = {27'd0, errors};
        AddressLast[3:0]: read_word = last_result;
        4'h4, 4'h5, 4'h6, 4'h7: read_word = limit[word[1:0]];
        AddressThreshold[3:0]: read_word = threshold;
        4'h9, 4'hA, 4'hB, 4'hC, 4'hD: read_word = {16'd0, last[word[2:0] - 3'd1], first[word[2:0] - 3'd1]};
        default: read_word = '0;
      endcase
    end else if (!result_offset[5]) begin
      case (result_field)
        3'd0: read_word = {23'd0, result_feasible[result_candidate], 2'd0, result_code[result_candidate]};
        3'd1: read_word = result_signal[result_candidate];
        3'd2, 3'd3, 3'd4, 3'd5: read_word = result_interference[result_candidate][result_field[1:0] - 2'd2];
        default: read_word = '0;
      endcase
    end
  end

  // Reset values during rst_n
  // A read at the first edge with rst_n in force would still see the clk fields from before
  // the reset, since they are cleared at that edge. We mask them at the output rather than
  // lengthen the address-to-data path, which has the least slack of the port.
  logic        clk_field;
  logic        read_masked;
  logic [31:0] read_data;

  assign clk_field = csr_araddr[7:2] == AddressStatus
                   | csr_araddr[7:2] == AddressErrors
                   | csr_araddr[7:2] == AddressLast
                   | csr_araddr[7:2] >= AddressResult;

  // The read gate passes only the acceptance edge and the edges of a csr reset.
  always_ff @(posedge read_clk) begin
    if (!rst_csr_n) begin
      read_data <= '0;
      read_masked <= 1'b0;
    end else begin
      read_data <= read_word;
      read_masked <= clk_field & ~rst_n;
    end
  end

  assign csr_rdata = read_masked ? 32'd0 : read_data;

endmodule
