  // ---------------------------------------------------------------------
  // Feasible mask in the result word, included in cloister_srp_tb

  // Station k above 0 drives antenna k-1 only and candidate c antenna c only,
  // so Ik of candidate c is nonzero exactly when k = c+1 and LIMITk alone
  // decides whether candidate c passes. Station 0 drives all four antennas.
  function automatic logic [7:0] mask_byte(int amplitude);
    int value;
    value = $urandom_range(amplitude / 2, amplitude);
    if ($urandom_range(1) == 1) value = -value;
    return 8'(value);
  endfunction

  function automatic logic [63:0] antenna_row(logic [3:0] antennas, int amplitude);
    logic [63:0] row;
    row = '0;
    for (int a = 0; a < 4; a++) begin
      if (antennas[a]) begin
        row[16*a +: 8] = mask_byte(amplitude);
        row[16*a+8 +: 8] = mask_byte(amplitude);
      end
    end
    return row;
  endfunction

  task automatic stage_mask_images();
    for (int t = 0; t < TONES; t++) begin
      snap_stage[0][t] = antenna_row(4'hF, 127);
      for (int k = 1; k < STATIONS; k++) snap_stage[k][t] = antenna_row(4'(1 << (k - 1)), 127);
      for (int c = 0; c < CANDIDATES; c++)
        cand_stage[c][t] = {antenna_row(4'(1 << c), 40 + 29 * c), antenna_row(4'(1 << c), 40 + 29 * c)};
    end
  endtask

  function automatic logic [31:0] limit_at(int code, longint unsigned interference);
    return 32'((longint'(srp_reference::power_lin(code)) * interference + 65535) / 65536);
  endfunction

  // Limits and threshold under which exactly the candidates in feasible pass
  // among those in candidates. Style 1 fails a set with no feasible candidate
  // on the SINR check instead of the limits, and style 2 puts THRESH on the
  // weakest feasible candidate's boundary. Candidates outside the trigger get
  // limits that they would pass, so a mask bit taken from them would show.
  function automatic config_t mask_config(config_t base, logic [3:0] neighbours, logic [3:0] candidates,
                                          logic [3:0] feasible, int style);
    config_t wanted;
    outcome_t probe;
    longint unsigned lowest;
    longint unsigned score;
    bit by_threshold;
    wanted = default_config_ranges(base);
    by_threshold = (style == 1 && feasible == 0);
    probe = srp_reference::decide(32'h0000_FF00, wanted, '1, '0);
    for (int c = 0; c < CANDIDATES; c++) begin
      if (candidates[c] && !feasible[c] && !by_threshold)
        wanted.limit[c] = ($urandom_range(1) == 0) ? 32'h0 : limit_at(0, probe.interference[c][c]) - 32'd1;
      else if ($urandom_range(2) == 0) wanted.limit[c] = LIMIT_DEFAULT;
      else wanted.limit[c] = limit_at($urandom_range(63), probe.interference[c][c]);
    end
    if (by_threshold) wanted.threshold = 32'hFFFF_FFFF;
    if (style == 2 && feasible != 0) begin
      probe = srp_reference::decide({16'b0, candidates, neighbours, 8'h00}, wanted, '1, '0);
      lowest = 64'hFFFF_FFFF;
      for (int c = 0; c < CANDIDATES; c++) begin
        score = (longint'(srp_reference::power_lin(int'(probe.result[c][5:0]))) * longint'(probe.signal[c])) >> 16;
        if (feasible[c] && score < lowest) lowest = score;
      end
      wanted.threshold = 32'(lowest);
    end
    return wanted;
  endfunction

  bit mask_seen [2][16][16];
  int rejected_after_feasible [4];

  // One decision under wanted, with its mask checked on res_data, LAST and
  // the RESULT_c records
  task automatic mask_check(logic [31:0] word, config_t wanted, logic [3:0] feasible, string what);
    outcome_t probe;
    logic [31:0] data;
    logic [1:0] status;
    probe = srp_reference::decide(word, wanted, '1, '0);
    if (probe.rejected || probe.word[21:18] !== feasible)
      fail($sformatf("%s: the set-up gives %08h, not mask %h", what, probe.word, feasible));
    write_settings(wanted);
    run_trigger(word);
    status = (feasible != 0) ? STATUS_CHOSEN : STATUS_NONE;
    if (last_result_word[21:18] !== feasible || last_result_word[17:16] !== status)
      fail($sformatf("%s: trigger %08h gave %08h, expected mask %h", what, word, last_result_word, feasible));
    else mask_seen[status][word[15:12]][feasible] = 1;
    csr_read(ADDR_LAST, data);
    if (data !== last_result_word) fail($sformatf("%s: LAST reads %08h after the result %08h", what, data, last_result_word));
    for (int c = 0; c < CANDIDATES; c++) begin
      csr_read(record_address(6 * c), data);
      if (data[8] !== feasible[c]) fail($sformatf("%s: RESULT_%0d reads %08h against mask %h", what, c, data, feasible));
    end
  endtask

  task automatic mask_decision(logic [3:0] neighbours, logic [3:0] candidates, logic [3:0] feasible, int style, string what);
    logic [31:0] word;
    word = trigger_word(neighbours, candidates);
    if ($urandom_range(1) == 1) word[31:16] = 16'($urandom);
    mask_check(word, mask_config(settings, neighbours, candidates, feasible, style), feasible, what);
  endtask

  // A rejected trigger right after a decision with a nonzero mask: the
  // records keep their feasible bits, and the result and LAST carry mask 0.
  // Kinds: empty candidate mask, a reversed range, an open snapshot packet,
  // an open candidate packet.
  task automatic mask_rejected(int kind, logic [3:0] candidates, string what);
    logic [3:0] kept;
    logic [31:0] word;
    logic [31:0] data;
    config_t saved;
    config_t wanted;
    bit aborted;
    int open;
    for (int c = 0; c < CANDIDATES; c++) kept[c] = records.result[c][8];
    if (kept == 0) fail($sformatf("%s: no feasible record before the rejected trigger", what));
    saved = settings;
    open = 0;
    word = trigger_word(4'hF, (kind == 0) ? 4'h0 : candidates);
    if (kind == 0 && $urandom_range(1) == 1) word[31:16] = 16'($urandom);
    if (kind == 1) begin
      wanted = settings;
      wanted.range[$urandom_range(STATIONS - 1)] = span(9, 8);
      write_settings(wanted);
    end else if (kind == 2) begin
      send_snap(4, 0, 100, -1, 0, aborted);
    end else if (kind == 3) begin
      for (int c = CANDIDATES - 1; c >= 0; c--) if (candidates[c]) open = c;
      send_cand(open, 0, 50, -1, 0, aborted);
    end

    run_trigger(word);
    if (last_result_word !== result_word(word[7:0], STATUS_REJECTED, 0, 0))
      fail($sformatf("%s: rejected trigger %08h gave %08h", what, word, last_result_word));
    csr_read(ADDR_LAST, data);
    if (data !== result_word(word[7:0], STATUS_REJECTED, 0, 0))
      fail($sformatf("%s: LAST reads %08h after a rejected trigger", what, data));
    for (int c = 0; c < CANDIDATES; c++) begin
      csr_read(record_address(6 * c), data);
      if (data[8] !== kept[c]) fail($sformatf("%s: RESULT_%0d reads %08h after a rejected trigger", what, c, data));
    end
    rejected_after_feasible[kind]++;

    // restore
    if (kind == 1) write_settings(saved);
    if (kind == 2) send_snap(4, 100, TONES - 100, TONES - 1, 0, aborted);
    if (kind == 3) send_cand(open, 50, TONES - 50, TONES - 1, 0, aborted);
    wait_cycles(4);
  endtask

  // Every candidate mask with every feasible subset of it, and a rejected
  // trigger after each set that has a feasible candidate
  task automatic mask_every_set();
    int index;
    int count;
    index = 0;
    for (int m = 1; m < 16; m++) begin
      for (int f = 0; f < 16; f++) begin
        if ((f & ~m) != 0) continue;
        mask_decision(4'hF, 4'(m), 4'(f), index % 3, $sformatf("candidates %h, feasible %h", m, f));
        if (f != 0) mask_rejected(index % 2, 4'(m), $sformatf("after candidates %h, feasible %h", m, f));
        index++;
      end
    end
    count = 0;
    for (int m = 1; m < 16; m++)
      for (int f = 0; f < 16; f++)
        if ((f & ~m) == 0 && mask_seen[f == 0 ? 1 : 0][m][f]) count++;
    $display("mask: %0d of 80 candidate and feasible sets", count);
    if (count != 80) fail($sformatf("only %0d of 80 candidate and feasible sets seen", count));
  endtask

  // With every limit 0, candidate c passes exactly when station c+1 does not
  // take part.
  task automatic mask_neighbours();
    config_t wanted;
    for (int n = 0; n < 16; n++) begin
      wanted = settings;
      for (int k = 0; k < 4; k++) wanted.limit[k] = 0;
      wanted.threshold = 0;
      mask_check(trigger_word(4'(n), 4'hF), wanted, ~4'(n), $sformatf("neighbours %h with zero limits", n));
    end
  endtask

  task automatic mask_rejected_memories();
    for (int round = 0; round < 4; round++) begin
      mask_decision(4'hF, 4'hF, (round % 2 == 0) ? 4'hF : 4'h6, 0, "before an open packet");
      mask_rejected(2 + round % 2, 4'hF, $sformatf("open %s packet", (round % 2 == 0) ? "snapshot" : "candidate"));
    end
  endtask

  // Decision N with a nonzero mask, then N+1 accepted at r+1, with LAST read
  // back to back from the start of N. LAST keeps N's word from r until N+1's
  // handshake, while N+1 clears and rewrites the records. The reads start 0
  // to 15 cycles after N's acceptance, or res_ready is held low for 0 to 15
  // cycles after res_valid rises, so the reads meet every edge after r.
  task automatic mask_back_to_back();
    bit offsets [longint];
    int covered;
    for (int round = 0; round < 32; round++) begin
      logic [3:0] first_mask;
      logic [3:0] second_mask;
      config_t first_config;
      config_t second_config;
      logic [31:0] first_word;
      logic [31:0] second_word;
      logic [31:0] before_result;
      logic [31:0] first_result;
      logic [31:0] second_result;
      logic [31:0] data;
      longint first_edge;
      longint second_edge;
      longint read_edges [$];
      logic [31:0] read_data [$];
      int target;
      string what;

      first_mask = 4'(round % 15 + 1);
      second_mask = (round % 4 == 1) ? 4'h0 : ~first_mask;
      what = $sformatf("back to back, round %0d", round);
      wait_idle();
      before_result = last_result_word;
      first_config = mask_config(settings, 4'hF, 4'hF, first_mask, round % 3);
      first_word = trigger_word(4'hF, 4'hF);
      second_config = mask_config(first_config, 4'hF, 4'hF, second_mask, (round + 1) % 3);
      second_word = (round % 4 == 2) ? trigger_word(4'hF, 4'h0) : trigger_word(4'hF, 4'hF);
      write_settings(first_config);
      result_stall_percent = (round >= 16) ? 100 : 0;
      target = results_seen;
      fork
        if (round >= 16) begin
          while (res_valid !== 1'b1) @(monitor_done);
          wait_cycles(round - 16);
          result_stall_percent = 0;
        end
        begin
          send_trigger(first_word);
          write_settings(second_config);
          send_trigger(second_word);
        end
        begin
          while (!busy_model) @(monitor_done);
          wait_cycles((round < 16) ? round : 0);
          while (results_seen < target + 2) begin
            csr_read(ADDR_LAST, data);
            read_edges.push_back(last_read_edge);
            read_data.push_back(data);
          end
        end
        begin
          while (results_seen < target + 1) @(monitor_done);
          first_edge = edge_count + 1;
          first_result = last_result_word;
          while (results_seen < target + 2) @(monitor_done);
          second_edge = edge_count + 1;
        end
      join
      result_stall_percent = 0;
      second_result = last_result_word;

      if (accept_edge != first_edge + 1)
        fail($sformatf("%s: trigger N+1 taken at edge %0d, result N at %0d", what, accept_edge, first_edge));
      if (first_result[21:18] !== first_mask || second_result[21:18] !== ((round % 4 == 2) ? 4'h0 : second_mask))
        fail($sformatf("%s: results %08h and %08h", what, first_result, second_result));
      foreach (read_edges[i]) begin
        logic [31:0] expected;
        expected = (read_edges[i] <= first_edge) ? before_result : (read_edges[i] <= second_edge) ? first_result : second_result;
        if (read_data[i] !== expected)
          fail($sformatf("%s: LAST read at edge r%s%0d returned %08h, expected %08h", what,
                         (read_edges[i] < first_edge) ? string'("-") : string'("+"),
                         (read_edges[i] < first_edge) ? first_edge - read_edges[i] : read_edges[i] - first_edge,
                         read_data[i], expected));
        if (read_edges[i] > first_edge && read_edges[i] <= second_edge) offsets[read_edges[i] - first_edge] = 1;
      end
    end
    covered = 0;
    for (longint offset = 1; offset <= 16; offset++) if (offsets.exists(offset)) covered++;
    $display("mask: LAST read during the next decision at %0d of the edges r+1 to r+16", covered);
    for (longint offset = 1; offset <= 16; offset++) if (!offsets.exists(offset)) $display("mask: no read at r+%0d", offset);
    if (covered != 16) fail($sformatf("LAST read at only %0d of the edges r+1 to r+16", covered));
  endtask

  // rst_n alone at points of decision N+1, with LAST holding N's mask and read
  // throughout. Reads up to k return N's word and reads after k return 0.
  task automatic mask_reset_in_decision();
    int points [8] = '{0, 2, 3, 4, 8, 30, 90, 160};
    foreach (points[i]) begin
      logic [3:0] first_mask;
      logic [31:0] first_result;
      logic [31:0] word;
      logic [31:0] data;
      longint first_low;
      longint read_edges [$];
      logic [31:0] read_data [$];
      bit reset_done;
      int results_before;
      string what;

      what = $sformatf("rst_n %0d cycles into decision N+1", points[i]);
      first_mask = 4'(i * 7 % 15 + 1);
      wait_idle();
      stage_mask_images();
      load_all(0);
      mask_decision(4'hF, 4'hF, first_mask, i % 3, {what, ", decision N"});
      first_result = last_result_word;
      write_settings(mask_config(settings, 4'hF, 4'hF, ~first_mask | 4'h1, 0));
      results_before = results_seen;
      reset_done = 0;
      fork
        send_trigger(trigger_word(4'hF, 4'hF));
        begin
          while (!busy_model) @(monitor_done);
          wait_cycles(points[i]);
          first_low = edge_count + 1;
          clk_reset_pulse(CLK_RESET_MIN);
          reset_done = 1;
        end
        begin
          while (!busy_model) @(monitor_done);
          while (!reset_done) begin
            csr_read(ADDR_LAST, data);
            read_edges.push_back(last_read_edge);
            read_data.push_back(data);
          end
          csr_read(ADDR_LAST, data);
          read_edges.push_back(last_read_edge);
          read_data.push_back(data);
        end
      join
      if (results_seen != results_before) fail($sformatf("%s: decision N+1 ended before the reset", what));
      foreach (read_edges[j]) begin
        if (read_data[j] !== ((read_edges[j] <= first_low) ? first_result : 32'h0))
          fail($sformatf("%s: LAST read at edge %0d returned %08h (k = %0d)", what, read_edges[j], read_data[j], first_low));
      end
      wait_idle();
      check_reset_state(CLK_ONLY, what);

      // nothing is loaded, so the first trigger is rejected with mask 0
      word = trigger_word(4'hF, 4'hF);
      run_trigger(word);
      if (last_result_word !== result_word(word[7:0], STATUS_REJECTED, 0, 0))
        fail($sformatf("%s: first trigger after gave %08h", what, last_result_word));
    end
    stage_mask_images();
    load_all(0);
    mask_decision(4'hF, 4'hF, 4'h9, 0, "after rst_n inside a decision");
  endtask

  // rst_n against the result of decision N+1, first sampled low at the edge
  // before v, at v (res_valid would rise after it), at the handshake edge
  // v+1 with res_ready high and after res_ready was held low, and at v+2.
  // The decision's length v - a is measured on the same trigger just before.
  task automatic mask_reset_on_result();
    int shifts [5] = '{-1, 0, 1, 1, 2};
    foreach (shifts[i]) begin
      logic [3:0] first_mask;
      logic [3:0] second_mask;
      logic [31:0] second_word;
      config_t second_config;
      longint length;
      longint first_low;
      int results_before;
      int taken_before;
      bit stalled;
      string what;

      stalled = (i == 3);
      what = $sformatf("rst_n at edge v%s%0d of decision N+1%s", (shifts[i] < 0) ? string'("-") : string'("+"),
                       (shifts[i] < 0) ? -shifts[i] : shifts[i], stalled ? string'(" after a stalled result") : string'(""));
      first_mask = 4'(i + 3);
      second_mask = ~first_mask;
      wait_idle();
      stage_mask_images();
      load_all(0);

      // length of N+1 alone
      second_config = mask_config(settings, 4'hF, 4'hF, second_mask, 0);
      second_word = trigger_word(4'hF, 4'hF);
      write_settings(second_config);
      fork
        run_trigger(second_word);
        begin
          while (!busy_model) @(monitor_done);
          while (res_valid !== 1'b1) @(monitor_done);
          length = edge_count - accept_edge;
        end
      join
      if (last_result_word[21:18] !== second_mask) fail($sformatf("%s: measured decision gave %08h", what, last_result_word));

      mask_decision(4'hF, 4'hF, first_mask, 0, {what, ", decision N"});
      write_settings(second_config);
      results_before = results_seen;
      taken_before = taken_at_reset_start.exists("res") ? taken_at_reset_start["res"] : 0;
      if (stalled) result_stall_percent = 100;
      fork
        send_trigger(second_word);
        begin
          while (!busy_model) @(monitor_done);
          if (stalled) begin
            // res_ready rises in the cycle before k
            while (res_valid !== 1'b1) @(monitor_done);
            wait_cycles(5);
            @(sample_point);
            result_stall_percent = 0;
            @(negedge clk);
          end else begin
            align_drive();
            while (edge_count + 1 < accept_edge + length + shifts[i]) @(negedge clk);
          end
          first_low = edge_count + 1;
          clk_reset_pulse(CLK_RESET_MIN);
        end
      join
      result_stall_percent = 0;
      wait_idle();
      if (!stalled && first_low != accept_edge + length + shifts[i])
        fail($sformatf("%s: rst_n first sampled low at edge %0d, meant for %0d", what, first_low,
                       accept_edge + length + shifts[i]));
      if ((shifts[i] >= 1) != (results_seen == results_before + 1) ||
          (shifts[i] >= 1 && last_result_word[21:18] !== second_mask))
        fail($sformatf("%s: %0d results, last %08h", what, results_seen - results_before, last_result_word));
      if (shifts[i] == 1 && taken_at_reset_start["res"] != taken_before + 1)
        fail($sformatf("%s: result not taken at the first edge k of rst_n", what));
      check_reset_state(CLK_ONLY, what);
    end
  endtask

  // rst_csr_n alone, idle and during decision N+1: LAST and the records keep
  // their masks, and the first read after the reset returns LAST whole.
  task automatic mask_reset_csr();
    wait_idle();
    stage_mask_images();
    load_all(0);
    write_settings(narrow_config(16));
    for (int round = 0; round < 4; round++) begin
      logic [3:0] first_mask;
      logic [3:0] second_mask;
      logic [3:0] candidates;
      logic [31:0] first_result;
      logic [31:0] data;
      int target;
      string what;

      what = $sformatf("rst_csr_n alone, round %0d", round);
      first_mask = 4'(round * 5 + 3);
      second_mask = ~first_mask;
      mask_decision(4'hF, 4'hF, first_mask, round % 3, {what, ", decision N"});
      first_result = last_result_word;
      if (round < 2) begin
        wait_idle();
        align_csr_drive();
        repeat (round % 2) @(negedge clk);
        csr_reset_pulse(CSR_RESET_MIN, round % 2);
      end else begin
        write_settings(mask_config(settings, 4'hF, 4'hF, second_mask, 0));
        target = results_seen + 1;
        fork
          send_trigger(trigger_word(4'hF, 4'hF));
          begin
            while (!busy_model) @(monitor_done);
            wait_cycles(10 + 40 * round);
            csr_reset_pulse(CSR_RESET_MIN, round % 2);
            csr_read(ADDR_LAST, data);
            if (results_seen < target && data !== first_result)
              fail($sformatf("%s: LAST reads %08h during the decision, expected %08h", what, data, first_result));
            if (first_read_edge != csr_first_high_edge + TRANSFER_AFTER_CSR_RESET)
              fail($sformatf("%s: first read taken at edge %0d, expected %0d", what, first_read_edge,
                             csr_first_high_edge + TRANSFER_AFTER_CSR_RESET));
          end
        join
        wait_results(target);
        if (last_result_word[21:18] !== second_mask)
          fail($sformatf("%s: decision under the reset gave %08h, expected mask %h", what, last_result_word, second_mask));
        first_result = last_result_word;
        first_mask = second_mask;
      end

      // first access after the reset, or the first after the decision
      csr_read(ADDR_LAST, data);
      if (round < 2 && first_read_edge != csr_first_high_edge + TRANSFER_AFTER_CSR_RESET)
        fail($sformatf("%s: first read taken at edge %0d, expected %0d", what, first_read_edge,
                       csr_first_high_edge + TRANSFER_AFTER_CSR_RESET));
      if (data !== first_result) fail($sformatf("%s: LAST reads %08h, expected %08h", what, data, first_result));
      for (int c = 0; c < CANDIDATES; c++) begin
        csr_read(record_address(6 * c), data);
        if (data[8] !== first_mask[c]) fail($sformatf("%s: RESULT_%0d reads %08h", what, c, data));
      end
      check_reset_state(CSR_ONLY, what);

      // defaults pass every active candidate at code 63
      candidates = 4'(round * 3 + 5);
      run_trigger(trigger_word(4'hF, candidates));
      if (last_result_word[21:18] !== candidates || last_result_word[15:10] !== 6'd63)
        fail($sformatf("%s: decision on the defaults gave %08h", what, last_result_word));
      write_settings(narrow_config(16));
    end
  endtask

  task automatic test_mask();
    watchdog_edges = 800000;
    read_id();
    read_expect(ADDR_ID, {24'h535202, 8'(lanes)}, "ID version");
    stage_mask_images();
    load_all(0);
    write_settings(narrow_config(16));
    $display("mask: every set, at edge %0d", edge_count);
    mask_every_set();
    mask_neighbours();
    $display("mask: rejected after a feasible decision, at edge %0d", edge_count);
    mask_rejected_memories();
    $display("mask: rejected after a feasible decision, kinds %0d %0d %0d %0d", rejected_after_feasible[0],
             rejected_after_feasible[1], rejected_after_feasible[2], rejected_after_feasible[3]);
    $display("mask: back to back, at edge %0d", edge_count);
    mask_back_to_back();
    $display("mask: rst_n inside a decision, at edge %0d", edge_count);
    mask_reset_in_decision();
    $display("mask: rst_n against the result, at edge %0d", edge_count);
    mask_reset_on_result();
    $display("mask: rst_csr_n, at edge %0d", edge_count);
    mask_reset_csr();
  endtask
