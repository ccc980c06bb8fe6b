// Corvo-JD bench of a late sym sink
//
// The sink holds the first field of every slot until the second field's decision feedback has
// started, and then takes the held beats without a gap, while that field's first group pass
// (pass 1, group 0) cancels and feeds forward, before its first solve. The first solve must
// then wait for the cycle P after the held field's last transfer (doc/specification.rst,
// Schedule, Decision feedback and Output). The prm and ant sources never stall, and the sink
// takes every other field without a gap.
//
// Checks at the ports: every sym beat in data, sym_tlast and order; sym_tvalid, sym_tdata and
// sym_tlast held while a beat waits; the cycle in which the field after each held field offers
// its first beat; from then on, the cycle of every beat that the case gives, moved by the wait
// that the held field caused; and that the late release took place with beats inside the window.
// The case folder is tests/cases/<+case>, written by tests/gen_cases.py.

`timescale 1ns / 1ps

module corvo_jd_late_tb;

  // Ports of the block
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [127:0] ant_tdata;
  logic         ant_tvalid;
  logic         ant_tready;
  logic         ant_tlast;
  logic [4:0]   ant_tuser;
  logic [31:0]  prm_tdata;
  logic         prm_tvalid;
  logic         prm_tready;
  logic         prm_tlast;
  logic [63:0]  sym_tdata;
  logic         sym_tvalid;
  logic         sym_tready;
  logic         sym_tlast;
  logic [11:0]  cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [11:0]  cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic         cfg_irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  corvo_jd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .ant_tdata   (ant_tdata),
    .ant_tvalid  (ant_tvalid),
    .ant_tready  (ant_tready),
    .ant_tlast   (ant_tlast),
    .ant_tuser   (ant_tuser),
    .prm_tdata   (prm_tdata),
    .prm_tvalid  (prm_tvalid),
    .prm_tready  (prm_tready),
    .prm_tlast   (prm_tlast),
    .sym_tdata   (sym_tdata),
    .sym_tvalid  (sym_tvalid),
    .sym_tready  (sym_tready),
    .sym_tlast   (sym_tlast),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Schedule figures of doc/specification.rst (Decision feedback)
  localparam int LOAD_CYCLES = 16;          // a group pass loads the in-symbol block first
  localparam int FIRST_SOLVE = 280;         // the first solve of a field, cycles into its first group pass
  localparam int MF_END = 32;               // M_f after the last beat of the field's last sweep
  localparam int FIRST_OFFER = 4;           // beat 0 of a field is offered in cycle D_f + 4

  localparam int PRM_DEPTH = 16384;
  localparam int ANT_DEPTH = 16384;
  localparam int SYM_DEPTH = 4096;

  logic [35:0]  prm_file   [PRM_DEPTH];
  logic [135:0] ant_file   [ANT_DEPTH];
  logic [67:0]  sym_file   [SYM_DEPTH];
  logic [31:0]  cycle_file [SYM_DEPTH];
  logic [31:0]  meta_file  [16];

  string  case_name;
  real    period;
  longint cycle;
  longint deadline;
  int     errors;
  bit     failed;
  bit     running;
  int     prm_count;
  int     ant_count;
  int     sym_count;
  int     prm_pos;
  int     ant_pos;
  int     sym_pos;
  longint case_start;

  // Sink state
  int          field_ends;
  int          slots;
  bit          waiting;
  logic [64:0] waiting_beat;
  longint      field2_end_cycles [$];
  bit          held_offered;
  longint      held_offer;
  longint      held_start;
  int          held_groups;
  int          held_fields;
  int          window_beats;
  bit          next_due;
  longint      next_expect;
  bit          timed;
  longint      shift;

  // cfg_clk toggles in the same time step as every core_clk rising edge, so its rising edges fall
  // on every second one
  initial begin : clocks
    period = 13.333;
    void'($value$plusargs("period_ns=%f", period));
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (core cycle %0d, %0d errors before)", message, cycle, errors);
    failed = 1'b1;
    $finish;
  endtask

  task automatic flag_error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR (core cycle %0d): %s", cycle, message);
    if (errors >= 200)
      fail("too many errors");
  endtask

  // Read one file of the case, with a sentinel word after the stated count of lines
  task automatic read_case();
    string folder;
    int handle;

    folder = {"tests/cases/", case_name, "/"};
    handle = $fopen({folder, "meta.hex"}, "r");
    if (handle == 0)
      fail($sformatf("missing %smeta.hex; generate the cases with tests/gen_cases.py", folder));
    $fclose(handle);
    for (int i = 0; i < 16; i++)
      meta_file[i] = '1;
    $readmemh({folder, "meta.hex"}, meta_file);
    prm_count = int'(meta_file[0]);
    ant_count = int'(meta_file[1]);
    sym_count = int'(meta_file[2]);
    if (prm_count + 1 > PRM_DEPTH || ant_count + 1 > ANT_DEPTH || sym_count + 1 > SYM_DEPTH)
      fail($sformatf("case %s does not fit the bench's arrays", case_name));

    prm_file[prm_count - 1] = '1;
    prm_file[prm_count] = '1;
    $readmemh({folder, "prm.hex"}, prm_file);
    ant_file[ant_count - 1] = '1;
    ant_file[ant_count] = '1;
    $readmemh({folder, "ant.hex"}, ant_file);
    sym_file[sym_count - 1] = '1;
    sym_file[sym_count] = '1;
    $readmemh({folder, "sym.hex"}, sym_file);
    cycle_file[sym_count - 1] = '1;
    cycle_file[sym_count] = '1;
    $readmemh({folder, "sym_cycle.hex"}, cycle_file);
    if (prm_file[prm_count - 1] == '1 || prm_file[prm_count] != '1 || ant_file[ant_count - 1] == '1
        || ant_file[ant_count] != '1 || sym_file[sym_count - 1] == '1 || sym_file[sym_count] != '1
        || cycle_file[sym_count - 1] == '1 || cycle_file[sym_count] != '1)
      fail($sformatf("the files of %s do not hold the counts of its meta.hex", folder));
    slots = 0;
    for (int i = 0; i < sym_count; i++)
      if (sym_file[i][64])
        slots++;
    if (slots % 2 != 0 || slots == 0)
      fail($sformatf("case %s ends %0d fields, not two a slot", case_name, slots));
    slots = slots / 2;
    $display("  case %s: %0d prm beats, %0d ant beats, %0d sym beats in %0d slots, LANES %0d", case_name,
             prm_count, ant_count, sym_count, slots, meta_file[3]);
  endtask

  // Whether the ant beat at pos ends its slot's second field: the last beat of a field-2 sweep
  // (ant_tuser bit 2 set, ant_tlast) that no beat of the same slot's field 2 follows
  function automatic bit ends_second_field(input int pos);
    logic [135:0] word;
    logic [135:0] next_word;
    word = ant_file[pos];
    if (!word[133] || !word[130])
      return 1'b0;
    if (pos + 1 >= ant_count)
      return 1'b1;
    next_word = ant_file[pos + 1];
    return !next_word[130] || (next_word[132:131] != word[132:131]);
  endfunction

  // Beats of the field whose first beat is at pos (44 a group)
  function automatic int field_beats(input int pos);
    int count;
    count = 0;
    for (int i = pos; i < sym_count; i++) begin
      count++;
      if (sym_file[i][64])
        break;
    end
    return count;
  endfunction

  // Cycles of a field's decision feedback without a wait: pass 1 cancels g groups in group g,
  // pass 2 the other G - 1 in every group, and a group pass takes 552 + 264 Gd cycles
  function automatic longint field_cycles(input int groups);
    longint total;
    total = 0;
    for (int g = 0; g < groups; g++)
      total += 552 + 264 * g;
    total += groups * (552 + 264 * (groups - 1));
    return total;
  endfunction

  always @(posedge core_clk) begin : core_side
    bit prm_done;
    bit ant_done;
    bit held;
    longint first_solve;
    logic [64:0] received;
    logic [64:0] expected;

    if (running && cycle >= deadline)
      fail($sformatf("watchdog: no progress (prm %0d/%0d, ant %0d/%0d, sym %0d/%0d)", prm_pos, prm_count,
                     ant_pos, ant_count, sym_pos, sym_count));

    // prm and ant sources offer a beat whenever the case has one left
    prm_done = running && prm_tvalid && prm_tready;
    if (prm_done) begin
      if (prm_pos == 0)
        case_start = cycle;
      prm_pos++;
    end
    if (running && (!prm_tvalid || prm_done) && prm_pos < prm_count) begin
      prm_tdata <= prm_file[prm_pos][31:0];
      prm_tlast <= prm_file[prm_pos][32];
      prm_tvalid <= 1'b1;
    end else if (prm_done) begin
      prm_tvalid <= 1'b0;
    end

    ant_done = running && ant_tvalid && ant_tready;
    if (ant_done) begin
      if (ends_second_field(ant_pos))
        field2_end_cycles.push_back(cycle);
      ant_pos++;
    end
    if (running && (!ant_tvalid || ant_done) && ant_pos < ant_count) begin
      ant_tdata <= ant_file[ant_pos][127:0];
      ant_tuser <= ant_file[ant_pos][132:128];
      ant_tlast <= ant_file[ant_pos][133];
      ant_tvalid <= 1'b1;
    end else if (ant_done) begin
      ant_tvalid <= 1'b0;
    end

    if (running) begin
      // A waiting beat is held until it is taken
      if (waiting && (!sym_tvalid || {sym_tlast, sym_tdata} != waiting_beat))
        flag_error("sym_tvalid, sym_tdata or sym_tlast changed while waiting for sym_tready");

      // The first beat of the field after a held one, and the shift of the case's cycles
      if (next_due && sym_tvalid) begin
        next_due = 1'b0;
        if (cycle != next_expect)
          flag_error($sformatf("the field after held field %0d offered its first sym beat in cycle %0d, expected %0d (its first solve waits for the cycle after the held field's last transfer)",
                               held_fields, cycle - case_start, next_expect - case_start));
        timed = 1'b1;
        shift = cycle - (case_start + longint'(cycle_file[sym_pos]));
      end

      // A slot's first field is held: its first offer is D_1 + 4, and the second field's decision
      // feedback starts at B_2 = max(M_2, D_1)
      held = (field_ends % 2 == 0);
      if (held && sym_tvalid && !held_offered) begin
        held_offered = 1'b1;
        held_offer = cycle;
        held_start = 0;
        held_groups = field_beats(sym_pos) / 44;
        if (timed && cycle != case_start + longint'(cycle_file[sym_pos]) + shift)
          flag_error($sformatf("first sym beat of field %0d offered in cycle %0d, expected %0d", field_ends + 1,
                               cycle - case_start, longint'(cycle_file[sym_pos]) + shift));
      end
      if (held && held_offered && held_start == 0 && field2_end_cycles.size() > field_ends / 2) begin
        held_start = field2_end_cycles[field_ends / 2] + MF_END;
        if (held_offer - FIRST_OFFER > held_start)
          held_start = held_offer - FIRST_OFFER;
      end

      // A transfer
      if (sym_tvalid && sym_tready) begin
        received = {sym_tlast, sym_tdata};
        if (sym_pos >= sym_count) begin
          flag_error($sformatf("unexpected sym beat %h (tlast %b)", sym_tdata, sym_tlast));
        end else begin
          expected = sym_file[sym_pos][64:0];
          if (received != expected)
            flag_error($sformatf("sym beat %0d: expected %h tlast %b, got %h tlast %b (cycle %0d)", sym_pos,
                                 expected[63:0], expected[64], sym_tdata, sym_tlast, cycle - case_start));
          if (!held && timed && cycle != case_start + longint'(cycle_file[sym_pos]) + shift)
            flag_error($sformatf("sym beat %0d transferred in cycle %0d, expected %0d", sym_pos, cycle - case_start,
                                 longint'(cycle_file[sym_pos]) + shift));
          sym_pos++;
        end
        if (held) begin
          if (cycle >= held_start + LOAD_CYCLES && cycle < held_start + FIRST_SOLVE)
            window_beats++;
          if (sym_tlast) begin
            held_fields++;
            held_offered = 1'b0;
            first_solve = (cycle + 1 > held_start + FIRST_SOLVE) ? cycle + 1 : held_start + FIRST_SOLVE;
            next_expect = first_solve + field_cycles(held_groups) - FIRST_SOLVE + FIRST_OFFER;
            next_due = 1'b1;
          end
        end
        if (sym_tlast) begin
          field_ends++;
          $display("  field %0d sent, sym beat %0d, cycle %0d%s", field_ends, sym_pos - 1, cycle - case_start,
                   held ? " (held)" : "");
        end
      end
      waiting = sym_tvalid && !sym_tready;
      waiting_beat = {sym_tlast, sym_tdata};

      // A held field is released in cycle B_2 + 16, when the group pass starts to cancel and feed
      // forward; every other field is taken as soon as it is offered
      if (field_ends % 2 == 0)
        sym_tready <= held_offered && (held_start != 0) && (cycle + 1 >= held_start + LOAD_CYCLES);
      else
        sym_tready <= 1'b1;

      if (prm_done || ant_done || (sym_tvalid && sym_tready))
        deadline = cycle + 20000;
    end
  end

  initial begin : main
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ant_tdata = '0;
    ant_tvalid = 1'b0;
    ant_tlast = 1'b0;
    ant_tuser = '0;
    prm_tdata = '0;
    prm_tvalid = 1'b0;
    prm_tlast = 1'b0;
    sym_tready = 1'b0;
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b1;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    deadline = 0;
    errors = 0;
    failed = 1'b0;
    running = 1'b0;
    prm_pos = 0;
    ant_pos = 0;
    sym_pos = 0;
    case_start = 0;
    field_ends = 0;
    waiting = 1'b0;
    waiting_beat = '0;
    held_offered = 1'b0;
    held_offer = 0;
    held_start = 0;
    held_groups = 0;
    held_fields = 0;
    window_beats = 0;
    next_due = 1'b0;
    next_expect = 0;
    // The first slot after a reset does not wait, so the case's cycles hold until a held field
    // makes a first solve wait
    timed = 1'b1;
    shift = 0;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    $display("corvo_jd_late_tb: case %s, core_clk period %0.3f ns", case_name, period);
    read_case();

    // Power-up reset of both domains, released between edges
    #1.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    deadline = cycle + 20000;
    running = 1'b1;

    wait (sym_pos >= sym_count || failed);
    repeat (50) @(negedge core_clk);

    $display("  %0d of %0d first fields held, %0d of their beats sent while the next field cancelled and fed forward",
             held_fields, slots, window_beats);
    if (held_fields != slots || window_beats == 0 || next_due)
      flag_error($sformatf("late release: %0d of %0d first fields held, %0d beats in the window, next field's first beat still awaited: %0d",
                           held_fields, slots, window_beats, next_due));
    if (prm_pos != prm_count || ant_pos != ant_count)
      flag_error($sformatf("prm %0d of %0d and ant %0d of %0d beats taken", prm_pos, prm_count, ant_pos, ant_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
