// Final corrector: rotates each coarse symbol by the window estimate centered on it.
// The centered estimate of cycle u is round(S(u + W/2) / 4W), which the fine tracker
// registers with its table values at cycle u + W/2 + 6. We delay those table values by
// 16 - W/2 cycles, so they meet the symbol from the coarse memory at the same cycle
// for every W and the output latency does not depend on W.
module cpr_final_corrector #(
  parameter int LANES = 2
) (
  input  logic               dsp_clk,
  input  logic               dsp_rst_n,
  input  logic               scan_en,

  input  logic [32*LANES-1:0] coarse_data,
  input  logic               coarse_valid,
  input  logic               coarse_start,
  input  logic         [1:0] coarse_window,

  input  logic signed  [9:0] estimate_cos,
  input  logic signed  [9:0] estimate_sin,

  output logic               out_valid,
  output logic               out_frame,
  output logic [32*LANES-1:0] out_data
);

  // coarse memory, written from the coarse symbol register and read 21 edges later
  logic [5:0] write_address;
  logic [5:0] read_address;
  logic [32*LANES-1:0] read_data;
  logic [32*LANES-1:0] delayed_data;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      write_address <= 6'd0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  assign read_address = write_address - 6'd21;

  cpr_ram_64x64 u_coarse_ram (
    .clk           (dsp_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (coarse_data[63:0]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  // second macro for a word wider than 64 bits
  if (LANES > 2) begin : g_upper
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] upper_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    cpr_ram_64x64 u_coarse_upper_ram (
      .clk           (dsp_clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (64'(coarse_data[32*LANES-1:64])),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (upper_read_data)
    );

    assign read_data[32*LANES-1:64] = upper_read_data[32*LANES-65:0];
  end

  // read-data register
  always_ff @(posedge dsp_clk) begin
    delayed_data <= read_data;
  end

  // word tags, coarse symbol register to output register
  localparam int TagWidth = 4;
  localparam int TagStages = 25;
  localparam int WindowStage = 21;
  localparam logic [TagWidth-1:0] TagReset = {2'd2, 2'd0};

  logic [TagStages-1:0][TagWidth-1:0] tag_line;
  logic [1:0] word_window;
  logic word_valid;
  logic word_start;

  cpr_gated_line #(
    .WIDTH   (TagWidth),
    .STAGES  (TagStages),
    .RESET   (TagReset)
  ) u_tag_line (
    .clk         (dsp_clk),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .line_in     ({coarse_window, coarse_start, coarse_valid}),
    .line        (tag_line)
  );

  assign word_window = tag_line[WindowStage][3:2];
  assign {word_start, word_valid} = tag_line[TagStages-1][1:0];

  // centered estimate delay line, taps at 0, 8 and 12 cycles. The taps are read only for
  // W = 8 and 16 (window codes 0 and 1), when the word's window tag reaches the tap select
  // 22 edges after it enters the tag line, and the line needs 12 shifts to hold what they read.
  // So the line is clocked from a word with such a window entering until 22 cycles after the
  // last one; every tap that is read holds the same estimate as a free-running line.
  logic [11:0][19:0] estimate_line;
  logic signed [9:0] cos_line [12];
  logic signed [9:0] sin_line [12];
  logic signed [9:0] cos_value;
  logic signed [9:0] sin_value;
  logic              short_window;
  logic        [4:0] short_left;
  logic              estimate_clk;

  assign short_window = coarse_window < 2'd2;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      short_left <= 5'd0;
    end else if (short_window) begin
      short_left <= 5'd22;
    end else if (short_left != 5'd0) begin
      short_left <= short_left - 5'd1;
    end
  end

  cpr_clock_gate u_estimate_gate (
    .clk         (dsp_clk),
    .enable      (short_window || short_left != 5'd0 || !dsp_rst_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!dsp_rst_n) begin
      estimate_line <= {12{10'sd256, 10'sd0}};
    end else begin
      estimate_line <= {estimate_line[10:0], estimate_cos, estimate_sin};
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_estimate_tap
    assign {cos_line[i], sin_line[i]} = estimate_line[i];
  end

  always_ff @(posedge dsp_clk) begin
    case (word_window)
      2'd0: begin
        cos_value <= cos_line[11];
        sin_value <= sin_line[11];
      end
      2'd1: begin
        cos_value <= cos_line[7];
        sin_value <= sin_line[7];
      end
      default: begin
        cos_value <= estimate_cos;
        sin_value <= estimate_sin;
      end
    endcase
  end

  // final rotation into the output register
  for (genvar lane = 0; lane < 2*LANES; lane++) begin : g_lane
    cpr_derotate u_derotate (
      .dsp_clk   (dsp_clk),
      .symbol    (delayed_data[16*lane +: 16]),
      .cos_value (cos_value),
      .sin_value (sin_value),
      .clear     (!word_valid || !dsp_rst_n),
      .rotated   (out_data[16*lane +: 16])
    );
  end

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= word_valid;
      out_frame <= word_start;
    end
  end

endmodule
