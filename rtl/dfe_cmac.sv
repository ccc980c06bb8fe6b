// Complex multiply-accumulate to carry-save form

module dfe_cmac #(
  parameter int OPW = 10,
  parameter int ACCW = 22,
  parameter int ADDENDS = 1,
  parameter bit SUBTRACT = 1'b1,
  parameter bit BIAS = 1'b1,
  parameter bit ROUND = 1'b0
) (
  input  logic [23:0]                    digits,
  input  logic [OPW-1:0]                 operand_re,
  input  logic [OPW-1:0]                 operand_im,
  input  logic [ADDENDS-1:0][ACCW-1:0]   addend_re,
  input  logic [ADDENDS-1:0][ACCW-1:0]   addend_im,
  output logic [ACCW-1:0]                sum_re,
  output logic [ACCW-1:0]                carry_re,
  output logic [ACCW-1:0]                sum_im,
  output logic [ACCW-1:0]                carry_im
);

  localparam int W = OPW + 1;
  localparam int ROWS = 8 + ADDENDS + (BIAS ? 1 : 0);

  // Each row's inverted sign bit adds 2^(2i+W-1); the bias takes the eight terms back.
  localparam logic [ACCW-1:0] SIGN_BIAS = ACCW'(-(85 << W));

  // addends +/- coefficient * operand, real part then imaginary part
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [1:0][OPW-1:0]      operand;
    logic [1:0][11:0]         term_digits;
    logic [1:0]               flip;
    logic [ROWS-1:0][ACCW-1:0] rows;
    logic [ACCW-1:0]          sum;
    logic [ACCW-1:0]          carry;

    // real: c_re x_re - c_im x_im; imaginary: c_re x_im + c_im x_re
    assign term_digits[0] = digits[11:0];
    assign term_digits[1] = digits[23:12];
    assign operand[0] = (part == 0) ? operand_re : operand_im;
    assign operand[1] = (part == 0) ? operand_im : operand_re;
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

        // Carry-in of the digit before goes into the free low bits of this row.
        if (i == 0) begin : g_first
          assign extra = '0;
        end else if (i == 3 && term == 0 && ROUND) begin : g_round
          assign extra = (ACCW'(g_row[i-1].negative) << (2 * i - 2)) | ACCW'(32);
        end else begin : g_inner
          assign extra = ACCW'(g_row[i-1].negative) << (2 * i - 2);
        end

        assign rows[4*term+i] = placed | extra;
      end
    end

    // Addends and bias arrive early, so they follow the product rows.
    for (genvar a = 0; a < ADDENDS; a++) begin : g_addend
      assign rows[8+a] = (part == 0) ? addend_re[a] : addend_im[a];
    end

    // Without the bias row the caller adds SIGN_BIAS and the last carry-ins.
    if (BIAS) begin : g_bias
      assign rows[ROWS-1] = SIGN_BIAS + (ACCW'(g_term[0].g_row[3].negative) << 6) + (ACCW'(g_term[1].g_row[3].negative) << 6);
    end

    dfe_csa_tree #(
      .ROWS(ROWS),
      .WIDTH(ACCW)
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
