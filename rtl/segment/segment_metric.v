module segment_metric (
  input clk,
  input rst_n,
  input access_reset_n,
  input start,
  input [1:0] subchannel,
  input [15:0] index,
  input warm,
  input [23:0] power,
  input [6:0] quantized_power,
  input [9:0] stf_magnitude,
  input [2:0] run,
  input [11:0] ltf_magnitude,
  output [23:0] old_power,
  output [6:0] old_quantized_power,
  output [11:0] stf_sum,
  output [2:0] old_run,
  output [11:0] old_ltf_magnitude,
  output ram_ce,
  output ram_we,
  output [7:0] ram_addr,
  output [63:0] ram_wdata,
  input [63:0] ram_rdata
);

  reg [19:1] active;
  reg [1:0] sub_early;
  reg [5:0] index_early;
  reg warm_early;
  reg [1:0] sub_late;
  reg [5:0] index_late;
  reg warm_late;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 19'd0;
      sub_early <= 2'd0;
      index_early <= 6'd0;
      warm_early <= 1'b0;
      sub_late <= 2'd0;
      index_late <= 6'd0;
      warm_late <= 1'b0;
    end else begin
      active <= {active[18:1], start};
      if (start) begin
        sub_early <= subchannel;
        index_early <= index[5:0];
        warm_early <= warm;
      end
      if (active[12]) begin
        sub_late <= sub_early;
        index_late <= index_early;
        warm_late <= warm_early;
      end
    end
  end

  // reads of samples n - 64, n - 48, n - 32, n - 16 at offsets 9 to 12, write of
  // sample n at offset 20, all within 12 cycles so that the next sample never collides
  reg access_ce;
  reg access_we;
  reg [7:0] access_addr;

  always @(posedge clk) begin
    if (!rst_n)
      access_addr <= 8'd0;
    else if (active[8])
      access_addr <= {sub_early, index_early};
    else if (active[9] | active[10] | active[11])
      access_addr[5:0] <= access_addr[5:0] + 6'd16;
    else if (active[19])
      access_addr <= {sub_late, index_late};
  end

  // The enables also take the partition's reset as it comes, since the rest
  // of the back end takes it a cycle late, so that the SRAM is idle from the
  // first cycle of a reset.
  always @(posedge clk) begin
    if (!access_reset_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end else if (!rst_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end else if (active[8] | active[9] | active[10] | active[11]) begin
      access_ce <= 1'b1;
      access_we <= 1'b0;
    end else if (active[19]) begin
      access_ce <= 1'b1;
      access_we <= 1'b1;
    end else begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end
  end

  // word: [9:0] STF magnitude, [21:10] LTF magnitude, [45:22] power,
  // [52:46] quantized power, [55:53] run
  reg [30:0] power_hold;

  always @(posedge clk) begin
    if (active[12])
      power_hold <= {quantized_power, power};
  end

  assign ram_ce = access_ce;
  assign ram_we = access_we;
  assign ram_addr = access_addr;
  assign ram_wdata = {8'd0, run, power_hold, ltf_magnitude, stf_magnitude};

  // The read data is registered before any logic, because the macro's
  // clock-to-output leaves too little of the cycle. The reads go out a cycle
  // early to make up for it.
  reg [55:0] read_data;

  always @(posedge clk) begin
    read_data <= ram_rdata[55:0];
  end

  // read words, zero until the history is full
  wire [55:0] read_word = warm_early ? read_data : 56'd0;
  wire [55:0] read_word_late = warm_late ? read_data : 56'd0;
  reg [23:0] old_power_reg;
  reg [6:0] old_quantized_power_reg;
  reg [11:0] old_ltf_reg;
  reg [11:0] sum_reg;
  reg [2:0] old_run_reg;

  always @(posedge clk) begin
    if (active[11]) begin
      old_power_reg <= read_word[45:22];
      old_quantized_power_reg <= read_word[52:46];
      old_ltf_reg <= read_word[21:10];
    end
    if (active[12])
      sum_reg <= {2'b00, read_word[9:0]};
    if (active[13])
      sum_reg <= sum_reg + {2'b00, read_word_late[9:0]};
    if (active[14]) begin
      sum_reg <= sum_reg + {2'b00, read_word_late[9:0]};
      old_run_reg <= read_word_late[55:53];
    end
  end

  assign old_power = old_power_reg;
  assign old_quantized_power = old_quantized_power_reg;
  assign stf_sum = sum_reg;
  assign old_run = old_run_reg;
  assign old_ltf_magnitude = old_ltf_reg;

endmodule
