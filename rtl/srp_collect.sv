// Result records. At the end of each pass we add the two stream sums of every
// candidate in the group, saturating at 32 bits, and write the total in place as
// that candidate's signal or interference for the station. The add is split over two
// cycles at bit 16. The pass descriptor follows the lanes' fixed latency in a short
// delay line. With one lane the two streams come from separate passes, and the first
// one waits in a register.

module srp_collect #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic [3:0]  candidates,

  input  logic        entry_group_end,
  input  logic [2:0]  entry_station,
  input  logic [1:0]  entry_group,
  input  logic        entry_stream_index,
  input  logic        sum_valid,
  input  logic [31:0] lane_sum [LANES],
  output logic [3:0]  candidate_final,

  input  logic [1:0]  power_candidate,
  output logic [31:0] power_signal,
  output logic [31:0] power_interference [4],
  input  logic        power_done,
  input  logic [1:0]  power_done_candidate,
  input  logic [5:0]  power_code,
  input  logic        power_feasible,

  output logic [5:0]  result_code [4],
  output logic        result_feasible [4],
  output logic [31:0] result_signal [4],
  output logic [31:0] result_interference [4][4]
);

  localparam int GroupSize = LANES == 4 ? 2 : 1;
  localparam int LaneLatency = 7;

  typedef struct packed {
    logic       group_end;
    logic [2:0] station;
    logic [1:0] group;
    logic       stream;
  } pass_t;

  // Pass descriptors, cycles 4 to 10
  pass_t       delay [LaneLatency];
  pass_t       pass;

  always_ff @(posedge lane_clk) begin
    delay[0] <= {entry_group_end, entry_station, entry_group, entry_stream_index};
    for (int i = 1; i < LaneLatency; i++) begin
      delay[i] <= delay[i - 1];
    end
  end

  assign pass = delay[LaneLatency - 1];

  // Stream pairs
  logic [31:0] first_sum [GroupSize];
  logic [31:0] second_sum [GroupSize];
  logic        combine;

  if (LANES == 1) begin : g_one_lane
    logic [31:0] first_stream;

    always_ff @(posedge clk) begin
      if (sum_valid && !pass.stream) begin
        first_stream <= lane_sum[0];
      end
    end

    assign first_sum[0] = first_stream;
    assign second_sum[0] = lane_sum[0];
    assign combine = sum_valid & pass.stream;
  end else begin : g_lane_pairs
    for (genvar j = 0; j < GroupSize; j++) begin : g_pair
      assign first_sum[j] = lane_sum[2 * j];
      assign second_sum[j] = lane_sum[2 * j + 1];
    end

    assign combine = sum_valid;
  end

  // Stream combine, low halves
  logic        combine_high;
  logic [16:0] low_total [GroupSize];
  logic [15:0] first_high [GroupSize];
  logic [15:0] second_high [GroupSize];
  pass_t       combine_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_high <= 1'b0;
    end else begin
      combine_high <= combine;
    end
  end

  always_ff @(posedge clk) begin
    if (combine) begin
      for (int j = 0; j < GroupSize; j++) begin
        low_total[j] <= {1'b0, first_sum[j][15:0]} + {1'b0, second_sum[j][15:0]};
        first_high[j] <= first_sum[j][31:16];
        second_high[j] <= second_sum[j][31:16];
      end
      combine_pass <= pass;
    end
  end

  // Stream combine, high halves and saturation
  logic [31:0] combined [GroupSize];

  for (genvar j = 0; j < GroupSize; j++) begin : g_high
    logic [16:0] high_total;

    assign high_total = {1'b0, first_high[j]} + {1'b0, second_high[j]} + 17'(low_total[j][16]);
    assign combined[j] = high_total[16] ? '1 : {high_total[15:0], low_total[j][15:0]};
  end

  logic        store;
  logic [31:0] store_value [GroupSize];
  logic        store_group_end;
  logic [2:0]  store_station;
  logic [1:0]  store_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
    end else begin
      store <= combine_high;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_high) begin
      for (int j = 0; j < GroupSize; j++) begin
        store_value[j] <= combined[j];
      end
      store_group_end <= combine_pass.group_end;
      store_station <= combine_pass.station;
      store_group <= combine_pass.group;
    end
  end

  // Records
  logic [3:0]  store_candidate;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      store_candidate[c] = store && candidates[c] && int'(store_group) == c / GroupSize;
    end
  end

  assign candidate_final = store_candidate & {4{store_group_end}};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int c = 0; c < 4; c++) begin
        result_code[c] <= '0;
        result_feasible[c] <= 1'b0;
        result_signal[c] <= '0;
        for (int k = 0; k < 4; k++) begin
          result_interference[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (store_candidate[c] && store_station == 3'd0) begin
          result_signal[c] <= store_value[c % GroupSize];
        end
        for (int k = 0; k < 4; k++) begin
          if (store_candidate[c] && store_station == 3'(k + 1)) begin
            result_interference[c][k] <= store_value[c % GroupSize];
          end
        end
        if (power_done && power_done_candidate == 2'(c)) begin
          result_code[c] <= power_code;
          result_feasible[c] <= power_feasible;
        end
      end
    end
  end

  // Sums of the candidate under power control
  assign power_signal = result_signal[power_candidate];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      power_interference[k] = result_interference[power_candidate][k];
    end
  end

endmodule
