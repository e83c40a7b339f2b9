`timescale 1ns/1ps

// STATUS testbench: the top-level testbench on our case, with the sticky bits of every STATUS
// read held to the value that the specification gives for its step
module cpr_status_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam int STEPS = 8;

  cpr_top_tb u_bench ();

  // The sticky bits 10 and 8:0 of each STATUS read of the case, in bus order. The case
  // changes no configuration, so phase lost stays clear throughout.
  localparam logic [31:0] STICKY = 32'h0000_05FF;
  localparam logic [31:0] EXPECTED [STEPS] = '{
    32'h00F,
    32'h000,
    32'h100,
    32'h000,
    32'h10F,
    32'h000,
    32'h10E,
    32'h000
  };

  string step_names [STEPS] = '{
    "after the first stop",
    "after the clear of bits 3:0",
    "after a word on sc1 to sc3 off the pilot grid",
    "after the clear of bit 8",
    "after a word on sc0 alone and the second stop",
    "after the clear of bits 10 and 8:0",
    "after a word on sc1 to sc3 at a pilot",
    "after the clear of bits 8 and 3:1"
  };

  logic [31:0] reads [$];
  bit status_data_phase = 1'b0;

  // STATUS reads as they complete on the bus. The bench master moves the bus on falling
  // fabric_clk edges, so the rising edge sees it settled.
  always @(posedge u_bench.fabric_clk) begin
    if (!u_bench.fabric_rst_n) begin
      status_data_phase <= 1'b0;
    end else if (u_bench.ahb_hready === 1'b1) begin
      if (status_data_phase && u_bench.ahb_hresp === 1'b0)
        reads.push_back(u_bench.ahb_hrdata);
      status_data_phase <= u_bench.ahb_hsel === 1'b1 && u_bench.ahb_htrans[1] === 1'b1
                           && u_bench.ahb_hwrite === 1'b0 && u_bench.ahb_haddr === ADDR_STATUS;
    end
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (test != "status_words")
      u_bench.fail($sformatf("status: case %s has no list of STATUS steps, only status_words", test));
  end

  // Verdict of the steps, once the last access has ended and before the top-level testbench
  // gives its own
  initial begin
    wait (u_bench.case_done);
    wait (u_bench.queue_read == u_bench.queue_write && !u_bench.ahb_busy);
    @(negedge u_bench.dsp_clk);
    if (reads.size() != STEPS)
      u_bench.fail($sformatf("status: %0d STATUS reads completed, expected %0d", reads.size(), STEPS));
    for (int i = 0; i < STEPS && i < reads.size(); i++) begin
      if ((reads[i] & STICKY) !== EXPECTED[i])
        u_bench.fail($sformatf("status: STATUS %s read %03h in bits 10 and 8:0, expected %03h", step_names[i],
                               reads[i] & STICKY, EXPECTED[i]));
      else
        $display("status: STATUS %s reads %03h as expected", step_names[i], reads[i] & STICKY);
    end
  end

endmodule
