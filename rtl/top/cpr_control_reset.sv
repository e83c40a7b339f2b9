// Reset synchronizer and crossing-flop clear for one clock domain of the control block
module cpr_control_reset #(
    parameter int HOLD = 4
) (
    input  logic clk,
    input  logic async_reset_n,
    output logic reset_n,
    output logic clear_n
);

    cpr_reset_sync u_reset_sync (
        .clk           (clk),
        .async_reset_n (async_reset_n),
        .reset_n       (reset_n)
    );

    // Toggles and the data they qualify are cleared HOLD cycles after the rest of the domain,
    // so the other domain has seen reset_n through its synchronizer before any of them moves.
    logic [HOLD-1:0] reset_age;

    always_ff @(posedge clk) begin
        if (reset_n)
            reset_age <= '0;
        else
            reset_age <= {reset_age[HOLD-2:0], 1'b1};
    end

    assign clear_n = reset_n | ~reset_age[HOLD-1];

endmodule
