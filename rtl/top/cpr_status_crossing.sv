// STATUS and THETA readback from dsp_clk to fabric_clk by a request and acknowledge toggle pair.
// The dsp side keeps the status pulses as sticky bits and, on a request, captures the word that was
// asked for into a return register that stays unchanged until the next request. Each request also
// carries a clear mask, empty for reads and the written bits 10 and 8:0 for a STATUS write, and the
// capture clears the sticky bits set in it. A pulse in the capture cycle keeps its bit set.
// Sticky bit 10 (mask and sticky index 9) records each fall of phase valid.
module cpr_status_crossing (
    input  logic        fabric_clk,
    input  logic        fabric_reset_n,
    input  logic        fabric_clear_n,
    input  logic        dsp_in_reset,
    input  logic        read_start,
    input  logic        read_theta,
    input  logic [9:0]  clear_mask,
    output logic        read_done,
    output logic        read_error,
    output logic [31:0] read_data,

    input  logic        dsp_clk,
    input  logic        dsp_reset_n,
    input  logic        dsp_clear_n,
    input  logic        fabric_in_reset,
    input  logic [3:0]  stat_extrapolated,
    input  logic [3:0]  stat_marker_error,
    input  logic        stat_valid_mismatch,
    input  logic        stat_phase_valid,
    input  logic        stat_phase_lost,
    input  logic [23:0] stat_theta
);

    // Fabric side
    logic        request_toggle;
    logic        request_theta;
    logic [9:0]  request_clear;
    logic        waiting;
    logic        ack_toggle;
    logic [31:0] return_data;
    logic        ack_sync;
    logic        ack_seen;
    logic        ack_event;
    logic        launch;

    cpr_sync u_ack_sync (
        .clk      (fabric_clk),
        .async_in (ack_toggle),
        .sync_out (ack_sync)
    );

    // Edges are ignored while either domain is in reset
    always_ff @(posedge fabric_clk) begin
        ack_seen <= ack_sync;
    end

    assign ack_event = (ack_sync != ack_seen) & fabric_reset_n & ~dsp_in_reset;
    assign launch = read_start & ~dsp_in_reset;

    assign read_done = waiting & ack_event;
    assign read_data = return_data;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_reset_n) begin
            waiting <= 1'b0;
            read_error <= 1'b0;
        end else begin
            read_error <= dsp_in_reset & (read_start | waiting);
            if (launch)
                waiting <= 1'b1;
            else if (ack_event | dsp_in_reset)
                waiting <= 1'b0;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_clear_n) begin
            request_toggle <= 1'b0;
            request_theta <= 1'b0;
            request_clear <= '0;
        end else if (fabric_reset_n & launch) begin
            request_toggle <= ~request_toggle;
            request_theta <= read_theta;
            request_clear <= clear_mask;
        end
    end

    // Dsp side
    logic        request_sync;
    logic        request_seen;
    logic        capture;
    logic [9:0]  sticky;
    logic [10:0] status_now;

    cpr_sync u_request_sync (
        .clk      (dsp_clk),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    // Edges are ignored while either domain is in reset
    always_ff @(posedge dsp_clk) begin
        request_seen <= request_sync;
    end

    assign capture = (request_sync != request_seen) & dsp_reset_n & ~fabric_in_reset;
    assign status_now = {stat_phase_lost | sticky[9], stat_phase_valid, stat_valid_mismatch | sticky[8],
                         stat_marker_error | sticky[7:4], stat_extrapolated | sticky[3:0]};

    // Sticky bits, set wins over a clear
    always_ff @(posedge dsp_clk) begin
        if (!dsp_reset_n)
            sticky <= '0;
        else
            sticky <= {stat_phase_lost, stat_valid_mismatch, stat_marker_error, stat_extrapolated}
                      | (sticky & ~({10{capture}} & request_clear));
    end

    always_ff @(posedge dsp_clk) begin
        if (!dsp_clear_n) begin
            ack_toggle <= 1'b0;
            return_data <= '0;
        end else if (capture) begin
            ack_toggle <= ~ack_toggle;
            if (request_theta)
                return_data <= {8'd0, stat_theta};
            else
                return_data <= {21'd0, status_now};
        end
    end

endmodule
