// Pilot reports, pilot sequence memory port and equalizer valid check
//
// We register the four partitions' pilot reports, and read the pilot sequence word of each
// estimator event from the single-port memory. The reader always wins the port, and a register
// access from the control block takes the next cycle that the reader leaves free. The event's
// eight QPSK signs are held until the next event, because register reads share the read-data
// register.
module cpr_pilot_demod (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Partition pilot reports
    input  logic [3:0]       pilot_valid,
    input  logic [3:0][8:0]  pilot_index,
    input  logic [3:0][15:0] pilot_x,
    input  logic [3:0][15:0] pilot_y,
    input  logic [3:0][1:0]  pilot_epoch,

    // Registered reports
    output logic [3:0]       report_valid,
    output logic [3:0][8:0]  report_index,
    output logic [3:0][15:0] report_x,
    output logic [3:0][15:0] report_y,
    output logic [3:0][1:0]  report_epoch,

    // Sequence reader
    input  logic             sequence_read,
    input  logic [8:0]       sequence_index,
    output logic [15:0]      sequence_signs,

    // Register access port
    input  logic             pilot_req,
    input  logic             pilot_write,
    input  logic [7:0]       pilot_addr,
    input  logic [31:0]      pilot_wdata,
    output logic             pilot_ack,
    output logic [31:0]      pilot_rdata,

    // Pilot sequence memory
    output logic             ram_enable,
    output logic             ram_write_enable,
    output logic [7:0]       ram_address,
    output logic [31:0]      ram_write_data,
    input  logic [31:0]      ram_read_data,

    // Equalizer valids of the enabled subcarriers
    input  logic [3:0]       stream_valid,
    input  logic [3:0]       stream_enabled,
    output logic             valid_mismatch
);

    // Report registers, clocked only when a report arrives
    logic report_clk;

    cpr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (pilot_valid != 4'b0000),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n)
            report_valid <= 4'b0000;
        else
            report_valid <= pilot_valid;
    end

    always_ff @(posedge report_clk) begin
        report_index <= pilot_index;
        report_x <= pilot_x;
        report_y <= pilot_y;
        report_epoch <= pilot_epoch;
    end

    // Arbiter. A register write that meets the reader waits a cycle, so the reader gets the word
    // as it was before the write.
    logic register_grant;
    logic register_stage;
    logic reader_stage;
    logic reader_half;
    logic reader_data;
    logic read_pending;
    logic [31:0] read_data;

    assign register_grant = pilot_req && !sequence_read && !register_stage && !pilot_ack;
    assign ram_enable = sequence_read || register_grant;
    assign ram_write_enable = register_grant && pilot_write;
    assign ram_address = sequence_read ? sequence_index[8:1] : pilot_addr;
    assign ram_write_data = pilot_wdata;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            register_stage <= 1'b0;
            pilot_ack <= 1'b0;
            reader_stage <= 1'b0;
            reader_data <= 1'b0;
        end else begin
            read_pending <= ram_enable;
            register_stage <= register_grant;
            pilot_ack <= register_stage;
            reader_stage <= sequence_read;
            reader_data <= reader_stage;
        end
    end

    // Read data, registered straight from the macro
    always_ff @(posedge clk) begin
        if (read_pending)
            read_data <= ram_read_data;
    end

    assign pilot_rdata = read_data;

    // Signs of the event's pilot index, the upper half word holding the odd index
    always_ff @(posedge clk) begin
        if (sequence_read)
            reader_half <= sequence_index[0];
        if (reader_data)
            sequence_signs <= reader_half ? read_data[31:16] : read_data[15:0];
    end

    // Valid check
    logic [3:0] enabled_valid;

    assign enabled_valid = stream_valid & stream_enabled;

    always_ff @(posedge clk) begin
        if (!rst_n)
            valid_mismatch <= 1'b0;
        else
            valid_mismatch <= (enabled_valid != 4'b0000) && (enabled_valid != stream_enabled);
    end

endmodule
