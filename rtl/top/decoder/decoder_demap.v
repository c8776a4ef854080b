module decoder_demap (
  input clk,
  input rst_n,
  input start,
  output push,
  output [2:0] push_value,
  output done,
  output [13:0] mul_a_re,
  output [13:0] mul_a_im,
  output [13:0] mul_b_re,
  output [13:0] mul_b_im,
  output mul_conj,
  output mul_issue,
  input [28:0] mul_re,
  input [28:0] mul_im,
  output pilot_clear,
  output pilot_add,
  output pilot_subtract,
  output pilot_halve,
  input [33:0] pilot_re,
  input [33:0] pilot_im,
  output read,
  output [5:0] read_address,
  input [27:0] ce_rdata,
  input [27:0] sym_rdata
);

  localparam IDLE = 3'd0;
  localparam PILOTS = 3'd1;
  localparam SCALE = 3'd2;
  localparam ENERGY = 3'd3;
  localparam DATA = 3'd4;

  reg [2:0] state;
  reg [5:0] item;
  reg [3:0] wait_count;
  reg [1:0] phase;
  reg [5:0] pushed;
  reg finished;

  wire [5:0] map_address;
  wire map_negative;

  decoder_carrier_map u_map (
    .item(item),
    .buffer_address(map_address),
    .negative(map_negative)
  );

  wire pilot_read = (state == PILOTS) && (item[5:2] == 4'd12) && !phase[0];
  wire data_read = (state == DATA) && (item < 6'd48) && (phase == 2'd0);
  wire issue = pilot_read || data_read;

  // the buffers hold their read data until the next read, two or four cycles on,
  // so the multiplier takes Y and H straight from them
  reg tag_read;
  reg tag_negative;
  reg tag_pilot;
  reg z_issue;
  reg z_negative;
  reg z_pilot;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_read <= 1'b0;
      z_issue <= 1'b0;
    end else begin
      tag_read <= issue;
      z_issue <= tag_read;
    end
  end

  always @(posedge clk) begin
    tag_negative <= map_negative;
    tag_pilot <= pilot_read;
    if (tag_read) begin
      z_negative <= tag_negative;
      z_pilot <= tag_pilot;
    end
  end

  // pilot sum, in the shared sum register, normalized to 14 bits with at least two places of shift
  reg [4:0] shift;
  reg [4:0] z_back;
  reg [4:0] z_back_negative;
  reg [4:0] z_back_pilot;
  wire fits_re = (pilot_re[33:13] == {21{pilot_re[33]}});
  wire fits_im = (pilot_im[33:13] == {21{pilot_im[33]}});
  wire scale_more = (shift < 5'd2) || !fits_re || !fits_im;
  wire pilot_back = z_back[4] && z_back_pilot[4];

  always @(posedge clk) begin
    if (!rst_n) begin
      z_back <= 5'd0;
    end else begin
      z_back <= {z_back[3:0], z_issue};
    end
  end

  always @(posedge clk) begin
    z_back_negative <= {z_back_negative[3:0], z_negative};
    z_back_pilot <= {z_back_pilot[3:0], z_pilot};
  end

  assign pilot_clear = start;
  assign pilot_add = !start && pilot_back && !z_back_negative[4];
  assign pilot_subtract = !start && pilot_back && z_back_negative[4];
  assign pilot_halve = !start && !pilot_back && (state == SCALE) && scale_more;

  always @(posedge clk) begin
    if (start)
      shift <= 5'd0;
    else if (pilot_halve)
      shift <= shift + 5'd1;
  end

  // data: sign, shift by (shift - 2) and limit, then the soft product
  reg signed [28:0] signed_re;
  reg signed [28:0] signed_im;
  reg [13:0] z_re;
  reg [13:0] z_im;
  reg z_ready;
  reg [3:0] z_wait;
  wire soft_issue = z_wait[3];
  wire data_back = z_back[4] && !z_back_pilot[4];
  wire [4:0] data_shift = shift - 5'd2;
  wire signed [28:0] moved_re = signed_re >>> data_shift;
  wire signed [28:0] moved_im = signed_im >>> data_shift;
  wire [13:0] limited_re = (moved_re > 29'sd8191) ? 14'h1FFF : (moved_re < -29'sd8192) ? 14'h2000 : moved_re[13:0];
  wire [13:0] limited_im = (moved_im > 29'sd8191) ? 14'h1FFF : (moved_im < -29'sd8192) ? 14'h2000 : moved_im[13:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      z_ready <= 1'b0;
      z_wait <= 4'd0;
    end else begin
      z_ready <= data_back;
      z_wait <= {z_wait[2:0], z_ready};
    end
  end

  always @(posedge clk) begin
    if (data_back) begin
      signed_re <= z_back_negative[4] ? -mul_re : mul_re;
      signed_im <= z_back_negative[4] ? -mul_im : mul_im;
    end
    if (z_ready) begin
      z_re <= limited_re;
      z_im <= limited_im;
    end
  end

  wire energy_issue = (state == ENERGY) && (wait_count == 4'd0);

  assign mul_a_re = z_issue ? sym_rdata[27:14] : (soft_issue ? z_re : (energy_issue ? pilot_re[13:0] : 14'd0));
  assign mul_a_im = z_issue ? sym_rdata[13:0] : (soft_issue ? z_im : (energy_issue ? pilot_im[13:0] : 14'd0));
  assign mul_b_re = z_issue ? ce_rdata[27:14] : ((soft_issue || energy_issue) ? pilot_re[13:0] : 14'd0);
  assign mul_b_im = z_issue ? ce_rdata[13:0] : ((soft_issue || energy_issue) ? pilot_im[13:0] : 14'd0);
  assign mul_conj = z_issue || soft_issue || energy_issue;
  assign mul_issue = z_issue || soft_issue || energy_issue;

  // thresholds of the soft levels: 6 |u| against E and 5E, and 2 |u| against E,
  // which is the same test as 6 |u| against 3E
  reg [4:0] soft_back;
  reg [27:0] energy;
  reg [27:0] magnitude;
  reg magnitude_negative;
  reg magnitude_ready;
  reg level_ready;
  reg [2:0] level_value;
  wire [28:0] soft_magnitude = mul_re[28] ? -mul_re : mul_re;

  always @(posedge clk) begin
    if (!rst_n) begin
      soft_back <= 5'd0;
      magnitude_ready <= 1'b0;
      level_ready <= 1'b0;
    end else begin
      soft_back <= {soft_back[3:0], soft_issue};
      magnitude_ready <= soft_back[4];
      level_ready <= magnitude_ready;
    end
  end

  always @(posedge clk) begin
    if ((state == ENERGY) && (wait_count == 4'd5)) begin
      energy <= mul_re[27:0];
    end
    if (soft_back[4]) begin
      magnitude <= soft_magnitude[27:0];
      magnitude_negative <= mul_re[28];
    end
  end

  // 6 |u| and 5E are formed where they are compared, since the magnitude holds for
  // four cycles; magnitude_ready only holds the push at its place in the timeline
  wire [30:0] scaled = {1'b0, magnitude, 2'd0} + {2'd0, magnitude, 1'b0};
  wire [29:0] energy5 = {2'd0, energy} + {energy, 2'd0};
  wire [1:0] level = (scaled >= {1'b0, energy5}) ? 2'd3 : ({magnitude, 1'b0} >= {1'b0, energy}) ? 2'd2 : (scaled >= {3'd0, energy}) ? 2'd1 : 2'd0;
  wire [2:0] positive_level = {1'b0, level};

  always @(posedge clk) begin
    if (level_ready)
      level_value <= magnitude_negative ? -positive_level : positive_level;
  end

  reg push_reg;

  always @(posedge clk) begin
    if (!rst_n)
      push_reg <= 1'b0;
    else
      push_reg <= level_ready;
  end

  // sequencing
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      item <= 6'd0;
      phase <= 2'd0;
      wait_count <= 4'd0;
      pushed <= 6'd0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (push_reg)
        pushed <= pushed + 6'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PILOTS;
            item <= 6'd48;
            phase <= 2'd0;
            wait_count <= 4'd0;
          end
        end
        PILOTS: begin
          phase[0] <= !phase[0];
          if (item[5:2] == 4'd12) begin
            if (phase[0])
              item <= item + 6'd1;
          end else begin
            wait_count <= wait_count + 4'd1;
            if (wait_count == 4'd8) begin
              state <= SCALE;
              wait_count <= 4'd0;
            end
          end
        end
        SCALE: begin
          if (!scale_more)
            state <= ENERGY;
        end
        ENERGY: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd5) begin
            state <= DATA;
            item <= 6'd0;
            phase <= 2'd0;
            pushed <= 6'd0;
          end
        end
        DATA: begin
          phase <= phase + 2'd1;
          if ((phase == 2'd3) && (item < 6'd48))
            item <= item + 6'd1;
          if (push_reg && (pushed == 6'd47)) begin
            state <= IDLE;
            finished <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read = issue;
  assign read_address = map_address;
  assign push = push_reg;
  assign push_value = level_value;
  assign done = finished;

endmodule
