// Parallel-prefix adder

module dfe_prefix_add #(
  parameter int WIDTH = 22,
  parameter bit SPARSE = 1'b0,
  parameter int SKIP = 0,
  parameter bit KEEP = 1'b0
) (
  input  logic [WIDTH-1:0]      a,
  input  logic [WIDTH-1:0]      b,
  output logic [WIDTH-1:SKIP]   sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-2:0] prefix;

  assign propagate = a ^ b;
  assign generate_bit = a & b;

  // Kogge-Stone for the loops, Brent-Kung where the path has room
  if (!SPARSE) begin : g_dense
    logic [LEVELS:0][WIDTH-1:0]   group_generate;
    logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

    assign group_generate[0] = generate_bit;
    assign group_propagate[0] = propagate;

    // Kept nodes stop the mapper from trading the prefix tree for a ripple chain.
    // Nodes that take bit 0 and wires that only pass a bit on stay free, because a
    // kept copy of another net becomes a buffer, and so does the top bit, which no
    // sum bit uses.
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        if (i > (1 << l) && i < WIDTH - 1 && KEEP) begin : g_kept
          (* keep *) logic kept_generate;

          assign kept_generate = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);
          assign group_generate[l+1][i] = kept_generate;
        end else if (i >= (1 << l)) begin : g_node
          assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);
        end else begin : g_wire
          assign group_generate[l+1][i] = group_generate[l][i];
        end
        if (l + 1 < LEVELS) begin : g_span
          if (i >= (1 << l)) begin : g_node
            assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-(1<<l)];
          end else begin : g_wire
            assign group_propagate[l+1][i] = group_propagate[l][i];
          end
        end
      end
    end

    assign prefix = group_generate[LEVELS][WIDTH-2:0];
  end else begin : g_sparse
    always_comb begin
      logic [WIDTH-1:0] g;
      logic [WIDTH-1:0] p;
      g = generate_bit;
      p = propagate;
      for (int l = 1; l <= LEVELS; l++) begin
        for (int j = (1 << l) - 1; j < WIDTH; j += (1 << l)) begin
          g[j] = g[j] | (p[j] & g[j-(1<<(l-1))]);
          p[j] = p[j] & p[j-(1<<(l-1))];
        end
      end
      for (int l = LEVELS; l > 0; l--) begin
        for (int j = (1 << l) + (1 << (l-1)) - 1; j < WIDTH; j += (1 << l)) begin
          g[j] = g[j] | (p[j] & g[j-(1<<(l-1))]);
          p[j] = p[j] & p[j-(1<<(l-1))];
        end
      end
      prefix = g[WIDTH-2:0];
    end
  end

  // Sum bit i takes the group carry of bits 0 to i-1
  assign sum = (WIDTH-SKIP)'((propagate ^ {prefix, 1'b0}) >> SKIP);

endmodule
