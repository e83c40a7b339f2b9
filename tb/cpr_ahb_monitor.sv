`timescale 1ns/1ps

// AHB-Lite slave response rules, checked on every fabric_clk edge
module cpr_ahb_monitor (
  input  logic clk,
  input  logic enable,
  input  logic hsel,
  input  logic [1:0] htrans,
  input  logic hready,
  input  logic hreadyout,
  input  logic hresp,
  output int   error_count
);

  logic data_phase = 1'b0;
  logic error_first = 1'b0;
  initial error_count = 0;

  task automatic report(input string text);
    error_count++;
    if (error_count <= 20)
      $display("AHB PROTOCOL ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    if (!enable) begin
      data_phase = 1'b0;
      error_first = 1'b0;
    end else begin
      if ($isunknown({hreadyout, hresp}))
        report($sformatf("HREADYOUT=%b HRESP=%b", hreadyout, hresp));
      else begin
        // idle data phase
        if (!data_phase && (!hreadyout || hresp))
          report("wait state or ERROR without a transfer in its data phase");

        // two-cycle ERROR response
        if (error_first && !(hreadyout && hresp))
          report("first ERROR cycle not followed by HREADYOUT=1 HRESP=1");
        if (!error_first && hreadyout && hresp)
          report("ERROR completed without its first cycle");
        error_first = hresp && !hreadyout;
      end

      if (hready === 1'b1)
        data_phase = hsel && htrans[1];
    end
  end

endmodule
