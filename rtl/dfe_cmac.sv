// Complex multiply-accumulate to carry-save form

module dfe_cmac #(
  parameter int OPW = 10,
  parameter int ACCW = 22,
  parameter int ADDENDS = 1,
  parameter bit SUBTRACT = 1'b1,
  parameter bit BIAS = 1'b1,
  parameter bit ROUND = 1'b0,
  parameter bit KEEP = 1'b0,
  parameter int MERGE_FROM = ACCW,
  parameter logic [ADDENDS-1:0][ACCW-1:0] ADDEND_LIVE = '1,
  parameter int COPIES = 1
) (
  input  logic [COPIES-1:0][23:0]        digits,
  input  logic [COPIES-1:0][OPW-1:0]     operand_re,
  input  logic [COPIES-1:0][OPW-1:0]     operand_im,
  input  logic [ADDENDS-1:0][ACCW-1:0]   addend_re,
  input  logic [ADDENDS-1:0][ACCW-1:0]   addend_im,
  output logic [ACCW-1:0]                sum_re,
  output logic [ACCW-1:0]                carry_re,
  output logic [ACCW-1:0]                sum_im,
  output logic [ACCW-1:0]                carry_im
);

  localparam int W = OPW + 1;
  localparam int MERGED = (MERGE_FROM < ACCW) ? 2 : 0;
  localparam int ROWS = 8 + ADDENDS - MERGED + (BIAS ? 1 : 0);

  // Each row's inverted sign bit adds 2^(2i+W-1); the bias takes the eight terms back.
  localparam logic [ACCW-1:0] SIGN_BIAS = ACCW'(-(85 << W));

  // Bits of each row that can be nonzero: a product row spans W bits from 2i and
  // takes the carry-in of the digit before at 2i-2. With MERGE_FROM below ACCW the
  // first two addends hold bits from MERGE_FROM up only and join the first rows of
  // the two terms, which end below MERGE_FROM. The addend rows have ADDEND_LIVE.
  function automatic logic [ROWS-1:0][ACCW-1:0] live_rows();
    logic [ROWS-1:0][ACCW-1:0] live;
    live = '1;
    for (int a = MERGED; a < ADDENDS; a++) begin
      live[8+a-MERGED] = ADDEND_LIVE[a];
    end
    for (int term = 0; term < 2; term++) begin
      for (int i = 0; i < 4; i++) begin
        logic [ACCW-1:0] span;
        span = ((ACCW'(1) << W) - ACCW'(1)) << (2 * i);
        if (i > 0) begin
          span = span | (ACCW'(1) << (2 * i - 2));
        end else begin
          span = span | ~((ACCW'(1) << MERGE_FROM) - ACCW'(1));
        end
        if (i == 3 && term == 0 && ROUND) begin
          span = span | ACCW'(32);
        end
        live[4*term+i] = span;
      end
    end
    return live;
  endfunction

  // addends +/- coefficient * operand, real part then imaginary part
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [1:0][OPW-1:0]      operand;
    logic [1:0][11:0]         term_digits;
    logic [1:0]               flip;
    logic [ROWS-1:0][ACCW-1:0] rows;
    logic [ACCW-1:0]          sum;
    logic [ACCW-1:0]          carry;

    // real: c_re x_re - c_im x_im; imaginary: c_re x_im + c_im x_re
    // With two copies of the inputs each part takes its own
    assign term_digits[0] = digits[(COPIES > 1) ? part : 0][11:0];
    assign term_digits[1] = digits[(COPIES > 1) ? part : 0][23:12];
    assign operand[0] = (part == 0) ? operand_re[(COPIES > 1) ? part : 0] : operand_im[(COPIES > 1) ? part : 0];
    assign operand[1] = (part == 0) ? operand_im[(COPIES > 1) ? part : 0] : operand_re[(COPIES > 1) ? part : 0];
    assign flip[0] = SUBTRACT;
    assign flip[1] = (part == 0) ? !SUBTRACT : SUBTRACT;

    for (genvar term = 0; term < 2; term++) begin : g_term
      logic [W-1:0] single;
      logic [W-1:0] double;

      assign single = {operand[term][OPW-1], operand[term]};
      assign double = {operand[term], 1'b0};

      for (genvar i = 0; i < 4; i++) begin : g_row
        logic [W-1:0]    selected;
        logic [W-1:0]    bits;
        logic [ACCW-1:0] placed;
        logic [ACCW-1:0] extra;
        logic            negative;

        assign negative = term_digits[term][3*i+2] ^ flip[term];
        assign selected = ({W{term_digits[term][3*i]}} & single) | ({W{term_digits[term][3*i+1]}} & double);
        assign bits = selected ^ {W{negative}};
        assign placed = ACCW'({~bits[W-1], bits[W-2:0]}) << (2 * i);

        // Carry-in of the digit before goes into the free low bits of this row. The
        // first row has no carry-in and takes the caller's merged bits above it.
        if (i == 0) begin : g_first
          if (MERGED > 0) begin : g_merge
            assign extra = (part == 0) ? addend_re[term] : addend_im[term];
          end else begin : g_alone
            assign extra = '0;
          end
        end else if (i == 3 && term == 0 && ROUND) begin : g_round
          assign extra = (ACCW'(g_row[i-1].negative) << (2 * i - 2)) | ACCW'(32);
        end else begin : g_inner
          assign extra = ACCW'(g_row[i-1].negative) << (2 * i - 2);
        end

        assign rows[4*term+i] = placed | extra;
      end
    end

    // Addends and bias arrive early, so they follow the product rows.
    for (genvar a = MERGED; a < ADDENDS; a++) begin : g_addend
      assign rows[8+a-MERGED] = (part == 0) ? addend_re[a] : addend_im[a];
    end

    // Without the bias row the caller adds SIGN_BIAS and the last carry-ins.
    if (BIAS) begin : g_bias
      assign rows[ROWS-1] = SIGN_BIAS + (ACCW'(g_term[0].g_row[3].negative) << 6) + (ACCW'(g_term[1].g_row[3].negative) << 6);
    end

    dfe_csa_tree #(
      .ROWS(ROWS),
      .WIDTH(ACCW),
      .KEEP(KEEP),
      .LIVE(live_rows())
    ) u_tree (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    if (part == 0) begin : g_real
      assign sum_re = sum;
      assign carry_re = carry;
    end else begin : g_imag
      assign sum_im = sum;
      assign carry_im = carry;
    end
  end

endmodule
