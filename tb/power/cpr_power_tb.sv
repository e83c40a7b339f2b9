`timescale 1ns/1ps

// Clock-gating testbench: the top-level testbench and its cases, with the gate checkers bound in
module cpr_power_tb;

  cpr_top_tb u_bench ();

  // quiet windows of the case, "subcarrier first last" in case cycles
  int window_partition [$];
  int window_first [$];
  int window_last [$];

  task automatic read_quiet();
    string test;
    string folder;
    string line;
    int fd;
    int partition;
    int first;
    int last;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    fd = $fopen({folder, "/", test, "/quiet.txt"}, "r");
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0) begin
      string word;
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#")
        continue;
      if (line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if ($sscanf(line, "%d %d %d", partition, first, last) != 3 || partition < 0 || partition > 3 || last < first) begin
        $display("BENCH FAIL power: quiet.txt line '%s' not understood", line);
        continue;
      end
      window_partition.push_back(partition);
      window_first.push_back(first);
      window_last.push_back(last);
    end
    $fclose(fd);
    cpr_power_pkg::quiet_windows = window_first.size();
  endtask

  // The stream driver moves to case line i at the falling edge that starts cycle i and then
  // counts on, so a rising edge sees i + 1. The flags are set with the edge, so that every
  // checker reads the same value.
  always @(posedge u_bench.dsp_clk) begin
    logic [3:0] quiet;
    quiet = '0;
    if (u_bench.case_running)
      foreach (window_first[i])
        if (u_bench.case_cycle - 1 >= window_first[i] && u_bench.case_cycle - 1 <= window_last[i])
          quiet[window_partition[i]] = 1'b1;
    cpr_power_pkg::running <= u_bench.case_running;
    cpr_power_pkg::quiet <= quiet;
  end

  // The line models are absent where the design is flattened, and otherwise one for each gate.
  initial begin
    read_quiet();
    #1;
    $display("power: %0d line models, %0d line gates, %0d quiet windows", cpr_power_pkg::line_models,
             cpr_power_pkg::drain_gates, cpr_power_pkg::quiet_windows);
    if (cpr_power_pkg::drain_gates == 0)
      $display("BENCH FAIL power: no gate of a cpr_gated_line found");
    else if (cpr_power_pkg::line_models != 0 && cpr_power_pkg::line_models != cpr_power_pkg::drain_gates)
      $display("BENCH FAIL power: %0d line models against %0d line gates", cpr_power_pkg::line_models,
               cpr_power_pkg::drain_gates);
  end

  final
    $display("power: %0d line edges with a stage moving, %0d with the line drained, %0d gate edges in quiet windows",
             cpr_power_pkg::moving_edges, cpr_power_pkg::shut_edges, cpr_power_pkg::quiet_edges);

endmodule

bind cpr_gated_line cpr_gated_line_check #(
  .WIDTH  (WIDTH),
  .STAGES (STAGES)
) u_gating_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable   (test_enable),
  .line_in     (line_in),
  .line        (line),
  .gate_enable (u_gate.enable)
);

bind ICGx1_ASAP7_75t_R cpr_drain_check u_drain_check (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
