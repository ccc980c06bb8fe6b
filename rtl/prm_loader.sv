// Parameter loader

module prm_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] prm_tdata,
  input  logic        prm_tvalid,
  output logic        prm_tready,
  input  logic        prm_tlast,
  input  logic        accept_header,

  output logic        busy,
  output logic        header_accepted,
  output logic [1:0]  hdr_slot_id,
  output logic [1:0]  hdr_groups,
  output logic [3:0]  hdr_shift_eff,
  output logic [3:0]  hdr_shift_comb,
  output logic [3:0]  hdr_shift_mf,
  output logic [3:0]  hdr_shift_desp,
  output logic        jch_done,
  output logic        load_done,
  output logic        block_error,

  output logic        wef_cs,
  output logic        wef_we,
  output logic [3:0]  wef_wmask,
  output logic [7:0]  wef_addr,
  output logic [31:0] wef_wdata,
  output logic        jch_cs,
  output logic        jch_we,
  output logic [3:0]  jch_wmask,
  output logic [8:0]  jch_addr,
  output logic [31:0] jch_wdata,
  output logic        gram0_cs,
  output logic        gram0_we,
  output logic [3:0]  gram0_wmask,
  output logic [8:0]  gram0_addr,
  output logic [31:0] gram0_wdata,
  output logic        gram1_cs,
  output logic        gram1_we,
  output logic [3:0]  gram1_wmask,
  output logic [8:0]  gram1_addr,
  output logic [31:0] gram1_wdata,
  output logic        gram2_cs,
  output logic        gram2_we,
  output logic [3:0]  gram2_wmask,
  output logic [8:0]  gram2_addr,
  output logic [31:0] gram2_wdata,
  output logic        gram3_cs,
  output logic        gram3_we,
  output logic [3:0]  gram3_wmask,
  output logic [8:0]  gram3_addr,
  output logic [31:0] gram3_wdata
);

  localparam logic [7:0] SYNC = 8'hC5;

  typedef enum logic [2:0] {
    LOADER_IDLE,
    LOADER_CODES,
    LOADER_WEIGHTS,
    LOADER_CHANNELS,
    LOADER_GRAM,
    LOADER_DROP
  } loader_state_t;

  // write targets
  typedef enum logic [1:0] {
    TARGET_WEF,
    TARGET_JCH,
    TARGET_GRAM
  } target_t;

  loader_state_t state;
  logic [10:0]   count;
  logic          transfer;
  logic          header_good;
  logic          section_last;
  logic [10:0]   gram_last;

  logic          write_valid;
  target_t       write_target;
  logic [1:0]    write_bank;
  logic [8:0]    write_address;
  logic [31:0]   write_data;

  assign prm_tready = state == LOADER_IDLE ? accept_header : 1'b1;
  assign transfer = prm_tvalid & prm_tready;
  assign header_good = prm_tdata[31:24] == SYNC && prm_tdata[3:0] == 4'd0;

  // Block sections

  always_comb begin
    case (hdr_groups)
      2'd0: gram_last = 11'd383;
      2'd1: gram_last = 11'd767;
      2'd2: gram_last = 11'd1151;
      default: gram_last = 11'd1535;
    endcase
  end

  always_comb begin
    case (state)
      LOADER_CODES: section_last = count[3:0] == {hdr_groups, 2'b11};
      LOADER_WEIGHTS: section_last = count[5:0] == {hdr_groups, 4'hF};
      LOADER_CHANNELS: section_last = count[8:0] == {hdr_groups, 7'h7F};
      LOADER_GRAM: section_last = count == gram_last;
      default: section_last = 1'b0;
    endcase
  end

  // A header with prm_tlast ends its own block early, so it is rejected without a drop.
  always_comb begin
    header_accepted = 1'b0;
    jch_done = 1'b0;
    load_done = 1'b0;
    block_error = 1'b0;
    if (transfer) begin
      case (state)
        LOADER_IDLE: begin
          header_accepted = header_good;
          block_error = ~header_good | prm_tlast;
        end
        LOADER_CODES, LOADER_WEIGHTS: begin
          block_error = prm_tlast;
        end
        LOADER_CHANNELS: begin
          jch_done = section_last;
          block_error = prm_tlast;
        end
        LOADER_GRAM: begin
          load_done = section_last & prm_tlast;
          block_error = section_last ^ prm_tlast;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOADER_IDLE;
      count <= '0;
    end else if (transfer) begin
      count <= count + 11'd1;
      case (state)
        LOADER_IDLE: begin
          count <= '0;
          if (!header_good && !prm_tlast) begin
            state <= LOADER_DROP;
          end else if (header_good && !prm_tlast) begin
            state <= LOADER_CODES;
          end
        end
        LOADER_DROP: begin
          if (prm_tlast) begin
            state <= LOADER_IDLE;
          end
        end
        default: begin
          if (section_last) begin
            count <= '0;
          end
          if (prm_tlast) begin
            state <= LOADER_IDLE;
          end else if (state == LOADER_GRAM && section_last) begin
            state <= LOADER_DROP;
          end else if (section_last) begin
            state <= loader_state_t'(state + 3'd1);
          end
        end
      endcase
    end
  end

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_slot_id <= '0;
      hdr_groups <= '0;
      hdr_shift_eff <= '0;
      hdr_shift_comb <= '0;
      hdr_shift_mf <= '0;
      hdr_shift_desp <= '0;
    end else if (header_accepted) begin
      hdr_slot_id <= prm_tdata[23:22];
      hdr_groups <= prm_tdata[21:20];
      hdr_shift_eff <= prm_tdata[19:16];
      hdr_shift_comb <= prm_tdata[15:12];
      hdr_shift_mf <= prm_tdata[11:8];
      hdr_shift_desp <= prm_tdata[7:4];
    end
  end

  // Memory writes

  // Each word is written in the cycle after its transfer, also the words of a block that is
  // being rejected, because a slot starts only from a complete block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= transfer && state != LOADER_IDLE && state != LOADER_DROP;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= prm_tdata;
    write_bank <= count[1:0];
    case (state)
      LOADER_CODES: begin
        write_target <= TARGET_WEF;
        write_address <= {5'b01100, count[3:0]};
      end
      LOADER_WEIGHTS: begin
        write_target <= TARGET_WEF;
        write_address <= {3'b000, count[5:0]};
      end
      LOADER_CHANNELS: begin
        write_target <= TARGET_JCH;
        write_address <= count[8:0];
      end
      default: begin
        write_target <= TARGET_GRAM;
        write_address <= count[10:2];
      end
    endcase
  end

  assign busy = state != LOADER_IDLE || write_valid;

  always_comb begin
    wef_cs = write_valid && write_target == TARGET_WEF;
    jch_cs = write_valid && write_target == TARGET_JCH;
    gram0_cs = write_valid && write_target == TARGET_GRAM && write_bank == 2'd0;
    gram1_cs = write_valid && write_target == TARGET_GRAM && write_bank == 2'd1;
    gram2_cs = write_valid && write_target == TARGET_GRAM && write_bank == 2'd2;
    gram3_cs = write_valid && write_target == TARGET_GRAM && write_bank == 2'd3;
  end

  assign wef_we = wef_cs;
  assign wef_wmask = {4{wef_cs}};
  assign wef_addr = wef_cs ? write_address[7:0] : 8'd0;
  assign wef_wdata = wef_cs ? write_data : 32'd0;
  assign jch_we = jch_cs;
  assign jch_wmask = {4{jch_cs}};
  assign jch_addr = jch_cs ? write_address : 9'd0;
  assign jch_wdata = jch_cs ? write_data : 32'd0;
  assign gram0_we = gram0_cs;
  assign gram0_wmask = {4{gram0_cs}};
  assign gram0_addr = gram0_cs ? write_address : 9'd0;
  assign gram0_wdata = gram0_cs ? write_data : 32'd0;
  assign gram1_we = gram1_cs;
  assign gram1_wmask = {4{gram1_cs}};
  assign gram1_addr = gram1_cs ? write_address : 9'd0;
  assign gram1_wdata = gram1_cs ? write_data : 32'd0;
  assign gram2_we = gram2_cs;
  assign gram2_wmask = {4{gram2_cs}};
  assign gram2_addr = gram2_cs ? write_address : 9'd0;
  assign gram2_wdata = gram2_cs ? write_data : 32'd0;
  assign gram3_we = gram3_cs;
  assign gram3_wmask = {4{gram3_cs}};
  assign gram3_addr = gram3_cs ? write_address : 9'd0;
  assign gram3_wdata = gram3_cs ? write_data : 32'd0;

endmodule
