// Directed gating cases, with the clock gate checks bound into the design
`timescale 1ns/1ps

module srp_gating_tb;
  import srp_tb_pkg::*;

  logic         clk;
  logic         clk_csr;
  logic         rst_n;
  logic         rst_csr_n;
  logic [63:0]  snap_tdata;
  logic         snap_tvalid;
  logic         snap_tready;
  logic         snap_tlast;
  logic [2:0]   snap_tdest;
  logic [127:0] cand_tdata;
  logic         cand_tvalid;
  logic         cand_tready;
  logic         cand_tlast;
  logic [1:0]   cand_tdest;
  logic         trig_valid;
  logic         trig_ready;
  logic [31:0]  trig_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [7:0]   csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [7:0]   csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cloister_srp dut (.*);

  // Clocks
  // Inputs change at the falling edge of clk and ports are judged late in the low phase.
  // The gate point in the high phase reads what the bound gate monitors saw at the edge,
  // before the checker clears it at the falling edge.
  real period_ns = 0.889;
  int low_ps;
  int high_ps;
  longint edge_count = 0;
  event sample_point;
  event gate_point;
  event monitor_done;
  bit shift_clocks = 0;

  initial begin
    int whole_ps;
    clk = 0;
    clk_csr = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    whole_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = whole_ps / 2;
    high_ps = whole_ps - low_ps;
    forever begin
      #(0.001 * (low_ps * 7 / 10));
      ->sample_point;
      #(0.001 * (low_ps - low_ps * 7 / 10));
      edge_count++;
      clk = 1;
      clk_csr = shift_clocks ? 1'b1 : ~clk_csr;
      #(0.001 * (high_ps / 2));
      ->gate_point;
      #(0.001 * (high_ps - high_ps / 2));
      clk = 0;
      if (shift_clocks) clk_csr = 0;
    end
  end

  // Run control
  string test_name = "held_beats";
  int unsigned seed = 1;
  int error_count = 0;
  int lanes = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20) $display("MISMATCH at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d mismatches", error_count);
    $finish;
  endtask

  function automatic longint decision_limit();
    if (lanes == 0) return 10240 + 300;
    return 10240 / lanes + 300;
  endfunction

  initial begin
    repeat (150000) @(posedge clk);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // Models of the ports and registers
  config_t settings = default_config();
  outcome_t records = '0;
  outcome_t expected;
  logic [MEMORIES-1:0] loaded = '0;
  longint set_edge [MEMORIES];
  bit held_completion [MEMORIES];
  bit packet_open [2];
  int packet_memory [2];
  int packet_count [2];
  logic [7:0] count_model = '0;
  logic [31:0] last_model = '0;

  bit judging = 0;
  bit deciding = 0;
  bit result_raised = 0;
  logic [31:0] result_shown;
  logic [31:0] accept_word;
  longint accept_edge = 0;
  longint result_edge = 0;
  longint commit_edge = 0;
  longint longest_decision = 0;
  int accepts_seen = 0;
  int results_seen = 0;
  int collisions_seen = 0;
  int commits_judged = 0;
  int statuses [3];

  // Reset windows, in which the readies are not judged, and the ERRORS model
  longint quiet_until = 0;
  bit csr_reset_sampled = 0;
  logic [4:0] errors_model = '0;
  longint error_set_edge = 0;
  longint clear_edge = 0;
  logic [4:0] clear_bits = '0;
  longint write_edge = 0;
  longint read_edge = 0;

  task automatic accept_trigger(logic [31:0] word, longint e);
    expected = srp_reference::decide(word, settings, loaded, records);
    deciding = 1;
    result_raised = 0;
    accept_word = word;
    accept_edge = e;
    accepts_seen++;
  endtask

  task automatic show_result(longint e);
    longint cycles;
    result_raised = 1;
    result_shown = res_data;
    if (res_data !== expected.word)
      fail($sformatf("trigger %08h: res_data %08h, expected %08h", accept_word, res_data, expected.word));
    cycles = (e - 1) - accept_edge;
    if (cycles > decision_limit()) fail($sformatf("decision took %0d cycles, limit %0d", cycles, decision_limit()));
    if (!expected.rejected && cycles > longest_decision) longest_decision = cycles;
  endtask

  // A beat 256 held behind the decision is committed, and its memory set, at r+2.
  task automatic finish_decision(longint e);
    deciding = 0;
    records = expected;
    count_model++;
    last_model = res_data;
    result_edge = e;
    results_seen++;
    statuses[expected.word[17:16]]++;
    for (int m = 0; m < MEMORIES; m++) begin
      if (held_completion[m]) begin
        held_completion[m] = 0;
        set_edge[m] = e + 2;
        commit_edge = e + 2;
      end
    end
  endtask

  task automatic core_reset_model();
    deciding = 0;
    result_raised = 0;
    records = '0;
    loaded = '0;
    count_model = '0;
    last_model = '0;
    errors_model = '0;
    error_set_edge = 0;
    clear_edge = 0;
    commit_edge = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      set_edge[m] = 0;
      held_completion[m] = 0;
    end
    packet_open[0] = 0;
    packet_open[1] = 0;
  endtask

  // The bench sends whole packets only, so every beat 256 carries tlast.
  task automatic take_beat(int stream, int dest, logic [127:0] data, bit last, longint e, bit held);
    int memory;
    if (!packet_open[stream]) begin
      memory = (stream == 0) ? dest : STATIONS + dest;
      packet_open[stream] = 1;
      packet_memory[stream] = memory;
      packet_count[stream] = 0;
      loaded[memory] = 0;
      set_edge[memory] = 0;
      held_completion[memory] = 0;
    end
    memory = packet_memory[stream];
    if (stream == 0) srp_reference::snap_image[memory][packet_count[0]] = data[63:0];
    else srp_reference::cand_image[memory - STATIONS][packet_count[1]] = data;
    packet_count[stream]++;
    if (last) begin
      packet_open[stream] = 0;
      if (packet_count[stream] != TONES) fail($sformatf("bench sent a packet of %0d beats", packet_count[stream]));
      else if (held) held_completion[memory] = 1;
      else set_edge[memory] = e + 2;
    end
  endtask

  // Monitor
  // Runs before each edge e on the values of the cycle that e ends.
  always @(sample_point) begin
    longint e;
    bit trig_take;
    bit snap_take;
    bit cand_take;
    e = edge_count + 1;

    // The configuration is reset at the clk_csr edge after one that samples rst_csr_n low
    if (clk_csr === 1'b0) begin
      if (csr_reset_sampled) settings = default_config();
      csr_reset_sampled = rst_csr_n !== 1'b1;
      if (csr_reset_sampled) quiet_until = e + 4;
    end
    if (rst_n !== 1'b1) quiet_until = e + 2;

    if (judging) begin
      // ERRORS sets at t+2, and a clear at T+1 loses to a set at that edge
      if (clear_edge == e - 1) errors_model = errors_model & ~clear_bits;
      if (error_set_edge == e - 1) errors_model[SNAP_DEST] = 1;

      // loaded bits set at an earlier edge
      for (int m = 0; m < MEMORIES; m++) begin
        if (set_edge[m] != 0 && set_edge[m] < e) begin
          loaded[m] = 1;
          set_edge[m] = 0;
        end
      end

      // readies from the cycle after a through the cycle that ends at r
      if (e <= quiet_until) begin
      end else if (deciding) begin
        if (trig_ready) fail("trig_ready high during a decision");
        if (snap_tready) fail("snap_tready high during a decision");
        if (cand_tready) fail("cand_tready high during a decision");
      end else if (!trig_ready) begin
        fail("trig_ready low outside a decision");
      end

      // result port
      if (res_valid && !deciding) fail("res_valid high outside a decision");
      if (res_valid && deciding) begin
        if (!result_raised) show_result(e);
        else if (res_data !== result_shown) fail($sformatf("res_data moved from %08h to %08h", result_shown, res_data));
        if (res_ready) finish_decision(e);
      end

      // trigger before beats, since a trigger sees the loaded bits of the cycle before e
      trig_take = trig_valid && trig_ready;
      snap_take = snap_tvalid && snap_tready;
      cand_take = cand_tvalid && cand_tready;
      if (trig_take) accept_trigger(trig_data, e);
      if (snap_take && !packet_open[0] && snap_tdest > 3'd4) begin
        if (!snap_tlast) fail("bench sent a packet with tdest out of range longer than one beat");
        error_set_edge = e + 2;
        snap_take = 0;
      end
      if (snap_take) take_beat(0, int'(snap_tdest), {64'b0, snap_tdata}, snap_tlast, e, trig_take);
      if (cand_take) take_beat(1, int'(cand_tdest), cand_tdata, cand_tlast, e, trig_take);
      if (trig_take && (snap_take || cand_take)) collisions_seen++;

      // A trigger or beat taken at k is abandoned, and the logic is cleared at k+1
      if (rst_n !== 1'b1) core_reset_model();
    end
    ->monitor_done;
  end

  // The interface commits the held write at r+2, and the SRAM port registers take it at r+1,
  // so the SRAM root gate must pass both edges.
  always @(gate_point) begin
    if (judging && commit_edge != 0 && (edge_count == commit_edge - 1 || edge_count == commit_edge)) begin
      commits_judged++;
      if (!srp_gating_pkg::passed[srp_gating_pkg::SramGate])
        fail($sformatf("SRAM gate held edge %0d, with beat 256 held behind the decision committed at %0d",
                       edge_count, commit_edge));
    end
  end

  // Result ready
  initial res_ready = 1;

  // Drive points
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic csr_sample();
    @(monitor_done);
    while (clk_csr !== 1'b0) @(monitor_done);
  endtask

  // Stream masters
  task automatic snap_idle();
    snap_tvalid = 0;
    snap_tlast = 0;
    snap_tdest = '0;
    snap_tdata = {$urandom, $urandom};
  endtask

  task automatic cand_idle();
    cand_tvalid = 0;
    cand_tlast = 0;
    cand_tdest = '0;
    cand_tdata = {$urandom, $urandom, $urandom, $urandom};
  endtask

  logic [63:0] snap_stage [STATIONS][TONES];
  logic [127:0] cand_stage [CANDIDATES][TONES];

  task automatic stage_random(int memory);
    for (int t = 0; t < TONES; t++) begin
      if (memory < STATIONS) snap_stage[memory][t] = {$urandom, $urandom};
      else cand_stage[memory - STATIONS][t] = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic drive_beat(int memory, int index);
    if (memory < STATIONS) begin
      snap_tvalid = 1;
      snap_tdata = snap_stage[memory][index];
      snap_tlast = index == TONES - 1;
      snap_tdest = (index == 0) ? 3'(memory) : 3'($urandom);
    end else begin
      cand_tvalid = 1;
      cand_tdata = cand_stage[memory - STATIONS][index];
      cand_tlast = index == TONES - 1;
      cand_tdest = (index == 0) ? 2'(memory - STATIONS) : 2'($urandom);
    end
  endtask

  function automatic bit stream_ready(int memory);
    return (memory < STATIONS) ? snap_tready : cand_tready;
  endfunction

  task automatic stream_idle(int memory);
    if (memory < STATIONS) snap_idle();
    else cand_idle();
  endtask

  // Sends a packet with tvalid high throughout. With a trigger word, beat 256 and the
  // trigger are offered in one cycle, and each stays offered until it is taken.
  task automatic send_packet(int memory, bit collide, logic [31:0] word);
    int index;
    bit beat_taken;
    bit trigger_taken;
    bit first_offer;
    int waited;
    @(negedge clk);
    index = 0;
    first_offer = 1;
    trigger_taken = !collide;
    waited = 0;
    while (index < TONES || !trigger_taken) begin
      if (index < TONES) drive_beat(memory, index);
      if (!trigger_taken && index == TONES - 1) begin
        trig_valid = 1;
        trig_data = word;
      end
      @(monitor_done);
      beat_taken = index < TONES && stream_ready(memory);
      if (!trigger_taken && trig_valid) begin
        if (first_offer && !(beat_taken && trig_ready))
          fail($sformatf("trigger %08h and beat 256 of memory %0d not taken at one edge", word, memory));
        first_offer = 0;
        trigger_taken = trig_ready;
      end
      if (beat_taken) index++;
      @(negedge clk);
      if (index == TONES) stream_idle(memory);
      if (trigger_taken) trig_valid = 0;
      waited++;
      if (waited > 4 * TONES + decision_limit()) begin
        fail($sformatf("packet to memory %0d never finished", memory));
        break;
      end
    end
    stream_idle(memory);
    trig_valid = 0;
  endtask

  // Trigger master
  logic [7:0] next_tag = 8'h40;

  function automatic logic [31:0] trigger_word(logic [3:0] neighbours, logic [3:0] candidates);
    next_tag++;
    return {16'b0, candidates, neighbours, next_tag};
  endfunction

  task automatic send_trigger(logic [31:0] word);
    int waited;
    trig_valid = 1;
    trig_data = word;
    waited = 0;
    forever begin
      @(monitor_done);
      if (trig_ready) break;
      waited++;
      if (waited > 2 * decision_limit()) begin
        fail($sformatf("trigger %08h never accepted", word));
        break;
      end
    end
    @(negedge clk);
    trig_valid = 0;
    trig_data = $urandom;
  endtask

  task automatic wait_results(int target);
    int waited;
    waited = 0;
    while (results_seen < target) begin
      @(monitor_done);
      waited++;
      if (waited > 2 * decision_limit()) begin
        fail("result never came");
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic run_trigger(logic [31:0] word);
    int target;
    target = results_seen + 1;
    send_trigger(word);
    wait_results(target);
  endtask

  // AXI4-Lite master
  task automatic csr_write(logic [7:0] address, logic [31:0] data);
    int waited;
    csr_awvalid = 1;
    csr_wvalid = 1;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    waited = 0;
    do begin
      csr_sample();
      waited++;
    end while (!(csr_awready && csr_wready) && waited < 50);
    if (!(csr_awready && csr_wready)) fail($sformatf("write to 0x%02h never accepted", address));
    write_edge = edge_count + 1;
    if (address == ADDR_ERRORS) begin
      clear_edge = write_edge + 1;
      clear_bits = data[4:0];
    end
    if (address >= ADDR_LIMIT1 && address < ADDR_THRESH) settings.limit[(address - ADDR_LIMIT1) / 4] = data;
    if (address == ADDR_THRESH) settings.threshold = data;
    if (address >= ADDR_RANGE0 && address < ADDR_RANGE0 + 4 * STATIONS) settings.range[(address - ADDR_RANGE0) / 4] = data[15:0];
    @(negedge clk);
    csr_awvalid = 0;
    csr_wvalid = 0;
    waited = 0;
    do begin
      csr_sample();
      waited++;
    end while (!csr_bvalid && waited < 50);
    if (!csr_bvalid) fail($sformatf("write to 0x%02h got no response", address));
    @(negedge clk);
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] data);
    int waited;
    csr_arvalid = 1;
    csr_araddr = address;
    csr_rready = 1;
    waited = 0;
    do begin
      csr_sample();
      waited++;
    end while (!csr_arready && waited < 50);
    if (!csr_arready) fail($sformatf("read of 0x%02h never accepted", address));
    read_edge = edge_count + 1;
    @(negedge clk);
    csr_arvalid = 0;
    waited = 0;
    do begin
      csr_sample();
      waited++;
    end while (!csr_rvalid && waited < 50);
    if (!csr_rvalid) fail($sformatf("read of 0x%02h got no response", address));
    data = csr_rdata;
    @(negedge clk);
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== value) fail($sformatf("%s (0x%02h) reads %08h, expected %08h", what, address, data, value));
  endtask

  // Records, STATUS and LAST of an idle block
  task automatic read_state();
    for (int i = 0; i < 6 * CANDIDATES; i++)
      read_expect(record_address(i), record_word(records, i), $sformatf("record %0d of candidate %0d", i % 6, i / 6));
    read_expect(ADDR_STATUS, {count_model, 7'b0, 1'b0, 7'b0, loaded}, "STATUS");
    read_expect(ADDR_LAST, last_model, "LAST");
  endtask

  // Power-on
  task automatic power_on();
    rst_n = 0;
    rst_csr_n = 0;
    trig_valid = 0;
    trig_data = '0;
    snap_idle();
    cand_idle();
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_awaddr = '0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = '0;
    csr_rready = 0;
    scan_en = 0;
    scan_in = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      set_edge[m] = 0;
      held_completion[m] = 0;
    end
    repeat (20) @(negedge clk);
    rst_n = 1;
    rst_csr_n = 1;
    wait_cycles(4);
    judging = 1;
  endtask

  // ---------------------------------------------------------------------
  // Beat 256 held behind a decision, with the next trigger waiting at the MAC

  // The first trigger leaves out the memory whose packet is open, so it runs, except for
  // station 0, which every trigger names. The waiting trigger is accepted at r+1, when the
  // memory is not loaded yet, so it runs only if it leaves the memory out as well. The last
  // trigger names every memory and reads the new packet.
  task automatic held_round(int memory, bit next_runs, logic [31:0] threshold);
    logic [3:0] neighbours;
    logic [3:0] candidates;
    logic [31:0] waiting;
    int collisions_before;
    int target;
    neighbours = 4'hF;
    candidates = 4'hF;
    if (memory >= 1 && memory < STATIONS) neighbours[memory - 1] = 0;
    if (memory >= STATIONS) candidates[memory - STATIONS] = 0;
    csr_write(ADDR_THRESH, threshold);
    collisions_before = collisions_seen;
    target = results_seen + 2;
    stage_random(memory);
    send_packet(memory, 1, trigger_word(neighbours, candidates));
    if (collisions_seen != collisions_before + 1) fail($sformatf("beat 256 of memory %0d was not held", memory));

    waiting = next_runs ? trigger_word(neighbours, candidates) : trigger_word(4'hF, 4'hF);
    send_trigger(waiting);
    if (accept_edge != result_edge + 1)
      fail($sformatf("waiting trigger accepted at edge %0d, result handshake at %0d", accept_edge, result_edge));
    if (expected.rejected == next_runs)
      fail($sformatf("waiting trigger %08h %s", waiting, next_runs ? "rejected" : "ran"));
    wait_results(target);

    wait_cycles(4);
    run_trigger(trigger_word(4'hF, 4'hF));
    read_state();
  endtask

  task automatic test_held_beats();
    logic [31:0] data;
    int rounds;
    logic [31:0] thresholds [3] = '{32'd250000, 32'd800000, 32'd400000};
    csr_read(ADDR_ID, data);
    lanes = int'(data[7:0]);
    if (data[31:16] != 16'h5352 || !(lanes inside {1, 2, 4})) fail($sformatf("ID reads %08h", data));

    // Short ranges that all end at tone group 255, the held beat, so every decision reads it
    for (int k = 0; k < STATIONS; k++) csr_write(ADDR_RANGE0 + 8'(4 * k), 32'({8'd255, 8'(240 + 3 * k)}));
    for (int k = 0; k < 4; k++) csr_write(ADDR_LIMIT1 + 8'(4 * k), 32'd300000 + 32'd150000 * k);
    csr_write(ADDR_THRESH, 32'd250000);

    for (int m = 0; m < MEMORIES; m++) begin
      stage_random(m);
      send_packet(m, 0, '0);
    end
    wait_cycles(4);
    run_trigger(trigger_word(4'hF, 4'hF));
    read_state();

    rounds = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (pass == 1 && m == 0) continue;
        held_round(m, pass == 1, thresholds[rounds % 3]);
        rounds++;
      end
    end

    $display("held beats: %0d rounds, %0d commit edges judged, %0d results (%0d chosen, %0d none feasible, %0d rejected)",
             rounds, commits_judged, results_seen, statuses[0], statuses[1], statuses[2]);
    if (commits_judged != 2 * rounds) fail($sformatf("%0d commit edges judged, expected %0d", commits_judged, 2 * rounds));
    if (statuses[0] == 0 || statuses[1] == 0 || statuses[2] == 0) fail("some result status never seen");
  endtask

  // ---------------------------------------------------------------------
  // Release 1.2 gates: idle, wake-up edges, register access, resets and scan shift

  int idle_stretches = 0;

  // Every gate must stay closed through an idle stretch
  task automatic idle_stretch(int cycles, string what);
    longint start_edges [srp_gating_pkg::Gates];
    wait_cycles(8);
    for (int g = 0; g < srp_gating_pkg::Gates; g++) start_edges[g] = srp_gating_pkg::edges[g];
    wait_cycles(cycles);
    for (int g = 0; g < srp_gating_pkg::Gates; g++)
      if (srp_gating_pkg::edges[g] != start_edges[g])
        fail($sformatf("%s: %s passed %0d edges in %0d idle cycles", what, srp_gating_pkg::gate_name(g),
                       srp_gating_pkg::edges[g] - start_edges[g], cycles));
    idle_stretches++;
  endtask

  task automatic read_id();
    logic [31:0] data;
    csr_read(ADDR_ID, data);
    lanes = int'(data[7:0]);
    if (data[31:16] != 16'h5352 || !(lanes inside {1, 2, 4})) fail($sformatf("ID reads %08h", data));
  endtask

  // Short ranges keep decisions to a few hundred cycles
  task automatic short_setup();
    for (int k = 0; k < STATIONS; k++) csr_write(ADDR_RANGE0 + 8'(4 * k), 32'({8'd255, 8'(236 + 4 * k)}));
    for (int k = 0; k < 4; k++) csr_write(ADDR_LIMIT1 + 8'(4 * k), 32'd300000 + 32'd150000 * k);
    csr_write(ADDR_THRESH, 32'd250000);
  endtask

  task automatic load_all();
    for (int m = 0; m < MEMORIES; m++) begin
      stage_random(m);
      send_packet(m, 0, '0);
    end
    wait_cycles(4);
  endtask

  // Waits for the result of a trigger already taken, then offers the next one so that it is
  // taken at r+1+delay. The control gate closes at r+2 when nothing is taken at r+1.
  task automatic trigger_after_result(logic [31:0] word, int delay);
    int target;
    target = results_seen + 1;
    wait_results(target);
    wait_cycles(delay);
    send_trigger(word);
    if (accept_edge != result_edge + 1 + delay)
      fail($sformatf("trigger offered %0d cycles after r taken at r+%0d", delay, accept_edge - result_edge));
  endtask

  // A one-beat snapshot packet with tdest out of range, which sets ERRORS bit 2 at t+2
  task automatic offer_bad_beat();
    int waited;
    snap_tvalid = 1;
    snap_tdest = 3'd5;
    snap_tlast = 1;
    snap_tdata = {$urandom, $urandom};
    waited = 0;
    do begin
      @(monitor_done);
      waited++;
    end while (!snap_tready && waited < 20);
    if (!snap_tready) fail("a beat offered in idle was not taken");
    @(negedge clk);
    snap_idle();
  endtask

  task automatic errors_expect(string what);
    wait_cycles(6);
    read_expect(ADDR_ERRORS, {27'b0, errors_model}, what);
  endtask

  task automatic test_wake();
    logic [31:0] data;
    int offsets [int];
    int offset;
    read_id();
    short_setup();
    csr_write(ADDR_ERRORS, 32'h1F);
    errors_expect("ERRORS after a clear");
    idle_stretch(400, "after the setup writes");

    // Triggers from idle, rejected since nothing is loaded
    run_trigger(trigger_word(4'hF, 4'hF));
    idle_stretch(100, "after a rejected trigger");

    // First beat of each stream after idle
    load_all();
    idle_stretch(100, "after the packets");

    // Decisions, with the next trigger taken at r+1, r+2 (the edge the control gate closes),
    // r+3 and r+4
    send_trigger(trigger_word(4'hF, 4'hF));
    for (int delay = 0; delay < 4; delay++) trigger_after_result(trigger_word(4'(delay * 5), 4'hF), delay);
    trigger_after_result(trigger_word(4'h0, 4'h0), 1);
    trigger_after_result(trigger_word(4'h3, 4'h5), 0);
    wait_results(results_seen + 1);
    idle_stretch(200, "after back-to-back decisions");
    read_state();

    // Writes and reads in idle, each arriving 0 to 5 clk cycles after the previous
    // response, so some arrive as the clk_csr gate closes
    for (int delay = 0; delay < 6; delay++) begin
      csr_write(ADDR_LIMIT1 + 8'(4 * (delay % 4)), {$urandom} | 32'h1);
      wait_cycles(delay);
      read_expect(ADDR_LIMIT1 + 8'(4 * (delay % 4)), settings.limit[delay % 4], "LIMIT after a write in idle");
      wait_cycles(delay);
      csr_write(ADDR_RANGE0 + 8'(4 * (delay % STATIONS)), 32'({8'd255, 8'(230 + delay)}));
      wait_cycles(delay);
      csr_read(ADDR_STATUS, data);
    end

    // A write and a read at once, and a read while the write response is pending
    fork
      csr_write(ADDR_THRESH, 32'd300000);
      csr_read(ADDR_ID, data);
    join
    fork
      csr_write(ADDR_THRESH, 32'd260000);
      begin
        wait_cycles(3);
        read_expect(ADDR_LIMIT1 + 8'd4, settings.limit[1], "LIMIT2 read behind a write");
      end
    join
    idle_stretch(200, "after register access");
    run_trigger(trigger_word(4'hF, 4'hF));

    // A write-one-to-clear of ERRORS in idle against a new error set in the cycles around it
    for (int delay = 0; delay < 10; delay++) begin
      offer_bad_beat();
      errors_expect("ERRORS after an error in idle");
      fork
        csr_write(ADDR_ERRORS, 32'(1 << SNAP_DEST));
        begin
          wait_cycles(delay);
          offer_bad_beat();
        end
      join
      offset = int'(error_set_edge - clear_edge);
      offsets[offset] = 1;
      errors_expect($sformatf("ERRORS after a clear at T+1 and a set %0d edges later", offset));
      csr_write(ADDR_ERRORS, 32'(1 << SNAP_DEST));
      errors_expect("ERRORS after a clear in idle");
    end
    for (int o = -1; o <= 1; o++)
      if (!offsets.exists(o)) fail($sformatf("no error set %0d edges after a clear", o));
    idle_stretch(300, "after the clears");
    read_state();
  endtask

  // Resets ----------------------------------------------------------------

  // Releases rst_n after 16 cycles low and offers a trigger from the cycle before m,
  // which must be taken at m+1
  longint core_release = 0;
  longint csr_release = 0;

  task automatic release_core();
    logic [31:0] data;
    wait_cycles(16);
    trig_valid = 1;
    trig_data = trigger_word(4'hF, 4'hF);
    rst_n = 1;
    core_release = edge_count + 1;
    send_trigger(trig_data);
    if (accept_edge != core_release + 1)
      fail($sformatf("first trigger after rst_n taken at m+%0d", accept_edge - core_release));
    if (res_data !== '0) fail($sformatf("res_data %08h after rst_n", res_data));
    wait_results(results_seen + 1);
    read_state();
    csr_read(ADDR_ERRORS, data);
  endtask

  // Releases rst_csr_n after 5 clk_csr cycles low and offers a write from the cycle before
  // M, which must be taken at M+2
  task automatic release_csr();
    wait_cycles(10);
    rst_csr_n = 1;
    csr_release = (clk_csr === 1'b0) ? edge_count + 1 : edge_count + 2;
    csr_write((ADDR_LIMIT1 + 8'd8), 32'd777777);
    if (write_edge != csr_release + 2)
      fail($sformatf("first write after rst_csr_n taken at M+%0d", write_edge - csr_release));
    read_expect(ADDR_LIMIT1, LIMIT_DEFAULT, "LIMIT1 after rst_csr_n");
    read_expect(ADDR_THRESH, THRESH_DEFAULT, "THRESH after rst_csr_n");
    read_expect(ADDR_RANGE0, {16'b0, RANGE_DEFAULT}, "RANGE0 after rst_csr_n");
    read_expect((ADDR_LIMIT1 + 8'd8), 32'd777777, "LIMIT3 written after rst_csr_n");
    short_setup();
  endtask

  task automatic test_reset_gates();
    int target;
    int taken;
    logic [31:0] data;
    read_id();
    short_setup();
    load_all();
    run_trigger(trigger_word(4'hF, 4'hF));

    // rst_n alone with every gate closed
    idle_stretch(50, "before rst_n");
    rst_n = 0;
    release_core();
    idle_stretch(100, "after rst_n");

    // rst_csr_n alone with every gate closed
    csr_write(ADDR_LIMIT1, 32'd123456);
    idle_stretch(50, "before rst_csr_n");
    rst_csr_n = 0;
    release_csr();
    idle_stretch(100, "after rst_csr_n");

    // rst_n in mid-decision, with a register write and read in flight and a beat offered
    load_all();
    send_trigger(trigger_word(4'hF, 4'hF));
    wait_cycles(20);
    fork
      csr_write(ADDR_THRESH, 32'd270000);
      csr_read(ADDR_STATUS, data);
      begin
        drive_beat(1, 0);
        wait_cycles(2);
        rst_n = 0;
        wait_cycles(2);
        snap_idle();
      end
    join
    release_core();

    // rst_n first sampled with a trigger and a beat taken at that edge k
    load_all();
    stage_random(2);
    taken = 0;
    drive_beat(2, 0);
    while (taken < 4) begin
      @(monitor_done);
      if (snap_tready) taken++;
      @(negedge clk);
      drive_beat(2, taken);
    end
    trig_valid = 1;
    trig_data = trigger_word(4'hF, 4'hF);
    rst_n = 0;
    @(monitor_done);
    if (!(snap_tready && trig_ready)) fail("trigger and beat not both offered with their readies high at k");
    @(negedge clk);
    trig_valid = 0;
    snap_idle();
    release_core();

    // rst_n first sampled at the result handshake r
    load_all();
    send_trigger(trigger_word(4'hF, 4'hF));
    res_ready = 0;
    while (!res_valid) @(negedge clk);
    res_ready = 1;
    rst_n = 0;
    target = results_seen + 1;
    wait_results(target);
    release_core();

    // rst_csr_n in mid-decision, with a write and a read taken at K
    load_all();
    send_trigger(trigger_word(4'hF, 4'hF));
    csr_awvalid = 1;
    csr_wvalid = 1;
    csr_awaddr = (ADDR_LIMIT1 + 8'd4);
    csr_wdata = 32'd999;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    csr_arvalid = 1;
    csr_araddr = (ADDR_LIMIT1 + 8'd4);
    csr_rready = 1;
    do @(negedge clk); while (!(csr_awready && csr_arready && clk_csr === 1'b1));
    rst_csr_n = 0;
    @(negedge clk);
    @(negedge clk);
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_arvalid = 0;
    release_csr();
    wait_results(results_seen + 1);
    idle_stretch(100, "after rst_csr_n in mid-decision");
  endtask

  // Scan shift, with both clock ports on the test clock
  task automatic test_scan();
    read_id();
    short_setup();
    idle_stretch(50, "before scan shift");
    judging = 0;
    shift_clocks = 1;
    clk_csr = 0;
    scan_en = 1;
    for (int i = 0; i < 64; i++) begin
      scan_in = 16'($urandom);
      @(negedge clk);
    end
    scan_en = 0;
    shift_clocks = 0;
    scan_in = '0;

    // The scanned state is unknown, so both resets follow
    rst_n = 0;
    rst_csr_n = 0;
    wait_cycles(20);
    rst_n = 1;
    rst_csr_n = 1;
    core_reset_model();
    settings = default_config();
    wait_cycles(4);
    judging = 1;
    idle_stretch(100, "after scan shift");
    short_setup();
    run_trigger(trigger_word(4'hF, 4'hF));
    idle_stretch(100, "after a trigger following scan shift");
  endtask

  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_on();
    case (test_name)
      "held_beats": test_held_beats();
      "wake": test_wake();
      "reset_gates": test_reset_gates();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    if (idle_stretches > 0) $display("%0d idle stretches judged", idle_stretches);
    if (longest_decision > 0) $display("longest decision %0d cycles, %0d results", longest_decision, results_seen);
    finish_run();
  end

endmodule
