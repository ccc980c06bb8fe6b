// 256 x 32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [7:0]  addr_buffered;
  logic [3:0]  wmask_buffered;
  logic [31:0] macro_dout;
  logic [31:0] unused_dout1;
  logic        read_pending;

  // drive address and mask pins
  for (genvar i = 0; i < 8; i++) begin : g_addr_buf
    sky130_fd_sc_hd__buf_12 u_buf (
      .A (addr[i]),
      .X (addr_buffered[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_wmask_buf
    sky130_fd_sc_hd__buf_12 u_buf (
      .A (wmask[i]),
      .X (wmask_buffered[i])
    );
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (wmask_buffered),
    .addr0  (addr_buffered),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout1)
  );

  // register read data on arrival
  always_ff @(posedge clk) begin
    read_pending <= cs & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
