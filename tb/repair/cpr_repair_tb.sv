`timescale 1ns/1ps

// Repair testbench: the top-level testbench with our cases, and the clock gates that load the
// configuration snapshot and each partition's phase message held to the edges of the case
package cpr_repair_pkg;

  // the case cycle of the coming rising edge, and whether it is judged
  int edge_index = 0;
  bit judged = 1'b0;

  // edges at which each gate must load, and those at which it did, by gate name
  bit expected [string][int];
  bit loaded [string][int];
  int gates [string];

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

  // "config" for the snapshot register's gate, "message0" to "message3" for the partitions'
  // message registers, and "" for every other gate
  function automatic string gate_name(input string place);
    int partition;
    if (contains(place, "u_config_crossing.u_config_gate.u_icg."))
      return "config";
    partition = partition_of(place);
    if (partition >= 0 && contains(place, "u_coarse_derotator.u_message_gate.u_icg."))
      return $sformatf("message%0d", partition);
    return "";
  endfunction

endpackage


module cpr_repair_tb;

  cpr_top_tb u_bench ();

  bit edges_loaded = 1'b0;

  task automatic read_edges();
    string test;
    string folder;
    string path;
    string name;
    int edge_number;
    int fd;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    path = {folder, "/", test, "/edges.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      u_bench.fail($sformatf("repair: %s missing, so the gate edges cannot be judged", path));
      return;
    end
    while ($fscanf(fd, "%s %d\n", name, edge_number) == 2)
      cpr_repair_pkg::expected[name][edge_number] = 1'b1;
    $fclose(fd);
    if (cpr_repair_pkg::expected.num() == 0)
      u_bench.fail($sformatf("repair: %s lists no gate edge", path));
    edges_loaded = 1'b1;
  endtask

  // As in the top-level testbench, the rising edge in case cycle i is the model's edge i, and
  // the count is stable at rising edges, so the index for the next edge is set there.
  always @(posedge u_bench.dsp_clk) begin
    cpr_repair_pkg::edge_index <= u_bench.case_cycle;
    cpr_repair_pkg::judged <= u_bench.case_running && edges_loaded;
  end

  initial begin
    read_edges();
  end

  // Verdict of the gate edges, once the last case edge has passed and before the top-level
  // testbench gives its own
  initial begin
    string name;
    int edge_number;
    wait (u_bench.case_done);
    @(negedge u_bench.dsp_clk);
    if (cpr_repair_pkg::expected.first(name))
      do begin
        if (!cpr_repair_pkg::gates.exists(name) || cpr_repair_pkg::gates[name] != 1) begin
          u_bench.fail($sformatf("repair: %0d gates found for %s, expected 1",
                                 cpr_repair_pkg::gates.exists(name) ? cpr_repair_pkg::gates[name] : 0, name));
          continue;
        end
        if (cpr_repair_pkg::expected[name].first(edge_number))
          do begin
            if (cpr_repair_pkg::loaded[name].exists(edge_number))
              $display("repair: %s loads at case edge %0d as expected", name, edge_number);
            else
              u_bench.fail($sformatf("repair: %s does not load at case edge %0d", name, edge_number));
          end while (cpr_repair_pkg::expected[name].next(edge_number));
      end while (cpr_repair_pkg::expected.next(name));
  end

endmodule


// Bound into the kit's clock gate cell, which stays an instance where sign-off's mutation runs
// flatten the design. It acts for the gates that cpr_repair_pkg names.
module cpr_repair_gate_check (
  input wire CLK,
  input wire ENA,
  input wire SE
);

  string name;

  initial begin
    name = cpr_repair_pkg::gate_name($sformatf("%m"));
    if (name != "") begin
      if (cpr_repair_pkg::gates.exists(name))
        cpr_repair_pkg::gates[name]++;
      else
        cpr_repair_pkg::gates[name] = 1;
    end
  end

  always @(posedge CLK)
    if (name != "" && !SE && ENA === 1'b1 && cpr_repair_pkg::judged)
      cpr_repair_pkg::loaded[name][cpr_repair_pkg::edge_index] = 1'b1;

endmodule

bind ICGx1_ASAP7_75t_R cpr_repair_gate_check u_repair_check (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
