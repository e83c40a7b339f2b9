`timescale 1ns/1ps

// Estimate-line testbench: the top-level testbench with our window cases, and the estimate
// gate of every partition held to the model's open and shut edges
package cpr_window_pkg;

  // expected enables for the coming rising edge, one bit a partition, and whether it is judged
  logic [3:0] expected = '0;
  bit judged = 1'b0;
  int edge_index = 0;

  // checker instances by partition
  int gates [4] = '{default: 0};
  longint open_edges [4] = '{default: 0};
  longint shut_edges [4] = '{default: 0};
  int errors [4] = '{default: 0};

  localparam int PRINT_LIMIT = 8;
  int printed = 0;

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


module cpr_window_tb;

  localparam int CASE_LINES = 65536;

  cpr_top_tb u_bench ();

  logic [3:0] gate_lines [CASE_LINES];
  bit gate_loaded = 1'b0;
  bit missing_reported = 1'b0;

  task automatic read_gate();
    string test;
    string folder;
    string path;
    int fd;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    path = {folder, "/", test, "/gate.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      u_bench.fail($sformatf("window: %s missing, so the estimate gates cannot be judged", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < CASE_LINES; i++)
      gate_lines[i] = 'x;
    $readmemh(path, gate_lines);
    gate_loaded = 1'b1;
  endtask

  // The stream driver moves to case line i at the falling edge that starts cycle i, and the
  // top's input register takes it at the rising edge in that cycle, which is the model's edge i.
  // The count is stable at rising edges, so the enables for the next edge are set there, with
  // the edge, and every checker reads the same value.
  always @(posedge u_bench.dsp_clk) begin
    logic [3:0] next;
    next = gate_loaded ? gate_lines[u_bench.case_cycle] : 'x;
    if (u_bench.case_running && $isunknown(next) && !missing_reported) begin
      u_bench.fail($sformatf("window: gate.hex has no line %0d", u_bench.case_cycle));
      missing_reported = 1'b1;
    end
    cpr_window_pkg::expected <= next;
    cpr_window_pkg::edge_index <= u_bench.case_cycle;
    cpr_window_pkg::judged <= u_bench.case_running && gate_loaded && !$isunknown(next);
  end

  initial begin
    read_gate();
  end

  // Verdict of the gate checks, once the last case edge has been judged and before the
  // top-level testbench gives its own
  initial begin
    wait (u_bench.case_done);
    @(negedge u_bench.dsp_clk);
    for (int s = 0; s < 4; s++) begin
      $display("window: sc%0d estimate gate %0d edges open and %0d shut as expected, %0d wrong", s,
               cpr_window_pkg::open_edges[s], cpr_window_pkg::shut_edges[s], cpr_window_pkg::errors[s]);
      if (cpr_window_pkg::gates[s] != 1)
        u_bench.fail($sformatf("window: %0d estimate gates found in partition %0d, expected 1", cpr_window_pkg::gates[s], s));
      else if (cpr_window_pkg::errors[s] != 0)
        u_bench.fail($sformatf("window: sc%0d estimate gate wrong at %0d edges", s, cpr_window_pkg::errors[s]));
      else if (cpr_window_pkg::open_edges[s] == 0 || cpr_window_pkg::shut_edges[s] == 0)
        u_bench.fail($sformatf("window: sc%0d estimate gate was not seen both open and shut", s));
    end
  end

endmodule


// Bound into the kit's clock gate cell, which stays an instance where sign-off's mutation runs
// flatten the design. It acts for the estimate gate of the final corrector alone.
module cpr_window_gate_check (
  input wire CLK,
  input wire ENA,
  input wire SE
);

  string place;
  int partition = -1;

  initial begin
    place = $sformatf("%m");
    if (cpr_window_pkg::contains(place, "u_estimate_gate.u_icg."))
      partition = cpr_window_pkg::partition_of(place);
    if (partition >= 0)
      cpr_window_pkg::gates[partition]++;
  end

  always @(posedge CLK) begin
    logic want;
    if (partition >= 0 && !SE && cpr_window_pkg::judged) begin
      want = cpr_window_pkg::expected[partition];
      if (ENA !== want) begin
        cpr_window_pkg::errors[partition]++;
        if (cpr_window_pkg::printed < cpr_window_pkg::PRINT_LIMIT) begin
          cpr_window_pkg::printed++;
          $display("GATE sc%0d case cycle %0d: estimate gate enable %b, expected %b", partition,
                   cpr_window_pkg::edge_index, ENA, want);
        end
      end else if (want) begin
        cpr_window_pkg::open_edges[partition]++;
      end else begin
        cpr_window_pkg::shut_edges[partition]++;
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R cpr_window_gate_check u_window_check (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
