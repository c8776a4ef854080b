module decoder_carrier_map (
  input [5:0] item,
  output [5:0] buffer_address,
  output negative
);

  reg [5:0] address;
  reg negate;

  // items 0 to 47: coded bits in decoding order, deinterleaved; 48 to 51: pilots -21, -7, 7, 21
  // the address is the bit-reversed bin; negate folds in the L-LTF sign and the pilot value
  always @(*) begin
    case (item)
      6'd0: begin
        address = 6'd25;
        negate = 1'b0;
      end
      6'd1: begin
        address = 6'd37;
        negate = 1'b1;
      end
      6'd2: begin
        address = 6'd45;
        negate = 1'b0;
      end
      6'd3: begin
        address = 6'd3;
        negate = 1'b0;
      end
      6'd4: begin
        address = 6'd51;
        negate = 1'b0;
      end
      6'd5: begin
        address = 6'd27;
        negate = 1'b1;
      end
      6'd6: begin
        address = 6'd23;
        negate = 1'b0;
      end
      6'd7: begin
        address = 6'd47;
        negate = 1'b0;
      end
      6'd8: begin
        address = 6'd32;
        negate = 1'b0;
      end
      6'd9: begin
        address = 6'd8;
        negate = 1'b0;
      end
      6'd10: begin
        address = 6'd4;
        negate = 1'b1;
      end
      6'd11: begin
        address = 6'd52;
        negate = 1'b1;
      end
      6'd12: begin
        address = 6'd28;
        negate = 1'b1;
      end
      6'd13: begin
        address = 6'd34;
        negate = 1'b1;
      end
      6'd14: begin
        address = 6'd10;
        negate = 1'b1;
      end
      6'd15: begin
        address = 6'd6;
        negate = 1'b0;
      end
      6'd16: begin
        address = 6'd57;
        negate = 1'b0;
      end
      6'd17: begin
        address = 6'd21;
        negate = 1'b0;
      end
      6'd18: begin
        address = 6'd29;
        negate = 1'b1;
      end
      6'd19: begin
        address = 6'd35;
        negate = 1'b0;
      end
      6'd20: begin
        address = 6'd11;
        negate = 1'b0;
      end
      6'd21: begin
        address = 6'd59;
        negate = 1'b0;
      end
      6'd22: begin
        address = 6'd55;
        negate = 1'b1;
      end
      6'd23: begin
        address = 6'd31;
        negate = 1'b0;
      end
      6'd24: begin
        address = 6'd16;
        negate = 1'b1;
      end
      6'd25: begin
        address = 6'd40;
        negate = 1'b0;
      end
      6'd26: begin
        address = 6'd36;
        negate = 1'b0;
      end
      6'd27: begin
        address = 6'd12;
        negate = 1'b1;
      end
      6'd28: begin
        address = 6'd60;
        negate = 1'b0;
      end
      6'd29: begin
        address = 6'd18;
        negate = 1'b1;
      end
      6'd30: begin
        address = 6'd26;
        negate = 1'b1;
      end
      6'd31: begin
        address = 6'd38;
        negate = 1'b0;
      end
      6'd32: begin
        address = 6'd5;
        negate = 1'b1;
      end
      6'd33: begin
        address = 6'd13;
        negate = 1'b1;
      end
      6'd34: begin
        address = 6'd61;
        negate = 1'b0;
      end
      6'd35: begin
        address = 6'd19;
        negate = 1'b0;
      end
      6'd36: begin
        address = 6'd43;
        negate = 1'b1;
      end
      6'd37: begin
        address = 6'd7;
        negate = 1'b0;
      end
      6'd38: begin
        address = 6'd15;
        negate = 1'b0;
      end
      6'd39: begin
        address = 6'd63;
        negate = 1'b0;
      end
      6'd40: begin
        address = 6'd48;
        negate = 1'b1;
      end
      6'd41: begin
        address = 6'd24;
        negate = 1'b1;
      end
      6'd42: begin
        address = 6'd20;
        negate = 1'b1;
      end
      6'd43: begin
        address = 6'd44;
        negate = 1'b1;
      end
      6'd44: begin
        address = 6'd2;
        negate = 1'b0;
      end
      6'd45: begin
        address = 6'd50;
        negate = 1'b0;
      end
      6'd46: begin
        address = 6'd58;
        negate = 1'b0;
      end
      6'd47: begin
        address = 6'd22;
        negate = 1'b0;
      end
      6'd48: begin
        address = 6'd53;
        negate = 1'b0;
      end
      6'd49: begin
        address = 6'd39;
        negate = 1'b1;
      end
      6'd50: begin
        address = 6'd56;
        negate = 1'b0;
      end
      6'd51: begin
        address = 6'd42;
        negate = 1'b1;
      end
      default: begin
        address = 6'd0;
        negate = 1'b0;
      end
    endcase
  end

  assign buffer_address = address;
  assign negative = negate;

endmodule
