// AHB access to the pilot sequence memory, carried from fabric_clk to the pilot_req/ack port on dsp_clk.
// The fabric side loads the request fields and flips the request toggle. The dsp side copies the fields
// into its own flops, holds pilot_req until the arbiter answers with pilot_ack, keeps the read data and
// flips the acknowledge toggle.
module cpr_pilot_access_crossing (
    input  logic        fabric_clk,
    input  logic        fabric_reset_n,
    input  logic        fabric_clear_n,
    input  logic        dsp_in_reset,
    input  logic        access_start,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic        access_error,
    output logic [31:0] access_rdata,

    input  logic        dsp_clk,
    input  logic        dsp_reset_n,
    input  logic        dsp_clear_n,
    input  logic        fabric_in_reset,
    output logic        pilot_req,
    output logic        pilot_write,
    output logic [7:0]  pilot_addr,
    output logic [31:0] pilot_wdata,
    input  logic        pilot_ack,
    input  logic [31:0] pilot_rdata
);

    // Fabric side
    logic        request_toggle;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_wdata;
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
    assign launch = access_start & ~dsp_in_reset;

    assign access_done = waiting & ack_event;
    assign access_rdata = return_data;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_reset_n) begin
            waiting <= 1'b0;
            access_error <= 1'b0;
        end else begin
            access_error <= dsp_in_reset & (access_start | waiting);
            if (launch)
                waiting <= 1'b1;
            else if (ack_event | dsp_in_reset)
                waiting <= 1'b0;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_clear_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_wdata <= '0;
        end else if (fabric_reset_n & launch) begin
            request_toggle <= ~request_toggle;
            request_write <= access_write;
            request_address <= access_address;
            request_wdata <= access_wdata;
        end
    end

    // Dsp side
    logic        request_sync;
    logic        request_seen;
    logic        accept;
    logic        finish;

    cpr_sync u_request_sync (
        .clk      (dsp_clk),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    // Edges are ignored while either domain is in reset
    always_ff @(posedge dsp_clk) begin
        request_seen <= request_sync;
    end

    assign accept = (request_sync != request_seen) & dsp_reset_n & ~fabric_in_reset;
    assign finish = pilot_req & pilot_ack & dsp_reset_n;

    always_ff @(posedge dsp_clk) begin
        if (!dsp_reset_n) begin
            pilot_req <= 1'b0;
            pilot_write <= 1'b0;
            pilot_addr <= '0;
            pilot_wdata <= '0;
        end else if (accept) begin
            pilot_req <= 1'b1;
            pilot_write <= request_write;
            pilot_addr <= request_address;
            pilot_wdata <= request_wdata;
        end else if (finish) begin
            pilot_req <= 1'b0;
        end
    end

    always_ff @(posedge dsp_clk) begin
        if (!dsp_clear_n) begin
            ack_toggle <= 1'b0;
            return_data <= '0;
        end else if (finish) begin
            ack_toggle <= ~ack_toggle;
            return_data <= pilot_rdata;
        end
    end

endmodule
