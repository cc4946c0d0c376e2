// Reference decision and shared types of the Cloister-SRP testbench
package srp_tb_pkg;

  localparam int STATIONS = 5;
  localparam int CANDIDATES = 4;
  localparam int TONES = 256;
  localparam int MEMORIES = STATIONS + CANDIDATES;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERRORS = 8'h08;
  localparam logic [7:0] ADDR_LAST = 8'h0C;
  localparam logic [7:0] ADDR_LIMIT1 = 8'h10;
  localparam logic [7:0] ADDR_THRESH = 8'h20;
  localparam logic [7:0] ADDR_RANGE0 = 8'h24;
  localparam logic [7:0] ADDR_RECORDS = 8'h40;

  localparam logic [31:0] LIMIT_DEFAULT = 32'hFFFF_FFFF;
  localparam logic [31:0] THRESH_DEFAULT = 32'h0000_0000;
  localparam logic [15:0] RANGE_DEFAULT = 16'hFF00;

  // error bits
  localparam int SNAP_EARLY = 0;
  localparam int SNAP_MISSING = 1;
  localparam int SNAP_DEST = 2;
  localparam int CAND_EARLY = 3;
  localparam int CAND_MISSING = 4;

  localparam logic [1:0] STATUS_CHOSEN = 2'd0;
  localparam logic [1:0] STATUS_NONE = 2'd1;
  localparam logic [1:0] STATUS_REJECTED = 2'd2;

  typedef struct packed {
    logic [3:0][31:0] limit;
    logic [31:0]      threshold;
    logic [4:0][15:0] range;
  } config_t;

  // interference is indexed [candidate][station - 1]
  typedef struct packed {
    logic [31:0]           word;
    logic                  rejected;
    logic [3:0][31:0]      result;
    logic [3:0][31:0]      signal;
    logic [3:0][3:0][31:0] interference;
  } outcome_t;

  function automatic config_t default_config();
    config_t settings;
    for (int k = 0; k < 4; k++) settings.limit[k] = LIMIT_DEFAULT;
    settings.threshold = THRESH_DEFAULT;
    for (int k = 0; k < STATIONS; k++) settings.range[k] = RANGE_DEFAULT;
    return settings;
  endfunction

  function automatic logic [31:0] record_word(outcome_t outcome, int index);
    int candidate;
    int slot;
    candidate = index / 6;
    slot = index % 6;
    if (slot == 0) return outcome.result[candidate];
    if (slot == 1) return outcome.signal[candidate];
    return outcome.interference[candidate][slot-2];
  endfunction

  function automatic logic [7:0] record_address(int index);
    return 8'(int'(ADDR_RECORDS) + 32 * (index / 6) + 4 * (index % 6));
  endfunction

  function automatic logic [31:0] result_word(logic [7:0] tag, logic [1:0] status, logic [1:0] candidate, logic [5:0] code,
                                               logic [3:0] feasible = 4'b0);
    return {10'b0, feasible, status, code, candidate, tag};
  endfunction

  // The reference lives in a class because Verilator inlines module and
  // package functions at every call, and a decision unrolls into a very
  // large body.
  class srp_reference;

    // what the memories hold, as the bench has written them
    static logic [63:0] snap_image [STATIONS][TONES];
    static logic [127:0] cand_image [CANDIDATES][TONES];

    static function logic [15:0] power_lin(int code);
      real value;
      value = 65535.0 * $pow(10.0, real'(code - 63) / 20.0);
      // Code 43 lands exactly on a half (6553.5), so we nudge it up before
      // rounding rather than trust the last bit of $pow.
      return 16'($rtoi($floor(value + 0.5 + 1.0e-6)));
    endfunction

    static function int sat12(int value);
      if (value > 2047) return 2047;
      if (value < -2048) return -2048;
      return value;
    endfunction

    static function int signed byte_value(logic [7:0] value);
      return int'($signed(value));
    endfunction

    static function longint unsigned tone_energy(logic [63:0] row, logic [63:0] stream);
      int real_part;
      int imag_part;
      int i_value;
      int q_value;
      real_part = 0;
      imag_part = 0;
      for (int a = 0; a < 4; a++) begin
        int h_i;
        int h_q;
        int w_i;
        int w_q;
        h_i = byte_value(row[16*a +: 8]);
        h_q = byte_value(row[16*a+8 +: 8]);
        w_i = byte_value(stream[16*a +: 8]);
        w_q = byte_value(stream[16*a+8 +: 8]);
        real_part += h_i * w_i - h_q * w_q;
        imag_part += h_i * w_q + h_q * w_i;
      end
      i_value = sat12((real_part + 32) >>> 6);
      q_value = sat12((imag_part + 32) >>> 6);
      return longint'(i_value * i_value) + longint'(q_value * q_value);
    endfunction

    static function logic [31:0] sat32(longint unsigned value);
      if (value > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
      return value[31:0];
    endfunction

    // Rejection is decided on the loaded bits and ranges before the acceptance edge.
    static function bit rejects(logic [31:0] trigger, config_t settings, logic [MEMORIES-1:0] loaded);
      logic [3:0] neighbours;
      logic [3:0] candidates;
      neighbours = trigger[11:8];
      candidates = trigger[15:12];
      if (candidates == 0) return 1;
      if (!loaded[0]) return 1;
      if (settings.range[0][7:0] > settings.range[0][15:8]) return 1;
      for (int k = 1; k < STATIONS; k++) begin
        if (neighbours[k-1] && !loaded[k]) return 1;
        if (neighbours[k-1] && settings.range[k][7:0] > settings.range[k][15:8]) return 1;
      end
      for (int c = 0; c < CANDIDATES; c++) begin
        if (candidates[c] && !loaded[STATIONS+c]) return 1;
      end
      return 0;
    endfunction

    static function logic [31:0] station_sum(int station, int candidate, logic [15:0] span);
      longint unsigned total;
      total = 0;
      for (int s = 0; s < 2; s++) begin
        longint unsigned stream_sum;
        stream_sum = 0;
        for (int t = int'(span[7:0]); t <= int'(span[15:8]); t++) begin
          stream_sum = sat32(stream_sum + tone_energy(snap_image[station][t], cand_image[candidate][t][64*s +: 64]));
        end
        total += stream_sum;
      end
      return sat32(total);
    endfunction

    static function bit under_limits(int code, logic [3:0] neighbours, logic [3:0][31:0] interference,
                                        logic [3:0][31:0] limit);
      for (int k = 0; k < 4; k++) begin
        longint unsigned load;
        longint unsigned bound;
        load = longint'(power_lin(code)) * longint'(interference[k]);
        bound = longint'(limit[k]) << 16;
        if (neighbours[k] && load > bound) return 0;
      end
      return 1;
    endfunction

    static function outcome_t decide(logic [31:0] trigger, config_t settings, logic [MEMORIES-1:0] loaded,
                                        outcome_t previous);
      outcome_t outcome;
      logic [3:0] neighbours;
      logic [3:0] candidates;
      bit found;
      int best;
      int best_code;
      longint unsigned best_score;
      logic [3:0] mask;

      outcome = previous;
      outcome.rejected = 1;
      outcome.word = result_word(trigger[7:0], STATUS_REJECTED, 0, 0);
      if (rejects(trigger, settings, loaded)) return outcome;

      outcome = '0;
      neighbours = trigger[11:8];
      candidates = trigger[15:12];
      found = 0;
      best = 0;
      best_code = 0;
      best_score = 0;
      for (int c = 0; c < CANDIDATES; c++) begin
        int code;
        bit feasible;
        longint unsigned score;
        if (!candidates[c]) continue;
        outcome.signal[c] = station_sum(0, c, settings.range[0]);
        for (int k = 1; k < STATIONS; k++) begin
          if (neighbours[k-1]) outcome.interference[c][k-1] = station_sum(k, c, settings.range[k]);
        end

        // bisection from the top bit
        code = 0;
        for (int b = 5; b >= 0; b--) begin
          if (under_limits(code | (1 << b), neighbours, outcome.interference[c], settings.limit)) code |= 1 << b;
        end

        // final check, then selection
        score = longint'(power_lin(code)) * longint'(outcome.signal[c]);
        feasible = under_limits(code, neighbours, outcome.interference[c], settings.limit)
                   && score >= (longint'(settings.threshold) << 16);
        outcome.result[c] = {23'b0, feasible, 2'b0, 6'(code)};
        if (feasible && (!found || score > best_score)) begin
          found = 1;
          best = c;
          best_code = code;
          best_score = score;
        end
      end

      // feasible mask from the final checks
      for (int c = 0; c < CANDIDATES; c++) mask[c] = outcome.result[c][8];
      if (found) outcome.word = result_word(trigger[7:0], STATUS_CHOSEN, 2'(best), 6'(best_code), mask);
      else outcome.word = result_word(trigger[7:0], STATUS_NONE, 0, 0, mask);
      return outcome;
    endfunction

  endclass

endpackage
