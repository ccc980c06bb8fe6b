// Slot sequencer

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_registered_reset_n,
  input  logic        cfg_registered_reset_n,

  input  logic        header_accepted,
  input  logic        block_error,
  input  logic        jch_done,
  input  logic        load_done,
  input  logic [1:0]  hdr_slot_id,
  input  logic        loader_busy,
  output logic        accept_header,

  output logic        effch_start,
  input  logic        effch_done,
  output logic        field_start,
  output logic        mf_field_index,
  input  logic        field_done,
  input  logic        ant_discard,
  input  logic        ant_error,
  input  logic        mac_busy,
  input  logic        desp_busy,
  output logic        mac_memory_enable,

  output logic        dfe_start,
  output logic        dfe_field_index,
  input  logic        dfe_done,
  input  logic        canc_busy,
  input  logic        solver_busy,

  output logic        pack_start,
  input  logic        pack_done,

  output logic        loader_clock_enable,
  output logic        mac_clock_enable,
  output logic        desp_clock_enable,
  output logic        dfe_clock_enable,

  input  logic        command_toggle,
  input  logic [3:0]  event_ack,
  output logic [3:0]  event_toggle,
  output logic        status_busy,
  output logic [1:0]  status_slot_id,
  output logic [15:0] slot_count,
  output logic [15:0] discard_count,
  output logic [15:0] prm_error_count,
  output logic [15:0] slot_cycles
);

  logic        crossing_clear;
  logic        header_taken;
  logic        slot_error;
  logic        header_hold;
  logic        header_hold_next;
  logic        loading;
  logic        abandoning;
  logic        effch_request;
  logic        effch_busy;
  logic        effch_waiting;
  logic        effch_launch;
  logic        effch_running;
  logic        effch_finished;
  logic        load_finished;
  logic        mf1_ready;
  logic        mf2_ready;
  logic        mf2_finished;
  logic        dfe1_ready;
  logic        dfe1_finished;
  logic        dfe2_ready;
  logic        pack_field_index;
  logic        slot_done;
  logic        header_taken_delayed;
  logic        clear_counts;
  logic        command_copy;
  logic [3:0]  event_raise;
  logic [3:0]  event_request;
  logic [3:0]  event_pending;
  logic [3:0]  event_acked;
  logic [3:0]  event_flip;
  logic        current_running;
  logic        previous_running;
  logic        current_running_next;
  logic        previous_running_next;
  logic [15:0] current_cycles;
  logic [15:0] previous_cycles;
  logic [15:0] current_cycles_next;
  logic [15:0] previous_cycles_next;
  logic [15:0] finished_cycles;

  // Either registered reset clears both ends of every crossing
  assign crossing_clear = ~core_registered_reset_n | ~cfg_registered_reset_n;

  // Parameter block and effective channels

  assign header_taken = header_accepted & ~block_error;
  assign slot_error = block_error & loading;
  assign effch_request = jch_done & ~block_error;
  assign effch_busy = effch_start | (effch_running & ~effch_done);
  assign effch_launch = (effch_request | effch_waiting) & (~abandoning | effch_done) & ~slot_error;

  assign mf1_ready = loading
                   & (effch_done & ~abandoning | effch_finished)
                   & (load_done | load_finished);

  always_comb begin
    header_hold_next = header_hold;
    if (header_taken) begin
      header_hold_next = 1'b1;
    end else if (slot_error | (dfe_done & dfe_field_index)) begin
      header_hold_next = 1'b0;
    end
  end

  // A rejected block's effective channels run to their end with their memory requests masked, so that the next block loads at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_hold <= 1'b0;
      accept_header <= 1'b0;
      loading <= 1'b0;
      abandoning <= 1'b0;
      effch_start <= 1'b0;
      effch_waiting <= 1'b0;
      effch_running <= 1'b0;
      effch_finished <= 1'b0;
      load_finished <= 1'b0;
    end else begin
      header_hold <= header_hold_next;
      accept_header <= ~header_hold_next;
      effch_running <= effch_busy;

      if (slot_error & effch_busy) begin
        abandoning <= 1'b1;
      end else if (effch_done) begin
        abandoning <= 1'b0;
      end

      // start the next block's effective channels once the abandoned ones have ended
      effch_start <= effch_launch;
      if (slot_error | effch_launch) begin
        effch_waiting <= 1'b0;
      end else if (effch_request) begin
        effch_waiting <= 1'b1;
      end

      if (header_taken) begin
        loading <= 1'b1;
      end else if (slot_error | mf1_ready) begin
        loading <= 1'b0;
      end

      if (slot_error | mf1_ready) begin
        effch_finished <= 1'b0;
        load_finished <= 1'b0;
      end else if (loading) begin
        if (effch_done & ~abandoning) begin
          effch_finished <= 1'b1;
        end
        if (load_done) begin
          load_finished <= 1'b1;
        end
      end
    end
  end

  assign mac_memory_enable = ~abandoning;

  // Matched filter and decision feedback

  assign mf2_ready = field_done & ~mf_field_index;
  assign dfe1_ready = mf2_ready;
  assign dfe2_ready = (field_done & mf_field_index | mf2_finished)
                    & (dfe_done & ~dfe_field_index | dfe1_finished);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b0;
      mf_field_index <= 1'b0;
      mf2_finished <= 1'b0;
      dfe_start <= 1'b0;
      dfe_field_index <= 1'b0;
      dfe1_finished <= 1'b0;
      pack_start <= 1'b0;
      pack_field_index <= 1'b0;
    end else begin
      field_start <= mf1_ready | mf2_ready;
      if (mf1_ready) begin
        mf_field_index <= 1'b0;
      end else if (mf2_ready) begin
        mf_field_index <= 1'b1;
      end

      if (dfe2_ready) begin
        mf2_finished <= 1'b0;
      end else if (field_done & mf_field_index) begin
        mf2_finished <= 1'b1;
      end

      dfe_start <= dfe1_ready | dfe2_ready;
      if (dfe1_ready) begin
        dfe_field_index <= 1'b0;
      end else if (dfe2_ready) begin
        dfe_field_index <= 1'b1;
      end

      if (dfe2_ready) begin
        dfe1_finished <= 1'b0;
      end else if (dfe_done & ~dfe_field_index) begin
        dfe1_finished <= 1'b1;
      end

      pack_start <= dfe_done;
      if (dfe_done) begin
        pack_field_index <= dfe_field_index;
      end
    end
  end

  assign slot_done = pack_done & pack_field_index;

  // Clock gate enables
  assign loader_clock_enable = loader_busy | accept_header;
  assign mac_clock_enable = effch_start | field_start | mac_busy;
  assign desp_clock_enable = field_start | mac_busy | desp_busy;
  assign dfe_clock_enable = dfe_start | canc_busy | solver_busy;

  // Slot cycle counts

  // A new header can arrive while the previous slot still sends field 2, so that slot moves to the second counter
  always_comb begin
    current_running_next = current_running;
    previous_running_next = previous_running;
    current_cycles_next = current_cycles + {15'd0, current_cycles != 16'hFFFF};
    previous_cycles_next = previous_cycles + {15'd0, previous_cycles != 16'hFFFF};
    finished_cycles = previous_running ? previous_cycles : current_cycles;

    if (slot_done) begin
      if (previous_running) begin
        previous_running_next = 1'b0;
      end else begin
        current_running_next = 1'b0;
      end
    end

    if (header_taken) begin
      if (current_running_next) begin
        previous_running_next = 1'b1;
        previous_cycles_next = current_cycles_next;
      end
      current_running_next = 1'b1;
      current_cycles_next = 16'd1;
    end else if (slot_error) begin
      current_running_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_running <= 1'b0;
      previous_running <= 1'b0;
      current_cycles <= 16'd0;
      previous_cycles <= 16'd0;
      header_taken_delayed <= 1'b0;
    end else begin
      current_running <= current_running_next;
      previous_running <= previous_running_next;
      current_cycles <= current_cycles_next;
      previous_cycles <= previous_cycles_next;
      header_taken_delayed <= header_taken;
    end
  end

  // Command from the registers

  assign clear_counts = ~crossing_clear & (command_toggle != command_copy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_copy <= 1'b0;
    end else if (crossing_clear) begin
      command_copy <= 1'b0;
    end else begin
      command_copy <= command_toggle;
    end
  end

  // Status and counters, sampled by cfg_clk and so cleared only by the registered reset

  always_ff @(posedge clk) begin
    if (!core_registered_reset_n) begin
      status_busy <= 1'b0;
      status_slot_id <= 2'd0;
    end else begin
      status_busy <= current_running_next | previous_running_next;
      if (header_taken_delayed) begin
        status_slot_id <= hdr_slot_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_registered_reset_n | clear_counts) begin
      slot_count <= 16'd0;
      discard_count <= 16'd0;
      prm_error_count <= 16'd0;
      slot_cycles <= 16'd0;
    end else begin
      if (slot_done) begin
        slot_count <= slot_count + 16'd1;
        slot_cycles <= finished_cycles;
      end
      if (ant_discard & (discard_count != 16'hFFFF)) begin
        discard_count <= discard_count + 16'd1;
      end
      if (block_error & (prm_error_count != 16'hFFFF)) begin
        prm_error_count <= prm_error_count + 16'd1;
      end
    end
  end

  // Events to the registers, one toggle at a time

  assign event_raise = {ant_error, ant_discard, block_error, slot_done};
  assign event_request = event_pending | event_raise;
  assign event_acked = ~(event_toggle ^ event_ack);
  assign event_flip = event_request & event_acked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 4'd0;
    end else if (crossing_clear) begin
      event_pending <= 4'd0;
    end else begin
      event_pending <= event_request & ~event_acked;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      event_toggle <= 4'd0;
    end else begin
      event_toggle <= event_toggle ^ event_flip;
    end
  end

endmodule
