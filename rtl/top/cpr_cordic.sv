// Pipelined vectoring CORDIC, atan2 of a 28-bit vector as a 16-bit phase
//
// We take one vector per cycle and give its angle 13 cycles later. The first stage folds the left
// half-plane over, then the sixteen micro-rotations run one per stage while the words are wide and
// two per stage after that. The stages only record the direction of each micro-rotation, and the
// last one adds up the matching arctangents in 18-bit angle units (2*pi = 2^18).
//
// A vector marked valid moves the pipeline on; each stage's clock runs only when a valid vector
// enters it, so the stages hold between the vectors whose angles are used. The angle of a valid
// vector is the same as with a free-running pipeline. The gates open during reset and in test
// mode.
module cpr_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               in_valid,
    input  logic signed [27:0] in_x,
    input  logic signed [27:0] in_y,
    output logic [15:0]        angle
);

    localparam int WIDTH = 30;
    localparam int ITERATIONS = 16;
    localparam int SINGLE_STAGES = 6;
    localparam int STAGES = SINGLE_STAGES + (ITERATIONS - SINGLE_STAGES) / 2;

    // atan(2^-i) in units of 2*pi / 2^18
    localparam logic [17:0] ARCTANGENT [ITERATIONS] = '{
        18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652, 18'd326,
        18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5, 18'd3, 18'd1
    };

    // Every micro-rotation adds or subtracts its arctangent, so the angle is the start value minus
    // all arctangents plus twice those that were added. The start value 2 rounds the final shift.
    localparam logic [17:0] ARCTANGENT_SUM = 18'd72730;
    localparam logic [17:0] ANGLE_BASE = 18'd2 - ARCTANGENT_SUM;
    localparam logic [17:0] ANGLE_HALF_TURN = 18'd131072;

    typedef struct packed {
        logic signed [WIDTH-1:0] x;
        logic signed [WIDTH-1:0] y;
        logic                    folded;
        logic [ITERATIONS-1:0]   added;
    } vector_t;

    // X stays positive and below 1.65 * sqrt(2) * 2^27 < 2^29, and after micro-rotation i the
    // magnitude of Y is at most X * 2^-i plus one unit per floor shift so far. We cut Y to 31 - i
    // bits, which changes no result but shortens the carry chains.
    function automatic logic signed [WIDTH-1:0] cut(input logic signed [WIDTH-1:0] value, input int bits);
        logic signed [WIDTH-1:0] result;
        for (int b = 0; b < WIDTH; b++) begin
            result[b] = (b < bits) ? value[b] : value[bits-1];
        end
        return result;
    endfunction

    function automatic vector_t rotate(input vector_t v, input int i);
        vector_t result;
        result = v;
        result.added[i] = v.y >= 0;
        if (v.y >= 0) begin
            result.x = v.x + (v.y >>> i);
            result.y = v.y - (v.x >>> i);
        end else begin
            result.x = v.x - (v.y >>> i);
            result.y = v.y + (v.x >>> i);
        end
        result.y = cut(result.y, (31 - i < WIDTH) ? 31 - i : WIDTH);
        return result;
    endfunction

    function automatic vector_t run_stage(input vector_t v, input int s);
        vector_t result;
        result = v;
        if (s < SINGLE_STAGES) begin
            result = rotate(result, s);
        end else begin
            result = rotate(result, 2*s - SINGLE_STAGES);
            result = rotate(result, 2*s - SINGLE_STAGES + 1);
        end
        return result;
    endfunction

    vector_t stage [STAGES+1];

    // Half-plane fold
    vector_t start;

    always_comb begin
        start.added = '0;
        start.folded = in_x < 0;
        if (in_x < 0) begin
            start.x = -WIDTH'(in_x);
            start.y = -WIDTH'(in_y);
        end else begin
            start.x = WIDTH'(in_x);
            start.y = WIDTH'(in_y);
        end
    end

    // Valid of each stage's vector
    logic [STAGES:0] valid;

    always_ff @(posedge clk) begin
        if (!rst_n)
            valid <= '0;
        else
            valid <= {valid[STAGES-1:0], in_valid};
    end

    // Micro-rotations, each stage behind a gate that opens as a valid vector enters it
    logic [STAGES:0] stage_clk;

    cpr_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (in_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[0])
    );

    vector_t first;

    always_ff @(posedge stage_clk[0]) begin
        first <= start;
    end

    assign stage[0] = first;

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
        cpr_clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (valid[s-1] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[s])
        );

        vector_t rotated;

        always_ff @(posedge stage_clk[s]) begin
            rotated <= run_stage(stage[s-1], s - 1);
        end

        assign stage[s] = rotated;
    end

    // Angle
    logic [17:0] added_sum;
    logic [17:0] angle_full;

    always_comb begin
        added_sum = 18'd0;
        for (int i = 0; i < ITERATIONS; i++) begin
            if (stage[STAGES].added[i])
                added_sum = added_sum + ARCTANGENT[i];
        end
    end

    assign angle_full = ANGLE_BASE + (stage[STAGES].folded ? ANGLE_HALF_TURN : 18'd0) + (added_sum << 1);

    logic angle_clk;

    cpr_clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (valid[STAGES] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (angle_clk)
    );

    always_ff @(posedge angle_clk) begin
        angle <= 16'(angle_full >> 2);
    end

endmodule
