// Corvo-JD top-level testbench

`timescale 1ns / 1ps

module corvo_jd_tb;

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

  // Register map
  localparam logic [11:0] ID_ADDR              = 12'h000;
  localparam logic [11:0] CONFIG_ADDR          = 12'h004;
  localparam logic [11:0] CTRL_ADDR            = 12'h008;
  localparam logic [11:0] CMD_ADDR             = 12'h00C;
  localparam logic [11:0] STATUS_ADDR          = 12'h010;
  localparam logic [11:0] EVENTS_ADDR          = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDR      = 12'h018;
  localparam logic [11:0] SLOT_COUNT_ADDR      = 12'h01C;
  localparam logic [11:0] DISCARD_COUNT_ADDR   = 12'h020;
  localparam logic [11:0] PRM_ERROR_COUNT_ADDR = 12'h024;
  localparam logic [11:0] SLOT_CYCLES_ADDR     = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h434A_0001;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [1:0] NO_RESPONSE = 2'b01;

  localparam logic [31:0] SLOT_DONE   = 32'h1;
  localparam logic [31:0] PRM_ERROR   = 32'h2;
  localparam logic [31:0] ANT_DISCARD = 32'h4;
  localparam logic [31:0] ANT_ERROR   = 32'h8;

  localparam logic [31:0] BUSY       = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;

  localparam int MIN_RESET_CYCLES = 16;

  // Case storage
  localparam int PRM_DEPTH = 32768;
  localparam int ANT_DEPTH = 32768;
  localparam int SYM_DEPTH = 8192;
  localparam int CASES     = 4;

  // Run control
  string       test_name;
  int          seed;
  real         period;
  int          errors;
  bit          failed;
  string       phase;
  longint      cycle;
  longint      cfg_cycle;
  longint      deadline;
  logic [31:0] main_random;
  logic [31:0] core_random;

  // Generate cfg_clk in the same time step as every second core_clk rising edge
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

  // Edge counters, read before their update by every process at an edge
  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // A run ends only at the end of the time step, so mark the failure for the main sequence
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (%s, core cycle %0d, %0d errors before)", message, phase, cycle, errors);
    failed = 1'b1;
    $finish;
  endtask

  task automatic flag_error(input string message);
    errors++;
    if (errors <= 25)
      $display("ERROR (%s, core cycle %0d): %s", phase, cycle, message);
    if (errors == 26)
      $display("ERROR: further errors are counted but not printed");
    if (errors >= 500)
      fail("too many errors");
  endtask

  // Count a repeated protocol error once, print its first occurrences and list all counts at the end
  int protocol_counts [string];

  task automatic protocol_error(input string message);
    if (!protocol_counts.exists(message))
      protocol_counts[message] = 0;
    protocol_counts[message]++;
    if (protocol_counts[message] == 1)
      flag_error(message);
    else if (protocol_counts[message] <= 3)
      $display("ERROR (%s, core cycle %0d): %s (again)", phase, cycle, message);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int main_pick(input int range);
    main_random = next_random(main_random);
    return int'(main_random % range);
  endfunction

  task automatic set_deadline(input longint cycles);
    deadline = cycle + cycles;
  endtask

  // Test cases

  logic [35:0]  prm_file   [PRM_DEPTH];
  logic [135:0] ant_file   [ANT_DEPTH];
  logic [67:0]  sym_file   [SYM_DEPTH];
  logic [31:0]  cycle_file [SYM_DEPTH];
  logic [31:0]  meta_file  [16];
  bit           good_header [PRM_DEPTH];

  string       case_name    [CASES];
  int          prm_base     [CASES];
  int          prm_count    [CASES];
  int          ant_base     [CASES];
  int          ant_count    [CASES];
  int          sym_base     [CASES];
  int          sym_count    [CASES];
  logic [31:0] case_meta    [CASES][16];
  int          case_slots   [CASES];
  int          case_rejects [CASES];
  logic [1:0]  case_first_id [CASES];
  logic [1:0]  case_last_id [CASES];
  int          cases_loaded;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Mark the good headers of a case by the parameter block rules
  task automatic parse_blocks(input int index);
    int state;
    int position;
    int words;
    int header;
    logic [31:0] word;
    logic last;
    string groups;

    state = 0;
    position = 0;
    words = 0;
    header = 0;
    groups = "";
    case_slots[index] = 0;
    case_rejects[index] = 0;
    for (int i = prm_base[index]; i < prm_base[index] + prm_count[index]; i++) begin
      good_header[i] = 1'b0;
      word = prm_file[i][31:0];
      last = prm_file[i][32];
      if (state == 0) begin
        if (word[31:24] == 8'hC5 && word[3:0] == 4'h0 && !last) begin
          words = 1 + 532 * (int'(word[21:20]) + 1);
          position = 1;
          header = i;
          state = 1;
        end else begin
          case_rejects[index]++;
          state = last ? 0 : 2;
        end
      end else if (state == 1) begin
        if (position == words - 1) begin
          if (last) begin
            good_header[header] = 1'b1;
            if (case_slots[index] == 0)
              case_first_id[index] = prm_file[header][23:22];
            case_last_id[index] = prm_file[header][23:22];
            case_slots[index]++;
            groups = $sformatf("%s %0d", groups, int'(prm_file[header][21:20]) + 1);
            state = 0;
          end else begin
            case_rejects[index]++;
            state = 2;
          end
        end else if (last) begin
          case_rejects[index]++;
          state = 0;
        end else begin
          position++;
        end
      end else if (last) begin
        state = 0;
      end
    end
    if (state != 0)
      flag_error($sformatf("case %s ends inside a parameter block", case_name[index]));
    $display("  case %s: %0d good blocks (groups:%s), %0d rejected", case_name[index], case_slots[index], groups,
             case_rejects[index]);
    if (case_slots[index] != int'(case_meta[index][4]))
      flag_error($sformatf("case %s: the bench finds %0d good blocks, meta.hex expects %0d slots", case_name[index],
                           case_slots[index], case_meta[index][4]));
    if (case_rejects[index] != int'(case_meta[index][6]))
      flag_error($sformatf("case %s: the bench finds %0d rejected blocks, meta.hex expects %0d", case_name[index],
                           case_rejects[index], case_meta[index][6]));
  endtask

  // Load a case folder behind the cases already loaded
  task automatic load_case(input string name, output int index);
    string folder;
    string files [5];
    int last;

    folder = {"tests/cases/", name, "/"};
    files = '{"meta.hex", "prm.hex", "ant.hex", "sym.hex", "sym_cycle.hex"};
    foreach (files[i])
      if (!file_exists({folder, files[i]}))
        fail($sformatf("missing %s%s; generate the cases with tests/gen_cases.py", folder, files[i]));
    if (cases_loaded == CASES)
      fail("too many cases in one run");
    index = cases_loaded;
    cases_loaded++;
    case_name[index] = name;

    // Read the counts first
    for (int i = 0; i < 16; i++)
      meta_file[i] = '1;
    $readmemh({folder, "meta.hex"}, meta_file);
    for (int i = 0; i < 16; i++)
      case_meta[index][i] = meta_file[i];
    for (int i = 11; i < 16; i++)
      if (meta_file[i] != 32'h0)
        fail($sformatf("%smeta.hex has %0d lines or a nonzero reserved word", folder, i));

    // Place each file after the previous case, with one sentinel word between
    prm_base[index] = (index == 0) ? 0 : prm_base[index - 1] + prm_count[index - 1] + 1;
    ant_base[index] = (index == 0) ? 0 : ant_base[index - 1] + ant_count[index - 1] + 1;
    sym_base[index] = (index == 0) ? 0 : sym_base[index - 1] + sym_count[index - 1] + 1;
    prm_count[index] = int'(meta_file[0]);
    ant_count[index] = int'(meta_file[1]);
    sym_count[index] = int'(meta_file[2]);
    if (prm_base[index] + prm_count[index] + 1 > PRM_DEPTH || ant_base[index] + ant_count[index] + 1 > ANT_DEPTH
        || sym_base[index] + sym_count[index] + 1 > SYM_DEPTH)
      fail($sformatf("case %s does not fit the bench's arrays", name));

    last = prm_base[index] + prm_count[index];
    prm_file[last - 1] = '1;
    prm_file[last] = '1;
    $readmemh({folder, "prm.hex"}, prm_file, prm_base[index]);
    if (prm_file[last - 1] == '1 || prm_file[last] != '1)
      fail($sformatf("%sprm.hex does not hold %0d beats", folder, prm_count[index]));

    last = ant_base[index] + ant_count[index];
    ant_file[last - 1] = '1;
    ant_file[last] = '1;
    $readmemh({folder, "ant.hex"}, ant_file, ant_base[index]);
    if (ant_file[last - 1] == '1 || ant_file[last] != '1)
      fail($sformatf("%sant.hex does not hold %0d beats", folder, ant_count[index]));

    last = sym_base[index] + sym_count[index];
    sym_file[last - 1] = '1;
    sym_file[last] = '1;
    $readmemh({folder, "sym.hex"}, sym_file, sym_base[index]);
    if (sym_file[last - 1] == '1 || sym_file[last] != '1)
      fail($sformatf("%ssym.hex does not hold %0d beats", folder, sym_count[index]));

    cycle_file[last - 1] = '1;
    cycle_file[last] = '1;
    $readmemh({folder, "sym_cycle.hex"}, cycle_file, sym_base[index]);
    if (cycle_file[last - 1] == '1 || cycle_file[last] != '1)
      fail($sformatf("%ssym_cycle.hex does not hold %0d lines", folder, sym_count[index]));

    $display("  case %s: %0d prm beats, %0d ant beats, %0d sym beats, LANES %0d", name, prm_count[index],
             ant_count[index], sym_count[index], meta_file[3]);
    parse_blocks(index);
  endtask

  // Index of the sym beat that follows the first slots of a case
  function automatic int beats_of_slots(input int index, input int slots);
    int ends;
    ends = 0;
    for (int i = 0; i < sym_count[index]; i++)
      if (sym_file[sym_base[index] + i][64]) begin
        ends++;
        if (ends == 2 * slots)
          return i + 1;
      end
    return sym_count[index];
  endfunction

  // Core side: prm and ant sources, sym sink and the stream checks

  // prm source
  bit          prm_enable;
  bit          prm_restart;
  bit          prm_stall;
  bit          prm_from_inject;
  int          prm_case;
  int          prm_pos;
  int          prm_end;
  int          prm_gap;
  logic [1:0]  prm_xor;
  logic [32:0] inject_words [$];
  bit          inject_causes [$];
  longint      inject_first;
  longint      inject_last;
  int          inject_transfers;

  // ant source
  bit          ant_enable;
  bit          ant_restart;
  bit          ant_stall;
  int          ant_pos;
  int          ant_end;
  int          ant_gap;
  logic [1:0]  ant_xor;

  // sym sink
  int          sink_case;
  int          sym_pos;
  int          sym_end;
  bit          sym_stall;
  int          sym_gap;
  bit          check_cycles;
  bit          case_started [CASES];
  longint      case_start [CASES];
  bit          hold_pending;
  logic [64:0] hold_value;
  int          sym_mismatches;

  // slot accounting
  longint      header_cycles [$];
  logic [1:0]  last_header_id;
  int          field_ends;
  int          slots_done;
  longint      last_slot_cycles;
  longint      max_slot_cycles;
  longint      last_beat_cycle;
  int          stall_beats;

  // core reset tracking
  bit          core_reset_active;
  bit          reset_settled;
  int          core_release_edges;
  bit          expect_prm_at_fourth;

  // interrupt causes seen on the core side
  bit          irq_on_slot_done;
  int          irq_causes;

  always @(posedge core_clk) begin : core_side
    bit prm_done;
    bit ant_done;
    bit presenting;
    logic [35:0] prm_word;
    logic [31:0] prm_data;
    logic [135:0] ant_word;
    logic [67:0] expected;
    logic [64:0] received;
    longint relative;
    longint start;
    int beat;

    if (cycle >= deadline)
      fail($sformatf("watchdog: no progress (prm %0d/%0d, ant %0d/%0d, sym %0d/%0d)", prm_pos, prm_end, ant_pos,
                     ant_end, sym_pos, sym_end));

    // Check the stream ports around a core reset
    if (core_reset_active && reset_settled) begin
      if (prm_tready || ant_tready || sym_tvalid)
        flag_error($sformatf("prm_tready %b, ant_tready %b, sym_tvalid %b during the core reset", prm_tready,
                             ant_tready, sym_tvalid));
    end else if (core_release_edges < 3 || expect_prm_at_fourth) begin
      core_release_edges++;
      if (core_release_edges <= 3 && (prm_tready || ant_tready || sym_tvalid))
        flag_error($sformatf("prm_tready %b, ant_tready %b, sym_tvalid %b at core_clk edge %0d after the release",
                             prm_tready, ant_tready, sym_tvalid, core_release_edges));

      // Find the edge that takes the prm beat offered from the first cycle after the release. The loader
      // waits for a header from the third edge, so prm_tready is first seen high at the fourth.
      if (expect_prm_at_fourth && prm_tvalid && prm_tready) begin
        expect_prm_at_fourth = 1'b0;
        if (core_release_edges == 4)
          $display("  prm beat offered from the first cycle after the release, accepted at the fourth core_clk edge");
        else
          flag_error($sformatf("prm beat offered from the first cycle after the release accepted at core_clk edge %0d, expected the fourth",
                               core_release_edges));
      end else if (expect_prm_at_fourth && core_release_edges >= 8) begin
        expect_prm_at_fourth = 1'b0;
        flag_error("prm beat offered from the first cycle after the release not accepted within eight core_clk edges");
      end
    end

    // Take a prm transfer
    prm_done = prm_tvalid && prm_tready;
    if (prm_done && prm_restart)
      flag_error("prm beat transferred while the bench switched streams");
    if (prm_done && !prm_restart) begin
      if (prm_from_inject) begin
        if (inject_transfers == 0)
          inject_first = cycle;
        inject_last = cycle;
        inject_transfers++;
        if (inject_causes.pop_front())
          irq_causes <= irq_causes + 1;
        void'(inject_words.pop_front());
      end else begin
        if (!case_started[prm_case]) begin
          case_started[prm_case] = 1'b1;
          case_start[prm_case] = cycle;
        end
        if (good_header[prm_pos]) begin
          header_cycles.push_back(cycle);
          last_header_id = prm_file[prm_pos][23:22] ^ prm_xor;
        end
        prm_pos++;
      end
    end

    // Offer the next prm beat, keeping a beat until it is taken
    presenting = prm_tvalid && !prm_done && !prm_restart;
    prm_restart = 1'b0;
    if (!presenting) begin
      prm_tvalid <= 1'b0;
      core_random = next_random(core_random);
      if (prm_gap > 0) begin
        prm_gap--;
      end else if (prm_stall && core_random[2:0] == 3'd0 && (inject_words.size() > 0 || prm_pos < prm_end)) begin
        prm_gap = (core_random[15:8] == 8'd0) ? 20 + int'(core_random[23:16]) : int'(core_random[18:16]);
      end else if (inject_words.size() > 0) begin
        prm_tdata <= inject_words[0][31:0];
        prm_tlast <= inject_words[0][32];
        prm_tvalid <= 1'b1;
        prm_from_inject = 1'b1;
      end else if (prm_enable && prm_pos < prm_end) begin
        prm_word = prm_file[prm_pos];
        prm_data = prm_word[31:0];
        if (good_header[prm_pos])
          prm_data[23:22] = prm_data[23:22] ^ prm_xor;
        prm_tdata <= prm_data;
        prm_tlast <= prm_word[32];
        prm_tvalid <= 1'b1;
        prm_from_inject = 1'b0;
      end
    end

    // Take an ant transfer and offer the next beat
    ant_done = ant_tvalid && ant_tready;
    if (ant_done && ant_restart)
      flag_error("ant beat transferred while the bench switched streams");
    if (ant_done && !ant_restart)
      ant_pos++;
    presenting = ant_tvalid && !ant_done && !ant_restart;
    ant_restart = 1'b0;
    if (!presenting) begin
      ant_tvalid <= 1'b0;
      core_random = next_random(core_random);
      if (ant_gap > 0) begin
        ant_gap--;
      end else if (ant_stall && core_random[2:0] == 3'd0 && ant_pos < ant_end) begin
        ant_gap = (core_random[15:8] < 8'd2) ? 40 + int'(core_random[23:16]) : int'(core_random[19:16]);
      end else if (ant_enable && ant_pos < ant_end) begin
        ant_word = ant_file[ant_pos];
        ant_tdata <= ant_word[127:0];
        ant_tuser <= {ant_word[132:131] ^ ant_xor, ant_word[130:128]};
        ant_tlast <= ant_word[133];
        ant_tvalid <= 1'b1;
      end
    end

    // Check a sym transfer against the case
    if (sym_tvalid && sym_tready) begin
      received = {sym_tlast, sym_tdata};
      if (core_reset_active && reset_settled) begin
        flag_error("sym beat transferred during the core reset");
      end else if (sym_pos >= sym_end) begin
        flag_error($sformatf("unexpected sym beat %h (tlast %b)", sym_tdata, sym_tlast));
      end else begin
        expected = sym_file[sym_pos];
        beat = sym_pos - sym_base[sink_case];
        relative = cycle - case_start[sink_case];
        if (received != expected[64:0]) begin
          sym_mismatches++;
          flag_error($sformatf("case %s sym beat %0d: expected %h tlast %b, got %h tlast %b (cycle %0d)",
                               case_name[sink_case], beat, expected[63:0], expected[64], sym_tdata, sym_tlast,
                               relative));
        end
        if (check_cycles && relative != longint'(cycle_file[sym_pos]))
          flag_error($sformatf("case %s sym beat %0d transferred in cycle %0d, expected cycle %0d",
                               case_name[sink_case], beat, relative, cycle_file[sym_pos]));
        last_beat_cycle = relative;
        sym_pos++;

        // Close a field and, every second field, a slot
        if (sym_tlast) begin
          field_ends++;
          $display("  field %0d of case %s sent, beat %0d, cycle %0d", field_ends, case_name[sink_case], beat,
                   relative);
          if (field_ends % 2 == 0) begin
            if (header_cycles.size() == 0) begin
              flag_error("slot completed without an accepted header");
            end else begin
              start = header_cycles.pop_front();
              last_slot_cycles = cycle - start + 1;
              if (last_slot_cycles > max_slot_cycles)
                max_slot_cycles = last_slot_cycles;
              $display("  slot %0d of case %s complete in %0d cycles", slots_done + 1, case_name[sink_case],
                       last_slot_cycles);
            end
            slots_done++;
            if (irq_on_slot_done)
              irq_causes <= irq_causes + 1;
          end
        end

        // Hold back the sink for a long time once a field, so that the next field waits for it
        if (sym_stall && (beat % 44) == 9) begin
          core_random = next_random(core_random);
          if (core_random[0])
            sym_gap = 300 + int'(core_random[11:1]) % 1200;
          stall_beats++;
        end
      end
    end

    // Check that a waiting sym beat is held
    if (hold_pending && !core_reset_active) begin
      if (!sym_tvalid)
        flag_error("sym_tvalid fell before the beat was transferred");
      else if ({sym_tlast, sym_tdata} != hold_value)
        flag_error("sym_tdata or sym_tlast changed while waiting for sym_tready");
    end
    hold_pending = sym_tvalid && !sym_tready && !core_reset_active;
    hold_value = {sym_tlast, sym_tdata};

    // Drive sym_tready
    if (sym_stall) begin
      core_random = next_random(core_random);
      if (sym_gap == 0) begin
        if (core_random[5:0] == 6'd0)
          sym_gap = 1 + int'(core_random[12:8]);
        else if (core_random[1:0] == 2'd0)
          sym_gap = 1;
      end
      if (sym_gap > 0) begin
        sym_gap--;
        sym_tready <= 1'b0;
      end else begin
        sym_tready <= 1'b1;
      end
    end else begin
      sym_tready <= 1'b1;
    end
  end

  // Configuration side: AXI4-Lite protocol checks and interrupt latency

  bit          cfg_reset_active;
  int          cfg_release_edges;
  bit          cfg_abort;
  bit          write_due;
  bit          write_waiting;
  bit          write_outstanding;
  bit          response_held;
  logic [1:0]  held_bresp;
  bit          read_due;
  bit          read_outstanding;
  bit          data_held;
  logic [33:0] held_read;
  bit          irq_watch;
  int          irq_seen;
  int          irq_wait;
  int          irq_latency;

  always @(posedge cfg_clk) begin : cfg_side
    bit write_taken;
    bit address_taken;
    bit read_taken;

    if (cfg_reset_active || cfg_release_edges < 2) begin
      if (cfg_reset_active) begin
        if (reset_settled && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid || cfg_irq))
          protocol_error("AXI4-Lite ready, valid or cfg_irq high during the cfg reset");
      end else begin
        cfg_release_edges++;
        if (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid)
          protocol_error($sformatf("AXI4-Lite ready or valid high at cfg_clk edge %0d after the release",
                               cfg_release_edges));
      end
      write_due = 1'b0;
      write_waiting = 1'b0;
      write_outstanding = 1'b0;
      response_held = 1'b0;
      read_due = 1'b0;
      read_outstanding = 1'b0;
      data_held = 1'b0;
      irq_seen = irq_causes;
      irq_wait = 0;
    end else begin

      // Check the write channels
      address_taken = cfg_awvalid && cfg_awready;
      write_taken = cfg_wvalid && cfg_wready;
      if (cfg_awready != cfg_wready)
        protocol_error($sformatf("cfg_awready %b and cfg_wready %b differ", cfg_awready, cfg_wready));
      if (address_taken != write_taken)
        protocol_error("write address and write data accepted in different cycles");
      if (write_due && !cfg_bvalid)
        protocol_error("no write response in the cycle after the write was accepted");
      if (cfg_bvalid && !write_outstanding)
        protocol_error("write response without a write");
      if (response_held && (!cfg_bvalid || cfg_bresp != held_bresp))
        protocol_error("write response not held until cfg_bready");
      if (address_taken && cfg_bvalid)
        protocol_error("write accepted while a write response is pending");
      if (write_waiting && cfg_awvalid && cfg_wvalid && !address_taken)
        protocol_error("write not accepted in the cycle after it was offered with no response pending");
      if (address_taken && !write_waiting)
        protocol_error("write accepted in the cycle in which it was first offered");
      write_waiting = cfg_awvalid && cfg_wvalid && !cfg_bvalid && !write_outstanding && !address_taken;
      if (cfg_bvalid && cfg_bready)
        write_outstanding = 1'b0;
      if (address_taken)
        write_outstanding = 1'b1;
      write_due = address_taken;
      response_held = cfg_bvalid && !cfg_bready;
      held_bresp = cfg_bresp;

      // Check the read channels
      read_taken = cfg_arvalid && cfg_arready;
      if (read_due && !cfg_rvalid)
        protocol_error("no read data in the cycle after the read was accepted");
      if (cfg_rvalid && !read_outstanding)
        protocol_error("read data without a read");
      if (data_held && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != held_read))
        protocol_error("read data not held until cfg_rready");
      if (read_taken && cfg_rvalid)
        protocol_error("read accepted while read data are pending");
      if (cfg_arvalid && !cfg_rvalid && !read_outstanding && !read_taken)
        protocol_error("read not accepted although no data are pending");
      if (cfg_rvalid && cfg_rready)
        read_outstanding = 1'b0;
      if (read_taken)
        read_outstanding = 1'b1;
      read_due = read_taken;
      data_held = cfg_rvalid && !cfg_rready;
      held_read = {cfg_rresp, cfg_rdata};

      // Measure the edges from an event's cause to cfg_irq
      if (irq_watch && irq_causes != irq_seen) begin
        irq_wait++;
        if (cfg_irq) begin
          irq_latency = irq_wait;
          $display("  cfg_irq seen at the cfg_clk edge %0d after the event's cause", irq_wait);
          irq_seen = irq_causes;
          irq_wait = 0;
        end else if (irq_wait > 5) begin
          protocol_error("cfg_irq not high within four cfg_clk cycles of the event's cause");
          irq_seen = irq_causes;
          irq_wait = 0;
        end
      end else if (!irq_watch) begin
        irq_seen = irq_causes;
        irq_wait = 0;
      end
    end
  end

  // AXI4-Lite master

  // The master samples at a cfg_clk edge and drives a tenth of a period later. Verilator applies a
  // task's nonblocking assignments before the clocked logic of the same edge, so a drive on the edge
  // would be seen one cycle early.

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input int address_delay, input int data_delay, input int ready_delay,
                           output logic [1:0] response, output longint accepted);
    int count;
    bit address_done;
    bit data_done;

    response = NO_RESPONSE;
    accepted = -1;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    #(period * 0.1);
    while (!(address_done && data_done)) begin
      if (!address_done && count == address_delay) begin
        cfg_awaddr <= address;
        cfg_awvalid <= 1'b1;
      end
      if (!data_done && count == data_delay) begin
        cfg_wdata <= data;
        cfg_wstrb <= strobes;
        cfg_wvalid <= 1'b1;
      end
      @(posedge cfg_clk);
      if (cfg_abort) begin
        cfg_awvalid <= 1'b0;
        cfg_wvalid <= 1'b0;
        return;
      end
      if (cfg_awvalid && cfg_awready) begin
        address_done = 1'b1;
        accepted = cfg_cycle;
      end
      if (cfg_wvalid && cfg_wready)
        data_done = 1'b1;
      #(period * 0.1);
      if (address_done)
        cfg_awvalid <= 1'b0;
      if (data_done)
        cfg_wvalid <= 1'b0;
      count++;
      if (count > 200)
        fail($sformatf("write to 0x%03h not accepted", address));
    end

    count = 0;
    if (ready_delay == 0)
      cfg_bready <= 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (cfg_abort) begin
        cfg_bready <= 1'b0;
        return;
      end
      if (cfg_bvalid && cfg_bready) begin
        response = cfg_bresp;
        #(period * 0.1);
        cfg_bready <= 1'b0;
        break;
      end
      count++;
      #(period * 0.1);
      if (count == ready_delay)
        cfg_bready <= 1'b1;
      if (count > 200)
        fail($sformatf("no response to the write to 0x%03h", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                          output logic [1:0] response, output longint accepted);
    int count;

    data = 32'h0;
    response = NO_RESPONSE;
    accepted = -1;
    #(period * 0.1);
    cfg_araddr <= address;
    cfg_arvalid <= 1'b1;
    count = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_abort) begin
        cfg_arvalid <= 1'b0;
        return;
      end
      if (cfg_arvalid && cfg_arready) begin
        accepted = cfg_cycle;
        #(period * 0.1);
        cfg_arvalid <= 1'b0;
        break;
      end
      count++;
      if (count > 200)
        fail($sformatf("read of 0x%03h not accepted", address));
    end

    count = 0;
    if (ready_delay == 0)
      cfg_rready <= 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (cfg_abort) begin
        cfg_rready <= 1'b0;
        return;
      end
      if (cfg_rvalid && cfg_rready) begin
        data = cfg_rdata;
        response = cfg_rresp;
        #(period * 0.1);
        cfg_rready <= 1'b0;
        break;
      end
      count++;
      #(period * 0.1);
      if (count == ready_delay)
        cfg_rready <= 1'b1;
      if (count > 200)
        fail($sformatf("no data for the read of 0x%03h", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input logic [1:0] expected);
    logic [1:0] response;
    longint accepted;
    axi_write(address, data, strobes, 0, 0, 0, response, accepted);
    if (response != expected)
      flag_error($sformatf("write of %h to 0x%03h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint accepted;
    axi_read(address, 0, data, response, accepted);
    if (response != OKAY)
      flag_error($sformatf("read of 0x%03h: response %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      flag_error($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic wait_cfg(input int edges);
    repeat (edges) @(posedge cfg_clk);
  endtask

  task automatic wait_core(input int edges);
    repeat (edges) @(negedge core_clk);
  endtask

  // Resets

  longint core_assert_mark;
  longint core_release_mark;

  // Tell whether an AXI4-Lite transfer at a cfg_clk edge sees the core in reset
  function automatic bit core_reset_seen(input longint taken);
    if (core_assert_mark < 0)
      return 1'b0;
    if (taken < core_assert_mark + 2)
      return 1'b0;
    if (core_release_mark > core_assert_mark && taken >= core_release_mark + 2)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic assert_resets(input bit core_domain, input bit cfg_domain);
    if (core_domain) begin
      core_rst_n = 1'b0;
      core_reset_active = 1'b1;
      core_assert_mark = cfg_cycle;
      core_release_mark = -1;
    end
    if (cfg_domain) begin
      cfg_rst_n = 1'b0;
      cfg_reset_active = 1'b1;
      cfg_abort = 1'b1;
      cfg_awvalid <= 1'b0;
      cfg_wvalid <= 1'b0;
      cfg_bready <= 1'b0;
      cfg_arvalid <= 1'b0;
      cfg_rready <= 1'b0;
    end

    // Check that the outputs fall at once
    #0.001;
    if (core_domain && (prm_tready || ant_tready || sym_tvalid))
      flag_error("prm_tready, ant_tready or sym_tvalid did not fall at the core reset's assertion");
    if (cfg_domain && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid || cfg_irq))
      flag_error("an AXI4-Lite ready or valid output or cfg_irq did not fall at the cfg reset's assertion");
  endtask

  task automatic release_resets(input bit core_domain, input bit cfg_domain);
    if (core_domain) begin
      core_rst_n = 1'b1;
      core_reset_active = 1'b0;
      core_release_edges = 0;
      core_release_mark = cfg_cycle;
    end
    if (cfg_domain) begin
      cfg_rst_n = 1'b1;
      cfg_reset_active = 1'b0;
      cfg_release_edges = 0;
      cfg_abort = 1'b0;
    end
  endtask

  // Assert both resets after time zero so that the asynchronous clear has an edge
  task automatic power_up();
    phase = "power-up reset";
    $display("%s", phase);
    #1.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_active = 1'b1;
    cfg_reset_active = 1'b1;

    // Judge the outputs only once the reset has met a clock edge, since the power-up state is random
    repeat (2) @(negedge core_clk);
    reset_settled = 1'b1;
    repeat (MIN_RESET_CYCLES + 2) @(negedge core_clk);
    release_resets(1'b1, 1'b1);
    core_assert_mark = -1;
    wait_core(4);
  endtask

  // Case runs

  task automatic stop_streams();
    @(negedge core_clk);
    if (ant_pos < ant_end)
      $display("  note: %0d ant beats of the case were never accepted", ant_end - ant_pos);
    prm_enable = 1'b0;
    ant_enable = 1'b0;
    prm_restart = 1'b1;
    ant_restart = 1'b1;
    prm_pos = prm_end;
    ant_pos = ant_end;
  endtask

  // Point the sources and the sink at a case, at a negedge or during a reset
  task automatic point_streams(input int index, input logic [1:0] slot_xor, input bit stall);
    prm_case = index;
    prm_pos = prm_base[index];
    prm_end = prm_base[index] + prm_count[index];
    prm_xor = slot_xor;
    prm_stall = stall;
    prm_gap = 0;
    prm_enable = 1'b1;
    prm_restart = 1'b1;
    ant_pos = ant_base[index];
    ant_end = ant_base[index] + ant_count[index];
    ant_xor = slot_xor;
    ant_stall = stall;
    ant_gap = 0;
    ant_enable = 1'b1;
    ant_restart = 1'b1;
    sink_case = index;
    sym_pos = sym_base[index];
    sym_end = sym_base[index] + sym_count[index];
    sym_stall = stall;
    sym_gap = 0;
    check_cycles = !stall;
    case_started[index] = 1'b0;
    header_cycles.delete();
    field_ends = 0;
    slots_done = 0;
    last_slot_cycles = 0;
    max_slot_cycles = 0;
    last_beat_cycle = 0;
    hold_pending = 1'b0;
  endtask

  task automatic start_case(input int index, input logic [1:0] slot_xor, input bit stall);
    @(negedge core_clk);
    point_streams(index, slot_xor, stall);
  endtask

  task automatic wait_case_done(input int index, input longint limit);
    set_deadline(limit);
    while (sym_pos < sym_end || prm_pos < prm_end)
      @(negedge core_clk);
    set_deadline(2000);
    wait_core(64);
    stop_streams();
  endtask

  // Read CONFIG and compare LANES with the case
  task automatic check_lanes(input int index, input bit figure);
    logic [31:0] value;
    read_register(CONFIG_ADDR, value);
    if (figure)
      $display("FIGURE lanes %0d", value[3:0]);
    if (value[3:0] != case_meta[index][3][3:0])
      fail($sformatf("the design has LANES %0d but tests/cases/%s was generated for LANES %0d; regenerate the cases with tests/gen_cases.py --lanes %0d",
                     value[3:0], case_name[index], case_meta[index][3], value[3:0]));
  endtask

  // Compare the counters and events with the case's expectations after a run from reset
  task automatic check_case_registers(input int index, input bit stall);
    logic [31:0] value;
    logic [31:0] measured;

    phase = {"registers after case ", case_name[index]};
    expect_register(SLOT_COUNT_ADDR, case_meta[index][4] & 32'hFFFF, "SLOT_COUNT");
    expect_register(DISCARD_COUNT_ADDR, case_meta[index][5], "DISCARD_COUNT");
    expect_register(PRM_ERROR_COUNT_ADDR, case_meta[index][6], "PRM_ERROR_COUNT");
    measured = (last_slot_cycles > 65535) ? 32'hFFFF : 32'(last_slot_cycles);
    read_register(SLOT_CYCLES_ADDR, value);
    if (value != measured)
      flag_error($sformatf("SLOT_CYCLES reads %0d, the bench measured %0d for the last slot", value, measured));
    if (!stall && value != case_meta[index][7])
      flag_error($sformatf("SLOT_CYCLES reads %0d, meta.hex expects %0d", value, case_meta[index][7]));
    expect_register(EVENTS_ADDR, case_meta[index][9], "EVENTS");
    read_register(STATUS_ADDR, value);
    if (value[1:0] != 2'b00)
      flag_error($sformatf("STATUS reads %h after the case, BUSY and CORE_RESET must be 0", value));
    if (case_slots[index] > 0 && value[5:4] != last_header_id)
      flag_error($sformatf("STATUS slot identifier %0d, last accepted header had %0d", value[5:4], last_header_id));
    if (slots_done != int'(case_meta[index][4]))
      flag_error($sformatf("%0d slots completed on sym, expected %0d", slots_done, case_meta[index][4]));
    if (!stall && last_beat_cycle != longint'(case_meta[index][10]))
      flag_error($sformatf("last sym beat in cycle %0d, meta.hex expects %0d", last_beat_cycle,
                           case_meta[index][10]));
    if (!stall && max_slot_cycles != longint'(case_meta[index][8]))
      flag_error($sformatf("largest slot took %0d cycles, meta.hex expects %0d", max_slot_cycles,
                           case_meta[index][8]));
  endtask

  task automatic run_plain_case(input string name, input bit figures);
    int index;
    logic [31:0] value;

    power_up();
    phase = {"load ", name};
    load_case(name, index);
    check_lanes(index, figures);
    if (figures) begin
      write_register(IRQ_ENABLE_ADDR, SLOT_DONE, 4'hF, OKAY);
      irq_on_slot_done = 1'b1;
      irq_watch = 1'b1;
    end

    phase = {"case ", name};
    $display("%s: streams never stall, every sym beat checked with its cycle", phase);
    start_case(index, 2'b00, 1'b0);

    // Check BUSY and the slot identifier while the first slot runs
    set_deadline(longint'(case_meta[index][10]) + 20000);
    while (sym_pos == sym_end - sym_count[index] && sym_pos < sym_end)
      @(negedge core_clk);
    read_register(STATUS_ADDR, value);
    if (value[0] != 1'b1 || value[5:4] != case_first_id[index])
      flag_error($sformatf("STATUS reads %h during the first slot, expected BUSY and slot identifier %0d", value,
                           case_first_id[index]));

    wait_case_done(index, longint'(case_meta[index][10]) + 20000);
    if (figures && irq_latency == 0)
      flag_error("cfg_irq never rose for SLOT_DONE");
    check_case_registers(index, 1'b0);
    if (figures)
      $display("FIGURE slot_cycles %0d", max_slot_cycles);
  endtask

  // Tests

  task automatic test_workload();
    run_plain_case("workload", 1'b1);
  endtask

  task automatic test_stalls();
    int index;
    string name;

    name = (seed % 2 == 1) ? "workload" : "partial";
    power_up();
    phase = {"load ", name};
    load_case(name, index);
    check_lanes(index, 1'b0);
    phase = {"stalls on ", name};
    $display("%s: random gaps on prm and ant, random back-pressure on sym, seed %0d", phase, seed);
    start_case(index, 2'b00, 1'b1);
    wait_case_done(index, 4 * longint'(case_meta[index][10]) + 50000);
    $display("  %0d long sym back-pressure periods, slot cycles with stalls up to %0d", stall_beats, max_slot_cycles);
    check_case_registers(index, 1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] read_response;
    longint write_edge;
    longint read_edge;
    longint response_edge;
    logic [11:0] read_only [7];
    logic [11:0] unmapped [5];
    int latency;
    int same_cycle;

    power_up();

    phase = "registers: reset values";
    $display("%s", phase);
    expect_register(ID_ADDR, ID_VALUE, "ID");
    expect_register(12'h003, ID_VALUE, "ID at byte address 0x003");
    read_register(CONFIG_ADDR, value);
    if (!(value[3:0] inside {4'd6, 4'd7, 4'd8, 4'd10, 4'd12}) || value[8] != 1'b0 || (value & ~32'h10F) != 0)
      flag_error($sformatf("CONFIG reads %h", value));
    expect_register(CTRL_ADDR, 0, "CTRL");
    expect_register(CMD_ADDR, 0, "CMD");
    expect_register(STATUS_ADDR, 0, "STATUS");
    expect_register(EVENTS_ADDR, 0, "EVENTS");
    expect_register(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE");
    expect_register(SLOT_COUNT_ADDR, 0, "SLOT_COUNT");
    expect_register(DISCARD_COUNT_ADDR, 0, "DISCARD_COUNT");
    expect_register(PRM_ERROR_COUNT_ADDR, 0, "PRM_ERROR_COUNT");
    expect_register(SLOT_CYCLES_ADDR, 0, "SLOT_CYCLES");
    if (cfg_irq)
      flag_error("cfg_irq high after reset");

    phase = "registers: CTRL and IRQ_ENABLE";
    $display("%s", phase);
    write_register(CTRL_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(CTRL_ADDR, 0, "CTRL after writing ones (DAMP reserved in the base revision)");
    write_register(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(IRQ_ENABLE_ADDR, 32'hF, "IRQ_ENABLE after writing ones");
    write_register(IRQ_ENABLE_ADDR, 32'h0, 4'h0, OKAY);
    expect_register(IRQ_ENABLE_ADDR, 32'hF, "IRQ_ENABLE after a write with no strobe");
    write_register(IRQ_ENABLE_ADDR, 32'h0, 4'hE, OKAY);
    expect_register(IRQ_ENABLE_ADDR, 32'hF, "IRQ_ENABLE after a write without the strobe of byte 0");
    write_register(12'h01B, 32'h5, 4'h1, OKAY);
    expect_register(IRQ_ENABLE_ADDR, 32'h5, "IRQ_ENABLE after a write to byte address 0x01B");
    write_register(IRQ_ENABLE_ADDR, 32'h0, 4'h1, OKAY);
    expect_register(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after writing 0");

    phase = "registers: read-only registers";
    $display("%s", phase);
    read_only = '{ID_ADDR, CONFIG_ADDR, STATUS_ADDR, SLOT_COUNT_ADDR, DISCARD_COUNT_ADDR, PRM_ERROR_COUNT_ADDR,
                  SLOT_CYCLES_ADDR};
    read_register(CONFIG_ADDR, old_value);
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    expect_register(CONFIG_ADDR, old_value, "CONFIG after a write");
    expect_register(STATUS_ADDR, 0, "STATUS after a write");
    expect_register(SLOT_COUNT_ADDR, 0, "SLOT_COUNT after a write");
    expect_register(DISCARD_COUNT_ADDR, 0, "DISCARD_COUNT after a write");
    expect_register(PRM_ERROR_COUNT_ADDR, 0, "PRM_ERROR_COUNT after a write");
    expect_register(SLOT_CYCLES_ADDR, 0, "SLOT_CYCLES after a write");
    expect_register(EVENTS_ADDR, 0, "EVENTS after writes elsewhere");

    phase = "registers: addresses above 0x028";
    $display("%s", phase);
    unmapped = '{12'h02C, 12'h030, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], 0, value, response, read_edge);
      if (response != DECERR || value != 0)
        flag_error($sformatf("read of 0x%03h: response %b data %h, expected DECERR and 0", unmapped[i], response,
                             value));
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    expect_register(CTRL_ADDR, 0, "CTRL after unmapped writes");
    expect_register(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE after unmapped writes");
    expect_register(EVENTS_ADDR, 0, "EVENTS after unmapped writes");

    // Send five blocks to be rejected: bad SYNC, reserved bits, bad SYNC with words to drop, short, header with tlast
    phase = "registers: rejected parameter blocks";
    $display("%s", phase);
    @(negedge core_clk);
    inject_transfers = 0;
    inject_words = '{33'h1_0000_0000, 33'h1_C500_0001, 33'h0_1234_5678, 33'h0_0000_0000, 33'h1_0000_0000,
                     33'h0_C540_0000, 33'h0_0000_0001, 33'h0_0000_0002, 33'h1_0000_0003, 33'h1_C580_0000};
    inject_causes = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    set_deadline(200);
    while (inject_words.size() > 0)
      @(negedge core_clk);
    if (inject_last - inject_first != 9)
      flag_error($sformatf("ten prm words took %0d cycles, the loader must take one per cycle",
                           inject_last - inject_first + 1));
    set_deadline(100000);
    wait_cfg(8);
    expect_register(PRM_ERROR_COUNT_ADDR, 5, "PRM_ERROR_COUNT after five rejected blocks");
    expect_register(EVENTS_ADDR, PRM_ERROR, "EVENTS after rejected blocks");
    read_register(STATUS_ADDR, value);
    if (value[1:0] != 2'b00)
      flag_error($sformatf("STATUS reads %h after rejected blocks, BUSY and CORE_RESET must be 0", value));
    if (cfg_irq)
      flag_error("cfg_irq high with IRQ_ENABLE clear");

    phase = "registers: EVENTS and cfg_irq";
    $display("%s", phase);
    write_register(IRQ_ENABLE_ADDR, PRM_ERROR, 4'hF, OKAY);
    wait_cfg(2);
    if (!cfg_irq)
      flag_error("cfg_irq low with PRM_ERROR set and enabled");
    write_register(IRQ_ENABLE_ADDR, SLOT_DONE | ANT_DISCARD | ANT_ERROR, 4'hF, OKAY);
    wait_cfg(2);
    if (cfg_irq)
      flag_error("cfg_irq high with PRM_ERROR disabled");
    write_register(IRQ_ENABLE_ADDR, 32'hF, 4'hF, OKAY);
    write_register(EVENTS_ADDR, PRM_ERROR, 4'h0, OKAY);
    expect_register(EVENTS_ADDR, PRM_ERROR, "EVENTS after a write of 1 with no strobe");
    write_register(EVENTS_ADDR, ~PRM_ERROR, 4'hF, OKAY);
    expect_register(EVENTS_ADDR, PRM_ERROR, "EVENTS after writing 1 to the other bits");
    if (!cfg_irq)
      flag_error("cfg_irq low with PRM_ERROR set and enabled");
    write_register(EVENTS_ADDR, PRM_ERROR, 4'h1, OKAY);
    expect_register(EVENTS_ADDR, 0, "EVENTS after writing 1 to PRM_ERROR");
    wait_cfg(1);
    if (cfg_irq)
      flag_error("cfg_irq high after EVENTS was cleared");

    // Time the interrupt from a rejected header
    irq_watch = 1'b1;
    irq_latency = 0;
    @(negedge core_clk);
    inject_words.push_back(33'h1_0000_0000);
    inject_causes.push_back(1'b1);
    wait_cfg(10);
    if (irq_latency == 0)
      flag_error("cfg_irq did not rise after a rejected block");
    irq_watch = 1'b0;
    expect_register(EVENTS_ADDR, PRM_ERROR, "EVENTS after the timed rejected block");
    expect_register(PRM_ERROR_COUNT_ADDR, 6, "PRM_ERROR_COUNT after six rejected blocks");

    phase = "registers: CMD.CLEAR_COUNTS";
    $display("%s", phase);
    write_register(CMD_ADDR, 32'h1, 4'h0, OKAY);
    wait_cfg(16);
    expect_register(PRM_ERROR_COUNT_ADDR, 6, "PRM_ERROR_COUNT after CLEAR_COUNTS with no strobe");
    write_register(CMD_ADDR, 32'h0, 4'hF, OKAY);
    wait_cfg(16);
    expect_register(PRM_ERROR_COUNT_ADDR, 6, "PRM_ERROR_COUNT after a write of 0 to CMD");
    write_register(CMD_ADDR, 32'h1, 4'h1, OKAY);
    latency = 0;
    do begin
      read_register(PRM_ERROR_COUNT_ADDR, value);
      latency++;
    end while (value != 0 && latency < 8);
    if (value != 0)
      flag_error("PRM_ERROR_COUNT not cleared by CLEAR_COUNTS");
    else
      $display("  CLEAR_COUNTS seen by read %0d after the write", latency);
    expect_register(CMD_ADDR, 0, "CMD");
    expect_register(EVENTS_ADDR, PRM_ERROR, "EVENTS after CLEAR_COUNTS");
    @(negedge core_clk);
    inject_words.push_back(33'h1_0000_0000);
    inject_causes.push_back(1'b0);
    wait_cfg(32);
    expect_register(PRM_ERROR_COUNT_ADDR, 1, "PRM_ERROR_COUNT one rejected block after CLEAR_COUNTS");

    phase = "registers: read and write of one register in one cycle";
    $display("%s", phase);
    // Offer the read with the write, then one and two cycles later, and check every read accepted with the write
    same_cycle = 0;
    for (int delay = 0; delay < 3; delay++) begin
      write_register(IRQ_ENABLE_ADDR, 32'h3, 4'hF, OKAY);
      @(posedge cfg_clk);
      fork
        axi_write(IRQ_ENABLE_ADDR, 32'hC, 4'hF, 0, 0, 0, response, write_edge);
        begin
          wait_cfg(delay);
          axi_read(IRQ_ENABLE_ADDR, 0, value, read_response, read_edge);
        end
      join
      if (delay == 0 && read_edge != write_edge - 1)
        flag_error($sformatf("read and write offered together were accepted at edges %0d and %0d", read_edge,
                             write_edge));
      if (write_edge == read_edge) begin
        same_cycle++;
        if (response != OKAY || read_response != OKAY || value != 32'h3)
          flag_error($sformatf("read accepted with a write returned %h (%b), expected the old value 3", value,
                               read_response));
      end
      expect_register(IRQ_ENABLE_ADDR, 32'hC, "IRQ_ENABLE after the write beside a read");
    end
    if (same_cycle == 0)
      flag_error("no read was accepted in the same cycle as a write to the same register");

    phase = "registers: channel order and back-pressure";
    $display("%s", phase);
    @(posedge cfg_clk);
    axi_write(IRQ_ENABLE_ADDR, 32'h5, 4'hF, 0, 3, 0, response, write_edge);
    expect_register(IRQ_ENABLE_ADDR, 32'h5, "IRQ_ENABLE after a write with the address first");
    axi_write(IRQ_ENABLE_ADDR, 32'hA, 4'hF, 3, 0, 0, response, write_edge);
    expect_register(IRQ_ENABLE_ADDR, 32'hA, "IRQ_ENABLE after a write with the data first");
    axi_write(IRQ_ENABLE_ADDR, 32'h6, 4'hF, 0, 0, 5, response, write_edge);
    if (response != OKAY)
      flag_error("write with cfg_bready held low did not complete with OKAY");
    axi_read(IRQ_ENABLE_ADDR, 5, value, response, read_edge);
    if (value != 32'h6 || response != OKAY)
      flag_error($sformatf("read with cfg_rready held low returned %h (%b)", value, response));

    // Offer a second write while the first response is held, and a second read while the first data are held
    @(posedge cfg_clk);
    fork
      axi_write(IRQ_ENABLE_ADDR, 32'h9, 4'hF, 0, 0, 6, response, write_edge);
      begin
        logic [1:0] second_response;
        longint second_edge;
        do
          @(posedge cfg_clk);
        while (!cfg_bvalid);
        axi_write(CTRL_ADDR, 32'h0, 4'hF, 0, 0, 0, second_response, second_edge);
        if (second_edge <= write_edge + 7)
          flag_error($sformatf("second write accepted at edge %0d, not after the first response at edge %0d",
                               second_edge, write_edge + 7));
      end
    join
    @(posedge cfg_clk);
    fork
      axi_read(IRQ_ENABLE_ADDR, 6, value, response, read_edge);
      begin
        logic [31:0] second_value;
        logic [1:0] second_response;
        longint second_edge;
        do
          @(posedge cfg_clk);
        while (!cfg_rvalid);
        axi_read(ID_ADDR, 0, second_value, second_response, second_edge);
        if (second_edge <= read_edge + 7)
          flag_error($sformatf("second read accepted at edge %0d, before the first data were taken", second_edge));
        if (second_value != ID_VALUE)
          flag_error("second read returned the wrong data");
      end
    join
    if (value != 32'h9)
      flag_error($sformatf("IRQ_ENABLE reads %h, expected 9", value));
    write_register(IRQ_ENABLE_ADDR, 32'h0, 4'hF, OKAY);
    if (cfg_irq)
      flag_error("cfg_irq high with IRQ_ENABLE clear");

    // Check that test_mode passes the inactive reset ports straight through
    phase = "registers: test_mode with both resets inactive";
    $display("%s", phase);
    if (!prm_tready)
      flag_error("prm_tready low before test_mode is set");
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (8) begin
      @(posedge core_clk);
      if (!prm_tready)
        flag_error("prm_tready low in test_mode with core_rst_n high");
    end
    expect_register(ID_ADDR, ID_VALUE, "ID in test_mode");
    @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // The transfer that the resets cut: a CMD write and a STATUS read
  task automatic cmd_and_status(input logic [31:0] command, input logic [3:0] strobes,
                                output logic [1:0] write_response, output longint write_edge,
                                output logic [31:0] status, output logic [1:0] read_response,
                                output longint read_edge);
    status = 32'h0;
    read_response = NO_RESPONSE;
    read_edge = -1;
    axi_write(CMD_ADDR, command, strobes, 0, 0, 0, write_response, write_edge);
    if (!cfg_abort)
      axi_read(STATUS_ADDR, 0, status, read_response, read_edge);
  endtask

  task automatic check_cmd_response(input logic [1:0] response, input longint taken, input string what);
    logic [1:0] expected;
    if (taken < 0 || response == NO_RESPONSE)
      return;
    expected = core_reset_seen(taken) ? SLVERR : OKAY;
    if (response != expected)
      flag_error($sformatf("%s: CMD write accepted at cfg_clk edge %0d (core reset marks %0d/%0d) got %b, expected %b",
                           what, taken, core_assert_mark, core_release_mark, response, expected));
  endtask

  task automatic check_status_read(input logic [31:0] status, input longint taken, input string what);
    if (taken < 0 || cfg_abort)
      return;
    if (status[1] != core_reset_seen(taken) || (status[0] != 1'b0 && core_reset_seen(taken)))
      flag_error($sformatf("%s: STATUS read at cfg_clk edge %0d (core reset marks %0d/%0d) returned %h", what, taken,
                           core_assert_mark, core_release_mark, status));
  endtask

  // Read STATUS from the first cycle after a core reset until CORE_RESET reads 0
  task automatic status_after_release(input string what);
    logic [31:0] status;
    logic [1:0] response;
    longint taken;
    int reads;
    reads = 0;
    do begin
      axi_read(STATUS_ADDR, 0, status, response, taken);
      check_status_read(status, taken, what);
      reads++;
    end while (status[1] && reads < 4);
  endtask

  // Pick an XOR for the slot identifiers of a case so that its first slot differs from a cut slot
  function automatic logic [1:0] slot_xor_avoiding(input int index, input logic [1:0] cut_id, input int rotation);
    logic [1:0] value;
    value = 2'(rotation);
    if ((case_first_id[index] ^ value) == cut_id)
      value = value ^ 2'b01;
    return value;
  endfunction

  task automatic test_core_reset();
    int cut_case;
    int fresh_case;
    int cut_beat;
    logic [1:0] cut_id;
    logic [1:0] fresh_xor;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] status;
    longint write_edge;
    longint read_edge;

    power_up();
    phase = "core_reset: load";
    load_case("partial", cut_case);
    load_case("r2", fresh_case);
    check_lanes(cut_case, 1'b0);

    // Serve one command before the traffic, so that a replayed command would clear a count later
    write_register(CMD_ADDR, 32'h1, 4'hF, OKAY);

    phase = "core_reset: traffic";
    $display("%s: case partial until the second slot's first field is half sent", phase);
    start_case(cut_case, 2'b00, 1'b0);
    cut_beat = beats_of_slots(cut_case, 1) + 30;
    set_deadline(longint'(case_meta[cut_case][10]) + 20000);
    while (sym_pos < sym_base[cut_case] + cut_beat)
      @(negedge core_clk);
    expect_register(SLOT_COUNT_ADDR, 1, "SLOT_COUNT before the core reset");
    cut_id = last_header_id;
    fresh_xor = slot_xor_avoiding(fresh_case, cut_id, 0);

    // Assert the core reset 3.25 core cycles after a CMD write is offered
    phase = "core_reset: reset";
    $display("%s: core_rst_n for %0d core_clk cycles, CMD write in flight", phase, MIN_RESET_CYCLES);
    @(posedge cfg_clk);
    fork
      begin
        cmd_and_status(32'h1, 4'hF, response, write_edge, status, read_response, read_edge);
        check_cmd_response(response, write_edge, "CMD write in flight");
        check_status_read(status, read_edge, "STATUS read in flight");

        // Access CMD and STATUS while the core is held
        cmd_and_status(32'h1, 4'hF, response, write_edge, status, read_response, read_edge);
        check_cmd_response(response, write_edge, "CMD write during the core reset");
        check_status_read(status, read_edge, "STATUS read during the core reset");

        // Access from the first cycle after the release
        wait (core_rst_n == 1'b1);
        fork
          status_after_release("STATUS after the core reset");
          begin
            logic [1:0] cmd_response;
            longint cmd_edge;
            do begin
              axi_write(CMD_ADDR, 32'h1, 4'hF, 0, 0, 0, cmd_response, cmd_edge);
              check_cmd_response(cmd_response, cmd_edge, "CMD write after the core reset");
            end while (cmd_response != OKAY && cmd_edge < core_release_mark + 4);
          end
        join
      end
      begin
        #(3.25 * period);
        assert_resets(1'b1, 1'b0);
        point_streams(fresh_case, fresh_xor, 1'b0);
        expect_prm_at_fourth = 1'b1;
        #(MIN_RESET_CYCLES * period - 0.001);
        phase = "core_reset: release";
        release_resets(1'b1, 1'b0);
      end
    join
    expect_register(SLOT_COUNT_ADDR, 0, "SLOT_COUNT after the core reset");
    expect_register(SLOT_CYCLES_ADDR, 0, "SLOT_CYCLES after the core reset");
    expect_register(DISCARD_COUNT_ADDR, 0, "DISCARD_COUNT after the core reset");
    expect_register(PRM_ERROR_COUNT_ADDR, 0, "PRM_ERROR_COUNT after the core reset");
    write_register(EVENTS_ADDR, 32'hF, 4'hF, OKAY);

    phase = "core_reset: fresh slot";
    $display("%s: case r2 with slot identifier %0d (cut slot %0d)", phase, case_first_id[fresh_case] ^ fresh_xor,
             cut_id);
    wait_case_done(fresh_case, longint'(case_meta[fresh_case][10]) + 20000);
    check_case_registers(fresh_case, 1'b0);
  endtask

  // Assert a reset at a time that is not on a clock edge, then release it after the minimum length
  task automatic pulse_resets(input bit core_domain, input bit cfg_domain);
    assert_resets(core_domain, cfg_domain);
    #(MIN_RESET_CYCLES * period - 0.001);
    release_resets(core_domain, cfg_domain);
  endtask

  task automatic test_cfg_reset();
    int index;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] kept;
    longint write_edge;
    longint read_edge;

    power_up();
    phase = "cfg_reset: load";
    load_case("partial", index);
    check_lanes(index, 1'b0);
    write_register(IRQ_ENABLE_ADDR, SLOT_DONE, 4'hF, OKAY);
    write_register(CMD_ADDR, 32'h1, 4'hF, OKAY);

    phase = "cfg_reset: traffic";
    $display("%s: case partial, every sym beat checked with its cycle", phase);
    start_case(index, 2'b00, 1'b0);
    set_deadline(longint'(case_meta[index][10]) + 20000);
    while (slots_done < 1)
      @(negedge core_clk);
    wait_core(2000);
    expect_register(SLOT_COUNT_ADDR, 1, "SLOT_COUNT before the first cfg reset");
    if (!cfg_irq)
      flag_error("cfg_irq low with SLOT_DONE set and enabled");

    // Keep a CMD write with no strobe in flight, which must clear nothing
    phase = "cfg_reset: first reset";
    $display("%s: cfg_rst_n for %0d core_clk cycles in slot 2, CMD write in flight", phase, MIN_RESET_CYCLES);
    @(posedge cfg_clk);
    fork
      axi_write(CMD_ADDR, 32'h1, 4'h0, 0, 0, 0, response, write_edge);
      begin
        #(3.25 * period);
        pulse_resets(1'b0, 1'b1);

        // Offer a read and a write from the first cycle after the release
        fork
          begin
            axi_read(SLOT_COUNT_ADDR, 0, value, response, read_edge);
            if (value != 1)
              flag_error($sformatf("SLOT_COUNT reads %0d after the cfg reset, expected 1 (no command created or replayed)",
                                   value));
          end
          begin
            logic [1:0] first_response;
            longint first_edge;
            axi_write(IRQ_ENABLE_ADDR, 32'h2, 4'hF, 0, 0, 0, first_response, first_edge);
            if (first_response != OKAY)
              flag_error($sformatf("write after the cfg reset got %b", first_response));
          end
        join
      end
    join
    expect_register(IRQ_ENABLE_ADDR, 32'h2, "IRQ_ENABLE written in the first cycle after the cfg reset");
    write_register(IRQ_ENABLE_ADDR, 32'hF, 4'hF, OKAY);
    expect_register(CTRL_ADDR, 0, "CTRL after the cfg reset");
    expect_register(EVENTS_ADDR, 0, "EVENTS after the cfg reset");

    phase = "cfg_reset: traffic";
    while (slots_done < 2)
      @(negedge core_clk);
    wait_core(2000);
    expect_register(SLOT_COUNT_ADDR, 2, "SLOT_COUNT before the second cfg reset");

    // Keep CLEAR_COUNTS in flight, which is either served or dropped
    phase = "cfg_reset: second reset";
    $display("%s: cfg_rst_n in slot 3, CLEAR_COUNTS in flight", phase);
    @(posedge cfg_clk);
    fork
      axi_write(CMD_ADDR, 32'h1, 4'hF, 0, 0, 0, response, write_edge);
      begin
        #(2.25 * period);
        pulse_resets(1'b0, 1'b1);
        axi_read(SLOT_COUNT_ADDR, 0, kept, response, read_edge);
        if (kept != 0 && kept != 2)
          flag_error($sformatf("SLOT_COUNT reads %0d after the cfg reset, expected 0 or 2", kept));
        else if (kept == 0)
          $display("  the command in flight was served");
        else
          $display("  the command in flight was dropped");
      end
    join
    expect_register(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE after the second cfg reset");

    phase = "cfg_reset: traffic";
    wait_case_done(index, longint'(case_meta[index][10]) + 20000);
    expect_register(SLOT_COUNT_ADDR, kept + 1, "SLOT_COUNT at the end");
    read_register(SLOT_CYCLES_ADDR, value);
    if (value != case_meta[index][7] || value != 32'(last_slot_cycles))
      flag_error($sformatf("SLOT_CYCLES reads %0d, expected %0d", value, case_meta[index][7]));
    read_register(EVENTS_ADDR, value);
    if (value[0] != 1'b1 || (value & ~case_meta[index][9]) != 0)
      flag_error($sformatf("EVENTS reads %h, expected SLOT_DONE within %h", value, case_meta[index][9]));
    if (slots_done != int'(case_meta[index][4]))
      flag_error($sformatf("%0d slots completed, expected %0d", slots_done, case_meta[index][4]));
  endtask

  // Wait for the fresh slot after a reset and check the counters, given the blocks rejected ahead of it
  task automatic fresh_slot(input int index, input logic [1:0] slot_xor, input int rejected_before);
    phase = $sformatf("fresh slot, slot identifier %0d", case_first_id[index] ^ slot_xor);
    wait_case_done(index, longint'(case_meta[index][10]) + 20000);
    expect_register(SLOT_COUNT_ADDR, case_meta[index][4], "SLOT_COUNT after the fresh slot");
    expect_register(PRM_ERROR_COUNT_ADDR, case_meta[index][6] + rejected_before, "PRM_ERROR_COUNT after the fresh slot");
    expect_register(DISCARD_COUNT_ADDR, case_meta[index][5], "DISCARD_COUNT after the fresh slot");
    expect_register(SLOT_CYCLES_ADDR, case_meta[index][7], "SLOT_CYCLES after the fresh slot");
  endtask

  task automatic test_both_reset();
    int cut_case;
    int fresh_case;
    int cut_cycle;
    real fraction;
    logic [1:0] fresh_xor;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] status;
    longint write_edge;
    longint read_edge;
    string reset_name;

    power_up();
    phase = "both_reset: load";
    load_case("partial", cut_case);
    load_case("r2", fresh_case);
    check_lanes(cut_case, 1'b0);

    // Both resets at a random point of the partial case
    cut_cycle = main_pick(int'(case_meta[cut_case][10]));
    fraction = 0.05 + 0.9 * real'(main_pick(1000)) / 1000.0;
    if (fraction > 0.47 && fraction < 0.53)
      fraction = fraction + 0.1;
    phase = "both_reset: random start";
    $display("%s: both resets at cycle %0d + %0.3f of case partial, seed %0d", phase, cut_cycle, fraction, seed);
    write_register(CMD_ADDR, 32'h1, 4'hF, OKAY);
    start_case(cut_case, 2'b00, 1'b0);
    set_deadline(longint'(case_meta[cut_case][10]) + 20000);
    while (!case_started[cut_case] || cycle - case_start[cut_case] < cut_cycle)
      @(negedge core_clk);
    #(fraction * period);
    fresh_xor = slot_xor_avoiding(fresh_case, last_header_id, main_pick(4));
    assert_resets(1'b1, 1'b1);
    point_streams(fresh_case, fresh_xor, 1'b0);
    expect_prm_at_fourth = 1'b1;
    #(MIN_RESET_CYCLES * period - 0.001);
    release_resets(1'b1, 1'b1);
    status_after_release("STATUS after both resets");
    fresh_slot(fresh_case, fresh_xor, 0);

    // Sweep the core reset over every core_clk cycle around a CMD write and a STATUS read
    for (int offset = -6; offset <= 7; offset++) begin
      phase = $sformatf("both_reset: core reset %0d core_clk cycles from the CMD write's acceptance", offset);
      $display("%s", phase);
      fresh_xor = slot_xor_avoiding(fresh_case, last_header_id, offset + 3);
      @(posedge cfg_clk);
      fork
        begin
          wait_cfg(3);
          cmd_and_status(32'h1, 4'hF, response, write_edge, status, read_response, read_edge);
          check_cmd_response(response, write_edge, "CMD write");
          check_status_read(status, read_edge, "STATUS read");
          $display("  reset asserted before cfg_clk edge %0d: CMD write at edge %0d got %b, STATUS read at edge %0d returned %h",
                   core_assert_mark, write_edge, response, read_edge, status);
        end
        begin
          #((8.25 + offset) * period);
          assert_resets(1'b1, 1'b0);
          point_streams(fresh_case, fresh_xor, 1'b0);
          inject_words.push_back(33'h1_0000_0000);
          inject_causes.push_back(1'b0);
          expect_prm_at_fourth = 1'b1;
          #(MIN_RESET_CYCLES * period - 0.001);
          release_resets(1'b1, 1'b0);
        end
      join
      status_after_release("STATUS after the core reset");
      fresh_slot(fresh_case, fresh_xor, 1);
    end

    // Sweep the cfg reset alone, then both resets, over the same transfer with a CMD write without strobes
    for (int both = 0; both < 2; both++) begin
      reset_name = (both == 1) ? "both resets" : "cfg reset";
      for (int offset = -6; offset <= 7; offset++) begin
        phase = $sformatf("both_reset: %s %0d core_clk cycles from the CMD write's acceptance", reset_name, offset);
        $display("%s", phase);

        // Serve one command and count one rejected block, so that a replayed command would show
        if (both == 0) begin
          write_register(CMD_ADDR, 32'h1, 4'hF, OKAY);
          wait_cfg(8);
          @(negedge core_clk);
          inject_words.push_back(33'h1_0000_0000);
          inject_causes.push_back(1'b0);
          wait_cfg(8);
          expect_register(PRM_ERROR_COUNT_ADDR, 1, "PRM_ERROR_COUNT before the reset");
        end

        @(posedge cfg_clk);
        fork
          begin
            wait_cfg(3);
            cmd_and_status(32'h1, 4'h0, response, write_edge, status, read_response, read_edge);
          end
          begin
            #((8.25 + offset) * period);
            pulse_resets(both == 1, 1'b1);
          end
        join
        if (response != NO_RESPONSE && response != OKAY)
          flag_error($sformatf("CMD write before the reset got %b", response));
        status_after_release({"STATUS after the ", reset_name});
        expect_register(PRM_ERROR_COUNT_ADDR, both ? 0 : 1,
                        "PRM_ERROR_COUNT after the reset (no command created or replayed)");
        expect_register(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE after the reset");
        if (both == 0)
          write_register(IRQ_ENABLE_ADDR, 32'hF, 4'hF, OKAY);
      end

      // Run a fresh slot after each sweep
      fresh_xor = slot_xor_avoiding(fresh_case, last_header_id, both + 1);
      @(negedge core_clk);
      point_streams(fresh_case, fresh_xor, 1'b0);
      fresh_slot(fresh_case, fresh_xor, both ? 0 : 1);
    end
  endtask

  // Main sequence
  initial begin : main
    errors = 0;
    failed = 1'b0;
    cycle = 0;
    cfg_cycle = 0;
    deadline = 100000;
    cases_loaded = 0;
    phase = "start";
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ant_tdata = '0;
    ant_tvalid = 1'b0;
    ant_tlast = 1'b0;
    ant_tuser = '0;
    prm_tdata = '0;
    prm_tvalid = 1'b0;
    prm_tlast = 1'b0;
    sym_tready = 1'b1;
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    prm_enable = 1'b0;
    prm_restart = 1'b0;
    prm_stall = 1'b0;
    prm_from_inject = 1'b0;
    prm_case = 0;
    prm_pos = 0;
    prm_end = 0;
    prm_gap = 0;
    prm_xor = 2'b00;
    inject_first = 0;
    inject_last = 0;
    inject_transfers = 0;
    ant_enable = 1'b0;
    ant_restart = 1'b0;
    ant_stall = 1'b0;
    ant_pos = 0;
    ant_end = 0;
    ant_gap = 0;
    ant_xor = 2'b00;
    sink_case = 0;
    sym_pos = 0;
    sym_end = 0;
    sym_stall = 1'b0;
    sym_gap = 0;
    check_cycles = 1'b0;
    hold_pending = 1'b0;
    hold_value = '0;
    sym_mismatches = 0;
    last_header_id = 2'b00;
    field_ends = 0;
    slots_done = 0;
    last_slot_cycles = 0;
    max_slot_cycles = 0;
    last_beat_cycle = 0;
    stall_beats = 0;
    core_reset_active = 1'b0;
    core_release_edges = 3;
    expect_prm_at_fourth = 1'b0;
    irq_on_slot_done = 1'b0;
    irq_causes = 0;
    cfg_reset_active = 1'b0;
    cfg_release_edges = 2;
    cfg_abort = 1'b0;
    write_due = 1'b0;
    write_outstanding = 1'b0;
    response_held = 1'b0;
    held_bresp = '0;
    read_due = 1'b0;
    read_outstanding = 1'b0;
    data_held = 1'b0;
    held_read = '0;
    irq_watch = 1'b0;
    irq_seen = 0;
    irq_wait = 0;
    irq_latency = 0;
    core_assert_mark = -1;
    core_release_mark = -1;
    for (int i = 0; i < CASES; i++) begin
      case_started[i] = 1'b0;
      case_start[i] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    main_random = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    core_random = 32'h6C07_8965 ^ (32'(seed) * 32'h85EB_CA6B);
    if (main_random == 0)
      main_random = 1;
    if (core_random == 0)
      core_random = 1;
    $display("corvo_jd_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period);

    case (test_name)
      "workload":   test_workload();
      "partial":    run_plain_case("partial", 1'b0);
      "r2":         run_plain_case("r2", 1'b0);
      "extremes":   run_plain_case("extremes", 1'b0);
      "stalls":     test_stalls();
      "malformed":  run_plain_case("malformed", 1'b0);
      "tuser":      run_plain_case("tuser", 1'b0);
      "registers":  test_registers();
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "both_reset": test_both_reset();
      default:      fail({"unknown test ", test_name});
    endcase

    phase = "end";
    foreach (protocol_counts[message])
      if (protocol_counts[message] > 1)
        $display("ERROR summary: %0d times: %s", protocol_counts[message], message);
    if (errors != 0)
      fail($sformatf("%0d errors", errors));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
