--- a/rtl/canceller.sv
+++ b/rtl/canceller.sv
@@ -7,10 +7,7 @@
   input  logic             field_index,
   input  logic [1:0]       groups,
   input  logic             packer_idle,
-  // Damped feedback is reserved for the ECO revision.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic             damp,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [31:0]      gram0_rdata,
   input  logic [31:0]      gram1_rdata,
   input  logic [31:0]      gram2_rdata,
@@ -35,6 +32,7 @@
   output logic [2:0]       solver_load_column,
   output logic             solver_init,
   output logic             solver_backward,
+  output logic             solver_damp,
   output logic [7:0][21:0] solver_init_re,
   output logic [7:0][21:0] solver_init_im,
   output logic             dfe_done,
@@ -242,6 +240,19 @@
     end
   end
 
+  // Damp the first pass of a slot whose header was accepted with DAMP set
+  logic damp_pass_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      damp_pass_q <= 1'b0;
+    end else begin
+      damp_pass_q <= damp & !second_q;
+    end
+  end
+
+  assign solver_damp = damp_pass_q;
+
   // Requests of this cycle
   logic       gram_read;
   logic [6:0] gram_column;
@@ -538,6 +549,13 @@
   logic [19:0]      operand_lower;
   logic [11:0]      operand_upper;
   logic [19:0]      decision_prev_operand;
+  logic             damp_operand;
+  logic [5:0]       damped_lower_re;
+  logic [5:0]       damped_lower_im;
+  logic [5:0]       damped_upper_re;
+  logic [5:0]       damped_upper_im;
+  logic [19:0]      damped_lower;
+  logic [11:0]      damped_upper;
 
   assign decision_prev_operand = {solver_result_im, solver_result_re};
 
@@ -560,6 +578,42 @@
     operand_upper = window_q[slot][2'(offset + 2'd1)][row];
   end
 
+  // Damped operands: the window's decisions in a cancel, and the group's own previous-symbol
+  // decisions in the solve. The feedforward's next-symbol terms, also in the lower multiplier,
+  // take their ten-bit values undamped.
+  assign damp_operand = damp_pass_q && ((mac_tag_q[2] == MAC_CANCEL) || in_solve);
+
+  dfe_damp u_damp_lower_re (
+    .enable(damp_operand),
+    .value(operand_lower[5:0]),
+    .damped(damped_lower_re)
+  );
+
+  dfe_damp u_damp_lower_im (
+    .enable(damp_operand),
+    .value(operand_lower[15:10]),
+    .damped(damped_lower_im)
+  );
+
+  dfe_damp u_damp_upper_re (
+    .enable(damp_operand),
+    .value(operand_upper[5:0]),
+    .damped(damped_upper_re)
+  );
+
+  dfe_damp u_damp_upper_im (
+    .enable(damp_operand),
+    .value(operand_upper[11:6]),
+    .damped(damped_upper_im)
+  );
+
+  // A damped -1 is 0, so the sign extension follows the damped value
+  assign damped_lower[9:6] = damp_operand ? {4{damped_lower_re[5]}} : operand_lower[9:6];
+  assign damped_lower[5:0] = damped_lower_re;
+  assign damped_lower[19:16] = damp_operand ? {4{damped_lower_im[5]}} : operand_lower[19:16];
+  assign damped_lower[15:10] = damped_lower_im;
+  assign damped_upper = {damped_upper_im, damped_upper_re};
+
   // Booth digits of the eight rows of the Gram word
   assign coefficient = {gram3_rdata, gram2_rdata, gram1_rdata, gram0_rdata};
 
@@ -615,8 +669,8 @@
     // Each row has its own operand and select registers, so no copy drives more
     // than one multiplier; they must survive synthesis.
     (* keep *) always_ff @(posedge clk) begin
-      operand_lower_q <= operand_lower;
-      operand_upper_q <= operand_upper;
+      operand_lower_q <= damped_lower;
+      operand_upper_q <= damped_upper;
     end
 
     (* keep *) always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/corvo_jd.sv
+++ b/rtl/corvo_jd.sv
@@ -259,6 +259,8 @@
   logic [3:0]  hdr_shift_comb;
   logic [3:0]  hdr_shift_mf;
   logic [3:0]  hdr_shift_desp;
+  logic        hdr_damp;
+  logic        ctrl_damp;
   logic        jch_done;
   logic        load_done;
   logic        block_error;
@@ -287,6 +289,7 @@
     .prm_tready      (prm_tready),
     .prm_tlast       (prm_tlast),
     .accept_header   (accept_header),
