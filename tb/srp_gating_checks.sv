// Clock gate checks of the gating benches, bound into the design

// The checks bind to the top and to the kit's gating cell only, because the mutated design
// is flattened and keeps no other module. Each cell monitor finds its gate from its own path.
package srp_gating_pkg;
  typedef enum int {
    SnapGate,
    CandGate,
    SnapDataGate,
    CandDataGate,
    SramGate,
    LaneGate,
    PowerGate,
    ControlGate,
    TriggerGate,
    ResultGate,
    CsrGate,
    WriteGate,
    ReadGate,
    Gates
  } gate_t;

  localparam int FirstCsrGate = CsrGate;

  bit passed [Gates];
  bit enabled [Gates];
  int cells [Gates];
  longint edges [Gates];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic int gate_of(string path);
    if (contains(path, "u_snap_gate")) return SnapGate;
    if (contains(path, "u_cand_gate")) return CandGate;
    if (contains(path, "u_snap_data_gate")) return SnapDataGate;
    if (contains(path, "u_cand_data_gate")) return CandDataGate;
    if (contains(path, "u_sram_gate")) return SramGate;
    if (contains(path, "u_lane_gate")) return LaneGate;
    if (contains(path, "u_power_gate")) return PowerGate;
    if (contains(path, "u_control_gate")) return ControlGate;
    if (contains(path, "u_trigger_gate")) return TriggerGate;
    if (contains(path, "u_result_gate")) return ResultGate;
    if (contains(path, "u_csr_gate")) return CsrGate;
    if (contains(path, "u_write_gate")) return WriteGate;
    if (contains(path, "u_read_gate")) return ReadGate;
    return -1;
  endfunction

  function automatic string gate_name(int gate);
    case (gate)
      SnapGate: return "snapshot ingress gate";
      CandGate: return "candidate ingress gate";
      SnapDataGate: return "snapshot data gate";
      CandDataGate: return "candidate data gate";
      SramGate: return "SRAM gate";
      LaneGate: return "lane gate";
      PowerGate: return "power gate";
      ControlGate: return "control gate";
      TriggerGate: return "trigger gate";
      ResultGate: return "result gate";
      CsrGate: return "clk_csr gate";
      WriteGate: return "write gate";
      default: return "read gate";
    endcase
  endfunction
endpackage

// One gating cell
module srp_gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);
  import srp_gating_pkg::*;

  int gate = -1;

  initial begin
    gate = gate_of($sformatf("%m"));
    if (gate >= 0) cells[gate]++;
  end

  // ENA as the cell latches it, before the flops behind the enable update
  always @(posedge CLK) if (gate >= 0) enabled[gate] = ENA;

  always @(posedge GCLK) begin
    if (gate >= 0) begin
      passed[gate] = 1'b1;
      edges[gate]++;
    end
  end
endmodule


