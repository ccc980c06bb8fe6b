// Round and clip of a decision feedback loop

module dfe_clip #(
  parameter int BITS = 6
) (
  input  logic [21:0]     sum,
  input  logic [21:0]     carry,
  output logic [BITS-1:0] value
);

  // The two rows add to 64 times the value plus the rounding half. Bit TOP of the
  // total is the value's sign, and the value fits when bits TOP to 21 are all equal.
  localparam int TOP = BITS + 5;
  localparam int SPAN = 22 - TOP;
  localparam int LEVELS = 5;

  logic [21:0]     propagate;
  logic [21:0]     generate_bit;
  logic [21:0]     carry_in;
  logic [TOP:6]    rounded;
  (* keep *) logic sign;
  logic            is_zero;
  logic            is_ones;
  logic            is_minus_two;
  (* keep *) logic fits;

  assign propagate = sum ^ carry;
  assign generate_bit = sum & carry;

  // Mark the prefix nodes that the rounded value and the sign use, from the last
  // level down: node i of level l takes nodes i and i - 2^(l-1) of the level below
  function automatic logic [21:0] needed(int level);
    logic [21:0] mask;
    logic [21:0] below;
    mask = '0;
    for (int i = 5; i < TOP; i++) begin
      mask[i] = 1'b1;
    end
    mask[20] = 1'b1;
    for (int l = LEVELS; l > level; l--) begin
      below = mask;
      for (int i = 1 << (l - 1); i < 22; i++) begin
        if (mask[i]) begin
          below[i - (1 << (l - 1))] = 1'b1;
        end
      end
      mask = below;
    end
    return mask;
  endfunction

  // Carries by a Kogge-Stone prefix, with kept nodes so that the mapper keeps its
  // depth. Nodes that take bit 0 and wires that only pass a bit on stay free, because
  // a kept copy of another net becomes a buffer.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_prefix
    logic [21:0] group_generate;
    logic [21:0] group_propagate;

    if (l == 0) begin : g_bits
      assign group_generate = generate_bit;
      assign group_propagate = propagate;
    end else begin : g_span
      for (genvar i = 0; i < 22; i++) begin : g_bit
        localparam int DISTANCE = 1 << (l - 1);
        localparam logic [21:0] NEEDED = needed(l);

        if (i > DISTANCE && NEEDED[i]) begin : g_kept
          (* keep *) logic kept_generate;
          (* keep *) logic kept_propagate;

          assign kept_generate = g_prefix[l-1].group_generate[i] | (g_prefix[l-1].group_propagate[i] & g_prefix[l-1].group_generate[i-DISTANCE]);
          assign kept_propagate = g_prefix[l-1].group_propagate[i] & g_prefix[l-1].group_propagate[i-DISTANCE];
          assign group_generate[i] = kept_generate;
          assign group_propagate[i] = kept_propagate;
        end else if (i == DISTANCE) begin : g_node
          assign group_generate[i] = g_prefix[l-1].group_generate[i] | (g_prefix[l-1].group_propagate[i] & g_prefix[l-1].group_generate[0]);
          assign group_propagate[i] = g_prefix[l-1].group_propagate[i] & g_prefix[l-1].group_propagate[0];
        end else begin : g_wire
          assign group_generate[i] = g_prefix[l-1].group_generate[i];
          assign group_propagate[i] = g_prefix[l-1].group_propagate[i];
        end
      end
    end
  end

  assign carry_in = {g_prefix[LEVELS].group_generate[20:0], 1'b0};
  assign rounded = propagate[TOP:6] ^ carry_in[TOP:6];
  assign sign = propagate[21] ^ carry_in[21];

  // Test whether the upper rows alone add to a constant, without a carry chain: bit j
  // of the sum equals k_j exactly when p_j ^ k_j is the carry that k's lower bits need.
  function automatic logic sums_to(input logic [SPAN-1:0] x, input logic [SPAN-1:0] y, input logic [SPAN-1:0] k);
    logic match;
    logic carry_needed;
    match = 1'b1;
    carry_needed = 1'b0;
    for (int j = 0; j < SPAN; j++) begin
      match = match & ((x[j] ^ y[j] ^ k[j]) == carry_needed);
      carry_needed = (x[j] & y[j]) | ((x[j] | y[j]) & !k[j]);
    end
    return match;
  endfunction

  assign is_zero = sums_to(sum[21:TOP], carry[21:TOP], SPAN'(0));
  assign is_ones = sums_to(sum[21:TOP], carry[21:TOP], SPAN'(-1));
  assign is_minus_two = sums_to(sum[21:TOP], carry[21:TOP], SPAN'(-2));

  // With the carry into bit TOP the upper bits are all zeros or all ones
  assign fits = carry_in[TOP] ? (is_ones | is_minus_two) : (is_zero | is_ones);

  // Saturate towards the sign of the total
  assign value = fits ? rounded : {sign, {(BITS - 1){!sign}}};

endmodule
