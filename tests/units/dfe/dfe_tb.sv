// Decision feedback unit testbench

`timescale 1ns/1ps

module dfe_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        dfe_start = 1'b0;
  logic        field_index = 1'b0;
  logic [1:0]  groups = 2'd0;
  logic        packer_idle;
  logic [31:0] gram_rdata [4];
  logic [31:0] mf_rdata [2];
  logic [31:0] sd_rdata;
  logic        gram_cs [4];
  logic        gram_we [4];
  logic [3:0]  gram_wmask [4];
  logic [8:0]  gram_addr [4];
  logic [31:0] gram_wdata [4];
  logic        mf_cs [2];
  logic        mf_we [2];
  logic [3:0]  mf_wmask [2];
  logic [8:0]  mf_addr [2];
  logic [31:0] mf_wdata [2];
  logic        sd_cs;
  logic        sd_we;
  logic [3:0]  sd_wmask;
  logic [8:0]  sd_addr;
  logic [31:0] sd_wdata;
  logic        dfe_done;
  logic        busy;
  logic        solver_busy;
  logic [9:0]  result_re;
  logic [9:0]  result_im;
  logic        result_valid;
  logic [2:0]  result_row;
  logic [7:0]  z_re;
  logic [7:0]  z_im;
  logic        z_valid;
  logic [2:0]  z_row;
  logic        solver_active;
  logic        load_forward;
  logic        load_backward;
  logic [2:0]  load_column;
  logic        init;
  logic        backward;
  logic [7:0][21:0] init_re;
  logic [7:0][21:0] init_im;

  canceller u_canc (
    .clk(clk), .rst_n(rst_n), .dfe_start(dfe_start), .field_index(field_index), .groups(groups),
    .packer_idle(packer_idle), .damp(1'b0),
    .gram0_rdata(gram_rdata[0]), .gram1_rdata(gram_rdata[1]), .gram2_rdata(gram_rdata[2]), .gram3_rdata(gram_rdata[3]),
    .mf0_rdata(mf_rdata[0]), .mf1_rdata(mf_rdata[1]), .sd_rdata(sd_rdata),
    .solver_result_re(result_re), .solver_result_im(result_im), .solver_result_valid(result_valid),
    .solver_result_row(result_row), .solver_z_re(z_re), .solver_z_im(z_im), .solver_z_valid(z_valid),
    .solver_z_row(z_row), .solver_active(solver_active), .solver_load_forward(load_forward),
    .solver_load_backward(load_backward), .solver_load_column(load_column), .solver_init(init),
    .solver_backward(backward), .solver_init_re(init_re), .solver_init_im(init_im),
    .dfe_done(dfe_done), .busy(busy),
    .gram0_cs(gram_cs[0]), .gram0_we(gram_we[0]), .gram0_wmask(gram_wmask[0]), .gram0_addr(gram_addr[0]), .gram0_wdata(gram_wdata[0]),
    .gram1_cs(gram_cs[1]), .gram1_we(gram_we[1]), .gram1_wmask(gram_wmask[1]), .gram1_addr(gram_addr[1]), .gram1_wdata(gram_wdata[1]),
    .gram2_cs(gram_cs[2]), .gram2_we(gram_we[2]), .gram2_wmask(gram_wmask[2]), .gram2_addr(gram_addr[2]), .gram2_wdata(gram_wdata[2]),
    .gram3_cs(gram_cs[3]), .gram3_we(gram_we[3]), .gram3_wmask(gram_wmask[3]), .gram3_addr(gram_addr[3]), .gram3_wdata(gram_wdata[3]),
    .mf0_cs(mf_cs[0]), .mf0_we(mf_we[0]), .mf0_wmask(mf_wmask[0]), .mf0_addr(mf_addr[0]), .mf0_wdata(mf_wdata[0]),
    .mf1_cs(mf_cs[1]), .mf1_we(mf_we[1]), .mf1_wmask(mf_wmask[1]), .mf1_addr(mf_addr[1]), .mf1_wdata(mf_wdata[1]),
    .sd_cs(sd_cs), .sd_we(sd_we), .sd_wmask(sd_wmask), .sd_addr(sd_addr), .sd_wdata(sd_wdata)
  );

  solver u_solver (
    .clk(clk), .rst_n(rst_n), .active(solver_active),
    .gram0_rdata(gram_rdata[0]), .gram1_rdata(gram_rdata[1]), .gram2_rdata(gram_rdata[2]), .gram3_rdata(gram_rdata[3]),
    .load_forward(load_forward), .load_backward(load_backward), .load_column(load_column),
    .init(init), .backward(backward), .init_re(init_re), .init_im(init_im),
    .result_re(result_re), .result_im(result_im), .result_valid(result_valid), .result_row(result_row),
    .z_re(z_re), .z_im(z_im), .z_valid(z_valid), .z_row(z_row), .busy(solver_busy)
  );

  // Memories: a read issued in cycle t returns its data in cycle t + 2 and holds it
  logic [31:0] gram_memory [4][512];
  logic [31:0] mf_memory [2][512];
  logic [31:0] sd_memory [512];
  logic [31:0] gram_out [4];
  logic [31:0] mf_out [2];
  logic [31:0] sd_out;
  logic [31:0] image [512];
  int          errors = 0;

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] mask);
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) old[8*b +: 8] = data[8*b +: 8];
    end
    return old;
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (gram_cs[b] && !gram_we[b]) gram_out[b] <= gram_memory[b][gram_addr[b]];
      gram_rdata[b] <= gram_out[b];
    end
    for (int f = 0; f < 2; f++) begin
      if (mf_cs[f] && !mf_we[f]) mf_out[f] <= mf_memory[f][mf_addr[f]];
      if (mf_cs[f] && mf_we[f]) mf_memory[f][mf_addr[f]] <= merge(mf_memory[f][mf_addr[f]], mf_wdata[f], mf_wmask[f]);
      mf_rdata[f] <= mf_out[f];
    end
    if (sd_cs && !sd_we) sd_out <= sd_memory[sd_addr];
    if (sd_cs && sd_we) sd_memory[sd_addr] <= merge(sd_memory[sd_addr], sd_wdata, sd_wmask);
    sd_rdata <= sd_out;
  end

  // Case state
  int          groups_count;
  logic        field;
  int          wait_cycles;
  int          total;
  int          sd_expected_address [$];
  logic [31:0] sd_expected_data [$];
  int          mf_expected_address [$];
  logic [31:0] mf_expected_data [$];
  int          sd_count;
  int          mf_count;
  int          cycle = 0;
  int          start_at = 0;
  int          done_at = 0;
  logic        waiting = 1'b0;
  logic        checking = 1'b0;

  // Count cycles; the packer finishes wait_cycles after offset 280
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dfe_start) start_at <= cycle;
    if (dfe_done) done_at <= cycle;
  end

  assign packer_idle = !waiting || (cycle - start_at >= 280 + wait_cycles);

  // Check busy and the cycle of done
  always @(posedge clk) begin
    if (checking && !dfe_start) begin
      int offset;
      offset = cycle - start_at;
      if (offset >= 1 && offset <= total - 1 && !busy) begin
        errors++;
        $display("ERROR busy low in cycle %0d", offset);
      end
      if (offset >= total && busy) begin
        errors++;
        $display("ERROR busy high in cycle %0d", offset);
      end
      if (dfe_done && offset != total - 1) begin
        errors++;
        $display("ERROR done in cycle %0d, expected %0d", offset, total - 1);
      end
    end
  end

  // Check requests and writes in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (gram_we[b] || (!gram_cs[b] && (gram_wmask[b] != 0 || gram_addr[b] != 0 || gram_wdata[b] != 0))) begin
          errors++;
          $display("ERROR gram%0d bundle writes or is not zero while idle", b);
        end
      end
      for (int f = 0; f < 2; f++) begin
        if (!mf_cs[f] && (mf_we[f] || mf_wmask[f] != 0 || mf_addr[f] != 0 || mf_wdata[f] != 0)) begin
          errors++;
          $display("ERROR mf%0d bundle not zero while idle", f);
        end
        if (mf_cs[f] && f != field) begin
          errors++;
          $display("ERROR access to mf%0d, the other field's bank", f);
        end
        if (mf_cs[f] && !mf_we[f] && !(mf_addr[f] < 88 * groups_count || (mf_addr[f] >= 352 && mf_addr[f] < 440))) begin
          errors++;
          $display("ERROR mf read of word %0d", mf_addr[f]);
        end
        if (mf_cs[f] && mf_we[f]) begin
          if (mf_count >= mf_expected_address.size() || mf_addr[f] != mf_expected_address[mf_count] || mf_wdata[f] !== mf_expected_data[mf_count]) begin
            errors++;
            if (errors < 20) $display("ERROR mf write %0d: word %0d data %h (cycle %0d)", mf_count, mf_addr[f], mf_wdata[f], cycle - start_at);
          end
          mf_count++;
        end
      end
      if (!sd_cs && (sd_we || sd_wmask != 0 || sd_addr != 0 || sd_wdata != 0)) begin
        errors++;
        $display("ERROR sd bundle not zero while idle");
      end
      if (sd_cs && !packer_idle) begin
        errors++;
        $display("ERROR sd access before the packer finished (cycle %0d)", cycle - start_at);
      end
      if (sd_cs && sd_addr >= 88 * groups_count) begin
        errors++;
        $display("ERROR sd access of word %0d", sd_addr);
      end
      if (sd_cs && sd_we) begin
        if (sd_count >= sd_expected_address.size() || sd_addr != sd_expected_address[sd_count] || sd_wdata !== sd_expected_data[sd_count]) begin
          errors++;
          if (errors < 20) $display("ERROR sd write %0d: word %0d data %h (cycle %0d)", sd_count, sd_addr, sd_wdata, cycle - start_at);
        end
        sd_count++;
      end
      if (busy !== solver_busy) begin
        errors++;
        $display("ERROR solver busy differs from canceller busy");
      end
    end
  end

  task automatic load_case(string directory);
    int          handle;
    int          count;
    int          address;
    logic [31:0] data;
    for (int b = 0; b < 4; b++) begin
      $readmemh($sformatf("%s/gram%0d.hex", directory, b), image);
      for (int i = 0; i < 512; i++) gram_memory[b][i] = image[i];
    end
    $readmemh({directory, "/sd.hex"}, sd_memory);
    handle = $fopen({directory, "/params.txt"}, "r");
    count = $fscanf(handle, "%d %d %d %d", groups_count, field, wait_cycles, total);
    $fclose(handle);
    $readmemh({directory, "/mf.hex"}, image);
    for (int i = 0; i < 512; i++) begin
      mf_memory[field][i] = image[i];
      mf_memory[1 - field][i] = 32'hA5A5A5A5;
    end
    sd_expected_address.delete();
    sd_expected_data.delete();
    mf_expected_address.delete();
    mf_expected_data.delete();
    handle = $fopen({directory, "/sd_writes.hex"}, "r");
    while ($fscanf(handle, "%h %h", address, data) == 2) begin
      sd_expected_address.push_back(address);
      sd_expected_data.push_back(data);
    end
    $fclose(handle);
    handle = $fopen({directory, "/mf_writes.hex"}, "r");
    while ($fscanf(handle, "%h %h", address, data) == 2) begin
      mf_expected_address.push_back(address);
      mf_expected_data.push_back(data);
    end
    $fclose(handle);
    sd_count = 0;
    mf_count = 0;
  endtask

  // Run the cases; even ones start the next case in the cycle after done
  initial begin
    string vectors;
    string name;
    string names [$];
    int    handle;
    int    errors_before;
    int    timeout;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "vectors";
    handle = $fopen({vectors, "/list.txt"}, "r");
    while ($fscanf(handle, "%s", name) == 1) names.push_back(name);
    $fclose(handle);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    foreach (names[k]) begin
      errors_before = errors;
      load_case({vectors, "/", names[k]});
      groups = 2'(groups_count - 1);
      field_index = field;
      waiting = (wait_cycles != 0);
      checking = 1'b1;
      dfe_start = 1'b1;
      @(negedge clk);
      dfe_start = 1'b0;
      groups = 2'($urandom);
      field_index = 1'($urandom);
      timeout = 0;
      while (!dfe_done && timeout < 40000) begin
        @(negedge clk);
        timeout++;
      end
      if (!dfe_done) begin
        errors++;
        $display("ERROR no done");
      end
      @(negedge clk);
      if (sd_count != sd_expected_address.size() || mf_count != mf_expected_address.size()) begin
        errors++;
        $display("ERROR %0d of %0d sd writes and %0d of %0d mf writes", sd_count, sd_expected_address.size(), mf_count, mf_expected_address.size());
      end
      $display("case %-10s G=%0d field %0d wait %3d: done in cycle %0d of %0d, %0d sd and %0d mf writes, %0d errors",
               names[k], groups_count, field, wait_cycles, done_at - start_at, total - 1, sd_count, mf_count, errors - errors_before);
      if (k % 2 == 1) repeat (7) @(negedge clk);
    end
    repeat (3) @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
