`timescale 1ns/1ps

// COMMIT against the resend after a dsp reset, swept over the fabric cycles around the release
module cpr_commit_tb;

  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_EPOCH = 12'h014;
  localparam logic [11:0] ADDR_PILOT = 12'h400;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // sc0 to sc2 in a, sc0, sc1 and sc3 in b, both 16QAM with W = 32 and W_o = 16
  localparam logic [31:0] CONFIG_A = 32'h000F_2071;
  localparam logic [31:0] CONFIG_B = 32'h000F_20B1;

  localparam int LATENCY = 95;
  localparam int HISTORY = 128;
  localparam int WINDOW = 64;
  localparam int PILOT_WORDS = 64;
  localparam int DSP_SIDE_WAITS = 12;
  localparam int COMMIT_WAITS = 24;
  localparam int BUS_TIMEOUT = 64;
  localparam int POLLS = 32;
  localparam int RELEASE_CYCLE = 8;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 9;
  localparam int DSP_RESET_MIN = 16;
  localparam int FABRIC_CYCLES_MIN = 8;
  localparam realtime WATCHDOG_NS = 400_000.0;

  // Clocks

  real period_ns = 1.25;
  real fabric_period_ns = 2.5;
  longint dsp_period_ps = 1250;
  longint fabric_period_ps = 2500;
  longint fabric_offset_ps = 300;
  logic dsp_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // The simulator takes whole ns for $realtime inside a product, so it is copied first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint dsp_edge_ps(input longint half);
    return (half * dsp_period_ps + 1) / 2;
  endfunction

  function automatic bit on_dsp_edge(input longint time_ps);
    longint half;
    half = 2 * time_ps / dsp_period_ps;
    for (longint h = half - 1; h <= half + 1; h++)
      if (h >= 0 && dsp_edge_ps(h) == time_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every edge is placed from time 0, so rounding to the picosecond never accumulates. The
  // fabric clock starts 0.24 of a dsp period late, and a fabric edge that would meet a dsp
  // edge is moved 1 ps later.
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period_ns))
      fabric_period_ns = 2.0 * period_ns;
    dsp_period_ps = longint'(period_ns * 1000.0);
    fabric_period_ps = longint'(fabric_period_ns * 1000.0);
    fabric_offset_ps = (24 * dsp_period_ps + 50) / 100;
    fork
      for (longint half = 1; ; half++) begin
        #(real'(dsp_edge_ps(half) - now_ps()) / 1000.0);
        dsp_clk = ~dsp_clk;
      end
      for (longint half = 1; ; half++) begin
        longint edge_ps;
        edge_ps = fabric_offset_ps + (half * fabric_period_ps + 1) / 2;
        if (on_dsp_edge(edge_ps))
          edge_ps++;
        #(real'(edge_ps - now_ps()) / 1000.0);
        fabric_clk = ~fabric_clk;
      end
    join
  end

  // Rising edges so far. Read at a falling edge, the counts have settled.
  longint dsp_edges = 0;
  longint fabric_edges = 0;

  always @(posedge fabric_clk)
    fabric_edges <= fabric_edges + 1;

  // Design

  logic [3:0] eq_valid = '0;
  logic [3:0] eq_frame = '0;
  logic [63:0] eq_data [4] = '{default: '0};
  logic [3:0] dm_valid;
  logic [3:0] dm_frame;
  logic [63:0] dm_data [4];

  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic [2:0] ahb_hsize = 3'd2;
  logic [11:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [21:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  cpr_top dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .eq_sc0_valid  (eq_valid[0]),
    .eq_sc0_frame  (eq_frame[0]),
    .eq_sc0_data   (eq_data[0]),
    .eq_sc1_valid  (eq_valid[1]),
    .eq_sc1_frame  (eq_frame[1]),
    .eq_sc1_data   (eq_data[1]),
    .eq_sc2_valid  (eq_valid[2]),
    .eq_sc2_frame  (eq_frame[2]),
    .eq_sc2_data   (eq_data[2]),
    .eq_sc3_valid  (eq_valid[3]),
    .eq_sc3_frame  (eq_frame[3]),
    .eq_sc3_data   (eq_data[3]),
    .dm_sc0_valid  (dm_valid[0]),
    .dm_sc0_frame  (dm_frame[0]),
    .dm_sc0_data   (dm_data[0]),
    .dm_sc1_valid  (dm_valid[1]),
    .dm_sc1_frame  (dm_frame[1]),
    .dm_sc1_data   (dm_data[1]),
    .dm_sc2_valid  (dm_valid[2]),
    .dm_sc2_frame  (dm_frame[2]),
    .dm_sc2_data   (dm_data[2]),
    .dm_sc3_valid  (dm_valid[3]),
    .dm_sc3_frame  (dm_frame[3]),
    .dm_sc3_data   (dm_data[3]),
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
    .scan_en       (1'b0),
    .scan_in       (22'd0),
    .scan_out      (scan_out)
  );

  // The slave holds HREADYOUT low until its synchronized reset ends, so the rules apply from
  // the first completed transfer on.
  int protocol_errors;
  bit monitor_on = 1'b0;

  cpr_ahb_monitor ahb_monitor (
    .clk         (fabric_clk),
    .enable      (monitor_on),
    .hsel        (ahb_hsel),
    .htrans      (ahb_htrans),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .error_count (protocol_errors)
  );

  // Misses

  // Names come from functions, because Verilator pads a conditional string to its longer arm.
  function automatic string response_name(input bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  int miss_count = 0;
  int start_misses = 0;

  function automatic void miss(input string text);
    miss_count++;
    start_misses++;
    if (miss_count <= 60)
      $display("MISS at %0.3f ns: %s", $realtime, text);
  endfunction

  // Equalizer traffic
  //
  // Every subcarrier gets the same valids, an idle cycle in every 11, and a frame marker only
  // when the sequence asks for one. Pilot slots carry +48 + j48, which matches the pilot words
  // written at the start, and the other symbols are random 16QAM.
  bit marker_request = 1'b0;
  logic [3:0] marker_mask = '0;
  longint marker_edge = -1;
  logic [3:0] frame_mask = '0;
  bit in_frame = 1'b0;
  int frame_word = 0;
  longint traffic_cycle = 0;

  function automatic logic [7:0] level_16qam();
    case ($urandom % 4)
      0: return 8'(-48);
      1: return 8'(-16);
      2: return 8'(16);
      default: return 8'(48);
    endcase
  endfunction

  always @(negedge dsp_clk) begin : traffic
    logic valid;
    logic frame;
    traffic_cycle++;
    valid = traffic_cycle % 11 != 0;
    frame = 1'b0;

    if (!dsp_rst_n) begin
      in_frame = 1'b0;
      frame_mask = '0;
    end else if (valid && marker_request) begin
      frame = 1'b1;
      in_frame = 1'b1;
      frame_word = 0;
      frame_mask = marker_mask;
      marker_edge = dsp_edges;
      marker_request = 1'b0;
    end

    for (int s = 0; s < 4; s++) begin
      for (int symbol = 0; symbol < 4; symbol++)
        eq_data[s][16*symbol +: 16] = {level_16qam(), level_16qam()};
      if (in_frame && frame_word % 16 == 0) begin
        eq_data[s][15:0] = {8'd48, 8'd48};
        eq_data[s][47:32] = {8'd48, 8'd48};
      end
    end
    eq_valid = {4{valid}};
    eq_frame = {4{frame}};
    if (valid && in_frame)
      frame_word++;
  end

  // Output rules
  //
  // Each captured word is kept with the enables of its frame, which are 0 outside a frame and
  // for every word in the pipeline when a dsp reset takes effect. The word captured at edge m
  // must be on the dm pins after edge m + 94, with valid and marker only where its subcarrier
  // is enabled, and a disabled slot carries data 0. The outputs after the first two edges of a
  // dsp reset are skipped, because the reset takes effect only at the third.
  logic [3:0] history_valid [HISTORY];
  logic [3:0] history_frame [HISTORY];
  logic [3:0] history_mask [HISTORY];
  int reset_edges = 0;
  int port_misses = 0;
  longint words_checked = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = '0;
      history_frame[i] = '0;
      history_mask[i] = '0;
    end
  end

  always @(posedge dsp_clk) begin : capture
    reset_edges = dsp_rst_n ? 0 : reset_edges + 1;
    if (reset_edges == 1)
      for (int i = 0; i < HISTORY; i++)
        history_mask[i] = '0;
    history_valid[dsp_edges % HISTORY] = eq_valid;
    history_frame[dsp_edges % HISTORY] = eq_frame;
    history_mask[dsp_edges % HISTORY] = dsp_rst_n ? frame_mask : 4'b0000;
    dsp_edges++;
  end

  function automatic string slot_state(input bit enabled);
    if (enabled)
      return "enabled";
    return "disabled, data 0";
  endfunction

  always @(negedge dsp_clk) begin : output_check
    longint source;
    logic [3:0] mask;
    logic [3:0] valid_expected;
    logic [3:0] frame_expected;
    source = dsp_edges - LATENCY;
    if (reset_edges != 1 && reset_edges != 2) begin
      mask = source < 0 ? 4'b0000 : history_mask[source % HISTORY];
      valid_expected = source < 0 ? 4'b0000 : history_valid[source % HISTORY] & mask;
      frame_expected = source < 0 ? 4'b0000 : history_frame[source % HISTORY] & mask;
      for (int s = 0; s < 4; s++) begin
        if (dm_valid[s] !== valid_expected[s] || dm_frame[s] !== frame_expected[s]
            || (!mask[s] && dm_data[s] !== '0)) begin
          port_misses++;
          miss($sformatf("sc%0d: dm valid %b frame %b data %016h, expected valid %b frame %b, %s", s, dm_valid[s],
                         dm_frame[s], dm_data[s], valid_expected[s], frame_expected[s], slot_state(mask[s])));
        end
      end
      words_checked++;
    end
  end

  // dsp reset of the sweep
  //
  // The port falls at the first or second falling dsp_clk edge after fabric edge 0 and rises
  // at the same falling edge after fabric edge RELEASE_CYCLE, so at the exact ratio it is low
  // for 16 dsp_clk and 8 fabric_clk cycles, the minimum.
  bit reset_request = 1'b0;
  int reset_slot = 0;
  longint reset_origin = 0;
  realtime release_time = 0.0;
  int low_dsp_rises = 0;
  int low_fabric_rises = 0;

  always @(posedge dsp_clk)
    if (!dsp_rst_n)
      low_dsp_rises++;

  always @(posedge fabric_clk)
    if (!dsp_rst_n)
      low_fabric_rises++;

  initial begin : dsp_reset_driver
    forever begin
      wait (reset_request);
      @(posedge fabric_clk);
      repeat (reset_slot + 1) @(negedge dsp_clk);
      dsp_rst_n = 1'b0;
      low_dsp_rises = 0;
      low_fabric_rises = 0;
      while (fabric_edges < reset_origin + RELEASE_CYCLE - 1)
        @(negedge fabric_clk);
      @(posedge fabric_clk);
      repeat (reset_slot + 1) @(negedge dsp_clk);
      if (low_dsp_rises < DSP_RESET_MIN || low_fabric_rises < FABRIC_CYCLES_MIN)
        $fatal(1, "dsp reset held for %0d dsp_clk and %0d fabric_clk rising edges, below the minimum",
               low_dsp_rises, low_fabric_rises);
      dsp_rst_n = 1'b1;
      release_time = $realtime;
      reset_request = 1'b0;
    end
  end

  // AHB-Lite master
  //
  // Transfers are single and entered just after a falling fabric_clk edge, where the slave's
  // outputs have settled, so HREADY seen there is what the next rising edge takes.
  bit bus_error;
  logic [31:0] bus_rdata;
  int bus_waits;
  realtime bus_accepted;

  task automatic bus(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int stall;
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = addr;
    stall = 0;
    while (ahb_hready !== 1'b1) begin
      @(negedge fabric_clk);
      stall++;
      if (stall > BUS_TIMEOUT)
        $fatal(1, "address phase to %03h held for %0d cycles", addr, BUS_TIMEOUT);
    end
    @(posedge fabric_clk);
    bus_accepted = $realtime;

    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? wdata : 32'hFFFF_FFFF;
    bus_waits = 0;
    while (ahb_hready !== 1'b1) begin
      @(negedge fabric_clk);
      bus_waits++;
      if (bus_waits > BUS_TIMEOUT)
        $fatal(1, "transfer to %03h held HREADYOUT low for %0d cycles", addr, BUS_TIMEOUT);
    end
    bus_error = ahb_hresp === 1'b1;
    bus_rdata = ahb_hrdata;
    @(negedge fabric_clk);
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data, input int max_waits, input string what);
    bus(1'b1, addr, data);
    if (bus_error || bus_waits > max_waits)
      miss($sformatf("%s: write %03h %08h ended %s after %0d wait states, expected OKAY within %0d", what, addr, data,
                     response_name(bus_error), bus_waits, max_waits));
  endtask

  task automatic read_value(input logic [11:0] addr, input string what);
    bus(1'b0, addr, 32'h0);
    if (bus_error || bus_waits != 0)
      miss($sformatf("%s: read %03h ended %s after %0d wait states, expected OKAY with none", what, addr,
                     response_name(bus_error), bus_waits));
  endtask

  task automatic expect_epoch(input logic [1:0] epoch, input string what);
    read_value(ADDR_EPOCH, what);
    if (bus_rdata !== {30'd0, epoch})
      miss($sformatf("%s: EPOCH read %08h, expected %0d", what, bus_rdata, epoch));
  endtask

  // EPOCH reaches the resend's epoch 1 once its acknowledge is back.
  task automatic wait_resend(input string what);
    for (int i = 0; i < POLLS; i++) begin
      read_value(ADDR_EPOCH, what);
      if (bus_rdata === 32'd1)
        return;
    end
    miss($sformatf("%s: EPOCH did not read the resend's epoch 1 within %0d reads", what, POLLS));
  endtask

  task automatic wait_cycle(input longint cycle);
    while (fabric_edges < cycle)
      @(negedge fabric_clk);
    if (fabric_edges != cycle)
      $fatal(1, "fabric cycle %0d already passed", cycle);
  endtask

  // A frame marker goes out with the enables of the configuration that the dsp side holds, and
  // the outputs are checked until WINDOW cycles after its word has left.
  task automatic run_frame(input logic [31:0] config_value);
    marker_mask = config_value[0] ? config_value[7:4] : 4'b0000;
    marker_request = 1'b1;
    wait (!marker_request);
    wait (dsp_edges >= marker_edge + LATENCY + WINDOW);
    @(negedge fabric_clk);
  endtask

  function automatic string config_name(input logic [31:0] value);
    if (value == CONFIG_A)
      return "a";
    if (value == CONFIG_B)
      return "b";
    return $sformatf("%08h", value);
  endfunction

  // Sweep

  int starts = 0;
  int error_starts = 0;
  int okay_starts = 0;
  int missed_starts = 0;

  initial begin : watchdog
    #(WATCHDOG_NS);
    $fatal(1, "watchdog: no verdict after %0.0f ns", WATCHDOG_NS);
  end

  initial begin : sweep
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "commit_sweep";
    if (test != "commit_sweep")
      $fatal(1, "unknown test %s", test);

    // Both resets, pilot words and a first commit of a
    repeat (20) @(posedge fabric_clk);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge fabric_clk);
    for (int i = 0; i < POLLS; i++) begin
      read_value(ADDR_COMMIT, "start-up");
      monitor_on = 1'b1;
      if (bus_rdata === 32'd0)
        break;
    end
    if (bus_rdata !== 32'd0)
      miss($sformatf("start-up: COMMIT still read %08h after %0d reads", bus_rdata, POLLS));
    for (int w = 0; w < PILOT_WORDS; w++)
      write_okay(ADDR_PILOT + 12'(4 * w), 32'h0, DSP_SIDE_WAITS, "pilot words");
    write_okay(ADDR_CONFIG, CONFIG_A, 0, "start-up");
    write_okay(ADDR_COMMIT, 32'h1, DSP_SIDE_WAITS, "start-up");
    expect_epoch(2'd1, "start-up");
    run_frame(CONFIG_A);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      for (int slot = 0; slot < 2; slot++) begin
        realtime address_ns;
        realtime commit_accepted;
        bit must_error;
        bit must_okay;
        bit commit_error;
        int commit_waits;
        logic [1:0] epoch_after;
        logic [1:0] next_epoch;
        logic [31:0] config_read;
        string allowed;
        string response;
        string frame_config;
        string sign;
        string verdict;
        int port_misses_before;

        start_misses = 0;
        port_misses_before = port_misses;

        // Committed copy a, with EPOCH at 3 so that it differs from every epoch the test gives
        write_okay(ADDR_CONFIG, CONFIG_A, 0, "set-up");
        write_okay(ADDR_COMMIT, 32'h1, DSP_SIDE_WAITS, "set-up");
        write_okay(ADDR_COMMIT, 32'h1, DSP_SIDE_WAITS, "set-up");
        expect_epoch(2'd3, "set-up");

        // dsp reset, CONFIG b written in it, and the COMMIT with its address phase in fabric
        // cycle RELEASE_CYCLE + offset
        reset_slot = slot;
        reset_origin = fabric_edges + 1;
        reset_request = 1'b1;
        @(negedge fabric_clk);
        write_okay(ADDR_CONFIG, CONFIG_B, 0, "in the dsp reset");
        wait_cycle(reset_origin + RELEASE_CYCLE + offset);
        bus(1'b1, ADDR_COMMIT, 32'h1);
        commit_error = bus_error;
        commit_waits = bus_waits;
        commit_accepted = bus_accepted;
        read_value(ADDR_EPOCH, "after the COMMIT");
        epoch_after = bus_rdata[1:0];
        wait (!reset_request);
        @(negedge fabric_clk);

        // The fabric sees the end of the reset from the second fabric edge after the port
        // rises at the earliest, and COMMIT reads 0 from 3 dsp_clk plus 3 fabric_clk cycles
        // after it at the latest.
        address_ns = commit_accepted - fabric_period_ns - release_time;
        must_error = commit_accepted - release_time < fabric_period_ns;
        must_okay = commit_accepted - release_time >= 3.0 * period_ns + 3.0 * fabric_period_ns;
        if (must_error)
          allowed = "ERROR";
        else if (must_okay)
          allowed = "OKAY";
        else
          allowed = "either";
        if (must_error && !commit_error)
          miss("COMMIT with the fabric still seeing the dsp reset ended OKAY, expected ERROR");
        if (must_okay && commit_error)
          miss("COMMIT whose data phase started after COMMIT reads 0 ended ERROR, expected OKAY");
        if (commit_waits > COMMIT_WAITS)
          miss($sformatf("COMMIT took %0d wait states, more than %0d", commit_waits, COMMIT_WAITS));

        // After OKAY the resend went first and the COMMIT took the next epoch. After ERROR
        // the resend of a may be back or not, and the partitions run a once it is.
        if (!commit_error) begin
          if (epoch_after !== 2'd2)
            miss($sformatf("EPOCH read %0d after the COMMIT ended OKAY, expected 2 (resend 1, COMMIT 2)", epoch_after));
          run_frame(CONFIG_B);
          okay_starts++;
        end else begin
          if (epoch_after !== 2'd3 && epoch_after !== 2'd1)
            miss($sformatf("EPOCH read %0d after the COMMIT ended ERROR, expected 3 or the resend's 1", epoch_after));
          wait_resend("after the COMMIT ended ERROR");
          run_frame(CONFIG_A);
          error_starts++;
        end

        // The next COMMIT takes the following epoch, and CONFIG still holds b.
        write_okay(ADDR_COMMIT, 32'h1, DSP_SIDE_WAITS, "next COMMIT");
        read_value(ADDR_EPOCH, "next COMMIT");
        next_epoch = bus_rdata[1:0];
        if (bus_rdata !== (commit_error ? 32'd2 : 32'd3))
          miss($sformatf("EPOCH read %08h after the next COMMIT, expected %0d", bus_rdata, commit_error ? 2 : 3));
        read_value(ADDR_CONFIG, "next COMMIT");
        config_read = bus_rdata;
        if (config_read !== CONFIG_B)
          miss($sformatf("CONFIG read %08h, expected b (%08h)", config_read, CONFIG_B));

        // A second dsp reset resends the committed copy, which must be b.
        reset_slot = 0;
        reset_origin = fabric_edges + 1;
        reset_request = 1'b1;
        wait (!reset_request);
        @(negedge fabric_clk);
        wait_resend("second dsp reset");
        run_frame(CONFIG_B);

        starts++;
        if (port_misses != port_misses_before)
          miss($sformatf("%0d output words off the configuration expected", port_misses - port_misses_before));
        response = response_name(commit_error);
        frame_config = commit_error ? "a" : "b";
        sign = offset < 0 ? "-" : "+";
        if (start_misses == 0) begin
          verdict = "pass";
        end else begin
          verdict = "MISS";
          missed_starts++;
        end
        $display("start %2d: address phase in cycle %s%0d (from %0.3f ns), slot %0d: COMMIT %s after %0d wait states (%s allowed), EPOCH %0d, frame ran %s, next COMMIT epoch %0d, CONFIG %s, b after a second reset: %s",
                 starts, sign, offset < 0 ? -offset : offset, address_ns, slot, response, commit_waits, allowed,
                 epoch_after, frame_config, next_epoch, config_name(config_read), verdict);
      end
    end

    if (protocol_errors != 0)
      miss($sformatf("%0d AHB-Lite protocol errors", protocol_errors));
    $display("commit sweep at %0.3f / %0.3f ns: %0d starts (%0d ERROR, %0d OKAY), %0d missed, %0d output words checked",
             period_ns, fabric_period_ns, starts, error_starts, okay_starts, missed_starts, words_checked);
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("commit sweep: %0d misses in %0d of %0d starts", miss_count, missed_starts, starts);
    end
    $finish;
  end

endmodule
