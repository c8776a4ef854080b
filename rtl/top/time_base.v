module time_base (
  input clk,
  input rst_n,
  input sub_valid,
  input [1:0] sub_index,
  output [15:0] sample_index,
  output microsecond_tick
);

  reg [15:0] index;
  reg [4:0] step;
  reg tick;
  wire beat = sub_valid && (sub_index == 2'd3);

  // twenty subchannel samples of 50 ns make one microsecond
  always @(posedge clk) begin
    if (!rst_n) begin
      index <= 16'd0;
      step <= 5'd0;
      tick <= 1'b0;
    end else begin
      tick <= beat && (step == 5'd19);
      if (beat) begin
        index <= index + 16'd1;
        if (step == 5'd19)
          step <= 5'd0;
        else
          step <= step + 5'd1;
      end
    end
  end

  assign sample_index = index;
  assign microsecond_tick = tick;

endmodule
