// Root clock gate checks of the gating bench, bound into the design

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
    Gates
  } gate_t;

  bit passed [Gates];
  bit enabled [Gates];
  int cells [Gates];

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
      default: return "power gate";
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

  always @(posedge GCLK) if (gate >= 0) passed[gate] = 1'b1;
endmodule

// Gate behaviour judged against the ports
module srp_gating_checks (
  input logic       clk,
  input logic       rst_n,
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
  input logic       cand_tlast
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
    bit in_force;

    // The logic takes the reset one edge after the port, so rst_n sampled low at k puts it
    // in force at k+1, and the logic still runs at k.
    edge_number++;
    in_force = reset_at[0];
    trig_take = trig_valid & trig_ready;
    snap_take = snap_tvalid & snap_tready;
    cand_take = cand_tvalid & cand_tready;
    test_mode = scan_en !== 1'b0;
    snap_ready = snap_tready;
    cand_ready = cand_tready;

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
    if (deciding && res_valid && res_ready) begin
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

  // Judged late in the cycle after each edge, once every cell has seen it
  int errors = 0;
  int judged = 0;
  int idle_edges = 0;
  int forced_edges = 0;
  int commits = 0;

  task automatic miss(string message);
    errors++;
    if (errors <= 20) $error("gating: edge %0d: %s", edge_number, message);
  endtask

  always @(negedge clk) begin
    bit forced;
    bit reset_near;
    bit lanes_quiet;
    bit power_quiet;
    bit memories_quiet;
    bit ingress_quiet;

    if (started && !test_mode) begin
      judged++;

      // A closed gate passes no edge
      for (int g = 0; g < Gates; g++)
        if (passed[g] && !enabled[g]) miss($sformatf("%s passed the edge with its enable low", gate_name(g)));

      // Data gates follow tready exactly
      if (passed[SnapDataGate] != snap_ready) miss($sformatf("snapshot data gate %s with tready %b", passed[SnapDataGate] ? "passed" : "held", snap_ready));
      if (passed[CandDataGate] != cand_ready) miss($sformatf("candidate data gate %s with tready %b", passed[CandDataGate] ? "passed" : "held", cand_ready));

      // Root gates forced open while the reset is in force
      forced = reset_at[1];
      if (forced) begin
        forced_edges++;
        for (int g = 0; g < Gates; g++)
          if (g != SnapDataGate && g != CandDataGate && !passed[g])
            miss($sformatf("%s held an edge with rst_n in force", gate_name(g)));
      end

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
      if (memories_quiet && lanes_quiet && power_quiet) idle_edges++;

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
    for (int g = 0; g < Gates; g++) passed[g] = 0;
  end

  // The bench's last line must stay its verdict, so the summary is printed only on request
  // or on a failure.
  final begin
    bit report;
    report = $test$plusargs("gating_report");
    for (int g = 0; g < Gates; g++)
      if (cells[g] != 1) $error("gating: %0d cells found for the %s", cells[g], gate_name(g));
    if (idle_edges == 0 || forced_edges == 0) begin
      $error("gating: too little judged (%0d idle edges, %0d reset edges)", idle_edges, forced_edges);
      report = 1;
    end
    if (report || errors > 0)
      $display("gating: %0d edges judged, %0d idle, %0d under reset, %0d before a commit, %0d errors",
               judged, idle_edges, forced_edges, commits, errors);
  end
endmodule

bind ICGx2_ASAP7_75t_L srp_gate_monitor u_gate_monitor (
  .CLK(CLK),
  .ENA(ENA),
  .GCLK(GCLK)
);

bind cloister_srp srp_gating_checks u_gating_checks (
  .clk(clk),
  .rst_n(rst_n),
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
  .cand_tlast(cand_tlast)
);
