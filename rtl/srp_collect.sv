// Result records. At the end of each pass we add the two stream sums of every
// candidate in the group, saturating at 32 bits, and write the total in place as
// that candidate's signal or interference for the station. The pass descriptor
// follows the lanes' fixed latency in a short delay line. With one lane the two
// streams come from separate passes, and the first one waits in a register.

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
  localparam int LaneLatency = 6;

  typedef struct packed {
    logic       group_end;
    logic [2:0] station;
    logic [1:0] group;
    logic       stream;
  } pass_t;

  // Pass descriptors, cycles 4 to 9
  pass_t       delay [LaneLatency];
  pass_t       pass;

  always_ff @(posedge lane_clk) begin
    delay[0] <= {entry_group_end, entry_station, entry_group, entry_stream_index};
    for (int i = 1; i < LaneLatency; i++) begin
      delay[i] <= delay[i - 1];
    end
  end

  assign pass = delay[LaneLatency - 1];

  // Stream combine
  logic [31:0] combined [GroupSize];
  logic        combine;

  if (LANES == 1) begin : g_one_lane
    logic [31:0] first_stream;
    logic [32:0] total;

    always_ff @(posedge clk) begin
      if (sum_valid && !pass.stream) begin
        first_stream <= lane_sum[0];
      end
    end

    assign total = {1'b0, first_stream} + {1'b0, lane_sum[0]};
    assign combined[0] = total[32] ? '1 : total[31:0];
    assign combine = sum_valid & pass.stream;
  end else begin : g_lane_pairs
    for (genvar j = 0; j < GroupSize; j++) begin : g_pair
      logic [32:0] total;

      assign total = {1'b0, lane_sum[2 * j]} + {1'b0, lane_sum[2 * j + 1]};
      assign combined[j] = total[32] ? '1 : total[31:0];
    end

    assign combine = sum_valid;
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
      store <= combine;
    end
  end

  always_ff @(posedge clk) begin
    if (combine) begin
      for (int j = 0; j < GroupSize; j++) begin
        store_value[j] <= combined[j];
      end
      store_group_end <= pass.group_end;
      store_station <= pass.station;
      store_group <= pass.group;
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
