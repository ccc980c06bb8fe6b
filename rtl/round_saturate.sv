// Round and saturate

module round_saturate #(
  parameter int IN_WIDTH  = 21,
  parameter int OUT_WIDTH = 12
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic        [3:0]           shift,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [IN_WIDTH-1:0] HIGH = IN_WIDTH'(2 ** (OUT_WIDTH - 1) - 1);
  localparam logic signed [IN_WIDTH-1:0] LOW  = -IN_WIDTH'(2 ** (OUT_WIDTH - 1));
  localparam logic signed [IN_WIDTH:0]   ONE  = 1;

  logic signed [IN_WIDTH:0]   doubled;
  logic signed [IN_WIDTH:0]   halved;
  logic signed [IN_WIDTH:0]   incremented;
  logic signed [IN_WIDTH-1:0] rounded;

  // Shift 2v right by s and then halve v/2^(s-1) + 1, which is rnd(v, s) for every s including 0
  assign doubled = {value, 1'b0};
  assign halved = doubled >>> shift;
  assign incremented = halved + ONE;
  assign rounded = IN_WIDTH'(incremented >>> 1);

  // clip
  always_comb begin
    if (rounded > HIGH) begin
      result = HIGH[OUT_WIDTH-1:0];
    end else if (rounded < LOW) begin
      result = LOW[OUT_WIDTH-1:0];
    end else begin
      result = rounded[OUT_WIDTH-1:0];
    end
  end

endmodule
