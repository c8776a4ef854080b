module hb4_engine (
  input clk,
  input rst_n,
  input in_valid,
  input in_upper,
  input signed [13:0] in_plus_i,
  input signed [13:0] in_plus_q,
  input signed [13:0] in_minus_i,
  input signed [13:0] in_minus_q,
  output reg sub_valid,
  output reg [1:0] sub_index,
  output reg signed [11:0] sub_i,
  output reg signed [11:0] sub_q,
  output reg bank0_ce,
  output reg bank0_we,
  output reg [5:0] bank0_addr,
  output reg [27:0] bank0_wdata,
  input [27:0] bank0_rdata,
  output reg bank1_ce,
  output reg bank1_we,
  output reg [5:0] bank1_addr,
  output reg [27:0] bank1_wdata,
  input [27:0] bank1_rdata
);

  // taps 0 to 18 of 39 and the centre tap 19, scaled by 2^17
  localparam signed [17:0] TAP0 = -18'sd112;
  localparam signed [17:0] TAP2 = 18'sd257;
  localparam signed [17:0] TAP4 = -18'sd531;
  localparam signed [17:0] TAP6 = 18'sd975;
  localparam signed [17:0] TAP8 = -18'sd1661;
  localparam signed [17:0] TAP10 = 18'sd2703;
  localparam signed [17:0] TAP12 = -18'sd4326;
  localparam signed [17:0] TAP14 = 18'sd7101;
  localparam signed [17:0] TAP16 = -18'sd13129;
  localparam signed [17:0] TAP18 = 18'sd41456;
  localparam signed [17:0] TAP19 = 18'sd65536;
  localparam signed [32:0] ROUND = 33'sd131072;

  // tap of each symmetric pair, the center tap last
  function signed [17:0] pair_tap;
    input [3:0] pair;
    begin
      case (pair)
        4'd0: pair_tap = TAP0;
        4'd1: pair_tap = TAP2;
        4'd2: pair_tap = TAP4;
        4'd3: pair_tap = TAP6;
        4'd4: pair_tap = TAP8;
        4'd5: pair_tap = TAP10;
        4'd6: pair_tap = TAP12;
        4'd7: pair_tap = TAP14;
        4'd8: pair_tap = TAP16;
        4'd9: pair_tap = TAP18;
        default: pair_tap = TAP19;
      endcase
    end
  endfunction

  integer n;

  // The flops take the reset a cycle late from this register, which keeps
  // rst_n off the long paths.
  reg delayed_reset_n;

  always @(posedge clk) begin
    delayed_reset_n <= rst_n;
  end

  // lower half (contexts 0 and 1) arrives first, upper half (2 and 3) next
  reg odd;
  wire take_even_lower = in_valid & ~in_upper & ~odd;
  wire take_even_upper = in_valid & in_upper & ~odd;
  wire take_odd_lower = in_valid & ~in_upper & odd;
  wire take_odd_upper = in_valid & in_upper & odd;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      odd <= 1'b0;
    else if (in_valid & in_upper)
      odd <= ~odd;
  end

  // even sample count modulo 20, and saturated at 20 for masking
  reg [4:0] ring;
  reg [4:0] filled;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      ring <= 5'd0;
      filled <= 5'd0;
    end else if (take_even_lower) begin
      ring <= (ring == 5'd19) ? 5'd0 : ring + 5'd1;
      if (filled != 5'd20)
        filled <= filled + 5'd1;
    end
  end

  // Odd samples are held until the next even batch and then written to the
  // banks with it, because a later odd sample can arrive before the slot.
  reg signed [13:0] odd_i [0:3];
  reg signed [13:0] odd_q [0:3];
  reg signed [13:0] pending_i [0:3];
  reg signed [13:0] pending_q [0:3];
  reg signed [13:0] pending_odd_i [0:3];
  reg signed [13:0] pending_odd_q [0:3];

  always @(posedge clk) begin
    if (take_odd_lower) begin
      odd_i[0] <= in_plus_i;
      odd_q[0] <= in_plus_q;
      odd_i[1] <= in_minus_i;
      odd_q[1] <= in_minus_q;
    end
    if (take_odd_upper) begin
      odd_i[2] <= in_plus_i;
      odd_q[2] <= in_plus_q;
      odd_i[3] <= in_minus_i;
      odd_q[3] <= in_minus_q;
    end
  end

  always @(posedge clk) begin
    if (take_even_lower) begin
      pending_i[0] <= in_plus_i;
      pending_q[0] <= in_plus_q;
      pending_i[1] <= in_minus_i;
      pending_q[1] <= in_minus_q;
      for (n = 0; n < 4; n = n + 1) begin
        pending_odd_i[n] <= odd_i[n];
        pending_odd_q[n] <= odd_q[n];
      end
    end
    if (take_even_upper) begin
      pending_i[2] <= in_plus_i;
      pending_q[2] <= in_plus_q;
      pending_i[3] <= in_minus_i;
      pending_q[3] <= in_minus_q;
    end
  end

  // slot sequencer: cycle 0 writes, cycles 1 to 10 read pairs, 11 reads
  // the centre sample
  reg start;
  reg run;
  reg [1:0] slot;
  reg [3:0] cycle;
  reg next_run;
  reg [1:0] next_slot;
  reg [3:0] next_cycle;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      start <= 1'b0;
    else
      start <= take_even_lower;
  end

  always @(*) begin
    next_run = run;
    next_slot = slot;
    next_cycle = cycle;
    if (start) begin
      next_run = 1'b1;
      next_slot = 2'd0;
      next_cycle = 4'd0;
    end else if (run) begin
      if (cycle == 4'd11) begin
        next_cycle = 4'd0;
        if (slot == 2'd3)
          next_run = 1'b0;
        else
          next_slot = slot + 2'd1;
      end else begin
        next_cycle = cycle + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      run <= 1'b0;
      slot <= 2'd0;
      cycle <= 4'd0;
    end else begin
      run <= next_run;
      slot <= next_slot;
      cycle <= next_cycle;
    end
  end

  // bank commands for the next cycle. With ring = m + 1 (mod 20), pair j
  // reads even samples ring - j and ring + 1 + j, which always sit in
  // different banks. Odd sample o sits in bank o mod 2 at word 10 + (o mod
  // 10) / 2: cycle 0 writes o = m - 1 beside the even write and cycle 11
  // reads o = m - 9. Samples never written are masked, so the banks need no
  // clearing.
  wire next_write = next_run & (next_cycle == 4'd0);
  wire next_read = next_run & (next_cycle != 4'd0) & (next_cycle != 4'd11);
  wire next_centre = next_run & (next_cycle == 4'd11);
  wire [3:0] next_pair = next_cycle - 4'd1;
  wire [4:0] write_index = (ring == 5'd0) ? 5'd19 : ring - 5'd1;
  wire [4:0] near_index = (ring >= {1'b0, next_pair}) ? ring - {1'b0, next_pair} : ring + 5'd20 - {1'b0, next_pair};
  wire [5:0] far_sum = {1'b0, ring} + 6'd1 + {2'b00, next_pair};
  wire [4:0] far_index = (far_sum >= 6'd20) ? far_sum[4:0] - 5'd20 : far_sum[4:0];
  wire near_used = (next_pair != 4'd0);
  wire near_valid = near_used & ({1'b0, next_pair} <= filled);
  wire far_valid = ((5'd18 - {1'b0, next_pair}) < filled);
  wire [3:0] ring_tens = (ring >= 5'd10) ? ring[3:0] - 4'd10 : ring[3:0];
  wire [3:0] odd_write_tens = (ring_tens >= 4'd2) ? ring_tens - 4'd2 : ring_tens + 4'd8;
  wire [3:0] odd_write_word = 4'd10 + {1'b0, odd_write_tens[3:1]};
  wire [3:0] odd_read_word = 4'd10 + {1'b0, ring_tens[3:1]};
  wire odd_bank = ring[0];
  wire odd_write = next_write & (filled >= 5'd2);
  wire centre_valid = (filled >= 5'd10);
  wire [27:0] write_data = {pending_i[next_slot], pending_q[next_slot]};
  wire [27:0] odd_data = {pending_odd_i[next_slot], pending_odd_q[next_slot]};

  // the enables take both resets, so that the banks are idle from the first
  // cycle of a reset
  always @(posedge clk) begin
    if (!rst_n) begin
      bank0_ce <= 1'b0;
      bank0_we <= 1'b0;
      bank1_ce <= 1'b0;
      bank1_we <= 1'b0;
    end else if (!delayed_reset_n) begin
      bank0_ce <= 1'b0;
      bank0_we <= 1'b0;
      bank1_ce <= 1'b0;
      bank1_we <= 1'b0;
    end else begin
      bank0_ce <= (next_write & (~write_index[0] | odd_write)) | (next_read & (~far_index[0] | near_used)) | (next_centre & ~odd_bank);
      bank0_we <= next_write & (~write_index[0] | odd_write);
      bank1_ce <= (next_write & (write_index[0] | odd_write)) | (next_read & (far_index[0] | near_used)) | (next_centre & odd_bank);
      bank1_we <= next_write & (write_index[0] | odd_write);
    end
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      bank0_addr <= 6'd0;
      bank0_wdata <= 28'd0;
      bank1_addr <= 6'd0;
      bank1_wdata <= 28'd0;
    end else begin
      if (next_write) begin
        bank0_addr <= write_index[0] ? {next_slot, odd_write_word} : {next_slot, write_index[4:1]};
        bank1_addr <= write_index[0] ? {next_slot, write_index[4:1]} : {next_slot, odd_write_word};
        bank0_wdata <= write_index[0] ? odd_data : write_data;
        bank1_wdata <= write_index[0] ? write_data : odd_data;
      end else if (next_read) begin
        bank0_addr <= far_index[0] ? {next_slot, near_index[4:1]} : {next_slot, far_index[4:1]};
        bank1_addr <= far_index[0] ? {next_slot, far_index[4:1]} : {next_slot, near_index[4:1]};
      end else if (next_centre) begin
        bank0_addr <= {next_slot, odd_read_word};
        bank1_addr <= {next_slot, odd_read_word};
      end
    end
  end

  // read pipeline
  reg issue_read;
  reg issue_write;
  reg [3:0] issue_pair;
  reg [1:0] issue_slot;
  reg issue_mask0;
  reg issue_mask1;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      issue_read <= 1'b0;
      issue_write <= 1'b0;
      issue_pair <= 4'd0;
      issue_slot <= 2'd0;
      issue_mask0 <= 1'b0;
      issue_mask1 <= 1'b0;
    end else begin
      issue_read <= next_read | next_centre;
      issue_write <= next_write;
      issue_pair <= next_pair;
      issue_slot <= next_slot;
      issue_mask0 <= (next_read & (far_index[0] ? near_valid : far_valid)) | (next_centre & ~odd_bank & centre_valid);
      issue_mask1 <= (next_read & (far_index[0] ? far_valid : near_valid)) | (next_centre & odd_bank & centre_valid);
    end
  end

  reg macro_read;
  reg [3:0] macro_pair;
  reg [1:0] macro_slot;
  reg macro_mask0;
  reg macro_mask1;
  reg data_read;
  reg [3:0] data_pair;
  reg [1:0] data_slot;
  reg data_mask0;
  reg data_mask1;
  reg [27:0] data0;
  reg [27:0] data1;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      macro_read <= 1'b0;
      data_read <= 1'b0;
    end else begin
      macro_read <= issue_read;
      data_read <= macro_read;
    end
  end

  always @(posedge clk) begin
    macro_pair <= issue_pair;
    macro_slot <= issue_slot;
    macro_mask0 <= issue_mask0;
    macro_mask1 <= issue_mask1;
    data_pair <= macro_pair;
    data_slot <= macro_slot;
    data_mask0 <= macro_mask0;
    data_mask1 <= macro_mask1;
    data0 <= bank0_rdata;
    data1 <= bank1_rdata;
  end

  wire signed [13:0] data0_i = data_mask0 ? data0[27:14] : 14'sd0;
  wire signed [13:0] data0_q = data_mask0 ? data0[13:0] : 14'sd0;
  wire signed [13:0] data1_i = data_mask1 ? data1[27:14] : 14'sd0;
  wire signed [13:0] data1_q = data_mask1 ? data1[13:0] : 14'sd0;

  reg sum_read;
  reg [3:0] sum_pair;
  reg [1:0] sum_slot;
  reg signed [14:0] pair_sum_i;
  reg signed [14:0] pair_sum_q;
  reg signed [17:0] tap;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      sum_read <= 1'b0;
    else
      sum_read <= data_read;
  end

  always @(posedge clk) begin
    sum_pair <= data_pair;
    sum_slot <= data_slot;
    pair_sum_i <= data0_i + data1_i;
    pair_sum_q <= data0_q + data1_q;
    tap <= pair_tap(data_pair);
  end

  // The Q multiplier takes its own copy of the tap, which halves the load on
  // each tap bit. It loads only with a read, which keeps synthesis from
  // merging it with the first, and products without a read are not used.
  reg signed [17:0] tap_q;

  always @(posedge clk) begin
    if (data_read)
      tap_q <= pair_tap(data_pair);
  end

  wire signed [32:0] product_i;
  wire signed [32:0] product_q;

  sliced_multiplier u_multiply_i (
    .clk(clk),
    .operand(pair_sum_i),
    .coefficient(tap),
    .product(product_i)
  );

  sliced_multiplier u_multiply_q (
    .clk(clk),
    .operand(pair_sum_q),
    .coefficient(tap_q),
    .product(product_q)
  );

  reg multiply_read;
  reg [3:0] multiply_pair;
  reg [1:0] multiply_slot;
  reg product_read;
  reg [3:0] product_pair;
  reg [1:0] product_slot;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      multiply_read <= 1'b0;
      product_read <= 1'b0;
    end else begin
      multiply_read <= sum_read;
      product_read <= multiply_read;
    end
  end

  always @(posedge clk) begin
    multiply_pair <= sum_pair;
    multiply_slot <= sum_slot;
    product_pair <= multiply_pair;
    product_slot <= multiply_slot;
  end

  // The accumulator returns to the rounding term with the centre product,
  // which ends every slot, so the next slot's first pair starts without a
  // select in front of the adder.
  reg signed [32:0] accumulator_i;
  reg signed [32:0] accumulator_q;
  reg signed [32:0] partial_i [0:3];
  reg signed [32:0] partial_q [0:3];
  wire signed [32:0] next_accumulator_i = accumulator_i + product_i;
  wire signed [32:0] next_accumulator_q = accumulator_q + product_q;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      accumulator_i <= ROUND;
      accumulator_q <= ROUND;
    end else if (product_read) begin
      if (product_pair == 4'd10) begin
        accumulator_i <= ROUND;
        accumulator_q <= ROUND;
      end else begin
        accumulator_i <= next_accumulator_i;
        accumulator_q <= next_accumulator_q;
      end
    end
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      for (n = 0; n < 4; n = n + 1) begin
        partial_i[n] <= ROUND;
        partial_q[n] <= ROUND;
      end
    end else if (product_read & (product_pair == 4'd10)) begin
      partial_i[product_slot] <= next_accumulator_i;
      partial_q[product_slot] <= next_accumulator_q;
    end
  end

  // output step
  reg final_product_valid;
  reg [1:0] final_product_slot;
  reg signed [31:0] final_product_i;
  reg signed [31:0] final_product_q;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      final_product_valid <= 1'b0;
    else
      final_product_valid <= issue_write;
  end

  always @(posedge clk) begin
    final_product_slot <= issue_slot;
    final_product_i <= pending_i[issue_slot] * TAP0;
    final_product_q <= pending_q[issue_slot] * TAP0;
  end

  reg final_sum_valid;
  reg [1:0] final_sum_slot;
  reg signed [32:0] final_sum_i;
  reg signed [32:0] final_sum_q;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      final_sum_valid <= 1'b0;
    else
      final_sum_valid <= final_product_valid;
  end

  always @(posedge clk) begin
    final_sum_slot <= final_product_slot;
    final_sum_i <= partial_i[final_product_slot] + final_product_i;
    final_sum_q <= partial_q[final_product_slot] + final_product_q;
  end

  // round and saturate to 12 bits
  wire fits_i = (final_sum_i[32:29] == 4'b0000) | (final_sum_i[32:29] == 4'b1111);
  wire fits_q = (final_sum_q[32:29] == 4'b0000) | (final_sum_q[32:29] == 4'b1111);

  // The output flops take rst_n as well, so the ports clear from the first
  // cycle of a reset with no gate between the flops and the ports.
  always @(posedge clk) begin
    if (!rst_n | !delayed_reset_n) begin
      sub_valid <= 1'b0;
      sub_index <= 2'd0;
      sub_i <= 12'sd0;
      sub_q <= 12'sd0;
    end else begin
      sub_valid <= final_sum_valid;
      if (final_sum_valid) begin
        sub_index <= final_sum_slot;
        sub_i <= fits_i ? final_sum_i[29:18] : (final_sum_i[32] ? -12'sd2048 : 12'sd2047);
        sub_q <= fits_q ? final_sum_q[29:18] : (final_sum_q[32] ? -12'sd2048 : 12'sd2047);
      end
    end
  end

endmodule
