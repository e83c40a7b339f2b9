// Configuration snapshot from fabric_clk to dsp_clk with commit acknowledge and resend after a dsp reset.
// A commit copies CONFIG into a snapshot, flips the request toggle and waits for the dsp side to flip
// its acknowledge toggle. The committed copy changes only on that acknowledge, so a commit refused by
// a dsp reset leaves the previous copy, and that copy is sent again once the dsp reset has ended. The
// resend goes first: a commit that asks in the same cycle waits for its acknowledge.
module cpr_config_crossing #(
    parameter int WIDTH = 17,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             fabric_clk,
    input  logic             fabric_reset_n,
    input  logic             fabric_clear_n,
    input  logic             dsp_in_reset,
    input  logic             commit_start,
    input  logic [WIDTH-1:0] config_value,
    output logic             commit_done,
    output logic             commit_error,
    output logic [1:0]       commit_epoch,

    input  logic             dsp_clk,
    input  logic             dsp_reset_n,
    input  logic             dsp_clear_n,
    input  logic             fabric_in_reset,
    input  logic             scan_en,
    output logic [WIDTH-1:0] dsp_config,
    output logic [1:0]       dsp_epoch
);

    // Fabric side
    logic             request_toggle;
    logic [WIDTH-1:0] snapshot;
    logic [WIDTH-1:0] committed;
    logic             in_flight;
    logic             flight_commit;
    logic             commit_pending;
    logic             resend_pending;
    logic             dsp_in_reset_previous;
    logic             ack_toggle;
    logic [1:0]       ack_epoch;
    logic             ack_sync;
    logic             ack_seen;
    logic             ack_event;
    logic             want_commit;
    logic             launch;
    logic             launch_commit;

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
    assign want_commit = commit_start | commit_pending;
    assign launch = ~in_flight & ~dsp_in_reset & (want_commit | resend_pending);
    assign launch_commit = want_commit & ~resend_pending;

    assign commit_done = in_flight & flight_commit & ack_event;

    // Sequencing
    always_ff @(posedge fabric_clk) begin
        if (!fabric_reset_n) begin
            in_flight <= 1'b0;
            flight_commit <= 1'b0;
            commit_pending <= 1'b0;
            resend_pending <= 1'b0;
            dsp_in_reset_previous <= 1'b1;
            commit_error <= 1'b0;
        end else begin
            dsp_in_reset_previous <= dsp_in_reset;
            commit_error <= dsp_in_reset & (want_commit | (in_flight & flight_commit));

            if (dsp_in_reset) begin
                in_flight <= 1'b0;
                commit_pending <= 1'b0;
                if (!dsp_in_reset_previous)
                    resend_pending <= 1'b1;
            end else if (launch) begin
                in_flight <= 1'b1;
                flight_commit <= launch_commit;
                commit_pending <= want_commit & resend_pending;
                resend_pending <= 1'b0;
            end else begin
                if (ack_event)
                    in_flight <= 1'b0;
                if (commit_start)
                    commit_pending <= 1'b1;
            end
        end
    end

    // Toggle and the data it qualifies
    always_ff @(posedge fabric_clk) begin
        if (!fabric_clear_n) begin
            request_toggle <= 1'b0;
            snapshot <= RESET_VALUE;
            committed <= RESET_VALUE;
        end else if (fabric_reset_n) begin
            if (launch) begin
                request_toggle <= ~request_toggle;
                snapshot <= launch_commit ? config_value : committed;
            end
            if (in_flight & ack_event)
                committed <= snapshot;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_reset_n)
            commit_epoch <= 2'd0;
        else if (in_flight & ack_event)
            commit_epoch <= ack_epoch;
    end

    // Dsp side
    logic             request_sync;
    logic             request_seen;
    logic             take;
    logic             config_clock;
    logic [1:0]       next_epoch;

    cpr_sync u_request_sync (
        .clk      (dsp_clk),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    // Edges are ignored while either domain is in reset
    always_ff @(posedge dsp_clk) begin
        request_seen <= request_sync;
    end

    assign take = (request_sync != request_seen) & dsp_reset_n & ~fabric_in_reset;
    assign next_epoch = dsp_epoch + 2'd1;

    cpr_clock_gate u_config_gate (
        .clk         (dsp_clk),
        .enable      (take | ~dsp_reset_n),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (!dsp_reset_n)
            dsp_config <= RESET_VALUE;
        else
            dsp_config <= snapshot;
    end

    always_ff @(posedge dsp_clk) begin
        if (!dsp_reset_n)
            dsp_epoch <= 2'd0;
        else if (take)
            dsp_epoch <= next_epoch;
    end

    always_ff @(posedge dsp_clk) begin
        if (!dsp_clear_n) begin
            ack_toggle <= 1'b0;
            ack_epoch <= 2'd0;
        end else if (take) begin
            ack_toggle <= ~ack_toggle;
            ack_epoch <= next_epoch;
        end
    end

endmodule
