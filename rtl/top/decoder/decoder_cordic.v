module decoder_cordic (
  input clk,
  input rst_n,
  input start,
  input vectoring,
  input [17:0] x_in,
  input [17:0] y_in,
  input [15:0] angle_in,
  output done,
  output [17:0] x_out,
  output [17:0] y_out,
  output [15:0] angle_out
);

  reg signed [17:0] x;
  reg signed [17:0] y;
  reg signed [15:0] z;
  reg [3:0] iteration;
  reg second_half;
  reg running;
  reg vector_mode;
  reg finished;

  wire signed [17:0] x_start = x_in;
  wire signed [17:0] y_start = y_in;

  // quadrant of the rotation angle, rounded, and the residual within 45 degrees
  wire [15:0] rounded_angle = angle_in + 16'd8192;
  wire [1:0] quadrant = rounded_angle[15:14];
  wire [15:0] residual = {2'b00, rounded_angle[13:0]} - 16'd8192;

  reg [15:0] table_angle;

  // atan(2^-i) in turns scaled by 2^16
  always @(*) begin
    case (iteration)
      4'd0: table_angle = 16'd8192;
      4'd1: table_angle = 16'd4836;
      4'd2: table_angle = 16'd2555;
      4'd3: table_angle = 16'd1297;
      4'd4: table_angle = 16'd651;
      4'd5: table_angle = 16'd326;
      4'd6: table_angle = 16'd163;
      4'd7: table_angle = 16'd81;
      4'd8: table_angle = 16'd41;
      4'd9: table_angle = 16'd20;
      4'd10: table_angle = 16'd10;
      4'd11: table_angle = 16'd5;
      4'd12: table_angle = 16'd3;
      default: table_angle = 16'd1;
    endcase
  end

  // vectoring drives y to zero, rotation drives z to zero; an iteration takes two
  // cycles and updates in its second
  wire clockwise = vector_mode ? !y[17] : z[15];
  wire signed [17:0] x_shifted = x >>> iteration;
  wire signed [17:0] y_shifted = y >>> iteration;
  wire [15:0] step_angle = table_angle;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      second_half <= 1'b0;
      iteration <= 4'd0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        running <= 1'b1;
        second_half <= 1'b0;
        iteration <= 4'd0;
      end else if (running) begin
        second_half <= !second_half;
        if (second_half) begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd13) begin
            running <= 1'b0;
            finished <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      vector_mode <= vectoring;
      if (vectoring) begin
        if (x_start[17]) begin
          x <= -x_start;
          y <= -y_start;
          z <= 16'h8000;
        end else begin
          x <= x_start;
          y <= y_start;
          z <= 16'd0;
        end
      end else begin
        z <= residual;
        case (quadrant)
          2'd0: begin
            x <= x_start;
            y <= y_start;
          end
          2'd1: begin
            x <= -y_start;
            y <= x_start;
          end
          2'd2: begin
            x <= -x_start;
            y <= -y_start;
          end
          default: begin
            x <= y_start;
            y <= -x_start;
          end
        endcase
      end
    end else if (running && second_half) begin
      if (clockwise) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign done = finished;
  assign x_out = x;
  assign y_out = y;
  assign angle_out = z;

endmodule
