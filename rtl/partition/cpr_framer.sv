// Input register, frame flywheel, frame configuration and pilot report.
// The count follows valid words from the frame marker and wraps at 8192, which also
// starts a frame when the marker is missing. The configuration is sampled at every
// frame start and travels with the frame's words as tags. Words of a disabled frame,
// and every word before the first marker, leave here as invalid.
module cpr_framer #(
  parameter int LANES = 2
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [32*LANES-1:0] in_data,

  input  logic        cfg_enable,
  input  logic        cfg_qam64,
  input  logic  [1:0] cfg_window,
  input  logic  [1:0] cfg_epoch,

  output logic [32*LANES-1:0] word_data,
  output logic        tag_valid,
  output logic        tag_start,
  output logic        tag_enable,
  output logic        tag_qam64,
  output logic  [1:0] tag_window,

  output logic        pilot_valid,
  output logic  [8:0] pilot_index,
  output logic [15:0] pilot_x,
  output logic [15:0] pilot_y,
  output logic  [1:0] pilot_epoch,

  output logic        stat_marker_error
);

  // input register
  logic       input_valid;
  logic       input_frame;
  logic       input_enable;
  logic       input_qam64;
  logic [1:0] input_window;
  logic [1:0] input_epoch;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      input_valid <= 1'b0;
      input_frame <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_frame <= in_frame;
    end
  end

  always_ff @(posedge dsp_clk) begin
    word_data <= in_data;
    input_enable <= cfg_enable;
    input_qam64 <= cfg_qam64;
    input_window <= (cfg_window == 2'd3) ? 2'd2 : cfg_window;
    input_epoch <= cfg_epoch;
  end

  // flywheel
  logic        locked;
  logic [12:0] count;
  logic [12:0] count_next;
  logic        wrap;
  logic        start;
  logic        marker_error;

  assign count_next = count + 13'd1;
  assign wrap = locked && (count_next == 13'd0);
  assign start = input_valid && (input_frame || wrap);
  assign marker_error = input_frame ? (!input_valid || (locked && (count_next != 13'd0))) : (input_valid && wrap);

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      locked <= 1'b0;
      count <= 13'd0;
    end else if (input_valid) begin
      if (input_frame) begin
        locked <= 1'b1;
        count <= 13'd0;
      end else begin
        count <= count_next;
      end
    end
  end

  // frame configuration
  logic       frame_enable;
  logic       frame_qam64;
  logic [1:0] frame_window;
  logic [1:0] frame_epoch;
  logic       word_enable;
  logic       word_qam64;
  logic [1:0] word_window;
  logic [1:0] word_epoch;

  assign word_enable = start ? input_enable : frame_enable;
  assign word_qam64 = start ? input_qam64 : frame_qam64;
  assign word_window = start ? input_window : frame_window;
  assign word_epoch = start ? input_epoch : frame_epoch;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      frame_enable <= 1'b0;
      frame_qam64 <= 1'b0;
      frame_window <= 2'd2;
      frame_epoch <= 2'd0;
    end else begin
      frame_enable <= word_enable;
      frame_qam64 <= word_qam64;
      frame_window <= word_window;
      frame_epoch <= word_epoch;
    end
  end

  // word tags
  logic word_valid;

  assign word_valid = input_valid && word_enable;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      tag_valid <= 1'b0;
      tag_start <= 1'b0;
      tag_enable <= 1'b0;
      tag_qam64 <= 1'b0;
      tag_window <= 2'd2;
      stat_marker_error <= 1'b0;
    end else begin
      tag_valid <= word_valid;
      tag_start <= start && word_enable;
      tag_enable <= word_enable;
      tag_qam64 <= word_qam64;
      tag_window <= word_window;
      stat_marker_error <= marker_error;
    end
  end

  // pilot report, cleared in reset through its own clock gate
  // Pilots are lane 0 of every 16th word. That spacing holds at two lanes only, and we
  // keep it for other settings, which are counted at synthesis and never run.
  logic pilot_load;
  logic pilot_clk;

  assign pilot_load = word_valid && (start || (count_next[3:0] == 4'd0));

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= pilot_load;
    end
  end

  cpr_clock_gate u_pilot_gate (
    .clk         (dsp_clk),
    .enable      (pilot_load || !dsp_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    if (!dsp_rst_n) begin
      pilot_index <= 9'd0;
      pilot_x <= 16'd0;
      pilot_y <= 16'd0;
      pilot_epoch <= 2'd0;
    end else begin
      pilot_index <= start ? 9'd0 : count_next[12:4];
      pilot_x <= word_data[15:0];
      pilot_y <= word_data[16*LANES +: 16];
      pilot_epoch <= word_epoch;
    end
  end

endmodule
