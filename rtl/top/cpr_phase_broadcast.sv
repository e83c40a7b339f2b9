// Phase message registers for the four partitions, one stage each
//
// The anchors and slopes arrive one slot per cycle and are held here, and the valid follows the
// estimator's strobe, so that every partition takes its message at the same edge. The data change
// only while no valid is due, because estimator events are at least 16 cycles apart.
module cpr_phase_broadcast (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       message_load,
    input  logic [15:0]      message_anchor,
    input  logic [15:0]      message_slope,
    input  logic             message_valid,
    input  logic [3:0]       message_mask,
    input  logic [8:0]       message_index,

    output logic [3:0]       phase_valid,
    output logic [3:0][8:0]  phase_index,
    output logic [3:0][15:0] phase_anchor_x,
    output logic [3:0][15:0] phase_anchor_y,
    output logic [3:0][20:0] phase_slope_x,
    output logic [3:0][20:0] phase_slope_y
);

    // Per-partition registers, slot k = 4*p + s
    logic [3:0][15:0] slope_x;
    logic [3:0][15:0] slope_y;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (message_load[s]) begin
                phase_anchor_x[s] <= message_anchor;
                slope_x[s] <= message_slope;
            end
            if (message_load[4+s]) begin
                phase_anchor_y[s] <= message_anchor;
                slope_y[s] <= message_slope;
            end
            if (message_valid)
                phase_index[s] <= message_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            phase_valid <= 4'b0000;
        else
            phase_valid <= message_valid ? message_mask : 4'b0000;
    end

    // Slopes carry five more fraction bits than phases, so the 16-bit difference only extends.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            phase_slope_x[s] = 21'(signed'(slope_x[s]));
            phase_slope_y[s] = 21'(signed'(slope_y[s]));
        end
    end

endmodule
