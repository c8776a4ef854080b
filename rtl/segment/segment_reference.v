module segment_reference #(
  parameter CORR_TAPS = 8,
  parameter LANE = 0
) (
  input [3:0] cycle,
  output reg [5:0] tap
);

  // entries 0 to 63: L-LTF long symbol, 64 to 79: L-STF period; {q, i}, 3 bits each
  function [5:0] table_entry;
    input [6:0] index;
    begin
      case (index)
      7'd0: table_entry = 6'o03;
      7'd1: table_entry = 6'o60;
      7'd2: table_entry = 6'o61;
      7'd3: table_entry = 6'o22;
      7'd4: table_entry = 6'o10;
      7'd5: table_entry = 6'o61;
      7'd6: table_entry = 6'o76;
      7'd7: table_entry = 6'o67;
      7'd8: table_entry = 6'o02;
      7'd9: table_entry = 6'o01;
      7'd10: table_entry = 6'o60;
      7'd11: table_entry = 6'o75;
      7'd12: table_entry = 6'o70;
      7'd13: table_entry = 6'o01;
      7'd14: table_entry = 6'o30;
      7'd15: table_entry = 6'o02;
      7'd16: table_entry = 6'o71;
      7'd17: table_entry = 6'o21;
      7'd18: table_entry = 6'o17;
      7'd19: table_entry = 6'o16;
      7'd20: table_entry = 6'o22;
      7'd21: table_entry = 6'o01;
      7'd22: table_entry = 6'o27;
      7'd23: table_entry = 6'o07;
      7'd24: table_entry = 6'o57;
      7'd25: table_entry = 6'o06;
      7'd26: table_entry = 6'o06;
      7'd27: table_entry = 6'o71;
      7'd28: table_entry = 6'o10;
      7'd29: table_entry = 6'o26;
      7'd30: table_entry = 6'o22;
      7'd31: table_entry = 6'o20;
      7'd32: table_entry = 6'o05;
      7'd33: table_entry = 6'o60;
      7'd34: table_entry = 6'o62;
      7'd35: table_entry = 6'o66;
      7'd36: table_entry = 6'o70;
      7'd37: table_entry = 6'o11;
      7'd38: table_entry = 6'o06;
      7'd39: table_entry = 6'o06;
      7'd40: table_entry = 6'o37;
      7'd41: table_entry = 6'o07;
      7'd42: table_entry = 6'o67;
      7'd43: table_entry = 6'o01;
      7'd44: table_entry = 6'o62;
      7'd45: table_entry = 6'o76;
      7'd46: table_entry = 6'o77;
      7'd47: table_entry = 6'o61;
      7'd48: table_entry = 6'o11;
      7'd49: table_entry = 6'o02;
      7'd50: table_entry = 6'o50;
      7'd51: table_entry = 6'o01;
      7'd52: table_entry = 6'o10;
      7'd53: table_entry = 6'o15;
      7'd54: table_entry = 6'o20;
      7'd55: table_entry = 6'o01;
      7'd56: table_entry = 6'o02;
      7'd57: table_entry = 6'o27;
      7'd58: table_entry = 6'o16;
      7'd59: table_entry = 6'o21;
      7'd60: table_entry = 6'o70;
      7'd61: table_entry = 6'o62;
      7'd62: table_entry = 6'o21;
      7'd63: table_entry = 6'o20;
      7'd64: table_entry = 6'o11;
      7'd65: table_entry = 6'o05;
      7'd66: table_entry = 6'o60;
      7'd67: table_entry = 6'o03;
      7'd68: table_entry = 6'o02;
      7'd69: table_entry = 6'o03;
      7'd70: table_entry = 6'o60;
      7'd71: table_entry = 6'o05;
      7'd72: table_entry = 6'o11;
      7'd73: table_entry = 6'o50;
      7'd74: table_entry = 6'o06;
      7'd75: table_entry = 6'o30;
      7'd76: table_entry = 6'o20;
      7'd77: table_entry = 6'o30;
      7'd78: table_entry = 6'o06;
      7'd79: table_entry = 6'o50;
      default: table_entry = 6'o00;
      endcase
    end
  endfunction

  // tap cycle c serves group c / 2 (STF, LTF q3, q2, q1, q0); even cycles take
  // taps CORR_TAPS to 15 of the group, odd cycles taps 0 to CORR_TAPS - 1
  function [5:0] lane_tap;
    input integer c;
    integer group_base;
    integer position;
    integer entry;
    begin
      group_base = (c / 2 == 0) ? 64 : 16 * (4 - c / 2);
      position = (c % 2 == 0) ? CORR_TAPS + LANE : LANE;
      entry = group_base + position;
      if (position < 16)
        lane_tap = table_entry(entry[6:0]);
      else
        lane_tap = 6'o00;
    end
  endfunction

  localparam [5:0] TAP0 = lane_tap(0);
  localparam [5:0] TAP1 = lane_tap(1);
  localparam [5:0] TAP2 = lane_tap(2);
  localparam [5:0] TAP3 = lane_tap(3);
  localparam [5:0] TAP4 = lane_tap(4);
  localparam [5:0] TAP5 = lane_tap(5);
  localparam [5:0] TAP6 = lane_tap(6);
  localparam [5:0] TAP7 = lane_tap(7);
  localparam [5:0] TAP8 = lane_tap(8);
  localparam [5:0] TAP9 = lane_tap(9);

  always @* begin
    case (cycle)
      4'd0: tap = TAP0;
      4'd1: tap = TAP1;
      4'd2: tap = TAP2;
      4'd3: tap = TAP3;
      4'd4: tap = TAP4;
      4'd5: tap = TAP5;
      4'd6: tap = TAP6;
      4'd7: tap = TAP7;
      4'd8: tap = TAP8;
      4'd9: tap = TAP9;
      default: tap = 6'o00;
    endcase
  end

endmodule
