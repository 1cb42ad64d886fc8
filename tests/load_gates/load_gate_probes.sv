`timescale 1ns/1ps

// LOAD GATE STATE
package load_gate_pkg;

  localparam string PREFIX = "u_load_gate_";
  localparam int SHOWN = 8;   // failures printed for each gate

  // clk_core and scan_en as the top sees them
  logic core_clock = 1'b0;
  logic scan_enable = 1'b0;

  // every clock_gate instance
  string  gate_path [$];
  longint input_edges [$];
  longint gated_edges [$];
  bit     gate_claimed [$];

  // every row of the table, one for each host instance
  string  row_path [$];
  string  row_host [$];
  string  row_load [$];
  int     row_gate [$];
  longint row_opened [$];
  longint row_closed [$];
  longint row_spare [$];
  longint row_unknown [$];
  longint row_shifted [$];
  int     row_failures [$];

  int failures = 0;

  function automatic string parent(string path);
    for (int k = path.len() - 1; k > 0; k--)
      if (path[k] == ".")
        return path.substr(0, k - 1);
    return "";
  endfunction

  function automatic string leaf(string path);
    for (int k = path.len() - 1; k > 0; k--)
      if (path[k] == ".")
        return path.substr(k + 1, path.len() - 1);
    return path;
  endfunction

  function automatic bit is_load_gate(string path);
    string name;
    name = leaf(path);
    return name.len() > PREFIX.len() && name.substr(0, PREFIX.len() - 1) == PREFIX;
  endfunction

  function automatic int add_gate(string path);
    gate_path.push_back(path);
    input_edges.push_back(0);
    gated_edges.push_back(0);
    gate_claimed.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic int add_row(string path, string host, string load);
    row_path.push_back(path);
    row_host.push_back(host);
    row_load.push_back(load);
    row_gate.push_back(-1);
    row_opened.push_back(0);
    row_closed.push_back(0);
    row_spare.push_back(0);
    row_unknown.push_back(0);
    row_shifted.push_back(0);
    row_failures.push_back(0);
    return row_path.size() - 1;
  endfunction

  function automatic int find_gate(string path);
    foreach (gate_path[k])
      if (gate_path[k] == path)
        return k;
    return -1;
  endfunction

  function automatic void fail(int row, string message);
    failures++;
    if (row >= 0) begin
      row_failures[row]++;
      if (row_failures[row] > SHOWN)
        return;
    end
    $display("LOAD GATE FAIL %0t %s", $time, message);
  endfunction

endpackage

// GATE TAP
// Counts the edges into and out of every clock_gate instance.
module load_gate_tap (
    input logic clk,
    input logic gated_clk
);

  import load_gate_pkg::*;

  int gate = -1;

  initial
    gate = add_gate(parent($sformatf("%m")));

  always @(posedge clk)
    if (clk === 1'b1)
      input_edges[gate]++;

  always @(posedge gated_clk)
    if (gated_clk === 1'b1)
      gated_edges[gate]++;

endmodule

// ROW
// One gate of the table with its group's load condition. The conditions are
// sampled at the falling edge of clk_core and judge the rising edge after it,
// since every input of the design changes only after a rising edge. An edge
// where the group does not load is accepted only where spare is high.
module load_gate_row #(
    parameter string HOST = "",
    parameter string GATE = "",
    parameter string LOAD = "",
    parameter bit    USED = 1'b1
) (
    input logic load,
    input logic spare
);

  import load_gate_pkg::*;

  int     row = -1;
  string  path;
  logic   load_sampled = 1'bx;
  logic   spare_sampled = 1'b0;
  logic   scan_sampled = 1'b0;
  longint inputs_seen = 0;
  longint passed_seen = 0;

  initial
    if (USED) begin
      path = {parent($sformatf("%m")), ".", GATE};
      row = add_row(path, HOST, LOAD);
    end

  always @(negedge core_clock) begin
    longint inputs;
    longint passed;
    int gate;

    if (row >= 0) begin
      gate = row_gate[row];
      if (gate < 0) begin
        gate = find_gate(path);
        if (gate < 0) begin
          fail(row, $sformatf("%s is missing", path));
          row = -1;
        end else begin
          row_gate[row] = gate;
          gate_claimed[gate] = 1;
          inputs_seen = input_edges[gate];
          passed_seen = gated_edges[gate];
        end
      end
    end

    if (row >= 0 && gate >= 0) begin
      inputs = input_edges[gate] - inputs_seen;
      passed = gated_edges[gate] - passed_seen;
      inputs_seen = input_edges[gate];
      passed_seen = gated_edges[gate];

      if (inputs > 1 || passed > inputs)
        fail(row, $sformatf("%s: %0d edges in and %0d out in one clk_core cycle", path, inputs, passed));
      else if (inputs == 1 && scan_sampled === 1'b1) begin
        row_shifted[row]++;
        if (passed == 0)
          fail(row, $sformatf("%s held back an edge in scan shift", path));
      end else if (inputs == 1 && load_sampled === 1'b0) begin
        row_closed[row]++;
        if (passed != 0 && spare_sampled === 1'b1)
          row_spare[row]++;
        else if (passed != 0)
          fail(row, $sformatf("%s passed an edge where its group does not load (%s low)", path, LOAD));
      end else if (inputs == 1 && load_sampled === 1'b1) begin
        row_opened[row]++;
        if (passed == 0)
          fail(row, $sformatf("%s held back an edge where its group loads (%s high)", path, LOAD));
      end else if (inputs == 1) begin
        row_unknown[row]++;
      end
    end

    load_sampled = load;
    spare_sampled = spare;
    scan_sampled = scan_enable;
  end

endmodule

// MONITOR
// Bound to the top. At the end of the run every row must have found its gate,
// and every load gate must have a row, have passed an edge and, outside scan
// shift, have been judged closed at least once.
module load_gate_monitor (
    input logic clk_core,
    input logic scan_en
);

  import load_gate_pkg::*;

  // scan_en first, so that the rows read it at the same falling edge
  always @(clk_core) begin
    scan_enable = scan_en;
    core_clock = clk_core;
  end

  final begin
    int load_gates;
    int gate;

    load_gates = 0;
    foreach (gate_path[k])
      if (is_load_gate(gate_path[k])) begin
        load_gates++;
        if (!gate_claimed[k])
          fail(-1, $sformatf("%s has no row in the table", gate_path[k]));
      end
    if (row_path.size() == 0)
      fail(-1, "no row of the table is bound");

    $display("LOAD GATE %8s %8s %8s %8s %8s %8s %8s  %s (%s)", "in", "passed", "closed", "spare", "unknown",
             "shift", "failed", "gate", "module");
    foreach (row_path[k]) begin
      gate = row_gate[k];
      if (gate < 0) begin
        $display("LOAD GATE %8s %8s %8s %8s %8s %8s %8s  %s (%s)", "-", "-", "-", "-", "-", "-", "-", row_path[k],
                 row_host[k]);
        if (row_failures[k] == 0)
          fail(-1, $sformatf("%s is missing", row_path[k]));
        continue;
      end
      $display("LOAD GATE %8d %8d %8d %8d %8d %8d %8d  %s (%s)", input_edges[gate], gated_edges[gate],
               row_closed[k], row_spare[k], row_unknown[k], row_shifted[k], row_failures[k], row_path[k], row_host[k]);
      if (gated_edges[gate] == 0)
        fail(-1, $sformatf("%s never opened", row_path[k]));
      if (row_shifted[k] == 0 && row_closed[k] == 0)
        fail(-1, $sformatf("%s was never judged closed", row_path[k]));
    end

    if (failures == 0)
      $display("LOAD GATES PASS %0d rows, %0d load gates", row_path.size(), load_gates);
    else
      $display("LOAD GATES FAIL %0d failures", failures);
  end

endmodule

bind madang_dfe load_gate_monitor u_load_gate_monitor (.clk_core(clk_core), .scan_en(scan_en));

bind clock_gate load_gate_tap u_load_gate_tap (.clk(clk), .gated_clk(gated_clk));
