// Soft-symbol packer

module sym_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pack_start,
  input  logic [1:0]  groups,
  input  logic [31:0] sd_rdata,
  output logic        sd_cs,
  output logic [8:0]  sd_addr,
  output logic [63:0] sym_tdata,
  output logic        sym_tvalid,
  input  logic        sym_tready,
  output logic        sym_tlast,
  output logic        packer_idle,
  output logic        pack_done
);

  logic        active;
  logic [1:0]  group_count;
  logic [7:0]  last_beat;
  logic [7:0]  read_beat;
  logic [7:0]  load_beat;
  logic        reads_left;
  logic        read_first;
  logic        read_second;
  logic [1:0]  first_arriving;
  logic [2:0]  start_delayed;
  logic        transfer;
  logic        field_end;
  logic        transfer_delayed;
  logic        load;
  logic [31:0] even_word;

  assign transfer = sym_tvalid & sym_tready;
  assign field_end = transfer & sym_tlast;

  // 44 beats per group
  assign last_beat = 8'd44 * {6'd0, group_count} + 8'd43;

  // Read a beat two cycles before the previous beat is offered, so that it is on hand once that beat has gone
  assign reads_left = active & (read_beat <= last_beat);
  assign read_first = pack_start | (reads_left & (start_delayed[1] | transfer));
  assign sd_cs = read_first | read_second;
  assign sd_addr = sd_cs ? {read_beat, read_second} : 9'd0;

  // Load a beat in the cycle after the previous one has gone
  assign load = start_delayed[2] | transfer_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      group_count <= 2'd0;
      read_beat <= 8'd0;
      read_second <= 1'b0;
      first_arriving <= 2'd0;
      start_delayed <= 3'd0;
      transfer_delayed <= 1'b0;
      load_beat <= 8'd0;
      sym_tvalid <= 1'b0;
      sym_tlast <= 1'b0;
      packer_idle <= 1'b1;
      pack_done <= 1'b0;
    end else begin
      start_delayed <= {start_delayed[1:0], pack_start};
      first_arriving <= {first_arriving[0], read_first};
      read_second <= read_first;
      transfer_delayed <= transfer & ~sym_tlast;
      pack_done <= field_end;

      if (pack_start) begin
        active <= 1'b1;
        group_count <= groups;
        packer_idle <= 1'b0;
      end else if (field_end) begin
        active <= 1'b0;
        packer_idle <= 1'b1;
      end

      if (field_end) begin
        read_beat <= 8'd0;
      end else if (read_second) begin
        read_beat <= read_beat + 8'd1;
      end

      if (pack_start) begin
        load_beat <= 8'd0;
      end else if (load) begin
        load_beat <= load_beat + 8'd1;
      end

      if (load) begin
        sym_tvalid <= 1'b1;
        sym_tlast <= load_beat == last_beat;
      end else if (transfer) begin
        sym_tvalid <= 1'b0;
        sym_tlast <= 1'b0;
      end
    end
  end

  // Beat data: the even word waits here, the odd word in the memory's read register
  always_ff @(posedge clk) begin
    if (first_arriving[1]) begin
      even_word <= sd_rdata;
    end
    if (load) begin
      sym_tdata <= {sd_rdata, even_word};
    end
  end

endmodule
