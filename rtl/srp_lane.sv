// Projection lane. Each cycle it takes one station row and one stream of a candidate,
// forms the four-term complex dot product, rounds and saturates it to 12-bit I and Q,
// and adds I*I + Q*Q into a 32-bit saturating accumulator that restarts on the first
// tone group of a pass. Products and squares are built as partial-product rows and
// reduced in carry-save form, so that no stage holds both a multiplier array and a
// carry-propagate add. The energy's two rows are added in cycle 9, and the accumulator
// is a one-cycle 32-bit saturating add in cycle 10. Register stages are named by their
// cycle after the SRAM address.

module srp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_row,
  input  logic [63:0] in_stream,
  output logic        sum_valid,
  output logic [31:0] sum
);

  localparam int TreeWidth = 24;
  localparam int TreeDepth = 16;

  typedef logic [TreeWidth-1:0] tree_row_t;
  typedef tree_row_t [TreeDepth-1:0] tree_rows_t;
  typedef tree_row_t [1:0] tree_pair_t;
  typedef tree_row_t [7:0] product_rows_t;

  // Carry-save reduction of the first `count` rows to two rows. Every level groups
  // rows by three into full adders and passes the leftovers on, as in a Wallace tree.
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

  // Baugh-Wooley partial products of a signed 8x8 product, or of its negative. Bits
  // whose term is negative are complemented, and product_offset supplies the constant.
  function automatic logic complemented(input int i, input int j, input logic negate);
    return logic'((i == 7) ^ (j == 7)) ^ negate;
  endfunction

  function automatic product_rows_t product_rows(input logic [7:0] a, input logic [7:0] b, input logic negate);
    product_rows_t rows;
    for (int j = 0; j < 8; j++) begin
      tree_row_t row;
      row = '0;
      for (int i = 0; i < 8; i++) begin
        row[i + j] = (a[i] & b[j]) ^ complemented(i, j, negate);
      end
      rows[j] = row;
    end
    return rows;
  endfunction

  function automatic int product_offset(input logic negate);
    int offset;
    offset = 0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (complemented(i, j, negate)) begin
          offset -= 1 << (i + j);
        end
      end
    end
    return offset;
  endfunction

  // Both product offsets and the rounding constant 32 enter stage 6 as one more row.
  localparam logic [18:0] RealConstant = 19'(32 + 4 * (product_offset(1'b0) + product_offset(1'b1)));
  localparam logic [18:0] ImagConstant = 19'(32 + 8 * product_offset(1'b0));

  // Rows of a signed 12-bit square, folded so that each cross term appears once with
  // weight doubled. Cross-term rows i and i+5 do not overlap and share one row. The
  // sign terms leave a constant of 2^12 - 2^23 per square, which stage 8 adds for both
  // squares as one row of 2^13 modulo 2^24.
  function automatic tree_rows_t square_rows(input logic [11:0] x);
    tree_rows_t rows;
    rows = '0;
    for (int i = 0; i < 12; i++) begin
      rows[0][2 * i] = x[i];
    end
    for (int i = 0; i < 10; i++) begin
      tree_row_t row;
      row = rows[1 + i % 5];
      for (int j = i + 1; j < 11; j++) begin
        row[i + j + 1] = x[i] & x[j];
      end
      rows[1 + i % 5] = row;
    end
    for (int i = 0; i < 11; i++) begin
      rows[6][12 + i] = ~(x[11] & x[i]);
    end
    return rows;
  endfunction

  function automatic logic [11:0] saturate(input logic [12:0] shifted);
    if (shifted[12] != shifted[11]) begin
      return {shifted[12], {11{~shifted[12]}}};
    end
    return shifted[11:0];
  endfunction

  // Valid bits
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;
  logic stage9_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
    end else begin
      stage4_valid <= in_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
    end
  end

  // Cycle 4: operand copies
  logic [63:0] stage4_row;
  logic [63:0] stage4_stream;
  logic        stage4_first;
  logic        stage4_last;

  // The data banks of every stage load on each edge of the lane clock, and their contents
  // count only while the stage's valid bit is set. An enable would put a second clock gate
  // under the lane root gate, and that branch sets the depth of the whole tree.

  // Every lane loads the same station row, and synthesis would merge the lanes' copies
  // into one register driving the products of all lanes. keep holds one copy per lane.
  (* keep *) always_ff @(posedge clk) begin
    stage4_row <= in_row;
  end

  always_ff @(posedge clk) begin
    stage4_stream <= in_stream;
    stage4_first <= in_first;
    stage4_last <= in_last;
  end

  // Cycle 5: product pairs
  // A pair's raw partial-product bits sum to less than 2^17, so 17 bits of each row
  // hold it exactly and the sign constants are added in stage 6.
  logic [3:0][1:0][16:0] real_pair;
  logic [3:0][1:0][16:0] imag_pair;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [7:0] row_i;
      logic [7:0] row_q;
      logic [7:0] stream_i;
      logic [7:0] stream_q;
      product_rows_t first_rows;
      product_rows_t second_rows;
      tree_rows_t rows;
      tree_pair_t reduced;

      row_i = stage4_row[16 * a +: 8];
      row_q = stage4_row[16 * a + 8 +: 8];
      stream_i = stage4_stream[16 * a +: 8];
      stream_q = stage4_stream[16 * a + 8 +: 8];

      first_rows = product_rows(row_i, stream_i, 1'b0);
      second_rows = product_rows(row_q, stream_q, 1'b1);
      rows = {second_rows, first_rows};
      reduced = reduce_rows(rows, 16);
      real_pair[a] = {reduced[1][16:0], reduced[0][16:0]};

      first_rows = product_rows(row_i, stream_q, 1'b0);
      second_rows = product_rows(row_q, stream_i, 1'b0);
      rows = {second_rows, first_rows};
      reduced = reduce_rows(rows, 16);
      imag_pair[a] = {reduced[1][16:0], reduced[0][16:0]};
    end
  end

  logic [3:0][1:0][16:0] stage5_real;
  logic [3:0][1:0][16:0] stage5_imag;
  logic                  stage5_first;
  logic                  stage5_last;

  always_ff @(posedge clk) begin
    stage5_real <= real_pair;
    stage5_imag <= imag_pair;
    stage5_first <= stage4_first;
    stage5_last <= stage4_last;
  end

  // Cycle 6: four-term sums with the rounding constant, low twelve bits added
  logic [1:0][18:0] real_rows_sum;
  logic [1:0][18:0] imag_rows_sum;
  logic [12:0]      real_low;
  logic [12:0]      imag_low;

  always_comb begin
    tree_rows_t real_rows;
    tree_rows_t imag_rows;
    tree_pair_t real_reduced;
    tree_pair_t imag_reduced;

    real_rows = '0;
    imag_rows = '0;
    for (int a = 0; a < 4; a++) begin
      logic [1:0][16:0] real_antenna;
      logic [1:0][16:0] imag_antenna;
      real_antenna = stage5_real[a];
      imag_antenna = stage5_imag[a];
      real_rows[2 * a] = TreeWidth'(real_antenna[0]);
      real_rows[2 * a + 1] = TreeWidth'(real_antenna[1]);
      imag_rows[2 * a] = TreeWidth'(imag_antenna[0]);
      imag_rows[2 * a + 1] = TreeWidth'(imag_antenna[1]);
    end
    real_rows[8] = TreeWidth'(RealConstant);
    imag_rows[8] = TreeWidth'(ImagConstant);

    real_reduced = reduce_rows(real_rows, 9);
    imag_reduced = reduce_rows(imag_rows, 9);
    real_rows_sum = {real_reduced[1][18:0], real_reduced[0][18:0]};
    imag_rows_sum = {imag_reduced[1][18:0], imag_reduced[0][18:0]};
  end

  assign real_low = {1'b0, real_rows_sum[0][11:0]} + {1'b0, real_rows_sum[1][11:0]};
  assign imag_low = {1'b0, imag_rows_sum[0][11:0]} + {1'b0, imag_rows_sum[1][11:0]};

  logic [6:0]       stage6_real_low;
  logic [6:0]       stage6_imag_low;
  logic [1:0][6:0]  stage6_real_high;
  logic [1:0][6:0]  stage6_imag_high;
  logic             stage6_first;
  logic             stage6_last;

  // Bits 5:0 of the sums are dropped by the rounding shift and kept only as their carry.
  always_ff @(posedge clk) begin
    stage6_real_low <= real_low[12:6];
    stage6_imag_low <= imag_low[12:6];
    stage6_real_high <= {real_rows_sum[1][18:12], real_rows_sum[0][18:12]};
    stage6_imag_high <= {imag_rows_sum[1][18:12], imag_rows_sum[0][18:12]};
    stage6_first <= stage5_first;
    stage6_last <= stage5_last;
  end

  // Cycle 7: rounded and saturated I and Q
  logic [6:0] real_high;
  logic [6:0] imag_high;

  assign real_high = stage6_real_high[0] + stage6_real_high[1] + 7'(stage6_real_low[6]);
  assign imag_high = stage6_imag_high[0] + stage6_imag_high[1] + 7'(stage6_imag_low[6]);

  logic [11:0] stage7_real;
  logic [11:0] stage7_imag;
  logic        stage7_first;
  logic        stage7_last;

  // I, Q and the first flag are masked to 0 while stage 6 is empty, so an empty stage
  // carries zero energy and the accumulator adds 0 instead of holding on an enable.
  always_ff @(posedge clk) begin
    stage7_real <= saturate({real_high, stage6_real_low[5:0]}) & {12{stage6_valid}};
    stage7_imag <= saturate({imag_high, stage6_imag_low[5:0]}) & {12{stage6_valid}};
    stage7_first <= stage6_first & stage6_valid;
    stage7_last <= stage6_last;
  end

  // Cycle 8: I*I + Q*Q as two rows
  // The two rows sum to the energy modulo 2^24.
  tree_pair_t energy_rows;

  always_comb begin
    tree_rows_t real_square;
    tree_rows_t imag_square;
    tree_rows_t rows;

    real_square = square_rows(stage7_real);
    imag_square = square_rows(stage7_imag);
    rows = '0;
    for (int i = 0; i < 7; i++) begin
      rows[i] = real_square[i];
      rows[7 + i] = imag_square[i];
    end
    rows[14] = TreeWidth'(1 << 13);
    energy_rows = reduce_rows(rows, 15);
  end

  tree_pair_t  stage8_energy;
  logic        stage8_first;
  logic        stage8_last;

  always_ff @(posedge clk) begin
    stage8_energy <= energy_rows;
    stage8_first <= stage7_first;
    stage8_last <= stage7_last;
  end

  // Cycle 9: energy
  logic [23:0] stage9_energy;
  logic        stage9_first;
  logic        stage9_last;

  always_ff @(posedge clk) begin
    stage9_energy <= stage8_energy[0] + stage8_energy[1];
    stage9_first <= stage8_first;
    stage9_last <= stage8_last;
  end

  // Cycle 10: one-cycle 32-bit saturating accumulate
  // The energy is below 2^24, so bits 31:24 take only the carry out of bit 23, and the sum
  // saturates when that carry meets a high byte of all ones. The restart clears the sum
  // before the add.
  logic [31:0] base;
  logic [24:0] low_total;
  logic [7:0]  high_total;
  logic        clamp;

  assign base = stage9_first ? 32'd0 : sum;
  assign low_total = {1'b0, base[23:0]} + {1'b0, stage9_energy};
  assign high_total = base[31:24] + 8'(low_total[24]);
  assign clamp = low_total[24] & (&base[31:24]);

  always_ff @(posedge clk) begin
    sum <= clamp ? '1 : {high_total, low_total[23:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage9_valid & stage9_last;
    end
  end

endmodule
