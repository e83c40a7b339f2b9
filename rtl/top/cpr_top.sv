// Baikonur-CPR top level: stream registers, partitions, pilot estimator and control
//
// Every subcarrier passes the same register stages, so the latency is equal for all four. The pilot
// path is padded to a fixed length: a pilot word taken into the input register at edge 0 is
// reported by its partition at edge 2, registered here at 3 and starts an estimator event at 4. The
// estimator's schedule puts the message into the broadcast registers at edge 39, and the partitions'
// phase registers take it at edge 40.
module cpr_top #(
    parameter int LANES = 2
) (
    input  logic        dsp_clk,
    input  logic        dsp_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic        eq_sc0_valid,
    input  logic        eq_sc0_frame,
    input  logic [32*LANES-1:0] eq_sc0_data,

    input  logic        eq_sc1_valid,
    input  logic        eq_sc1_frame,
    input  logic [32*LANES-1:0] eq_sc1_data,

    input  logic        eq_sc2_valid,
    input  logic        eq_sc2_frame,
    input  logic [32*LANES-1:0] eq_sc2_data,

    input  logic        eq_sc3_valid,
    input  logic        eq_sc3_frame,
    input  logic [32*LANES-1:0] eq_sc3_data,

    output logic        dm_sc0_valid,
    output logic        dm_sc0_frame,
    output logic [32*LANES-1:0] dm_sc0_data,

    output logic        dm_sc1_valid,
    output logic        dm_sc1_frame,
    output logic [32*LANES-1:0] dm_sc1_data,

    output logic        dm_sc2_valid,
    output logic        dm_sc2_frame,
    output logic [32*LANES-1:0] dm_sc2_data,

    output logic        dm_sc3_valid,
    output logic        dm_sc3_frame,
    output logic [32*LANES-1:0] dm_sc3_data,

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

    input  logic        scan_en,
    // Chains 0 to 5 are the top's own (5 on dsp_clk, 1 on fabric_clk) and are
    // stitched after placement, so their scan_in bits have no load in the RTL.
    // Chains 6 to 21 are the partitions' own, four per partition.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [21:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [21:0] scan_out
);

    assign scan_out[5:0] = 6'b000000;

    // Control block
    logic        dsp_reset_n;
    logic        cfg_enable;
    logic [3:0]  cfg_mask;
    logic [3:0]  cfg_qam64;
    logic [1:0]  cfg_window;
    logic [5:0]  cfg_wo_minus1;
    logic [1:0]  cfg_epoch;
    logic [3:0]  stat_extrapolated;
    logic [3:0]  stat_marker_error;
    logic        stat_valid_mismatch;
    logic        stat_phase_valid;
    logic        stat_phase_lost;
    logic [23:0] stat_theta;
    logic        pilot_req;
    logic        pilot_write;
    logic [7:0]  pilot_addr;
    logic [31:0] pilot_wdata;
    logic        pilot_ack;
    logic [31:0] pilot_rdata;

    cpr_control u_control (
        .fabric_clk          (fabric_clk),
        .fabric_rst_n        (fabric_rst_n),
        .dsp_clk             (dsp_clk),
        .dsp_rst_n           (dsp_rst_n),
        .scan_en             (scan_en),
        .ahb_hsel            (ahb_hsel),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hready          (ahb_hready),
        .ahb_htrans          (ahb_htrans),
        .ahb_hsize           (ahb_hsize),
        .ahb_haddr           (ahb_haddr),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .ahb_hrdata          (ahb_hrdata),
        .dsp_reset_n         (dsp_reset_n),
        .cfg_enable          (cfg_enable),
        .cfg_mask            (cfg_mask),
        .cfg_qam64           (cfg_qam64),
        .cfg_window          (cfg_window),
        .cfg_wo_minus1       (cfg_wo_minus1),
        .cfg_epoch           (cfg_epoch),
        .stat_extrapolated   (stat_extrapolated),
        .stat_marker_error   (stat_marker_error),
        .stat_valid_mismatch (stat_valid_mismatch),
        .stat_phase_valid    (stat_phase_valid),
        .stat_phase_lost     (stat_phase_lost),
        .stat_theta          (stat_theta),
        .pilot_req           (pilot_req),
        .pilot_write         (pilot_write),
        .pilot_addr          (pilot_addr),
        .pilot_wdata         (pilot_wdata),
        .pilot_ack           (pilot_ack),
        .pilot_rdata         (pilot_rdata)
    );

    // Partition reset and configuration, one register per partition
    logic [3:0]      partition_rst_n;
    logic [3:0]      partition_enable;
    logic [3:0]      partition_qam64;
    logic [3:0][1:0] partition_window;
    logic [3:0][1:0] partition_epoch;

    always_ff @(posedge dsp_clk) begin
        for (int s = 0; s < 4; s++) begin
            partition_rst_n[s] <= dsp_reset_n;
            partition_enable[s] <= cfg_enable && cfg_mask[s];
            partition_qam64[s] <= cfg_qam64[s];
            partition_window[s] <= cfg_window;
            partition_epoch[s] <= cfg_epoch;
        end
    end

    // Streams
    logic [3:0]       in_valid;
    logic [3:0]       in_frame;
    logic [3:0][32*LANES-1:0] in_data;
    logic [3:0]       out_valid;
    logic [3:0]       out_frame;
    logic [3:0][32*LANES-1:0] out_data;

    cpr_stream_input #(
        .LANES (LANES)
    ) u_stream_input0 (
        .clk      (dsp_clk),
        .rst_n    (dsp_reset_n),
        .eq_valid (eq_sc0_valid),
        .eq_frame (eq_sc0_frame),
        .eq_data  (eq_sc0_data),
        .in_valid (in_valid[0]),
        .in_frame (in_frame[0]),
        .in_data  (in_data[0])
    );

    cpr_stream_input #(
        .LANES (LANES)
    ) u_stream_input1 (
        .clk      (dsp_clk),
        .rst_n    (dsp_reset_n),
        .eq_valid (eq_sc1_valid),
        .eq_frame (eq_sc1_frame),
        .eq_data  (eq_sc1_data),
        .in_valid (in_valid[1]),
        .in_frame (in_frame[1]),
        .in_data  (in_data[1])
    );

    cpr_stream_input #(
        .LANES (LANES)
    ) u_stream_input2 (
        .clk      (dsp_clk),
        .rst_n    (dsp_reset_n),
        .eq_valid (eq_sc2_valid),
        .eq_frame (eq_sc2_frame),
        .eq_data  (eq_sc2_data),
        .in_valid (in_valid[2]),
        .in_frame (in_frame[2]),
        .in_data  (in_data[2])
    );

    cpr_stream_input #(
        .LANES (LANES)
    ) u_stream_input3 (
        .clk      (dsp_clk),
        .rst_n    (dsp_reset_n),
        .eq_valid (eq_sc3_valid),
        .eq_frame (eq_sc3_frame),
        .eq_data  (eq_sc3_data),
        .in_valid (in_valid[3]),
        .in_frame (in_frame[3]),
        .in_data  (in_data[3])
    );

    cpr_stream_output #(
        .LANES (LANES)
    ) u_stream_output0 (
        .clk       (dsp_clk),
        .rst_n     (dsp_reset_n),
        .out_valid (out_valid[0]),
        .out_frame (out_frame[0]),
        .out_data  (out_data[0]),
        .dm_valid  (dm_sc0_valid),
        .dm_frame  (dm_sc0_frame),
        .dm_data   (dm_sc0_data)
    );

    cpr_stream_output #(
        .LANES (LANES)
    ) u_stream_output1 (
        .clk       (dsp_clk),
        .rst_n     (dsp_reset_n),
        .out_valid (out_valid[1]),
        .out_frame (out_frame[1]),
        .out_data  (out_data[1]),
        .dm_valid  (dm_sc1_valid),
        .dm_frame  (dm_sc1_frame),
        .dm_data   (dm_sc1_data)
    );

    cpr_stream_output #(
        .LANES (LANES)
    ) u_stream_output2 (
        .clk       (dsp_clk),
        .rst_n     (dsp_reset_n),
        .out_valid (out_valid[2]),
        .out_frame (out_frame[2]),
        .out_data  (out_data[2]),
        .dm_valid  (dm_sc2_valid),
        .dm_frame  (dm_sc2_frame),
        .dm_data   (dm_sc2_data)
    );

    cpr_stream_output #(
        .LANES (LANES)
    ) u_stream_output3 (
        .clk       (dsp_clk),
        .rst_n     (dsp_reset_n),
        .out_valid (out_valid[3]),
        .out_frame (out_frame[3]),
        .out_data  (out_data[3]),
        .dm_valid  (dm_sc3_valid),
        .dm_frame  (dm_sc3_frame),
        .dm_data   (dm_sc3_data)
    );

    // Partitions
    logic [3:0]       pilot_valid;
    logic [3:0][8:0]  pilot_index;
    logic [3:0][15:0] pilot_x;
    logic [3:0][15:0] pilot_y;
    logic [3:0][1:0]  pilot_epoch;
    logic [3:0]       phase_valid;
    logic [3:0][8:0]  phase_index;
    logic [3:0][15:0] phase_anchor_x;
    logic [3:0][15:0] phase_anchor_y;
    logic [3:0][20:0] phase_slope_x;
    logic [3:0][20:0] phase_slope_y;
    logic [3:0][3:0]  partition_scan_out;

    // Partition chains
    assign scan_out[9:6]   = partition_scan_out[0];
    assign scan_out[13:10] = partition_scan_out[1];
    assign scan_out[17:14] = partition_scan_out[2];
    assign scan_out[21:18] = partition_scan_out[3];

    cpr_partition u_partition0 (
        .dsp_clk           (dsp_clk),
        .dsp_rst_n         (partition_rst_n[0]),
        .in_valid          (in_valid[0]),
        .in_frame          (in_frame[0]),
        .in_data           (in_data[0]),
        .out_valid         (out_valid[0]),
        .out_frame         (out_frame[0]),
        .out_data          (out_data[0]),
        .pilot_valid       (pilot_valid[0]),
        .pilot_index       (pilot_index[0]),
        .pilot_x           (pilot_x[0]),
        .pilot_y           (pilot_y[0]),
        .pilot_epoch       (pilot_epoch[0]),
        .phase_valid       (phase_valid[0]),
        .phase_index       (phase_index[0]),
        .phase_anchor_x    (phase_anchor_x[0]),
        .phase_anchor_y    (phase_anchor_y[0]),
        .phase_slope_x     (phase_slope_x[0]),
        .phase_slope_y     (phase_slope_y[0]),
        .cfg_enable        (partition_enable[0]),
        .cfg_qam64         (partition_qam64[0]),
        .cfg_window        (partition_window[0]),
        .cfg_epoch         (partition_epoch[0]),
        .stat_extrapolated (stat_extrapolated[0]),
        .stat_marker_error (stat_marker_error[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[9:6]),
        .scan_out          (partition_scan_out[0])
    );

    cpr_partition u_partition1 (
        .dsp_clk           (dsp_clk),
        .dsp_rst_n         (partition_rst_n[1]),
        .in_valid          (in_valid[1]),
        .in_frame          (in_frame[1]),
        .in_data           (in_data[1]),
        .out_valid         (out_valid[1]),
        .out_frame         (out_frame[1]),
        .out_data          (out_data[1]),
        .pilot_valid       (pilot_valid[1]),
        .pilot_index       (pilot_index[1]),
        .pilot_x           (pilot_x[1]),
        .pilot_y           (pilot_y[1]),
        .pilot_epoch       (pilot_epoch[1]),
        .phase_valid       (phase_valid[1]),
        .phase_index       (phase_index[1]),
        .phase_anchor_x    (phase_anchor_x[1]),
        .phase_anchor_y    (phase_anchor_y[1]),
        .phase_slope_x     (phase_slope_x[1]),
        .phase_slope_y     (phase_slope_y[1]),
        .cfg_enable        (partition_enable[1]),
        .cfg_qam64         (partition_qam64[1]),
        .cfg_window        (partition_window[1]),
        .cfg_epoch         (partition_epoch[1]),
        .stat_extrapolated (stat_extrapolated[1]),
        .stat_marker_error (stat_marker_error[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[13:10]),
        .scan_out          (partition_scan_out[1])
    );

    cpr_partition u_partition2 (
        .dsp_clk           (dsp_clk),
        .dsp_rst_n         (partition_rst_n[2]),
        .in_valid          (in_valid[2]),
        .in_frame          (in_frame[2]),
        .in_data           (in_data[2]),
        .out_valid         (out_valid[2]),
        .out_frame         (out_frame[2]),
        .out_data          (out_data[2]),
        .pilot_valid       (pilot_valid[2]),
        .pilot_index       (pilot_index[2]),
        .pilot_x           (pilot_x[2]),
        .pilot_y           (pilot_y[2]),
        .pilot_epoch       (pilot_epoch[2]),
        .phase_valid       (phase_valid[2]),
        .phase_index       (phase_index[2]),
        .phase_anchor_x    (phase_anchor_x[2]),
        .phase_anchor_y    (phase_anchor_y[2]),
        .phase_slope_x     (phase_slope_x[2]),
        .phase_slope_y     (phase_slope_y[2]),
        .cfg_enable        (partition_enable[2]),
        .cfg_qam64         (partition_qam64[2]),
        .cfg_window        (partition_window[2]),
        .cfg_epoch         (partition_epoch[2]),
        .stat_extrapolated (stat_extrapolated[2]),
        .stat_marker_error (stat_marker_error[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[17:14]),
        .scan_out          (partition_scan_out[2])
    );

    cpr_partition u_partition3 (
        .dsp_clk           (dsp_clk),
        .dsp_rst_n         (partition_rst_n[3]),
        .in_valid          (in_valid[3]),
        .in_frame          (in_frame[3]),
        .in_data           (in_data[3]),
        .out_valid         (out_valid[3]),
        .out_frame         (out_frame[3]),
        .out_data          (out_data[3]),
        .pilot_valid       (pilot_valid[3]),
        .pilot_index       (pilot_index[3]),
        .pilot_x           (pilot_x[3]),
        .pilot_y           (pilot_y[3]),
        .pilot_epoch       (pilot_epoch[3]),
        .phase_valid       (phase_valid[3]),
        .phase_index       (phase_index[3]),
        .phase_anchor_x    (phase_anchor_x[3]),
        .phase_anchor_y    (phase_anchor_y[3]),
        .phase_slope_x     (phase_slope_x[3]),
        .phase_slope_y     (phase_slope_y[3]),
        .cfg_enable        (partition_enable[3]),
        .cfg_qam64         (partition_qam64[3]),
        .cfg_window        (partition_window[3]),
        .cfg_epoch         (partition_epoch[3]),
        .stat_extrapolated (stat_extrapolated[3]),
        .stat_marker_error (stat_marker_error[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[21:18]),
        .scan_out          (partition_scan_out[3])
    );

    // Pilot reports and sequence memory
    logic [3:0]       report_valid;
    logic [3:0][8:0]  report_index;
    logic [3:0][15:0] report_x;
    logic [3:0][15:0] report_y;
    logic [3:0][1:0]  report_epoch;
    logic             sequence_read;
    logic [8:0]       sequence_index;
    logic [15:0]      sequence_signs;
    logic             pilot_ram_enable;
    logic             pilot_ram_write_enable;
    logic [7:0]       pilot_ram_address;
    logic [31:0]      pilot_ram_write_data;
    logic [31:0]      pilot_ram_read_data;
    logic             valid_mismatch;

    cpr_pilot_demod u_pilot_demod (
        .clk              (dsp_clk),
        .rst_n            (dsp_reset_n),
        .scan_en          (scan_en),
        .pilot_valid      (pilot_valid),
        .pilot_index      (pilot_index),
        .pilot_x          (pilot_x),
        .pilot_y          (pilot_y),
        .pilot_epoch      (pilot_epoch),
        .report_valid     (report_valid),
        .report_index     (report_index),
        .report_x         (report_x),
        .report_y         (report_y),
        .report_epoch     (report_epoch),
        .sequence_read    (sequence_read),
        .sequence_index   (sequence_index),
        .sequence_signs   (sequence_signs),
        .pilot_req        (pilot_req),
        .pilot_write      (pilot_write),
        .pilot_addr       (pilot_addr),
        .pilot_wdata      (pilot_wdata),
        .pilot_ack        (pilot_ack),
        .pilot_rdata      (pilot_rdata),
        .ram_enable       (pilot_ram_enable),
        .ram_write_enable (pilot_ram_write_enable),
        .ram_address      (pilot_ram_address),
        .ram_write_data   (pilot_ram_write_data),
        .ram_read_data    (pilot_ram_read_data),
        .stream_valid     (in_valid),
        .stream_enabled   (cfg_enable ? cfg_mask : 4'b0000),
        .valid_mismatch   (valid_mismatch)
    );

    cpr_ram_256x32 u_pilot_ram (
        .clk          (dsp_clk),
        .enable       (pilot_ram_enable),
        .write_enable (pilot_ram_write_enable),
        .address      (pilot_ram_address),
        .write_data   (pilot_ram_write_data),
        .read_data    (pilot_ram_read_data)
    );

    // Joint estimator and its offset history
    logic                  history_read_enable;
    logic [5:0]            history_read_address;
    logic [63:0]           history_x_read_data;
    logic [63:0]           history_y_read_data;
    logic                  history_write_enable;
    logic [5:0]            history_write_address;
    logic [63:0]           history_x_write_data;
    logic [63:0]           history_y_write_data;
    logic                  pilot_mismatch;
    logic [7:0]            message_load;
    logic [15:0]           message_anchor;
    logic [15:0]           message_slope;
    logic                  message_valid;
    logic [3:0]            message_mask;
    logic [8:0]            message_index;

    cpr_joint_estimator u_joint_estimator (
        .clk                   (dsp_clk),
        .rst_n                 (dsp_reset_n),
        .scan_en               (scan_en),
        .report_valid          (report_valid),
        .report_index          (report_index),
        .report_x              (report_x),
        .report_y              (report_y),
        .report_epoch          (report_epoch),
        .cfg_enable            (cfg_enable),
        .cfg_mask              (cfg_mask),
        .cfg_wo_minus1         (cfg_wo_minus1),
        .cfg_epoch             (cfg_epoch),
        .sequence_read         (sequence_read),
        .sequence_index        (sequence_index),
        .sequence_signs        (sequence_signs),
        .history_read_enable   (history_read_enable),
        .history_read_address  (history_read_address),
        .history_x_read_data   (history_x_read_data),
        .history_y_read_data   (history_y_read_data),
        .history_write_enable  (history_write_enable),
        .history_write_address (history_write_address),
        .history_x_write_data  (history_x_write_data),
        .history_y_write_data  (history_y_write_data),
        .stat_phase_valid      (stat_phase_valid),
        .stat_phase_lost       (stat_phase_lost),
        .stat_theta            (stat_theta),
        .stat_pilot_mismatch   (pilot_mismatch),
        .message_load          (message_load),
        .message_anchor        (message_anchor),
        .message_slope         (message_slope),
        .message_valid         (message_valid),
        .message_mask          (message_mask),
        .message_index         (message_index)
    );

    cpr_ram_64x64 u_offset_x_ram (
        .clk           (dsp_clk),
        .write_enable  (history_write_enable),
        .write_address (history_write_address),
        .write_data    (history_x_write_data),
        .read_enable   (history_read_enable),
        .read_address  (history_read_address),
        .read_data     (history_x_read_data)
    );

    cpr_ram_64x64 u_offset_y_ram (
        .clk           (dsp_clk),
        .write_enable  (history_write_enable),
        .write_address (history_write_address),
        .write_data    (history_y_write_data),
        .read_enable   (history_read_enable),
        .read_address  (history_read_address),
        .read_data     (history_y_read_data)
    );

    assign stat_valid_mismatch = valid_mismatch || pilot_mismatch;

    // Phase broadcast
    cpr_phase_broadcast u_phase_broadcast (
        .clk            (dsp_clk),
        .rst_n          (dsp_reset_n),
        .scan_en        (scan_en),
        .message_load   (message_load),
        .message_anchor (message_anchor),
        .message_slope  (message_slope),
        .message_valid  (message_valid),
        .message_mask   (message_mask),
        .message_index  (message_index),
        .phase_valid    (phase_valid),
        .phase_index    (phase_index),
        .phase_anchor_x (phase_anchor_x),
        .phase_anchor_y (phase_anchor_y),
        .phase_slope_x  (phase_slope_x),
        .phase_slope_y  (phase_slope_y)
    );

endmodule
