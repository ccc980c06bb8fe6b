// Corvo-JD joint detector

module corvo_jd #(
  parameter int LANES = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [127:0] ant_tdata,
  input  logic         ant_tvalid,
  output logic         ant_tready,
  input  logic         ant_tlast,
  input  logic [4:0]   ant_tuser,

  input  logic [31:0]  prm_tdata,
  input  logic         prm_tvalid,
  output logic         prm_tready,
  input  logic         prm_tlast,

  output logic [63:0]  sym_tdata,
  output logic         sym_tvalid,
  input  logic         sym_tready,
  output logic         sym_tlast,

  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets

  logic core_local_rst_n;
  logic core_registered_rst_n;
  logic cfg_local_rst_n;
  logic cfg_registered_rst_n;

  reset_sync u_core_rst (
    .clk                (core_clk),
    .reset_n            (core_rst_n),
    .test_mode          (test_mode),
    .local_reset_n      (core_local_rst_n),
    .registered_reset_n (core_registered_rst_n)
  );

  reset_sync u_cfg_rst (
    .clk                (cfg_clk),
    .reset_n            (cfg_rst_n),
    .test_mode          (test_mode),
    .local_reset_n      (cfg_local_rst_n),
    .registered_reset_n (cfg_registered_rst_n)
  );

  // Clock gates

  logic loader_clock_enable;
  logic mac_clock_enable;
  logic desp_clock_enable;
  logic dfe_clock_enable;
  logic loader_clk;
  logic mac_clk;
  logic desp_clk;
  logic canc_clk;
  logic solver_clk;

  clock_gate u_cg_loader (
    .clk         (core_clk),
    .enable      (loader_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  clock_gate u_cg_mac (
    .clk         (core_clk),
    .enable      (mac_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  clock_gate u_cg_desp (
    .clk         (core_clk),
    .enable      (desp_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (desp_clk)
  );

  clock_gate u_cg_canc (
    .clk         (core_clk),
    .enable      (dfe_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (canc_clk)
  );

  clock_gate u_cg_solver (
    .clk         (core_clk),
    .enable      (dfe_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // Memory ports

  logic        jch_cs;
  logic        jch_we;
  logic [3:0]  jch_wmask;
  logic [8:0]  jch_addr;
  logic [31:0] jch_wdata;
  logic [31:0] jch_rdata;

  logic        wef_cs;
  logic        wef_we;
  logic [3:0]  wef_wmask;
  logic [7:0]  wef_addr;
  logic [31:0] wef_wdata;
  logic [31:0] wef_rdata;

  logic        gram_cs    [4];
  logic        gram_we    [4];
  logic [3:0]  gram_wmask [4];
  logic [8:0]  gram_addr  [4];
  logic [31:0] gram_wdata [4];
  logic [31:0] gram_rdata [4];

  logic        mf_cs    [2];
  logic        mf_we    [2];
  logic [3:0]  mf_wmask [2];
  logic [8:0]  mf_addr  [2];
  logic [31:0] mf_wdata [2];
  logic [31:0] mf_rdata [2];

  logic        sd_cs;
  logic        sd_we;
  logic [3:0]  sd_wmask;
  logic [8:0]  sd_addr;
  logic [31:0] sd_wdata;
  logic [31:0] sd_rdata;

  sram_512x32 u_jch (
    .clk   (core_clk),
    .cs    (jch_cs),
    .we    (jch_we),
    .wmask (jch_wmask),
    .addr  (jch_addr),
    .wdata (jch_wdata),
    .rdata (jch_rdata)
  );

  sram_256x32 u_wef (
    .clk   (core_clk),
    .cs    (wef_cs),
    .we    (wef_we),
    .wmask (wef_wmask),
    .addr  (wef_addr),
    .wdata (wef_wdata),
    .rdata (wef_rdata)
  );

  sram_512x32 u_gram0 (
    .clk   (core_clk),
    .cs    (gram_cs[0]),
    .we    (gram_we[0]),
    .wmask (gram_wmask[0]),
    .addr  (gram_addr[0]),
    .wdata (gram_wdata[0]),
    .rdata (gram_rdata[0])
  );

  sram_512x32 u_gram1 (
    .clk   (core_clk),
    .cs    (gram_cs[1]),
    .we    (gram_we[1]),
    .wmask (gram_wmask[1]),
    .addr  (gram_addr[1]),
    .wdata (gram_wdata[1]),
    .rdata (gram_rdata[1])
  );

  sram_512x32 u_gram2 (
    .clk   (core_clk),
    .cs    (gram_cs[2]),
    .we    (gram_we[2]),
    .wmask (gram_wmask[2]),
    .addr  (gram_addr[2]),
    .wdata (gram_wdata[2]),
    .rdata (gram_rdata[2])
  );

  sram_512x32 u_gram3 (
    .clk   (core_clk),
    .cs    (gram_cs[3]),
    .we    (gram_we[3]),
    .wmask (gram_wmask[3]),
    .addr  (gram_addr[3]),
    .wdata (gram_wdata[3]),
    .rdata (gram_rdata[3])
  );

  sram_512x32 u_mf0 (
    .clk   (core_clk),
    .cs    (mf_cs[0]),
    .we    (mf_we[0]),
    .wmask (mf_wmask[0]),
    .addr  (mf_addr[0]),
    .wdata (mf_wdata[0]),
    .rdata (mf_rdata[0])
  );

  sram_512x32 u_mf1 (
    .clk   (core_clk),
    .cs    (mf_cs[1]),
    .we    (mf_we[1]),
    .wmask (mf_wmask[1]),
    .addr  (mf_addr[1]),
    .wdata (mf_wdata[1]),
    .rdata (mf_rdata[1])
  );

  sram_512x32 u_sd (
    .clk   (core_clk),
    .cs    (sd_cs),
    .we    (sd_we),
    .wmask (sd_wmask),
    .addr  (sd_addr),
    .wdata (sd_wdata),
    .rdata (sd_rdata)
  );

  // Parameter loader

  logic        loader_busy;
  logic        accept_header;
  logic        header_accepted;
  logic [1:0]  hdr_slot_id;
  logic [1:0]  hdr_groups;
  logic [3:0]  hdr_shift_eff;
  logic [3:0]  hdr_shift_comb;
  logic [3:0]  hdr_shift_mf;
  logic [3:0]  hdr_shift_desp;
  logic        jch_done;
  logic        load_done;
  logic        block_error;

  logic        loader_jch_cs;
  logic        loader_jch_we;
  logic [3:0]  loader_jch_wmask;
  logic [8:0]  loader_jch_addr;
  logic [31:0] loader_jch_wdata;
  logic        loader_wef_cs;
  logic        loader_wef_we;
  logic [3:0]  loader_wef_wmask;
  logic [7:0]  loader_wef_addr;
  logic [31:0] loader_wef_wdata;
  logic        loader_gram_cs    [4];
  logic        loader_gram_we    [4];
  logic [3:0]  loader_gram_wmask [4];
  logic [8:0]  loader_gram_addr  [4];
  logic [31:0] loader_gram_wdata [4];

  prm_loader u_loader (
    .clk             (loader_clk),
    .rst_n           (core_local_rst_n),
    .prm_tdata       (prm_tdata),
    .prm_tvalid      (prm_tvalid),
    .prm_tready      (prm_tready),
    .prm_tlast       (prm_tlast),
    .accept_header   (accept_header),
    .busy            (loader_busy),
    .header_accepted (header_accepted),
    .hdr_slot_id     (hdr_slot_id),
    .hdr_groups      (hdr_groups),
    .hdr_shift_eff   (hdr_shift_eff),
    .hdr_shift_comb  (hdr_shift_comb),
    .hdr_shift_mf    (hdr_shift_mf),
    .hdr_shift_desp  (hdr_shift_desp),
    .jch_done        (jch_done),
    .load_done       (load_done),
    .block_error     (block_error),
    .jch_cs          (loader_jch_cs),
    .jch_we          (loader_jch_we),
    .jch_wmask       (loader_jch_wmask),
    .jch_addr        (loader_jch_addr),
    .jch_wdata       (loader_jch_wdata),
    .wef_cs          (loader_wef_cs),
    .wef_we          (loader_wef_we),
    .wef_wmask       (loader_wef_wmask),
    .wef_addr        (loader_wef_addr),
    .wef_wdata       (loader_wef_wdata),
    .gram0_cs        (loader_gram_cs[0]),
    .gram0_we        (loader_gram_we[0]),
    .gram0_wmask     (loader_gram_wmask[0]),
    .gram0_addr      (loader_gram_addr[0]),
    .gram0_wdata     (loader_gram_wdata[0]),
    .gram1_cs        (loader_gram_cs[1]),
    .gram1_we        (loader_gram_we[1]),
    .gram1_wmask     (loader_gram_wmask[1]),
    .gram1_addr      (loader_gram_addr[1]),
    .gram1_wdata     (loader_gram_wdata[1]),
    .gram2_cs        (loader_gram_cs[2]),
    .gram2_we        (loader_gram_we[2]),
    .gram2_wmask     (loader_gram_wmask[2]),
    .gram2_addr      (loader_gram_addr[2]),
    .gram2_wdata     (loader_gram_wdata[2]),
    .gram3_cs        (loader_gram_cs[3]),
    .gram3_we        (loader_gram_we[3]),
    .gram3_wmask     (loader_gram_wmask[3]),
    .gram3_addr      (loader_gram_addr[3]),
    .gram3_wdata     (loader_gram_wdata[3])
  );

  // MAC array and despreader

  logic        mac_busy;
  logic        mac_memory_enable;
  logic        desp_busy;
  logic        effch_start;
  logic        effch_done;
  logic        field_start;
  logic        mf_field_index;
  logic        field_done;
  logic        ant_discard;
  logic        ant_error;

  logic        mac_jch_cs;
  logic        mac_jch_we;
  logic [3:0]  mac_jch_wmask;
  logic [8:0]  mac_jch_addr;
  logic [31:0] mac_jch_wdata;
  logic        mac_wef_cs;
  logic        mac_wef_we;
  logic [3:0]  mac_wef_wmask;
  logic [7:0]  mac_wef_addr;
  logic [31:0] mac_wef_wdata;

  logic        sweep_start;
  logic [1:0]  sweep_group;
  logic        sweep_field;
  logic        code_load;
  logic [1:0]  code_index;
  logic [31:0] code_word;
  logic        filter_valid;
  logic        filter_user;
  logic [11:0] filter_i;
  logic [11:0] filter_q;

  logic        desp_mf_cs    [2];
  logic        desp_mf_we    [2];
  logic [3:0]  desp_mf_wmask [2];
  logic [8:0]  desp_mf_addr  [2];
  logic [31:0] desp_mf_wdata [2];

  mac_array #(
    .LANES (LANES)
  ) u_mac (
    .clk          (mac_clk),
    .rst_n        (core_local_rst_n),
    .effch_start  (effch_start),
    .field_start  (field_start),
    .field_index  (mf_field_index),
    .groups       (hdr_groups),
    .slot_id      (hdr_slot_id),
    .shift_eff    (hdr_shift_eff),
    .shift_comb   (hdr_shift_comb),
    .shift_mf     (hdr_shift_mf),
    .ant_tdata    (ant_tdata),
    .ant_tvalid   (ant_tvalid),
    .ant_tready   (ant_tready),
    .ant_tlast    (ant_tlast),
    .ant_tuser    (ant_tuser),
    .busy         (mac_busy),
    .effch_done   (effch_done),
    .field_done   (field_done),
    .ant_discard  (ant_discard),
    .ant_error    (ant_error),
    .wef_rdata    (wef_rdata),
    .jch_rdata    (jch_rdata),
    .wef_cs       (mac_wef_cs),
    .wef_we       (mac_wef_we),
    .wef_wmask    (mac_wef_wmask),
    .wef_addr     (mac_wef_addr),
    .wef_wdata    (mac_wef_wdata),
    .jch_cs       (mac_jch_cs),
    .jch_we       (mac_jch_we),
    .jch_wmask    (mac_jch_wmask),
    .jch_addr     (mac_jch_addr),
    .jch_wdata    (mac_jch_wdata),
    .sweep_start  (sweep_start),
    .sweep_group  (sweep_group),
    .sweep_field  (sweep_field),
    .code_load    (code_load),
    .code_index   (code_index),
    .code_word    (code_word),
    .filter_valid (filter_valid),
    .filter_user  (filter_user),
    .filter_i     (filter_i),
    .filter_q     (filter_q)
  );

  despreader u_desp (
    .clk          (desp_clk),
    .rst_n        (core_local_rst_n),
    .shift_desp   (hdr_shift_desp),
    .sweep_start  (sweep_start),
    .sweep_group  (sweep_group),
    .sweep_field  (sweep_field),
    .code_load    (code_load),
    .code_index   (code_index),
    .code_word    (code_word),
    .filter_valid (filter_valid),
    .filter_user  (filter_user),
    .filter_i     (filter_i),
    .filter_q     (filter_q),
    .busy         (desp_busy),
    .mf0_cs       (desp_mf_cs[0]),
    .mf0_we       (desp_mf_we[0]),
    .mf0_wmask    (desp_mf_wmask[0]),
    .mf0_addr     (desp_mf_addr[0]),
    .mf0_wdata    (desp_mf_wdata[0]),
    .mf1_cs       (desp_mf_cs[1]),
    .mf1_we       (desp_mf_we[1]),
    .mf1_wmask    (desp_mf_wmask[1]),
    .mf1_addr     (desp_mf_addr[1]),
    .mf1_wdata    (desp_mf_wdata[1])
  );

  // Canceller and solver

  logic        canc_busy;
  logic        solver_busy;
  logic        dfe_start;
  logic        dfe_field_index;
  logic        dfe_done;
  logic        packer_idle;

  logic        canc_gram_cs    [4];
  logic        canc_gram_we    [4];
  logic [3:0]  canc_gram_wmask [4];
  logic [8:0]  canc_gram_addr  [4];
  logic [31:0] canc_gram_wdata [4];
  logic        canc_mf_cs    [2];
  logic        canc_mf_we    [2];
  logic [3:0]  canc_mf_wmask [2];
  logic [8:0]  canc_mf_addr  [2];
  logic [31:0] canc_mf_wdata [2];
  logic        solver_active;
  logic        solver_load_forward;
  logic        solver_load_backward;
  logic [2:0]  solver_load_column;
  logic        solver_init;
  logic        solver_backward;
  logic [7:0][21:0] solver_init_re;
  logic [7:0][21:0] solver_init_im;
  logic [9:0]  solver_result_re;
  logic [9:0]  solver_result_im;
  logic        solver_result_valid;
  logic [2:0]  solver_result_row;
  logic [7:0]  solver_z_re;
  logic [7:0]  solver_z_im;
  logic        solver_z_valid;
  logic [2:0]  solver_z_row;

  logic        canc_sd_cs;
  logic        canc_sd_we;
  logic [3:0]  canc_sd_wmask;
  logic [8:0]  canc_sd_addr;
  logic [31:0] canc_sd_wdata;

  // Damped feedback is reserved in this revision, so damp is tied low
  canceller u_canc (
    .clk                  (canc_clk),
    .rst_n                (core_local_rst_n),
    .dfe_start            (dfe_start),
    .field_index          (dfe_field_index),
    .groups               (hdr_groups),
    .packer_idle          (packer_idle),
    .damp                 (1'b0),
    .dfe_done             (dfe_done),
    .busy                 (canc_busy),
    .gram0_rdata          (gram_rdata[0]),
    .gram1_rdata          (gram_rdata[1]),
    .gram2_rdata          (gram_rdata[2]),
    .gram3_rdata          (gram_rdata[3]),
    .mf0_rdata            (mf_rdata[0]),
    .mf1_rdata            (mf_rdata[1]),
    .sd_rdata             (sd_rdata),
    .solver_result_re     (solver_result_re),
    .solver_result_im     (solver_result_im),
    .solver_result_valid  (solver_result_valid),
    .solver_result_row    (solver_result_row),
    .solver_z_re          (solver_z_re),
    .solver_z_im          (solver_z_im),
    .solver_z_valid       (solver_z_valid),
    .solver_z_row         (solver_z_row),
    .solver_active        (solver_active),
    .solver_load_forward  (solver_load_forward),
    .solver_load_backward (solver_load_backward),
    .solver_load_column   (solver_load_column),
    .solver_init          (solver_init),
    .solver_backward      (solver_backward),
    .solver_init_re       (solver_init_re),
    .solver_init_im       (solver_init_im),
    .gram0_cs             (canc_gram_cs[0]),
    .gram0_we             (canc_gram_we[0]),
    .gram0_wmask          (canc_gram_wmask[0]),
    .gram0_addr           (canc_gram_addr[0]),
    .gram0_wdata          (canc_gram_wdata[0]),
    .gram1_cs             (canc_gram_cs[1]),
    .gram1_we             (canc_gram_we[1]),
    .gram1_wmask          (canc_gram_wmask[1]),
    .gram1_addr           (canc_gram_addr[1]),
    .gram1_wdata          (canc_gram_wdata[1]),
    .gram2_cs             (canc_gram_cs[2]),
    .gram2_we             (canc_gram_we[2]),
    .gram2_wmask          (canc_gram_wmask[2]),
    .gram2_addr           (canc_gram_addr[2]),
    .gram2_wdata          (canc_gram_wdata[2]),
    .gram3_cs             (canc_gram_cs[3]),
    .gram3_we             (canc_gram_we[3]),
    .gram3_wmask          (canc_gram_wmask[3]),
    .gram3_addr           (canc_gram_addr[3]),
    .gram3_wdata          (canc_gram_wdata[3]),
    .mf0_cs               (canc_mf_cs[0]),
    .mf0_we               (canc_mf_we[0]),
    .mf0_wmask            (canc_mf_wmask[0]),
    .mf0_addr             (canc_mf_addr[0]),
    .mf0_wdata            (canc_mf_wdata[0]),
    .mf1_cs               (canc_mf_cs[1]),
    .mf1_we               (canc_mf_we[1]),
    .mf1_wmask            (canc_mf_wmask[1]),
    .mf1_addr             (canc_mf_addr[1]),
    .mf1_wdata            (canc_mf_wdata[1]),
    .sd_cs                (canc_sd_cs),
    .sd_we                (canc_sd_we),
    .sd_wmask             (canc_sd_wmask),
    .sd_addr              (canc_sd_addr),
    .sd_wdata             (canc_sd_wdata)
  );

  solver u_solver (
    .clk           (solver_clk),
    .rst_n         (core_local_rst_n),
    .active        (solver_active),
    .gram0_rdata   (gram_rdata[0]),
    .gram1_rdata   (gram_rdata[1]),
    .gram2_rdata   (gram_rdata[2]),
    .gram3_rdata   (gram_rdata[3]),
    .load_forward  (solver_load_forward),
    .load_backward (solver_load_backward),
    .load_column   (solver_load_column),
    .init          (solver_init),
    .backward      (solver_backward),
    .init_re       (solver_init_re),
    .init_im       (solver_init_im),
    .result_re     (solver_result_re),
    .result_im     (solver_result_im),
    .result_valid  (solver_result_valid),
    .result_row    (solver_result_row),
    .z_re          (solver_z_re),
    .z_im          (solver_z_im),
    .z_valid       (solver_z_valid),
    .z_row         (solver_z_row),
    .busy          (solver_busy)
  );

  // Output packer

  logic        pack_start;
  logic        pack_done;
  logic        pack_sd_cs;
  logic [8:0]  pack_sd_addr;

  sym_packer u_pack (
    .clk         (core_clk),
    .rst_n       (core_local_rst_n),
    .pack_start  (pack_start),
    .groups      (hdr_groups),
    .sd_rdata    (sd_rdata),
    .sd_cs       (pack_sd_cs),
    .sd_addr     (pack_sd_addr),
    .sym_tdata   (sym_tdata),
    .sym_tvalid  (sym_tvalid),
    .sym_tready  (sym_tready),
    .sym_tlast   (sym_tlast),
    .packer_idle (packer_idle),
    .pack_done   (pack_done)
  );

  // Merge memory requests

  // Requests of the effective channels of a rejected block are masked while the next block loads

  assign jch_cs    = loader_jch_cs    | (mac_jch_cs    & mac_memory_enable);
  assign jch_we    = loader_jch_we    | (mac_jch_we    & mac_memory_enable);
  assign jch_wmask = loader_jch_wmask | (mac_jch_wmask & {4{mac_memory_enable}});
  assign jch_addr  = loader_jch_addr  | (mac_jch_addr  & {9{mac_memory_enable}});
  assign jch_wdata = loader_jch_wdata | (mac_jch_wdata & {32{mac_memory_enable}});

  assign wef_cs    = loader_wef_cs    | (mac_wef_cs    & mac_memory_enable);
  assign wef_we    = loader_wef_we    | (mac_wef_we    & mac_memory_enable);
  assign wef_wmask = loader_wef_wmask | (mac_wef_wmask & {4{mac_memory_enable}});
  assign wef_addr  = loader_wef_addr  | (mac_wef_addr  & {8{mac_memory_enable}});
  assign wef_wdata = loader_wef_wdata | (mac_wef_wdata & {32{mac_memory_enable}});

  for (genvar b = 0; b < 4; b++) begin : g_gram_merge
    assign gram_cs[b]    = loader_gram_cs[b]    | canc_gram_cs[b];
    assign gram_we[b]    = loader_gram_we[b]    | canc_gram_we[b];
    assign gram_wmask[b] = loader_gram_wmask[b] | canc_gram_wmask[b];
    assign gram_addr[b]  = loader_gram_addr[b]  | canc_gram_addr[b];
    assign gram_wdata[b] = loader_gram_wdata[b] | canc_gram_wdata[b];
  end

  for (genvar f = 0; f < 2; f++) begin : g_mf_merge
    assign mf_cs[f]    = desp_mf_cs[f]    | canc_mf_cs[f];
    assign mf_we[f]    = desp_mf_we[f]    | canc_mf_we[f];
    assign mf_wmask[f] = desp_mf_wmask[f] | canc_mf_wmask[f];
    assign mf_addr[f]  = desp_mf_addr[f]  | canc_mf_addr[f];
    assign mf_wdata[f] = desp_mf_wdata[f] | canc_mf_wdata[f];
  end

  assign sd_cs    = canc_sd_cs | pack_sd_cs;
  assign sd_we    = canc_sd_we;
  assign sd_wmask = canc_sd_wmask;
  assign sd_addr  = canc_sd_addr | pack_sd_addr;
  assign sd_wdata = canc_sd_wdata;

  // Sequencer

  logic        command_toggle;
  logic [3:0]  event_toggle;
  logic [3:0]  event_ack;
  logic        status_busy;
  logic [1:0]  status_slot_id;
  logic [15:0] slot_count;
  logic [15:0] discard_count;
  logic [15:0] prm_error_count;
  logic [15:0] slot_cycles;

  sequencer u_seq (
    .clk                     (core_clk),
    .rst_n                   (core_local_rst_n),
    .core_registered_reset_n (core_registered_rst_n),
    .cfg_registered_reset_n  (cfg_registered_rst_n),
    .header_accepted         (header_accepted),
    .block_error             (block_error),
    .jch_done                (jch_done),
    .load_done               (load_done),
    .hdr_slot_id             (hdr_slot_id),
    .loader_busy             (loader_busy),
    .accept_header           (accept_header),
    .effch_start             (effch_start),
    .effch_done              (effch_done),
    .field_start             (field_start),
    .mf_field_index          (mf_field_index),
    .field_done              (field_done),
    .ant_discard             (ant_discard),
    .ant_error               (ant_error),
    .mac_busy                (mac_busy),
    .desp_busy               (desp_busy),
    .mac_memory_enable       (mac_memory_enable),
    .dfe_start               (dfe_start),
    .dfe_field_index         (dfe_field_index),
    .dfe_done                (dfe_done),
    .canc_busy               (canc_busy),
    .solver_busy             (solver_busy),
    .pack_start              (pack_start),
    .pack_done               (pack_done),
    .loader_clock_enable     (loader_clock_enable),
    .mac_clock_enable        (mac_clock_enable),
    .desp_clock_enable       (desp_clock_enable),
    .dfe_clock_enable        (dfe_clock_enable),
    .command_toggle          (command_toggle),
    .event_ack               (event_ack),
    .event_toggle            (event_toggle),
    .status_busy             (status_busy),
    .status_slot_id          (status_slot_id),
    .slot_count              (slot_count),
    .discard_count           (discard_count),
    .prm_error_count         (prm_error_count),
    .slot_cycles             (slot_cycles)
  );

  // Registers

  logic        reg_write;
  logic [9:0]  reg_write_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic [1:0]  reg_write_response;
  logic [9:0]  reg_read_address;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_read_response;

  axil_slave u_axil (
    .clk            (cfg_clk),
    .rst_n          (cfg_local_rst_n),
    .awaddr         (cfg_awaddr),
    .awvalid        (cfg_awvalid),
    .awready        (cfg_awready),
    .wdata          (cfg_wdata),
    .wstrb          (cfg_wstrb),
    .wvalid         (cfg_wvalid),
    .wready         (cfg_wready),
    .bresp          (cfg_bresp),
    .bvalid         (cfg_bvalid),
    .bready         (cfg_bready),
    .araddr         (cfg_araddr),
    .arvalid        (cfg_arvalid),
    .arready        (cfg_arready),
    .rdata          (cfg_rdata),
    .rresp          (cfg_rresp),
    .rvalid         (cfg_rvalid),
    .rready         (cfg_rready),
    .write          (reg_write),
    .write_address  (reg_write_address),
    .write_data     (reg_write_data),
    .write_strobe   (reg_write_strobe),
    .write_response (reg_write_response),
    .read_address   (reg_read_address),
    .read_data      (reg_read_data),
    .read_response  (reg_read_response)
  );

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk                     (cfg_clk),
    .rst_n                   (cfg_local_rst_n),
    .cfg_registered_reset_n  (cfg_registered_rst_n),
    .core_registered_reset_n (core_registered_rst_n),
    .write                   (reg_write),
    .write_address           (reg_write_address),
    .write_data              (reg_write_data),
    .write_strobe            (reg_write_strobe),
    .write_response          (reg_write_response),
    .read_address            (reg_read_address),
    .read_data               (reg_read_data),
    .read_response           (reg_read_response),
    .status_busy             (status_busy),
    .status_slot_id          (status_slot_id),
    .slot_count              (slot_count),
    .discard_count           (discard_count),
    .prm_error_count         (prm_error_count),
    .slot_cycles             (slot_cycles),
    .event_toggle            (event_toggle),
    .event_ack               (event_ack),
    .command_toggle          (command_toggle),
    .irq                     (cfg_irq)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
