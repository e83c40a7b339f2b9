// Two-flop synchronizer, one chain per bit
module cpr_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    // No reset here, because a synchronous reset would put a gate in front of the first stage.
    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    always_ff @(posedge clk) begin
        first_stage <= async_in;
        second_stage <= first_stage;
    end

    assign sync_out = second_stage;

endmodule
