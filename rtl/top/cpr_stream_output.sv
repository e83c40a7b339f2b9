// Demapper output register of one subcarrier
module cpr_stream_output #(
    parameter int LANES = 2,
    localparam int DATA_WIDTH = 32 * LANES
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  out_valid,
    input  logic                  out_frame,
    input  logic [DATA_WIDTH-1:0] out_data,

    output logic                  dm_valid,
    output logic                  dm_frame,
    output logic [DATA_WIDTH-1:0] dm_data
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dm_valid <= 1'b0;
            dm_frame <= 1'b0;
            dm_data  <= '0;
        end else begin
            dm_valid <= out_valid;
            dm_frame <= out_frame;
            dm_data  <= out_data;
        end
    end

endmodule
