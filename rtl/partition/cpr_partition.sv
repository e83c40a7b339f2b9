// Carrier phase recovery of one subcarrier, both polarizations, LANES symbols of each per cycle
module cpr_partition #(
  parameter int LANES = 2
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [32*LANES-1:0] in_data,

  output logic        out_valid,
  output logic        out_frame,
  output logic [32*LANES-1:0] out_data,

  output logic        pilot_valid,
  output logic  [8:0] pilot_index,
  output logic [15:0] pilot_x,
  output logic [15:0] pilot_y,
  output logic  [1:0] pilot_epoch,

  input  logic        phase_valid,
  input  logic  [8:0] phase_index,
  input  logic [15:0] phase_anchor_x,
  input  logic [15:0] phase_anchor_y,
  input  logic [20:0] phase_slope_x,
  input  logic [20:0] phase_slope_y,

  input  logic        cfg_enable,
  input  logic        cfg_qam64,
  input  logic  [1:0] cfg_window,
  input  logic  [1:0] cfg_epoch,

  output logic        stat_extrapolated,
  output logic        stat_marker_error,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic  [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic  [3:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // framer
  logic [32*LANES-1:0] word_data;
  logic        tag_valid;
  logic        tag_start;
  logic        tag_enable;
  logic        tag_qam64;
  logic  [1:0] tag_window;

  cpr_framer #(
    .LANES (LANES)
  ) u_framer (
    .dsp_clk           (dsp_clk),
    .dsp_rst_n         (dsp_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_frame          (in_frame),
    .in_data           (in_data),
    .cfg_enable        (cfg_enable),
    .cfg_qam64         (cfg_qam64),
    .cfg_window        (cfg_window),
    .cfg_epoch         (cfg_epoch),
    .word_data         (word_data),
    .tag_valid         (tag_valid),
    .tag_start         (tag_start),
    .tag_enable        (tag_enable),
    .tag_qam64         (tag_qam64),
    .tag_window        (tag_window),
    .pilot_valid       (pilot_valid),
    .pilot_index       (pilot_index),
    .pilot_x           (pilot_x),
    .pilot_y           (pilot_y),
    .pilot_epoch       (pilot_epoch),
    .stat_marker_error (stat_marker_error)
  );

  // pilot-wait buffer
  logic [32*LANES-1:0] wait_data;
  logic        wait_valid;
  logic        wait_start;
  logic        wait_enable;
  logic        wait_qam64;
  logic  [1:0] wait_window;
  logic [12:0] wait_count;

  cpr_pilot_wait #(
    .LANES (LANES)
  ) u_pilot_wait (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_rst_n),
    .scan_en     (scan_en),
    .word_data   (word_data),
    .tag_valid   (tag_valid),
    .tag_start   (tag_start),
    .tag_enable  (tag_enable),
    .tag_qam64   (tag_qam64),
    .tag_window  (tag_window),
    .wait_data   (wait_data),
    .wait_valid  (wait_valid),
    .wait_start  (wait_start),
    .wait_enable (wait_enable),
    .wait_qam64  (wait_qam64),
    .wait_window (wait_window),
    .wait_count  (wait_count)
  );

  // coarse derotator
  logic [32*LANES-1:0] coarse_data;
  logic        coarse_valid;
  logic        coarse_start;
  logic        coarse_pilot;
  logic        coarse_enable;
  logic        coarse_qam64;
  logic  [1:0] coarse_window;

  cpr_coarse_derotator #(
    .LANES (LANES)
  ) u_coarse_derotator (
    .dsp_clk           (dsp_clk),
    .dsp_rst_n         (dsp_rst_n),
    .scan_en           (scan_en),
    .wait_valid        (wait_valid),
    .wait_start        (wait_start),
    .wait_enable       (wait_enable),
    .wait_qam64        (wait_qam64),
    .wait_window       (wait_window),
    .wait_count        (wait_count),
    .wait_data         (wait_data),
    .phase_valid       (phase_valid),
    .phase_index       (phase_index),
    .phase_anchor_x    (phase_anchor_x),
    .phase_anchor_y    (phase_anchor_y),
    .phase_slope_x     (phase_slope_x),
    .phase_slope_y     (phase_slope_y),
    .coarse_data       (coarse_data),
    .coarse_valid      (coarse_valid),
    .coarse_start      (coarse_start),
    .coarse_pilot      (coarse_pilot),
    .coarse_enable     (coarse_enable),
    .coarse_qam64      (coarse_qam64),
    .coarse_window     (coarse_window),
    .stat_extrapolated (stat_extrapolated)
  );

  // fine tracker
  logic signed  [9:0] estimate_cos;
  logic signed  [9:0] estimate_sin;

  cpr_fine_tracker #(
    .LANES (LANES)
  ) u_fine_tracker (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .coarse_data   (coarse_data),
    .coarse_valid  (coarse_valid),
    .coarse_pilot  (coarse_pilot),
    .coarse_enable (coarse_enable),
    .coarse_qam64  (coarse_qam64),
    .coarse_window (coarse_window),
    .estimate_cos  (estimate_cos),
    .estimate_sin  (estimate_sin)
  );

  // final corrector
  cpr_final_corrector #(
    .LANES (LANES)
  ) u_final_corrector (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .scan_en       (scan_en),
    .coarse_data   (coarse_data),
    .coarse_valid  (coarse_valid),
    .coarse_start  (coarse_start),
    .coarse_window (coarse_window),
    .estimate_cos  (estimate_cos),
    .estimate_sin  (estimate_sin),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .out_data      (out_data)
  );

endmodule
