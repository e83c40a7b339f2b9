// Coarse derotator: rotates every symbol by the pilot-interpolated phase.
// At each pilot word we load the anchor and slope of the interval from the phase
// message register, or extrapolate with the last slope when it holds another interval.
// Each lane keeps an accumulator of theta + k * delta (plus the rounding half), so
// symbol k needs only one add per word. The multipliers take the symbols straight from
// the read-data register of the pilot-wait buffer.
module cpr_coarse_derotator #(
  parameter int LANES = 2
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,

  input  logic        wait_valid,
  input  logic        wait_start,
  input  logic        wait_enable,
  input  logic        wait_qam64,
  input  logic  [1:0] wait_window,
  input  logic [12:0] wait_count,
  input  logic [32*LANES-1:0] wait_data,

  input  logic        phase_valid,
  input  logic  [8:0] phase_index,
  input  logic [15:0] phase_anchor_x,
  input  logic [15:0] phase_anchor_y,
  input  logic [20:0] phase_slope_x,
  input  logic [20:0] phase_slope_y,

  output logic [32*LANES-1:0] coarse_data,
  output logic        coarse_valid,
  output logic        coarse_start,
  output logic        coarse_pilot,
  output logic        coarse_enable,
  output logic        coarse_qam64,
  output logic  [1:0] coarse_window,

  output logic        stat_extrapolated
);

  // phase message register
  logic        message_clk;
  logic        message_valid;
  logic  [8:0] message_index;
  logic [15:0] message_anchor [2];
  logic [20:0] message_slope [2];

  cpr_clock_gate u_message_gate (
    .clk         (dsp_clk),
    .enable      (phase_valid),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_index <= phase_index;
    message_anchor[0] <= phase_anchor_x;
    message_anchor[1] <= phase_anchor_y;
    message_slope[0] <= phase_slope_x;
    message_slope[1] <= phase_slope_y;
  end

  // interval start
  logic interval_start;
  logic usable;

  assign interval_start = wait_valid && (wait_count[3:0] == 4'd0);
  assign usable = message_valid && (message_index == wait_count[12:4]);

  // The message register keeps the last message until a newer one arrives or a dsp reset,
  // also across a disabled frame, whose words drop only the phase: a message that arrives
  // while the last words of a disabled frame leave still serves the next frame.
  logic have_phase;
  logic extrapolated;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      message_valid <= 1'b0;
      have_phase <= 1'b0;
      extrapolated <= 1'b0;
      stat_extrapolated <= 1'b0;
    end else begin
      if (phase_valid) begin
        message_valid <= 1'b1;
      end
      if (!wait_enable) begin
        have_phase <= 1'b0;
      end else if (interval_start && usable) begin
        have_phase <= 1'b1;
      end
      extrapolated <= interval_start && !usable && have_phase;
      stat_extrapolated <= extrapolated;
    end
  end

  // per polarization phase accumulators
  logic [15:0] phase [2*LANES];

  // theta and delta change only at an interval start
  logic interval_clk;

  cpr_clock_gate u_interval_gate (
    .clk         (dsp_clk),
    .enable      (interval_start | !dsp_rst_n),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic [15:0] theta;
    logic [20:0] delta;
    logic [15:0] theta_start;
    logic [20:0] delta_start;
    logic [20:0] first_start;
    logic [20:0] step;

    // Keep theta in whole phase units, because the anchor and every extrapolation
    // step are multiples of 32 in slope units.
    always_comb begin
      if (usable) begin
        theta_start = message_anchor[p];
        delta_start = message_slope[p];
      end else if (have_phase) begin
        theta_start = theta + delta[15:0];
        delta_start = delta;
      end else begin
        theta_start = 16'd0;
        delta_start = 21'd0;
      end
    end

    assign first_start = {theta_start, 5'b10000};
    assign step = 21'(LANES) * delta;

    always_ff @(posedge interval_clk) begin
      if (!dsp_rst_n) begin
        theta <= 16'd0;
        delta <= 21'd0;
      end else begin
        theta <= theta_start;
        delta <= delta_start;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_phase
      logic [20:0] accumulator;
      logic [20:0] lane_start;
      logic [20:0] lane_next;

      assign lane_start = first_start + 21'(lane) * delta_start;
      assign lane_next = accumulator + step;

      always_ff @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
          accumulator <= 21'd16;
        end else if (interval_start) begin
          accumulator <= lane_start;
        end else if (wait_valid) begin
          accumulator <= lane_next;
        end
      end

      always_ff @(posedge dsp_clk) begin
        if (interval_start) begin
          phase[LANES*p+lane] <= lane_start[20:5];
        end else if (wait_valid) begin
          phase[LANES*p+lane] <= lane_next[20:5];
        end else begin
          phase[LANES*p+lane] <= 16'd0;
        end
      end
    end
  end

  // table and rotation per lane
  for (genvar lane = 0; lane < 2*LANES; lane++) begin : g_lane
    logic [9:0] index;
    logic signed [9:0] cos_table;
    logic signed [9:0] sin_table;
    logic signed [9:0] cos_value;
    logic signed [9:0] sin_value;

    assign index = phase[lane][15:6] + 10'(phase[lane][5]);

    cpr_cos_sin_table u_table (
      .index     (index),
      .cos_value (cos_table),
      .sin_value (sin_table)
    );

    always_ff @(posedge dsp_clk) begin
      cos_value <= cos_table;
      sin_value <= sin_table;
    end

    cpr_derotate u_derotate (
      .dsp_clk   (dsp_clk),
      .symbol    (wait_data[16*lane +: 16]),
      .cos_value (cos_value),
      .sin_value (sin_value),
      .clear     (1'b0),
      .rotated   (coarse_data[16*lane +: 16])
    );
  end

  // tags beside the rotation, phase register to coarse symbol
  localparam int TagWidth = 7;
  localparam logic [TagWidth-1:0] TagReset = {2'd2, 5'd0};

  logic [4:0][TagWidth-1:0] tag_line;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      tag_line <= {5{TagReset}};
    end else begin
      tag_line <= {tag_line[3:0], {wait_window, wait_qam64, wait_enable, interval_start, wait_start, wait_valid}};
    end
  end

  assign {coarse_window, coarse_qam64, coarse_enable, coarse_pilot, coarse_start, coarse_valid} = tag_line[4];

endmodule
