// Delay line whose clock runs only while a change is on its way through. A new value entering
// the first stage restarts a count of the stages it has yet to pass; while the count is zero
// and the input equals the first stage, every stage equals the one before it, so a closed gate
// holds exactly what a shift would write. The gate opens during reset and on the test enable.
module cpr_gated_line #(
    parameter int               WIDTH  = 1,
    parameter int               STAGES = 2,
    parameter logic [WIDTH-1:0] RESET  = '0
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_enable,
    input  logic [WIDTH-1:0]             line_in,
    output logic [STAGES-1:0][WIDTH-1:0] line
);

    localparam int CountWidth = $clog2(STAGES);

    logic                  entering;
    logic [CountWidth-1:0] in_flight;
    logic                  line_clk;

    assign entering = line_in != line[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (entering) begin
            in_flight <= CountWidth'(STAGES - 1);
        end else if (in_flight != '0) begin
            in_flight <= in_flight - 1'b1;
        end
    end

    cpr_clock_gate u_gate (
        .clk         (clk),
        .enable      (entering | (in_flight != '0) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
        if (!rst_n) begin
            line <= {STAGES{RESET}};
        end else begin
            line <= {line[STAGES-2:0], line_in};
        end
    end

endmodule
