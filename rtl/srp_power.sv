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

  // Step schedule. Steps 0 to 23 issue the trials of bit 5 down to bit 0, one neighbour
  // a step. A result lands three steps after its issue, just before that neighbour's
  // next turn. Steps 28 to 32 issue the final checks, and step 36 selects.
  localparam int LastTrialStep = 23;
  localparam int CodeStep = 27;
  localparam int FirstCheckStep = 28;
  localparam int SignalCheckStep = 32;
  localparam int SelectStep = 36;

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
  logic [5:0] step;
  logic [5:0] search_code [4];
  logic [5:0] final_code;
  logic       violation;
  logic [47:0] score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && step == 6'(SelectStep)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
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
    issue_slot = {1'b0, step[1:0]};
    issue_code = final_code;
    bit_index = 3'd5 - step[4:2];
    if (step <= 6'(LastTrialStep)) begin
      issue_valid = neighbours[step[1:0]];
      issue_code = search_code[step[1:0]] | (6'd1 << bit_index);
    end else if (step >= 6'(FirstCheckStep) && step <= 6'(SignalCheckStep)) begin
      issue_slot = 3'(step - 6'(FirstCheckStep));
      if (issue_slot[2]) begin
        issue_valid = 1'b1;
        issue_kind = KindSignal;
      end else begin
        issue_valid = neighbours[issue_slot[1:0]];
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

  // Multiplier, first stage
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

  // Multiplier, second stage
  logic        product_valid;
  kind_t       product_kind;
  logic [1:0]  product_slot;
  logic [5:0]  product_code;
  logic [47:0] product;

  always_ff @(posedge clk) begin
    product_kind <= rows_kind;
    product_slot <= rows_slot;
    product_code <= rows_code;
    product <= rows_sum[0] + rows_sum[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      rows_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      rows_valid <= operand_valid;
      product_valid <= rows_valid;
    end
  end

  // Compare
  logic [47:0] bound;
  logic        within_limit;
  logic        reaches_threshold;

  assign bound = {(product_kind == KindSignal) ? threshold : limit[product_slot], 16'd0};
  assign within_limit = product <= bound;
  assign reaches_threshold = product >= bound;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (start) begin
        search_code[k] <= neighbours[k] ? 6'd0 : 6'd63;
      end else if (product_valid && product_kind == KindTrial && product_slot == 2'(k) && within_limit) begin
        search_code[k] <= product_code;
      end
    end
  end

  logic [5:0] lowest_code;

  always_comb begin
    lowest_code = search_code[0];
    for (int k = 1; k < 4; k++) begin
      if (search_code[k] < lowest_code) begin
        lowest_code = search_code[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == 6'(CodeStep)) begin
      final_code <= lowest_code;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      violation <= 1'b0;
    end else if (product_valid) begin
      if (product_kind == KindLimit && !within_limit) begin
        violation <= 1'b1;
      end
      if (product_kind == KindSignal && !reaches_threshold) begin
        violation <= 1'b1;
      end
    end
  end

  // The signal check's product is valid in the step just before SelectStep, and nothing
  // issues after it, so the score can follow the product on every edge without an enable.
  always_ff @(posedge clk) begin
    score <= product;
  end

  // Selection
  logic [47:0] best_score;
  logic        select;
  logic        better;

  assign select = busy && step == 6'(SelectStep);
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
