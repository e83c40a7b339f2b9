// Behavioural model of the kit's integrated clock gate, for simulation only
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    // Latch is open while CLK is low, so the enable settles before the rising edge
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch <= ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
