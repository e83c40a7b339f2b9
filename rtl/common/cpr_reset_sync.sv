// Reset synchronizer with both edges taken through two flops
module cpr_reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic reset_n
);

    // The raw reset is data, not an asynchronous pin, so assertion is as synchronous as release.
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= async_reset_n;
        second_stage <= first_stage;
    end

    assign reset_n = second_stage;

endmodule
