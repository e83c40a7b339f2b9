// Residual phase error of one symbol against its decision, in phase units
module cpr_residual (
  input  logic signed  [7:0] symbol_i,
  input  logic signed  [7:0] symbol_q,
  input  logic signed [18:0] scale_i,
  input  logic signed [18:0] scale_q,
  output logic signed [18:0] error
);

  // Im(y * conj(d)) * R(|d|^2) with the decision folded into the scale factors
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = symbol_q * scale_i - symbol_i * scale_q + 27'sd128;
  assign error = product[26:8];

endmodule
