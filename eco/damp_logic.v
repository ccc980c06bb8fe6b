// Damped-feedback ECO logic

// Three quarters of a six-bit decision, rounded toward zero
module eco_damp (
  input  wire       enable,
  input  wire [5:0] value,
  output wire [5:0] damped
);

  wire [5:0] quarter;
  wire       borrow;

  assign quarter = enable ? {{2{value[5]}}, value[5:2]} : 6'd0;
  assign borrow = enable & ~value[5] & (value[1] | value[0]);
  assign damped = value - quarter - {5'd0, borrow};

endmodule

// The same damped decision on the solver's one-cycle loop
// The sum value - quarter - borrow is formed as value + ~quarter + ~borrow with
// a prefix carry tree, which maps faster than the subtraction at the slow corner.
module eco_damp_loop (
  input  wire       enable,
  input  wire [5:0] value,
  output wire [5:0] damped
);

  wire [5:0] inverse;
  wire       carry_in;
  wire [5:0] generate0;
  wire [5:0] propagate0;
  wire [4:0] generate1;
  wire [4:2] propagate1;
  wire [5:0] carry;

  // operands of the sum
  assign inverse = ~({{2{value[5]}}, value[5:2]} & {6{enable}});
  assign carry_in = ~(enable & ~value[5] & (value[1] | value[0]));

  // bit generate and propagate
  assign generate0 = value & inverse;
  assign propagate0 = value ^ inverse;

  // spans of two bits
  assign generate1[0] = generate0[0] | (propagate0[0] & carry_in);
  assign generate1[1] = generate0[1] | (propagate0[1] & generate0[0]) | (propagate0[1] & propagate0[0] & carry_in);
  assign generate1[2] = generate0[2] | (propagate0[2] & generate0[1]);
  assign generate1[3] = generate0[3] | (propagate0[3] & generate0[2]);
  assign generate1[4] = generate0[4] | (propagate0[4] & generate0[3]);
  assign propagate1[2] = propagate0[2] & propagate0[1];
  assign propagate1[3] = propagate0[3] & propagate0[2];
  assign propagate1[4] = propagate0[4] & propagate0[3];

  // carries into each bit
  assign carry[0] = carry_in;
  assign carry[1] = generate1[0];
  assign carry[2] = generate1[1];
  assign carry[3] = generate1[2] | (propagate1[2] & generate1[0]);
  assign carry[4] = generate1[3] | (propagate1[3] & generate1[1]);
  assign carry[5] = generate1[4] | (propagate1[4] & carry[3]);

  assign damped = propagate0 ^ carry;

endmodule

// Canceller: damp the row operands in a cancel and in the solve
// MAC_CANCEL is 1 and PHASE_SOLVE is 2.
module eco_operand_enable (
  input  wire       damp_pass,
  input  wire [1:0] mac_tag,
  input  wire [1:0] phase,
  output wire       damp_operand
);

  assign damp_operand = damp_pass & ((mac_tag == 2'd1) | (phase == 2'd2));

endmodule

// Canceller: bits 4:0 of the lower operand's damped part, and the kill of its sign
// Three quarters of a value keeps its sign, except that a damped -1 is 0. The
// sign bit's source lies north of the junction of the u_sd/u_mf0 and
// u_mf0/u_gram1 channels, where the base left no routing room, and its tree
// starts there. So the damped sign is formed there from the undamped sign and
// this kill, which is the one signal that crosses the junction, and the part
// takes bit 5 from a copy of the sign's driver on its own side.
module eco_damp_low (
  input  wire       enable,
  input  wire [5:0] value,
  output wire [4:0] damped,
  output wire       kill
);

  wire [5:0] quarter;
  wire       borrow;
  wire [5:0] full;

  assign quarter = enable ? {{2{value[5]}}, value[5:2]} : 6'd0;
  assign borrow = enable & ~value[5] & (value[1] | value[0]);
  assign full = value - quarter - {5'd0, borrow};
  assign damped = full[4:0];
  assign kill = enable & (&value[4:0]);

endmodule

// Canceller: the damped sign of the lower operand, beside the sign's own driver
module eco_damped_keep (
  input  wire sign,
  input  wire kill,
  output wire damped_sign
);

  assign damped_sign = sign & ~kill;

endmodule

// Canceller: the sign extension of the lower operand follows the damped value,
// because a damped -1 is 0
module eco_operand_sign (
  input  wire       damp_operand,
  input  wire       lower_re_sign,
  input  wire       lower_im_sign,
  input  wire [3:0] operand_re_upper,
  input  wire [3:0] operand_im_upper,
  output wire [3:0] damped_re_upper,
  output wire [3:0] damped_im_upper
);

  assign damped_re_upper = damp_operand ? {4{lower_re_sign}} : operand_re_upper;
  assign damped_im_upper = damp_operand ? {4{lower_im_sign}} : operand_im_upper;

endmodule

// Canceller: damp the first pass only
module eco_pass_damp (
  input  wire hdr_damp,
  input  wire second,
  output wire next
);

  assign next = hdr_damp & ~second;

endmodule

// Loader: copy the control bit when a header is accepted
module eco_header_damp (
  input  wire header_accepted,
  input  wire ctrl_damp,
  input  wire hdr_damp,
  output wire next
);

  assign next = header_accepted ? ctrl_damp : hdr_damp;

endmodule

// Registers: CTRL.DAMP, written with bit 0 under strobe 0
module eco_ctrl_damp (
  input  wire       write_ready,
  input  wire       awvalid,
  input  wire       wvalid,
  input  wire [9:0] write_address,
  input  wire       write_strobe,
  input  wire       write_data,
  input  wire       test_mode,
  input  wire       reset_n,
  input  wire       registered_chain,
  input  wire       damp,
  output wire       next
);

  wire write;
  wire registered_reset_n;

  assign write = write_ready & awvalid & wvalid & (write_address == 10'h002) & write_strobe;
  assign registered_reset_n = test_mode ? reset_n : registered_chain;
  assign next = registered_reset_n & (write ? write_data : damp);

endmodule

// Registers: read data of CTRL bit 0 and CONFIG bit 8, ORed into the read register's
// input, which holds 0 in those bits for those addresses
module eco_read_damp (
  input  wire       rvalid,
  input  wire       arvalid,
  input  wire       local_reset_n,
  input  wire [9:0] read_address,
  input  wire       damp,
  input  wire       data0,
  input  wire       data8,
  output wire       next0,
  output wire       next8
);

  wire read;

  assign read = ~rvalid & local_reset_n & arvalid;
  assign next0 = data0 | (read & (read_address == 10'h002) & damp);
  assign next8 = data8 | (read & (read_address == 10'h001));

endmodule
