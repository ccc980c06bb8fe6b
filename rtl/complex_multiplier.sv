// Complex multiplier

module complex_multiplier (
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic signed [7:0]  coefficient_i,
  input  logic signed [8:0]  coefficient_q,
  output logic signed [16:0] product_i,
  output logic signed [16:0] product_q
);

  assign product_i = coefficient_i * sample_i - coefficient_q * sample_q;
  assign product_q = coefficient_i * sample_q + coefficient_q * sample_i;

endmodule