+    .damp            (ctrl_damp),
     .busy            (loader_busy),
     .header_accepted (header_accepted),
     .hdr_slot_id     (hdr_slot_id),
@@ -295,6 +298,7 @@
     .hdr_shift_comb  (hdr_shift_comb),
     .hdr_shift_mf    (hdr_shift_mf),
     .hdr_shift_desp  (hdr_shift_desp),
+    .hdr_damp        (hdr_damp),
     .jch_done        (jch_done),
     .load_done       (load_done),
     .block_error     (block_error),
@@ -470,6 +474,7 @@
   logic [2:0]  solver_load_column;
   logic        solver_init;
   logic        solver_backward;
+  logic        solver_damp;
   logic [7:0][21:0] solver_init_re;
   logic [7:0][21:0] solver_init_im;
   logic [9:0]  solver_result_re;
@@ -487,7 +492,6 @@
   logic [8:0]  canc_sd_addr;
   logic [31:0] canc_sd_wdata;
 
-  // Damped feedback is reserved in this revision, so damp is tied low
   canceller u_canc (
     .clk                  (canc_clk),
     .rst_n                (core_local_rst_n),
@@ -495,7 +499,7 @@
     .field_index          (dfe_field_index),
     .groups               (hdr_groups),
     .packer_idle          (packer_idle),
-    .damp                 (1'b0),
+    .damp                 (hdr_damp),
     .dfe_done             (dfe_done),
     .busy                 (canc_busy),
     .gram0_rdata          (gram_rdata[0]),
@@ -519,6 +523,7 @@
     .solver_load_column   (solver_load_column),
     .solver_init          (solver_init),
     .solver_backward      (solver_backward),
+    .solver_damp          (solver_damp),
     .solver_init_re       (solver_init_re),
     .solver_init_im       (solver_init_im),
     .gram0_cs             (canc_gram_cs[0]),
@@ -571,6 +576,7 @@
     .load_column   (solver_load_column),
     .init          (solver_init),
     .backward      (solver_backward),
+    .damp          (solver_damp),
     .init_re       (solver_init_re),
     .init_im       (solver_init_im),
     .result_re     (solver_result_re),
@@ -766,6 +772,7 @@
     .event_toggle            (event_toggle),
     .event_ack               (event_ack),
     .command_toggle          (command_toggle),
+    .damp                    (ctrl_damp),
     .irq                     (cfg_irq)
   );
 
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -28,6 +28,7 @@
   input  logic [3:0]  event_toggle,
   output logic [3:0]  event_ack,
   output logic        command_toggle,
+  output logic        damp,
   output logic        irq
 );
 
@@ -53,6 +54,7 @@
   logic       clear_counts;
   logic       events_write;
   logic       irq_enable_write;
+  logic       ctrl_write;
   logic [3:0] events;
   logic [3:0] irq_enable;
   logic [3:0] event_raise;
@@ -72,6 +74,7 @@
   assign clear_counts = command_write & ~core_in_reset & write_strobe[0] & write_data[0];
   assign events_write = write & (write_address == EVENTS) & write_strobe[0];
   assign irq_enable_write = write & (write_address == IRQ_ENABLE) & write_strobe[0];
+  assign ctrl_write = write & (write_address == CTRL) & write_strobe[0];
 
   always_comb begin
     if (write_address > SLOT_CYCLES) begin
@@ -92,6 +95,16 @@
     end
   end
 
+  // Damped feedback, copied by the core when it accepts a header. The core samples the bit, so
+  // the registered reset clears it.
+  always_ff @(posedge clk) begin
+    if (!cfg_registered_reset_n) begin
+      damp <= 1'b0;
+    end else if (ctrl_write) begin
+      damp <= write_data[0];
+    end
+  end
+
   // Events from the core
 
   assign event_raise = (event_toggle ^ event_ack) & {4{~crossing_clear}};
@@ -125,8 +138,8 @@
     read_data = 32'd0;
     case (read_address)
       ID:              read_data = 32'h434A_0001;
