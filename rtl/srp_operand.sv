// Lane-field entry. The read tag follows the SRAM access for three cycles, and at
// cycle 3 we pick the station row and each lane's stream word out of the read
// captures and register them where the lane field begins. The picks are decoded a
// cycle early so that the data path is a single AND-OR level.

module srp_operand #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_group_end,
  input  logic [2:0]   issue_station,
  input  logic [1:0]   issue_group,
  input  logic         issue_stream,

  input  logic [63:0]  snap_word [5],
  input  logic [127:0] cand_word [4],

  output logic         entry_valid,
  output logic         entry_first,
  output logic         entry_last,
  output logic         entry_group_end,
  output logic [2:0]   entry_station,
  output logic [1:0]   entry_group,
  output logic         entry_stream_index,
  output logic [63:0]  entry_row,
  output logic [63:0]  entry_stream [LANES]
);

  localparam int GroupSize = LANES == 4 ? 2 : 1;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       group_end;
    logic [2:0] station;
    logic [1:0] group;
    logic       stream;
  } tag_t;

  // Tag pipeline, cycles 0 to 2
  tag_t        issue_tag;
  tag_t        tag0;
  tag_t        tag1;
  tag_t        tag2;
  logic        valid0;
  logic        valid1;
  logic        valid2;

  assign issue_tag = {issue_first, issue_last, issue_group_end, issue_station, issue_group, issue_stream};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      valid0 <= issue_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      entry_valid <= valid2;
    end
  end

  // Tags, picks and the entry registers load on every edge of the lane clock and count
  // only with their valid bits. Enables here would nest clock gates under the lane root gate.
  always_ff @(posedge clk) begin
    tag0 <= issue_tag;
    tag1 <= tag0;
  end

  // Picks for cycle 3
  logic [4:0]  station_pick;
  logic [7:0]  lane_pick [LANES];

  always_ff @(posedge clk) begin
    tag2 <= tag1;
    for (int k = 0; k < 5; k++) begin
      station_pick[k] <= tag1.station == 3'(k);
    end
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 2; s++) begin
          lane_pick[l][2 * c + s] <= int'(tag1.group) * GroupSize + l / 2 == c
                                   && (LANES == 1 ? int'(tag1.stream) : l % 2) == s;
        end
      end
    end
  end

  // Cycle 3: station row and stream words
  logic [63:0] row;
  logic [63:0] stream_word [LANES];

  always_comb begin
    row = '0;
    for (int k = 0; k < 5; k++) begin
      row |= {64{station_pick[k]}} & snap_word[k];
    end
    for (int l = 0; l < LANES; l++) begin
      stream_word[l] = '0;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 2; s++) begin
          stream_word[l] |= {64{lane_pick[l][2 * c + s]}} & cand_word[c][64 * s +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_first <= tag2.first;
    entry_last <= tag2.last;
    entry_group_end <= tag2.group_end;
    entry_station <= tag2.station;
    entry_group <= tag2.group;
    entry_stream_index <= tag2.stream;
    entry_row <= row;
    for (int l = 0; l < LANES; l++) begin
      entry_stream[l] <= stream_word[l];
    end
  end

endmodule
