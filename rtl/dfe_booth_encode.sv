// Booth digits of a complex coefficient

module dfe_booth_encode (
  input  logic [15:0] coefficient,
  output logic [23:0] digits
);

  // Radix-4 digit i of each part: {negative, double, single} at bits [3i+2:3i]
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [8:0] bits;

    assign bits = {coefficient[8*part +: 8], 1'b0};

    for (genvar i = 0; i < 4; i++) begin : g_digit
      logic low;
      logic middle;
      logic high;

      assign low = bits[2*i];
      assign middle = bits[2*i+1];
      assign high = bits[2*i+2];
      assign digits[12*part + 3*i] = middle ^ low;
      assign digits[12*part + 3*i + 1] = (high & ~middle & ~low) | (~high & middle & low);
      assign digits[12*part + 3*i + 2] = high;
    end
  end

endmodule
