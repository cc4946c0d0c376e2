// Unit testbench for srp_lane against a behavioural dot product, round and square, and
// of its accumulator as a one-cycle 32-bit saturating add.

`timescale 1ns/1ps
module srp_lane_tb;
  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0, in_first = 0, in_last = 0;
  logic [63:0] in_row = '0, in_stream = '0;
  logic sum_valid;
  logic [31:0] sum;

  srp_lane dut (.*);

  always #0.4445 clk = ~clk;

  // reference

  longint expected_q[$];
  int expected_cycle_q[$];
  longint acc;
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int elements = 0;
  int saturations = 0;
  int saturated_parts = 0;
  int ties = 0;

  function automatic int sat12(int v);
    if (v > 2047) return 2047;
    if (v < -2048) return -2048;
    return v;
  endfunction

  function automatic longint energy(logic [63:0] h, logic [63:0] w);
    int re = 0, im = 0, i, q;
    for (int a = 0; a < 4; a++) begin
      int hi, hq, wi, wq;
      hi = $signed(h[16*a +: 8]);
      hq = $signed(h[16*a+8 +: 8]);
      wi = $signed(w[16*a +: 8]);
      wq = $signed(w[16*a+8 +: 8]);
      re += hi*wi - hq*wq;
      im += hi*wq + hq*wi;
    end
    if ((re & 63) == 32 || (im & 63) == 32) ties++;
    i = sat12((re + 32) >>> 6);
    q = sat12((im + 32) >>> 6);
    if (i == 2047 && ((re + 32) >>> 6) > 2047) saturated_parts++;
    if (q == 2047 && ((im + 32) >>> 6) > 2047) saturated_parts++;
    return longint'(i)*i + longint'(q)*q;
  endfunction

  // Checks and the cycle count run on the falling edge, away from the lane's own edge.
  always @(negedge clk) begin
    if (rst_n && sum_valid) begin
      if (expected_q.size() == 0) begin
        $display("ERROR unexpected sum_valid at cycle %0d", cycle); errors++;
      end else begin
        longint e;
        int c;
        e = expected_q.pop_front();
        c = expected_cycle_q.pop_front();
        if (sum !== e[31:0]) begin $display("ERROR cycle %0d sum %0d expected %0d", cycle, sum, e); errors++; end
        if (cycle != c) begin $display("ERROR sum_valid at cycle %0d expected %0d", cycle, c); errors++; end
        checked++;
      end
    end
    cycle++;
  end

  // One-cycle accumulate: in the cycle after each edge, sum is the sum before that edge, or 0
  // on a pass's first term, plus the term that the energy register holds at that edge,
  // saturated at 2^32 - 1. That term is the reference energy of the next element in order,
  // and an empty stage holds 0, so the sum holds.
  longint term_q[$];
  bit first_q[$];
  longint sum_expected;
  bit sum_check = 0;
  int terms_checked = 0;

  always @(posedge clk) begin
    sum_check = 0;
    if (!rst_n) begin
      term_q = {};
      first_q = {};
    end else begin
      longint base;
      longint term;
      bit first_term;
      term = 0;
      first_term = 0;
      if (dut.stage9_valid) begin
        if (term_q.size() == 0) begin
          $display("ERROR energy register valid with no element sent, cycle %0d", cycle); errors++;
        end else begin
          term = term_q.pop_front();
          first_term = first_q.pop_front();
          terms_checked++;
        end
      end
      if (dut.stage9_energy !== term[23:0]) begin
        $display("ERROR cycle %0d energy register %0d expected %0d", cycle, dut.stage9_energy, term); errors++;
      end
      base = first_term ? 0 : longint'(dut.sum);
      sum_expected = base + term;
      if (sum_expected > 64'hFFFF_FFFF) sum_expected = 64'hFFFF_FFFF;
      sum_check = 1;
    end
  end

  always @(negedge clk) begin
    if (sum_check && sum !== sum_expected[31:0]) begin
      $display("ERROR cycle %0d sum %0d, expected %0d one cycle after its term", cycle, sum, sum_expected); errors++;
    end
  end

  function automatic logic [63:0] random_word(int mode);
    logic [63:0] w;
    case (mode)
      0: w = {$urandom, $urandom};
      1: w = {8{8'h80}};
      2: begin for (int k = 0; k < 8; k++) w[8*k +: 8] = ($urandom_range(0,1)) ? 8'h80 : 8'h7f; end
      3: begin for (int k = 0; k < 8; k++) w[8*k +: 8] = 8'($urandom_range(0,4)) - 8'd2; end
      default: begin for (int k = 0; k < 8; k++) w[8*k +: 8] = ($urandom_range(0,2) == 0) ? 8'h80 : 8'($urandom); end
    endcase
    return w;
  endfunction

  // one product on a rounding tie, in the real or the imaginary part
  task automatic tie_word(output logic [63:0] h, output logic [63:0] w);
    int target;
    int hi, wi;
    target = 64 * $urandom_range(0, 40) - 1280 - 32;
    h = '0; w = '0;
    for (hi = 128; hi >= 1; hi--) if (target % hi == 0 && target / hi >= -128 && target / hi <= 127) break;
    wi = target / hi;
    if ($urandom_range(0,1)) begin
      h[7:0] = 8'(hi); w[7:0] = 8'(wi);
    end else begin
      h[7:0] = 8'(hi); w[15:8] = 8'(wi);
    end
  endtask

  // Stimulus changes just after the falling edge, so it never races the lane's edge.
  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic send(logic first, logic last, logic [63:0] h, logic [63:0] w);
    longint e;
    in_valid <= 1; in_first <= first; in_last <= last; in_row <= h; in_stream <= w;
    e = energy(h, w);
    term_q.push_back(e);
    first_q.push_back(first);
    if (first) acc = 0;
    acc = acc + e;
    if (acc > 64'hFFFF_FFFF) begin acc = 64'hFFFF_FFFF; end
    elements++;
    if (last) begin
      if (acc == 64'hFFFF_FFFF) saturations++;
      expected_q.push_back(acc);
      expected_cycle_q.push_back(cycle + 6);
    end
    next_cycle();
    in_valid <= 0;
    in_row <= {$urandom, $urandom}; in_stream <= {$urandom, $urandom};
    in_first <= $urandom_range(0,1); in_last <= $urandom_range(0,1);
  endtask

  initial begin
    repeat (5) next_cycle();
    rst_n <= 1;
    next_cycle();
    for (int p = 0; p < 3000; p++) begin
      int len;
      int mode;
      len = ($urandom_range(0,3) == 0) ? 1 : $urandom_range(1, 12);
      mode = $urandom_range(0, 5);
      for (int t = 0; t < len; t++) begin
        logic [63:0] h, w;
        if (mode == 5) tie_word(h, w);
        else begin h = random_word(mode); w = random_word(mode == 0 ? 0 : $urandom_range(0,4)); end
        send(t == 0, t == len - 1, h, w);
        if ($urandom_range(0, 7) == 0) repeat ($urandom_range(1, 3)) next_cycle();
      end
    end
    // A pass of 1,100 all -128 elements is longer than any real pass, so it can saturate.
    for (int t = 0; t < 1100; t++) send(t == 0, t == 1099, {8{8'h80}}, {8{8'h80}});
    send(1, 1, {8{8'h80}}, {8{8'h80}});
    // A saturated sum must hold through terms of zero energy, which carry nothing into the high half.
    for (int t = 0; t < 1030; t++) send(t == 0, 1'b0, {8{8'h80}}, {8{8'h80}});
    for (int t = 0; t < 4; t++) send(1'b0, t == 3, '0, '0);
    repeat (10) next_cycle();
    if (checked != 3003) begin $display("ERROR %0d sums checked before reset", checked); errors++; end
    // reset in mid-pass
    send(1, 0, {8{8'h11}}, {8{8'h22}});
    send(0, 1, {8{8'h11}}, {8{8'h22}});
    rst_n <= 0;
    expected_q = {}; expected_cycle_q = {};
    repeat (3) next_cycle();
    rst_n <= 1;
    repeat (2) next_cycle();
    send(1, 1, {8{8'h80}}, {8{8'h80}});
    repeat (12) next_cycle();
    if (expected_q.size() != 0) begin $display("ERROR %0d sums missing", expected_q.size()); errors++; end
    $display("lane: %0d elements, %0d sums checked, %0d terms added one cycle after the energy register, %0d saturated sums, %0d saturated I/Q, %0d ties", elements, checked, terms_checked, saturations, saturated_parts, ties);
    if (errors == 0 && saturations > 0 && saturated_parts > 0 && terms_checked > 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
endmodule
