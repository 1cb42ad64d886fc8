`timescale 1ns/1ps

// PROBE STATE
// The SRAM macros and the clock gate cells keep their instance names in the RTL, in the flat netlist of the
// mutant check and in the layout netlists, so probes bound to their modules work in every build.
package dfe_probe_pkg;

  localparam int MEMORIES = 7;
  localparam int GATES = 3;
  localparam int GATE_CAL = 2;

  int memory_probes [MEMORIES] = '{default: 0};
  longint bank_accesses = 0;
  int gate_probes [GATES] = '{default: 0};
  longint gate_edges [GATES] = '{default: 0};

  // register access under watch
  int          watch_memory = -1;
  bit          watch_write;
  int unsigned watch_address;
  bit [31:0]   watch_data;
  int          watch_hits;

  function automatic bit contains(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // memory field of MEM_ADDR for an SRAM instance
  function automatic int memory_of(string path);
    if (contains(path, "u_capture0"))
      return 4;
    if (contains(path, "u_capture1"))
      return 5;
    if (contains(path, "u_replica"))
      return 6;
    for (int channel = 0; channel < 2; channel++)
      for (int bank = 0; bank < 2; bank++)
        if (contains(path, $sformatf("u_ch%0d", channel)) && contains(path, $sformatf("u_bank%0d", bank)))
          return 2 * channel + bank;
    return -1;
  endfunction

  function automatic int gate_of(string path);
    if (contains(path, "u_gate_ch0"))
      return 0;
    if (contains(path, "u_gate_ch1"))
      return 1;
    if (contains(path, "u_gate_cal"))
      return GATE_CAL;
    return -1;
  endfunction

  function automatic void watch_open(int memory, bit write, int unsigned address, bit [31:0] data);
    watch_memory = memory;
    watch_write = write;
    watch_address = address;
    watch_data = data;
    watch_hits = 0;
  endfunction

  function automatic void watch_close();
    watch_memory = -1;
  endfunction

endpackage

// Port 0 as the macro registers it at its clock edge.
module sram_port_probe #(
    parameter int ADDRESS_BITS = 9
) (
    input logic                    clk,
    input logic                    csb,
    input logic                    web,
    input logic [ADDRESS_BITS-1:0] address,
    input logic [31:0]             data
);

  import dfe_probe_pkg::*;

  int memory = -1;

  initial begin
    memory = memory_of($sformatf("%m"));
    if (memory >= 0)
      memory_probes[memory]++;
  end

  always @(posedge clk) begin
    if (memory >= 0 && memory < 4 && csb === 1'b0)
      bank_accesses++;
    if (memory >= 0 && memory == watch_memory && csb === 1'b0) begin
      if ((web === 1'b0) == watch_write && int'(address) == watch_address && (!watch_write || data === watch_data))
        watch_hits++;
    end
  end

endmodule

module clock_gate_probe (
    input logic gated_clk
);

  import dfe_probe_pkg::*;

  int gate = -1;

  initial begin
    gate = gate_of($sformatf("%m"));
    if (gate >= 0)
      gate_probes[gate]++;
  end

  always @(posedge gated_clk)
    if (gate >= 0)
      gate_edges[gate]++;

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_port_probe #(.ADDRESS_BITS(8)) u_port_probe (
    .clk(clk0), .csb(csb0), .web(web0), .address(addr0), .data(din0));

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_port_probe #(.ADDRESS_BITS(9)) u_port_probe (
    .clk(clk0), .csb(csb0), .web(web0), .address(addr0), .data(din0));

bind sky130_fd_sc_hd__sdlclkp_4 clock_gate_probe u_gate_probe (.gated_clk(GCLK));

// REQUEST HANDSHAKE
// A master holds its port 0 request and fields until the owner's done, an LMS request after an abort too.
// The modules bound here exist only in the RTL, and the netlist builds compile them without instances.
module request_probe #(
    parameter int FIELD_BITS = 42
) (
    input logic                  clk,
    input logic                  rst_n,
    input logic                  request,
    input logic [FIELD_BITS-1:0] fields,
    input logic                  done
);

  bit pending = 0;
  logic [FIELD_BITS-1:0] held;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      pending = 0;
    end else begin
      if (pending && request !== 1'b1)
        dfe_reference_pkg::fail($sformatf("%m: request withdrawn before done"));
      else if (pending && fields !== held)
        dfe_reference_pkg::fail($sformatf("%m: request fields changed before done"));
      pending = request === 1'b1 && done !== 1'b1;
      held = fields;
    end
  end

endmodule

bind wl_equalizer request_probe #(.FIELD_BITS(42)) u_lms_request (
    .clk(clk), .rst_n(rst_n), .request(lms_req), .fields({lms_we, lms_addr, lms_wdata}), .done(lms_done));

bind wl_equalizer request_probe #(.FIELD_BITS(42)) u_register_request (
    .clk(clk), .rst_n(rst_n), .request(reg_req), .fields({reg_we, reg_addr, reg_wdata}), .done(reg_done));

bind cal_estimator request_probe #(.FIELD_BITS(44)) u_register_request (
    .clk(clk), .rst_n(rst_n), .request(reg_req), .fields({reg_we, reg_select, reg_addr, reg_wdata}), .done(reg_done));
