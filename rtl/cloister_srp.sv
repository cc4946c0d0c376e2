// Cloister-SRP interference predictor, top level. Every clock group sits behind a root
// gate at the clock entry or behind a bank gate that passes only its handshake edge and
// the edges of its domain's reset. In idle only the port handshakes, the reset copies,
// the gate enables and the status bits that change without notice run on clk and clk_csr.
module cloister_srp #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         clk_csr,
  input  logic         rst_n,
  input  logic         rst_csr_n,

  input  logic [63:0]  snap_tdata,
  input  logic         snap_tvalid,
  output logic         snap_tready,
  input  logic         snap_tlast,
  input  logic [2:0]   snap_tdest,

  input  logic [127:0] cand_tdata,
  input  logic         cand_tvalid,
  output logic         cand_tready,
  input  logic         cand_tlast,
  input  logic [1:0]   cand_tdest,

  input  logic         trig_valid,
  output logic         trig_ready,
  input  logic [31:0]  trig_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [7:0]   csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Lane count check
  // An elaboration $error is only a warning in Verilator, so we also name a module
  // that does not exist, which stops every tool.
  if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("cloister_srp: LANES must be 1, 2 or 4, not %0d", LANES);
    srp_unsupported_lane_count u_stop ();
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Reset registers
  // Each reset is registered once at its port, and the logic takes the copy through a
  // buffered tree, one edge after the port. The readies and the root gate enables sample
  // the ports themselves, so that they change one edge ahead of the logic they guard.
  logic         core_rst_n;
  logic         csr_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk_csr) begin
    csr_rst_n <= rst_csr_n;
  end

  // Register file
  logic         csr_clock_enable;
  logic         write_accept;
  logic         read_accept;
  logic         response_clk;
  logic         write_clk;
  logic         read_clk;
  logic [31:0]  limit [4];
  logic [31:0]  threshold;
  logic [7:0]   first [5];
  logic [7:0]   last [5];
  logic [4:0]   snap_loaded;
  logic [3:0]   cand_loaded;
  logic         busy;
  logic [7:0]   decision_count;
  logic [31:0]  last_result;
  logic [5:0]   result_code [4];
  logic         result_feasible [4];
  logic [31:0]  result_signal [4];
  logic [31:0]  result_interference [4][4];
  logic         snap_early_last;
  logic         snap_missing_last;
  logic         snap_bad_dest;
  logic         cand_early_last;
  logic         cand_missing_last;
  logic         cand_bad_dest;

  srp_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .clk_csr(clk_csr),
    .response_clk(response_clk),
    .write_clk(write_clk),
    .read_clk(read_clk),
    .rst_csr_n(csr_rst_n),
    .port_rst_csr_n(rst_csr_n),
    .csr_clock_enable(csr_clock_enable),
    .write_accept(write_accept),
    .read_accept(read_accept),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .limit(limit),
    .threshold(threshold),
    .first(first),
    .last(last),
    .snap_loaded(snap_loaded),
    .cand_loaded(cand_loaded),
    .busy(busy),
    .decision_count(decision_count),
    .last_result(last_result),
    .result_code(result_code),
    .result_feasible(result_feasible),
    .result_signal(result_signal),
    .result_interference(result_interference),
    .error_set({cand_missing_last, cand_early_last, snap_bad_dest, snap_missing_last, snap_early_last})
  );

  // Register file gates
  // The write and read banks load at their acceptance edges, which the root gate's
  // registered enable would pass one edge late, so they have bank gates of their own.
  // A csr reset comes with no handshake, so it opens them too. The response flags clear
  // at K, the first edge that samples rst_csr_n low, while the registered enable is set
  // only at K itself, so the rst_csr_n port opens the root gate for K from any state.
  srp_clock_gate u_csr_gate (
    .clk(clk_csr),
    .enable(csr_clock_enable | ~rst_csr_n),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  srp_bank_gate u_write_gate (
    .clk(clk_csr),
    .enable(write_accept | ~csr_rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  srp_bank_gate u_read_gate (
    .clk(clk_csr),
    .enable(read_accept | ~csr_rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // Root clock gates
  logic         snap_clock_enable;
  logic         cand_clock_enable;
  logic         sram_clock_enable;
  logic         lane_clock_enable;
  logic         power_clock_enable;
  logic         control_clock_enable;
  logic         snap_clk;
  logic         cand_clk;
  logic         sram_clk;
  logic         lane_clk;
  logic         power_clk;
  logic         control_clk;

  srp_clock_gate u_snap_gate (
    .clk(clk),
    .enable(snap_clock_enable),
    .test_enable(scan_en),
    .gated_clk(snap_clk)
  );

  srp_clock_gate u_cand_gate (
    .clk(clk),
    .enable(cand_clock_enable),
    .test_enable(scan_en),
    .gated_clk(cand_clk)
  );

  // The ingress data banks load on every edge at which tready is high.
  logic         snap_data_clk;
  logic         cand_data_clk;

  srp_clock_gate u_snap_data_gate (
    .clk(clk),
    .enable(snap_tready),
    .test_enable(scan_en),
    .gated_clk(snap_data_clk)
  );

  srp_clock_gate u_cand_data_gate (
    .clk(clk),
    .enable(cand_tready),
    .test_enable(scan_en),
    .gated_clk(cand_data_clk)
  );

  srp_clock_gate u_sram_gate (
    .clk(clk),
    .enable(sram_clock_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  srp_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  srp_clock_gate u_power_gate (
    .clk(clk),
    .enable(power_clock_enable),
    .test_enable(scan_en),
    .gated_clk(power_clk)
  );

  srp_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_clock_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // Trigger and result banks
  // The shadows load at the acceptance edge a, before the control gate opens, and LAST
  // with the count at the result handshake. A core reset opens both, since it comes
  // with no handshake.
  logic         result_handshake;
  logic         trigger_clk;
  logic         result_clk;

  srp_bank_gate u_trigger_gate (
    .clk(clk),
    .enable((trig_valid & trig_ready) | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(trigger_clk)
  );

  srp_bank_gate u_result_gate (
    .clk(clk),
    .enable(result_handshake | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // Stream ingress
  logic         busy_next;
  logic         snap_gate_next;
  logic         cand_gate_next;
  logic [4:0]   snap_write;
  logic [7:0]   snap_write_address;
  logic [63:0]  snap_write_data;
  logic [3:0]   cand_write;
  logic [7:0]   cand_write_address;
  logic [127:0] cand_write_data;

  srp_ingress #(
    .WIDTH(64),
    .DESTS(5),
    .DEST_BITS(3)
  ) u_snap_ingress (
    .clk(clk),
    .gated_clk(snap_clk),
    .data_clk(snap_data_clk),
    .rst_n(core_rst_n),
    .port_rst_n(rst_n),
    .tdata(snap_tdata),
    .tvalid(snap_tvalid),
    .tready(snap_tready),
    .tlast(snap_tlast),
    .tdest(snap_tdest),
    .hold(busy),
    .hold_next(busy_next),
    .gate_enable(snap_clock_enable),
    .gate_next(snap_gate_next),
    .write_enable(snap_write),
    .write_address(snap_write_address),
    .write_data(snap_write_data),
    .loaded(snap_loaded),
    .early_last(snap_early_last),
    .missing_last(snap_missing_last),
    .bad_dest(snap_bad_dest)
  );

  srp_ingress #(
    .WIDTH(128),
    .DESTS(4),
    .DEST_BITS(2)
  ) u_cand_ingress (
    .clk(clk),
    .gated_clk(cand_clk),
    .data_clk(cand_data_clk),
    .rst_n(core_rst_n),
    .port_rst_n(rst_n),
    .tdata(cand_tdata),
    .tvalid(cand_tvalid),
    .tready(cand_tready),
    .tlast(cand_tlast),
    .tdest(cand_tdest),
    .hold(busy),
    .hold_next(busy_next),
    .gate_enable(cand_clock_enable),
    .gate_next(cand_gate_next),
    .write_enable(cand_write),
    .write_address(cand_write_address),
    .write_data(cand_write_data),
    .loaded(cand_loaded),
    .early_last(cand_early_last),
    .missing_last(cand_missing_last),
    .bad_dest(cand_bad_dest)
  );

  // Sequencer
  logic [7:0]   read_address;
  logic [4:0]   snap_read;
  logic [3:0]   cand_read;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_last;
  logic         issue_group_end;
  logic [2:0]   issue_station;
  logic [1:0]   issue_group;
  logic         issue_stream;
  logic         decision_start;
  logic [3:0]   candidates;
  logic [3:0]   neighbours;
  logic [31:0]  limit_shadow [4];
  logic [31:0]  threshold_shadow;
  logic [3:0]   candidate_final;
  logic         power_start;
  logic [1:0]   power_candidate;
  logic         power_busy;
  logic         power_done;
  logic [1:0]   power_done_candidate;
  logic [5:0]   power_code;
  logic         power_feasible;
  logic         best_valid;
  logic [1:0]   best_candidate;
  logic [5:0]   best_code;
  logic         result_send;
  logic [31:0]  result_word;

  srp_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .control_clk(control_clk),
    .trigger_clk(trigger_clk),
    .rst_n(core_rst_n),
    .port_rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_data(trig_data),
    .limit(limit),
    .threshold(threshold),
    .first(first),
    .last(last),
    .snap_loaded(snap_loaded),
    .cand_loaded(cand_loaded),
    .busy(busy),
    .busy_next(busy_next),
    .read_address(read_address),
    .snap_read(snap_read),
    .cand_read(cand_read),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_group_end(issue_group_end),
    .issue_station(issue_station),
    .issue_group(issue_group),
    .issue_stream(issue_stream),
    .decision_start(decision_start),
    .candidates(candidates),
    .neighbours(neighbours),
    .limit_shadow(limit_shadow),
    .threshold_shadow(threshold_shadow),
    .candidate_final(candidate_final),
    .power_start(power_start),
    .power_candidate(power_candidate),
    .power_busy(power_busy),
    .power_done(power_done),
    .power_done_candidate(power_done_candidate),
    .best_valid(best_valid),
    .best_candidate(best_candidate),
    .best_code(best_code),
    .result_feasible(result_feasible),
    .result_send(result_send),
    .result_word(result_word),
    .result_handshake(result_handshake),
    .snap_gate_next(snap_gate_next),
    .cand_gate_next(cand_gate_next),
    .snap_write(snap_write),
    .cand_write(cand_write),
    .sram_clock_enable(sram_clock_enable),
    .lane_clock_enable(lane_clock_enable),
    .power_clock_enable(power_clock_enable),
    .control_clock_enable(control_clock_enable)
  );

  // Memories
  // Reads and writes never meet on one macro, so the write simply takes the port.
  logic [63:0]  snap_word [5];
  logic [127:0] cand_word [4];

  for (genvar k = 0; k < 5; k++) begin : g_snap
    srp_sram_256x64 u_sram (
      .clk(sram_clk),
      .addr_in(snap_write[k] ? snap_write_address : read_address),
      .ce_in(snap_write[k] | snap_read[k]),
      .we_in(snap_write[k]),
      .wd_in(snap_write_data),
      .rd_out(snap_word[k])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_cand
    srp_sram_256x128 u_sram (
      .clk(sram_clk),
      .addr_in(cand_write[c] ? cand_write_address : read_address),
      .ce_in(cand_write[c] | cand_read[c]),
      .we_in(cand_write[c]),
      .wd_in(cand_write_data),
      .rd_out(cand_word[c])
    );
  end

  // Lane field
  logic         entry_valid;
  logic         entry_first;
  logic         entry_last;
  logic         entry_group_end;
  logic [2:0]   entry_station;
  logic [1:0]   entry_group;
  logic         entry_stream_index;
  logic [63:0]  entry_row;
  logic [63:0]  entry_stream [LANES];
  logic         sum_valid [LANES];
  logic [31:0]  lane_sum [LANES];

  srp_operand #(
    .LANES(LANES)
  ) u_operand (
    .clk(lane_clk),
    .rst_n(core_rst_n),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_group_end(issue_group_end),
    .issue_station(issue_station),
    .issue_group(issue_group),
    .issue_stream(issue_stream),
    .snap_word(snap_word),
    .cand_word(cand_word),
    .entry_valid(entry_valid),
    .entry_first(entry_first),
    .entry_last(entry_last),
    .entry_group_end(entry_group_end),
    .entry_station(entry_station),
    .entry_group(entry_group),
    .entry_stream_index(entry_stream_index),
    .entry_row(entry_row),
    .entry_stream(entry_stream)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    srp_lane u_lane (
      .clk(lane_clk),
      .rst_n(core_rst_n),
      .in_valid(entry_valid),
      .in_first(entry_first),
      .in_last(entry_last),
      .in_row(entry_row),
      .in_stream(entry_stream[l]),
      .sum_valid(sum_valid[l]),
      .sum(lane_sum[l])
    );
  end

  // Records and power control
  logic [31:0]  power_signal;
  logic [31:0]  power_interference [4];

  srp_collect #(
    .LANES(LANES)
  ) u_collect (
    .clk(control_clk),
    .lane_clk(lane_clk),
    .rst_n(core_rst_n),
    .clear(decision_start),
    .candidates(candidates),
    .entry_group_end(entry_group_end),
    .entry_station(entry_station),
    .entry_group(entry_group),
    .entry_stream_index(entry_stream_index),
    .sum_valid(sum_valid[0]),
    .lane_sum(lane_sum),
    .candidate_final(candidate_final),
    .power_candidate(power_candidate),
    .power_signal(power_signal),
    .power_interference(power_interference),
    .power_done(power_done),
    .power_done_candidate(power_done_candidate),
    .power_code(power_code),
    .power_feasible(power_feasible),
    .result_code(result_code),
    .result_feasible(result_feasible),
    .result_signal(result_signal),
    .result_interference(result_interference)
  );

  srp_power u_power (
    .clk(power_clk),
    .rst_n(core_rst_n),
    .clear(decision_start),
    .start(power_start),
    .candidate(power_candidate),
    .neighbours(neighbours),
    .signal(power_signal),
    .interference(power_interference),
    .limit(limit_shadow),
    .threshold(threshold_shadow),
    .busy(power_busy),
    .done(power_done),
    .done_candidate(power_done_candidate),
    .code(power_code),
    .feasible(power_feasible),
    .best_valid(best_valid),
    .best_candidate(best_candidate),
    .best_code(best_code)
  );

  // Result port
  srp_result u_result (
    .clk(clk),
    .control_clk(control_clk),
    .result_clk(result_clk),
    .rst_n(core_rst_n),
    .port_rst_n(rst_n),
    .send(result_send),
    .word(result_word),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .handshake(result_handshake),
    .last_result(last_result),
    .decision_count(decision_count)
  );

endmodule