// Gate behaviour judged against the ports
module srp_gating_checks (
  input logic       clk,
  input logic       clk_csr,
  input logic       rst_n,
  input logic       rst_csr_n,
  input logic       scan_en,
  input logic       trig_valid,
  input logic       trig_ready,
  input logic       res_valid,
  input logic       res_ready,
  input logic       snap_tvalid,
  input logic       snap_tready,
  input logic       snap_tlast,
  input logic [2:0] snap_tdest,
  input logic       cand_tvalid,
  input logic       cand_tready,
  input logic       cand_tlast,
  input logic       csr_awvalid,
  input logic       csr_awready,
  input logic       csr_wvalid,
  input logic       csr_wready,
  input logic       csr_bvalid,
  input logic       csr_arvalid,
  input logic       csr_arready,
  input logic       csr_rvalid
);
  import srp_gating_pkg::*;

  localparam int Beats = 256;
  localparam int History = 8;

  // Port values in the cycle before each edge
  longint edge_number = 0;
  bit started = 0;
  bit [History-1:0] reset_at = '0;
  bit [History-1:0] stream_at = '0;
  bit [History-1:0] written_at = '0;
  bit test_mode = 0;
  bit snap_ready = 0;
  bit cand_ready = 0;

  // Decision from acceptance a to result handshake r, and the held beats of it
  bit deciding = 0;
  bit result_seen = 0;
  longint result_edge = -100;
  bit held_beat = 0;
  bit held_write = 0;
  longint held_commit = -100;
  longint held_written_commit = -100;

  // Edges that the control, trigger and result groups need
  bit control_busy = 0;
  bit control_tail = 0;
  bit control_need = 0;
  bit trigger_need = 0;
  bit result_need = 0;

  // A scan shift leaves the enables' history unknown, so judging waits for a reset
  bit core_scanned = 0;
  bit csr_scanned = 0;

  // Packets, to tell written beats from dropped ones
  int snap_index = 0;
  int cand_index = 0;
  bit snap_dropped = 0;
  logic [2:0] snap_first_dest = '0;

  function automatic bit written_beat(int index, bit last, bit dropped);
    if (dropped || index >= Beats) return 0;
    if (index == Beats - 1) return last;
    return !last;
  endfunction

  always @(posedge clk) begin
    bit snap_take;
    bit cand_take;
    bit snap_written;
    bit cand_written;
    bit trig_take;
    bit res_take;
    bit in_force;

    // The logic takes the reset one edge after the port, so rst_n sampled low at k puts it
    // in force at k+1, and the logic still runs at k.
    edge_number++;
    in_force = reset_at[0];
    trig_take = trig_valid & trig_ready;
    res_take = res_valid & res_ready;
    snap_take = snap_tvalid & snap_tready;
    cand_take = cand_tvalid & cand_tready;
    test_mode = scan_en !== 1'b0;
    if (test_mode) core_scanned = 1;
    if (in_force) core_scanned = 0;
    snap_ready = snap_tready;
    cand_ready = cand_tready;

    // Control group from a+1 to r+1, and at every edge in force
    control_need = in_force | control_busy | control_tail;
    control_tail = 0;
    if (control_busy && res_take) begin
      control_busy = 0;
      control_tail = 1;
    end
    if (trig_take && !in_force) control_busy = 1;
    if (in_force) control_busy = 0;

    // Bank gates load exactly at their handshake or in force
    trigger_need = trig_take | in_force;
    result_need = res_take | in_force;

    // Beats that reach an SRAM
    snap_written = 0;
    if (snap_take) begin
      if (snap_index == 0) begin
        snap_first_dest = snap_tdest;
        snap_dropped = snap_tdest > 3'd4;
      end
      snap_written = written_beat(snap_index, snap_tlast, snap_dropped || snap_tdest != snap_first_dest);
      snap_index = snap_tlast ? 0 : snap_index + 1;
    end
    cand_written = 0;
    if (cand_take) begin
      cand_written = written_beat(cand_index, cand_tlast, 1'b0);
      cand_index = cand_tlast ? 0 : cand_index + 1;
    end
    if (in_force) begin
      snap_index = 0;
      cand_index = 0;
    end

    // A beat taken at the acceptance edge is held until r and committed at r+2
    if (deciding && res_take) begin
      deciding = 0;
      result_edge = edge_number;
      if (held_beat) held_commit = edge_number + 2;
      if (held_write) held_written_commit = edge_number + 2;
      held_beat = 0;
      held_write = 0;
    end
    if (deciding && res_valid) result_seen = 1;
    if (trig_take && !in_force) begin
      deciding = 1;
      result_seen = 0;
      held_beat = snap_take | cand_take;
      held_write = snap_written | cand_written;
    end
    if (in_force) begin
      deciding = 0;
      held_beat = 0;
      held_write = 0;
      held_commit = -100;
      held_written_commit = -100;
    end

    reset_at = {reset_at[History-2:0], !rst_n};
    if (reset_at[1]) started = 1;
    stream_at = {stream_at[History-2:0], snap_tvalid | snap_tready | cand_tvalid | cand_tready};
    written_at = {written_at[History-2:0], (snap_written | cand_written) & !(trig_take & !in_force) & !in_force};
  end

  // The clk_csr side, counted in clk_csr edges. Each of them falls on a clk edge, and the
  // clk checker judges it after that edge.
  bit csr_started = 0;
  bit csr_edge = 0;
  bit csr_test_mode = 0;
  bit [3:0] csr_reset_at = '0;
  bit [3:0] csr_active_at = '0;
  bit csr_in_force = 0;
  bit write_need = 0;
  bit read_need = 0;
  bit csr_need = 0;
  bit csr_allowed = 0;

  always @(posedge clk_csr) begin
    bit write_take;
    bit read_take;
    bit active;

    csr_edge = 1;
    csr_test_mode = scan_en !== 1'b0;
    if (csr_test_mode) csr_scanned = 1;
    csr_in_force = csr_reset_at[0];
    if (csr_in_force) begin
      csr_scanned = 0;
      csr_started = 1;
    end
    write_take = csr_awvalid & csr_awready & csr_wvalid & csr_wready;
    read_take = csr_arvalid & csr_arready;
    write_need = write_take | csr_in_force;
    read_need = read_take | csr_in_force;
    // The response flags sample the rst_csr_n port, so the gate passes every edge that
    // samples it low, from K on, as well as the edges in force.
    csr_need = write_take | read_take | csr_in_force | !rst_csr_n;

    // The enable is registered from the valids, the pending responses and the port reset,
    // so an edge may pass only one or two clk_csr edges after one of them was seen, or
    // one that samples the port reset low.
    active = csr_awvalid | csr_wvalid | csr_arvalid | csr_bvalid | csr_rvalid | csr_awready | csr_wready | csr_arready;
    csr_allowed = csr_need | (|csr_active_at[1:0]) | (|csr_reset_at[1:0]);
    csr_reset_at = {csr_reset_at[2:0], !rst_csr_n};
    csr_active_at = {csr_active_at[2:0], active};
  end

  // Judged late in the cycle after each edge, once every cell has seen it
  int errors = 0;
  int judged = 0;
  int idle_edges = 0;
  int forced_edges = 0;
  int csr_forced_edges = 0;
  int scan_edges = 0;
  int commits = 0;
  int closed_judged [Gates];
  int open_judged [Gates];

  task automatic miss(string message);
    errors++;
    if (errors <= 20) $error("gating: edge %0d: %s", edge_number, message);
  endtask

  task automatic judge_exact(int gate, bit need);
    if (need && !passed[gate]) miss($sformatf("%s held an edge that its group needs", gate_name(gate)));
    if (!need && passed[gate]) miss($sformatf("%s passed an edge that its group does not need", gate_name(gate)));
    if (need) open_judged[gate]++;
    else closed_judged[gate]++;
  endtask

  always @(negedge clk) begin
    bit forced;
    bit reset_near;
    bit lanes_quiet;
    bit power_quiet;
    bit memories_quiet;
    bit ingress_quiet;

    // Scan shift forces every gate open
    if (started && test_mode) begin
      scan_edges++;
      for (int g = 0; g < FirstCsrGate; g++)
        if (!passed[g]) miss($sformatf("%s held an edge with scan_en high", gate_name(g)));
    end
    if (csr_edge && csr_started && csr_test_mode) begin
      for (int g = FirstCsrGate; g < Gates; g++)
        if (!passed[g]) miss($sformatf("%s held a clk_csr edge with scan_en high", gate_name(g)));
    end

    if (started && !test_mode && !core_scanned) begin
      judged++;

      // A closed gate passes no edge
      for (int g = 0; g < FirstCsrGate; g++)
        if (passed[g] && !enabled[g]) miss($sformatf("%s passed the edge with its enable low", gate_name(g)));

      // Data gates follow tready exactly
      if (passed[SnapDataGate] != snap_ready) miss($sformatf("snapshot data gate %s with tready %b", passed[SnapDataGate] ? "passed" : "held", snap_ready));
      if (passed[CandDataGate] != cand_ready) miss($sformatf("candidate data gate %s with tready %b", passed[CandDataGate] ? "passed" : "held", cand_ready));

      // Root gates forced open while the reset is in force
      forced = reset_at[1];
      if (forced) begin
        forced_edges++;
        for (int g = 0; g < FirstCsrGate; g++)
          if (g != SnapDataGate && g != CandDataGate && !passed[g])
            miss($sformatf("%s held an edge with rst_n in force", gate_name(g)));
      end

      // Control, trigger and result gates pass exactly the edges that their groups need
      judge_exact(ControlGate, control_need);
      judge_exact(TriggerGate, trigger_need);
      judge_exact(ResultGate, result_need);

      // Idle closure
      // The enables are registered, so each group may see one edge after its condition
      // ends. The last reset edge m is followed by one such edge as well.
      reset_near = |reset_at[2:1];
      lanes_quiet = !reset_near && !(deciding && !result_seen) && edge_number > result_edge + 1;
      power_quiet = !reset_near && !deciding && edge_number > result_edge + 1;
      memories_quiet = !reset_near && !deciding && edge_number > result_edge + 1 && !(|stream_at[2:0]) &&
                       !(|written_at[3:1]) && !(edge_number >= held_commit - 1 && edge_number <= held_commit + 1);
      ingress_quiet = memories_quiet;
      if (lanes_quiet && passed[LaneGate]) miss("lane gate passed an edge with no projection or drain");
      if (power_quiet && passed[PowerGate]) miss("power gate passed an edge after the result handshake");
      if (memories_quiet && passed[SramGate]) miss("SRAM gate passed an edge in idle");
      if (ingress_quiet && passed[SnapGate]) miss("snapshot ingress gate passed an edge in idle");
      if (ingress_quiet && passed[CandGate]) miss("candidate ingress gate passed an edge in idle");
      if (memories_quiet && lanes_quiet && power_quiet && !control_need) idle_edges++;

      // A written beat's SRAM group sees the edges up to its commit
      if (!reset_near && !(|reset_at[3:1])) begin
        if (written_at[1] || written_at[2]) begin
          commits++;
          if (!passed[SramGate]) miss("SRAM gate held an edge while a beat waited to be written");
        end
        if ((edge_number == held_written_commit - 1 || edge_number == held_written_commit) && !passed[SramGate])
          miss("SRAM gate held an edge while a beat held behind the decision waited to be written");
      end
    end

    // clk_csr gates, on the clk edges that carry a clk_csr edge
    if (csr_started && !csr_test_mode && !csr_scanned) begin
      if (csr_edge) begin
        for (int g = FirstCsrGate; g < Gates; g++)
          if (passed[g] && !enabled[g]) miss($sformatf("%s passed the edge with its enable low", gate_name(g)));
        if (csr_in_force) csr_forced_edges++;
        judge_exact(WriteGate, write_need);
        judge_exact(ReadGate, read_need);
        if (csr_need && !passed[CsrGate]) miss("clk_csr gate held an edge that takes a transfer, samples rst_csr_n low or is in force");
        if (!csr_allowed && passed[CsrGate]) miss("clk_csr gate passed an edge with no transfer, response or reset near");
        if (csr_need) open_judged[CsrGate]++;
        if (!csr_allowed) closed_judged[CsrGate]++;
      end else begin
        for (int g = FirstCsrGate; g < Gates; g++)
          if (passed[g]) miss($sformatf("%s passed a clk edge between clk_csr edges", gate_name(g)));
      end
    end

    csr_edge = 0;
    for (int g = 0; g < Gates; g++) passed[g] = 0;
  end

  // The bench's last line must stay its verdict, so the summary is printed only on request
  // or on a failure.
  final begin
    bit report;
    report = $test$plusargs("gating_report");
    for (int g = 0; g < Gates; g++)
      if (cells[g] != 1) $error("gating: %0d cells found for the %s", cells[g], gate_name(g));
    if (idle_edges == 0 || forced_edges == 0 || csr_forced_edges == 0) begin
      $error("gating: too little judged (%0d idle edges, %0d rst_n edges, %0d rst_csr_n edges)",
             idle_edges, forced_edges, csr_forced_edges);
      report = 1;
    end
    if (report || errors > 0) begin
      $display("gating: %0d edges judged, %0d idle, %0d under rst_n, %0d under rst_csr_n, %0d in scan shift, %0d before a commit, %0d errors",
               judged, idle_edges, forced_edges, csr_forced_edges, scan_edges, commits, errors);
      for (int g = ControlGate; g < Gates; g++)
        $display("gating: %s judged open at %0d edges and closed at %0d", gate_name(g), open_judged[g], closed_judged[g]);
    end
  end
endmodule

bind ICGx2_ASAP7_75t_L srp_gate_monitor u_gate_monitor (
  .CLK(CLK),
  .ENA(ENA),
  .GCLK(GCLK)
);

bind ICGx1_ASAP7_75t_L srp_gate_monitor u_gate_monitor (
  .CLK(CLK),
  .ENA(ENA),
  .GCLK(GCLK)
);

bind cloister_srp srp_gating_checks u_gating_checks (
  .clk(clk),
  .clk_csr(clk_csr),
  .rst_n(rst_n),
  .rst_csr_n(rst_csr_n),
  .scan_en(scan_en),
  .trig_valid(trig_valid),
  .trig_ready(trig_ready),
  .res_valid(res_valid),
  .res_ready(res_ready),
  .snap_tvalid(snap_tvalid),
  .snap_tready(snap_tready),
  .snap_tlast(snap_tlast),
  .snap_tdest(snap_tdest),
  .cand_tvalid(cand_tvalid),
  .cand_tready(cand_tready),
  .cand_tlast(cand_tlast),
  .csr_awvalid(csr_awvalid),
  .csr_awready(csr_awready),
  .csr_wvalid(csr_wvalid),
  .csr_wready(csr_wready),
  .csr_bvalid(csr_bvalid),
  .csr_arvalid(csr_arvalid),
  .csr_arready(csr_arready),
  .csr_rvalid(csr_rvalid)
);
