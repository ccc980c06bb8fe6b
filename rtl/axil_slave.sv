// AXI4-Lite register slave

module axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  output logic        write,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response
);

  logic write_ready;
  logic read;

  // Raise both write readies one cycle after both valids are seen, so that no port input reaches a port output in the same cycle
  assign awready = write_ready;
  assign wready = write_ready;
  assign write = write_ready & awvalid & wvalid;
  assign write_address = awaddr[11:2];
  assign write_data = wdata;
  assign write_strobe = wstrb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
    end else begin
      write_ready <= awvalid & wvalid & ~write_ready & ~bvalid;
      if (write) begin
        bvalid <= 1'b1;
        bresp <= write_response;
      end else if (bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // Reads, taken whenever no read data are pending and the domain is out of reset
  assign arready = ~rvalid & rst_n;
  assign read = arready & arvalid;
  assign read_address = araddr[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      rresp <= 2'b00;
    end else begin
      if (read) begin
        rvalid <= 1'b1;
        rresp <= read_response;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      rdata <= read_data;
    end
  end

endmodule
