// MAC array

module mac_array #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         effch_start,
  input  logic         field_start,
  input  logic         field_index,
  input  logic [1:0]   groups,
  input  logic [1:0]   slot_id,
  input  logic [3:0]   shift_eff,
  input  logic [3:0]   shift_comb,
  input  logic [3:0]   shift_mf,

  input  logic [127:0] ant_tdata,
  input  logic         ant_tvalid,
  output logic         ant_tready,
  input  logic         ant_tlast,
  input  logic [4:0]   ant_tuser,

  output logic         busy,
  output logic         effch_done,
  output logic         field_done,
  output logic         ant_discard,
  output logic         ant_error,

  input  logic [31:0]  wef_rdata,
  input  logic [31:0]  jch_rdata,
  output logic         wef_cs,
  output logic         wef_we,
  output logic [3:0]   wef_wmask,
  output logic [7:0]   wef_addr,
  output logic [31:0]  wef_wdata,
  output logic         jch_cs,
  output logic         jch_we,
  output logic [3:0]   jch_wmask,
  output logic [8:0]   jch_addr,
  output logic [31:0]  jch_wdata,

  output logic         sweep_start,
  output logic [1:0]   sweep_group,
  output logic         sweep_field,
  output logic         code_load,
  output logic [1:0]   code_index,
  output logic [31:0]  code_word,
  output logic         filter_valid,
  output logic         filter_user,
  output logic [11:0]  filter_i,
  output logic [11:0]  filter_q
);

  localparam int CHIP_CYCLES = (48 + LANES - 1) / LANES;
  localparam int LANE_GROUPS = (LANES + 3) / 4;
  localparam int PADDED_LANES = 4 * LANE_GROUPS;

  // output kinds
  localparam int KIND_S0 = 0;
  localparam int KIND_S1 = 1;
  localparam int KIND_M0 = 2;
  localparam int KIND_M1 = 3;
  localparam int KIND_IDLE = 4;
  localparam logic [2:0] KIND_HEFF = 3'd4;

  localparam logic [5:0] LOAD_READS = 6'd52;
  localparam logic [5:0] LOAD_READY = 6'd54;
  localparam logic [5:0] DRAIN_LAST = 6'd30;
  localparam logic [8:0] LAST_BEAT = 9'd366;
  localparam logic [2:0] READY_STEP = 3'(CHIP_CYCLES - 2);
  localparam logic [2:0] LAST_STEP = 3'(CHIP_CYCLES - 1);

  // The 48 products of a chip are taken step by step across the lanes in the order s0, m0, s1,
  // m1, or s0, s1, m0, m1 when a chip takes four cycles. With these orders every step closes at
  // most one output, and each combined sample reaches the delay line before the first filter
  // product that needs it and after the last one that needs the sample before it.
  localparam bit FILTERS_LAST = CHIP_CYCLES < 5;
  localparam int S1_FIRST = FILTERS_LAST ? 8 : 24;
  localparam int M0_FIRST = FILTERS_LAST ? 16 : 8;

  function automatic int product_kind(input int index);
    if (index < 8) begin
      return KIND_S0;
    end else if (index >= 48) begin
      return KIND_IDLE;
    end else if (index >= 32) begin
      return KIND_M1;
    end else if (index >= S1_FIRST && index < S1_FIRST + 8) begin
      return KIND_S1;
    end
    return KIND_M0;
  endfunction

  function automatic int product_offset(input int index);
    case (product_kind(index))
      KIND_S0: return index;
      KIND_S1: return index - S1_FIRST;
      KIND_M0: return index - M0_FIRST;
      KIND_M1: return index - 32;
      default: return 0;
    endcase
  endfunction

  // lanes that add into the output open at the step's start
  function automatic logic [7:0] lower_steps(input int lane);
    logic [7:0] steps;
    steps = '1;
    for (int step = 0; step < CHIP_CYCLES; step++) begin
      steps[step] = product_kind(step * LANES + lane) == product_kind(step * LANES)
                  || product_kind(step * LANES + lane) == KIND_IDLE;
    end
    return steps;
  endfunction

  // steps in which the open output is complete
  function automatic logic [7:0] closing_steps();
    logic [7:0] steps;
    steps = '0;
    for (int step = 0; step < CHIP_CYCLES; step++) begin
      steps[step] = product_kind((step + 1) * LANES) != product_kind(step * LANES);
    end
    return steps;
  endfunction

  localparam logic [7:0] CLOSING_STEPS = closing_steps();

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_LOAD,
    SWEEP_BEATS,
    SWEEP_DRAIN
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [5:0]   phase_count;
  logic [8:0]   beat_count;
  logic [1:0]   group;
  logic         field;
  logic         next_sweep;
  logic         ready;
  logic         transfer;
  logic         beat_match;
  logic         last_group;

  logic         window_active;
  logic [2:0]   window_step;
  logic         window_last;

  logic         effch_active;
  logic [1:0]   effch_groups;
  logic [9:0]   effch_count;
  logic [9:0]   effch_last;
  logic [9:0]   channel_index;
  logic         effch_initial_read;
  logic         effch_channel_read;
  logic         effch_weight_read;
  logic         effch_read_valid;
  logic         effch_read_user;
  logic [1:0]   effch_read_pair;
  logic         effch_select;
  logic         effch_select_user;
  logic [1:0]   effch_select_pair;

  logic         load_read;
  logic         weight_read;
  logic [7:0]   read_address;
  logic [5:0]   read_target;
  logic [1:0]   target_valid;
  logic [5:0]   target_index [2];

  logic [15:0]  samples [8];
  logic [15:0]  delay_line [2][16];
  logic [16:0]  coefficients [48];
  logic [16:0]  loaded_coefficient;

  logic         multiply_valid;
  logic         multiply_effch;
  logic [2:0]   multiply_step;
  logic [1:0]   multiply_pair;
  logic signed [16:0] product_i [PADDED_LANES];
  logic signed [16:0] product_q [PADDED_LANES];
  logic [PADDED_LANES-1:0] lane_lower;

  logic         stage1_valid;
  logic         stage1_effch;
  logic [2:0]   stage1_step;
  logic [1:0]   stage1_pair;
  logic signed [18:0] group_lower_i [LANE_GROUPS];
  logic signed [18:0] group_lower_q [LANE_GROUPS];
  logic signed [18:0] group_upper_i [LANE_GROUPS];
  logic signed [18:0] group_upper_q [LANE_GROUPS];
  logic signed [18:0] lower_part_i [PADDED_LANES];
  logic signed [18:0] lower_part_q [PADDED_LANES];
  logic signed [18:0] upper_part_i [PADDED_LANES];
  logic signed [18:0] upper_part_q [PADDED_LANES];
  logic signed [18:0] group_lower_i_next [LANE_GROUPS];
  logic signed [18:0] group_lower_q_next [LANE_GROUPS];
  logic signed [18:0] group_upper_i_next [LANE_GROUPS];
  logic signed [18:0] group_upper_q_next [LANE_GROUPS];

  logic         stage2_valid;
  logic         stage1_first;
  logic         stage1_closing;
  logic [2:0]   stage1_kind;
  logic [3:0]   stage1_shift;
  logic         stage2_first;
  logic         stage2_closing;
  logic [2:0]   stage2_kind;
  logic [3:0]   stage2_shift;
  logic [14:0]  stage1_rounding;
  logic [14:0]  stage2_rounding;
  logic signed [20:0] rounding;
  logic signed [20:0] lower_i;
  logic signed [20:0] lower_q;
  logic signed [20:0] upper_i;
  logic signed [20:0] upper_q;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] accumulator_i;
  logic signed [20:0] accumulator_q;

  logic         out_valid;
  logic [2:0]   out_kind;
  logic signed [20:0] out_i;
  logic signed [20:0] out_q;
  logic [3:0]   out_shift;
  logic         out_narrow;
  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;

  logic         heff_write;
  logic [7:0]   heff_address;
  logic [15:0]  heff_value;

  // Sweep control

  assign sweep_start = field_start | next_sweep;
  assign sweep_group = group;
  assign sweep_field = field;
  assign last_group = group == groups;
  assign transfer = ant_tvalid & ready;
  assign beat_match = ant_tuser == {slot_id, field, group};
  assign ant_tready = ready;
  assign field_done = sweep_state == SWEEP_DRAIN && phase_count == DRAIN_LAST && last_group;
  assign busy = effch_active | next_sweep | sweep_state != SWEEP_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      phase_count <= '0;
      beat_count <= '0;
      group <= '0;
      field <= 1'b0;
      next_sweep <= 1'b0;
      ready <= 1'b0;
    end else begin
      next_sweep <= 1'b0;
      if (sweep_start) begin
        sweep_state <= SWEEP_LOAD;
        phase_count <= '0;
        beat_count <= '0;
        group <= field_start ? 2'd0 : group + 2'd1;
        field <= field_start ? field_index : field;
      end else begin
        case (sweep_state)
          SWEEP_LOAD: begin
            phase_count <= phase_count + 6'd1;
            if (phase_count == LOAD_READY) begin
              sweep_state <= SWEEP_BEATS;
              ready <= 1'b1;
            end
          end
          SWEEP_BEATS: begin
            if (transfer & beat_match) begin
              ready <= 1'b0;
              beat_count <= beat_count + 9'd1;
              if (beat_count == LAST_BEAT) begin
                sweep_state <= SWEEP_DRAIN;
                phase_count <= '0;
              end
            end else if (window_active && window_step == READY_STEP) begin
              ready <= 1'b1;
            end
          end
          SWEEP_DRAIN: begin
            phase_count <= phase_count + 6'd1;
            if (phase_count == DRAIN_LAST) begin
              sweep_state <= SWEEP_IDLE;
              next_sweep <= ~last_group;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // stream checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant_discard <= 1'b0;
      ant_error <= 1'b0;
    end else begin
      ant_discard <= transfer & ~beat_match;
      ant_error <= transfer & beat_match & (ant_tlast != (beat_count == LAST_BEAT));
    end
  end

  // Beat windows

  // A beat's products run in the C cycles after its transfer. The window of the last beat is
  // followed by one more, which filters the last chip from the delay line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_step <= '0;
      window_last <= 1'b0;
    end else begin
      if (transfer & beat_match) begin
        window_active <= 1'b1;
        window_step <= '0;
        window_last <= beat_count == LAST_BEAT;
      end else if (window_active) begin
        if (window_step == LAST_STEP) begin
          window_active <= window_last;
          window_step <= '0;
          window_last <= 1'b0;
        end else begin
          window_step <= window_step + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer & beat_match) begin
      for (int antenna = 0; antenna < 8; antenna++) begin
        samples[antenna] <= ant_tdata[16*antenna +: 16];
      end
    end
  end

  // Effective channels

  assign channel_index = effch_count - 10'd8;
  assign effch_initial_read = effch_active && effch_count < 10'd8;
  assign effch_channel_read = effch_active && effch_count >= 10'd8 && channel_index[9:7] <= {1'b0, effch_groups};
  assign effch_done = effch_active && effch_count == effch_last;

  // Weights of the next user are read at every fourth joint-channel read in the second half of
  // each user's taps. u_wef is free then, because effective-channel writes fall two cycles later.
  assign effch_weight_read = effch_channel_read && channel_index[5] && channel_index[1:0] == 2'd0;

  always_comb begin
    case (effch_groups)
      2'd0: effch_last = 10'd150;
      2'd1: effch_last = 10'd294;
      2'd2: effch_last = 10'd438;
      default: effch_last = 10'd582;
    endcase
  end

  // A run takes its length and read range from the group count at its start. The loader takes
  // the next block's header while a rejected block's run goes on, and the last read of a run so
  // fixed lies 15 cycles or more before its end, so that the product pipeline is empty when the
  // clock gate closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      effch_groups <= 2'd0;
    end else if (effch_start) begin
      effch_groups <= groups;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      effch_active <= 1'b0;
      effch_count <= '0;
      effch_read_valid <= 1'b0;
      effch_select <= 1'b0;
    end else begin
      if (effch_start) begin
        effch_active <= 1'b1;
        effch_count <= '0;
      end else if (effch_active) begin
        effch_count <= effch_count + 10'd1;
        if (effch_done) begin
          effch_active <= 1'b0;
        end
      end
      effch_read_valid <= effch_channel_read;
      effch_select <= effch_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    effch_read_user <= channel_index[6];
    effch_read_pair <= channel_index[1:0];
    effch_select_user <= effch_read_user;
    effch_select_pair <= effch_read_pair;
  end

  // Coefficient loads

  assign load_read = sweep_state == SWEEP_LOAD && phase_count < LOAD_READS;
  assign weight_read = effch_initial_read | effch_weight_read;

  always_comb begin
    read_address = '0;
    read_target = '0;
    if (load_read) begin
      read_target = phase_count;
      if (phase_count < 6'd16) begin
        read_address = {2'b00, group, phase_count[3:0]};
      end else if (phase_count < 6'd48) begin
        read_address = {3'(group) + 3'd2, phase_count[4:0] - 5'd16};
      end else begin
        read_address = {4'b1100, group, phase_count[1:0]};
      end
    end else if (effch_initial_read) begin
      read_address = {5'b00000, effch_count[2:0]};
      read_target = {3'b000, effch_count[2:0]};
    end else if (channel_index[6]) begin
      read_address = {2'b00, channel_index[8:7] + 2'd1, 1'b0, channel_index[4:2]};
      read_target = {3'b000, channel_index[4:2]};
    end else begin
      read_address = {2'b00, channel_index[8:7], 1'b1, channel_index[4:2]};
      read_target = {3'b001, channel_index[4:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= '0;
    end else begin
      target_valid <= {target_valid[0], load_read | weight_read};
    end
  end

  always_ff @(posedge clk) begin
    target_index[0] <= read_target;
    target_index[1] <= target_index[0];
  end

  // Effective-channel taps are stored conjugated, so that every lane multiplies the same way.
  assign loaded_coefficient[7:0] = wef_rdata[7:0];
  assign loaded_coefficient[16:8] = target_index[1] < 6'd16
                                  ? {wef_rdata[15], wef_rdata[15:8]}
                                  : -{wef_rdata[15], wef_rdata[15:8]};

  always_ff @(posedge clk) begin
    if (target_valid[1]) begin
      for (int entry = 0; entry < 48; entry++) begin
        if (target_index[1] == 6'(entry)) begin
          coefficients[entry] <= loaded_coefficient;
        end
      end
    end
  end

  assign code_load = target_valid[1] && target_index[1] >= 6'd48;
  assign code_index = target_index[1][1:0];
  assign code_word = wef_rdata;

  // Lanes

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] step_operand [CHIP_CYCLES];
    logic [16:0] step_coefficient [CHIP_CYCLES];
    logic [15:0] effch_operand;
    logic [16:0] effch_coefficient;
    logic [15:0] operand;
    logic [16:0] coefficient;
    logic [15:0] operand_q;
    logic [16:0] coefficient_q;
    logic signed [16:0] multiplied_i;
    logic signed [16:0] multiplied_q;

    for (genvar step = 0; step < CHIP_CYCLES; step++) begin : g_step
      localparam int INDEX = step * LANES + lane;
      localparam int KIND = product_kind(INDEX);
      localparam int OFFSET = product_offset(INDEX);

      if (KIND == KIND_S0 || KIND == KIND_S1) begin : g_combine
        assign step_operand[step] = samples[OFFSET];
        assign step_coefficient[step] = coefficients[8 * KIND + OFFSET];
      end else if (KIND == KIND_M0 || KIND == KIND_M1) begin : g_filter
        assign step_operand[step] = delay_line[KIND - KIND_M0][15 - OFFSET];
        assign step_coefficient[step] = coefficients[16 * (KIND - KIND_M0) + 16 + OFFSET];
      end else begin : g_idle
        assign step_operand[step] = '0;
        assign step_coefficient[step] = '0;
      end
    end

    // lanes 0 and 1 take the two antennas of a joint-channel word
    if (lane < 2) begin : g_effch
      assign effch_operand = jch_rdata[16*lane +: 16];
      assign effch_coefficient = coefficients[{2'b00, effch_select_user, effch_select_pair, 1'(lane)}];
    end else begin : g_no_effch
      assign effch_operand = '0;
      assign effch_coefficient = '0;
    end

    always_comb begin
      operand = '0;
      coefficient = '0;
      if (effch_select) begin
        operand = effch_operand;
        coefficient = effch_coefficient;
      end else if (window_active) begin
        for (int step = 0; step < CHIP_CYCLES; step++) begin
          if (window_step == 3'(step)) begin
            operand = step_operand[step];
            coefficient = step_coefficient[step];
          end
        end
      end
    end

    // register the selected operands, so that the multiplier has a cycle of its own
    always_ff @(posedge clk) begin
      operand_q <= operand;
      coefficient_q <= coefficient;
    end

    complex_multiplier u_multiplier (
      .sample_i      (operand_q[7:0]),
      .sample_q      (operand_q[15:8]),
      .coefficient_i (coefficient_q[7:0]),
      .coefficient_q (coefficient_q[16:8]),
      .product_i     (multiplied_i),
      .product_q     (multiplied_q)
    );

    always_ff @(posedge clk) begin
      product_i[lane] <= multiplied_i;
      product_q[lane] <= multiplied_q;
    end

    localparam logic [7:0] LOWER_STEPS = lower_steps(lane);
    assign lane_lower[lane] = stage1_effch | LOWER_STEPS[stage1_step];
  end

  for (genvar lane = LANES; lane < PADDED_LANES; lane++) begin : g_pad
    assign product_i[lane] = '0;
    assign product_q[lane] = '0;
    assign lane_lower[lane] = 1'b1;
  end

  // Product pipeline

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      multiply_valid <= effch_select | window_active;
      stage1_valid <= multiply_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_effch <= effch_select;
    multiply_step <= window_step;
    multiply_pair <= effch_select_pair;
    stage1_effch <= multiply_effch;
    stage1_step <= multiply_step;
    stage1_pair <= multiply_pair;
    stage2_first <= stage1_first;
    stage2_closing <= stage1_closing;
    stage2_kind <= stage1_kind;
    stage2_shift <= stage1_shift;
    stage2_rounding <= stage1_rounding;
  end

  // group sums, split where a step closes one output and opens the next
  always_comb begin
    for (int lane = 0; lane < PADDED_LANES; lane++) begin
      lower_part_i[lane] = lane_lower[lane] ? 19'(product_i[lane]) : 19'sd0;
      lower_part_q[lane] = lane_lower[lane] ? 19'(product_q[lane]) : 19'sd0;
      upper_part_i[lane] = lane_lower[lane] ? 19'sd0 : 19'(product_i[lane]);
      upper_part_q[lane] = lane_lower[lane] ? 19'sd0 : 19'(product_q[lane]);
    end
    for (int lane_group = 0; lane_group < LANE_GROUPS; lane_group++) begin
      group_lower_i_next[lane_group] = lower_part_i[4*lane_group] + lower_part_i[4*lane_group + 1]
                                     + lower_part_i[4*lane_group + 2] + lower_part_i[4*lane_group + 3];
      group_lower_q_next[lane_group] = lower_part_q[4*lane_group] + lower_part_q[4*lane_group + 1]
                                     + lower_part_q[4*lane_group + 2] + lower_part_q[4*lane_group + 3];
      group_upper_i_next[lane_group] = upper_part_i[4*lane_group] + upper_part_i[4*lane_group + 1]
                                     + upper_part_i[4*lane_group + 2] + upper_part_i[4*lane_group + 3];
      group_upper_q_next[lane_group] = upper_part_q[4*lane_group] + upper_part_q[4*lane_group + 1]
                                     + upper_part_q[4*lane_group + 2] + upper_part_q[4*lane_group + 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane_group = 0; lane_group < LANE_GROUPS; lane_group++) begin
      group_lower_i[lane_group] <= group_lower_i_next[lane_group];
      group_lower_q[lane_group] <= group_lower_q_next[lane_group];
      group_upper_i[lane_group] <= group_upper_i_next[lane_group];
      group_upper_q[lane_group] <= group_upper_q_next[lane_group];
    end
  end

  // decode the accumulation of each step a stage early
  always_comb begin
    stage1_first = 1'b0;
    stage1_closing = 1'b0;
    stage1_kind = '0;
    if (stage1_effch) begin
      stage1_first = stage1_pair == 2'd0;
      stage1_closing = stage1_pair == 2'd3;
      stage1_kind = KIND_HEFF;
    end else begin
      stage1_first = stage1_step == 3'd0;
      stage1_closing = CLOSING_STEPS[stage1_step];
      for (int step = 0; step < CHIP_CYCLES; step++) begin
        if (stage1_step == 3'(step)) begin
          stage1_kind = 3'(product_kind(step * LANES));
        end
      end
    end
    if (stage1_kind == KIND_HEFF) begin
      stage1_shift = shift_eff;
    end else if (stage1_kind[1]) begin
      stage1_shift = shift_mf;
    end else begin
      stage1_shift = shift_comb;
    end
  end

  // rounding offset 2^(shift-1)
  always_comb begin
    stage1_rounding = '0;
    if (stage1_shift != 4'd0) begin
      stage1_rounding[stage1_shift - 4'd1] = 1'b1;
    end
  end

  // accumulate, adding the rounding offset in the step that closes an output
  assign rounding = {6'd0, stage2_rounding};

  always_comb begin
    lower_i = '0;
    lower_q = '0;
    upper_i = '0;
    upper_q = '0;
    for (int lane_group = 0; lane_group < LANE_GROUPS; lane_group++) begin
      lower_i = lower_i + 21'(group_lower_i[lane_group]);
      lower_q = lower_q + 21'(group_lower_q[lane_group]);
      upper_i = upper_i + 21'(group_upper_i[lane_group]);
      upper_q = upper_q + 21'(group_upper_q[lane_group]);
    end
    sum_i = (stage2_first ? 21'sd0 : accumulator_i) + lower_i + (stage2_closing ? rounding : upper_i);
    sum_q = (stage2_first ? 21'sd0 : accumulator_q) + lower_q + (stage2_closing ? rounding : upper_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid & stage2_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      if (stage2_closing) begin
        accumulator_i <= upper_i;
        accumulator_q <= upper_q;
        out_i <= sum_i;
        out_q <= sum_q;
        out_kind <= stage2_kind;
        out_shift <= stage2_shift;
      end else begin
        accumulator_i <= sum_i;
        accumulator_q <= sum_q;
      end
    end
  end

  // Scaling and saturation

  // combined samples and effective channels are 8 bits
  assign out_narrow = out_kind == KIND_HEFF || !out_kind[1];

  scale_saturate #(
    .IN_WIDTH  (21),
    .OUT_WIDTH (12)
  ) u_scale_i (
    .value  (out_i),
    .shift  (out_shift),
    .narrow (out_narrow),
    .result (scaled_i)
  );

  scale_saturate #(
    .IN_WIDTH  (21),
    .OUT_WIDTH (12)
  ) u_scale_q (
    .value  (out_q),
    .shift  (out_shift),
    .narrow (out_narrow),
    .result (scaled_q)
  );

  // delay lines of the combined streams
  always_ff @(posedge clk) begin
    for (int user = 0; user < 2; user++) begin
      if (out_valid && out_kind == 3'(KIND_S0 + user)) begin
        delay_line[user][0] <= {scaled_q[7:0], scaled_i[7:0]};
        for (int tap = 1; tap < 16; tap++) begin
          delay_line[user][tap] <= delay_line[user][tap - 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      heff_write <= 1'b0;
    end else begin
      filter_valid <= out_valid && (out_kind == 3'(KIND_M0) || out_kind == 3'(KIND_M1));
      heff_write <= out_valid && out_kind == KIND_HEFF;
    end
  end

  always_ff @(posedge clk) begin
    filter_user <= out_kind[0];
    filter_i <= scaled_i;
    filter_q <= scaled_q;
    heff_value <= {scaled_q[7:0], scaled_i[7:0]};
  end

  always_ff @(posedge clk) begin
    if (effch_start) begin
      heff_address <= 8'd64;
    end else if (heff_write) begin
      heff_address <= heff_address + 8'd1;
    end
  end

  // Memory requests

  always_comb begin
    wef_cs = 1'b0;
    wef_we = 1'b0;
    wef_wmask = '0;
    wef_addr = '0;
    wef_wdata = '0;
    if (heff_write) begin
      wef_cs = 1'b1;
      wef_we = 1'b1;
      wef_wmask = 4'b1111;
      wef_addr = heff_address;
      wef_wdata = {16'd0, heff_value};
    end else if (load_read | weight_read) begin
      wef_cs = 1'b1;
      wef_addr = read_address;
    end
  end

  assign jch_cs = effch_channel_read;
  assign jch_we = 1'b0;
  assign jch_wmask = '0;
  assign jch_addr = effch_channel_read ? channel_index[8:0] : 9'd0;
  assign jch_wdata = '0;

endmodule
