// Phase message registers for the four partitions, one stage each
//
// The anchors and slopes arrive one slot per cycle and are held here, and the valid follows the
// estimator's strobe, so that every partition takes its message at the same edge. The data change
// only while no valid is due, because estimator events are at least 16 cycles apart.
module cpr_phase_broadcast (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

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

    // Per-partition registers, slot k = 4*p + s. Each slot is loaded once in an estimator event,
    // so its registers sit behind a gate of their own; so does the index, which moves only with
    // the valid.
    logic [3:0][15:0] slope_x;
    logic [3:0][15:0] slope_y;

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic x_clk;
        logic y_clk;
        logic [15:0] anchor_x_q;
        logic [15:0] anchor_y_q;
        logic [15:0] slope_x_q;
        logic [15:0] slope_y_q;

        cpr_clock_gate u_x_gate (
            .clk         (clk),
            .enable      (message_load[s]),
            .test_enable (scan_en),
            .gated_clk   (x_clk)
        );

        cpr_clock_gate u_y_gate (
            .clk         (clk),
            .enable      (message_load[4+s]),
            .test_enable (scan_en),
            .gated_clk   (y_clk)
        );

        always_ff @(posedge x_clk) begin
            anchor_x_q <= message_anchor;
            slope_x_q <= message_slope;
        end

        always_ff @(posedge y_clk) begin
            anchor_y_q <= message_anchor;
            slope_y_q <= message_slope;
        end

        assign phase_anchor_x[s] = anchor_x_q;
        assign phase_anchor_y[s] = anchor_y_q;
        assign slope_x[s] = slope_x_q;
        assign slope_y[s] = slope_y_q;
    end

    logic index_clk;

    cpr_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (message_valid),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        phase_index <= {4{message_index}};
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
