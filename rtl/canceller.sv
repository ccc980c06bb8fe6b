// Decision feedback canceller and schedule

module canceller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dfe_start,
  input  logic             field_index,
  input  logic [1:0]       groups,
  input  logic             packer_idle,
  // Damped feedback is reserved for the ECO revision.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             damp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      gram0_rdata,
  input  logic [31:0]      gram1_rdata,
  input  logic [31:0]      gram2_rdata,
  input  logic [31:0]      gram3_rdata,
  input  logic [31:0]      mf0_rdata,
  input  logic [31:0]      mf1_rdata,
  // Bits 7:6 of each decision byte repeat its sign.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      sd_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]       solver_result_re,
  input  logic [9:0]       solver_result_im,
  input  logic             solver_result_valid,
  input  logic [2:0]       solver_result_row,
  input  logic [7:0]       solver_z_re,
  input  logic [7:0]       solver_z_im,
  input  logic             solver_z_valid,
  input  logic [2:0]       solver_z_row,
  output logic             solver_active,
  output logic             solver_load_forward,
  output logic             solver_load_backward,
  output logic [2:0]       solver_load_column,
  output logic             solver_init,
  output logic             solver_backward,
  output logic [7:0][21:0] solver_init_re,
  output logic [7:0][21:0] solver_init_im,
  output logic             dfe_done,
  output logic             busy,
  output logic             gram0_cs,
  output logic             gram0_we,
  output logic [3:0]       gram0_wmask,
  output logic [8:0]       gram0_addr,
  output logic [31:0]      gram0_wdata,
  output logic             gram1_cs,
  output logic             gram1_we,
  output logic [3:0]       gram1_wmask,
  output logic [8:0]       gram1_addr,
  output logic [31:0]      gram1_wdata,
  output logic             gram2_cs,
  output logic             gram2_we,
  output logic [3:0]       gram2_wmask,
  output logic [8:0]       gram2_addr,
  output logic [31:0]      gram2_wdata,
  output logic             gram3_cs,
  output logic             gram3_we,
  output logic [3:0]       gram3_wmask,
  output logic [8:0]       gram3_addr,
  output logic [31:0]      gram3_wdata,
  output logic             mf0_cs,
  output logic             mf0_we,
  output logic [3:0]       mf0_wmask,
  output logic [8:0]       mf0_addr,
  output logic [31:0]      mf0_wdata,
  output logic             mf1_cs,
  output logic             mf1_we,
  output logic [3:0]       mf1_wmask,
  output logic [8:0]       mf1_addr,
  output logic [31:0]      mf1_wdata,
  output logic             sd_cs,
  output logic             sd_we,
  output logic [3:0]       sd_wmask,
  output logic [8:0]       sd_addr,
  output logic [31:0]      sd_wdata
);

  localparam logic [1:0] PHASE_LOAD = 2'd0;
  localparam logic [1:0] PHASE_PAIR = 2'd1;
  localparam logic [1:0] PHASE_SOLVE = 2'd2;

  localparam logic [1:0] MAC_NONE = 2'd0;
  localparam logic [1:0] MAC_CANCEL = 2'd1;
  localparam logic [1:0] MAC_PROPAGATE = 2'd2;
  localparam logic [1:0] MAC_CLEAR = 2'd3;

  // Word address of row pair word in symbol of group (88 words a group)
  function automatic logic [8:0] symbol_address(input logic [1:0] group, input logic [4:0] symbol, input logic [1:0] word);
    return ({group, 6'd0} + {2'd0, group, 4'd0} + {3'd0, group, 3'd0}) + {2'd0, symbol, word};
  endfunction

  // Column word A of group g in a Gram bank (96 words a group)
  function automatic logic [8:0] column_address(input logic [1:0] group, input logic [6:0] column);
    return ({group, 6'd0} + {1'b0, group, 5'd0}) + {2'd0, column};
  endfunction

  // Sign-extended 16-bit half word of a decision
  function automatic logic [15:0] decision_half(input logic [5:0] re, input logic [5:0] im);
    return {{2{im[5]}}, im, {2{re[5]}}, re};
  endfunction

  // Accumulator start value 64 v + 32 of an 8-bit value
  function automatic logic [21:0] scaled(input logic [7:0] value);
    return {{8{value[7]}}, value, 6'b100000};
  endfunction

  // sat10 of bits 21:6, back at weight 64
  function automatic logic [15:0] saturate10(input logic [15:0] value);
    logic overflow;
    overflow = (value[15:9] != {7{value[15]}});
    return overflow ? {{7{value[15]}}, {9{~value[15]}}} : value;
  endfunction

  // Schedule state
  logic       active_q;
  logic       done_q;
  logic [1:0] phase_q;
  logic [4:0] tick_q;
  logic [3:0] pair_q;
  logic [1:0] segment_q;
  logic [4:0] symbol_q;
  logic       prologue_q;
  logic       second_q;
  logic [1:0] group_q;
  logic [1:0] last_group_q;
  logic       field_q;

  logic       running;
  logic [1:0] cancelled;
  logic       in_load;
  logic       in_pair;
  logic       in_solve;
  logic       in_feedforward;
  logic       in_cancel;
  logic       in_frame;
  logic       hold;
  logic       pass_end;
  logic       more_pairs;
  logic [2:0] cancel_pair;
  logic [2:0] cancel_step;
  logic [2:0] cancel_column;
  logic [1:0] cancel_offset;

  assign running = active_q | dfe_start;
  assign cancelled = second_q ? last_group_q : group_q;
  assign in_load = (phase_q == PHASE_LOAD);
  assign in_pair = (phase_q == PHASE_PAIR);
  assign in_solve = (phase_q == PHASE_SOLVE);
  assign in_feedforward = in_pair && (segment_q == cancelled);
  assign in_cancel = in_pair && (segment_q != cancelled);
  assign in_frame = in_solve && !prologue_q;
  assign more_pairs = (pair_q != 4'd0);
  assign hold = in_solve && prologue_q && (tick_q == 5'd0) && !second_q && (group_q == 2'd0) && !packer_idle;
  assign pass_end = in_frame && (symbol_q == 5'd21) && (tick_q == 5'd11);

  // Cancel segment: six reads for each pair of columns, offsets 0 to 2 of each
  assign cancel_pair = 3'(tick_q / 6);
  assign cancel_step = 3'(tick_q % 6);
  assign cancel_column = {cancel_pair[1:0], (cancel_step >= 3'd3)};
  assign cancel_offset = 2'((cancel_step >= 3'd3) ? cancel_step - 3'd3 : cancel_step);

  // Advance the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      done_q <= 1'b0;
      phase_q <= PHASE_LOAD;
      tick_q <= 5'd0;
      pair_q <= 4'd0;
      segment_q <= 2'd0;
      symbol_q <= 5'd0;
      prologue_q <= 1'b0;
      second_q <= 1'b0;
      group_q <= 2'd0;
      last_group_q <= 2'd0;
      field_q <= 1'b0;
    end else begin
      done_q <= in_frame && (symbol_q == 5'd21) && (tick_q == 5'd10) && second_q && (group_q == last_group_q);
      if (dfe_start) begin
        active_q <= 1'b1;
        last_group_q <= groups;
        field_q <= field_index;
      end
      if (running) begin
        case (phase_q)
          PHASE_LOAD: begin
            if (tick_q == 5'd15) begin
              phase_q <= PHASE_PAIR;
              tick_q <= 5'd0;
              pair_q <= 4'd10;
              segment_q <= 2'd0;
            end else begin
              tick_q <= tick_q + 5'd1;
            end
          end
          PHASE_PAIR: begin
            if (tick_q == 5'd23) begin
              tick_q <= 5'd0;
              if (segment_q != cancelled) begin
                segment_q <= segment_q + 2'd1;
              end else if (more_pairs) begin
                pair_q <= pair_q - 4'd1;
                segment_q <= 2'd0;
              end else begin
                phase_q <= PHASE_SOLVE;
                prologue_q <= 1'b1;
              end
            end else begin
              tick_q <= tick_q + 5'd1;
            end
          end
          default: begin
            if (prologue_q) begin
              if (tick_q == 5'd7) begin
                prologue_q <= 1'b0;
                tick_q <= 5'd0;
                symbol_q <= 5'd0;
              end else if (!hold) begin
                tick_q <= tick_q + 5'd1;
              end
            end else if (tick_q == 5'd11) begin
              tick_q <= 5'd0;
              symbol_q <= symbol_q + 5'd1;
              if (pass_end) begin
                phase_q <= PHASE_LOAD;
                symbol_q <= 5'd0;
                if (group_q != last_group_q) begin
                  group_q <= group_q + 2'd1;
                end else begin
                  group_q <= 2'd0;
                  second_q <= !second_q;
                  active_q <= !second_q;
                end
              end
            end else begin
              tick_q <= tick_q + 5'd1;
            end
          end
        endcase
      end
    end
  end

  // Requests of this cycle
  logic       gram_read;
  logic [6:0] gram_column;
  logic       load_forward;
  logic       load_backward;
  logic [1:0] mac_op;
  logic       mac_restart;
  logic       mf_read;
  logic [8:0] mf_address;
  logic       mf_upper;
  logic [1:0] mf_word;
  logic       window_read;
  logic       window_zero;
  logic [8:0] window_address;
  logic       window_slot;
  logic [1:0] window_symbol;
  logic       init;
  logic       init_upper;
  logic       init_backward;
  logic [4:0] init_symbol;

  always_comb begin
    logic [1:0] next_index;
    logic [1:0] next_pair;
    logic [1:0] next_group;
    logic [3:0] window_pair;
    logic [5:0] window_symbol_number;
    logic       window_valid;

    gram_read = 1'b0;
    gram_column = 7'd0;
    load_forward = 1'b0;
    load_backward = 1'b0;
    mac_op = MAC_NONE;
    mac_restart = 1'b0;
    mf_read = 1'b0;
    mf_address = 9'd0;
    mf_upper = 1'b0;
    mf_word = 2'd0;
    window_valid = 1'b0;
    window_pair = pair_q;
    next_index = 2'd0;
    next_pair = 2'd0;
    init = 1'b0;
    init_upper = 1'b0;
    init_backward = 1'b0;
    init_symbol = 5'd0;

    if (in_load) begin
      // Upper band and diagonal, columns 7 to 0
      if (tick_q < 5'd8) begin
        gram_read = 1'b1;
        gram_column = {4'd0, ~tick_q[2:0]};
        load_backward = 1'b1;
      end
      if (tick_q == 5'd0) begin
        mac_op = MAC_CLEAR;
      end
      // Matched-filter outputs of symbols 21 (upper) and 20 (lower)
      if (tick_q < 5'd8) begin
        mf_read = 1'b1;
        mf_upper = !tick_q[2];
        mf_word = tick_q[1:0];
        mf_address = symbol_address(group_q, tick_q[2] ? 5'd20 : 5'd21, tick_q[1:0]);
      end
      // Window of the first pair's first column pair
      if ((tick_q >= 5'd11) && (tick_q <= 5'd14) && (cancelled != 2'd0)) begin
        window_valid = 1'b1;
        window_pair = 4'd10;
      end
    end

    if (in_cancel) begin
      gram_read = 1'b1;
      gram_column = 7'd24 + 7'({segment_q, 3'd0}) + 7'({segment_q, 4'd0}) + 7'({cancel_offset, 3'd0}) + 7'(cancel_column);
      mac_op = MAC_CANCEL;
      // Fetch the window of the next column pair
      if ((cancel_step >= 3'd1) && (cancel_step <= 3'd4)) begin
        if (cancel_pair != 3'd3) begin
          window_valid = 1'b1;
          next_index = segment_q;
          next_pair = cancel_pair[1:0] + 2'd1;
        end else if (segment_q + 2'd1 != cancelled) begin
          window_valid = 1'b1;
          next_index = segment_q + 2'd1;
        end
      end
    end

    if (in_feedforward) begin
      // Start the upper symbol 2q+1 in tick 4 and the lower symbol 2q in tick 15
      // (the start registers below are set a cycle ahead)
      if (tick_q == 5'd3) begin
        init = 1'b1;
        init_upper = 1'b1;
        init_backward = 1'b1;
        init_symbol = {pair_q, 1'b1};
      end
      if (tick_q == 5'd14) begin
        init = 1'b1;
        init_backward = 1'b1;
        init_symbol = {pair_q, 1'b0};
      end
      // Next-symbol term of each new w, columns 7 to 0
      if ((tick_q >= 5'd3) && (tick_q <= 5'd10)) begin
        gram_read = 1'b1;
        gram_column = 7'd16 + 7'(5'd10 - tick_q);
        mac_op = MAC_PROPAGATE;
        mac_restart = (tick_q == 5'd3);
      end
      if ((tick_q >= 5'd14) && (tick_q <= 5'd21) && more_pairs) begin
        gram_read = 1'b1;
        gram_column = 7'd16 + 7'(5'd21 - tick_q);
        mac_op = MAC_PROPAGATE;
        mac_restart = (tick_q == 5'd14);
      end
      // Matched-filter outputs of the next pair
      if (more_pairs && ((tick_q == 5'd9) || (tick_q == 5'd11) || (tick_q == 5'd13) || (tick_q == 5'd15))) begin
        mf_read = 1'b1;
        mf_upper = 1'b1;
        mf_word = 2'(5'(tick_q - 5'd9) >> 1);
        mf_address = symbol_address(group_q, {pair_q, 1'b0} - 5'd1, mf_word);
      end
      if (more_pairs && (((tick_q >= 5'd16) && (tick_q <= 5'd18)) || (tick_q == 5'd20))) begin
        mf_read = 1'b1;
        mf_word = (tick_q == 5'd20) ? 2'd3 : tick_q[1:0];
        mf_address = symbol_address(group_q, {pair_q, 1'b0} - 5'd2, mf_word);
      end
      // Window of the next pair's first column pair
      if (more_pairs && (cancelled != 2'd0) && (tick_q >= 5'd19) && (tick_q <= 5'd22)) begin
        window_valid = 1'b1;
        window_pair = pair_q - 4'd1;
      end
    end

    if (in_solve && prologue_q) begin
      // Lower band, columns 0 to 6, and a clear next-symbol bank
      if ((tick_q <= 5'd6) && !hold) begin
        gram_read = 1'b1;
        gram_column = 7'(tick_q);
        load_forward = 1'b1;
      end
      if (tick_q == 5'd0) begin
        mac_op = MAC_CLEAR;
      end
      // Feedforward output of symbol 0
      if ((tick_q >= 5'd2) && (tick_q <= 5'd5)) begin
        mf_read = 1'b1;
        mf_word = 2'(tick_q - 5'd2);
        mf_address = 9'd352 + {7'd0, mf_word};
      end
    end

    if (in_frame) begin
      // Previous-symbol term of each new decision, columns 0 to 7
      if ((tick_q <= 5'd7) && (symbol_q != 5'd21)) begin
        gram_read = 1'b1;
        gram_column = 7'd8 + 7'(tick_q);
        mac_op = MAC_PROPAGATE;
        mac_restart = (tick_q == 5'd0);
      end
      if (tick_q == 5'd0) begin
        init = 1'b1;
        init_symbol = symbol_q;
      end
      // Feedforward output of the next symbol
      if ((tick_q >= 5'd6) && (tick_q <= 5'd9) && (symbol_q != 5'd21)) begin
        mf_read = 1'b1;
        mf_word = 2'(tick_q - 5'd6);
        mf_address = 9'd352 + {2'd0, symbol_q + 5'd1, 2'd0} + {7'd0, mf_word};
      end
    end

    // Window read: symbol 2q-1+i of the cancelled group, zero outside 0 to 21
    window_slot = next_pair[0];
    window_symbol = 2'(cancel_step - 3'd1);
    if (in_load || in_feedforward) begin
      window_symbol = 2'(tick_q - (in_load ? 5'd11 : 5'd19));
    end
    next_group = second_q ? ((next_index < group_q) ? next_index : next_index + 2'd1) : next_index;
    window_symbol_number = 6'({window_pair, 1'b0}) + 6'(window_symbol) - 6'd1;
    window_read = window_valid && (window_symbol_number <= 6'd21);
    window_zero = window_valid && (window_symbol_number > 6'd21);
    window_address = symbol_address(next_group, window_symbol_number[4:0], next_pair);

    if (!running) begin
      gram_read = 1'b0;
      load_forward = 1'b0;
      load_backward = 1'b0;
      mac_op = MAC_NONE;
      mf_read = 1'b0;
      window_read = 1'b0;
      window_zero = 1'b0;
      init = 1'b0;
    end
  end

  // Delay the tags to the cycle of the read data (three cycles)
  logic [2:0][1:0] mac_tag_q;
  logic [2:0]      restart_tag_q;
  logic [2:0]      forward_tag_q;
  logic [2:0]      backward_tag_q;
  logic [2:0][6:0] column_tag_q;
  logic [2:0][1:0] offset_tag_q;
  logic [2:0]      mf_tag_q;
  logic [2:0]      mf_upper_tag_q;
  logic [2:0][1:0] mf_word_tag_q;
  logic [2:0]      window_tag_q;
  logic [2:0]      window_zero_tag_q;
  logic [2:0]      window_slot_tag_q;
  logic [2:0][1:0] window_symbol_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_tag_q <= '0;
      restart_tag_q <= '0;
      forward_tag_q <= '0;
      backward_tag_q <= '0;
      column_tag_q <= '0;
      offset_tag_q <= '0;
      mf_tag_q <= '0;
      mf_upper_tag_q <= '0;
      mf_word_tag_q <= '0;
      window_tag_q <= '0;
      window_zero_tag_q <= '0;
      window_slot_tag_q <= '0;
      window_symbol_tag_q <= '0;
    end else begin
      mac_tag_q <= {mac_tag_q[1:0], mac_op};
      restart_tag_q <= {restart_tag_q[1:0], mac_restart};
      forward_tag_q <= {forward_tag_q[1:0], load_forward};
      backward_tag_q <= {backward_tag_q[1:0], load_backward};
      column_tag_q <= {column_tag_q[1:0], gram_column};
      offset_tag_q <= {offset_tag_q[1:0], cancel_offset};
      mf_tag_q <= {mf_tag_q[1:0], mf_read};
      mf_upper_tag_q <= {mf_upper_tag_q[1:0], mf_upper};
      mf_word_tag_q <= {mf_word_tag_q[1:0], mf_word};
      window_tag_q <= {window_tag_q[1:0], window_read | window_zero};
      window_zero_tag_q <= {window_zero_tag_q[1:0], window_zero};
      window_slot_tag_q <= {window_slot_tag_q[1:0], window_slot};
      window_symbol_tag_q <= {window_symbol_tag_q[1:0], window_symbol};
    end
  end

  // Symbol starts, decided a cycle ahead
  logic       init_q;
  logic       init_backward_q;
  logic [4:0] init_symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q <= 1'b0;
      init_backward_q <= 1'b0;
      init_symbol_q <= 5'd0;
    end else begin
      init_q <= init;
      init_backward_q <= init_backward;
      init_symbol_q <= init_symbol;
    end
  end

  // Band loads of the solver take the Gram words directly
  assign solver_load_forward = forward_tag_q[2];
  assign solver_load_backward = backward_tag_q[2];
  assign solver_load_column = column_tag_q[2][2:0];

  // Window of the cancelled group's decisions: two column-pair slots of four
  // symbols (2q-1 to 2q+2) and two rows
  logic [1:0][3:0][1:0][11:0] window_q;
  logic [1:0][11:0]           window_operand;
  logic [31:0]                mf_rdata;

  assign mf_rdata = field_q ? mf1_rdata : mf0_rdata;
  assign window_operand[0] = window_zero_tag_q[2] ? 12'd0 : {sd_rdata[13:8], sd_rdata[5:0]};
  assign window_operand[1] = window_zero_tag_q[2] ? 12'd0 : {sd_rdata[29:24], sd_rdata[21:16]};

  // Decode the entry with constant indices. A variable part-select on the left
  // side is written by Yosys as a select with a negative base, and a simulator
  // can read that as zero.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int symbol = 0; symbol < 4; symbol++) begin
        if (window_tag_q[2] && (window_slot_tag_q[2] == 1'(slot)) && (window_symbol_tag_q[2] == 2'(symbol))) begin
          window_q[slot][symbol] <= window_operand;
        end
      end
    end
  end

  // Operands of the canceller multipliers, aligned with the Gram word
  logic [7:0][15:0] coefficient;
  logic [7:0][23:0] digits;
  logic [7:0][23:0] digits_q;
  logic [19:0]      operand_lower;
  logic [11:0]      operand_upper;
  logic [19:0]      decision_prev_operand;

  assign decision_prev_operand = {solver_result_im, solver_result_re};

  // A cancel word 24 + 24j + 8o + c takes the window slot from bit 1 of c and the
  // row from bit 0 of c, which are bits 1 and 0 of the word number.
  always_comb begin
    logic        slot;
    logic        row;
    logic [1:0]  offset;
    logic [11:0] entry;
    slot = column_tag_q[2][1];
    row = column_tag_q[2][0];
    offset = offset_tag_q[2];
    entry = window_q[slot][offset][row];
    case (mac_tag_q[2])
      MAC_CANCEL: operand_lower = {{4{entry[11]}}, entry[11:6], {4{entry[5]}}, entry[5:0]};
      MAC_PROPAGATE: operand_lower = decision_prev_operand;
      default: operand_lower = 20'd0;
    endcase
    operand_upper = window_q[slot][2'(offset + 2'd1)][row];
  end

  // Booth digits of the eight rows of the Gram word
  assign coefficient = {gram3_rdata, gram2_rdata, gram1_rdata, gram0_rdata};

  for (genvar r = 0; r < 8; r++) begin : g_encode
    dfe_booth_encode u_encode (
      .coefficient(coefficient[r]),
      .digits(digits[r])
    );
  end

  always_ff @(posedge clk) begin
    digits_q <= digits;
  end

  // Accumulators: lower (symbol 2q, and z in the solve), upper (symbol 2q+1) and
  // next (terms of the following symbol)
  logic [7:0][21:0] lower_re_q;
  logic [7:0][21:0] lower_im_q;
  logic [7:0][21:0] upper_re_q;
  logic [7:0][21:0] upper_im_q;
  logic [7:0][21:0] next_re_q;
  logic [7:0][21:0] next_im_q;

  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [19:0] operand_lower_q;
    logic [11:0] operand_upper_q;
    logic [21:0] lower_addend_re;
    logic [21:0] lower_addend_im;
    logic [21:0] lower_sum_re;
    logic [21:0] lower_carry_re;
    logic [21:0] lower_sum_im;
    logic [21:0] lower_carry_im;
    logic [21:0] lower_result_re;
    logic [21:0] lower_result_im;
    logic [21:0] upper_sum_re;
    logic [21:0] upper_carry_re;
    logic [21:0] upper_sum_im;
    logic [21:0] upper_carry_im;
    logic [21:0] upper_result_re;
    logic [21:0] upper_result_im;
    logic [15:0] mf_half;
    logic        mf_load;
    logic [15:0] source_re;
    logic [15:0] source_im;
    logic [15:0] start_re;
    logic [15:0] start_im;

    logic        cancel_q;
    logic        propagate_q;
    logic        from_zero_q;
    logic        init_upper_q;

    // Each row has its own operand and select registers, so no copy drives more
    // than one multiplier; they must survive synthesis.
    (* keep *) always_ff @(posedge clk) begin
      operand_lower_q <= operand_lower;
      operand_upper_q <= operand_upper;
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cancel_q <= 1'b0;
        propagate_q <= 1'b0;
        from_zero_q <= 1'b0;
        init_upper_q <= 1'b0;
      end else begin
        cancel_q <= (mac_tag_q[2] == MAC_CANCEL);
        propagate_q <= (mac_tag_q[2] == MAC_PROPAGATE) || (mac_tag_q[2] == MAC_CLEAR);
        from_zero_q <= restart_tag_q[2] || (mac_tag_q[2] == MAC_CLEAR);
        init_upper_q <= init_upper;
      end
    end

    // Lower multiplier: cancel into lower, or a next-symbol term into next (from
    // zero on restart)
    assign lower_addend_re = cancel_q ? lower_re_q[r] : (from_zero_q ? 22'd0 : next_re_q[r]);
    assign lower_addend_im = cancel_q ? lower_im_q[r] : (from_zero_q ? 22'd0 : next_im_q[r]);

    dfe_cmac #(
      .OPW(10),
      .ACCW(22),
      .ADDENDS(1),
      .SUBTRACT(1'b1),
      .BIAS(1'b1),
      .ROUND(1'b0)
    ) u_lower_mac (
      .digits(digits_q[r]),
      .operand_re(operand_lower_q[9:0]),
      .operand_im(operand_lower_q[19:10]),
      .addend_re(lower_addend_re),
      .addend_im(lower_addend_im),
      .sum_re(lower_sum_re),
      .carry_re(lower_carry_re),
      .sum_im(lower_sum_im),
      .carry_im(lower_carry_im)
    );

    dfe_prefix_add #(
      .WIDTH(22),
      .SPARSE(1'b0)
    ) u_lower_add_re (
      .a(lower_sum_re),
      .b(lower_carry_re),
      .sum(lower_result_re)
    );

    dfe_prefix_add #(
      .WIDTH(22),
      .SPARSE(1'b0)
    ) u_lower_add_im (
      .a(lower_sum_im),
      .b(lower_carry_im),
      .sum(lower_result_im)
    );

    // Upper multiplier: cancel of symbol 2q+1 only
    dfe_cmac #(
      .OPW(6),
      .ACCW(22),
      .ADDENDS(1),
      .SUBTRACT(1'b1),
      .BIAS(1'b1),
      .ROUND(1'b0)
    ) u_upper_mac (
      .digits(digits_q[r]),
      .operand_re(operand_upper_q[5:0]),
      .operand_im(operand_upper_q[11:6]),
      .addend_re(upper_re_q[r]),
      .addend_im(upper_im_q[r]),
      .sum_re(upper_sum_re),
      .carry_re(upper_carry_re),
      .sum_im(upper_sum_im),
      .carry_im(upper_carry_im)
    );

    dfe_prefix_add #(
      .WIDTH(22),
      .SPARSE(1'b0)
    ) u_upper_add_re (
      .a(upper_sum_re),
      .b(upper_carry_re),
      .sum(upper_result_re)
    );

    dfe_prefix_add #(
      .WIDTH(22),
      .SPARSE(1'b0)
    ) u_upper_add_im (
      .a(upper_sum_im),
      .b(upper_carry_im),
      .sum(upper_result_im)
    );

    // Matched-filter or feedforward word of this row
    assign mf_half = r[0] ? mf_rdata[31:16] : mf_rdata[15:0];
    assign mf_load = mf_tag_q[2] && (mf_word_tag_q[2] == 2'(r / 2));

    always_ff @(posedge clk) begin
      if (mf_load && !mf_upper_tag_q[2]) begin
        lower_re_q[r] <= scaled(mf_half[7:0]);
        lower_im_q[r] <= scaled(mf_half[15:8]);
      end else if (cancel_q) begin
        lower_re_q[r] <= lower_result_re;
        lower_im_q[r] <= lower_result_im;
      end
      if (mf_load && mf_upper_tag_q[2]) begin
        upper_re_q[r] <= scaled(mf_half[7:0]);
        upper_im_q[r] <= scaled(mf_half[15:8]);
      end else if (cancel_q) begin
        upper_re_q[r] <= upper_result_re;
        upper_im_q[r] <= upper_result_im;
      end
      if (propagate_q) begin
        next_re_q[r] <= lower_result_re;
        next_im_q[r] <= lower_result_im;
      end
    end

    // Start value of the row: 64 sat10(rnd(acc, 6)) + N
    assign source_re = saturate10(init_upper_q ? upper_re_q[r][21:6] : lower_re_q[r][21:6]);
    assign source_im = saturate10(init_upper_q ? upper_im_q[r][21:6] : lower_im_q[r][21:6]);

    dfe_prefix_add #(
      .WIDTH(16),
      .SPARSE(1'b0)
    ) u_start_add_re (
      .a(source_re),
      .b(next_re_q[r][21:6]),
      .sum(start_re)
    );

    dfe_prefix_add #(
      .WIDTH(16),
      .SPARSE(1'b0)
    ) u_start_add_im (
      .a(source_im),
      .b(next_im_q[r][21:6]),
      .sum(start_im)
    );

    assign solver_init_re[r] = {start_re, next_re_q[r][5:0]};
    assign solver_init_im[r] = {start_im, next_im_q[r][5:0]};
  end

  assign solver_init = init_q;
  assign solver_backward = init_backward_q;
  assign solver_active = active_q;

  // Writes of decisions (solve) and feedforward outputs (feedforward)
  logic       write_backward_q;
  logic [4:0] write_symbol_q;
  logic [1:0] write_group_q;
  logic [11:0] held_decision_q;
  logic [15:0] held_z_q;

  always_ff @(posedge clk) begin
    if (init_q) begin
      write_backward_q <= init_backward_q;
      write_symbol_q <= init_symbol_q;
      write_group_q <= group_q;
    end
    if (solver_result_valid) begin
      held_decision_q <= {solver_result_im[5:0], solver_result_re[5:0]};
    end
    if (solver_z_valid) begin
      held_z_q <= {solver_z_im, solver_z_re};
    end
  end

  logic        sd_write;
  logic        z_write;

  assign sd_write = solver_result_valid && !write_backward_q && solver_result_row[0];
  assign z_write = solver_z_valid && write_backward_q && !solver_z_row[0];

  // Request registers; every bit is zero when there is no request
  logic        gram_cs_q;
  logic [8:0]  gram_addr_q;
  logic        mf_cs_q;
  logic        mf_we_q;
  logic [8:0]  mf_addr_q;
  logic [31:0] mf_wdata_q;
  logic        sd_cs_q;
  logic        sd_we_q;
  logic [8:0]  sd_addr_q;
  logic [31:0] sd_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_cs_q <= 1'b0;
      gram_addr_q <= 9'd0;
      mf_cs_q <= 1'b0;
      mf_we_q <= 1'b0;
      mf_addr_q <= 9'd0;
      mf_wdata_q <= 32'd0;
      sd_cs_q <= 1'b0;
      sd_we_q <= 1'b0;
      sd_addr_q <= 9'd0;
      sd_wdata_q <= 32'd0;
    end else begin
      gram_cs_q <= gram_read;
      gram_addr_q <= gram_read ? column_address(group_q, gram_column) : 9'd0;
      mf_cs_q <= z_write || mf_read;
      mf_we_q <= z_write;
      if (z_write) begin
        mf_addr_q <= 9'd352 + {2'd0, write_symbol_q, solver_z_row[2:1]};
        mf_wdata_q <= {held_z_q[15:8], held_z_q[7:0], solver_z_im, solver_z_re};
      end else begin
        mf_addr_q <= mf_read ? mf_address : 9'd0;
        mf_wdata_q <= 32'd0;
      end
      sd_cs_q <= sd_write || window_read;
      sd_we_q <= sd_write;
      if (sd_write) begin
        sd_addr_q <= symbol_address(write_group_q, write_symbol_q, solver_result_row[2:1]);
        sd_wdata_q <= {decision_half(solver_result_re[5:0], solver_result_im[5:0]), decision_half(held_decision_q[5:0], held_decision_q[11:6])};
      end else begin
        sd_addr_q <= window_read ? window_address : 9'd0;
        sd_wdata_q <= 32'd0;
      end
    end
  end

  assign gram0_cs = gram_cs_q;
  assign gram0_we = 1'b0;
  assign gram0_wmask = 4'd0;
  assign gram0_addr = gram_addr_q;
  assign gram0_wdata = 32'd0;
  assign gram1_cs = gram_cs_q;
  assign gram1_we = 1'b0;
  assign gram1_wmask = 4'd0;
  assign gram1_addr = gram_addr_q;
  assign gram1_wdata = 32'd0;
  assign gram2_cs = gram_cs_q;
  assign gram2_we = 1'b0;
  assign gram2_wmask = 4'd0;
  assign gram2_addr = gram_addr_q;
  assign gram2_wdata = 32'd0;
  assign gram3_cs = gram_cs_q;
  assign gram3_we = 1'b0;
  assign gram3_wmask = 4'd0;
  assign gram3_addr = gram_addr_q;
  assign gram3_wdata = 32'd0;

  assign mf0_cs = mf_cs_q && !field_q;
  assign mf0_we = mf_we_q && !field_q;
  assign mf0_wmask = {4{mf_we_q && !field_q}};
  assign mf0_addr = field_q ? 9'd0 : mf_addr_q;
  assign mf0_wdata = field_q ? 32'd0 : mf_wdata_q;
  assign mf1_cs = mf_cs_q && field_q;
  assign mf1_we = mf_we_q && field_q;
  assign mf1_wmask = {4{mf_we_q && field_q}};
  assign mf1_addr = field_q ? mf_addr_q : 9'd0;
  assign mf1_wdata = field_q ? mf_wdata_q : 32'd0;

  assign sd_cs = sd_cs_q;
  assign sd_we = sd_we_q;
  assign sd_wmask = {4{sd_we_q}};
  assign sd_addr = sd_addr_q;
  assign sd_wdata = sd_wdata_q;

  assign dfe_done = done_q;
  assign busy = active_q;

endmodule
