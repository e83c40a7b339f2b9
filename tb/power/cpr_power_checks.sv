`timescale 1ns/1ps

// Clock-gate checkers of the delay lines
package cpr_power_pkg;

  // case in progress, and partitions whose delay lines all hold still by the case's quiet.txt
  bit running = 1'b0;
  bit [3:0] quiet = '0;
  int quiet_windows = 0;

  // checker instances
  int line_models = 0;
  int drain_gates = 0;

  // edges judged over the run
  longint moving_edges = 0;
  longint shut_edges = 0;
  longint quiet_edges = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // the digit after "u_partition" in an instance name, or -1
  function automatic int partition_of(input string text);
    for (int i = 0; i + 12 <= text.len(); i++)
      if (text.substr(i, i + 10) == "u_partition" && text[i + 11] inside {["0":"3"]})
        return text[i + 11] - "0";
    return -1;
  endfunction

endpackage


// Bound into every cpr_gated_line. We count the edges since a value last entered the line
// and hold the gate enable to the rule: open at every edge where some stage would take a new
// value, shut at every edge after STAGES edges in a row with no new value. A reset leaves
// every stage equal and the count clear, so the line counts as drained after it.
module cpr_gated_line_check #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input logic                         clk,
  input logic                         rst_n,
  input logic                         test_enable,
  input logic [WIDTH-1:0]             line_in,
  input logic [STAGES-1:0][WIDTH-1:0] line,
  input logic                         gate_enable
);

  string place;
  int quiet = 0;
  int errors = 0;

  initial begin
    place = $sformatf("%m");
    cpr_power_pkg::line_models++;
  end

  always @(posedge clk) begin
    logic moving;
    logic entering;
    string problem;
    moving = {line[STAGES-2:0], line_in} != line;
    entering = line_in != line[0];
    problem = "";

    if (test_enable) begin
      quiet = 0;
    end else if (!rst_n) begin
      if (!gate_enable)
        problem = "gate shut in reset";
      quiet = STAGES;
    end else begin
      quiet = entering ? 0 : (quiet < STAGES ? quiet + 1 : STAGES);
      if (moving) begin
        cpr_power_pkg::moving_edges++;
        if (!gate_enable)
          problem = "gate shut while a stage takes a new value";
      end
      if (quiet >= STAGES) begin
        cpr_power_pkg::shut_edges++;
        if (gate_enable)
          problem = $sformatf("gate open although no value has entered for %0d edges", STAGES);
      end
    end

    if (problem != "") begin
      errors++;
      if (errors == 1)
        $error("%s: %s", place, problem);
    end
  end

endmodule


// Bound into the kit's clock gate cell. Sign-off's mutation runs flatten the design and keep
// only cells and macros as instances, so the line models above are gone there and this
// checker stands in. It acts for the gates of cpr_gated_line (instance u_gate) and wants
// them shut in func mode while the case marks their partition quiet. Where the case has
// quiet windows, every such gate must also have been judged in one after it had opened
// for the case's own traffic, not only for a reset.
module cpr_drain_check (
  input wire CLK,
  input wire ENA,
  input wire SE
);

  string place;
  int partition = -1;
  bit opened = 1'b0;
  bit judged = 1'b0;
  int errors = 0;

  initial begin
    place = $sformatf("%m");
    if (cpr_power_pkg::contains(place, ".u_gate.u_icg."))
      partition = cpr_power_pkg::partition_of(place);
    if (partition >= 0)
      cpr_power_pkg::drain_gates++;
  end

  always @(posedge CLK) begin
    if (partition >= 0 && !SE) begin
      if (!cpr_power_pkg::quiet[partition]) begin
        opened |= ENA && cpr_power_pkg::running;
      end else begin
        cpr_power_pkg::quiet_edges++;
        judged |= opened;
        if (ENA) begin
          errors++;
          if (errors == 1)
            $error("%s: gate open while every line of partition %0d holds still", place, partition);
        end
      end
    end
  end

  final
    if (partition >= 0 && !judged && cpr_power_pkg::quiet_windows > 0)
      $display("BENCH FAIL power: %s was never judged in a quiet window after it had opened", place);

endmodule
