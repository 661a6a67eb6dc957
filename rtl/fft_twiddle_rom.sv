// Twiddle factors W(k, 128) at the exponents the pipelines use
module fft_twiddle_rom (
  input  logic [6:0]  exponent,
  output logic [10:0] w_re,
  output logic [10:0] w_im
);

  logic [21:0] twiddle;

  // imaginary part in the upper half
  always_comb begin
    twiddle = '0;
    case (exponent)
      7'd0: twiddle = {11'sd0, 11'sd512};
      7'd1: twiddle = {-11'sd25, 11'sd511};
      7'd2: twiddle = {-11'sd50, 11'sd510};
      7'd3: twiddle = {-11'sd75, 11'sd506};
      7'd4: twiddle = {-11'sd100, 11'sd502};
      7'd5: twiddle = {-11'sd124, 11'sd497};
      7'd6: twiddle = {-11'sd149, 11'sd490};
      7'd7: twiddle = {-11'sd172, 11'sd482};
      7'd8: twiddle = {-11'sd196, 11'sd473};
      7'd9: twiddle = {-11'sd219, 11'sd463};
      7'd10: twiddle = {-11'sd241, 11'sd452};
      7'd11: twiddle = {-11'sd263, 11'sd439};
      7'd12: twiddle = {-11'sd284, 11'sd426};
      7'd13: twiddle = {-11'sd305, 11'sd411};
      7'd14: twiddle = {-11'sd325, 11'sd396};
      7'd15: twiddle = {-11'sd344, 11'sd379};
      7'd16: twiddle = {-11'sd362, 11'sd362};
      7'd17: twiddle = {-11'sd379, 11'sd344};
      7'd18: twiddle = {-11'sd396, 11'sd325};
      7'd19: twiddle = {-11'sd411, 11'sd305};
      7'd20: twiddle = {-11'sd426, 11'sd284};
      7'd21: twiddle = {-11'sd439, 11'sd263};
      7'd22: twiddle = {-11'sd452, 11'sd241};
      7'd23: twiddle = {-11'sd463, 11'sd219};
      7'd24: twiddle = {-11'sd473, 11'sd196};
      7'd25: twiddle = {-11'sd482, 11'sd172};
      7'd26: twiddle = {-11'sd490, 11'sd149};
      7'd27: twiddle = {-11'sd497, 11'sd124};
      7'd28: twiddle = {-11'sd502, 11'sd100};
      7'd29: twiddle = {-11'sd506, 11'sd75};
      7'd30: twiddle = {-11'sd510, 11'sd50};
      7'd31: twiddle = {-11'sd511, 11'sd25};
      7'd32: twiddle = {-11'sd512, 11'sd0};
      7'd33: twiddle = {-11'sd511, -11'sd25};
      7'd34: twiddle = {-11'sd510, -11'sd50};
      7'd36: twiddle = {-11'sd502, -11'sd100};
      7'd38: twiddle = {-11'sd490, -11'sd149};
      7'd39: twiddle = {-11'sd482, -11'sd172};
      7'd40: twiddle = {-11'sd473, -11'sd196};
      7'd42: twiddle = {-11'sd452, -11'sd241};
      7'd44: twiddle = {-11'sd426, -11'sd284};
      7'd45: twiddle = {-11'sd411, -11'sd305};
      7'd46: twiddle = {-11'sd396, -11'sd325};
      7'd48: twiddle = {-11'sd362, -11'sd362};
      7'd50: twiddle = {-11'sd325, -11'sd396};
      7'd51: twiddle = {-11'sd305, -11'sd411};
      7'd52: twiddle = {-11'sd284, -11'sd426};
      7'd54: twiddle = {-11'sd241, -11'sd452};
      7'd56: twiddle = {-11'sd196, -11'sd473};
      7'd57: twiddle = {-11'sd172, -11'sd482};
      7'd58: twiddle = {-11'sd149, -11'sd490};
      7'd60: twiddle = {-11'sd100, -11'sd502};
      7'd62: twiddle = {-11'sd50, -11'sd510};
      7'd63: twiddle = {-11'sd25, -11'sd511};
      7'd66: twiddle = {11'sd50, -11'sd510};
      7'd69: twiddle = {11'sd124, -11'sd497};
      7'd72: twiddle = {11'sd196, -11'sd473};
      7'd75: twiddle = {11'sd263, -11'sd439};
      7'd78: twiddle = {11'sd325, -11'sd396};
      7'd81: twiddle = {11'sd379, -11'sd344};
      7'd84: twiddle = {11'sd426, -11'sd284};
      7'd87: twiddle = {11'sd463, -11'sd219};
      7'd90: twiddle = {11'sd490, -11'sd149};
      7'd93: twiddle = {11'sd506, -11'sd75};
    endcase
  end

  assign w_re = twiddle[10:0];
  assign w_im = twiddle[21:11];

endmodule
