// Equalizer input register of one subcarrier
module cpr_stream_input #(
    parameter int LANES = 2,
    localparam int DATA_WIDTH = 32 * LANES
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  eq_valid,
    input  logic                  eq_frame,
    input  logic [DATA_WIDTH-1:0] eq_data,

    output logic                  in_valid,
    output logic                  in_frame,
    output logic [DATA_WIDTH-1:0] in_data
);

    // Words arriving during reset are dropped.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_frame <= 1'b0;
        end else begin
            in_valid <= eq_valid;
            in_frame <= eq_frame;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= eq_data;
    end

endmodule
