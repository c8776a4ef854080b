module decoder_twiddle (
  input [4:0] k,
  output [13:0] w_re,
  output [13:0] w_im
);

  reg [13:0] cosine;
  reg [13:0] sine;

  // exp(-j 2 pi k / 64), scaled by 4096
  always @(*) begin
    case (k)
      5'd0: begin
        cosine = 14'sd4096;
        sine = 14'sd0;
      end
      5'd1: begin
        cosine = 14'sd4076;
        sine = -14'sd401;
      end
      5'd2: begin
        cosine = 14'sd4017;
        sine = -14'sd799;
      end
      5'd3: begin
        cosine = 14'sd3920;
        sine = -14'sd1189;
      end
      5'd4: begin
        cosine = 14'sd3784;
        sine = -14'sd1567;
      end
      5'd5: begin
        cosine = 14'sd3612;
        sine = -14'sd1931;
      end
      5'd6: begin
        cosine = 14'sd3406;
        sine = -14'sd2276;
      end
      5'd7: begin
        cosine = 14'sd3166;
        sine = -14'sd2598;
      end
      5'd8: begin
        cosine = 14'sd2896;
        sine = -14'sd2896;
      end
      5'd9: begin
        cosine = 14'sd2598;
        sine = -14'sd3166;
      end
      5'd10: begin
        cosine = 14'sd2276;
        sine = -14'sd3406;
      end
      5'd11: begin
        cosine = 14'sd1931;
        sine = -14'sd3612;
      end
      5'd12: begin
        cosine = 14'sd1567;
        sine = -14'sd3784;
      end
      5'd13: begin
        cosine = 14'sd1189;
        sine = -14'sd3920;
      end
      5'd14: begin
        cosine = 14'sd799;
        sine = -14'sd4017;
      end
      5'd15: begin
        cosine = 14'sd401;
        sine = -14'sd4076;
      end
      5'd16: begin
        cosine = 14'sd0;
        sine = -14'sd4096;
      end
      5'd17: begin
        cosine = -14'sd401;
        sine = -14'sd4076;
      end
      5'd18: begin
        cosine = -14'sd799;
        sine = -14'sd4017;
      end
      5'd19: begin
        cosine = -14'sd1189;
        sine = -14'sd3920;
      end
      5'd20: begin
        cosine = -14'sd1567;
        sine = -14'sd3784;
      end
      5'd21: begin
        cosine = -14'sd1931;
        sine = -14'sd3612;
      end
      5'd22: begin
        cosine = -14'sd2276;
        sine = -14'sd3406;
      end
      5'd23: begin
        cosine = -14'sd2598;
        sine = -14'sd3166;
      end
      5'd24: begin
        cosine = -14'sd2896;
        sine = -14'sd2896;
      end
      5'd25: begin
        cosine = -14'sd3166;
        sine = -14'sd2598;
      end
      5'd26: begin
        cosine = -14'sd3406;
        sine = -14'sd2276;
      end
      5'd27: begin
        cosine = -14'sd3612;
        sine = -14'sd1931;
      end
      5'd28: begin
        cosine = -14'sd3784;
        sine = -14'sd1567;
      end
      5'd29: begin
        cosine = -14'sd3920;
        sine = -14'sd1189;
      end
      5'd30: begin
        cosine = -14'sd4017;
        sine = -14'sd799;
      end
      5'd31: begin
        cosine = -14'sd4076;
        sine = -14'sd401;
      end
    endcase
  end

  assign w_re = cosine;
  assign w_im = sine;

endmodule
