// Decision feedback solver

module solver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             active,
  input  logic [31:0]      gram0_rdata,
  input  logic [31:0]      gram1_rdata,
  input  logic [31:0]      gram2_rdata,
  input  logic [31:0]      gram3_rdata,
  input  logic             load_forward,
  input  logic             load_backward,
  input  logic [2:0]       load_column,
  input  logic             init,
  input  logic             backward,
  input  logic [7:0][21:0] init_re,
  input  logic [7:0][21:0] init_im,
  output logic [9:0]       result_re,
  output logic [9:0]       result_im,
  output logic             result_valid,
  output logic [2:0]       result_row,
  output logic [7:0]       z_re,
  output logic [7:0]       z_im,
  output logic             z_valid,
  output logic [2:0]       z_row,
  output logic             busy
);

  logic [127:0]      column_word;
  logic              running_q;
  logic [2:0]        index_q;
  logic              backward_q;
  logic              result_valid_q;
  logic [2:0]        result_index_q;
  logic              z_valid_q;
  logic [2:0]        z_index_q;
  logic [7:1][23:0]  coefficient;
  logic [23:0]       dinv_q;
  logic [7:0]        head_low_re_q;
  logic [7:0]        head_low_im_q;
  logic [21:7]       head_sum_re_q;
  logic [21:7]       head_sum_im_q;
  logic [21:7]       head_carry_re_q;
  logic [21:7]       head_carry_im_q;
  logic [2:0][21:0]  head_rows_re;
  logic [2:0][21:0]  head_rows_im;
  logic [7:1][21:0]  row_sum_re_q;
  logic [7:1][21:0]  row_carry_re_q;
  logic [7:1][21:0]  row_sum_im_q;
  logic [7:1][21:0]  row_carry_im_q;
  logic [5:0][21:0]  band_sum_re;
  logic [5:0][21:0]  band_carry_re;
  logic [5:0][21:0]  band_sum_im;
  logic [5:0][21:0]  band_carry_im;
  logic [7:0]        head_low_re;
  logic [7:0]        head_low_im;
  logic [21:0]       loop_bias_re;
  logic [21:0]       loop_bias_im;
  logic [21:0]       first_re;
  logic [21:0]       first_im;
  logic [21:0]       start_re;
  logic [21:0]       start_im;
  logic [21:0]       loop_sum_re;
  logic [21:0]       loop_carry_re;
  logic [21:0]       loop_sum_im;
  logic [21:0]       loop_carry_im;
  logic [21:0]       forward_sum_re;
  logic [21:0]       forward_carry_re;
  logic [21:0]       forward_sum_im;
  logic [21:0]       forward_carry_im;
  logic [5:0]        next_re;
  logic [5:0]        next_im;
  logic [9:0]        forward_next_re;
  logic [9:0]        forward_next_im;
  logic [19:0]       scaled_sum_re;
  logic [19:0]       scaled_carry_re;
  logic [19:0]       scaled_sum_im;
  logic [19:0]       scaled_carry_im;
  logic [11:0]       decision_q;
  logic [4:0][11:0]  decision_copy_q;
  logic [1:0][11:0]  decision_loop_operand;
  logic [5:0][11:0]  decision_band_operand;
  logic [19:0]       forward_q;
  logic [4:0][19:0]  forward_copy_q;
  logic [5:0]        backward_copy_q;
  logic              result_backward_q;
  logic [5:0][19:0]  band_operand;
  logic [13:0]       scaled_re;
  logic [13:0]       scaled_im;
  logic [7:0]        z_re_q;
  logic [7:0]        z_im_q;
  logic [7:0][15:0]  diagonal_q;
  logic [23:0]       dinv_digits;

  // Split the Gram column word into rows 0 to 7
  assign column_word = {gram3_rdata, gram2_rdata, gram1_rdata, gram0_rdata};

  // Count the eight rows of a symbol
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      index_q <= 3'd0;
      backward_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_index_q <= 3'd0;
      z_valid_q <= 1'b0;
      z_index_q <= 3'd0;
    end else begin
      if (init) begin
        running_q <= 1'b1;
        index_q <= 3'd0;
        backward_q <= backward;
      end else if (running_q) begin
        running_q <= (index_q != 3'd7);
        index_q <= index_q + 3'd1;
      end
      result_valid_q <= running_q;
      result_index_q <= index_q;
      z_valid_q <= result_valid_q;
      z_index_q <= result_index_q;
    end
  end

  // Copies of the mode, each selecting one multiplier's operand, must survive
  // synthesis. Like the data registers they need no reset, because every symbol
  // starts with init.
  for (genvar k = 0; k < 6; k++) begin : g_mode
    logic backward_q;

    (* keep *) always_ff @(posedge clk) begin
      if (init) begin
        backward_q <= backward;
      end
    end

    assign backward_copy_q[k] = backward_q;
  end

  // Mode of the value in the result registers
  always_ff @(posedge clk) begin
    result_backward_q <= backward_q;
  end

  // Band diagonals: buffer d holds the terms at distance d from the diagonal in the
  // order the rows are solved. The upper band is loaded for the feedforward and the
  // lower band for the solve. A buffer rotates once per row that uses it, so it is
  // back at its head after each symbol.
  for (genvar d = 1; d <= 7; d++) begin : g_band
    localparam int LENGTH = 8 - d;
    logic [LENGTH-1:0][15:0] term_q;
    logic                    advance;
    logic                    shift;
    logic [15:0]             term_in;
    logic [23:0]             digits;
    logic [23:0]             coefficient_q;

    assign advance = running_q && (int'(index_q) <= 7 - d);
    assign shift = (load_forward && (int'(load_column) <= 7 - d)) || (load_backward && (int'(load_column) >= d)) || advance;

    always_comb begin
      if (load_forward) begin
        term_in = column_word[16 * 3'(load_column + 3'(d)) +: 16];
      end else if (load_backward) begin
        term_in = column_word[16 * 3'(load_column - 3'(d)) +: 16];
      end else begin
        term_in = term_q[0];
      end
    end

    always_ff @(posedge clk) begin
      if (shift) begin
        for (int i = 0; i < LENGTH - 1; i++) begin
          term_q[i] <= term_q[i+1];
        end
        term_q[LENGTH-1] <= term_in;
      end
    end

    dfe_booth_encode u_encode (
      .coefficient(term_q[0]),
      .digits(digits)
    );

    // Load the next row's band term, zero where the symbol has no such row
    (* keep *) always_ff @(posedge clk) begin
      coefficient_q <= advance ? digits : 24'd0;
    end

    assign coefficient[d] = coefficient_q;

    // The solve loop has its own copies of the nearest band term, one for each
    // part of the product, so that no digit drives more than eight loads. They
    // must survive synthesis.
    if (d == 1) begin : g_solve
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic [23:0] coefficient_q;

        (* keep *) always_ff @(posedge clk) begin
          coefficient_q <= advance ? digits : 24'd0;
        end
      end
    end
  end

  // Reciprocal diagonal, rows 7 to 0
  always_ff @(posedge clk) begin
    if (load_backward || running_q) begin
      for (int i = 0; i < 7; i++) begin
        diagonal_q[i] <= diagonal_q[i+1];
      end
      diagonal_q[7] <= load_backward ? column_word[16 * load_column +: 16] : diagonal_q[0];
    end
  end

  dfe_booth_encode u_dinv_encode (
    .coefficient(diagonal_q[0]),
    .digits(dinv_digits)
  );

  always_ff @(posedge clk) begin
    dinv_q <= dinv_digits;
  end

  // Operand points of the decision feedback. The solve loop reads decision_q for the
  // real part of its product and copy 0 for the imaginary part. Copy 1 feeds the
  // head update, and copies 2 to 4 the band update of two rows each (16 loads a row).
  localparam int COPY [6] = '{1, 2, 2, 3, 3, 4};

  assign decision_loop_operand[0] = decision_q;
  assign decision_loop_operand[1] = decision_copy_q[0];
  for (genvar k = 0; k < 6; k++) begin : g_band_operand
    assign decision_band_operand[k] = decision_copy_q[COPY[k]];
  end

  // The band update takes the feedforward values or the sign-extended decisions
  for (genvar k = 0; k < 6; k++) begin : g_band_select
    logic [5:0] decision_re;
    logic [5:0] decision_im;

    assign decision_re = decision_band_operand[k][5:0];
    assign decision_im = decision_band_operand[k][11:6];
    assign band_operand[k] = backward_copy_q[k] ? forward_copy_q[COPY[k] - 1] : {{4{decision_im[5]}}, decision_im, {4{decision_re[5]}}, decision_re};
  end

  // The loop trees have no bias row: the head row carries the bias of the loop's own
  // term (sign-bit terms, top-digit carry-ins and the rounding half), added one step
  // early by the head update, or at the start of a symbol. The sign-bit terms follow
  // the loop's operand width, six bits in the solve and ten in the feedforward.
  localparam logic [21:0] SOLVE_BIAS = 22'(-(85 << 7) + 32);
  localparam logic [21:0] FORWARD_BIAS = 22'(-(85 << 11) + 32);

  function automatic logic [21:0] loop_bias(input logic forward, input logic [1:0] carry_ins);
    return (forward ? FORWARD_BIAS : SOLVE_BIAS) + (22'(carry_ins) << 6);
  endfunction

  // Top-digit carry-ins of the next loop term: real part ~c_re[7] + c_im[7],
  // imaginary part ~c_re[7] + ~c_im[7] (a zero term when there is no next row)
  always_comb begin
    logic negative_re;
    logic negative_im;
    negative_re = g_band[1].advance & g_band[1].term_q[0][7];
    negative_im = g_band[1].advance & g_band[1].term_q[0][15];
    loop_bias_re = loop_bias(backward_q, 2'(!negative_re) + 2'(negative_im));
    loop_bias_im = loop_bias(backward_q, 2'(!negative_re) + 2'(!negative_im));
  end

  // Band update: each later row takes the newest value times its band term,
  // kept in carry-save form
  for (genvar k = 1; k < 6; k++) begin : g_band_mac
    dfe_cmac #(
      .OPW(10),
      .ACCW(22),
      .ADDENDS(2),
      .SUBTRACT(1'b1),
      .BIAS(1'b1),
      .ROUND(1'b0)
    ) u_mac (
      .digits(coefficient[k+2]),
      .operand_re(band_operand[k][9:0]),
      .operand_im(band_operand[k][19:10]),
      .addend_re({row_carry_re_q[k+1], row_sum_re_q[k+1]}),
      .addend_im({row_carry_im_q[k+1], row_sum_im_q[k+1]}),
      .sum_re(band_sum_re[k]),
      .carry_re(band_carry_re[k]),
      .sum_im(band_sum_im[k]),
      .carry_im(band_carry_im[k])
    );
  end

  // Bias of the head update: its own sign-bit terms and top-digit carry-ins, and the
  // loop bias of the next cycle. Its bits 4 to 0 are always zero, and so are bits 2
  // to 0 of the carry row of row 1.
  localparam logic [21:0] HEAD_SIGN_BIAS = 22'(-(85 << 11));
  logic [21:0] head_bias_re;
  logic [21:0] head_bias_im;

  assign head_bias_re = HEAD_SIGN_BIAS + (22'(2'(!coefficient[2][11]) + 2'(coefficient[2][23])) << 6) + loop_bias_re;
  assign head_bias_im = HEAD_SIGN_BIAS + (22'(2'(!coefficient[2][11]) + 2'(!coefficient[2][23])) << 6) + loop_bias_im;

  // Row 1 moves to the head with the loop bias added. Only its low seven bits are
  // resolved, so the head update has a short adder, and the head's upper rows fill
  // the free upper bits of the solve loop's first product rows.
  dfe_cmac #(
    .OPW(10),
    .ACCW(22),
    .ADDENDS(3),
    .SUBTRACT(1'b1),
    .BIAS(1'b0),
    .ROUND(1'b0),
    .KEEP(1'b1),
    .ADDEND_LIVE({~22'h7, ~22'h0, ~22'h1f})
  ) u_head_mac (
    .digits(coefficient[2]),
    .operand_re(band_operand[0][9:0]),
    .operand_im(band_operand[0][19:10]),
    .addend_re({row_carry_re_q[1], row_sum_re_q[1], head_bias_re}),
    .addend_im({row_carry_im_q[1], row_sum_im_q[1], head_bias_im}),
    .sum_re(band_sum_re[0]),
    .carry_re(band_carry_re[0]),
    .sum_im(band_sum_im[0]),
    .carry_im(band_carry_im[0])
  );

  dfe_prefix_add #(
    .WIDTH(8),
    .KEEP(1'b1)
  ) u_head_add_re (
    .a({1'b0, band_sum_re[0][6:0]}),
    .b({1'b0, band_carry_re[0][6:0]}),
    .sum(head_low_re)
  );

  dfe_prefix_add #(
    .WIDTH(8),
    .KEEP(1'b1)
  ) u_head_add_im (
    .a({1'b0, band_sum_im[0][6:0]}),
    .b({1'b0, band_carry_im[0][6:0]}),
    .sum(head_low_im)
  );

  // Head rows: the upper sum and carry bits, then the low bits with their carry-out
  assign head_rows_re = {22'(head_low_re_q), {head_carry_re_q, 7'd0}, {head_sum_re_q, 7'd0}};
  assign head_rows_im = {22'(head_low_im_q), {head_carry_im_q, 7'd0}, {head_sum_im_q, 7'd0}};

  // First row of a symbol, with the bias of a zero loop term
  assign first_re = backward ? init_re[7] : init_re[0];
  assign first_im = backward ? init_im[7] : init_im[0];

  dfe_prefix_add #(
    .WIDTH(22)
  ) u_start_add_re (
    .a(first_re),
    .b(loop_bias(backward, 2'd1)),
    .sum(start_re)
  );

  dfe_prefix_add #(
    .WIDTH(22)
  ) u_start_add_im (
    .a(first_im),
    .b(loop_bias(backward, 2'd2)),
    .sum(start_im)
  );

  // Solve loop: subtract the six-bit decision's term, round and clip in one cycle
  dfe_cmac #(
    .OPW(6),
    .ACCW(22),
    .ADDENDS(3),
    .SUBTRACT(1'b1),
    .BIAS(1'b0),
    .ROUND(1'b0),
    .KEEP(1'b1),
    .MERGE_FROM(7),
    .ADDEND_LIVE({22'hff, ~22'h0, ~22'h0}),
    .COPIES(2)
  ) u_loop (
    .digits({g_band[1].g_solve.g_part[1].coefficient_q, g_band[1].g_solve.g_part[0].coefficient_q}),
    .operand_re({decision_loop_operand[1][5:0], decision_loop_operand[0][5:0]}),
    .operand_im({decision_loop_operand[1][11:6], decision_loop_operand[0][11:6]}),
    .addend_re(head_rows_re),
    .addend_im(head_rows_im),
    .sum_re(loop_sum_re),
    .carry_re(loop_carry_re),
    .sum_im(loop_sum_im),
    .carry_im(loop_carry_im)
  );

  dfe_clip #(
    .BITS(6)
  ) u_clip_re (
    .sum(loop_sum_re),
    .carry(loop_carry_re),
    .value(next_re)
  );

  dfe_clip #(
    .BITS(6)
  ) u_clip_im (
    .sum(loop_sum_im),
    .carry(loop_carry_im),
    .value(next_im)
  );

  // Feedforward loop: the same step on ten-bit values, with its own register
  dfe_cmac #(
    .OPW(10),
    .ACCW(22),
    .ADDENDS(3),
    .SUBTRACT(1'b1),
    .BIAS(1'b0),
    .ROUND(1'b0)
  ) u_forward_loop (
    .digits(coefficient[1]),
    .operand_re(forward_q[9:0]),
    .operand_im(forward_q[19:10]),
    .addend_re(head_rows_re),
    .addend_im(head_rows_im),
    .sum_re(forward_sum_re),
    .carry_re(forward_carry_re),
    .sum_im(forward_sum_im),
    .carry_im(forward_carry_im)
  );

  dfe_clip #(
    .BITS(10)
  ) u_forward_clip_re (
    .sum(forward_sum_re),
    .carry(forward_carry_re),
    .value(forward_next_re)
  );

  dfe_clip #(
    .BITS(10)
  ) u_forward_clip_im (
    .sum(forward_sum_im),
    .carry(forward_carry_im),
    .value(forward_next_im)
  );

  // Copies of the loop registers must survive synthesis, so each drives at most
  // one multiplier (16 loads). Both loops run in every cycle, and the mode picks
  // which register the band update and the outputs read.
  (* keep *) always_ff @(posedge clk) begin
    decision_q <= {next_im, next_re};
    for (int k = 0; k < 5; k++) begin
      decision_copy_q[k] <= {next_im, next_re};
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    forward_q <= {forward_next_im, forward_next_re};
    for (int k = 0; k < 5; k++) begin
      forward_copy_q[k] <= {forward_next_im, forward_next_re};
    end
  end

  // Shift the rows towards the loop, or load a new symbol in solving order
  always_ff @(posedge clk) begin
    if (init) begin
      head_low_re_q <= {1'b0, start_re[6:0]};
      head_low_im_q <= {1'b0, start_im[6:0]};
      head_sum_re_q <= start_re[21:7];
      head_sum_im_q <= start_im[21:7];
      head_carry_re_q <= 15'd0;
      head_carry_im_q <= 15'd0;
      for (int k = 1; k < 8; k++) begin
        row_sum_re_q[k] <= backward ? init_re[7-k] : init_re[k];
        row_sum_im_q[k] <= backward ? init_im[7-k] : init_im[k];
        row_carry_re_q[k] <= 22'd0;
        row_carry_im_q[k] <= 22'd0;
      end
    end else begin
      head_low_re_q <= head_low_re;
      head_low_im_q <= head_low_im;
      head_sum_re_q <= band_sum_re[0][21:7];
      head_sum_im_q <= band_sum_im[0][21:7];
      head_carry_re_q <= band_carry_re[0][21:7];
      head_carry_im_q <= band_carry_im[0][21:7];
      for (int k = 1; k < 6; k++) begin
        row_sum_re_q[k] <= band_sum_re[k];
        row_carry_re_q[k] <= band_carry_re[k];
        row_sum_im_q[k] <= band_sum_im[k];
        row_carry_im_q[k] <= band_carry_im[k];
      end
      row_sum_re_q[6] <= row_sum_re_q[7];
      row_carry_re_q[6] <= row_carry_re_q[7];
      row_sum_im_q[6] <= row_sum_im_q[7];
      row_carry_im_q[6] <= row_carry_im_q[7];
    end
  end

  // Feedforward output z = sat8(rnd(Dinv w, 6)). The bias row of the product
  // (sign-bit terms and top-digit carry-ins) depends on Dinv alone and enters as
  // the addend, which keeps the tree at nine rows.
  logic [1:0]  scale_carry_re;
  logic [1:0]  scale_carry_im;
  logic [19:0] scale_bias_re;
  logic [19:0] scale_bias_im;

  assign scale_carry_re = 2'(dinv_q[11]) + 2'(!dinv_q[23]);
  assign scale_carry_im = 2'(dinv_q[11]) + 2'(dinv_q[23]);
  assign scale_bias_re = 20'(-(85 << 11)) | (20'(scale_carry_re) << 6);
  assign scale_bias_im = 20'(-(85 << 11)) | (20'(scale_carry_im) << 6);

  dfe_cmac #(
    .OPW(10),
    .ACCW(20),
    .ADDENDS(1),
    .SUBTRACT(1'b0),
    .BIAS(1'b0),
    .ROUND(1'b1)
  ) u_scale (
    .digits(dinv_q),
    .operand_re(forward_copy_q[4][9:0]),
    .operand_im(forward_copy_q[4][19:10]),
    .addend_re(scale_bias_re),
    .addend_im(scale_bias_im),
    .sum_re(scaled_sum_re),
    .carry_re(scaled_carry_re),
    .sum_im(scaled_sum_im),
    .carry_im(scaled_carry_im)
  );

  dfe_prefix_add #(
    .WIDTH(20),
    .SKIP(6)
  ) u_scale_add_re (
    .a(scaled_sum_re),
    .b(scaled_carry_re),
    .sum(scaled_re)
  );

  dfe_prefix_add #(
    .WIDTH(20),
    .SKIP(6)
  ) u_scale_add_im (
    .a(scaled_sum_im),
    .b(scaled_carry_im),
    .sum(scaled_im)
  );

  always_ff @(posedge clk) begin
    z_re_q <= saturate8(scaled_re);
    z_im_q <= saturate8(scaled_im);
  end

  function automatic logic [7:0] saturate8(input logic [13:0] rounded);
    logic overflow;
    overflow = (rounded[13:7] != {7{rounded[13]}});
    return overflow ? {rounded[13], {7{~rounded[13]}}} : rounded[7:0];
  endfunction

  // Outputs
  assign result_re = result_backward_q ? forward_copy_q[4][9:0] : {{4{decision_copy_q[4][5]}}, decision_copy_q[4][5:0]};
  assign result_im = result_backward_q ? forward_copy_q[4][19:10] : {{4{decision_copy_q[4][11]}}, decision_copy_q[4][11:6]};
  assign result_valid = result_valid_q;
  assign result_row = backward_q ? ~result_index_q : result_index_q;
  assign z_re = z_re_q;
  assign z_im = z_im_q;
  assign z_valid = z_valid_q;
  assign z_row = ~z_index_q;
  assign busy = active;

endmodule
