// Scale and saturate

module scale_saturate #(
  parameter int IN_WIDTH  = 21,
  parameter int OUT_WIDTH = 12
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic        [3:0]           shift,
  input  logic                        narrow,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [IN_WIDTH-1:0] WIDE_HIGH = IN_WIDTH'(2 ** (OUT_WIDTH - 1) - 1);
  localparam logic signed [IN_WIDTH-1:0] WIDE_LOW = -IN_WIDTH'(2 ** (OUT_WIDTH - 1));
  localparam logic signed [IN_WIDTH-1:0] NARROW_HIGH = IN_WIDTH'(127);
  localparam logic signed [IN_WIDTH-1:0] NARROW_LOW = -IN_WIDTH'(128);

  logic signed [IN_WIDTH-1:0] shifted;
  logic signed [IN_WIDTH-1:0] high;
  logic signed [IN_WIDTH-1:0] low;

  // The value already holds the rounding offset 2^(shift-1), so a floor shift rounds half up.
  assign shifted = value >>> shift;
  assign high = narrow ? NARROW_HIGH : WIDE_HIGH;
  assign low = narrow ? NARROW_LOW : WIDE_LOW;

  // clip
  always_comb begin
    if (shifted > high) begin
      result = high[OUT_WIDTH-1:0];
    end else if (shifted < low) begin
      result = low[OUT_WIDTH-1:0];
    end else begin
      result = shifted[OUT_WIDTH-1:0];
    end
  end

endmodule
