module segment_detector (
  input clk,
  input rst_n,
  input start,
  input [1:0] subchannel,
  input [15:0] index,
  input warm,
  input settled,
  input floor_hold,
  input [23:0] power,
  input [6:0] quantized_power,
  input [23:0] old_power,
  input [6:0] old_quantized_power,
  input [9:0] stf_magnitude,
  input [11:0] stf_sum,
  input [2:0] old_run,
  input [11:0] ltf_magnitude,
  input [11:0] old_ltf_magnitude,
  input [3:0] sub_enable,
  input pd_enable,
  input ed_enable,
  input [8:0] ed_offset,
  input [7:0] ed_hyst,
  input [7:0] pd_offset,
  input [8:0] stf_norm,
  input [2:0] stf_run,
  input [8:0] ltf_norm,
  input [8:0] ltf_window,
  input [7:0] end_drop,
  input [7:0] end_margin,
  input [3:0] floor_rise,
  input [12:0] hold_limit,
  output [2:0] run,
  output [15:0] shifts,
  output [35:0] floors,
  output [3:0] detecting,
  output [3:0] energy,
  output [3:0] searching,
  output event_stf,
  output event_ltf,
  output event_energy_start,
  output event_energy_end,
  output event_detect_end,
  output [1:0] event_subchannel,
  output [15:0] event_index,
  output [15:0] event_ltf_index,
  output [12:0] event_ltf_metric,
  output [23:0] event_power
);

  // 16 log2 with a 4-bit mantissa
  function [4:0] leading_one;
    input [29:0] value;
    integer b;
    begin
      leading_one = 5'd0;
      for (b = 1; b < 30; b = b + 1)
        if (value[b])
          leading_one = b[4:0];
    end
  endfunction

  function [3:0] mantissa;
    input [29:0] value;
    input [4:0] exponent;
    reg [33:0] scaled;
    begin
      scaled = {value, 4'b0000} >> exponent;
      mantissa = scaled[3:0];
    end
  endfunction

  function [3:0] quantizer_shift;
    input [8:0] floor;
    reg [8:0] excess;
    begin
      excess = floor - 9'd120;
      if (floor < 9'd120)
        quantizer_shift = 4'd0;
      else if (excess[8:5] > 4'd11)
        quantizer_shift = 4'd11;
      else
        quantizer_shift = excess[8:5];
    end
  endfunction

  // smallest value whose level is at least the given one; above the 12-bit range it is 2^13 - 1
  function [12:0] level_floor;
    input [9:0] level;
    reg [4:0] exponent;
    reg [33:0] scaled;
    begin
      exponent = level[8:4];
      scaled = ({29'd0, 1'b1, level[3:0]} << exponent) + 34'd15;
      if (level == 10'd0)
        level_floor = 13'd0;
      else if (level[9] || exponent > 5'd11)
        level_floor = 13'h1fff;
      else
        level_floor = scaled[16:4];
    end
  endfunction

  reg [21:1] active;

  always @(posedge clk) begin
    if (!rst_n)
      active <= 21'd0;
    else
      active <= {active[20:1], start};
  end

  // sample context, relayed at offset 12 to cover offsets 13 to 24
  reg [1:0] sub_early;
  reg [15:0] index_early;
  reg warm_early;
  reg settled_early;
  reg hold_early;
  reg [1:0] sub_late;
  reg [15:0] index_late;
  reg warm_late;
  reg settled_late;
  reg hold_late;

  always @(posedge clk) begin
    if (!rst_n) begin
      sub_early <= 2'd0;
      index_early <= 16'd0;
      warm_early <= 1'b0;
      settled_early <= 1'b0;
      hold_early <= 1'b0;
      sub_late <= 2'd0;
      index_late <= 16'd0;
      warm_late <= 1'b0;
      settled_late <= 1'b0;
      hold_late <= 1'b0;
    end else begin
      if (start) begin
        sub_early <= subchannel;
        index_early <= index;
        warm_early <= warm;
        settled_early <= settled;
        hold_early <= floor_hold;
      end
      if (active[12]) begin
        sub_late <= sub_early;
        index_late <= index_early;
        warm_late <= warm_early;
        settled_late <= settled_early;
        hold_late <= hold_early;
      end
    end
  end

  // window powers of each subchannel, running sums over 64 samples
  wire [119:0] window_all;
  wire [51:0] qwindow_all;
  wire [29:0] window_late = window_all[30*sub_late +: 30];
  wire [12:0] qwindow_late = qwindow_all[13*sub_late +: 13];
  reg [24:0] power_change;
  reg [7:0] qpower_change;
  reg [29:0] window_old;
  reg [12:0] qwindow_old;

  always @(posedge clk) begin
    if (active[12]) begin
      power_change <= {1'b0, power} - {1'b0, old_power};
      qpower_change <= {1'b0, quantized_power} - {1'b0, old_quantized_power};
      window_old <= window_all[30*sub_early +: 30];
      qwindow_old <= qwindow_all[13*sub_early +: 13];
    end
  end

  wire [29:0] window_next = window_old + {{5{power_change[24]}}, power_change};
  wire [12:0] qwindow_next = qwindow_old + {{5{qpower_change[7]}}, qpower_change};

  genvar owner;
  generate
    for (owner = 0; owner < 4; owner = owner + 1) begin : windows
      reg [29:0] window;
      reg [12:0] qwindow;

      always @(posedge clk) begin
        if (!rst_n) begin
          window <= 30'd0;
          qwindow <= 13'd0;
        end else if (active[13] & (sub_late == owner)) begin
          window <= window_next;
          qwindow <= qwindow_next;
        end
      end

      assign window_all[30*owner +: 30] = window;
      assign qwindow_all[13*owner +: 13] = qwindow;
    end
  endgenerate

  // levels
  reg [11:0] stf_total;
  reg [4:0] stf_exponent;
  reg [4:0] window_exponent;
  reg [4:0] qwindow_exponent;
  reg [8:0] stf_level;
  reg [8:0] window_level;
  reg [8:0] qwindow_level;

  always @(posedge clk) begin
    if (active[14]) begin
      window_exponent <= leading_one(window_late);
      qwindow_exponent <= leading_one({17'd0, qwindow_late});
    end
    if (active[15]) begin
      window_level <= {window_exponent, mantissa(window_late, window_exponent)};
      qwindow_level <= {qwindow_exponent, mantissa({17'd0, qwindow_late}, qwindow_exponent)};
      stf_total <= {2'b00, stf_magnitude} + stf_sum;
    end
    if (active[16])
      stf_exponent <= leading_one({18'd0, stf_total});
    if (active[17])
      stf_level <= {stf_exponent, mantissa({18'd0, stf_total}, stf_exponent)};
  end

  // per-subchannel state, one record each
  localparam FLOOR = 0;
  localparam SHIFT = 9;
  localparam HOLD_COUNT = 13;
  localparam HELD = 26;
  localparam DETECTING = 27;
  localparam SEARCHING = 28;
  localparam ENERGY = 29;
  localparam DETECT_LEVEL = 30;
  localparam LTF_PEAK = 39;
  localparam COUNT = 51;
  localparam BEST = 60;
  localparam AGE = 73;
  localparam HAVE = 77;
  localparam RECORD = 78;
  localparam [RECORD-1:0] RECORD_RESET = {1'b0, 4'd0, 13'd0, 9'd0, 12'd0, 9'd0, 1'b0, 1'b0, 1'b0, 1'b0, 13'd0, 4'd11, 9'd511};

  wire [4*RECORD-1:0] records;
  wire [RECORD-1:0] record_now = records[RECORD*sub_late +: RECORD];
  reg [RECORD-1:0] record_held;
  wire [8:0] floor_now = record_now[FLOOR +: 9];
  wire [8:0] detect_level_now = record_now[DETECT_LEVEL +: 9];

  // The record of this sample's subchannel changes only at its decision, so
  // its floor is taken a cycle early, which keeps the record select off the
  // comparisons.
  reg [8:0] floor_late;

  always @(posedge clk) begin
    if (active[15])
      floor_late <= floor_now;
  end

  // threshold comparisons
  wire [9:0] stf_need = {1'b0, qwindow_level} + {1'b0, stf_norm};
  wire [9:0] pd_need = {1'b0, floor_now} + {2'b00, pd_offset};
  wire [9:0] ed_level = {1'b0, floor_late} + {1'b0, ed_offset};
  wire [9:0] ed_low = {1'b0, window_level} + {2'b00, ed_hyst};
  wire preamble = ({stf_level, 1'b0} >= stf_need) & ({1'b0, window_level} >= pd_need);
  wire [2:0] run_next = preamble ? ((old_run == 3'd7) ? 3'd7 : old_run + 3'd1) : 3'd0;

  reg preamble_reg;
  reg [2:0] run_reg;
  reg ed_high_reg;
  reg ed_low_reg;
  reg signed [10:0] end_drop_level;
  reg [9:0] end_floor_level;
  reg fall_reg;
  reg [9:0] rise_sum;
  reg [9:0] ltf_level_need;

  always @(posedge clk) begin
    if (active[18]) begin
      preamble_reg <= preamble;
      run_reg <= run_next;
    end
    if (active[16]) begin
      ed_high_reg <= ({1'b0, window_level} >= ed_level);
      ed_low_reg <= (ed_low < ed_level);
      end_drop_level <= $signed({2'b00, detect_level_now}) - $signed({3'b000, end_drop});
      end_floor_level <= {1'b0, floor_late} + {2'b00, end_margin};
      fall_reg <= (window_level < floor_late);
      rise_sum <= {1'b0, floor_late} + {6'd0, floor_rise};
      ltf_level_need <= ({1'b0, qwindow_level} + {1'b0, ltf_norm} + 10'd1) >> 1;
    end
  end

  wire signed [10:0] end_floor_signed = $signed({1'b0, end_floor_level});
  wire signed [10:0] end_level = (end_drop_level > end_floor_signed) ? end_drop_level : end_floor_signed;
  wire [8:0] rise_value = (rise_sum < {1'b0, window_level}) ? rise_sum[8:0] : window_level;

  reg end_reg;
  reg [8:0] rise_reg;
  reg [3:0] shift_fall;
  reg [3:0] shift_rise;
  reg [12:0] ltf_floor;

  always @(posedge clk) begin
    if (active[17]) begin
      end_reg <= ($signed({2'b00, window_level}) < end_level);
      rise_reg <= rise_value;
      shift_fall <= quantizer_shift(window_level);
      ltf_floor <= level_floor(ltf_level_need);
    end
    if (active[18])
      shift_rise <= quantizer_shift(rise_reg);
  end

  // LTF peak pair
  wire [11:0] ltf_peak_now = record_now[LTF_PEAK +: 12];
  wire [12:0] best_now = record_now[BEST +: 13];
  reg [11:0] pair_low;
  reg [12:0] pair_sum;
  reg [11:0] peak_next;
  reg balanced_reg;
  reg above_reg;
  reg better_reg;
  reg window_open_reg;
  reg age_full_reg;
  reg hold_long_reg;
  reg [15:0] ltf_index_reg;
  reg [23:0] power_reg;
  reg stf_ready;
  reg energy_ready;
  reg evaluation_reg;

  always @(posedge clk) begin
    if (active[19]) begin
      pair_low <= (ltf_magnitude < old_ltf_magnitude) ? ltf_magnitude : old_ltf_magnitude;
      pair_sum <= {1'b0, ltf_magnitude} + {1'b0, old_ltf_magnitude};
      peak_next <= (ltf_magnitude > ltf_peak_now) ? ltf_magnitude : ltf_peak_now;
    end
    if (active[20]) begin
      balanced_reg <= ({pair_low, 2'b00} + {2'b00, pair_low}) >= {1'b0, peak_next, 2'b00};
      above_reg <= ({1'b0, pair_low} >= ltf_floor);
      better_reg <= (pair_sum > best_now);
      window_open_reg <= (record_now[COUNT +: 9] < ltf_window);
      age_full_reg <= (record_now[AGE +: 4] == 4'd7);
      hold_long_reg <= (record_now[HOLD_COUNT +: 13] >= hold_limit);
      record_held <= record_now;
      stf_ready <= pd_enable & settled_late & sub_enable[sub_late] & preamble_reg & (run_reg >= stf_run);
      energy_ready <= ed_enable & settled_late & sub_enable[sub_late] & ed_high_reg;
      evaluation_reg <= warm_late & (index_late[3:0] == 4'd15);
      // the best pair is 8 samples old when reported, and its first long symbol began 127 samples before it
      ltf_index_reg <= index_late - 16'd135;
      power_reg <= window_late[29:6];
    end
  end

  // decisions
  wire decide = active[21];
  wire [1:0] k = sub_late;
  wire detecting_now = record_held[DETECTING];
  wire searching_now = record_held[SEARCHING];
  wire energy_now = record_held[ENERGY];
  wire have_now = record_held[HAVE];
  wire [3:0] age_now = record_held[AGE +: 4];
  wire [8:0] count_now = record_held[COUNT +: 9];
  wire [12:0] hold_count_now = record_held[HOLD_COUNT +: 13];
  wire evaluation = evaluation_reg;

  wire stf_found = ~detecting_now & stf_ready;
  wire window_open = window_open_reg;
  wire candidate = searching_now & window_open & balanced_reg & above_reg & better_reg;
  wire have_next = have_now | candidate;
  wire ltf_found = searching_now & ~candidate & have_now & age_full_reg;
  wire search_lapsed = searching_now & ~have_next & ~window_open;
  wire energy_start = evaluation & ~energy_now & energy_ready;
  wire energy_end = evaluation & energy_now & ed_low_reg;
  wire detect_end = evaluation & detecting_now & end_reg;
  wire held_next = record_held[HELD] | detecting_now | hold_late;
  wire rise_ok = ~held_next | hold_long_reg;

  reg [RECORD-1:0] record_next;

  always @* begin
    record_next = record_held;

    if (stf_found) begin
      record_next[DETECTING] = 1'b1;
      record_next[SEARCHING] = 1'b1;
      record_next[DETECT_LEVEL +: 9] = window_level;
      record_next[COUNT +: 9] = 9'd0;
      record_next[LTF_PEAK +: 12] = 12'd0;
      record_next[BEST +: 13] = 13'd0;
      record_next[AGE +: 4] = 4'd0;
      record_next[HAVE] = 1'b0;
    end

    if (searching_now) begin
      record_next[LTF_PEAK +: 12] = peak_next;
      if (candidate) begin
        record_next[BEST +: 13] = pair_sum;
        record_next[AGE +: 4] = 4'd0;
        record_next[HAVE] = 1'b1;
      end else if (have_now) begin
        record_next[AGE +: 4] = age_now + 4'd1;
      end
      if (count_now != 9'd511)
        record_next[COUNT +: 9] = count_now + 9'd1;
      if (ltf_found | search_lapsed)
        record_next[SEARCHING] = 1'b0;
    end

    if (detect_end) begin
      record_next[DETECTING] = 1'b0;
      record_next[SEARCHING] = 1'b0;
    end

    if (energy_start)
      record_next[ENERGY] = 1'b1;
    else if (energy_end)
      record_next[ENERGY] = 1'b0;

    // floor: falls at once, rises while not held or after a long hold
    if (evaluation) begin
      if (fall_reg) begin
        record_next[FLOOR +: 9] = window_level;
        record_next[SHIFT +: 4] = shift_fall;
      end else if (rise_ok) begin
        record_next[FLOOR +: 9] = rise_reg;
        record_next[SHIFT +: 4] = shift_rise;
      end
      if (~held_next)
        record_next[HOLD_COUNT +: 13] = 13'd0;
      else if (hold_count_now != 13'h1fff)
        record_next[HOLD_COUNT +: 13] = hold_count_now + 13'd1;
      record_next[HELD] = 1'b0;
    end else begin
      record_next[HELD] = held_next;
    end
  end

  genvar sub;
  generate
    for (sub = 0; sub < 4; sub = sub + 1) begin : subchannels
      reg [RECORD-1:0] record;

      always @(posedge clk) begin
        if (!rst_n)
          record <= RECORD_RESET;
        else if (decide & (k == sub))
          record <= record_next;
      end

      assign records[RECORD*sub +: RECORD] = record;
      assign shifts[4*sub +: 4] = record[SHIFT +: 4];
      assign floors[9*sub +: 9] = record[FLOOR +: 9];
      assign detecting[sub] = record[DETECTING];
      assign energy[sub] = record[ENERGY];
      assign searching[sub] = record[SEARCHING];
    end
  endgenerate

  assign run = run_reg;

  assign event_stf = decide & stf_found;
  assign event_ltf = decide & ltf_found;
  assign event_energy_start = decide & energy_start;
  assign event_energy_end = decide & energy_end;
  assign event_detect_end = decide & detect_end;
  assign event_subchannel = k;
  assign event_index = index_late;
  assign event_ltf_index = ltf_index_reg;
  assign event_ltf_metric = record_held[BEST +: 13];
  assign event_power = power_reg;

endmodule
