// Top-level testbench of cloister_srp
`timescale 1ns/1ps

module cloister_srp_tb;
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

  localparam int CASE_WORDS = 6657 + 36 * 64;

  // Clocks
  // Inputs change at the falling edge of clk and outputs are judged at the
  // sample point late in the low phase, so the bench never races the DUT.
  // Reactive drivers use the early point, which comes before the sample point.
  real period_ns = 0.889;
  int low_ps;
  int high_ps;
  longint edge_count = 0;
  realtime negedge_time = -1.0;
  event early_point;
  event sample_point;
  event monitor_done;

  initial begin
    int whole_ps;
    clk = 0;
    clk_csr = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    whole_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = whole_ps / 2;
    high_ps = whole_ps - low_ps;
    negedge_time = $realtime;
    forever begin
      #(0.001 * (low_ps * 3 / 10));
      ->early_point;
      #(0.001 * (low_ps * 7 / 10 - low_ps * 3 / 10));
      ->sample_point;
      #(0.001 * (low_ps - low_ps * 7 / 10));
      edge_count++;
      clk = 1;
      clk_csr = ~clk_csr;
      #(0.001 * high_ps);
      negedge_time = $realtime;
      clk = 0;
    end
  end

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  longint watchdog_edges = 200000;
  int lanes = 0;
  longint trace_edges = 0;
  bit traffic_stop = 0;

  // Each kind of mismatch is printed a few times only, and the run goes on,
  // so one broken rule does not hide the others.
  int mismatch_kinds [string];

  task automatic fail(string message);
    string kind;
    error_count++;
    kind = message.substr(0, (message.len() < 28 ? message.len() : 28) - 1);
    if (!mismatch_kinds.exists(kind)) mismatch_kinds[kind] = 0;
    mismatch_kinds[kind]++;
    if (mismatch_kinds[kind] <= 3)
      $display("MISMATCH at %0.3f ns, before edge %0d: %s", $realtime, edge_count + 1, message);
    if (error_count >= 100000) finish_run();
  endtask

  task automatic finish_run();
    foreach (mismatch_kinds[kind]) $display("mismatches of kind \"%s...\": %0d", kind, mismatch_kinds[kind]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d mismatches", error_count);
    $finish;
  endtask

  function automatic longint decision_limit();
    if (lanes == 0) return 10240 + 300;
    return 10240 / lanes + 300;
  endfunction

  // Models of the DUT's visible state
  config_t settings;
  logic [MEMORIES-1:0] loaded;
  longint set_edge [MEMORIES];
  bit held_completion [MEMORIES];

  bit packet_open [2];
  bit packet_dropping [2];
  int packet_memory [2];
  int packet_count [2];
  int stall_edges [2];
  bit beat_before [2];

  logic [4:0] error_bits;
  longint error_sets [5][$];
  longint error_clear_edge [5];
  bit error_held [5];

  bit busy_model;
  longint accept_edge;
  logic [31:0] accept_word;
  outcome_t expect_outcome;
  bit result_raised;
  logic [31:0] result_shown;
  outcome_t records;
  bit records_moving;
  logic [7:0] count_model;
  logic [31:0] last_model;
  bit result_cleared;
  bit result_at_reset_start;
  longint ready_due;
  bit csr_in_reset;
  bit csr_in_reset_before;
  bit clk_reset_before;
  longint clk_last_low_edge;
  longint csr_first_high_edge;
  int offers_in_reset [string];
  int taken_at_reset_start [string];
  longint csr_first_low_edge;
  longint trigger_edges [$];

  bit aw_ready_due;
  bit ar_ready_due;
  bit write_pending;
  bit bvalid_seen;
  bit read_pending;
  logic [7:0] read_address;
  longint read_edge;
  logic [31:0] read_values [$];
  bit rvalid_seen;
  logic [31:0] rdata_shown;

  // Observations for the tests
  bit judging = 0;
  int power_on_edges = 0;
  int results_seen = 0;
  int accepts_seen = 0;
  int clk_resets_seen = 0;
  int csr_resets_seen = 0;
  int collisions_seen = 0;
  int write_collisions_seen = 0;
  int cancels_seen = 0;
  logic [31:0] last_result_word;
  bit last_result_rejected;
  longint last_write_edge;
  longint last_read_edge;
  longint beat_edge [2];
  longint first_trigger_edge;
  longint first_beat_edge [2];
  longint first_write_edge;
  longint first_read_edge;
  longint longest_decision = 0;
  realtime last_result_ns = 0;

  // Reset of the models
  task automatic reset_clk_models(longint e);
    loaded = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      set_edge[m] = 0;
      held_completion[m] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      packet_open[s] = 0;
      packet_dropping[s] = 0;
      packet_count[s] = 0;
      packet_memory[s] = 0;
      stall_edges[s] = 0;
      beat_before[s] = 0;
    end
    error_bits = '0;
    for (int b = 0; b < 5; b++) begin
      error_sets[b].delete();
      error_clear_edge[b] = 0;
      error_held[b] = 0;
    end
    busy_model = 0;
    result_raised = 0;
    records = '0;
    records_moving = 0;
    count_model = '0;
    last_model = '0;
    result_cleared = 1;
    ready_due = e + 1;
    first_trigger_edge = 0;
    first_beat_edge[0] = 0;
    first_beat_edge[1] = 0;
  endtask

  task automatic reset_csr_models();
    settings = default_config();
    aw_ready_due = 0;
    ar_ready_due = 0;
    write_pending = 0;
    read_pending = 0;
    bvalid_seen = 0;
    rvalid_seen = 0;
    first_trigger_edge = 0;
    first_write_edge = 0;
    first_read_edge = 0;
  endtask

  // Stream beats
  task automatic raise_error(int b, longint e, bit held);
    if (held) error_held[b] = 1;
    else error_sets[b].push_back(e + 2);
  endtask

  task automatic take_beat(int stream, int dest, logic [127:0] data, bit last, longint e, bit held);
    int memory;
    if (!packet_open[stream]) begin
      packet_open[stream] = 1;
      packet_dropping[stream] = 0;
      packet_count[stream] = 0;
      if (stream == 0 && dest >= STATIONS) begin
        raise_error(SNAP_DEST, e, held);
        packet_dropping[stream] = 1;
      end else begin
        memory = (stream == 0) ? dest : STATIONS + dest;
        packet_memory[stream] = memory;
        if (set_edge[memory] != 0) cancels_seen++;
        loaded[memory] = 0;
        set_edge[memory] = 0;
        held_completion[memory] = 0;
      end
      if (held) collisions_seen++;
    end
    if (packet_dropping[stream]) begin
      if (last) packet_open[stream] = 0;
      return;
    end

    memory = packet_memory[stream];
    if (stream == 0) srp_reference::snap_image[memory][packet_count[0]] = data[63:0];
    else srp_reference::cand_image[memory - STATIONS][packet_count[1]] = data;
    packet_count[stream]++;
    if (packet_count[stream] < TONES) begin
      if (last) begin
        raise_error(stream == 0 ? SNAP_EARLY : CAND_EARLY, e, held);
        packet_open[stream] = 0;
      end
    end else if (last) begin
      packet_open[stream] = 0;
      if (held) held_completion[memory] = 1;
      else set_edge[memory] = e + 2;
    end else begin
      raise_error(stream == 0 ? SNAP_MISSING : CAND_MISSING, e, held);
      packet_dropping[stream] = 1;
    end
  endtask

  // Trigger and result
  task automatic accept_trigger(logic [31:0] word, longint e);
    expect_outcome = srp_reference::decide(word, settings, loaded, records);
    busy_model = 1;
    accept_edge = e;
    if (first_trigger_edge == 0) first_trigger_edge = e;
    trigger_edges.push_back(e);
    accept_word = word;
    result_raised = 0;
    records_moving = !expect_outcome.rejected;
    accepts_seen++;
  endtask

  task automatic show_result(longint e);
    longint cycles;
    result_raised = 1;
    result_shown = res_data;
    result_cleared = 0;
    if (res_data != expect_outcome.word)
      fail($sformatf("trigger %08h: res_data %08h, expected %08h", accept_word, res_data, expect_outcome.word));
    cycles = (e - 1) - accept_edge;
    if (cycles > decision_limit()) fail($sformatf("decision took %0d cycles, limit %0d", cycles, decision_limit()));
    if (!expect_outcome.rejected && cycles > longest_decision) longest_decision = cycles;
  endtask

  task automatic finish_decision(longint e);
    busy_model = 0;
    records = expect_outcome;
    records_moving = 0;
    count_model++;
    last_model = res_data;
    ready_due = e + 1;
    last_result_word = res_data;
    last_result_rejected = expect_outcome.rejected;
    last_result_ns = $realtime;
    results_seen++;

    // a beat held behind the decision takes effect two edges after release
    for (int m = 0; m < MEMORIES; m++) begin
      if (held_completion[m]) begin
        held_completion[m] = 0;
        set_edge[m] = e + 2;
      end
    end
    for (int b = 0; b < 5; b++) begin
      if (error_held[b]) begin
        error_held[b] = 0;
        error_sets[b].push_back(e + 2);
      end
    end
  endtask

  // Register file
  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old;
    for (int i = 0; i < 4; i++) if (strobe[i]) merged[8*i +: 8] = data[8*i +: 8];
    return merged;
  endfunction

  function automatic bit is_limit(logic [7:0] address);
    return address >= ADDR_LIMIT1 && address < ADDR_THRESH;
  endfunction

  function automatic bit is_range(logic [7:0] address);
    return address >= ADDR_RANGE0 && address < 8'h38;
  endfunction

  function automatic int record_index(logic [7:0] address);
    int offset;
    if (address < ADDR_RECORDS || address >= 8'hC0) return -1;
    offset = (int'(address) - 64) % 32;
    if (offset >= 24) return -1;
    return ((int'(address) - 64) / 32) * 6 + offset / 4;
  endfunction

  task automatic apply_write(logic [7:0] byte_address, logic [31:0] data, logic [3:0] strobe, longint e);
    int index;
    logic [7:0] address;
    address = {byte_address[7:2], 2'b00};
    if (address == ADDR_ERRORS) begin
      if (strobe[0]) for (int b = 0; b < 5; b++) if (data[b]) error_clear_edge[b] = e + 1;
    end else if (is_limit(address)) begin
      index = (int'(address) - int'(ADDR_LIMIT1)) / 4;
      settings.limit[index] = merge_bytes(settings.limit[index], data, strobe);
    end else if (address == ADDR_THRESH) begin
      settings.threshold = merge_bytes(settings.threshold, data, strobe);
    end else if (is_range(address)) begin
      index = (int'(address) - int'(ADDR_RANGE0)) / 4;
      settings.range[index] = 16'(merge_bytes({16'b0, settings.range[index]}, data, strobe));
    end
    last_write_edge = e;
  endtask

  // The read multiplexer returns 0 for every clk-domain field while the
  // registered copy of rst_n is low.
  task automatic expect_read(logic [7:0] byte_address, longint read_edge, bit clk_fields_reset);
    logic [31:0] value;
    logic [7:0] address;
    int index;
    address = {byte_address[7:2], 2'b00};
    read_values.delete();
    value = '0;
    index = record_index(address);
    if (address == ADDR_ID) begin
      value = {24'h535202, 8'(lanes)};
      if (lanes == 0) begin
        value = 32'h5352_0201;
        read_values.push_back(32'h5352_0202);
        read_values.push_back(32'h5352_0204);
      end
    end else if (address == ADDR_STATUS) begin
      if (!clk_fields_reset) value = {count_model, 7'b0, busy_model, 7'b0, loaded};
    end else if (address == ADDR_ERRORS) begin
      if (!clk_fields_reset) value = {27'b0, error_bits};
    end else if (address == ADDR_LAST) begin
      if (!clk_fields_reset) value = last_model;
    end else if (is_limit(address)) begin
      value = settings.limit[(int'(address) - int'(ADDR_LIMIT1)) / 4];
    end else if (address == ADDR_THRESH) begin
      value = settings.threshold;
    end else if (is_range(address)) begin
      value = {16'b0, settings.range[(int'(address) - int'(ADDR_RANGE0)) / 4]};
    end else if (index >= 0 && !clk_fields_reset) begin
      value = record_word(records, index);
      if (records_moving && read_edge > accept_edge + 3) begin
        value = '0;
        read_values.push_back(record_word(expect_outcome, index));
      end
    end
    read_values.push_front(value);
  endtask

  // Monitor
  // Each reset is registered once at its port, so the logic behind it is in
  // reset at the edges one after those that sample the port low. The ready
  // and valid outputs sample the port itself and must be low before every
  // such edge, which the checks below hold on each handshake.
  task automatic monitor_step();
    longint e;
    bit csr_edge;
    bit clk_reset;
    bit csr_reset;
    bit clk_logic_reset;
    bit csr_logic_reset;
    bit trigger_csr_reset;
    bit busy_before;
    bit trigger_taken;
    bit matched;

    e = edge_count + 1;
    csr_edge = (clk_csr == 1'b0);
    clk_reset = (rst_n !== 1'b1);
    csr_reset = (rst_csr_n !== 1'b1);
    clk_logic_reset = clk_reset_before;
    csr_logic_reset = csr_in_reset;
    trigger_csr_reset = csr_in_reset_before;

    if (e > watchdog_edges) begin
      fail($sformatf("watchdog: run still going at edge %0d", e));
      finish_run();
    end

    if (e <= trace_edges)
      $display("TRACE e=%0d csr=%b rst=%b%b trig %b%b ar %b%b r %b%b aw %b%b w %b%b b %b%b res %b%b snap %b%b cand %b%b",
               e, csr_edge, rst_n, rst_csr_n, trig_valid, trig_ready, csr_arvalid, csr_arready, csr_rvalid, csr_rready,
               csr_awvalid, csr_awready, csr_wvalid, csr_wready, csr_bvalid, csr_bready, res_valid, res_ready,
               snap_tvalid, snap_tready, cand_tvalid, cand_tready);

    if (!judging) begin
      if (clk_reset && csr_reset && csr_edge) power_on_edges++;
      reset_clk_models(e);
      reset_csr_models();
      csr_in_reset = 1;
      if (power_on_edges >= 3) judging = 1;
      clk_reset_before = clk_reset;
      csr_in_reset_before = 1;
      return;
    end

    // Handshakes at edges at which the logic behind the port is in reset.
    // The trigger flop samples the registered copy of rst_csr_n, so it is
    // held off from K+2 to M+1 rather than K+1 to M.
    if (clk_logic_reset || trigger_csr_reset) begin
      if (trig_valid) offers_in_reset["trig"]++;
      if (trig_ready)
        fail($sformatf("trig_ready high while the %s is in reset, before edge %0d (trig_valid %b)",
                       clk_logic_reset ? string'("sequencer") : string'("configuration"), e, trig_valid));
    end
    if (clk_logic_reset) begin
      if (snap_tvalid) offers_in_reset["snap"]++;
      if (cand_tvalid) offers_in_reset["cand"]++;
      if (res_ready) offers_in_reset["res"]++;
      if (snap_tready || cand_tready || res_valid)
        fail($sformatf("clk logic in reset before edge %0d: snap %b%b cand %b%b res %b%b (valid, ready)", e,
                       snap_tvalid, snap_tready, cand_tvalid, cand_tready, res_valid, res_ready));
    end
    if (csr_logic_reset) begin
      if (csr_edge) begin
        if (csr_awvalid) offers_in_reset["aw"]++;
        if (csr_wvalid) offers_in_reset["w"]++;
        if (csr_arvalid) offers_in_reset["ar"]++;
        if (csr_bready) offers_in_reset["b"]++;
        if (csr_rready) offers_in_reset["r"]++;
      end
      if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)
        fail($sformatf("clk_csr logic in reset before edge %0d: aw %b%b w %b%b ar %b%b b %b%b r %b%b (valid, ready)", e,
                       csr_awvalid, csr_awready, csr_wvalid, csr_wready, csr_arvalid, csr_arready, csr_bvalid, csr_bready,
                       csr_rvalid, csr_rready));
    end

    // transfers at the first edge that samples a reset low, which the logic
    // still takes before it is cleared
    if (clk_reset && !clk_reset_before) begin
      if (trig_valid && trig_ready) taken_at_reset_start["trig"]++;
      if (snap_tvalid && snap_tready) taken_at_reset_start["snap"]++;
      if (cand_tvalid && cand_tready) taken_at_reset_start["cand"]++;
      if (res_valid && res_ready) taken_at_reset_start["res"]++;
    end
    if (csr_edge && csr_reset && !csr_in_reset) begin
      csr_first_low_edge = e;
      if (csr_awvalid && csr_awready && csr_wvalid && csr_wready) taken_at_reset_start["aw"]++;
      if (csr_arvalid && csr_arready) taken_at_reset_start["ar"]++;
    end

    // other port rules in every cycle
    if (res_data[31:22] != 0) fail($sformatf("res_data unused bits set: %08h", res_data));
    // A result loaded at the first edge k of rst_n stays on res_data, with
    // res_valid already low, until the logic clears it at k+1.
    if (result_cleared && !res_valid && res_data != 0 && !(result_at_reset_start && res_data == expect_outcome.word))
      fail($sformatf("res_data %08h after rst_n", res_data));
    if (csr_bresp != 0 || csr_rresp != 0) fail("bresp or rresp not OKAY");

    busy_before = busy_model;
    if (busy_model && trig_ready) fail("trig_ready high during a decision");
    if (busy_model && snap_tvalid && snap_tready) fail("snapshot beat taken during a decision");
    if (busy_model && cand_tvalid && cand_tready) fail("candidate beat taken during a decision");
    if (!busy_model && !clk_logic_reset && res_valid) fail("res_valid high outside a decision");
    if (!busy_model && !clk_logic_reset && !trigger_csr_reset && e >= ready_due && !trig_ready)
      fail($sformatf("trig_ready low while the block is idle and out of reset, before edge %0d", e));

    // stream readiness outside decisions
    for (int s = 0; s < 2; s++) begin
      bit valid;
      bit ready;
      valid = (s == 0) ? snap_tvalid : cand_tvalid;
      ready = (s == 0) ? snap_tready : cand_tready;
      if (busy_model || clk_reset || clk_logic_reset || !valid) begin
        stall_edges[s] = 0;
      end else if (!ready) begin
        if (beat_before[s]) fail($sformatf("stream %0d: tready fell with tvalid held", s));
        stall_edges[s]++;
        if (stall_edges[s] == 3) fail($sformatf("stream %0d: beat not taken within two edges", s));
      end else begin
        stall_edges[s] = 0;
      end
      beat_before[s] = valid && ready && !clk_reset && !clk_logic_reset && !busy_model;
    end

    // AXI4-Lite, judged at clk_csr edges. The ready and response flops sample
    // rst_csr_n itself, so nothing is raised at the first edge that samples it
    // low, and a transfer taken at that edge gets no response.
    if (csr_edge && !csr_logic_reset) begin
      if (csr_awready !== csr_wready) fail("awready differs from wready");
      if (csr_awready !== aw_ready_due) fail($sformatf("awready %b, expected %b", csr_awready, aw_ready_due));
      if (csr_arready !== ar_ready_due) fail($sformatf("arready %b, expected %b", csr_arready, ar_ready_due));
      aw_ready_due = !csr_reset && csr_awvalid && csr_wvalid && !csr_bvalid && !csr_awready;
      ar_ready_due = !csr_reset && csr_arvalid && !csr_rvalid && !csr_arready;

      if (csr_bvalid) begin
        if (!write_pending) fail("bvalid without a write");
        bvalid_seen = 1;
        if (csr_bready) write_pending = 0;
      end else if (write_pending) begin
        fail(bvalid_seen ? "bvalid fell without a handshake" : "bvalid not high in the cycle after the write");
        write_pending = 0;
      end

      if (csr_rvalid) begin
        if (!read_pending) begin
          fail("rvalid without a read");
        end else begin
          if (rvalid_seen && csr_rdata !== rdata_shown) fail("rdata changed while rvalid held");
          if (!rvalid_seen) begin
            matched = 0;
            foreach (read_values[i]) if (csr_rdata == read_values[i]) matched = 1;
            if (!matched)
              fail($sformatf("read of 0x%02h returned %08h, expected %08h%s (taken at edge %0d)", read_address,
                             csr_rdata, read_values[0],
                             read_values.size() > 1 ? $sformatf(" or %08h", read_values[1]) : "", read_edge));
          end
          rvalid_seen = 1;
          rdata_shown = csr_rdata;
          if (csr_rready) read_pending = 0;
        end
      end else if (read_pending) begin
        fail(rvalid_seen ? "rvalid fell without a handshake" : "rvalid not high in the cycle after the read");
        read_pending = 0;
      end

      if (csr_arvalid && csr_arready) begin
        expect_read(csr_araddr, e, clk_logic_reset);
        read_pending = !csr_reset;
        read_address = csr_araddr;
        read_edge = e;
        last_read_edge = e;
        if (first_read_edge == 0) first_read_edge = e;
        rvalid_seen = 0;
      end
    end

    // error bits due at this edge, a set winning over a clear
    for (int b = 0; b < 5; b++) begin
      if (error_sets[b].size() > 0 && error_sets[b][0] == e) begin
        void'(error_sets[b].pop_front());
        error_bits[b] = 1;
      end else if (error_clear_edge[b] == e) begin
        error_bits[b] = 0;
      end
    end

    // result port
    if (busy_model && !clk_logic_reset) begin
      if (res_valid) begin
        if (!result_raised) show_result(e);
        else if (res_data !== result_shown) fail("res_data changed while res_valid held");
        if (res_ready) finish_decision(e);
      end else if (result_raised) begin
        fail("res_valid fell without a handshake");
      end
    end

    // trigger port
    trigger_taken = trig_valid && trig_ready && !clk_logic_reset && !trigger_csr_reset && !busy_before;
    if (trigger_taken) accept_trigger(trig_data, e);

    // streams
    if (snap_tvalid && snap_tready && !clk_logic_reset) begin
      beat_edge[0] = e;
      if (first_beat_edge[0] == 0) first_beat_edge[0] = e;
      take_beat(0, int'(snap_tdest), {64'b0, snap_tdata}, snap_tlast, e, trigger_taken);
    end
    if (cand_tvalid && cand_tready && !clk_logic_reset) begin
      beat_edge[1] = e;
      if (first_beat_edge[1] == 0) first_beat_edge[1] = e;
      take_beat(1, int'(cand_tdest), cand_tdata, cand_tlast, e, trigger_taken);
    end

    // register writes
    if (csr_edge && !csr_logic_reset && csr_awvalid && csr_awready && csr_wvalid && csr_wready) begin
      if (trigger_taken) write_collisions_seen++;
      apply_write(csr_awaddr, csr_wdata, csr_wstrb, e);
      if (first_write_edge == 0) first_write_edge = e;
      write_pending = !csr_reset;
      bvalid_seen = 0;
    end

    // loaded bits that set at this edge
    for (int m = 0; m < MEMORIES; m++) begin
      if (set_edge[m] != 0 && set_edge[m] == e) begin
        loaded[m] = 1;
        set_edge[m] = 0;
      end
    end

    // resets act at this edge
    if (clk_reset) begin
      if (!clk_reset_before) clk_resets_seen++;
      clk_last_low_edge = e;
    end
    if (clk_logic_reset) reset_clk_models(e);
    result_at_reset_start = clk_reset && !clk_reset_before && busy_model;
    if (csr_edge) begin
      if (csr_logic_reset) begin
        reset_csr_models();
        if (!csr_reset) begin
          // the first edge that samples rst_csr_n high may raise the readies
          csr_first_high_edge = e;
          ready_due = e + 2;
          aw_ready_due = csr_awvalid && csr_wvalid;
          ar_ready_due = csr_arvalid;
        end
      end
      if (csr_reset && !csr_in_reset) csr_resets_seen++;
      csr_in_reset = csr_reset;
    end
    clk_reset_before = clk_reset;
    csr_in_reset_before = csr_logic_reset;
  endtask

  initial begin
    forever begin
      @(sample_point);
      monitor_step();
      ->monitor_done;
    end
  end

  // Drive points
  task automatic align_drive();
    if ($realtime != negedge_time) @(negedge clk);
  endtask

  task automatic align_csr_drive();
    align_drive();
    while (clk_csr !== 1'b0) @(negedge clk);
  endtask

  task automatic next_csr_drive();
    @(negedge clk);
    while (clk_csr !== 1'b0) @(negedge clk);
  endtask

  task automatic csr_sample();
    @(sample_point);
    while (clk_csr !== 1'b0) @(sample_point);
  endtask

  task automatic wait_cycles(int count);
    align_drive();
    repeat (count) @(negedge clk);
  endtask

  // Resets
  task automatic clk_reset_pulse(int cycles);
    align_drive();
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic csr_reset_pulse(int cycles, bit late_phase);
    align_drive();
    if (late_phase) while (clk_csr !== 1'b0) @(negedge clk);
    else while (clk_csr !== 1'b1) @(negedge clk);
    rst_csr_n = 0;
    repeat (2 * cycles) @(negedge clk);
    rst_csr_n = 1;
  endtask

  // Result ready
  int result_stall_percent = 0;

  initial begin
    res_ready = 1;
    forever begin
      @(negedge clk);
      res_ready = ($urandom_range(99) >= result_stall_percent);
    end
  end

  // Trigger master
  logic [7:0] next_tag = 0;

  function automatic logic [31:0] trigger_word(logic [3:0] neighbours, logic [3:0] candidates);
    next_tag++;
    return {16'b0, candidates, neighbours, next_tag};
  endfunction

  task automatic send_trigger(logic [31:0] word);
    bit taken;
    int waited;
    align_drive();
    trig_valid = 1;
    trig_data = word;
    taken = 0;
    waited = 0;
    while (!taken) begin
      @(sample_point);
      // the MAC withdraws a trigger that meets rst_n and sends it again later
      if (rst_n !== 1'b1) break;
      taken = trig_ready;
      if (!taken) begin
        waited++;
        if (waited > 4 * decision_limit() + 2000) begin
          fail($sformatf("trigger %08h never accepted", word));
          break;
        end
        @(negedge clk);
      end
    end
    @(negedge clk);
    trig_valid = 0;
    trig_data = $urandom;
  endtask

  // Drives trig_valid only in the cycle that ends at edge target.
  task automatic trigger_at_edge(logic [31:0] word, longint target, output bit taken);
    align_drive();
    while (edge_count + 1 < target) @(negedge clk);
    if (edge_count + 1 != target) fail($sformatf("trigger meant for edge %0d came late", target));
    trig_valid = 1;
    trig_data = word;
    @(sample_point);
    taken = trig_ready && rst_n;
    @(negedge clk);
    trig_valid = 0;
    trig_data = $urandom;
  endtask

  task automatic wait_results(int target);
    int resets;
    int waited;
    resets = clk_resets_seen;
    waited = 0;
    while (results_seen < target && clk_resets_seen == resets) begin
      @(monitor_done);
      waited++;
      if (waited > 4 * decision_limit() + 4000) begin
        fail("result never came");
        break;
      end
    end
    align_drive();
  endtask

  task automatic run_trigger(logic [31:0] word);
    int target;
    target = results_seen + 1;
    send_trigger(word);
    wait_results(target);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (busy_model || trig_valid) begin
      @(monitor_done);
      waited++;
      if (waited > 8 * decision_limit()) begin
        fail("block never went idle");
        break;
      end
    end
    align_drive();
  endtask

  // Stream masters
  logic [63:0] snap_stage [8][TONES];
  logic [127:0] cand_stage [CANDIDATES][TONES];
  int snap_beat_index = -1;
  int cand_beat_index = -1;
  longint snap_done_edge;
  longint cand_done_edge;
  int stream_stall_limit = 30000;

  task automatic drive_snap_idle();
    snap_tvalid = 0;
    snap_tdata = {$urandom, $urandom};
    snap_tlast = $urandom_range(1);
    snap_tdest = $urandom;
    snap_beat_index = -1;
  endtask

  task automatic drive_cand_idle();
    cand_tvalid = 0;
    cand_tdata = {$urandom, $urandom, $urandom, $urandom};
    cand_tlast = $urandom_range(1);
    cand_tdest = $urandom;
    cand_beat_index = -1;
  endtask

  // Sends beats first..first+beats-1 of a snapshot packet, tlast on beat
  // index last_at (-1 for none). Beats past 255 carry random data.
  task automatic serve_snap(int dest, int first, int beats, int last_at, int gap_percent, output bit aborted);
    bit taken;
    int waited;
    aborted = 0;
    align_drive();
    for (int i = first; i < first + beats; i++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        drive_snap_idle();
        @(negedge clk);
      end
      snap_tvalid = 1;
      snap_tdata = (i < TONES) ? snap_stage[dest][i] : {$urandom, $urandom};
      snap_tlast = (i == last_at);
      snap_tdest = 3'(dest);
      snap_beat_index = i;
      taken = 0;
      waited = 0;
      while (!taken) begin
        @(sample_point);
        if (rst_n !== 1'b1) begin
          aborted = 1;
          break;
        end
        taken = snap_tready;
        if (!taken) begin
          waited++;
          if (waited > stream_stall_limit) begin
            fail($sformatf("snapshot beat %0d to %0d never taken", i, dest));
            aborted = 1;
            break;
          end
          @(negedge clk);
        end
      end
      if (aborted) break;
      snap_done_edge = edge_count + 1;
      @(negedge clk);
    end
    if (aborted) @(negedge clk);
    drive_snap_idle();
  endtask

  task automatic serve_cand(int dest, int first, int beats, int last_at, int gap_percent, output bit aborted);
    bit taken;
    int waited;
    aborted = 0;
    align_drive();
    for (int i = first; i < first + beats; i++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        drive_cand_idle();
        @(negedge clk);
      end
      cand_tvalid = 1;
      cand_tdata = (i < TONES) ? cand_stage[dest][i] : {$urandom, $urandom, $urandom, $urandom};
      cand_tlast = (i == last_at);
      cand_tdest = 2'(dest);
      cand_beat_index = i;
      taken = 0;
      waited = 0;
      while (!taken) begin
        @(sample_point);
        if (rst_n !== 1'b1) begin
          aborted = 1;
          break;
        end
        taken = cand_tready;
        if (!taken) begin
          waited++;
          if (waited > stream_stall_limit) begin
            fail($sformatf("candidate beat %0d to %0d never taken", i, dest));
            aborted = 1;
            break;
          end
          @(negedge clk);
        end
      end
      if (aborted) break;
      cand_done_edge = edge_count + 1;
      @(negedge clk);
    end
    if (aborted) @(negedge clk);
    drive_cand_idle();
  endtask

  task automatic load_memory(int memory, int gap_percent);
    bit aborted;
    if (memory < STATIONS) send_snap(memory, 0, TONES, TONES - 1, gap_percent, aborted);
    else send_cand(memory - STATIONS, 0, TONES, TONES - 1, gap_percent, aborted);
  endtask

  task automatic load_all(int gap_percent);
    fork
      for (int k = 0; k < STATIONS; k++) load_memory(k, gap_percent);
      for (int c = 0; c < CANDIDATES; c++) load_memory(STATIONS + c, gap_percent);
    join
    wait_cycles(4);
  endtask

  function automatic logic [63:0] random_row();
    return {$urandom, $urandom};
  endfunction

  task automatic stage_random(int memory);
    for (int t = 0; t < TONES; t++) begin
      if (memory < STATIONS) snap_stage[memory][t] = random_row();
      else cand_stage[memory - STATIONS][t] = {random_row(), random_row()};
    end
  endtask

  task automatic stage_fill(int memory, logic [7:0] value);
    for (int t = 0; t < TONES; t++) begin
      if (memory < STATIONS) snap_stage[memory][t] = {8{value}};
      else cand_stage[memory - STATIONS][t] = {16{value}};
    end
  endtask

  task automatic stage_random_all();
    for (int m = 0; m < MEMORIES; m++) stage_random(m);
  endtask

  // AXI4-Lite master
  int csr_stall_percent = 0;

  task automatic drive_aw_idle();
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_awaddr = $urandom;
    csr_wdata = $urandom;
    csr_wstrb = $urandom;
  endtask

  task automatic drive_ar_idle();
    csr_arvalid = 0;
    csr_araddr = $urandom;
  endtask

  task automatic serve_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    bit taken;
    int waited;
    align_csr_drive();
    csr_awvalid = 1;
    csr_wvalid = 1;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_bready = ($urandom_range(99) >= csr_stall_percent);
    taken = 0;
    waited = 0;
    while (!taken) begin
      csr_sample();
      // the master shares rst_csr_n and abandons the transfer
      if (rst_csr_n !== 1'b1) break;
      taken = csr_awready && csr_wready;
      if (!taken) begin
        waited++;
        if (waited > 3000) begin
          fail($sformatf("write to 0x%02h never accepted", address));
          break;
        end
        next_csr_drive();
      end
    end
    if (!taken) begin
      @(negedge clk);
      drive_aw_idle();
      return;
    end
    next_csr_drive();
    drive_aw_idle();
    taken = 0;
    waited = 0;
    while (!taken) begin
      csr_sample();
      if (rst_csr_n !== 1'b1) break;
      taken = csr_bvalid && csr_bready;
      waited++;
      if (waited > 20) break;
      next_csr_drive();
      if (!taken) csr_bready = ($urandom_range(99) >= csr_stall_percent) || waited > 8;
    end
    if (taken) next_csr_drive();
    csr_bready = $urandom_range(1);
  endtask

  task automatic serve_read(logic [7:0] address, output logic [31:0] data);
    bit taken;
    int waited;
    align_csr_drive();
    csr_arvalid = 1;
    csr_araddr = address;
    csr_rready = ($urandom_range(99) >= csr_stall_percent);
    taken = 0;
    waited = 0;
    while (!taken) begin
      csr_sample();
      if (rst_csr_n !== 1'b1) break;
      taken = csr_arready;
      if (!taken) begin
        waited++;
        if (waited > 3000) begin
          fail($sformatf("read of 0x%02h never accepted", address));
          break;
        end
        next_csr_drive();
      end
    end
    data = 'x;
    if (!taken) begin
      @(negedge clk);
      drive_ar_idle();
      return;
    end
    next_csr_drive();
    drive_ar_idle();
    taken = 0;
    waited = 0;
    while (!taken) begin
      csr_sample();
      if (rst_csr_n !== 1'b1) break;
      taken = csr_rvalid && csr_rready;
      data = csr_rdata;
      waited++;
      if (waited > 20) break;
      next_csr_drive();
      if (!taken) csr_rready = ($urandom_range(99) >= csr_stall_percent) || waited > 8;
    end
    if (taken) next_csr_drive();
    csr_rready = $urandom_range(1);
  endtask

  // Servers
  // Each master runs in one process of its own and the tests queue requests
  // to it. Verilator inlines a task at every call, and the handshake loops
  // would otherwise be copied a few hundred times into the test process.
  typedef struct {
    int dest;
    int first;
    int beats;
    int last_at;
    int gap_percent;
  } packet_request_t;

  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } csr_request_t;

  packet_request_t snap_requests [$];
  packet_request_t cand_requests [$];
  csr_request_t write_requests [$];
  logic [7:0] read_requests [$];
  int snap_asked = 0;
  int snap_served = 0;
  int cand_asked = 0;
  int cand_served = 0;
  int writes_asked = 0;
  int writes_served = 0;
  int reads_asked = 0;
  int reads_served = 0;
  event snap_moved;
  event cand_moved;
  event writes_moved;
  event reads_moved;
  bit snap_aborts [int];
  bit cand_aborts [int];
  logic [31:0] read_answers [int];

  initial begin
    packet_request_t request;
    bit aborted;
    forever begin
      while (snap_asked <= snap_served) @(snap_moved);
      request = snap_requests.pop_front();
      serve_snap(request.dest, request.first, request.beats, request.last_at, request.gap_percent, aborted);
      snap_aborts[snap_served + 1] = aborted;
      snap_served++;
      ->snap_moved;
    end
  end

  initial begin
    packet_request_t request;
    bit aborted;
    forever begin
      while (cand_asked <= cand_served) @(cand_moved);
      request = cand_requests.pop_front();
      serve_cand(request.dest, request.first, request.beats, request.last_at, request.gap_percent, aborted);
      cand_aborts[cand_served + 1] = aborted;
      cand_served++;
      ->cand_moved;
    end
  end

  initial begin
    csr_request_t request;
    forever begin
      while (writes_asked <= writes_served) @(writes_moved);
      request = write_requests.pop_front();
      serve_write(request.address, request.data, request.strobe);
      writes_served++;
      ->writes_moved;
    end
  end

  initial begin
    logic [7:0] address;
    logic [31:0] data;
    forever begin
      while (reads_asked <= reads_served) @(reads_moved);
      address = read_requests.pop_front();
      serve_read(address, data);
      read_answers[reads_served + 1] = data;
      reads_served++;
      ->reads_moved;
    end
  end

  task automatic send_snap(int dest, int first, int beats, int last_at, int gap_percent, output bit aborted);
    int ticket;
    snap_requests.push_back('{dest, first, beats, last_at, gap_percent});
    ticket = ++snap_asked;
    ->snap_moved;
    while (snap_served < ticket) @(snap_moved);
    aborted = snap_aborts[ticket];
  endtask

  task automatic send_cand(int dest, int first, int beats, int last_at, int gap_percent, output bit aborted);
    int ticket;
    cand_requests.push_back('{dest, first, beats, last_at, gap_percent});
    ticket = ++cand_asked;
    ->cand_moved;
    while (cand_served < ticket) @(cand_moved);
    aborted = cand_aborts[ticket];
  endtask

  task automatic csr_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int ticket;
    write_requests.push_back('{address, data, strobe});
    ticket = ++writes_asked;
    ->writes_moved;
    while (writes_served < ticket) @(writes_moved);
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] data);
    int ticket;
    read_requests.push_back(address);
    ticket = ++reads_asked;
    ->reads_moved;
    while (reads_served < ticket) @(reads_moved);
    data = read_answers[ticket];
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %08h at 0x%02h, expected %08h", what, data, address, expected));
  endtask

  task automatic read_id();
    logic [31:0] data;
    csr_read(ADDR_ID, data);
    if (data[31:8] != 24'h535202 || !(data[7:0] inside {8'd1, 8'd2, 8'd4}))
      fail($sformatf("ID reads %08h", data));
    else lanes = int'(data[7:0]);
  endtask

  task automatic read_records();
    logic [31:0] data;
    for (int i = 0; i < 24; i++) csr_read(record_address(i), data);
  endtask

  task automatic read_status_registers();
    logic [31:0] data;
    csr_read(ADDR_STATUS, data);
    csr_read(ADDR_ERRORS, data);
    csr_read(ADDR_LAST, data);
  endtask

  task automatic read_settings();
    logic [31:0] data;
    for (int a = int'(ADDR_LIMIT1); a <= 8'h34; a += 4) csr_read(8'(a), data);
  endtask

  // Random traffic stops issuing writes once it is told to stop, so that a
  // reset that cuts it off leaves the configuration at its defaults.
  task automatic write_settings(config_t wanted);
    for (int k = 0; k < 4; k++) begin
      if (wanted.limit[k] != settings.limit[k] && !traffic_stop)
        csr_write(8'(int'(ADDR_LIMIT1) + 4 * k), wanted.limit[k]);
    end
    if (wanted.threshold != settings.threshold && !traffic_stop) csr_write(ADDR_THRESH, wanted.threshold);
    for (int k = 0; k < STATIONS; k++) begin
      if (wanted.range[k] != settings.range[k] && !traffic_stop)
        csr_write(8'(int'(ADDR_RANGE0) + 4 * k), {16'b0, wanted.range[k]});
    end
  endtask

  task automatic clear_errors();
    csr_write(ADDR_ERRORS, 32'h1F);
  endtask

  // Configuration helpers
  function automatic logic [15:0] span(int first, int last);
    return {8'(last), 8'(first)};
  endfunction

  function automatic config_t narrow_config(int width);
    config_t wanted;
    wanted = settings;
    for (int k = 0; k < STATIONS; k++) begin
      int first;
      first = $urandom_range(TONES - width);
      wanted.range[k] = span(first, first + width - 1);
    end
    return wanted;
  endfunction

  // Limits and threshold placed around the sums that the trigger will see,
  // so that the bisection ends on varied codes and some candidates fail.
  function automatic config_t varied_config(config_t base, logic [31:0] word, int spread_db);
    config_t wanted;
    outcome_t probe;
    logic [31:0] word_all;
    longint unsigned peak;
    wanted = base;
    word_all = {16'b0, word[15:12], 4'hF, word[7:0]};
    probe = srp_reference::decide(word_all | 32'h0000_F000, default_config_ranges(base), '1, '0);
    for (int k = 0; k < 4; k++) begin
      peak = 0;
      for (int c = 0; c < CANDIDATES; c++) if (probe.interference[c][k] > peak) peak = probe.interference[c][k];
      wanted.limit[k] = 32'($rtoi(real'(peak) * $pow(10.0, -real'($urandom_range(spread_db)) / 20.0)));
    end
    peak = 0;
    for (int c = 0; c < CANDIDATES; c++) if (probe.signal[c] > peak) peak = probe.signal[c];
    wanted.threshold = 32'($rtoi(real'(peak) * $pow(10.0, -real'($urandom_range(spread_db)) / 20.0)));
    return wanted;
  endfunction

  function automatic config_t default_config_ranges(config_t base);
    config_t wanted;
    wanted = default_config();
    wanted.range = base.range;
    return wanted;
  endfunction

  // Power-on
  task automatic power_on();
    rst_n = 0;
    rst_csr_n = 0;
    trig_valid = 0;
    trig_data = '0;
    drive_snap_idle();
    drive_cand_idle();
    drive_aw_idle();
    drive_ar_idle();
    csr_bready = 0;
    csr_rready = 0;
    scan_en = 0;
    scan_in = '0;
    repeat (20) @(negedge clk);
    rst_n = 1;
    rst_csr_n = 1;
    wait_cycles(4);
  endtask

  // ---------------------------------------------------------------------
  // Workload

  realtime load_start_ns;
  realtime load_end_ns;
  realtime idle_start_ns;
  realtime idle_end_ns;

  task automatic test_workload();
    config_t wanted;
    logic [31:0] word;
    int decisions;
    int first_result;
    decisions = 7;
    watchdog_edges = 120000;
    read_id();
    stage_random_all();
    load_all(0);

    word = {16'h0000, 4'hF, 4'hF, 8'h00};
    wanted = varied_config(settings, word, 24);
    write_settings(wanted);

    first_result = results_seen;
    fork
      begin
        for (int d = 0; d < decisions; d++) begin
          send_trigger(trigger_word(4'hF, 4'hF));
          if (d == 0) load_start_ns = $realtime;
          if (d + 1 < decisions) write_settings(varied_config(settings, word, 30));
        end
      end
    join
    wait_results(first_result + decisions);
    load_end_ns = last_result_ns;
    if (results_seen != first_result + decisions) fail("workload lost a decision");

    // long idle window for the idle power figure
    wait_cycles(300);
    idle_start_ns = $realtime;
    wait_cycles(20000);
    idle_end_ns = $realtime;

    $display("FIGURE decision_cycles %0d", longest_decision);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    read_records();
    read_status_registers();
  endtask

  // ---------------------------------------------------------------------
  // Model-written cases

  logic [31:0] case_words [CASE_WORDS];
  string cases_dir = "tests/cases";

  task automatic play_case(string name);
    int decisions;
    int base;
    logic [31:0] data;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = 32'hFFFF_FFFF;
    $readmemh({cases_dir, "/", name, ".hex"}, case_words);
    decisions = int'(case_words[0]);
    if (decisions < 1 || decisions > 64) begin
      fail($sformatf("case %s: unreadable, %0d decisions", name, decisions));
      return;
    end
    $display("case %s: %0d decisions", name, decisions);

    // records start from zero in every case
    clk_reset_pulse(16);
    wait_cycles(4);

    for (int k = 0; k < STATIONS; k++)
      for (int t = 0; t < TONES; t++)
        snap_stage[k][t] = {case_words[1 + (k * TONES + t) * 2 + 1], case_words[1 + (k * TONES + t) * 2]};
    for (int c = 0; c < CANDIDATES; c++)
      for (int t = 0; t < TONES; t++)
        cand_stage[c][t] = {case_words[2561 + (c * TONES + t) * 4 + 3], case_words[2561 + (c * TONES + t) * 4 + 2],
                            case_words[2561 + (c * TONES + t) * 4 + 1], case_words[2561 + (c * TONES + t) * 4]};
    load_all(0);

    for (int d = 0; d < decisions; d++) begin
      config_t wanted;
      base = 6657 + 36 * d;
      for (int k = 0; k < 4; k++) wanted.limit[k] = case_words[base + 1 + k];
      wanted.threshold = case_words[base + 5];
      for (int k = 0; k < STATIONS; k++) wanted.range[k] = case_words[base + 6 + k][15:0];
      write_settings(wanted);
      run_trigger(case_words[base]);
      if (last_result_word !== case_words[base + 11])
        fail($sformatf("case %s decision %0d: result %08h, file expects %08h", name, d, last_result_word,
                       case_words[base + 11]));
      for (int i = 0; i < 24; i++) begin
        csr_read(record_address(i), data);
        if (data !== case_words[base + 12 + i])
          fail($sformatf("case %s decision %0d: record word %0d reads %08h, file expects %08h", name, d, i, data,
                         case_words[base + 12 + i]));
      end
    end
  endtask

  task automatic test_cases(string list);
    string names [$];
    string name;
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    if (name.len() > 0) names.push_back(name);
    watchdog_edges = 2000000;
    read_id();
    foreach (names[i]) play_case(names[i]);
  endtask

  // ---------------------------------------------------------------------
  // Arithmetic edges

  task automatic test_edges();
    config_t wanted;
    outcome_t probe;
    bit taken;
    longint unsigned interference;
    longint unsigned bound;
    watchdog_edges = 400000;
    read_id();

    // every byte -128, so Q saturates
    for (int m = 0; m < MEMORIES; m++) stage_fill(m, 8'h80);
    load_all(10);
    run_trigger(trigger_word(4'hF, 4'hF));
    read_records();
    for (int round = 0; round < 3; round++) begin
      wanted = varied_config(narrow_config($urandom_range(1, 64)), 32'h0000_FF00, 20);
      wanted.threshold = $urandom_range(1000, 100000000);
      write_settings(wanted);
      run_trigger(trigger_word(4'($urandom), 4'($urandom_range(1, 15))));
      read_records();
    end

    // -128 against +127, and the largest real part
    stage_fill(0, 8'h80);
    stage_fill(5, 8'h7F);
    stage_fill(6, 8'h80);
    for (int t = 0; t < TONES; t++) cand_stage[2][t] = {8{16'h807F}};
    for (int t = 0; t < TONES; t++) cand_stage[3][t] = {8{16'h7F80}};
    for (int m = 5; m < MEMORIES; m++) load_memory(m, 0);
    write_settings(default_config());
    run_trigger(trigger_word(4'h0, 4'hF));
    read_records();

    // random channels from here on
    stage_random_all();
    load_all(0);

    // code 63 everywhere with the default limits
    write_settings(default_config());
    run_trigger(trigger_word(4'hF, 4'hF));
    read_records();

    // code 0 that just passes for candidate 0, and a zero channel that
    // passes any limit
    probe = srp_reference::decide(32'h0000_F100, default_config(), '1, '0);
    interference = probe.interference[0][0];
    wanted = default_config();
    bound = (longint'(srp_reference::power_lin(0)) * interference + 65535) / 65536;
    wanted.limit[0] = 32'(bound);
    write_settings(wanted);
    run_trigger(trigger_word(4'h1, 4'hF));
    read_records();
    wanted.limit[0] = 0;
    write_settings(wanted);
    run_trigger(trigger_word(4'h1, 4'hF));
    stage_fill(2, 8'h00);
    load_memory(2, 0);
    wait_cycles(4);
    wanted.limit[1] = 0;
    write_settings(wanted);
    run_trigger(trigger_word(4'h2, 4'hF));
    read_records();
    run_trigger(trigger_word(4'h3, 4'hF));

    // each code reached once by a limit placed on its boundary
    for (int code = 0; code < 64; code += 9) begin
      wanted = default_config();
      bound = (longint'(srp_reference::power_lin(code)) * interference + 65535) / 65536;
      wanted.limit[0] = 32'(bound);
      wanted.range[1] = 16'hFF00;
      write_settings(wanted);
      run_trigger(trigger_word(4'h1, 4'h1));
    end

    // none feasible
    stage_random(2);
    load_memory(2, 0);
    wait_cycles(4);
    wanted = default_config();
    wanted.threshold = 32'hFFFF_FFFF;
    write_settings(wanted);
    run_trigger(trigger_word(4'hF, 4'hF));
    read_records();

    // equal candidates tie to the lower index
    for (int t = 0; t < TONES; t++) begin
      cand_stage[1][t] = cand_stage[3][t];
      cand_stage[2][t] = cand_stage[3][t];
    end
    load_memory(6, 0);
    load_memory(7, 0);
    wait_cycles(4);
    write_settings(default_config());
    run_trigger(trigger_word(4'hF, 4'hE));
    run_trigger(trigger_word(4'hF, 4'hC));
    run_trigger(trigger_word(4'hF, 4'h8));
    read_records();

    // ranges: single tone groups, first above last on a station that does
    // not take part, and on one that does
    wanted = default_config();
    wanted.range[0] = span(0, 0);
    wanted.range[1] = span(255, 255);
    wanted.range[2] = span(200, 100);
    wanted.range[3] = span(17, 17);
    wanted.range[4] = span(1, 0);
    write_settings(wanted);
    run_trigger(trigger_word(4'h5, 4'hF));
    run_trigger(trigger_word(4'h2, 4'hF));
    run_trigger(trigger_word(4'h8, 4'hF));
    wanted.range[0] = span(3, 2);
    write_settings(wanted);
    run_trigger(trigger_word(4'h0, 4'hF));

    // one packet from idle, then a range of one tone group at 0 and at 255,
    // triggered on the first edge that may see the memory loaded
    foreach (wanted.range[k]) wanted.range[k] = span(0, 0);
    write_settings(wanted);
    for (int round = 0; round < 4; round++) begin
      int memory;
      memory = (round == 0) ? 0 : (round == 1) ? 5 : (round == 2) ? 4 : 8;
      wanted = settings;
      foreach (wanted.range[k]) wanted.range[k] = (round % 2 == 0) ? span(0, 0) : span(255, 255);
      write_settings(wanted);
      wait_cycles(200);
      stage_random(memory);
      load_memory(memory, 0);
      trigger_at_edge(trigger_word(4'h8, 4'hF), (memory < STATIONS ? snap_done_edge : cand_done_edge) + 3, taken);
      if (!taken) fail("trigger right after a packet from idle was not taken");
      wait_results(results_seen + 1);
      if (last_result_rejected) fail("memory not loaded three edges after its last beat");
      read_records();
    end

    // random masks, ranges and limits, with the trigger's spare bits set
    for (int round = 0; round < 6; round++) begin
      wanted = varied_config(narrow_config($urandom_range(1, 40)), 32'h0000_FF00, 30);
      write_settings(wanted);
      run_trigger({$urandom} & 32'hFFFF_FF00 | 32'(next_tag));
      next_tag++;
    end
    read_records();
  endtask

  // ---------------------------------------------------------------------
  // Stream errors

  task automatic expect_errors(logic [4:0] expected, string what);
    logic [31:0] data;
    wait_cycles(6);
    csr_read(ADDR_ERRORS, data);
    if (data[4:0] !== expected) fail($sformatf("%s: ERRORS reads %02h, expected %02h", what, data[4:0], expected));
  endtask

  task automatic expect_loaded(logic [MEMORIES-1:0] expected, string what);
    logic [31:0] data;
    wait_cycles(4);
    csr_read(ADDR_STATUS, data);
    if (data[8:0] !== expected) fail($sformatf("%s: loaded bits %03h, expected %03h", what, data[8:0], expected));
  endtask

  task automatic test_stream_errors();
    bit aborted;
    config_t wanted;
    watchdog_edges = 300000;
    read_id();
    stage_random_all();
    load_all(0);
    wanted = narrow_config(24);
    write_settings(wanted);
    expect_errors(5'h00, "after loading");

    // truncated snapshot packet stays open without an error
    stage_random(3);
    send_snap(3, 0, 100, -1, 0, aborted);
    expect_loaded(9'h1F7, "open packet to station 3");
    run_trigger(trigger_word(4'h3, 4'hF));
    if (last_result_rejected) fail("trigger beside an open packet was rejected");
    run_trigger(trigger_word(4'h4, 4'h3));
    if (!last_result_rejected) fail("trigger naming an open memory ran");
    expect_errors(5'h00, "open packet");
    send_snap(3, 100, 156, 255, 20, aborted);
    expect_loaded(9'h1FF, "resumed packet");
    run_trigger(trigger_word(4'hF, 4'hF));

    // early tlast on a snapshot
    stage_random(2);
    send_snap(2, 0, 100, 99, 0, aborted);
    expect_errors(5'h01, "snapshot early tlast");
    expect_loaded(9'h1FB, "snapshot early tlast");
    run_trigger(trigger_word(4'h2, 4'hF));
    if (!last_result_rejected) fail("trigger naming a truncated memory ran");
    run_trigger(trigger_word(4'hD, 4'hF));
    if (last_result_rejected) fail("trigger beside a truncated memory was rejected");

    // W1C with a zero byte strobe clears nothing, then the bit clears
    csr_write(ADDR_ERRORS, 32'h1F, 4'hE);
    expect_errors(5'h01, "W1C without byte 0");
    csr_write(ADDR_ERRORS, 32'h1E);
    expect_errors(5'h01, "W1C of other bits");
    csr_write(ADDR_ERRORS, 32'h01);
    expect_errors(5'h00, "W1C");

    // missing tlast on a snapshot, dropping beats until tlast
    send_snap(2, 0, 256 + 20, 256 + 19, 10, aborted);
    expect_errors(5'h02, "snapshot missing tlast");
    expect_loaded(9'h1FB, "snapshot missing tlast");
    run_trigger(trigger_word(4'h2, 4'h1));
    if (!last_result_rejected) fail("trigger naming a memory without tlast ran");
    stage_random(2);
    load_memory(2, 0);
    expect_loaded(9'h1FF, "reloaded station 2");

    // tdest out of range changes no memory
    for (int dest = STATIONS; dest < 8; dest++) begin
      stage_random(dest);
      send_snap(dest, 0, 40, 39, 10, aborted);
      expect_loaded(9'h1FF, "snapshot tdest out of range");
    end
    send_snap(7, 0, 1, 0, 0, aborted);
    expect_errors(5'h06, "snapshot tdest out of range");
    run_trigger(trigger_word(4'hF, 4'hF));
    if (last_result_rejected) fail("tdest out of range disturbed a memory");
    csr_write(ADDR_ERRORS, 32'h04);
    expect_errors(5'h02, "W1C of bit 2");

    // early tlast on the first beat
    send_snap(1, 0, 1, 0, 0, aborted);
    expect_errors(5'h03, "one-beat snapshot packet");
    expect_loaded(9'h1FD, "one-beat snapshot packet");
    stage_random(1);
    load_memory(1, 0);

    // candidate stream: open, early and missing tlast
    stage_random(7);
    send_cand(2, 0, 99, -1, 0, aborted);
    run_trigger(trigger_word(4'hF, 4'hB));
    if (last_result_rejected) fail("trigger beside an open candidate packet was rejected");
    run_trigger(trigger_word(4'h0, 4'h4));
    if (!last_result_rejected) fail("trigger naming an open candidate ran");
    send_cand(2, 99, 157, 255, 0, aborted);
    expect_loaded(9'h1FF, "resumed candidate packet");
    send_cand(0, 0, 17, 16, 0, aborted);
    expect_errors(5'h0B, "candidate early tlast");
    send_cand(1, 0, 300, 299, 5, aborted);
    expect_errors(5'h1B, "candidate missing tlast");
    expect_loaded(9'h19F, "candidate errors");
    run_trigger(trigger_word(4'hF, 4'h3));
    if (!last_result_rejected) fail("trigger naming broken candidates ran");
    run_trigger(trigger_word(4'hF, 4'hC));
    if (last_result_rejected) fail("trigger beside broken candidates was rejected");
    clear_errors();
    expect_errors(5'h00, "W1C of all bits");
    stage_random(5);
    stage_random(6);
    load_memory(5, 0);
    load_memory(6, 0);
    run_trigger(trigger_word(4'hF, 4'hF));

    // reads of ERRORS on every edge around a set
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] data;
      fork
        send_cand(0, 0, 1, 0, 0, aborted);
        begin
          wait_cycles(offset);
          csr_read(ADDR_ERRORS, data);
        end
      join
      clear_errors();
    end
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] data;
      send_cand(0, 0, 1, 0, 0, aborted);
      wait_cycles(4);
      fork
        csr_write(ADDR_ERRORS, 32'h08);
        begin
          wait_cycles(offset);
          csr_read(ADDR_ERRORS, data);
        end
      join
    end
    load_memory(5, 0);

    // a clear that meets a set in the same cycle
    clear_race();
    read_status_registers();
  endtask

  // One-beat packets with tlast set the early-tlast bit again and again. We
  // stop them at each offset around a W1C write and check that the bit ends
  // cleared for the early offsets and set for the late ones, with a single
  // change between. The monitor holds the exact edge of that change.
  task automatic clear_race();
    bit aborted;
    logic [31:0] data;
    int outcome [int];
    int flips;
    longint predicted;
    int lead;

    // measure how many clk_csr cycles a write waits for its handshake
    align_csr_drive();
    lead = edge_count;
    csr_write(ADDR_THRESH, settings.threshold);
    lead = int'(last_write_edge - lead);

    for (int offset = -6; offset <= 6; offset++) begin
      send_cand(3, 0, 1, 0, 0, aborted);
      wait_cycles(6);
      align_csr_drive();
      predicted = edge_count + lead;
      fork
        csr_write(ADDR_ERRORS, 32'h08);
        while (edge_count + 1 <= predicted + offset) send_cand(3, 0, 1, 0, 0, aborted);
      join
      if (last_write_edge != predicted) fail($sformatf("W1C came at edge %0d, not %0d", last_write_edge, predicted));
      wait_cycles(6);
      csr_read(ADDR_ERRORS, data);
      outcome[offset] = data[CAND_EARLY];
    end
    flips = 0;
    for (int offset = -5; offset <= 6; offset++) if (outcome[offset] != outcome[offset-1]) flips++;
    if (outcome[-6] != 0 || outcome[6] != 1 || flips != 1) begin
      string seen;
      seen = "";
      for (int offset = -6; offset <= 6; offset++) seen = {seen, $sformatf("%0d", outcome[offset])};
      fail($sformatf("ERRORS after W1C against the set offset -6..6: %s", seen));
    end
    clear_errors();
  endtask

  // ---------------------------------------------------------------------
  // Collisions

  // Raises trig_valid in the same cycle as the first beat of the packet that
  // the stream master is presenting, once both readies are high.
  task automatic trigger_on_first_beat(int stream, logic [31:0] word, output bit collided);
    int waited;
    collided = 0;
    waited = 0;
    forever begin
      @(early_point);
      if (trig_ready && rst_n && rst_csr_n &&
          ((stream == 0 && snap_tvalid && snap_tready && snap_beat_index == 0) ||
           (stream == 1 && cand_tvalid && cand_tready && cand_beat_index == 0))) begin
        trig_valid = 1;
        trig_data = word;
        @(sample_point);
        collided = trig_ready && ((stream == 0) ? (snap_tvalid && snap_tready) : (cand_tvalid && cand_tready));
        @(negedge clk);
        trig_valid = 0;
        break;
      end
      waited++;
      if (waited > 20000) begin
        fail("first beat never offered");
        break;
      end
    end
  endtask

  task automatic collide(int stream, int dest, logic [31:0] word);
    bit aborted;
    bit collided;
    int collisions_before;
    int target;
    collisions_before = collisions_seen;
    target = results_seen + 1;
    if (stream == 0) stage_random(dest);
    else stage_random(STATIONS + dest);
    fork
      begin
        if (stream == 0) send_snap(dest, 0, TONES, TONES - 1, 0, aborted);
        else send_cand(dest, 0, TONES, TONES - 1, 0, aborted);
      end
      trigger_on_first_beat(stream, word, collided);
    join
    wait_results(target);
    if (!collided || collisions_seen != collisions_before + 1)
      fail($sformatf("no trigger and first beat on one edge (stream %0d, tdest %0d)", stream, dest));
    if (last_result_rejected) fail("trigger that met a first beat was rejected");
    wait_cycles(4);
  endtask

  task automatic test_collisions();
    config_t wanted;
    watchdog_edges = 400000;
    read_id();
    stage_random_all();
    load_all(0);
    wanted = varied_config(narrow_config(6), 32'h0000_FF00, 20);
    write_settings(wanted);

    // every tdest on both streams, including those out of range
    for (int dest = 0; dest < 8; dest++) collide(0, dest, trigger_word(4'hF, 4'hF));
    for (int dest = 0; dest < CANDIDATES; dest++) collide(1, dest, trigger_word(4'hF, 4'hF));
    run_trigger(trigger_word(4'hF, 4'hF));
    read_records();
    clear_errors();

    // packet trains with triggers inside
    for (int round = 0; round < 6; round++) begin
      for (int m = 0; m < MEMORIES; m++) stage_random(m);
      fork
        for (int k = 1; k < STATIONS; k++) load_memory(k, 0);
        for (int c = 0; c < CANDIDATES; c++) load_memory(STATIONS + c, 0);
        begin
          wait_cycles($urandom_range(50, 900));
          run_trigger(trigger_word(4'($urandom), 4'($urandom_range(1, 15))));
          wait_cycles($urandom_range(1, 300));
          run_trigger(trigger_word(4'($urandom), 4'($urandom_range(1, 15))));
        end
      join
      wait_cycles(4);
      run_trigger(trigger_word(4'hF, 4'hF));
    end
    for (int round = 0; round < 3; round++) begin
      bit collided;
      int target;
      target = results_seen + 1;
      fork
        begin
          load_memory(1, 0);
          load_memory(2, 0);
        end
        begin
          wait_cycles(20);
          trigger_on_first_beat(0, trigger_word(4'hF, 4'hF), collided);
          if (!collided) fail("no trigger on a packet boundary");
        end
      join
      wait_results(target);
      if (!last_result_rejected) fail("trigger on a packet boundary named an open memory and ran");
    end

    // a configuration write that completes on the acceptance edge
    for (int round = 0; round < 4; round++) begin
      config_t fresh;
      int target;
      wait_idle();
      fresh = varied_config(settings, 32'h0000_FF00, 24);
      write_settings(fresh);
      target = results_seen + 1;
      write_on_acceptance(ADDR_THRESH, (round % 2 == 0) ? 32'hFFFF_FFFF : 32'h0, trigger_word(4'hF, 4'hF));
      wait_results(target);
      run_trigger(trigger_word(4'hF, 4'hF));
    end
    if (write_collisions_seen < 4) fail($sformatf("only %0d writes met an acceptance", write_collisions_seen));
  endtask

  // Holds a write and a trigger until both are accepted on one clk_csr edge.
  task automatic write_on_acceptance(logic [7:0] address, logic [31:0] data, logic [31:0] word);
    bit done;
    int waited;
    align_csr_drive();
    csr_awvalid = 1;
    csr_wvalid = 1;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    done = 0;
    waited = 0;
    while (!done) begin
      @(early_point);
      if (clk_csr === 1'b0 && csr_awready && csr_wready && trig_ready) begin
        trig_valid = 1;
        trig_data = word;
        @(sample_point);
        done = csr_awready && trig_ready;
        @(negedge clk);
        trig_valid = 0;
        if (!done) fail("write and trigger did not meet");
        done = 1;
      end else begin
        waited++;
        if (waited > 200) begin
          fail("write and trigger never lined up");
          break;
        end
      end
    end
    drive_aw_idle();
    repeat (6) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Second-review cases

  task automatic test_review();
    bit aborted;
    config_t wanted;
    bit taken;
    bit collided;
    int cancels;
    int target;
    watchdog_edges = 300000;
    read_id();
    stage_random_all();
    load_all(0);
    wanted = varied_config(narrow_config(8), 32'h0000_FF00, 20);
    write_settings(wanted);

    // the loaded bit sets two edges after the last beat
    for (int delay = 1; delay <= 3; delay++) begin
      stage_random(3);
      load_memory(3, 0);
      trigger_at_edge(trigger_word(4'h4, 4'h1), snap_done_edge + delay, taken);
      if (!taken) fail("trigger after a packet was not taken");
      wait_results(results_seen + 1);
      if (last_result_rejected != (delay < 3)) fail($sformatf("trigger %0d edges after beat 256 gave %08h", delay, last_result_word));
      wait_cycles(4);
    end

    // two gapless packets to one station, triggers during the second
    cancels = cancels_seen;
    for (int round = 0; round < 3; round++) begin
      int delay;
      delay = round + 1;
      target = results_seen + 1;
      stage_random(2);
      fork
        begin
          load_memory(2, 0);
          load_memory(2, 0);
        end
        begin
          while (!(snap_beat_index == 255 && snap_tvalid)) @(monitor_done);
          while (!(snap_beat_index == 0 && snap_tvalid)) @(monitor_done);
          trigger_at_edge(trigger_word(4'h2, 4'h1), snap_done_edge + delay, taken);
        end
      join
      wait_results(target);
      if (!last_result_rejected) fail("trigger during the second of two packets ran");
      wait_cycles(4);
    end
    if (cancels_seen != cancels + 3) fail("second packet did not follow the first without a gap");
    run_trigger(trigger_word(4'h2, 4'h1));
    if (last_result_rejected) fail("station 2 not loaded after its second packet");

    // trigger A meets a first beat for station 1, trigger B names station 1
    target = results_seen + 2;
    stage_random(1);
    fork
      send_snap(1, 0, TONES, TONES - 1, 0, aborted);
      begin
        trigger_on_first_beat(0, trigger_word(4'hF, 4'hF), collided);
        if (!collided) fail("trigger A did not meet the first beat");
        send_trigger(trigger_word(4'h1, 4'h1));
      end
    join
    wait_results(target);
    if (!last_result_rejected) fail("trigger B naming station 1 ran behind a held first beat");
    wait_cycles(4);
    run_trigger(trigger_word(4'h1, 4'h1));
    if (last_result_rejected) fail("station 1 not loaded after the held packet");

    // records read during a decision
    write_settings(default_config());
    stage_random_all();
    load_all(0);
    records_during_decision();
  endtask

  task automatic records_during_decision();
    logic [31:0] status_before;
    logic [31:0] data;
    int target;
    bit seen_zero;
    bit seen_final;
    csr_read(ADDR_STATUS, status_before);
    target = results_seen + 1;
    seen_zero = 0;
    seen_final = 0;
    fork
      send_trigger(trigger_word(4'hF, 4'hF));
      begin
        while (!busy_model) @(monitor_done);
        while (results_seen < target) begin
          csr_read(ADDR_STATUS, data);
          csr_read(record_address(1), data);
          if (results_seen < target) begin
            if (data == 0) seen_zero = 1;
            else seen_final = 1;
          end
          wait_cycles($urandom_range(20, 200));
        end
      end
    join
    wait_results(target);
    if (!seen_zero || !seen_final)
      fail($sformatf("SIG_0 during the decision: seen zero %0d, seen final %0d", seen_zero, seen_final));
    csr_read(ADDR_STATUS, data);
    if (data[31:24] !== status_before[31:24] + 8'd1) fail("decision count did not move by one");
    if (data[16] !== 1'b0) fail("busy still set after the result");
    read_records();
  endtask

  // ---------------------------------------------------------------------
  // Registers

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    watchdog_edges = 100000;
    read_id();

    // defaults and reset values
    read_settings();
    read_status_registers();
    read_records();

    // byte strobes
    for (int round = 0; round < 40; round++) begin
      logic [7:0] address;
      int pick;
      pick = $urandom_range(9);
      address = (pick < 5) ? 8'(int'(ADDR_LIMIT1) + 4 * pick) : 8'(int'(ADDR_RANGE0) + 4 * (pick - 5));
      if (pick == 4) address = ADDR_THRESH;
      value = $urandom;
      if (is_range(address)) value[31:16] = 0;
      csr_write(address, value, 4'($urandom));
      csr_read(address, data);
    end

    // read-only and unmapped addresses
    for (int a = 0; a < 256; a += 4) begin
      if (is_limit(8'(a)) || is_range(8'(a)) || a == int'(ADDR_THRESH) || a == int'(ADDR_ERRORS)) continue;
      csr_write(8'(a), $urandom);
      csr_read(8'(a), data);
    end
    read_settings();

    // AW and W one at a time: nothing is taken until both are valid
    align_csr_drive();
    csr_awvalid = 1;
    csr_awaddr = ADDR_THRESH;
    csr_bready = 1;
    repeat (3) begin
      csr_sample();
      if (csr_awready) fail("awready high with W not valid");
      next_csr_drive();
    end
    csr_awvalid = 0;
    csr_wvalid = 1;
    csr_wdata = 32'h1234_5678;
    csr_wstrb = 4'hF;
    repeat (3) begin
      csr_sample();
      if (csr_wready) fail("wready high with AW not valid");
      next_csr_drive();
    end
    csr_wvalid = 0;
    csr_write(ADDR_THRESH, 32'h1234_5678);

    // a read on the edge that completes a write sees the old value
    for (int round = 0; round < 6; round++) begin
      value = $urandom;
      fork
        csr_write(ADDR_LIMIT1 + 8'(4 * (round % 4)), value);
        csr_read(ADDR_LIMIT1 + 8'(4 * (round % 4)), data);
      join
      csr_read(ADDR_LIMIT1 + 8'(4 * (round % 4)), data);
    end

    // back-pressure on B and R
    csr_stall_percent = 60;
    for (int round = 0; round < 30; round++) begin
      logic [7:0] address;
      address = 8'(4 * $urandom_range(63));
      if (is_range(address)) csr_write(address, {16'b0, 16'($urandom)});
      else if (address != ADDR_ERRORS) csr_write(address, $urandom);
      csr_read(8'(4 * $urandom_range(63)), data);
    end
    csr_stall_percent = 0;

    // writes and reads back to back from two processes
    fork
      for (int round = 0; round < 20; round++) csr_write(8'(int'(ADDR_LIMIT1) + 4 * $urandom_range(4)), $urandom);
      for (int round = 0; round < 20; round++) csr_read(8'(4 * $urandom_range(63)), data);
    join
    write_settings(default_config());
    read_settings();

    // one decision, so the clk-domain registers hold something
    stage_random_all();
    load_all(0);
    write_settings(narrow_config(4));
    run_trigger(trigger_word(4'hF, 4'hF));
    read_records();
    read_status_registers();
    for (int a = 8'h40; a < 8'hC0; a += 4) csr_write(8'(a), $urandom);
    csr_write(ADDR_STATUS, $urandom);
    csr_write(ADDR_LAST, $urandom);
    read_records();
    read_status_registers();
  endtask

  // ---------------------------------------------------------------------
  // Random traffic, shared by the random and reset runs

  int traffic_width = 24;

  task automatic snap_agent();
    bit aborted;
    while (!traffic_stop) begin
      int dest;
      int kind;
      int gap;
      dest = ($urandom_range(19) == 0) ? $urandom_range(5, 7) : $urandom_range(STATIONS - 1);
      kind = $urandom_range(19);
      gap = ($urandom_range(3) == 0) ? $urandom_range(40) : 0;
      if (dest < STATIONS) stage_random(dest);
      if (kind == 0) send_snap(dest, 0, $urandom_range(1, 255), -1, gap, aborted);
      else if (kind == 1) send_snap(dest, 0, TONES + 8, TONES + 7, gap, aborted);
      else begin
        int length;
        length = (kind == 2) ? $urandom_range(1, 255) : TONES;
        send_snap(dest, 0, length, length - 1, gap, aborted);
      end
      if (kind == 0 && !aborted) begin
        // finish an open packet with an early tlast
        send_snap(dest, 0, 1, 0, 0, aborted);
      end
      wait_cycles($urandom_range(0, 400));
    end
  endtask

  task automatic cand_agent();
    bit aborted;
    while (!traffic_stop) begin
      int dest;
      int kind;
      int gap;
      int length;
      dest = $urandom_range(CANDIDATES - 1);
      kind = $urandom_range(19);
      gap = ($urandom_range(3) == 0) ? $urandom_range(40) : 0;
      stage_random(STATIONS + dest);
      if (kind == 1) send_cand(dest, 0, TONES + 8, TONES + 7, gap, aborted);
      else begin
        length = (kind == 2) ? $urandom_range(1, 255) : TONES;
        send_cand(dest, 0, length, length - 1, gap, aborted);
      end
      wait_cycles($urandom_range(0, 500));
    end
  endtask

  task automatic trigger_agent();
    while (!traffic_stop) begin
      logic [31:0] word;
      word = trigger_word(4'($urandom), ($urandom_range(9) == 0) ? 4'h0 : 4'($urandom_range(1, 15)));
      word[31:16] = ($urandom_range(3) == 0) ? 16'($urandom) : 16'h0;
      if ($urandom_range(3) == 0) word[11:8] = 4'h0;
      run_trigger(word);
      wait_cycles($urandom_range(0, 300));
    end
  endtask

  task automatic csr_agent();
    logic [31:0] data;
    while (!traffic_stop) begin
      int pick;
      pick = $urandom_range(19);
      if (pick < 4) begin
        write_settings(varied_config(narrow_config($urandom_range(1, traffic_width)), 32'h0000_FF00, 30));
      end else if (pick < 6) begin
        config_t wanted;
        wanted = settings;
        wanted.range[$urandom_range(STATIONS - 1)] = span($urandom_range(255), $urandom_range(255));
        write_settings(wanted);
      end else if (pick < 8) begin
        csr_write(ADDR_ERRORS, 32'($urandom_range(31)), 4'($urandom));
      end else if (pick < 10) begin
        read_records();
      end else begin
        csr_read(8'(4 * $urandom_range(63)), data);
      end
      wait_cycles($urandom_range(0, 60));
    end
  endtask

  task automatic run_traffic(int cycles);
    traffic_stop = 0;
    fork
      snap_agent();
      cand_agent();
      trigger_agent();
      csr_agent();
      begin
        wait_cycles(cycles);
        traffic_stop = 1;
      end
    join
    wait_idle();
  endtask

  task automatic test_random();
    watchdog_edges = 300000;
    result_stall_percent = 30;
    csr_stall_percent = 30;
    read_id();
    stage_random_all();
    load_all(20);
    write_settings(varied_config(narrow_config(16), 32'h0000_FF00, 30));
    run_traffic(60000);
    result_stall_percent = 0;
    csr_stall_percent = 0;
    read_status_registers();
    read_settings();
    read_records();
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // First transfers after a reset, in edges from the last edge that samples
  // rst_n low, or from the first clk_csr edge that samples rst_csr_n high
  localparam int TRIGGER_AFTER_CLK_RESET = 2;
  localparam int BEAT_AFTER_CLK_RESET = 3;
  localparam int TRIGGER_AFTER_CSR_RESET = 2;
  localparam int TRANSFER_AFTER_CSR_RESET = 2;

  localparam int CLK_RESET_MIN = 16;
  localparam int CSR_RESET_MIN = 4;

  // reset kinds
  localparam int CLK_ONLY = 0;
  localparam int CSR_ONLY = 1;
  localparam int BOTH = 2;

  bit background_stop;
  bit offer_stop;

  // Both resets, rst_csr_n starting csr_start clk cycles after rst_n (before
  // it when negative). An even csr_start drives rst_csr_n right after a
  // clk_csr edge, an odd one halfway through the clk_csr cycle.
  task automatic overlap_resets(int clk_cycles, int csr_cycles, int csr_start);
    int clk_delay;
    int csr_delay;
    align_drive();
    while (clk_csr !== 1'b1) @(negedge clk);
    clk_delay = (csr_start < 0) ? -csr_start : 0;
    csr_delay = (csr_start < 0) ? 0 : csr_start;
    fork
      begin
        repeat (clk_delay) @(negedge clk);
        clk_reset_pulse(clk_cycles);
      end
      begin
        repeat (csr_delay) @(negedge clk);
        csr_reset_pulse(csr_cycles, csr_delay % 2);
      end
    join
  endtask

  task automatic apply_resets(int kind, int clk_cycles, int csr_cycles, int csr_start);
    if (kind == CLK_ONLY) clk_reset_pulse(clk_cycles);
    else if (kind == CSR_ONLY) csr_reset_pulse(csr_cycles, csr_start % 2 != 0);
    else overlap_resets(clk_cycles, csr_cycles, csr_start);
  endtask

  function automatic string kind_name(int kind);
    if (kind == CLK_ONLY) return "rst_n";
    if (kind == CSR_ONLY) return "rst_csr_n";
    return "both resets";
  endfunction

  // A state in which every field differs from its reset value: records and
  // LAST from a decision, two error bits, candidate 0 not loaded, and a
  // configuration off its defaults.
  task automatic build_state();
    bit aborted;
    wait_idle();
    stage_random_all();
    load_all(0);
    write_settings(varied_config(narrow_config(8), 32'h0000_FF00, 20));
    run_trigger(trigger_word(4'hF, 4'hF));
    send_cand(0, 0, 1, 0, 0, aborted);
    send_snap(6, 0, 1, 0, 0, aborted);
    wait_cycles(6);
  endtask

  // Fields under a reset read their reset values, the others what the model
  // holds (the monitor compares every read with the model as well).
  task automatic check_reset_state(int kind, string what);
    logic [31:0] data;
    logic [7:0] address;
    logic [31:0] expected;
    if (kind != CSR_ONLY) begin
      for (int i = 0; i < 27; i++) begin
        address = (i < 24) ? record_address(i) : (i == 24) ? ADDR_STATUS : (i == 25) ? ADDR_ERRORS : ADDR_LAST;
        csr_read(address, data);
        if (data !== 32'h0)
          fail($sformatf("%s: read %08h at 0x%02h after %s, expected its reset value 0", what, data, address,
                         kind_name(kind)));
      end
    end else begin
      read_status_registers();
      read_records();
    end
    if (kind != CLK_ONLY) begin
      for (int k = 0; k < 10; k++) begin
        address = 8'(int'(ADDR_LIMIT1) + 4 * k);
        expected = (k < 4) ? LIMIT_DEFAULT : (k == 4) ? THRESH_DEFAULT : {16'b0, RANGE_DEFAULT};
        csr_read(address, data);
        if (data !== expected)
          fail($sformatf("%s: read %08h at 0x%02h after %s, expected its default %08h", what, data, address,
                         kind_name(kind), expected));
      end
    end else begin
      read_settings();
    end
  endtask

  // reload and decide, so that the block is seen to work after the reset
  task automatic works_after(string what);
    stage_random_all();
    load_all(0);
    write_settings(varied_config(narrow_config(16), 32'h0000_FF00, 30));
    run_trigger(trigger_word(4'hF, 4'hF));
    if (last_result_rejected) fail($sformatf("%s: decision after the reload was rejected", what));
    read_records();
  endtask

  // clk_csr reset only: the memories stay loaded and a decision runs on them
  task automatic runs_on_kept(string what);
    write_settings(varied_config(narrow_config(16), 32'h0000_FF00, 30));
    run_trigger(trigger_word(4'hF, 4'hE));
    if (last_result_rejected) fail($sformatf("%s: memories lost their loaded bits", what));
    read_records();
  endtask

  task automatic after_reset(int kind, string what);
    wait_idle();
    check_reset_state(kind, what);
    if (kind == CSR_ONLY) runs_on_kept(what);
    else works_after(what);
  endtask

  // Each reset alone at its minimum length, from a full state, on both
  // phases of clk_csr
  task automatic resets_alone();
    for (int round = 0; round < 4; round++) begin
      int kind;
      kind = (round < 2) ? CLK_ONLY : CSR_ONLY;
      build_state();
      align_csr_drive();
      repeat (round % 2) @(negedge clk);
      apply_resets(kind, CLK_RESET_MIN, CSR_RESET_MIN, round % 2);
      after_reset(kind, $sformatf("%s alone, phase %0d", kind_name(kind), round % 2));
    end
  endtask

  // A reset that meets packets loading, a decision at one of its steps, or
  // a result waiting for res_ready, with AXI4-Lite writes and reads in flight
  task automatic resets_mid_traffic();
    int points [6] = '{-1, 2, 3, 60, 150, -2};
    for (int round = 0; round < 12; round++) begin
      int kind;
      int point;
      bit snap_aborted;
      bit cand_aborted;
      int results_before;
      logic [31:0] data;
      kind = round % 3;
      point = points[round % 6];
      wait_idle();
      stage_random_all();
      load_all(0);
      write_settings(varied_config(narrow_config(16), 32'h0000_FF00, 30));
      stage_random(4);
      stage_random(8);
      background_stop = 0;
      fork
        send_snap(4, 0, TONES, TONES - 1, 10, snap_aborted);
        send_cand(3, 0, TONES, TONES - 1, 10, cand_aborted);
        begin
          wait_cycles(20);
          send_trigger(trigger_word(4'h7, 4'h7));
        end
        while (!background_stop) begin
          logic [7:0] address;
          address = 8'(int'(ADDR_LIMIT1) + 4 * $urandom_range(9));
          csr_write(address, is_range(address) ? {16'b0, 16'($urandom)} : $urandom);
          csr_read(8'(4 * $urandom_range(47)), data);
        end
        begin
          if (point == -1) begin
            wait_cycles(12);
          end else if (point == -2) begin
            // res_ready rises in the cycle before k, so the result is taken at k
            result_stall_percent = 100;
            while (!busy_model) @(monitor_done);
            while (res_valid !== 1'b1) @(monitor_done);
            wait_cycles(3);
            while (clk_csr !== 1'b0) @(negedge clk);
            @(sample_point);
            result_stall_percent = 0;
            @(negedge clk);
          end else begin
            while (!busy_model) @(monitor_done);
            wait_cycles(point);
          end
          background_stop = 1;
          results_before = taken_at_reset_start.exists("res") ? taken_at_reset_start["res"] : 0;
          apply_resets(kind, CLK_RESET_MIN, CSR_RESET_MIN, (point == -2) ? 2 * $urandom_range(8) : $urandom_range(16) - 6);
          result_stall_percent = 0;
          if (point == -2 && kind != CSR_ONLY && taken_at_reset_start["res"] != results_before + 1)
            fail($sformatf("%s in mid-traffic: result not taken at the first edge k of rst_n", kind_name(kind)));
        end
      join
      after_reset(kind, $sformatf("%s in mid-traffic at point %0d", kind_name(kind), point));
    end
  endtask

  // rst_n at every cycle of the first 30 of a decision and then every seventh,
  // until the result comes before the reset. Ranges of one tone group end a
  // pass each cycle, so the lanes hold pass ends when the reset meets them, and
  // later points meet power control. A root gate that does not pass the reset
  // edges leaves a stale pass end or power step, which reaches the records
  // after the reset.
  task automatic resets_in_decision();
    bit running;
    int points;
    running = 1;
    points = 0;
    for (int point = 0; running && point < 400; point += (point < 30) ? 1 : 7) begin
      int results_before;
      string what;
      what = $sformatf("rst_n %0d cycles into a decision with one-tone ranges", point);
      wait_idle();
      load_all(0);
      write_settings(varied_config(narrow_config(1), 32'h0000_FF00, 20));
      results_before = results_seen;
      fork
        send_trigger(trigger_word(4'hF, 4'hF));
        begin
          while (!busy_model) @(monitor_done);
          wait_cycles(point);
          clk_reset_pulse(CLK_RESET_MIN);
        end
      join
      running = (results_seen == results_before);
      if (running) points++;
      wait_cycles(60);
      check_reset_state(CLK_ONLY, what);
    end
    $display("resets: rst_n met a decision at %0d points", points);
    works_after("rst_n inside a decision");
  endtask

  // Accesses raised in the first cycle after a reset ends, with the edges
  // at which they are taken
  task automatic resets_first_cycle();
    for (int round = 0; round < 8; round++) begin
      int kind;
      bit streams;
      bit aborted;
      logic [31:0] data;
      string what;
      int target;
      kind = (round < 4) ? CLK_ONLY : CSR_ONLY;
      streams = (round % 4) >= 2;
      what = $sformatf("%s, %s in the first cycle after", kind_name(kind), streams ? string'("beats") : string'("trigger"));
      if (kind == CSR_ONLY) build_state();
      wait_idle();
      stage_random(4);
      stage_random(8);
      align_csr_drive();
      repeat (round % 2) @(negedge clk);
      apply_resets(kind, CLK_RESET_MIN, CSR_RESET_MIN, round % 2);
      target = results_seen + 1;
      fork
        if (!streams) send_trigger(trigger_word(4'hF, 4'hE));
        if (streams) send_snap(4, 0, 1, -1, 0, aborted);
        if (streams) send_cand(3, 0, 1, -1, 0, aborted);
        csr_read(ADDR_STATUS, data);
        csr_write(ADDR_RANGE0, {16'b0, span(3, 40)});
      join
      if (kind == CLK_ONLY && !streams && first_trigger_edge != clk_last_low_edge + TRIGGER_AFTER_CLK_RESET)
        fail($sformatf("%s: trigger taken at edge %0d, expected %0d", what, first_trigger_edge,
                       clk_last_low_edge + TRIGGER_AFTER_CLK_RESET));
      if (kind == CLK_ONLY && streams) begin
        for (int s = 0; s < 2; s++) begin
          if (first_beat_edge[s] == 0 || first_beat_edge[s] > clk_last_low_edge + BEAT_AFTER_CLK_RESET)
            fail($sformatf("%s: stream %0d beat taken at edge %0d, latest %0d", what, s, first_beat_edge[s],
                           clk_last_low_edge + BEAT_AFTER_CLK_RESET));
        end
      end
      if (kind == CSR_ONLY) begin
        if (!streams && first_trigger_edge != csr_first_high_edge + TRIGGER_AFTER_CSR_RESET)
          fail($sformatf("%s: trigger taken at edge %0d, expected %0d", what, first_trigger_edge,
                         csr_first_high_edge + TRIGGER_AFTER_CSR_RESET));
        if (first_write_edge != csr_first_high_edge + TRANSFER_AFTER_CSR_RESET ||
            first_read_edge != csr_first_high_edge + TRANSFER_AFTER_CSR_RESET)
          fail($sformatf("%s: write taken at edge %0d and read at %0d, expected %0d", what, first_write_edge,
                         first_read_edge, csr_first_high_edge + TRANSFER_AFTER_CSR_RESET));
      end
      if (!streams) wait_results(target);
      if (kind == CLK_ONLY && !streams && !last_result_rejected)
        fail($sformatf("%s: trigger ran with no memory loaded", what));
      if (streams) begin
        send_snap(4, 1, TONES - 1, TONES - 1, 0, aborted);
        send_cand(3, 1, TONES - 1, TONES - 1, 0, aborted);
        expect_loaded(loaded | 9'h110, what);
      end
      read_status_registers();
    end
  endtask

  // Both resets at their minimum lengths, overlapping in every order: the
  // clk_csr reset first, starting together, nested inside rst_n, released
  // together and released last, on both clk_csr phases
  task automatic resets_minimum_overlap();
    int starts [12] = '{-7, -6, -2, 0, 1, 2, 5, 8, 9, 10, 14, 15};
    foreach (starts[i]) begin
      build_state();
      fork
        send_trigger(trigger_word(4'hF, 4'hF));
        begin
          while (!busy_model) @(monitor_done);
          wait_cycles($urandom_range(1, 200));
          overlap_resets(CLK_RESET_MIN, CSR_RESET_MIN, starts[i]);
        end
      join
      after_reset(BOTH, $sformatf("minimum resets, rst_csr_n %0d cycles after rst_n", starts[i]));
    end
  endtask

  // Resets asserted in each cycle of a transfer between the clocks: a
  // configuration write on its way to the shadows of a trigger, a
  // write-one-to-clear on its way to ERRORS, and reads of clk-domain fields.
  // Each transfer starts eight cycles after an aligned clk_csr drive point,
  // so it is taken at a known edge T, and the reset is placed around T, at
  // both the start and the end of rst_n.
  task automatic resets_across_clocks();
    int clk_offsets [13] = '{-18, -17, -16, -15, -14, -13, -3, -2, -1, 0, 1, 2, 3};
    config_t base;
    logic [31:0] data;
    longint start;
    longint transfer_edge;
    int write_lead;
    int read_lead;
    int target;
    bit aborted;

    // write and read latency from an aligned drive point
    wait_idle();
    align_csr_drive();
    start = edge_count;
    csr_write(ADDR_THRESH, settings.threshold);
    write_lead = int'(last_write_edge - start) + 8;
    align_csr_drive();
    start = edge_count;
    csr_read(ADDR_ID, data);
    read_lead = int'(last_read_edge - start) + 8;

    // RANGE0 on its way to the shadows, against rst_csr_n first sampled at
    // each clk_csr edge from T-6 to T+4, with a trigger held from T-1, T or T+1
    stage_random_all();
    load_all(0);
    for (int offset = -3; offset <= 2; offset++) begin
      for (int trigger_offset = -1; trigger_offset <= 1; trigger_offset++) begin
        base = narrow_config(16);
        base.range[0] = span(10, 25);
        write_settings(base);
        wait_idle();
        target = results_seen + 1;
        align_csr_drive();
        transfer_edge = edge_count + write_lead;
        fork
          begin
            wait_cycles(8);
            csr_write(ADDR_RANGE0, {16'b0, span(30, 45)});
          end
          begin
            while (edge_count < transfer_edge + 2 * offset - 2) @(negedge clk);
            csr_reset_pulse(CSR_RESET_MIN, 0);
          end
          begin
            while (edge_count < transfer_edge + trigger_offset - 1) @(negedge clk);
            send_trigger(trigger_word(4'hF, 4'hF));
          end
        join
        wait_results(target);
        if (last_result_rejected) fail("trigger across rst_csr_n and a RANGE0 write was rejected");
        read_records();
        read_settings();
      end
    end

    // the same write against rst_n: the configuration is kept
    foreach (clk_offsets[i]) begin
      write_settings(base);
      align_csr_drive();
      transfer_edge = edge_count + write_lead;
      fork
        begin
          wait_cycles(8);
          csr_write(ADDR_RANGE0, {16'b0, span(30, 45)});
        end
        begin
          while (edge_count < transfer_edge + clk_offsets[i] - 1) @(negedge clk);
          clk_reset_pulse(CLK_RESET_MIN);
        end
      join
      read_expect(ADDR_RANGE0, {16'b0, span(30, 45)}, "RANGE0 written across rst_n");
    end

    // A write-one-to-clear of bits 2 and 3 against rst_n, with bit 2 set
    // before and an early tlast sent in the first cycle after, which sets
    // bit 3 unless the clear comes later.
    foreach (clk_offsets[i]) begin
      send_snap(6, 0, 1, 0, 0, aborted);
      wait_cycles(6);
      align_csr_drive();
      transfer_edge = edge_count + write_lead;
      fork
        begin
          wait_cycles(8);
          csr_write(ADDR_ERRORS, 32'h0C);
        end
        begin
          while (edge_count < transfer_edge + clk_offsets[i] - 1) @(negedge clk);
          clk_reset_pulse(CLK_RESET_MIN);
          send_cand(0, 0, 1, 0, 0, aborted);
        end
      join
      wait_cycles(4);
      read_status_registers();
      clear_errors();
    end

    // the same clear against rst_csr_n at each clk_csr edge from T-4 to T+2
    for (int offset = -2; offset <= 1; offset++) begin
      send_snap(6, 0, 1, 0, 0, aborted);
      wait_cycles(6);
      align_csr_drive();
      transfer_edge = edge_count + write_lead;
      fork
        begin
          wait_cycles(8);
          csr_write(ADDR_ERRORS, 32'h04);
        end
        begin
          while (edge_count < transfer_edge + 2 * offset - 2) @(negedge clk);
          csr_reset_pulse(CSR_RESET_MIN, 0);
        end
      join
      wait_cycles(4);
      read_status_registers();
      clear_errors();
    end

    // Reads against rst_n, from a state in which no field is zero: the
    // clk-domain fields read 0 from k+1 on, while ID and the configuration
    // read their values throughout.
    foreach (clk_offsets[i]) begin
      logic [7:0] address;
      address = (i % 6 == 0) ? ADDR_STATUS : (i % 6 == 1) ? ADDR_LAST : (i % 6 == 2) ? record_address(1) :
                (i % 6 == 3) ? ADDR_ERRORS : (i % 6 == 4) ? ADDR_THRESH : ADDR_ID;
      if (clk_offsets[i] > -13) begin
        works_after("before a read across rst_n");
        send_snap(6, 0, 1, 0, 0, aborted);
        wait_cycles(6);
      end
      align_csr_drive();
      transfer_edge = edge_count + read_lead;
      fork
        begin
          wait_cycles(8);
          csr_read(address, data);
        end
        begin
          while (edge_count < transfer_edge + clk_offsets[i] - 1) @(negedge clk);
          clk_reset_pulse(CLK_RESET_MIN);
        end
      join
    end

    // a read of STATUS against rst_csr_n at each clk_csr edge from T-4 to T+2
    works_after("before a read across rst_csr_n");
    for (int offset = -2; offset <= 1; offset++) begin
      align_csr_drive();
      transfer_edge = edge_count + read_lead;
      fork
        begin
          wait_cycles(8);
          csr_read(ADDR_STATUS, data);
        end
        begin
          while (edge_count < transfer_edge + 2 * offset - 2) @(negedge clk);
          csr_reset_pulse(CSR_RESET_MIN, 0);
        end
      join
      read_status_registers();
    end
  endtask

  // Holds a transfer on every port, from the given cycles after an aligned
  // clk_csr drive point until offer_stop, as a master that ignores the
  // resets would, so that every reset edge meets one. The stream masters
  // start their packets again after rst_n, or simply go on with restart 0.
  task automatic offer_everywhere(int stream_start, int trigger_start, int csr_start, logic [7:0] write_address,
                                  logic [31:0] write_data, logic [7:0] read_register, bit restart);
    int index [2];
    int cycle;
    index[0] = 0;
    index[1] = 0;
    cycle = 0;
    align_csr_drive();
    trig_data = trigger_word(4'h7, 4'h7);
    csr_awaddr = write_address;
    csr_wdata = write_data;
    csr_wstrb = 4'hF;
    csr_araddr = read_register;
    csr_bready = 1;
    csr_rready = 1;
    while (!offer_stop) begin
      if (cycle >= trigger_start) trig_valid = 1;
      if (cycle >= csr_start && clk_csr === 1'b0) begin
        csr_awvalid = 1;
        csr_wvalid = 1;
        csr_arvalid = 1;
      end
      if (cycle >= stream_start) begin
        snap_tvalid = 1;
        snap_tdest = 3'd4;
        snap_tdata = snap_stage[4][index[0]];
        snap_tlast = (index[0] == TONES - 1);
        cand_tvalid = 1;
        cand_tdest = 2'd3;
        cand_tdata = cand_stage[3][index[1]];
        cand_tlast = (index[1] == TONES - 1);
      end
      @(sample_point);
      if (rst_n !== 1'b1 && restart) begin
        index[0] = 0;
        index[1] = 0;
      end else if (rst_n === 1'b1) begin
        if (snap_tvalid && snap_tready) index[0] = (index[0] + 1) % TONES;
        if (cand_tvalid && cand_tready) index[1] = (index[1] + 1) % TONES;
      end
      @(negedge clk);
      cycle++;
    end
    trig_valid = 0;
    drive_snap_idle();
    drive_cand_idle();
    align_csr_drive();
    drive_aw_idle();
    drive_ar_idle();
  endtask

  // Every port offered a transfer through a reset and past its end. The
  // reset is asserted five cycles after the drive point P, so rst_n is first
  // sampled low at k = P+6 and rst_csr_n at K = P+7. With lead 0 the streams
  // flow from P and the AXI4-Lite valids are seen at K-2, so a beat, a write
  // and a read complete at the first edge of the reset, and the trigger is
  // offered for k (or K+1 for rst_csr_n alone). With lead 1 every offer
  // starts at the first edge at which the logic is in reset. The monitor
  // fails any handshake at a reset edge; here we check that every such edge
  // met an offer, that the first-edge transfers happened, and the edges of
  // the first transfers after the reset. The last round lets the packets go
  // on through rst_n, which must end them with early tlast errors.
  task automatic resets_offered();
    string clk_ports [4] = '{"trig", "snap", "cand", "res"};
    string csr_ports [5] = '{"aw", "w", "ar", "b", "r"};
    string start_ports [5] = '{"trig", "snap", "cand", "aw", "ar"};
    for (int round = 0; round < 8; round++) begin
      int kind;
      int lead;
      bit clear_at_start;
      bit restart;
      bit aborted;
      int offers_before [string];
      int taken_before [string];
      string what;
      kind = (round < 6) ? round / 2 : (round == 6) ? CSR_ONLY : CLK_ONLY;
      lead = (round < 6) ? round % 2 : 0;
      clear_at_start = (round == 6);
      restart = (round != 7);
      what = $sformatf("%s with transfers offered from lead %0d%s", kind_name(kind), lead,
                       clear_at_start ? string'(", with a clear of ERRORS") :
                       restart ? string'("") : string'(", with packets that go on"));
      foreach (clk_ports[i]) offers_before[clk_ports[i]] = offers_in_reset.exists(clk_ports[i]) ? offers_in_reset[clk_ports[i]] : 0;
      foreach (csr_ports[i]) offers_before[csr_ports[i]] = offers_in_reset.exists(csr_ports[i]) ? offers_in_reset[csr_ports[i]] : 0;
      foreach (start_ports[i])
        taken_before[start_ports[i]] = taken_at_reset_start.exists(start_ports[i]) ? taken_at_reset_start[start_ports[i]] : 0;

      stage_random_all();
      load_all(0);
      write_settings(narrow_config(8));
      if (clear_at_start) begin
        send_snap(6, 0, 1, 0, 0, aborted);
        wait_cycles(6);
      end
      stage_random(4);
      stage_random(8);
      trigger_edges.delete();
      offer_stop = 0;
      align_csr_drive();
      fork
        offer_everywhere(lead == 0 ? 0 : 6, !restart ? 1000 : (kind == CSR_ONLY) ? 7 + lead : 5 + lead, lead == 0 ? 4 : 8,
                         clear_at_start ? ADDR_ERRORS : ADDR_THRESH, clear_at_start ? 32'h04 : 32'hFFFF_FFFF,
                         (lead == 0) ? ADDR_STATUS : ADDR_RANGE0, restart);
        begin
          wait_cycles(5);
          apply_resets(kind, CLK_RESET_MIN, CSR_RESET_MIN, 0);
          wait_cycles(restart ? 12 : 300);
          offer_stop = 1;
        end
      join
      if (!restart && !(error_bits[SNAP_EARLY] && error_bits[CAND_EARLY]))
        fail($sformatf("%s: no early tlast error for the packets cut by rst_n", what));

      if (kind != CSR_ONLY) begin
        foreach (clk_ports[i]) begin
          if ((restart || i > 0) && offers_in_reset[clk_ports[i]] - offers_before[clk_ports[i]] < CLK_RESET_MIN)
            fail($sformatf("%s: %s offered at %0d reset edges only", what, clk_ports[i],
                           offers_in_reset[clk_ports[i]] - offers_before[clk_ports[i]]));
        end
        for (int i = restart ? 0 : 1; i < 3 && lead == 0; i++) begin
          if (taken_at_reset_start[start_ports[i]] == taken_before[start_ports[i]])
            fail($sformatf("%s: no %s transfer at the first edge k that samples rst_n low", what, start_ports[i]));
        end
        if (restart && first_trigger_edge != clk_last_low_edge + TRIGGER_AFTER_CLK_RESET)
          fail($sformatf("%s: first trigger taken at edge %0d, expected %0d", what, first_trigger_edge,
                         clk_last_low_edge + TRIGGER_AFTER_CLK_RESET));
      end
      if (kind != CLK_ONLY) begin
        foreach (csr_ports[i]) begin
          if (offers_in_reset[csr_ports[i]] - offers_before[csr_ports[i]] < CSR_RESET_MIN)
            fail($sformatf("%s: %s offered at %0d reset edges only", what, csr_ports[i],
                           offers_in_reset[csr_ports[i]] - offers_before[csr_ports[i]]));
        end
        for (int i = 3; i < 5 && lead == 0; i++) begin
          if (taken_at_reset_start[start_ports[i]] == taken_before[start_ports[i]])
            fail($sformatf("%s: no %s transfer at the first edge K that samples rst_csr_n low", what, start_ports[i]));
        end
        if (first_write_edge != csr_first_high_edge + TRANSFER_AFTER_CSR_RESET ||
            first_read_edge != csr_first_high_edge + TRANSFER_AFTER_CSR_RESET)
          fail($sformatf("%s: first write at edge %0d and read at %0d, expected %0d", what, first_write_edge,
                         first_read_edge, csr_first_high_edge + TRANSFER_AFTER_CSR_RESET));
      end
      if (kind == CSR_ONLY && lead == 0 && !(csr_first_low_edge + 1 inside {trigger_edges}))
        fail($sformatf("%s: no trigger taken at K+1 (edge %0d)", what, csr_first_low_edge + 1));
      if (kind == CSR_ONLY && lead == 1 && first_trigger_edge != csr_first_high_edge + TRIGGER_AFTER_CSR_RESET)
        fail($sformatf("%s: first trigger taken at edge %0d, expected %0d", what, first_trigger_edge,
                       csr_first_high_edge + TRIGGER_AFTER_CSR_RESET));
      wait_idle();
      read_status_registers();

      // one more rst_n abandons the packets that the offers left open
      clk_reset_pulse(CLK_RESET_MIN);
      after_reset(CLK_ONLY, what);
    end
  endtask

  // Random traffic for a random time, then a random reset or pair of
  // resets, then the full reset state and a decision
  task automatic resets_random_start();
    result_stall_percent = 20;
    csr_stall_percent = 20;
    for (int round = 0; round < 6; round++) begin
      int kind;
      int clk_cycles;
      int csr_cycles;
      int csr_start;
      kind = $urandom_range(2);
      clk_cycles = $urandom_range(CLK_RESET_MIN, CLK_RESET_MIN + 6);
      csr_cycles = $urandom_range(CSR_RESET_MIN, CSR_RESET_MIN + 3);
      csr_start = $urandom_range(0, 40) - 12;
      traffic_stop = 0;
      fork
        snap_agent();
        cand_agent();
        trigger_agent();
        csr_agent();
        begin
          wait_cycles($urandom_range(100, 5000));
          traffic_stop = 1;
          apply_resets(kind, clk_cycles, csr_cycles, csr_start);
        end
      join
      traffic_stop = 0;
      wait_idle();
      check_reset_state(kind, $sformatf("%s from a random state, round %0d", kind_name(kind), round));
      works_after($sformatf("%s from a random state, round %0d", kind_name(kind), round));
    end
    result_stall_percent = 0;
    csr_stall_percent = 0;
  endtask

  task automatic test_resets();
    watchdog_edges = 900000;
    read_id();
    $display("resets: each alone, at edge %0d", edge_count);
    resets_alone();
    $display("resets: in mid-traffic, at edge %0d", edge_count);
    resets_mid_traffic();
    $display("resets: inside a decision, at edge %0d", edge_count);
    resets_in_decision();
    $display("resets: accesses in the first cycle after, at edge %0d", edge_count);
    resets_first_cycle();
    $display("resets: both at their minimum lengths, at edge %0d", edge_count);
    resets_minimum_overlap();
    $display("resets: across the clock crossings, at edge %0d", edge_count);
    resets_across_clocks();
    $display("resets: transfers offered at every reset edge, at edge %0d", edge_count);
    resets_offered();
    $display("resets: from random states, at edge %0d", edge_count);
    resets_random_start();
    $display("reset runs: %0d rst_n, %0d rst_csr_n", clk_resets_seen, csr_resets_seen);
    foreach (offers_in_reset[port]) $display("offers at reset edges: %s %0d", port, offers_in_reset[port]);
  endtask

  `include "srp_tb_mask.svh"

  // ---------------------------------------------------------------------

  initial begin
    string cases;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_edges=%d", trace_edges));
    void'($urandom(seed));
    power_on();
    case (test_name)
      "workload": test_workload();
      "cases": begin
        cases = "all_min,round_ties,select_ties,code_edges,none_feasible,range_edges,random_a,random_b,rejected";
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("cases_dir=%s", cases_dir));
        test_cases(cases);
      end
      "edges": test_edges();
      "stream_errors": test_stream_errors();
      "collisions": test_collisions();
      "review": test_review();
      "registers": test_registers();
      "random": test_random();
      "resets": test_resets();
      "mask": test_mask();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_cycles(8);
    if (longest_decision > 0) $display("longest decision %0d cycles, %0d results", longest_decision, results_seen);
    finish_run();
  end

endmodule
