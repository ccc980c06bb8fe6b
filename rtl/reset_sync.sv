// Reset synchronizer

module reset_sync (
  input  logic clk,
  // The reset port clears the local chain at once and enters the registered chain as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_mode,
  output logic local_reset_n,
  output logic registered_reset_n
);

  logic [1:0] local_chain;
  logic [1:0] registered_chain;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      local_chain <= 2'b00;
    end else begin
      local_chain <= {local_chain[0], 1'b1};
    end
  end

  // assert and release on the second edge
  always_ff @(posedge clk) begin
    registered_chain <= {registered_chain[0], reset_n};
  end

  // let scan control both resets
  assign local_reset_n = test_mode ? reset_n : local_chain[1];
  assign registered_reset_n = test_mode ? reset_n : registered_chain[1];

endmodule
