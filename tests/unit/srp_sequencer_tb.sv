// Unit testbench for the root clock gate enables and memory reads of srp_sequencer

`timescale 1ns/1ps
module srp_sequencer_tb;
  localparam int LANES = 2;
  localparam int PIPELINE = 11;
  localparam int CLOSE_BY = 14;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        port_rst_n = 0;
  logic        csr_rst_n = 1;
  logic        trig_valid = 0;
  logic        trig_ready;
  logic [31:0] trig_data = 0;
  logic [31:0] limit [4];
  logic [31:0] threshold = 0;
  logic [7:0]  first [5];
  logic [7:0]  last [5];
  logic [4:0]  snap_loaded = '1;
  logic [3:0]  cand_loaded = '1;
  logic        busy;
  logic        busy_next;
  logic [7:0]  read_address;
  logic [4:0]  snap_read;
  logic [3:0]  cand_read;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic        issue_group_end;
  logic [2:0]  issue_station;
  logic [1:0]  issue_group;
  logic        issue_stream;
  logic        decision_start;
  logic [3:0]  candidates;
  logic [3:0]  neighbours;
  logic [31:0] limit_shadow [4];
  logic [31:0] threshold_shadow;
  logic [3:0]  candidate_final = '0;
  logic        power_start;
  logic [1:0]  power_candidate;
  logic        power_busy = 0;
  logic        power_done = 0;
  logic [1:0]  power_done_candidate = 0;
  logic        best_valid = 1;
  logic [1:0]  best_candidate = 0;
  logic [5:0]  best_code = 6'd63;
  logic        result_feasible [4] = '{default: 1'b0};
  logic        result_send;
  logic [31:0] result_word;
  logic        result_handshake;
  logic        snap_gate_next = 0;
  logic        cand_gate_next = 0;
  logic [4:0]  snap_write = '0;
  logic [3:0]  cand_write = '0;
  logic        sram_clock_enable;
  logic        lane_clock_enable;
  logic        power_clock_enable;
  logic        control_clock_enable;

  // Control and trigger gates as the top places them
  logic        control_open;
  logic        trigger_open;
  logic        control_clk;
  logic        trigger_clk;

  always_latch if (!clk) begin
    control_open = control_clock_enable;
    trigger_open = (trig_valid & trig_ready) | ~rst_n;
  end
  assign control_clk = clk & control_open;
  assign trigger_clk = clk & trigger_open;

  srp_sequencer #(.LANES(LANES)) dut (.*);

  always #0.4445 clk = ~clk;

  // Registered reset copy, as at the top level
  always_ff @(posedge clk) rst_n <= port_rst_n;

  // Lane field and stream combine: a pass end reaches the records PIPELINE + 1 edges after its issue
  localparam int GroupSize = LANES == 4 ? 2 : 1;
  logic [PIPELINE:0] end_delay = '0;
  logic [1:0]        group_delay [PIPELINE + 1];

  always_ff @(posedge clk) begin
    end_delay <= {end_delay[PIPELINE-1:0], issue_valid & issue_group_end & rst_n};
    group_delay[0] <= issue_group;
    for (int i = 1; i <= PIPELINE; i++) group_delay[i] <= group_delay[i - 1];
    for (int c = 0; c < 4; c++)
      candidate_final[c] <= end_delay[PIPELINE] && candidates[c] && int'(group_delay[PIPELINE]) == c / GroupSize;
  end

  // Power control: six cycles a candidate
  int power_left = 0;

  always_ff @(posedge clk) begin
    power_done <= 1'b0;
    if (!rst_n) begin
      power_busy <= 1'b0;
      power_left = 0;
    end else if (power_start) begin
      power_busy <= 1'b1;
      power_left = 6;
      power_done_candidate <= power_candidate;
    end else if (power_left > 0) begin
      power_left--;
      if (power_left == 0) begin
        power_busy <= 1'b0;
        power_done <= 1'b1;
      end
    end
  end

  // Result port with a stalling MAC
  logic res_valid = 0;
  logic res_ready = 1;

  assign result_handshake = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) res_valid <= 1'b0;
    else if (result_send) res_valid <= 1'b1;
    else if (result_handshake) res_valid <= 1'b0;
  end

  // Gate checks, sampled late in each cycle
  int errors = 0;
  int since_issue = PIPELINE + 1;
  int since_work = 0;
  int closed_cycles = 0;
  int longest_open = 0;
  int decisions = 0;
  int rejected = 0;
  logic reset_before = 1;

  always @(negedge clk) begin
    #0.3;
    if (issue_valid) since_issue = 0;
    else since_issue++;
    if (!port_rst_n || reset_before || issue_valid) since_work = 0;
    else since_work++;
    if ((reset_before || since_issue <= PIPELINE) && !lane_clock_enable) begin
      $display("ERROR lane gate closed %0d cycles after the last issue", since_issue);
      errors++;
    end
    if (since_work > CLOSE_BY && lane_clock_enable) begin
      if (errors < 10) $display("ERROR lane gate open %0d cycles after the last issue, with nothing issued", since_work);
      errors++;
    end
    if (!lane_clock_enable) closed_cycles++;
    else if (!issue_valid && !reset_before && since_work > longest_open) longest_open = since_work;
    reset_before = !port_rst_n;
    res_ready <= ($urandom_range(0, 3) != 0);
  end

  // SRAM gate checks, with the ingress gate enables held low
  // A write issued in one cycle is committed by the macro on the edge after it, so the
  // gate must be open in the next cycle even when no beat follows.
  logic [8:0] written_before = '0;
  int since_memory_work = 0;
  int writes_checked = 0;

  always @(negedge clk) begin
    #0.3;
    if (port_rst_n && |written_before) begin
      writes_checked++;
      if (!sram_clock_enable) begin
        $display("ERROR SRAM gate closed in the cycle after a write to memories %b", written_before);
        errors++;
      end
    end
    if (!port_rst_n || issue_valid || |snap_write || |cand_write) since_memory_work = 0;
    else since_memory_work++;
    if (since_memory_work > 2 && sram_clock_enable) begin
      if (errors < 10) $display("ERROR SRAM gate open %0d cycles after the last read or write", since_memory_work);
      errors++;
    end
    written_before = {snap_write, cand_write};
  end

  // Power gate and read checks
  // Power control must see every edge on which it starts, steps or is cleared, and its
  // gate is closed between decisions. Reads name only the trigger's memories, and only
  // while the schedule issues.
  int idle_cycles = 0;

  always @(negedge clk) begin
    #0.3;
    if (port_rst_n && (power_start || power_busy || decision_start) && !power_clock_enable) begin
      $display("ERROR power gate closed while power control works");
      errors++;
    end
    if (!port_rst_n || busy) idle_cycles = 0;
    else idle_cycles++;
    if (idle_cycles > 2 && power_clock_enable) begin
      if (errors < 10) $display("ERROR power gate open %0d cycles after the decision", idle_cycles);
      errors++;
    end
    if (port_rst_n && busy && !control_clock_enable) begin
      $display("ERROR control gate closed during a decision");
      errors++;
    end
    if (idle_cycles > 1 && control_clock_enable) begin
      if (errors < 10) $display("ERROR control gate open %0d cycles after the decision", idle_cycles);
      errors++;
    end
    if (rst_n && (|(cand_read & ~({4{issue_valid}} & candidates)) || |(snap_read & ~({5{issue_valid}} & {neighbours, 1'b1})))) begin
      if (errors < 10) $display("ERROR reads %b %b outside the trigger's memories", snap_read, cand_read);
      errors++;
    end
  end

  // Stimulus
  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic decide();
    logic [3:0] mask;
    int waited;
    mask = 4'($urandom_range(1, 15));
    for (int k = 0; k < 5; k++) begin
      first[k] = 8'($urandom_range(0, 250));
      last[k] = first[k] + 8'($urandom_range(0, 5));
    end
    snap_loaded = ($urandom_range(0, 7) == 0) ? 5'b11110 : '1;
    if (snap_loaded != '1) rejected++;
    trig_data = {16'b0, mask, 4'($urandom), 8'(decisions)};
    trig_valid = 1;
    while (!trig_ready) next_cycle();
    next_cycle();
    trig_valid = 0;
    waited = 0;
    while (busy && waited < 5000) begin
      next_cycle();
      waited++;
    end
    if (busy) begin
      $display("ERROR decision %0d never ended", decisions);
      errors++;
    end
    decisions++;
  endtask

  // Single beats to one memory, as a beat released at the end of a decision is written
  task automatic write_beats();
    int memory;
    memory = $urandom_range(0, 8);
    repeat ($urandom_range(1, 3)) begin
      if (memory < 5) snap_write = 5'(1) << memory;
      else cand_write = 4'(1) << (memory - 5);
      next_cycle();
      snap_write = '0;
      cand_write = '0;
      repeat ($urandom_range(1, 6)) next_cycle();
    end
  endtask

  initial begin
    for (int k = 0; k < 4; k++) limit[k] = '1;
    for (int k = 0; k < 5; k++) begin first[k] = 0; last[k] = 0; end
    repeat (16) next_cycle();
    port_rst_n = 1;
    repeat (40) next_cycle();
    for (int d = 0; d < 200; d++) begin
      decide();
      repeat ($urandom_range(0, 3) == 0 ? 60 : $urandom_range(0, 20)) next_cycle();
      write_beats();
      if (d % 50 == 49) begin
        port_rst_n = 0;
        repeat (16) next_cycle();
        port_rst_n = 1;
        repeat (30) next_cycle();
      end
    end
    repeat (100) next_cycle();
    $display("sequencer: %0d decisions, %0d rejected, lane gate closed in %0d cycles, open at most %0d cycles after the last issue",
             decisions, rejected, closed_cycles, longest_open);
    $display("sequencer: SRAM gate checked in %0d cycles after a write", writes_checked);
    if (errors == 0 && rejected > 0 && closed_cycles > 1000 && writes_checked > 200) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
