// Round and clip of the solver loop

module dfe_clip (
  input  logic        backward,
  input  logic [21:0] sum,
  input  logic [21:0] carry,
  output logic [9:0]  value
);

  // Bits 20:16 of the total are not needed: the overflow test below replaces them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:6] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sign;
  logic        ones_above6;
  logic        zeros_above6;
  logic        ones_above10;
  logic        zeros_above10;
  logic        fits6;
  logic        fits10;
  logic        overflow;

  // Add the two rows; bits 21:6 are the rounded value
  dfe_prefix_add #(
    .WIDTH(22),
    .SPARSE(1'b0),
    .SKIP(6)
  ) u_add (
    .a(sum),
    .b(carry),
    .sum(total)
  );

  // Test for overflow beside the adder. Total bits lo+1 to 21 are all ones exactly
  // when each propagate bit differs from the generate bit below it, and all zeros
  // when each equals the OR bit below it; total bit lo completes the test.
  assign ones_above6 = &((sum[21:12] ^ carry[21:12]) ^ (sum[20:11] & carry[20:11]));
  assign zeros_above6 = &(~((sum[21:12] ^ carry[21:12]) ^ (sum[20:11] | carry[20:11])));
  assign ones_above10 = &((sum[21:16] ^ carry[21:16]) ^ (sum[20:15] & carry[20:15]));
  assign zeros_above10 = &(~((sum[21:16] ^ carry[21:16]) ^ (sum[20:15] | carry[20:15])));
  assign fits6 = (ones_above6 & total[11]) | (zeros_above6 & ~total[11]);
  assign fits10 = (ones_above10 & total[15]) | (zeros_above10 & ~total[15]);
  assign overflow = backward ? !fits10 : !fits6;
  assign sign = total[21];

  // A solve value that fits six bits has bits 15:12 equal to its sign, so both
  // passes take bits 15:6 unless they clip (sat10 or sign-extended sat6).
  always_comb begin
    if (!overflow) begin
      value = total[15:6];
    end else if (backward) begin
      value = {sign, {9{~sign}}};
    end else begin
      value = {{5{sign}}, {5{~sign}}};
    end
  end

endmodule
