// Phase register mutant check

module phase_mutant_check #(
  parameter int BIT = 0,
  parameter bit VALUE = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        dfe_start,
  input logic        field_index,
  input logic [1:0]  groups,
  input logic        packer_idle,
  input logic        damp,
  input logic [31:0] gram0_rdata,
  input logic [31:0] gram1_rdata,
  input logic [31:0] gram2_rdata,
  input logic [31:0] gram3_rdata,
  input logic [31:0] mf0_rdata,
  input logic [31:0] mf1_rdata,
  input logic [31:0] sd_rdata,
  input logic [9:0]  solver_result_re,
  input logic [9:0]  solver_result_im,
  input logic        solver_result_valid,
  input logic [2:0]  solver_result_row,
  input logic [7:0]  solver_z_re,
  input logic [7:0]  solver_z_im,
  input logic        solver_z_valid,
  input logic [2:0]  solver_z_row
);

  logic [1:0] probe_select;
  logic [1:0] probe_default;

  canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .dfe_start(dfe_start),
    .field_index(field_index),
    .groups(groups),
    .packer_idle(packer_idle),
    .damp(damp),
    .gram0_rdata(gram0_rdata),
    .gram1_rdata(gram1_rdata),
    .gram2_rdata(gram2_rdata),
    .gram3_rdata(gram3_rdata),
    .mf0_rdata(mf0_rdata),
    .mf1_rdata(mf1_rdata),
    .sd_rdata(sd_rdata),
    .solver_result_re(solver_result_re),
    .solver_result_im(solver_result_im),
    .solver_result_valid(solver_result_valid),
    .solver_result_row(solver_result_row),
    .solver_z_re(solver_z_re),
    .solver_z_im(solver_z_im),
    .solver_z_valid(solver_z_valid),
    .solver_z_row(solver_z_row),
    .probe_select(probe_select),
    .probe_default(probe_default)
  );

  // Start from reset
  initial assume (!rst_n);

  // Check the stuck bit wherever the default input reaches phase_q
  always_comb begin
    if (probe_select == 2'd0) begin
      assert (probe_default[BIT] == VALUE);
    end
  end

endmodule