-      CONFIG:          read_data = {28'd0, 4'(LANES)};
-      CTRL:            read_data = 32'd0;
+      CONFIG:          read_data = {23'd0, 1'b1, 4'd0, 4'(LANES)};
+      CTRL:            read_data = {31'd0, damp};
       CMD:             read_data = 32'd0;
       STATUS:          read_data = {26'd0, status_slot_id, 2'd0, core_in_reset, status_busy};
       EVENTS:          read_data = {28'd0, events};
--- /dev/null
+++ b/rtl/dfe_damp.sv
@@ -0,0 +1,18 @@
+// Damped decision
+
+module dfe_damp (
+  input  logic       enable,
+  input  logic [5:0] value,
+  output logic [5:0] damped
+);
+
+  logic [5:0] quarter;
+  logic       borrow;
+
+  // Three quarters rounded toward zero is x - ceil(x / 4) for x >= 0 and x - floor(x / 4)
+  // for x < 0. With enable low the value passes unchanged.
+  assign quarter = enable ? {{2{value[5]}}, value[5:2]} : 6'd0;
+  assign borrow = enable & ~value[5] & (value[1] | value[0]);
+  assign damped = value - quarter - 6'(borrow);
+
+endmodule
--- a/rtl/prm_loader.sv
+++ b/rtl/prm_loader.sv
@@ -9,6 +9,7 @@
   output logic        prm_tready,
   input  logic        prm_tlast,
   input  logic        accept_header,
+  input  logic        damp,
 
   output logic        busy,
   output logic        header_accepted,
@@ -18,6 +19,7 @@
   output logic [3:0]  hdr_shift_comb,
   output logic [3:0]  hdr_shift_mf,
   output logic [3:0]  hdr_shift_desp,
+  output logic        hdr_damp,
   output logic        jch_done,
   output logic        load_done,
   output logic        block_error,
@@ -184,6 +186,7 @@
       hdr_shift_comb <= '0;
       hdr_shift_mf <= '0;
       hdr_shift_desp <= '0;
+      hdr_damp <= 1'b0;
     end else if (header_accepted) begin
       hdr_slot_id <= prm_tdata[23:22];
       hdr_groups <= prm_tdata[21:20];
@@ -191,6 +194,7 @@
       hdr_shift_comb <= prm_tdata[15:12];
       hdr_shift_mf <= prm_tdata[11:8];
       hdr_shift_desp <= prm_tdata[7:4];
+      hdr_damp <= damp;
     end
   end
 
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -13,6 +13,7 @@
   input  logic [2:0]       load_column,
   input  logic             init,
   input  logic             backward,
+  input  logic             damp,
   input  logic [7:0][21:0] init_re,
   input  logic [7:0][21:0] init_im,
   output logic [9:0]       result_re,
@@ -70,6 +71,8 @@
   logic [21:0]       forward_carry_im;
   logic [5:0]        next_re;
   logic [5:0]        next_im;
+  logic [5:0]        damped_re;
+  logic [5:0]        damped_im;
   logic [9:0]        forward_next_re;
   logic [9:0]        forward_next_im;
   logic [19:0]       scaled_sum_re;
@@ -223,8 +226,9 @@
 
   // Operand points of the decision feedback. The solve loop reads decision_q for the
   // real part of its product and copy 0 for the imaginary part. Copy 1 feeds the
-  // head update, and copies 2 to 4 the band update of two rows each (16 loads a row).
-  localparam int COPY [6] = '{1, 2, 2, 3, 3, 4};
+  // head update, copy 2 the band update of two rows and copy 3 of three rows. Copy 4
+  // holds the undamped decision for the outputs.
+  localparam int COPY [6] = '{1, 2, 2, 3, 3, 3};
 
   assign decision_loop_operand[0] = decision_q;
   assign decision_loop_operand[1] = decision_copy_q[0];
@@ -439,14 +443,27 @@
     .value(forward_next_im)
   );
 
-  // Copies of the loop registers must survive synthesis, so each drives at most
-  // one multiplier (16 loads). Both loops run in every cycle, and the mode picks
-  // which register the band update and the outputs read.
+  // Damp the decision that the loop and the band update take back
+  dfe_damp u_damp_re (
+    .enable(damp),
+    .value(next_re),
+    .damped(damped_re)
+  );
+
+  dfe_damp u_damp_im (
+    .enable(damp),
+    .value(next_im),
+    .damped(damped_im)
+  );
+
+  // Copies of the loop registers must survive synthesis. Both loops run in every
+  // cycle, and the mode picks which register the band update and the outputs read.
   (* keep *) always_ff @(posedge clk) begin
-    decision_q <= {next_im, next_re};
-    for (int k = 0; k < 5; k++) begin
-      decision_copy_q[k] <= {next_im, next_re};
+    decision_q <= {damped_im, damped_re};
+    for (int k = 0; k < 4; k++) begin
+      decision_copy_q[k] <= {damped_im, damped_re};
     end
+    decision_copy_q[4] <= {next_im, next_re};
   end
 
   (* keep *) always_ff @(posedge clk) begin
