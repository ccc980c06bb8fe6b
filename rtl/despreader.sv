// Despreader

module despreader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  shift_desp,

  input  logic        sweep_start,
  input  logic [1:0]  sweep_group,
  input  logic        sweep_field,
  input  logic        code_load,
  input  logic [1:0]  code_index,
  input  logic [31:0] code_word,
  input  logic        filter_valid,
  input  logic        filter_user,
  input  logic [11:0] filter_i,
  input  logic [11:0] filter_q,

  output logic        busy,
  output logic        mf0_cs,
  output logic        mf0_we,
  output logic [3:0]  mf0_wmask,
  output logic [8:0]  mf0_addr,
  output logic [31:0] mf0_wdata,
  output logic        mf1_cs,
  output logic        mf1_we,
  output logic [3:0]  mf1_wmask,
  output logic [8:0]  mf1_addr,
  output logic [31:0] mf1_wdata
);

  localparam logic [4:0] LAST_SYMBOL = 5'd22;

  logic [15:0] codes [8];
  logic        active;
  logic [8:0]  chip_count;
  logic [3:0]  chip;
  logic        symbol_done;
  logic [8:0]  group_base;

  logic signed [16:0] accumulator_i [2][4];
  logic signed [16:0] accumulator_q [2][4];
  logic signed [16:0] summed_i [4];
  logic signed [16:0] summed_q [4];
  logic signed [16:0] rounding;
  logic        [3:0]  negate;
  logic signed [16:0] term_i [4];
  logic signed [16:0] term_q [4];

  logic [3:0]  write_phase;
  logic        write_final;
  logic [8:0]  write_address;
  logic        selected_user;
  logic        selected_half;
  logic signed [16:0] selected_i [2];
  logic signed [16:0] selected_q [2];
  logic signed [7:0]  scaled_i [2];
  logic signed [7:0]  scaled_q [2];

  logic        mf_write;
  logic        mf_bank;
  logic [8:0]  mf_address;
  logic [31:0] mf_data;

  // Code words

  always_ff @(posedge clk) begin
    if (code_load) begin
      codes[2*code_index] <= code_word[15:0];
      codes[2*code_index + 1] <= code_word[31:16];
    end
  end

  // Correlation

  // chip_count counts the filter outputs of user 1 in the sweep, so it runs 16 ahead of the chip
  // index t; the first 16 outputs of each user are discarded.
  assign chip = chip_count[3:0];
  assign symbol_done = filter_valid && filter_user && chip == 4'd15 && chip_count[8:4] != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      chip_count <= '0;
    end else begin
      if (sweep_start) begin
        active <= 1'b1;
        chip_count <= '0;
      end else begin
        if (filter_valid & filter_user) begin
          chip_count <= chip_count + 9'd1;
        end
        if (write_phase[3] & write_final) begin
          active <= 1'b0;
        end
      end
    end
  end

  // start each sum from the rounding offset 2^(shift-1)
  always_comb begin
    rounding = '0;
    if (shift_desp != 4'd0) begin
      rounding[5'(shift_desp) - 5'd1] = 1'b1;
    end
  end

  // A chip sign of -1 inverts the filter output and adds one, so that one adder does the sum.
  always_comb begin
    for (int code = 0; code < 4; code++) begin
      negate[code] = codes[{filter_user, 2'(code)}][chip];
      term_i[code] = 17'(signed'(filter_i)) ^ {17{negate[code]}};
      term_q[code] = 17'(signed'(filter_q)) ^ {17{negate[code]}};
      summed_i[code] = (chip == 4'd0 ? rounding : accumulator_i[filter_user][code]) + term_i[code] + 17'(negate[code]);
      summed_q[code] = (chip == 4'd0 ? rounding : accumulator_q[filter_user][code]) + term_q[code] + 17'(negate[code]);
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      for (int code = 0; code < 4; code++) begin
        accumulator_i[filter_user][code] <= summed_i[code];
        accumulator_q[filter_user][code] <= summed_q[code];
      end
    end
  end

  // Writes

  // The four words of a symbol are written in the four cycles after user 1 finishes it. User 0
  // finished it a few cycles earlier, and the array keeps its next output late enough that both
  // users' sums are still in place when they are read.
  assign group_base = {1'b0, sweep_group, 6'd0} + {3'b000, sweep_group, 4'd0} + {4'b0000, sweep_group, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= '0;
      mf_write <= 1'b0;
    end else begin
      write_phase <= {write_phase[2:0], symbol_done};
      mf_write <= |write_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_done) begin
      write_final <= chip_count[8:4] == LAST_SYMBOL;
      write_address <= group_base + {2'b00, chip_count[8:4] - 5'd1, 2'b00};
    end
  end

  assign selected_user = write_phase[2] | write_phase[3];
  assign selected_half = write_phase[1] | write_phase[3];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      selected_i[half] = accumulator_i[selected_user][{selected_half, 1'(half)}];
      selected_q[half] = accumulator_q[selected_user][{selected_half, 1'(half)}];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_scale
    scale_saturate #(
      .IN_WIDTH  (17),
      .OUT_WIDTH (8)
    ) u_scale_i (
      .value  (selected_i[half]),
      .shift  (shift_desp),
      .narrow (1'b0),
      .result (scaled_i[half])
    );

    scale_saturate #(
      .IN_WIDTH  (17),
      .OUT_WIDTH (8)
    ) u_scale_q (
      .value  (selected_q[half]),
      .shift  (shift_desp),
      .narrow (1'b0),
      .result (scaled_q[half])
    );
  end

  always_ff @(posedge clk) begin
    if (|write_phase) begin
      mf_bank <= sweep_field;
      mf_address <= write_address + {7'd0, selected_user, selected_half};
      mf_data <= {scaled_q[1], scaled_i[1], scaled_q[0], scaled_i[0]};
    end
  end

  assign busy = active | mf_write;

  // bank requests
  assign mf0_cs = mf_write & ~mf_bank;
  assign mf0_we = mf0_cs;
  assign mf0_wmask = {4{mf0_cs}};
  assign mf0_addr = mf0_cs ? mf_address : 9'd0;
  assign mf0_wdata = mf0_cs ? mf_data : 32'd0;
  assign mf1_cs = mf_write & mf_bank;
  assign mf1_we = mf1_cs;
  assign mf1_wmask = {4{mf1_cs}};
  assign mf1_addr = mf1_cs ? mf_address : 9'd0;
  assign mf1_wdata = mf1_cs ? mf_data : 32'd0;

endmodule
