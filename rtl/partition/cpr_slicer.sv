// Saturation, nearest-level decision and residual scale factors of one symbol
module cpr_slicer (
  input  logic signed  [9:0] raw_i,
  input  logic signed  [9:0] raw_q,
  input  logic               qam64,
  output logic signed  [7:0] symbol_i,
  output logic signed  [7:0] symbol_q,
  output logic signed [18:0] scale_i,
  output logic signed [18:0] scale_q
);

  function automatic logic signed [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      saturate = 8'sd127;
    end else if (value < -10'sd128) begin
      saturate = -8'sd128;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // Decision d = 2 * level + 1, where level is floor(y / 2a) clamped to the
  // constellation. Slicing the value before saturation gives the same level.
  function automatic logic signed [2:0] level(input logic signed [9:0] value, input logic wide);
    logic signed [5:0] coarse;
    coarse = wide ? 6'(value >>> 4) : 6'(value >>> 5);
    if (wide) begin
      level = (coarse > 6'sd3) ? 3'sd3 : (coarse < -6'sd4) ? -3'sd4 : coarse[2:0];
    end else begin
      level = (coarse > 6'sd1) ? 3'sd1 : (coarse < -6'sd2) ? -3'sd2 : coarse[2:0];
    end
  endfunction

  // |d_near| * round(2^24 / (2 pi a m)) with m = d_near^2 + d_far^2, by magnitude
  // codes u = (|d| - 1) / 2
  function automatic logic [17:0] scale_magnitude(input logic wide, input logic [1:0] near, input logic [1:0] far);
    case ({wide, near, far})
      5'b0_00_00: scale_magnitude = 18'd83443;
      5'b0_00_01: scale_magnitude = 18'd16689;
      5'b0_01_00: scale_magnitude = 18'd50067;
      5'b0_01_01: scale_magnitude = 18'd27813;
      5'b1_00_00: scale_magnitude = 18'd166886;
      5'b1_00_01: scale_magnitude = 18'd33377;
      5'b1_00_10: scale_magnitude = 18'd12837;
      5'b1_00_11: scale_magnitude = 18'd6675;
      5'b1_01_00: scale_magnitude = 18'd100131;
      5'b1_01_01: scale_magnitude = 18'd55629;
      5'b1_01_10: scale_magnitude = 18'd29451;
      5'b1_01_11: scale_magnitude = 18'd17265;
      5'b1_10_00: scale_magnitude = 18'd64185;
      5'b1_10_01: scale_magnitude = 18'd49085;
      5'b1_10_10: scale_magnitude = 18'd33375;
      5'b1_10_11: scale_magnitude = 18'd22550;
      5'b1_11_00: scale_magnitude = 18'd46725;
      5'b1_11_01: scale_magnitude = 18'd40285;
      5'b1_11_10: scale_magnitude = 18'd31570;
      5'b1_11_11: scale_magnitude = 18'd23842;
      default: scale_magnitude = 18'd0;
    endcase
  endfunction

  logic signed [2:0] level_i;
  logic signed [2:0] level_q;
  logic [1:0] code_i;
  logic [1:0] code_q;
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;

  assign symbol_i = saturate(raw_i);
  assign symbol_q = saturate(raw_q);

  assign level_i = level(raw_i, qam64);
  assign level_q = level(raw_q, qam64);
  assign code_i = level_i[1:0] ^ {2{level_i[2]}};
  assign code_q = level_q[1:0] ^ {2{level_q[2]}};

  assign magnitude_i = scale_magnitude(qam64, code_i, code_q);
  assign magnitude_q = scale_magnitude(qam64, code_q, code_i);
  assign scale_i = level_i[2] ? -signed'({1'b0, magnitude_i}) : signed'({1'b0, magnitude_i});
  assign scale_q = level_q[2] ? -signed'({1'b0, magnitude_q}) : signed'({1'b0, magnitude_q});

endmodule
