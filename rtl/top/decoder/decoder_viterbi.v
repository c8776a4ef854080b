module decoder_viterbi (
  input clk,
  input rst_n,
  input push,
  input [2:0] push_value,
  input start,
  output done,
  output [23:0] bits,
  output surv_we,
  output [5:0] surv_waddr,
  output [63:0] surv_wdata,
  output surv_re,
  output [5:0] surv_raddr,
  input [63:0] surv_rdata
);

  localparam IDLE = 2'd0;
  localparam RUN = 2'd1;
  localparam BEST = 2'd2;
  localparam TRACE = 2'd3;

  // path metrics live in the survivor memory: words 48-55 and 56-63 alternate by step
  localparam AREA_A = 3'd6;
  localparam AREA_B = 3'd7;

  reg [1:0] state;
  reg [4:0] step;
  reg [3:0] cycle;
  reg finished;

  // soft values: pairs written to words 24 to 47 while the demapper runs, since the
  // memory is idle then; the pair of a step is read in the last cycle of the step before
  reg [4:0] soft_pair;
  reg soft_second;
  reg [2:0] soft_first;
  wire soft_write = push && soft_second;
  wire [5:0] soft_waddr = 6'd24 + {1'b0, soft_pair};

  always @(posedge clk) begin
    if (!rst_n || start) begin
      soft_pair <= 5'd0;
      soft_second <= 1'b0;
    end else if (push) begin
      soft_second <= !soft_second;
      if (soft_second)
        soft_pair <= soft_pair + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (push && !soft_second)
      soft_first <= push_value;
  end

  reg [2:0] soft_a;
  reg [2:0] soft_b;

  always @(posedge clk) begin
    if ((state == RUN) && (cycle == 4'd0)) begin
      soft_a <= surv_rdata[2:0];
      soft_b <= surv_rdata[5:3];
    end
  end

  // branch metrics for the four output pairs: distance of each soft value from +-3
  wire signed [3:0] value_a = {soft_a[2], soft_a};
  wire signed [3:0] value_b = {soft_b[2], soft_b};
  wire [3:0] distance_a0 = 4'd3 + value_a;
  wire [3:0] distance_a1 = 4'd3 - value_a;
  wire [3:0] distance_b0 = 4'd3 + value_b;
  wire [3:0] distance_b1 = 4'd3 - value_b;

  wire [3:0] branch [0:3];

  assign branch[0] = distance_a0 + distance_b0;
  assign branch[1] = distance_a0 + distance_b1;
  assign branch[2] = distance_a1 + distance_b0;
  assign branch[3] = distance_a1 + distance_b1;

  // reads: eight metric words a step, then the final area, then the survivors
  reg [4:0] trace_step;
  reg [1:0] trace_phase;
  wire run_read = (state == RUN) && (step != 5'd24) && (cycle < 4'd8);
  wire soft_read = ((state == IDLE) && start) || ((state == RUN) && (step < 5'd23) && (cycle == 4'd8));
  wire best_read = (state == BEST) && (cycle < 4'd8);
  wire trace_read = (state == TRACE) && (trace_phase == 2'd0);
  wire [2:0] source_area = step[0] ? AREA_B : AREA_A;
  wire [4:0] soft_step = (state == RUN) ? step + 5'd1 : 5'd0;
  wire [5:0] soft_raddr = 6'd24 + {1'b0, soft_step};

  assign surv_re = run_read || soft_read || best_read || trace_read;
  assign surv_raddr = trace_read ? {1'b0, trace_step} : (best_read ? {AREA_A, cycle[2:0]} : (soft_read ? soft_raddr : {source_area, cycle[2:0]}));

  reg tag_valid;
  reg tag_initial;
  reg tag_best;
  reg [2:0] tag_block;
  reg tag_target_a;
  reg [63:0] metric_word;
  reg word_valid;
  reg word_best;
  reg [2:0] word_block;
  reg word_target_a;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      tag_valid <= run_read || best_read;
      word_valid <= tag_valid;
    end
  end

  // the first step starts from fixed metrics, the others from the memory
  always @(posedge clk) begin
    tag_initial <= (step == 5'd0);
    tag_best <= best_read;
    tag_block <= cycle[2:0];
    tag_target_a <= step[0];
    word_best <= tag_best;
    word_block <= tag_block;
    word_target_a <= tag_target_a;
    if (tag_valid && tag_initial)
      metric_word <= (tag_block == 3'd0) ? {{7{8'd64}}, 8'd0} : {8{8'd64}};
    else if (tag_valid)
      metric_word <= surv_rdata;
  end

  // add-compare-select on one metric word: four butterflies
  wire [1:0] block_parity = {word_block[2] ^ word_block[1] ^ word_block[0], word_block[1] ^ word_block[0]};
  wire [31:0] new_low;
  wire [31:0] new_high;
  wire [3:0] decide_low;
  wire [3:0] decide_high;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_acs
      wire out_a = block_parity[0] ^ lane[0];
      wire out_b = block_parity[1];
      wire [1:0] same_pair = {out_a, out_b};
      wire [1:0] flip_pair = {!out_a, !out_b};

      decoder_acs u_acs (
        .metric_even(metric_word[16*lane+7:16*lane]),
        .metric_odd(metric_word[16*lane+15:16*lane+8]),
        .branch_same(branch[same_pair]),
        .branch_flip(branch[flip_pair]),
        .metric_low(new_low[8*lane+7:8*lane]),
        .metric_high(new_high[8*lane+7:8*lane]),
        .decision_low(decide_low[lane]),
        .decision_high(decide_high[lane])
      );
    end
  endgenerate

  reg [31:0] acs_low;
  reg [31:0] acs_high;
  reg [3:0] acs_decide_low;
  reg [3:0] acs_decide_high;
  reg acs_valid;
  reg [2:0] acs_block;
  reg acs_target_a;

  always @(posedge clk) begin
    if (!rst_n)
      acs_valid <= 1'b0;
    else
      acs_valid <= word_valid && !word_best;
  end

  always @(posedge clk) begin
    acs_low <= new_low;
    acs_high <= new_high;
    acs_decide_low <= decide_low;
    acs_decide_high <= decide_high;
    acs_block <= word_block;
    acs_target_a <= word_target_a;
  end

  // new words: block h from old blocks 2h and 2h+1, block h+4 one cycle later, while
  // hold_high still has block 2h
  reg [31:0] hold_low;
  reg [31:0] hold_high;
  reg [31:0] pending_high;
  reg pending_write;
  reg [5:0] pending_address;
  reg [63:0] decisions;
  reg [1:0] survivor_step;
  reg [4:0] survivor_count;

  wire block_write = acs_valid && acs_block[0];
  wire [2:0] target_area = acs_target_a ? AREA_A : AREA_B;
  wire [1:0] new_block = acs_block[2:1];

  always @(posedge clk) begin
    if (acs_valid && !acs_block[0]) begin
      hold_low <= acs_low;
      hold_high <= acs_high;
    end
    if (block_write) begin
      pending_high <= acs_high;
      pending_address <= {target_area, 1'b1, new_block};
    end
  end

  // one enable a block, not a variable part-select: Verilator misreads the
  // shift that Yosys writes for such a select, so sign-off would simulate a
  // different design
  genvar block;
  generate
    for (block = 0; block < 8; block = block + 1) begin : decision_blocks
      always @(posedge clk) begin
        if (acs_valid && (acs_block == block)) begin
          decisions[4*block +: 4] <= acs_decide_low;
          decisions[32 + 4*block +: 4] <= acs_decide_high;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      pending_write <= 1'b0;
      survivor_step <= 2'd0;
      survivor_count <= 5'd0;
    end else begin
      pending_write <= block_write;
      survivor_step <= {survivor_step[0], acs_valid && (acs_block == 3'd7)};
      if (survivor_step[1])
        survivor_count <= survivor_count + 5'd1;
    end
  end

  wire survivor_write = survivor_step[1];

  assign surv_we = block_write || pending_write || survivor_write || soft_write;
  assign surv_waddr = block_write ? {target_area, 1'b0, new_block} : (pending_write ? pending_address : (soft_write ? soft_waddr : {1'b0, survivor_count}));
  assign surv_wdata = block_write ? {acs_low, hold_low} : (pending_write ? {pending_high, hold_high} : (soft_write ? {58'd0, push_value, soft_first} : decisions));

  // best final state: a tree over each word, lower state wins a tie; its last two
  // levels take one cycle
  reg [7:0] level1_metric [0:3];
  reg [5:0] level1_state [0:3];
  wire [7:0] level2_metric [0:1];
  wire [5:0] level2_state [0:1];
  reg [7:0] level3_metric;
  reg [5:0] level3_state;
  reg [7:0] best_metric;
  reg [5:0] best_state;
  reg [1:0] best_valid;
  integer pair;

  function less;
    input [7:0] left;
    input [7:0] right;
    reg [7:0] difference;
    begin
      difference = left - right;
      less = difference[7];
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      best_valid <= 2'd0;
    else
      best_valid <= {best_valid[0], word_valid && word_best};
  end

  always @(posedge clk) begin
    for (pair = 0; pair < 4; pair = pair + 1) begin
      if (less(metric_word[16*pair+15 -: 8], metric_word[16*pair+7 -: 8])) begin
        level1_metric[pair] <= metric_word[16*pair+15 -: 8];
        level1_state[pair] <= {word_block, pair[1:0], 1'b1};
      end else begin
        level1_metric[pair] <= metric_word[16*pair+7 -: 8];
        level1_state[pair] <= {word_block, pair[1:0], 1'b0};
      end
    end
  end

  wire first_pair_upper = less(level1_metric[1], level1_metric[0]);
  wire second_pair_upper = less(level1_metric[3], level1_metric[2]);

  assign level2_metric[0] = first_pair_upper ? level1_metric[1] : level1_metric[0];
  assign level2_state[0] = first_pair_upper ? level1_state[1] : level1_state[0];
  assign level2_metric[1] = second_pair_upper ? level1_metric[3] : level1_metric[2];
  assign level2_state[1] = second_pair_upper ? level1_state[3] : level1_state[2];

  always @(posedge clk) begin
    if (less(level2_metric[1], level2_metric[0])) begin
      level3_metric <= level2_metric[1];
      level3_state <= level2_state[1];
    end else begin
      level3_metric <= level2_metric[0];
      level3_state <= level2_state[0];
    end
  end

  reg first_word;

  always @(posedge clk) begin
    if (state != BEST) begin
      first_word <= 1'b1;
    end else if (best_valid[1]) begin
      first_word <= 1'b0;
      if (first_word || less(level3_metric, best_metric)) begin
        best_metric <= level3_metric;
        best_state <= level3_state;
      end
    end
  end

  // traceback from the best state, three cycles a step; the read data holds
  // until the next read, so the word is used straight from the memory
  reg [5:0] trace_state;
  reg [23:0] decoded;

  // sequencing
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      cycle <= 4'd0;
      trace_step <= 5'd0;
      trace_phase <= 2'd0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            step <= 5'd0;
            cycle <= 4'd0;
          end
        end
        RUN: begin
          if (cycle == 4'd8) begin
            cycle <= 4'd0;
            step <= step + 5'd1;
          end else begin
            cycle <= cycle + 4'd1;
          end
          if ((step == 5'd24) && (cycle == 4'd4)) begin
            state <= BEST;
            cycle <= 4'd0;
          end
        end
        BEST: begin
          cycle <= cycle + 4'd1;
          if (cycle == 4'd13) begin
            state <= TRACE;
            trace_step <= 5'd23;
            trace_phase <= 2'd0;
          end
        end
        default: begin
          if (trace_phase == 2'd2) begin
            trace_phase <= 2'd0;
            trace_step <= trace_step - 5'd1;
            if (trace_step == 5'd0) begin
              state <= IDLE;
              finished <= 1'b1;
            end
          end else begin
            trace_phase <= trace_phase + 2'd1;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((state == BEST) && (cycle == 4'd13))
      trace_state <= best_state;
    else if ((state == TRACE) && (trace_phase == 2'd2)) begin
      trace_state <= {trace_state[4:0], surv_rdata[trace_state]};
      decoded[trace_step] <= trace_state[5];
    end
  end

  assign done = finished;
  assign bits = decoded;

endmodule
