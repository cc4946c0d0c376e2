// Unit testbench for srp_power against a plain bisection over the power table.

`timescale 1ns/1ps
module srp_power_tb;
  logic clk = 0, rst_n = 0, clear = 0, start = 0;
  logic [1:0] candidate = 0;
  logic [3:0] neighbours = 0;
  logic [31:0] signal = 0, threshold = 0;
  logic [31:0] interference [4];
  logic [31:0] limit [4];
  logic busy, done, feasible, best_valid;
  logic [1:0] done_candidate, best_candidate;
  logic [5:0] code, best_code;

  srp_power dut (.*);
  always #0.4445 clk = ~clk;

  longint lin [64];
  int errors = 0, runs = 0, feasible_count = 0, code0 = 0, code63 = 0, ties = 0, max_cycles = 0;
  int equal_limit = 0, equal_threshold = 0;

  // reference
  logic ref_best_valid;
  int ref_best_candidate, ref_best_code;
  longint ref_best_score;

  longint ii [4];
  longint ll [4];

  function automatic logic trial_ok(int p, logic [3:0] mask);
    for (int k = 0; k < 4; k++) if (mask[k] && lin[p] * ii[k] > (ll[k] << 16)) return 0;
    return 1;
  endfunction

  // Stimulus changes just after the falling edge, so it never races the block's edge.
  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic evaluate(int c, logic [3:0] mask, longint s, longint th);
    int p, cycles, code_changes;
    logic [5:0] last_code;
    logic ok;
    longint score;
    p = 0;
    for (int b = 5; b >= 0; b--) if (trial_ok(p | (1 << b), mask)) p = p | (1 << b);
    ok = trial_ok(p, mask) && (lin[p] * s >= (th << 16));
    score = lin[p] * s;
    for (int k = 0; k < 4; k++) if (mask[k] && lin[p] * ii[k] == (ll[k] << 16)) equal_limit++;
    if (score == (th << 16)) equal_threshold++;
    if (ok) begin
      feasible_count++;
      if (ref_best_valid && score == ref_best_score) ties++;
      if (!ref_best_valid || score > ref_best_score || (score == ref_best_score && c < ref_best_candidate)) begin
        ref_best_valid = 1; ref_best_candidate = c; ref_best_code = p; ref_best_score = score;
      end
    end
    if (p == 0) code0++;
    if (p == 63) code63++;

    // drive
    candidate <= 2'(c); neighbours <= mask; signal <= 32'(s); threshold <= 32'(th);
    for (int k = 0; k < 4; k++) begin interference[k] <= 32'(ii[k]); limit[k] <= 32'(ll[k]); end
    while (busy) next_cycle();
    start <= 1;
    last_code = code;
    code_changes = 0;
    next_cycle();
    start <= 0;
    cycles = 1;
    // code is a result register and may change only once an evaluation
    while (!done) begin
      if (code != last_code) begin code_changes++; last_code = code; end
      next_cycle();
      cycles++;
      if (cycles > 100) break;
    end
    if (code != last_code) code_changes++;
    if (cycles > max_cycles) max_cycles = cycles;
    if (code_changes > 1) begin
      $display("ERROR cand %0d: code changed %0d times in one evaluation", c, code_changes);
      errors++;
    end
    if (!done || done_candidate != 2'(c) || code != 6'(p) || feasible != ok) begin
      $display("ERROR cand %0d mask %b: done %b cand %0d code %0d feasible %b, expected code %0d feasible %b", c, mask, done, done_candidate, code, feasible, p, ok);
      errors++;
    end
    next_cycle();
    if (best_valid != ref_best_valid || (ref_best_valid && (best_candidate != 2'(ref_best_candidate) || best_code != 6'(ref_best_code)))) begin
      $display("ERROR best %b %0d %0d expected %b %0d %0d", best_valid, best_candidate, best_code, ref_best_valid, ref_best_candidate, ref_best_code);
      errors++;
    end
    if (busy || done) begin $display("ERROR busy/done after done"); errors++; end
    runs++;
  endtask

  function automatic longint rand32();
    return longint'($urandom);
  endfunction

  task automatic random_candidate(int c, int style, longint common_score);
    logic [3:0] mask;
    longint s, th;
    int target;
    mask = 4'($urandom);
    for (int k = 0; k < 4; k++) begin
      target = $urandom_range(0, 63);
      case (style)
        0: begin ii[k] = rand32(); ll[k] = rand32(); end
        1: begin ii[k] = rand32() >> $urandom_range(0, 31); ll[k] = (lin[target] * ii[k]) >> 16; ll[k] = ll[k] + $urandom_range(0, 2) - 1; end
        2: begin ii[k] = longint'($urandom_range(1, 65535)) << 16; ll[k] = (lin[target] * ii[k]) >> 16; end
        3: begin ii[k] = rand32(); ll[k] = 32'hFFFF_FFFF; end
        default: begin ii[k] = 32'hFFFF_FFFF; ll[k] = $urandom_range(0, 3); end
      endcase
      if (ll[k] < 0) ll[k] = 0;
      if (ll[k] > 32'hFFFF_FFFF) ll[k] = 32'hFFFF_FFFF;
    end
    s = rand32() >> $urandom_range(0, 31);
    case ($urandom_range(0, 4))
      0: th = 0;
      1: th = rand32();
      2: begin s = longint'($urandom_range(0, 65535)) << 16; th = (lin[$urandom_range(0, 63)] * s) >> 16; end
      3: th = (lin[$urandom_range(20, 63)] * s) >> 16;
      default: th = 32'hFFFF_FFFF;
    endcase
    if (common_score >= 0) begin s = common_score; th = 0; mask = 0; end
    evaluate(c, mask, s, th);
  endtask

  initial begin
    for (int p = 0; p < 64; p++) lin[p] = longint'($floor(65535.0 * (10.0 ** ((p - 63) / 20.0)) + 0.5));
    for (int k = 0; k < 4; k++) begin interference[k] = 0; limit[k] = 0; end
    repeat (4) next_cycle();
    rst_n <= 1;
    next_cycle();
    for (int d = 0; d < 600; d++) begin
      int order, style;
      order = $urandom_range(0, 2);
      style = $urandom_range(0, 4);
      clear <= 1; next_cycle(); clear <= 0;
      ref_best_valid = 0;
      for (int i = 0; i < 4; i++) begin
        int c;
        c = (order == 0) ? i : (order == 1) ? 3 - i : $urandom_range(0, 3);
        if ($urandom_range(0, 5) == 0) continue;
        if (d % 10 == 9) random_candidate(c, style, 64'd123456789);
        else random_candidate(c, (i + style) % 5, -1);
      end
    end
    // reset in mid-search
    clear <= 1; next_cycle(); clear <= 0;
    start <= 1; next_cycle(); start <= 0;
    repeat (10) next_cycle();
    rst_n <= 0; next_cycle(); rst_n <= 1;
    repeat (40) begin next_cycle(); if (done || busy || best_valid) begin $display("ERROR activity after reset"); errors++; break; end end
    $display("power: %0d runs, %0d feasible, %0d at code 0, %0d at code 63, %0d score ties, %0d limit and %0d threshold equalities, longest %0d cycles",
             runs, feasible_count, code0, code63, ties, equal_limit, equal_threshold, max_cycles);
    if (errors == 0 && ties > 0 && code0 > 0 && code63 > 0 && equal_limit > 0 && equal_threshold > 0 && max_cycles <= 46) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
