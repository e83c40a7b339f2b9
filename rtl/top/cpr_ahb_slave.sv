// AHB-Lite slave and register file of the control block, on fabric_clk.
// ID, CONFIG, EPOCH and the COMMIT read answer with no wait state. COMMIT writes, STATUS reads and
// writes, THETA reads and the pilot window go to the dsp side through the crossings, with HREADYOUT
// low until they finish. Any size other than a word, and any undefined address, get the two-cycle
// ERROR response.
module cpr_ahb_slave #(
    parameter logic [16:0] CONFIG_RESET = '0
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    scan_en,

    input  logic                    ahb_hsel,
    input  logic                    ahb_hwrite,
    input  logic                    ahb_hready,
    input  logic [1:0]              ahb_htrans,
    input  logic [2:0]              ahb_hsize,
    input  logic [11:0]             ahb_haddr,
    input  logic [31:0]             ahb_hwdata,
    output logic                    ahb_hreadyout,
    output logic                    ahb_hresp,
    output logic [31:0]             ahb_hrdata,

    output logic [16:0]             config_value,
    input  logic                    dsp_in_reset,
    input  logic [1:0]              commit_epoch,

    output logic                    commit_start,
    input  logic                    commit_done,
    input  logic                    commit_error,

    output logic                    status_start,
    output logic                    status_theta,
    output logic [9:0]              status_clear,
    input  logic                    status_done,
    input  logic                    status_error,
    input  logic [31:0]             status_data,

    output logic                    pilot_start,
    output logic                    pilot_write,
    output logic [7:0]              pilot_address,
    output logic [31:0]             pilot_wdata,
    input  logic                    pilot_done,
    input  logic                    pilot_error,
    input  logic [31:0]             pilot_data
);

    localparam logic [31:0] ID_VALUE = 32'h43505232;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    typedef enum logic [2:0] {
        KIND_ID,
        KIND_CONFIG,
        KIND_COMMIT,
        KIND_STATUS,
        KIND_THETA,
        KIND_EPOCH,
        KIND_PILOT
    } kind_t;

    typedef enum logic [2:0] {
        STATE_RESET,
        STATE_READY,
        STATE_ERROR_FIRST,
        STATE_ERROR_SECOND,
        STATE_DSP_START,
        STATE_DSP_WAIT
    } state_t;

    // Address decode
    logic  address_phase;
    logic  address_defined;
    kind_t address_kind;
    logic  address_dsp;

    assign address_phase = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);

    always_comb begin
        address_defined = 1'b1;
        address_kind = KIND_ID;

        if (ahb_haddr[11:10] == 2'b01) begin
            address_kind = KIND_PILOT;
        end else if (ahb_haddr[11:5] == '0) begin
            case (ahb_haddr[4:2])
                3'd0: address_kind = KIND_ID;
                3'd1: address_kind = KIND_CONFIG;
                3'd2: address_kind = KIND_COMMIT;
                3'd3: address_kind = KIND_STATUS;
                3'd4: address_kind = KIND_THETA;
                3'd5: address_kind = KIND_EPOCH;
                default: address_defined = 1'b0;
            endcase
        end else begin
            address_defined = 1'b0;
        end

        if (ahb_haddr[1:0] != 2'b00 || ahb_hsize != 3'b010)
            address_defined = 1'b0;
    end

    // Writes to read-only registers are ignored and need no crossing.
    always_comb begin
        case (address_kind)
            KIND_PILOT:  address_dsp = 1'b1;
            KIND_COMMIT: address_dsp = ahb_hwrite;
            KIND_STATUS: address_dsp = 1'b1;
            KIND_THETA:  address_dsp = ~ahb_hwrite;
            default:     address_dsp = 1'b0;
        endcase
    end

    // Data phase
    state_t     state;
    state_t     next_state;
    logic       phase_valid;
    logic       phase_write;
    kind_t      phase_kind;
    logic [7:0] phase_address;
    logic       sample;
    logic       dsp_done;
    logic       dsp_error;

    assign sample = ahb_hready & (state == STATE_READY || state == STATE_ERROR_SECOND);
    assign dsp_done = commit_done | status_done | pilot_done;
    assign dsp_error = commit_error | status_error | pilot_error;

    always_comb begin
        next_state = state;
        case (state)
            STATE_RESET:
                next_state = STATE_READY;
            STATE_READY, STATE_ERROR_SECOND:
                if (ahb_hready) begin
                    if (!address_phase)
                        next_state = STATE_READY;
                    else if (!address_defined)
                        next_state = STATE_ERROR_FIRST;
                    else if (address_dsp)
                        next_state = STATE_DSP_START;
                    else
                        next_state = STATE_READY;
                end
            STATE_ERROR_FIRST:
                next_state = STATE_ERROR_SECOND;
            STATE_DSP_START:
                if (phase_kind == KIND_COMMIT && !ahb_hwdata[0])
                    next_state = STATE_READY;
                else
                    next_state = STATE_DSP_WAIT;
            STATE_DSP_WAIT:
                if (dsp_done)
                    next_state = STATE_READY;
                else if (dsp_error)
                    next_state = STATE_ERROR_FIRST;
            default:
                next_state = STATE_READY;
        endcase
    end

    // HREADYOUT is held low in reset, so a master released by the same port reset waits for the
    // synchronized release instead of losing its first transfer.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_RESET;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
        end else begin
            state <= next_state;
            ahb_hreadyout <= next_state == STATE_READY || next_state == STATE_ERROR_SECOND;
            ahb_hresp <= next_state == STATE_ERROR_FIRST || next_state == STATE_ERROR_SECOND;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase_valid <= 1'b0;
            phase_write <= 1'b0;
            phase_kind <= KIND_ID;
            phase_address <= '0;
        end else if (sample) begin
            phase_valid <= address_phase & address_defined;
            phase_write <= ahb_hwrite;
            phase_kind <= address_kind;
            phase_address <= ahb_haddr[9:2];
        end
    end

    // Crossing starts, issued in the first data-phase cycle once HWDATA is valid
    logic dsp_start_cycle;

    assign dsp_start_cycle = state == STATE_DSP_START;
    assign commit_start = dsp_start_cycle & phase_kind == KIND_COMMIT & ahb_hwdata[0];
    assign status_start = dsp_start_cycle & (phase_kind == KIND_STATUS || phase_kind == KIND_THETA);
    assign status_theta = phase_kind == KIND_THETA;
    // Clear mask of the sticky STATUS bits 10 and 8:0
    assign status_clear = {10{phase_write}} & {ahb_hwdata[10], ahb_hwdata[8:0]};
    assign pilot_start = dsp_start_cycle & phase_kind == KIND_PILOT;
    assign pilot_write = phase_write;
    assign pilot_address = phase_address;
    assign pilot_wdata = ahb_hwdata;

    // CONFIG register on a gated clock
    logic config_write;
    logic config_clock;
    logic [16:0] config_field;

    assign config_write = state == STATE_READY & ahb_hready & phase_valid & phase_write & phase_kind == KIND_CONFIG;
    assign config_field = {ahb_hwdata[21:16], ahb_hwdata[13:12], ahb_hwdata[11:8], ahb_hwdata[7:4], ahb_hwdata[0]};

    cpr_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (!reset_n)
            config_value <= CONFIG_RESET;
        else
            config_value <= config_field;
    end

    // Read data
    logic [31:0] dsp_read_data;
    logic [31:0] config_word;

    always_ff @(posedge clk) begin
        if (!reset_n)
            dsp_read_data <= '0;
        else if (state == STATE_DSP_WAIT && status_done)
            dsp_read_data <= status_data;
        else if (state == STATE_DSP_WAIT && pilot_done)
            dsp_read_data <= pilot_data;
    end

    assign config_word = {10'd0, config_value[16:11], 2'd0, config_value[10:9], config_value[8:5],
                          config_value[4:1], 3'd0, config_value[0]};

    always_comb begin
        case (phase_kind)
            KIND_ID:     ahb_hrdata = ID_VALUE;
            KIND_CONFIG: ahb_hrdata = config_word;
            KIND_COMMIT: ahb_hrdata = {31'd0, dsp_in_reset};
            KIND_EPOCH:  ahb_hrdata = {30'd0, commit_epoch};
            default:     ahb_hrdata = dsp_read_data;
        endcase
    end

endmodule
