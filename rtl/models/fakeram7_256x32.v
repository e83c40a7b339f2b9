// Behavioural model of the fakeram7_256x32 macro (single port, no reset)
module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [31:0] memory [0:255];

    // A write cycle also reads, and returns the word as it was before the write.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
        end
    end

endmodule
