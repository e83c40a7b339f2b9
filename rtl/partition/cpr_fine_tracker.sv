// Decision-directed fine phase tracker with a sliding window over all lanes.
// Each symbol is rotated by the estimate phihat and sliced, and its residual added
// back to phihat gives psi, reduced modulo pi/2. The window sum S of the per-word
// sums of psi gives the next phihat = round(S / 4W) through six registers (c1 to c6
// below), and the history memory supplies the sum that leaves the window. A restart
// preloads S with 4W * phi0 and subtracts 4 * phi0 until W new sums have been written,
// so no unwritten entry is ever read.
module cpr_fine_tracker #(
  parameter int LANES = 2
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic [32*LANES-1:0] coarse_data,
  input  logic        coarse_valid,
  input  logic        coarse_pilot,
  input  logic        coarse_enable,
  input  logic        coarse_qam64,
  input  logic  [1:0] coarse_window,

  output logic signed  [9:0] estimate_cos,
  output logic signed  [9:0] estimate_sin
);

  // sum widths for 2 * LANES lanes of 14 bits and a window of up to 32 words
  localparam int WordLanes = 2 * LANES;
  localparam int PolarizationWidth = 14 + $clog2(LANES);
  localparam int SumWidth = 14 + $clog2(WordLanes);
  localparam int WindowWidth = SumWidth + 5;

  logic signed [13:0] estimate;

  // lanes without a data symbol contribute phihat, and the pilot is lane 0
  logic [WordLanes-1:0] data_lane;

  for (genvar lane = 0; lane < WordLanes; lane++) begin : g_data_lane
    assign data_lane[lane] = coarse_valid && !(coarse_pilot && (lane % LANES == 0));
  end

  // c1: rotation by phihat, rounded here and saturated in c2
  logic signed [9:0] c1_raw_i [WordLanes];
  logic signed [9:0] c1_raw_q [WordLanes];
  logic signed [13:0] c1_estimate;
  logic [WordLanes-1:0] c1_data_lane;
  logic c1_qam64;
  logic c1_enable;
  logic [1:0] c1_window;

  for (genvar lane = 0; lane < WordLanes; lane++) begin : g_rotate
    logic signed [7:0] symbol_i;
    logic signed [7:0] symbol_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] sum_i;
    logic signed [18:0] sum_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign symbol_i = coarse_data[16*lane+8 +: 8];
    assign symbol_q = coarse_data[16*lane +: 8];
    assign sum_i = symbol_i * estimate_cos + symbol_q * estimate_sin + 19'sd128;
    assign sum_q = symbol_q * estimate_cos - symbol_i * estimate_sin + 19'sd128;

    always_ff @(posedge dsp_clk) begin
      c1_raw_i[lane] <= sum_i[17:8];
      c1_raw_q[lane] <= sum_q[17:8];
    end
  end

  // c2: slicer
  logic signed [7:0] c2_symbol_i [WordLanes];
  logic signed [7:0] c2_symbol_q [WordLanes];
  logic signed [18:0] c2_scale_i [WordLanes];
  logic signed [18:0] c2_scale_q [WordLanes];
  logic signed [13:0] c2_estimate;
  logic [WordLanes-1:0] c2_data_lane;
  logic c2_enable;
  logic [1:0] c2_window;

  for (genvar lane = 0; lane < WordLanes; lane++) begin : g_slice
    logic signed [7:0] symbol_i;
    logic signed [7:0] symbol_q;
    logic signed [18:0] scale_i;
    logic signed [18:0] scale_q;

    cpr_slicer u_slicer (
      .raw_i    (c1_raw_i[lane]),
      .raw_q    (c1_raw_q[lane]),
      .qam64    (c1_qam64),
      .symbol_i (symbol_i),
      .symbol_q (symbol_q),
      .scale_i  (scale_i),
      .scale_q  (scale_q)
    );

    always_ff @(posedge dsp_clk) begin
      c2_symbol_i[lane] <= symbol_i;
      c2_symbol_q[lane] <= symbol_q;
      c2_scale_i[lane] <= scale_i;
      c2_scale_q[lane] <= scale_q;
    end
  end

  // c3: residual error
  logic signed [18:0] c3_error [WordLanes];
  logic signed [13:0] c3_estimate;
  logic [WordLanes-1:0] c3_data_lane;
  logic c3_enable;
  logic [1:0] c3_window;

  for (genvar lane = 0; lane < WordLanes; lane++) begin : g_residual
    logic signed [18:0] error;

    cpr_residual u_residual (
      .symbol_i (c2_symbol_i[lane]),
      .symbol_q (c2_symbol_q[lane]),
      .scale_i  (c2_scale_i[lane]),
      .scale_q  (c2_scale_q[lane]),
      .error    (error)
    );

    always_ff @(posedge dsp_clk) begin
      c3_error[lane] <= error;
    end
  end

  // word tags beside c1 to c3
  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      c1_estimate <= 14'sd0;
      c1_data_lane <= '0;
      c1_qam64 <= 1'b0;
      c1_enable <= 1'b0;
      c1_window <= 2'd2;
      c2_estimate <= 14'sd0;
      c2_data_lane <= '0;
      c2_enable <= 1'b0;
      c2_window <= 2'd2;
      c3_estimate <= 14'sd0;
      c3_data_lane <= '0;
      c3_enable <= 1'b0;
      c3_window <= 2'd2;
    end else begin
      c1_estimate <= estimate;
      c1_data_lane <= data_lane;
      c1_qam64 <= coarse_qam64;
      c1_enable <= coarse_enable;
      c1_window <= coarse_window;
      c2_estimate <= c1_estimate;
      c2_data_lane <= c1_data_lane;
      c2_enable <= c1_enable;
      c2_window <= c1_window;
      c3_estimate <= c2_estimate;
      c3_data_lane <= c2_data_lane;
      c3_enable <= c2_enable;
      c3_window <= c2_window;
    end
  end

  // c4: psi per lane and polarization sums
  logic signed [13:0] psi [WordLanes];
  logic signed [PolarizationWidth-1:0] sum_x;
  logic signed [PolarizationWidth-1:0] sum_y;
  logic signed [PolarizationWidth-1:0] c4_sum_x;
  logic signed [PolarizationWidth-1:0] c4_sum_y;

  for (genvar lane = 0; lane < WordLanes; lane++) begin : g_psi
    logic signed [13:0] error;

    assign error = (c3_error[lane] > 19'sd8191) ? 14'sd8191 : (c3_error[lane] < -19'sd8192) ? -14'sd8192 : c3_error[lane][13:0];
    assign psi[lane] = c3_data_lane[lane] ? c3_estimate + error : c3_estimate;
  end

  always_comb begin
    sum_x = '0;
    sum_y = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_x += PolarizationWidth'(psi[lane]);
      sum_y += PolarizationWidth'(psi[LANES+lane]);
    end
  end

  always_ff @(posedge dsp_clk) begin
    c4_sum_x <= sum_x;
    c4_sum_y <= sum_y;
  end

  // c4: window restart and fill count
  logic enable_in_force;
  logic [1:0] window_in_force;
  logic restart;
  logic signed [13:0] phi0;
  logic signed [13:0] phi0_next;
  logic [5:0] fill;
  logic [5:0] window_length;
  logic c4_restart;
  logic c4_use_preload;
  logic signed [13:0] c4_phi0;
  logic signed [15:0] c4_preload_sum;
  logic [1:0] c4_window;

  assign restart = (c3_enable != enable_in_force) || (c3_window != window_in_force);
  assign phi0_next = restart ? c3_estimate : phi0;
  assign window_length = 6'd8 << c3_window;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      enable_in_force <= 1'b0;
      window_in_force <= 2'd2;
      phi0 <= 14'sd0;
      fill <= 6'd0;
      c4_restart <= 1'b0;
      c4_use_preload <= 1'b1;
      c4_phi0 <= 14'sd0;
      c4_preload_sum <= 16'sd0;
      c4_window <= 2'd2;
    end else begin
      enable_in_force <= c3_enable;
      window_in_force <= c3_window;
      phi0 <= phi0_next;
      if (restart) begin
        fill <= 6'd1;
      end else if (fill != window_length) begin
        fill <= fill + 6'd1;
      end
      c4_restart <= restart;
      c4_use_preload <= restart || (fill != window_length);
      c4_phi0 <= phi0_next;
      c4_preload_sum <= 16'(phi0_next) <<< c3_window;
      c4_window <= c3_window;
    end
  end

  // history memory, one write and one read every cycle
  logic [4:0] slot;
  logic [4:0] read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SumWidth-1:0] history_sum;
  logic signed [SumWidth-1:0] c5_sum;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      slot <= 5'd0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  // The read for a word is issued while the word sits in c2, and its own sum is
  // written three cycles later, so the sum from W cycles back is at slot + 3 - W.
  // Only the low SumWidth bits of an entry are used.
  assign read_address = slot + 5'd3 - 5'(6'd8 << c2_window);

  cpr_ram_32x46 u_history_ram (
    .clk           (dsp_clk),
    .write_enable  (1'b1),
    .write_address (slot),
    .write_data    ({{(46-SumWidth){1'b0}}, c5_sum}),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // read-data register
  always_ff @(posedge dsp_clk) begin
    history_sum <= read_data[SumWidth-1:0];
  end

  // c5: window update. The preload 2 * LANES * W * phi0 and the leaving sum
  // 2 * LANES * phi0 are completed here, by wiring alone at two lanes.
  localparam logic signed [WindowWidth-1:0] PreloadScale = WindowWidth'(8 * WordLanes);
  localparam logic signed [SumWidth-1:0] LaneCount = SumWidth'(WordLanes);

  logic signed [WindowWidth-1:0] window_sum;
  logic signed [WindowWidth-1:0] sum_base;
  logic signed [SumWidth-1:0] sum_leaving;
  logic [1:0] c5_window;

  assign sum_base = c4_restart ? WindowWidth'(c4_preload_sum) * PreloadScale : window_sum;
  assign sum_leaving = c4_use_preload ? SumWidth'(c4_phi0) * LaneCount : history_sum;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      window_sum <= '0;
      c5_sum <= '0;
      c5_window <= 2'd2;
    end else begin
      window_sum <= sum_base + WindowWidth'(c4_sum_x) + WindowWidth'(c4_sum_y) - WindowWidth'(sum_leaving);
      c5_sum <= SumWidth'(c4_sum_x) + SumWidth'(c4_sum_y);
      c5_window <= c4_window;
    end
  end

  // c6: phihat = round(S / (2 * LANES * W)) and its table. The division by LANES is a
  // multiply by its reciprocal, a plain shift at two lanes. Three lanes is a sizing point
  // for synthesis only, since a frame of 16,384 symbols is not a whole number of 3-symbol
  // words, and its reciprocal is rounded. The table index, (phihat + 32) >> 6, takes one
  // more offset before the same shift.
  localparam int MeanShift = 16;
  localparam int ScaledWidth = WindowWidth - 4;
  localparam logic signed [MeanShift+15:0] Reciprocal = (MeanShift+16)'(((1 << MeanShift) + LANES / 2) / LANES);
  localparam logic signed [MeanShift+15:0] EstimateHalf = (MeanShift+16)'(1 << (MeanShift - 1));
  localparam logic signed [MeanShift+15:0] IndexHalf = (MeanShift+16)'(65 << (MeanShift - 1));

  logic signed [ScaledWidth-1:0] scaled_sum;
  logic signed [MeanShift+15:0] mean_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [MeanShift+15:0] estimate_round;
  logic signed [MeanShift+15:0] index_round;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0] cos_table;
  logic signed [9:0] sin_table;

  always_comb begin
    case (c5_window)
      2'd0: scaled_sum = ScaledWidth'(window_sum >>> 4);
      2'd1: scaled_sum = ScaledWidth'(window_sum >>> 5);
      default: scaled_sum = ScaledWidth'(window_sum >>> 6);
    endcase
  end

  assign mean_product = (MeanShift+16)'(scaled_sum) * Reciprocal;
  assign estimate_round = mean_product + EstimateHalf;
  assign index_round = mean_product + IndexHalf;

  cpr_cos_sin_table u_table (
    .index     (index_round[MeanShift+6 +: 10]),
    .cos_value (cos_table),
    .sin_value (sin_table)
  );

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      estimate <= 14'sd0;
      estimate_cos <= 10'sd256;
      estimate_sin <= 10'sd0;
    end else begin
      estimate <= estimate_round[MeanShift +: 14];
      estimate_cos <= cos_table;
      estimate_sin <= sin_table;
    end
  end

endmodule
