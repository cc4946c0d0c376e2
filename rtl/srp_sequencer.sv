// Decision sequencer. On a trigger we copy the configuration into shadows, check
// the trigger a cycle later and then issue one SRAM read a cycle over candidate
// groups, active stations and tone groups. Each candidate goes to power control as
// soon as its sums are in, and the result goes out when the last one is done. The
// root clock gate enables live here as well, each computed a cycle ahead, and only
// they, the trigger port and busy stay on the free-running clock.

module srp_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        control_clk,
  input  logic        trigger_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        csr_rst_n,

  input  logic        trig_valid,
  output logic        trig_ready,
  input  logic [31:0] trig_data,

  input  logic [31:0] limit [4],
  input  logic [31:0] threshold,
  input  logic [7:0]  first [5],
  input  logic [7:0]  last [5],
  input  logic [4:0]  snap_loaded,
  input  logic [3:0]  cand_loaded,

  output logic        busy,
  output logic        busy_next,

  output logic [7:0]  read_address,
  output logic [4:0]  snap_read,
  output logic [3:0]  cand_read,
  output logic        issue_valid,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_group_end,
  output logic [2:0]  issue_station,
  output logic [1:0]  issue_group,
  output logic        issue_stream,

  output logic        decision_start,
  output logic [3:0]  candidates,
  output logic [3:0]  neighbours,
  output logic [31:0] limit_shadow [4],
  output logic [31:0] threshold_shadow,
  input  logic [3:0]  candidate_final,
  output logic        power_start,
  output logic [1:0]  power_candidate,
  input  logic        power_busy,
  input  logic        power_done,
  input  logic [1:0]  power_done_candidate,
  input  logic        best_valid,
  input  logic [1:0]  best_candidate,
  input  logic [5:0]  best_code,
  input  logic        result_feasible [4],

  output logic        result_send,
  output logic [31:0] result_word,
  input  logic        result_handshake,

  input  logic        snap_gate_next,
  input  logic        cand_gate_next,
  input  logic [4:0]  snap_write,
  input  logic [3:0]  cand_write,
  output logic        sram_clock_enable,
  output logic        lane_clock_enable,
  output logic        power_clock_enable,
  output logic        control_clock_enable
);

  localparam int GroupSize = LANES == 4 ? 2 : 1;
  localparam logic [3:0] DrainCycles = 4'd13;

  typedef enum logic [2:0] {
    Idle,
    Decide,
    Project,
    Finish,
    Send,
    Deliver
  } state_t;

  state_t state;
  state_t state_next;

  // Trigger port
  // trig_ready samples the rst_n port, and the clk_csr copy of rst_csr_n, which falls one
  // clk_csr edge before the configuration is reset.
  logic trig_accept;

  assign trig_accept = trig_valid & trig_ready;
  assign busy_next = (busy & ~result_handshake) | trig_accept;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      trig_ready <= 1'b0;
    end else begin
      trig_ready <= csr_rst_n & ~busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // Shadows taken at acceptance
  // Their bank gate passes only the acceptance edge and the edges of a core reset, so
  // they load on every edge that they see.
  logic [7:0]  tag;
  logic [4:0]  snap_ready;
  logic [3:0]  cand_ready;
  logic [7:0]  first_shadow [5];
  logic [7:0]  last_shadow [5];

  always_ff @(posedge trigger_clk) begin
    tag <= trig_data[7:0];
    neighbours <= trig_data[11:8];
    candidates <= trig_data[15:12];
    snap_ready <= snap_loaded;
    cand_ready <= cand_loaded;
    threshold_shadow <= threshold;
    for (int k = 0; k < 4; k++) begin
      limit_shadow[k] <= limit[k];
    end
    for (int k = 0; k < 5; k++) begin
      first_shadow[k] <= first[k];
      last_shadow[k] <= last[k];
    end
  end

  // Rejection check
  logic [4:0]  stations;
  logic [4:0]  range_bad;
  logic        reject;
  logic        rejected;

  assign stations = {neighbours, 1'b1};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      range_bad[k] = first_shadow[k] > last_shadow[k];
    end
  end

  assign reject = candidates == 4'd0
                | |(stations & ~snap_ready)
                | |(candidates & ~cand_ready)
                | |(stations & range_bad);

  // The control gate first passes the edge after acceptance, so the check is made in
  // Idle with busy set, one edge after a as before.
  always_ff @(posedge control_clk) begin
    if (state == Idle) begin
      rejected <= reject;
    end
  end

  // Schedule search
  logic [3:0]  group_mask;
  logic [1:0]  group;
  logic [2:0]  station;
  logic        stream;
  logic [1:0]  first_group;
  logic [1:0]  next_group;
  logic        next_group_found;
  logic [2:0]  next_station;
  logic        next_station_found;

  if (GroupSize == 2) begin : g_pairs
    assign group_mask = {2'b00, |candidates[3:2], |candidates[1:0]};
  end else begin : g_singles
    assign group_mask = candidates;
  end

  always_comb begin
    first_group = 2'd0;
    next_group = 2'd0;
    next_group_found = 1'b0;
    for (int g = 3; g >= 0; g--) begin
      if (group_mask[g]) begin
        first_group = 2'(g);
      end
      if (group_mask[g] && 2'(g) > group) begin
        next_group = 2'(g);
        next_group_found = 1'b1;
      end
    end
  end

  always_comb begin
    next_station = 3'd0;
    next_station_found = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (stations[k] && 3'(k) > station) begin
        next_station = 3'(k);
        next_station_found = 1'b1;
      end
    end
  end

  // Schedule and state
  logic [7:0]  tone;
  logic [7:0]  last_tone;
  logic        pass_start;
  logic        issuing;
  logic        pass_end;
  logic        finished;
  logic [1:0]  group_next;
  logic [2:0]  station_next;
  logic        stream_next;
  logic [7:0]  tone_next;
  logic [7:0]  last_tone_next;
  logic        pass_start_next;
  logic        issuing_next;
  logic [3:0]  pending;

  assign pass_end = tone == last_tone;
  assign finished = pending == 4'd0;

  always_comb begin
    state_next = state;
    group_next = group;
    station_next = station;
    stream_next = stream;
    tone_next = tone;
    last_tone_next = last_tone;
    pass_start_next = 1'b0;
    issuing_next = issuing;

    case (state)
      Idle: begin
        if (busy) begin
          state_next = Decide;
        end
      end

      Decide: begin
        if (rejected) begin
          state_next = Send;
        end else begin
          state_next = Project;
          group_next = first_group;
          station_next = 3'd0;
          stream_next = 1'b0;
          tone_next = first_shadow[0];
          last_tone_next = last_shadow[0];
          pass_start_next = 1'b1;
          issuing_next = 1'b1;
        end
      end

      Project: begin
        if (!pass_end) begin
          tone_next = tone + 8'd1;
        end else if (LANES == 1 && !stream) begin
          stream_next = 1'b1;
          tone_next = first_shadow[station];
          pass_start_next = 1'b1;
        end else if (next_station_found) begin
          station_next = next_station;
          stream_next = 1'b0;
          tone_next = first_shadow[next_station];
          last_tone_next = last_shadow[next_station];
          pass_start_next = 1'b1;
        end else if (next_group_found) begin
          group_next = next_group;
          station_next = 3'd0;
          stream_next = 1'b0;
          tone_next = first_shadow[0];
          last_tone_next = last_shadow[0];
          pass_start_next = 1'b1;
        end else begin
          issuing_next = 1'b0;
          state_next = Finish;
        end
      end

      Finish: begin
        if (finished) begin
          state_next = Send;
        end
      end

      Send: begin
        state_next = Deliver;
      end

      default: begin
        if (result_handshake) begin
          state_next = Idle;
        end
      end
    endcase
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state <= Idle;
      issuing <= 1'b0;
      snap_read <= '0;
      cand_read <= '0;
    end else begin
      state <= state_next;
      issuing <= issuing_next;
      for (int k = 0; k < 5; k++) begin
        snap_read[k] <= issuing_next & station_next == 3'(k);
      end
      for (int c = 0; c < 4; c++) begin
        cand_read[c] <= issuing_next & candidates[c] & group_next == 2'(c / GroupSize);
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (state == Decide || issuing) begin
      group <= group_next;
      station <= station_next;
      stream <= stream_next;
      tone <= tone_next;
      last_tone <= last_tone_next;
      pass_start <= pass_start_next;
    end
  end

  // Read issue, cycle -1
  assign read_address = tone;
  assign issue_valid = issuing;
  assign issue_first = pass_start;
  assign issue_last = pass_end;
  assign issue_group_end = pass_end & ~next_station_found & (LANES != 1 || stream);
  assign issue_station = station;
  assign issue_group = group;
  assign issue_stream = stream;

  // Power control queue
  logic        decision_start_next;
  logic [3:0]  ready;
  logic        power_running;
  logic        start_next;
  logic [1:0]  start_candidate;

  assign decision_start_next = state == Decide && !rejected;
  assign start_next = ready != 4'd0 && !power_running && !power_start && !power_busy;

  always_comb begin
    start_candidate = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (ready[c]) begin
        start_candidate = 2'(c);
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      decision_start <= 1'b0;
      power_start <= 1'b0;
      power_running <= 1'b0;
      ready <= '0;
      pending <= '0;
    end else begin
      decision_start <= decision_start_next;
      if (state == Decide) begin
        power_start <= 1'b0;
        power_running <= 1'b0;
        ready <= '0;
        pending <= candidates;
      end else begin
        power_start <= start_next;
        power_running <= start_next | (power_running & ~power_done);
        for (int c = 0; c < 4; c++) begin
          if (candidate_final[c]) begin
            ready[c] <= 1'b1;
          end else if (start_next && start_candidate == 2'(c)) begin
            ready[c] <= 1'b0;
          end
          if (power_done && power_done_candidate == 2'(c)) begin
            pending[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (start_next) begin
      power_candidate <= start_candidate;
    end
  end

  // Result word
  always_comb begin
    result_word = '0;
    result_word[7:0] = tag;
    if (rejected) begin
      result_word[17:16] = 2'd2;
    end else if (best_valid) begin
      result_word[9:8] = best_candidate;
      result_word[15:10] = best_code;
    end else begin
      result_word[17:16] = 2'd1;
    end

    // Feasible mask
    // A rejected trigger leaves the previous decision's records in place, so its mask is
    // forced to 0. Candidates that the trigger leaves out keep the 0 that decision_start
    // cleared them to.
    if (!rejected) begin
      for (int c = 0; c < 4; c++) begin
        result_word[18 + c] = result_feasible[c];
      end
    end
  end

  assign result_send = state == Send;

  // Root clock gate enables
  // Each gate passes the edge after its registered enable rises, so the enables
  // look one cycle ahead and the lane gate stays open until the pipeline drains.
  logic        sram_active;
  logic        sram_active_last;
  logic [3:0]  drain;
  logic        sram_open;
  logic        lane_open;
  logic        power_open;
  logic        control_open;

  assign sram_active = issuing | |snap_write | |cand_write;

  // Stream writes come in idle, so sram_active_last stays on the free-running clock.
  // The drain count ends long before the result handshake closes the control gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_active_last <= 1'b0;
    end else begin
      sram_active_last <= sram_active;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (issuing) begin
      drain <= DrainCycles;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  // The gates are held open from the port's reset, so that they pass every edge at which
  // the logic behind them takes its reset. The control gate opens on the acceptance edge
  // a and busy holds it through r, so it passes a+1 to r+1.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sram_open <= 1'b1;
      lane_open <= 1'b1;
      power_open <= 1'b1;
      control_open <= 1'b1;
    end else begin
      sram_open <= snap_gate_next | cand_gate_next | issuing_next | sram_active | sram_active_last;
      lane_open <= issuing_next | issuing | drain != 4'd0;
      power_open <= decision_start_next | decision_start | start_next | power_start | power_running | power_busy;
      control_open <= trig_accept | busy;
    end
  end

  assign sram_clock_enable = sram_open;
  assign lane_clock_enable = lane_open;
  assign power_clock_enable = power_open;
  assign control_clock_enable = control_open;

endmodule
