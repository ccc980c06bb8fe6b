// Control and status registers

module csr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_registered_reset_n,
  input  logic        core_registered_reset_n,

  input  logic        write,
  input  logic [9:0]  write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  write_response,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  output logic [1:0]  read_response,

  input  logic        status_busy,
  input  logic [1:0]  status_slot_id,
  input  logic [15:0] slot_count,
  input  logic [15:0] discard_count,
  input  logic [15:0] prm_error_count,
  input  logic [15:0] slot_cycles,
  input  logic [3:0]  event_toggle,
  output logic [3:0]  event_ack,
  output logic        command_toggle,
  output logic        irq
);

  localparam logic [9:0] ID              = 10'h000;
  localparam logic [9:0] CONFIG          = 10'h001;
  localparam logic [9:0] CTRL            = 10'h002;
  localparam logic [9:0] CMD             = 10'h003;
  localparam logic [9:0] STATUS          = 10'h004;
  localparam logic [9:0] EVENTS          = 10'h005;
  localparam logic [9:0] IRQ_ENABLE      = 10'h006;
  localparam logic [9:0] SLOT_COUNT      = 10'h007;
  localparam logic [9:0] DISCARD_COUNT   = 10'h008;
  localparam logic [9:0] PRM_ERROR_COUNT = 10'h009;
  localparam logic [9:0] SLOT_CYCLES     = 10'h00A;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic       crossing_clear;
  logic       core_in_reset;
  logic       command_write;
  logic       clear_counts;
  logic       events_write;
  logic       irq_enable_write;
  logic [3:0] events;
  logic [3:0] irq_enable;
  logic [3:0] event_raise;
  logic [3:0] event_clear;

  // Either registered reset clears both ends of every crossing
  assign crossing_clear = ~cfg_registered_reset_n | ~core_registered_reset_n;

  // Track the core's reset on every edge, even while this domain is in reset, so that the first access after release sees it
  always_ff @(posedge clk) begin
    core_in_reset <= ~core_registered_reset_n;
  end

  // Writes

  assign command_write = write & (write_address == CMD);
  assign clear_counts = command_write & ~core_in_reset & write_strobe[0] & write_data[0];
  assign events_write = write & (write_address == EVENTS) & write_strobe[0];
  assign irq_enable_write = write & (write_address == IRQ_ENABLE) & write_strobe[0];

  always_comb begin
    if (write_address > SLOT_CYCLES) begin
      write_response = DECERR;
    end else if (write_address == CMD && core_in_reset) begin
      write_response = SLVERR;
    end else begin
      write_response = OKAY;
    end
  end

  // Command to the core
  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      command_toggle <= 1'b0;
    end else if (clear_counts) begin
      command_toggle <= ~command_toggle;
    end
  end

  // Events from the core

  assign event_raise = (event_toggle ^ event_ack) & {4{~crossing_clear}};
  assign event_clear = events_write ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      event_ack <= 4'd0;
    end else begin
      event_ack <= event_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 4'd0;
      irq_enable <= 4'd0;
    end else begin
      events <= (events & ~event_clear) | event_raise;
      if (irq_enable_write) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  assign irq = |(events & irq_enable);

  // Reads

  always_comb begin
    read_data = 32'd0;
    case (read_address)
      ID:              read_data = 32'h434A_0001;
      CONFIG:          read_data = {28'd0, 4'(LANES)};
      CTRL:            read_data = 32'd0;
      CMD:             read_data = 32'd0;
      STATUS:          read_data = {26'd0, status_slot_id, 2'd0, core_in_reset, status_busy};
      EVENTS:          read_data = {28'd0, events};
      IRQ_ENABLE:      read_data = {28'd0, irq_enable};
      SLOT_COUNT:      read_data = {16'd0, slot_count};
      DISCARD_COUNT:   read_data = {16'd0, discard_count};
      PRM_ERROR_COUNT: read_data = {16'd0, prm_error_count};
      SLOT_CYCLES:     read_data = {16'd0, slot_cycles};
      default:         read_data = 32'd0;
    endcase
  end

  assign read_response = (read_address > SLOT_CYCLES) ? DECERR : OKAY;

endmodule
