// Pilot-wait buffer: the raw stream waits 62 cycles in memory, the tags in flops.
// Every cycle writes one word and reads the word written 61 edges earlier, so the
// read-data register holds a word exactly 62 cycles after its write. The tags leave
// two cycles ahead of the data because the coarse phase is computed from them. The
// symbol count is rebuilt from the delayed valid and start tags, which saves carrying
// 13 bits through 60 stages.
module cpr_pilot_wait #(
  parameter int LANES = 2
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,

  input  logic [32*LANES-1:0] word_data,
  input  logic        tag_valid,
  input  logic        tag_start,
  input  logic        tag_enable,
  input  logic        tag_qam64,
  input  logic  [1:0] tag_window,

  output logic [32*LANES-1:0] wait_data,
  output logic        wait_valid,
  output logic        wait_start,
  output logic        wait_enable,
  output logic        wait_qam64,
  output logic  [1:0] wait_window,
  output logic [12:0] wait_count
);

  localparam int TagWidth = 6;
  localparam int TagStages = 59;
  localparam logic [TagWidth-1:0] TagReset = {2'd2, 4'd0};

  // memory pointers
  logic [5:0] write_address;
  logic [5:0] read_address;
  logic [32*LANES-1:0] read_data;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      write_address <= 6'd0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  assign read_address = write_address + 6'd3;

  cpr_ram_64x64 u_pilot_wait_ram (
    .clk           (dsp_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (word_data[63:0]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  // second macro for a word wider than 64 bits
  if (LANES > 2) begin : g_upper
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] upper_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    cpr_ram_64x64 u_pilot_wait_upper_ram (
      .clk           (dsp_clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (64'(word_data[32*LANES-1:64])),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (upper_read_data)
    );

    assign read_data[32*LANES-1:64] = upper_read_data[32*LANES-65:0];
  end

  // read-data register
  always_ff @(posedge dsp_clk) begin
    wait_data <= read_data;
  end

  // tag delay line
  logic [TagStages-1:0][TagWidth-1:0] tag_line;
  logic [TagWidth-1:0] tag_in;
  logic [TagWidth-1:0] tag_out;

  assign tag_in = {tag_window, tag_qam64, tag_enable, tag_start, tag_valid};
  assign tag_out = tag_line[TagStages-1];

  // The tags hold still for most of a frame, so the line is clocked only where they move
  cpr_gated_line #(
    .WIDTH   (TagWidth),
    .STAGES  (TagStages),
    .RESET   (TagReset)
  ) u_tag_line (
    .clk         (dsp_clk),
    .rst_n       (dsp_rst_n),
    .test_enable (scan_en),
    .line_in     (tag_in),
    .line        (tag_line)
  );

  // rebuilt count
  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      wait_valid <= 1'b0;
      wait_start <= 1'b0;
      wait_enable <= 1'b0;
      wait_qam64 <= 1'b0;
      wait_window <= 2'd2;
      wait_count <= 13'd0;
    end else begin
      {wait_window, wait_qam64, wait_enable, wait_start, wait_valid} <= tag_out;
      if (tag_out[0]) begin
        wait_count <= tag_out[1] ? 13'd0 : wait_count + 13'd1;
      end
    end
  end

endmodule
