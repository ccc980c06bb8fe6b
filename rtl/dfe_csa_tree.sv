// Carry-save adder tree

module dfe_csa_tree #(
  parameter int ROWS = 10,
  parameter int WIDTH = 22,
  parameter bit KEEP = 1'b0,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Bits of a row that can be nonzero, level by level from the LIVE bits of the inputs
  function automatic logic [WIDTH-1:0] live_row(int level, int index);
    logic [ROWS-1:0][WIDTH-1:0] current;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int groups;
    current = LIVE;
    count = ROWS;
    for (int l = 1; l <= level; l++) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = current[3*g] | current[3*g+1] | current[3*g+2];
        next[2*g+1] = ((current[3*g] & current[3*g+1]) | (current[3*g] & current[3*g+2]) | (current[3*g+1] & current[3*g+2])) << 1;
      end
      for (int p = 0; p < count % 3; p++) begin
        next[2*groups+p] = current[3*groups+p];
      end
      current = next;
      count = 2 * groups + count % 3;
    end
    return current[index];
  endfunction

  // Rows that arrive last are listed first, so they meet the full tree and the
  // early ones (accumulator, bias) pass down to later levels.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];

        // Kept bits stop the mapper from trading the tree for a slower, smaller one.
        // A full adder keeps its first XOR, which also selects its majority. A bit
        // with a single live input stays free, because a kept copy of another net
        // becomes a buffer.
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
          localparam logic [WIDTH-1:0] LIVE_A = live_row(l - 1, 3 * g);
          localparam logic [WIDTH-1:0] LIVE_B = live_row(l - 1, 3 * g + 1);
          localparam logic [WIDTH-1:0] LIVE_C = live_row(l - 1, 3 * g + 2);
          localparam int INPUTS = int'(LIVE_A[i]) + int'(LIVE_B[i]) + int'(LIVE_C[i]);

          logic bit_sum;
          logic bit_majority;

          if (KEEP && INPUTS == 3) begin : g_full
            (* keep *) logic half;
            (* keep *) logic kept_sum;
            (* keep *) logic kept_majority;

            assign half = a[i] ^ b[i];
            assign kept_sum = half ^ c[i];
            assign kept_majority = half ? c[i] : a[i];
            assign bit_sum = kept_sum;
            assign bit_majority = kept_majority;
          end else if (KEEP && INPUTS == 2) begin : g_half
            (* keep *) logic kept_sum;
            (* keep *) logic kept_majority;
            logic x;
            logic y;

            assign x = LIVE_A[i] ? a[i] : b[i];
            assign y = LIVE_C[i] ? c[i] : b[i];
            assign kept_sum = x ^ y;
            assign kept_majority = x & y;
            assign bit_sum = kept_sum;
            assign bit_majority = kept_majority;
          end else begin : g_free
            assign bit_sum = a[i] ^ b[i] ^ c[i];
            assign bit_majority = (a[i] & b[i]) | (a[i] & c[i]) | (b[i] & c[i]);
          end

          assign row[2*g][i] = bit_sum;
          if (i < WIDTH - 1) begin : g_carry
            assign row[2*g+1][i+1] = bit_majority;
          end
        end

        assign row[2*g+1][0] = 1'b0;
      end

      for (genvar p = 0; p < PREVIOUS % 3; p++) begin : g_pass
        assign row[2*GROUPS+p] = g_level[l-1].row[3*GROUPS+p];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
