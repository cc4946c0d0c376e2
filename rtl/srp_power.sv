// Power control and candidate selection. For one candidate at a time we search the
// 6-bit power code by bisection, check the final code against every limit and the SINR
// threshold, and keep the feasible candidate with the largest LIN[p] x S. The search
// runs one bisection per active neighbour, interleaved on a shared 16x32 multiplier so
// that each neighbour's next trial issues as its last result lands, and the code is the
// smallest of the four. The trial check is monotonic in the code, so this gives the
// same code as one bisection over all neighbours together.

module srp_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [1:0]  candidate,
  input  logic [3:0]  neighbours,
  input  logic [31:0] signal,
  input  logic [31:0] interference [4],
  input  logic [31:0] limit [4],
  input  logic [31:0] threshold,
  output logic        busy,
  output logic        done,
  output logic [1:0]  done_candidate,
  output logic [5:0]  code,
  output logic        feasible,
  output logic        best_valid,
  output logic [1:0]  best_candidate,
  output logic [5:0]  best_code
);

  // Schedule in rounds of five steps, one slot a step: neighbours 0 to 3, then the signal.
  // A result lands four steps after its issue, just before that slot's next turn. Rounds
  // 0 to 5 issue the trials of bit 5 down to bit 0 and leave the signal slot idle, the
  // code is taken at the end of round 6, round 7 issues the final checks, and the last
  // step of round 8 selects.
  localparam int Slots = 5;
  localparam int TrialRounds = 6;
  localparam int CodeRound = 6;
  localparam int CheckRound = 7;
  localparam int SelectRound = 8;

  typedef enum logic [1:0] {
    KindTrial,
    KindLimit,
    KindSignal
  } kind_t;

  localparam int TreeWidth = 48;
  localparam int TreeDepth = 16;

  typedef logic [TreeWidth-1:0] tree_row_t;
  typedef tree_row_t [TreeDepth-1:0] tree_rows_t;
  typedef tree_row_t [1:0] tree_pair_t;

  // Carry-save reduction of the first `count` rows to two rows, Wallace style
  function automatic tree_pair_t reduce_rows(input tree_rows_t rows_in, input int count);
    tree_rows_t rows;
    tree_rows_t next;
    int remaining;
    int filled;
    rows = rows_in;
    remaining = count;
    while (remaining > 2) begin
      next = '0;
      filled = 0;
      for (int i = 0; i + 2 < remaining; i += 3) begin
        next[filled] = rows[i] ^ rows[i + 1] ^ rows[i + 2];
        next[filled + 1] = ((rows[i] & rows[i + 1]) | (rows[i] & rows[i + 2]) | (rows[i + 1] & rows[i + 2])) << 1;
        filled += 2;
      end
      for (int i = remaining - remaining % 3; i < remaining; i++) begin
        next[filled] = rows[i];
        filled += 1;
      end
      rows = next;
      remaining = filled;
    end
    return {rows[1], rows[0]};
  endfunction

  // Sequencing
  logic [2:0] phase;
  logic [3:0] round;
  logic       round_end;
  logic [5:0] search_code [4];
  logic [5:0] final_code;
  logic       violation;
  logic [47:0] score;

  assign round_end = phase == 3'(Slots - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && round == 4'(SelectRound) && round_end) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= '0;
      round <= '0;
    end else if (busy && round_end) begin
      phase <= '0;
      round <= round + 4'd1;
    end else if (busy) begin
      phase <= phase + 3'd1;
    end
  end

  // Issue
  logic        issue_valid;
  kind_t       issue_kind;
  logic [2:0]  issue_slot;
  logic [5:0]  issue_code;
  logic [31:0] issue_value;
  logic [15:0] issue_lin;

  always_comb begin
    logic [2:0] bit_index;

    issue_valid = 1'b0;
    issue_kind = KindTrial;
    issue_slot = phase;
    issue_code = final_code;
    bit_index = 3'd5 - round[2:0];
    if (round < 4'(TrialRounds)) begin
      issue_valid = !phase[2] && neighbours[phase[1:0]];
      issue_code = search_code[phase[1:0]] | (6'd1 << bit_index);
    end else if (round == 4'(CheckRound)) begin
      if (phase[2]) begin
        issue_valid = 1'b1;
        issue_kind = KindSignal;
      end else begin
        issue_valid = neighbours[phase[1:0]];
        issue_kind = KindLimit;
      end
    end
    issue_valid &= busy;
    issue_value = issue_slot[2] ? signal : interference[issue_slot[1:0]];
  end

  srp_power_table table_rom (
    .code (issue_code),
    .lin  (issue_lin)
  );

  // Multiplier operands
  logic        operand_valid;
  kind_t       operand_kind;
  logic [1:0]  operand_slot;
  logic [5:0]  operand_code;
  logic [15:0] operand_lin;
  logic [31:0] operand_value;

  // The multiplier banks load on every edge of the power clock and count only with their
  // valid bits. Enables here would nest clock gates under the power root gate.
  always_ff @(posedge clk) begin
    operand_kind <= issue_kind;
    operand_slot <= issue_slot[1:0];
    operand_code <= issue_code;
    operand_lin <= issue_lin;
    operand_value <= issue_value;
  end

  // Partial products and carry-save tree
  logic [1:0][47:0] product_rows;

  always_comb begin
    tree_rows_t rows;
    for (int i = 0; i < 16; i++) begin
      rows[i] = TreeWidth'(operand_value & {32{operand_lin[i]}}) << i;
    end
    product_rows = reduce_rows(rows, 16);
  end

  logic             rows_valid;
  kind_t            rows_kind;
  logic [1:0]       rows_slot;
  logic [5:0]       rows_code;
  logic [1:0][47:0] rows_sum;

  always_ff @(posedge clk) begin
    rows_kind <= operand_kind;
    rows_slot <= operand_slot;
    rows_code <= operand_code;
    rows_sum <= product_rows;
  end

  // Final add, block sums
  // The rows are added by a carry-select adder of 12-bit blocks. Every block above the
  // lowest is summed here for both carry-ins, and in the next cycle the carries only
  // select, so no carry runs through more than one block.
  localparam int Block = 12;
  localparam int Blocks = TreeWidth / Block;

  logic           sums_valid;
  kind_t          sums_kind;
  logic [1:0]     sums_slot;
  logic [5:0]     sums_code;
  logic [Block:0] low_sum;
  logic [Block:0] block_sum [1:Blocks-1][2];

  always_ff @(posedge clk) begin
    sums_kind <= rows_kind;
    sums_slot <= rows_slot;
    sums_code <= rows_code;
    low_sum <= (Block+1)'(rows_sum[0][Block-1:0]) + (Block+1)'(rows_sum[1][Block-1:0]);
    for (int j = 1; j < Blocks; j++) begin
      for (int carry = 0; carry < 2; carry++) begin
        block_sum[j][carry] <= (Block+1)'(rows_sum[0][j*Block +: Block]) + (Block+1)'(rows_sum[1][j*Block +: Block])
                             + (Block+1)'(carry);
      end
    end
  end

  // Final add, carry select
  // The bound and the check that the product feeds are decoded here as well, to keep the
  // slot out of the compare.
  logic [47:0] selected_sum;
  logic [3:0]  trial_check;
  logic        limit_check;
  logic        signal_check;
  logic [5:0]  product_code;
  logic [47:0] product;
  logic [31:0] bound_value;

  always_comb begin
    logic carry;

    carry = low_sum[Block];
    selected_sum[Block-1:0] = low_sum[Block-1:0];
    for (int j = 1; j < Blocks; j++) begin
      selected_sum[j*Block +: Block] = block_sum[j][carry][Block-1:0];
      carry = block_sum[j][carry][Block];
    end
  end

  always_ff @(posedge clk) begin
    product_code <= sums_code;
    product <= selected_sum;
    bound_value <= (sums_kind == KindSignal) ? threshold : limit[sums_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      rows_valid <= 1'b0;
      sums_valid <= 1'b0;
      trial_check <= '0;
      limit_check <= 1'b0;
      signal_check <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      rows_valid <= operand_valid;
      sums_valid <= rows_valid;
      for (int k = 0; k < 4; k++) begin
        trial_check[k] <= sums_valid && sums_kind == KindTrial && sums_slot == 2'(k);
      end
      limit_check <= sums_valid && sums_kind == KindLimit;
      signal_check <= sums_valid && sums_kind == KindSignal;
    end
  end

  // Compare
  logic [47:0] bound;
  logic        within_limit;
  logic        reaches_threshold;

  assign bound = {bound_value, 16'd0};
  assign within_limit = product <= bound;
  assign reaches_threshold = product >= bound;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (start) begin
        search_code[k] <= neighbours[k] ? 6'd0 : 6'd63;
      end else if (trial_check[k] && within_limit) begin
        search_code[k] <= product_code;
      end
    end
  end

  // Smallest search code
  logic [5:0] lower_code [2];
  logic [5:0] lowest_code;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lower_code[h] = (search_code[2*h+1] < search_code[2*h]) ? search_code[2*h+1] : search_code[2*h];
    end
    lowest_code = (lower_code[1] < lower_code[0]) ? lower_code[1] : lower_code[0];
  end

  always_ff @(posedge clk) begin
    if (busy && round == 4'(CodeRound) && round_end) begin
      final_code <= lowest_code;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      violation <= 1'b0;
    end else begin
      if (limit_check && !within_limit) begin
        violation <= 1'b1;
      end
      if (signal_check && !reaches_threshold) begin
        violation <= 1'b1;
      end
    end
  end

  // The signal check's product is valid in the step just before selection, and nothing
  // issues after it, so the score can follow the product on every edge without an enable.
  always_ff @(posedge clk) begin
    score <= product;
  end

  // Selection
  logic [47:0] best_score;
  logic        select;
  logic        better;

  assign select = busy && round == 4'(SelectRound) && round_end;
  assign better = !best_valid || score > best_score || (score == best_score && candidate < best_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      done <= select;
      if (clear) begin
        best_valid <= 1'b0;
      end else if (select && !violation) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      done_candidate <= candidate;
      feasible <= !violation;
    end
    if (select && !violation && better && !clear) begin
      best_candidate <= candidate;
      best_code <= final_code;
      best_score <= score;
    end
  end

  assign code = final_code;

endmodule
