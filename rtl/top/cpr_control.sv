// Control block: AHB-Lite registers on fabric_clk and their crossings to the dsp_clk datapath.
// Each domain has its own reset synchronizer and sees the other's reset through a cpr_sync. While
// either domain is in reset every receiver ignores toggle changes, and toggles are cleared only a few
// cycles after their own domain's reset flag has gone out, so a reset never looks like a handshake.
module cpr_control (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        dsp_clk,
    input  logic        dsp_rst_n,
    input  logic        scan_en,

    input  logic        ahb_hsel,
    input  logic        ahb_hwrite,
    input  logic        ahb_hready,
    input  logic [1:0]  ahb_htrans,
    input  logic [2:0]  ahb_hsize,
    input  logic [11:0] ahb_haddr,
    input  logic [31:0] ahb_hwdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic        dsp_reset_n,
    output logic        cfg_enable,
    output logic [3:0]  cfg_mask,
    output logic [3:0]  cfg_qam64,
    output logic [1:0]  cfg_window,
    output logic [5:0]  cfg_wo_minus1,
    output logic [1:0]  cfg_epoch,

    input  logic [3:0]  stat_extrapolated,
    input  logic [3:0]  stat_marker_error,
    input  logic        stat_valid_mismatch,
    input  logic        stat_phase_valid,
    input  logic        stat_phase_lost,
    input  logic [23:0] stat_theta,

    output logic        pilot_req,
    output logic        pilot_write,
    output logic [7:0]  pilot_addr,
    output logic [31:0] pilot_wdata,
    input  logic        pilot_ack,
    input  logic [31:0] pilot_rdata
);

    // CONFIG fields {W_o - 1, W code, qam64, mask, enable}, reset W = 32, W_o = 16, all disabled
    localparam logic [16:0] CONFIG_RESET = {6'd15, 2'd2, 4'd0, 4'd0, 1'b0};

    // Resets
    logic fabric_reset_n;
    logic fabric_clear_n;
    logic dsp_clear_n;
    logic dsp_reset_at_fabric_n;
    logic fabric_reset_at_dsp_n;
    logic dsp_in_reset;
    logic fabric_in_reset;

    // The dsp clear waits 8 dsp cycles, which covers the fabric synchronizer at the 2:1 clock ratio.
    cpr_control_reset #(
        .HOLD (4)
    ) u_fabric_reset (
        .clk           (fabric_clk),
        .async_reset_n (fabric_rst_n),
        .reset_n       (fabric_reset_n),
        .clear_n       (fabric_clear_n)
    );

    cpr_control_reset #(
        .HOLD (8)
    ) u_dsp_reset (
        .clk           (dsp_clk),
        .async_reset_n (dsp_rst_n),
        .reset_n       (dsp_reset_n),
        .clear_n       (dsp_clear_n)
    );

    cpr_sync u_dsp_reset_sync (
        .clk      (fabric_clk),
        .async_in (dsp_reset_n),
        .sync_out (dsp_reset_at_fabric_n)
    );

    cpr_sync u_fabric_reset_sync (
        .clk      (dsp_clk),
        .async_in (fabric_reset_n),
        .sync_out (fabric_reset_at_dsp_n)
    );

    assign dsp_in_reset = ~dsp_reset_at_fabric_n;
    assign fabric_in_reset = ~fabric_reset_at_dsp_n;

    // Register file
    logic [16:0] config_value;
    logic [1:0]  commit_epoch;
    logic        commit_start;
    logic        commit_done;
    logic        commit_error;
    logic        status_start;
    logic        status_theta;
    logic [9:0]  status_clear;
    logic        status_done;
    logic        status_error;
    logic [31:0] status_data;
    logic        access_start;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_rdata;

    cpr_ahb_slave #(
        .CONFIG_RESET (CONFIG_RESET)
    ) u_ahb_slave (
        .clk           (fabric_clk),
        .reset_n       (fabric_reset_n),
        .scan_en       (scan_en),
        .ahb_hsel      (ahb_hsel),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hready    (ahb_hready),
        .ahb_htrans    (ahb_htrans),
        .ahb_hsize     (ahb_hsize),
        .ahb_haddr     (ahb_haddr),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .config_value  (config_value),
        .dsp_in_reset  (dsp_in_reset),
        .commit_epoch  (commit_epoch),
        .commit_start  (commit_start),
        .commit_done   (commit_done),
        .commit_error  (commit_error),
        .status_start  (status_start),
        .status_theta  (status_theta),
        .status_clear  (status_clear),
        .status_done   (status_done),
        .status_error  (status_error),
        .status_data   (status_data),
        .pilot_start   (access_start),
        .pilot_write   (access_write),
        .pilot_address (access_address),
        .pilot_wdata   (access_wdata),
        .pilot_done    (access_done),
        .pilot_error   (access_error),
        .pilot_data    (access_rdata)
    );

    // Configuration snapshot
    logic [16:0] dsp_config;

    cpr_config_crossing #(
        .WIDTH       (17),
        .RESET_VALUE (CONFIG_RESET)
    ) u_config_crossing (
        .fabric_clk      (fabric_clk),
        .fabric_reset_n  (fabric_reset_n),
        .fabric_clear_n  (fabric_clear_n),
        .dsp_in_reset    (dsp_in_reset),
        .commit_start    (commit_start),
        .config_value    (config_value),
        .commit_done     (commit_done),
        .commit_error    (commit_error),
        .commit_epoch    (commit_epoch),
        .dsp_clk         (dsp_clk),
        .dsp_reset_n     (dsp_reset_n),
        .dsp_clear_n     (dsp_clear_n),
        .fabric_in_reset (fabric_in_reset),
        .scan_en         (scan_en),
        .dsp_config      (dsp_config),
        .dsp_epoch       (cfg_epoch)
    );

    assign cfg_enable = dsp_config[0];
    assign cfg_mask = dsp_config[4:1];
    assign cfg_qam64 = dsp_config[8:5];
    assign cfg_window = dsp_config[10:9];
    assign cfg_wo_minus1 = dsp_config[16:11];

    // Status and theta readback
    cpr_status_crossing u_status_crossing (
        .fabric_clk          (fabric_clk),
        .fabric_reset_n      (fabric_reset_n),
        .fabric_clear_n      (fabric_clear_n),
        .dsp_in_reset        (dsp_in_reset),
        .read_start          (status_start),
        .read_theta          (status_theta),
        .clear_mask          (status_clear),
        .read_done           (status_done),
        .read_error          (status_error),
        .read_data           (status_data),
        .dsp_clk             (dsp_clk),
        .dsp_reset_n         (dsp_reset_n),
        .dsp_clear_n         (dsp_clear_n),
        .fabric_in_reset     (fabric_in_reset),
        .stat_extrapolated   (stat_extrapolated),
        .stat_marker_error   (stat_marker_error),
        .stat_valid_mismatch (stat_valid_mismatch),
        .stat_phase_valid    (stat_phase_valid),
        .stat_phase_lost     (stat_phase_lost),
        .stat_theta          (stat_theta)
    );

    // Pilot sequence window
    cpr_pilot_access_crossing u_pilot_access_crossing (
        .fabric_clk      (fabric_clk),
        .fabric_reset_n  (fabric_reset_n),
        .fabric_clear_n  (fabric_clear_n),
        .dsp_in_reset    (dsp_in_reset),
        .access_start    (access_start),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_error    (access_error),
        .access_rdata    (access_rdata),
        .dsp_clk         (dsp_clk),
        .dsp_reset_n     (dsp_reset_n),
        .dsp_clear_n     (dsp_clear_n),
        .fabric_in_reset (fabric_in_reset),
        .pilot_req       (pilot_req),
        .pilot_write     (pilot_write),
        .pilot_addr      (pilot_addr),
        .pilot_wdata     (pilot_wdata),
        .pilot_ack       (pilot_ack),
        .pilot_rdata     (pilot_rdata)
    );

endmodule
