// LOAD GATE TABLE
// One row for each local gate: the module that holds it, the gate's path in
// that module, and the load condition of its register group as release 1.2's
// RTL wrote it in the group's own if. The conditions use only registers, ports
// and nets of 1.2, so that a change to a gate's enable net cannot move them.
`define LOAD_ROW(host, name, gate, condition, used = 1'b1, spare_when = 1'b0) \
  bind host load_gate_row #(.HOST(`"host`"), .GATE(gate), .LOAD(`"condition`"), .USED(used)) u_load_row_``name ( \
      .load(condition), .spare(spare_when));

// HALF-BAND DECIMATORS
`LOAD_ROW(halfband_decimator, even_line, "u_load_gate_even_line", in_valid && !in_odd)
`LOAD_ROW(halfband_decimator, odd_line, "u_load_gate_odd_line", in_valid && (in_odd || in_first))
`LOAD_ROW(halfband_decimator, pre_adders, "u_load_gate_pre_adders", compute_valid)
`LOAD_ROW(halfband_decimator, out_data, "g_centre_only.u_load_gate_out_data", stage_valid, ALTERNATING)
`LOAD_ROW(halfband_decimator, out_real, "g_by_part.u_load_gate_out_real", stage_valid && !stage_pass, !ALTERNATING)
`LOAD_ROW(halfband_decimator, out_imaginary, "g_by_part.u_load_gate_out_imaginary", stage_valid && stage_pass, !ALTERNATING)

// EQUALIZER
`LOAD_ROW(wl_equalizer, in_data, "u_load_gate_in_data", v_valid)
`LOAD_ROW(wl_equalizer, history, "u_load_gate_history", slot_run && slot_phase == 2'd0)
`LOAD_ROW(wl_equalizer, y_data, "u_load_gate_y_data", acc_valid[0])
`LOAD_ROW(wl_equalizer, read_data, "u_load_gate_read_data", port_wait)

// OUTPUT STREAM
// The FIFO takes a pushed word when it is not full.
`LOAD_ROW(stream_out, fifo, "u_load_gate_fifo", y_valid && count - 4'(took) != 4'd8)

// The specification lets the output register's gate open on a waiting word
// alone, so that out_ready reaches no gate latch. An edge while ready is low is
// then counted as spare, and an edge with no word waiting still fails.
`LOAD_ROW(stream_out, out_data, "u_load_gate_out_data", (out_ready || !out_valid) && count - 4'(took) != 4'd0, 1'b1,
          count - 4'(took) != 4'd0)

`undef LOAD_ROW
