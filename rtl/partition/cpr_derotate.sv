// Complex derotation of one symbol, three register stages
module cpr_derotate (
  input  logic               dsp_clk,
  input  logic        [15:0] symbol,
  input  logic signed  [9:0] cos_value,
  input  logic signed  [9:0] sin_value,
  input  logic               clear,
  output logic        [15:0] rotated
);

  logic signed [7:0] symbol_i;
  logic signed [7:0] symbol_q;

  assign symbol_i = symbol[15:8];
  assign symbol_q = symbol[7:0];

  // products
  logic signed [17:0] product_ic;
  logic signed [17:0] product_qs;
  logic signed [17:0] product_qc;
  logic signed [17:0] product_is;

  always_ff @(posedge dsp_clk) begin
    product_ic <= symbol_i * cos_value;
    product_qs <= symbol_q * sin_value;
    product_qc <= symbol_q * cos_value;
    product_is <= symbol_i * sin_value;
  end

  // sums with the rounding offset
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge dsp_clk) begin
    sum_i <= 19'(product_ic) + 19'(product_qs) + 19'sd128;
    sum_q <= 19'(product_qc) - 19'(product_is) + 19'sd128;
  end

  // shift and saturate
  function automatic logic [7:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      saturate = 8'h7f;
    end else if (value < -11'sd128) begin
      saturate = 8'h80;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  always_ff @(posedge dsp_clk) begin
    if (clear) begin
      rotated <= 16'd0;
    end else begin
      rotated <= {saturate(sum_i[18:8]), saturate(sum_q[18:8])};
    end
  end

endmodule
