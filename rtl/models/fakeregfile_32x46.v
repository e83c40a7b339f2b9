// Behavioural model of the fakeregfile_32x46 macro (1R1W, no reset)
module fakeregfile_32x46 (
    output reg [45:0] rdata_out,
    input      [4:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [4:0]  waddr_in,
    input      [45:0] wdata_in,
    input      [45:0] wmask_in,
    input             wen_in,
    input             wclk
);

    reg [45:0] memory [0:31];

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
