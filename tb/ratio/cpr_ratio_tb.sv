`timescale 1ns/1ps

// Crossings of cpr_top with fabric_clk at 2.5 ns beside the grade's dsp_clk
module cpr_ratio_tb;

  localparam int LATENCY = 95;
  localparam int HISTORY = 128;
  localparam int CASE_LINES = 65536;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_TRANSFERS = 8;
  localparam int PRINT_LIMIT = 30;
  localparam int TRANSFER_TIMEOUT = 512;

  // Wait states of a dsp-side access, and of a commit that waits for a resend
  localparam int DSP_SIDE_WAITS = 12;
  localparam int COMMIT_WAITS = 24;

  // Minimum reset lengths, in cycles of the reset's own clock and of the other clock
  localparam int DSP_RESET_OWN = 16;
  localparam int DSP_RESET_OTHER = 8;
  localparam int FABRIC_RESET_OWN = 16;
  localparam int FABRIC_RESET_OTHER = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_THETA = 12'h010;
  localparam logic [11:0] ADDR_EPOCH = 12'h014;
  localparam logic [11:0] ADDR_PILOT = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h43505232;
  localparam logic [31:0] CONFIG_RESET = 32'h000F2000;
  localparam logic [31:0] CONFIG_ALL_ON = 32'h000F20F1;
  localparam logic [31:0] STICKY = 32'h0000_01FF;
  localparam logic [31:0] PHASE_VALID = 32'h0000_0200;
  localparam logic [31:0] READ_HWDATA = 32'hFFFF_FFFF;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_TIMEOUT = 2;
  localparam int RESP_ABORTED = 3;

  localparam int OP_WR = 0;
  localparam int OP_RD = 1;
  localparam int OP_WRERR = 2;
  localparam int OP_RDERR = 3;
  localparam int OP_DSP_RESET = 4;
  localparam int OP_FABRIC_RESET = 5;
  localparam int OP_NOCOMPARE = 6;
  localparam int OP_END = 7;

  // Bookkeeping

  string test_name = "";
  string case_name = "";
  string cases_folder = "tests/cases";
  int error_count = 0;
  int mismatch_count = 0;
  bit checks_on = 1'b0;
  longint watchdog_limit = 4000;
  int monitor_errors;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  //
  // Edge n of each clock is placed at n half periods, rounded to an even picosecond for dsp_clk
  // and to an odd one for fabric_clk, so the two clocks never share an edge and each keeps its
  // exact mean period. At 1.111 and 2.5 ns their phase passes through every picosecond in
  // 2.78 us, as it does between the product's asynchronous clocks.

  real dsp_period_ns = 1.111;
  real fabric_period_ns = 2.5;
  bit clocks_set = 1'b0;
  logic dsp_clk = 1'b0;
  logic fabric_clk = 1'b0;

  function automatic longint edge_ps(input real period_ns, input longint index, input bit odd);
    longint at;
    at = longint'(index * period_ns * 500.0);
    return at - (at % 2) + longint'(odd);
  endfunction

  initial begin : dsp_clock
    longint index;
    longint now_ps;
    longint at_ps;
    index = 0;
    now_ps = 0;
    wait (clocks_set);
    forever begin
      index++;
      at_ps = edge_ps(dsp_period_ns, index, 1'b0);
      #(real'(at_ps - now_ps) / 1000.0);
      now_ps = at_ps;
      dsp_clk = ~dsp_clk;
    end
  end

  initial begin : fabric_clock
    longint index;
    longint now_ps;
    longint at_ps;
    index = 0;
    now_ps = 0;
    wait (clocks_set);
    forever begin
      index++;
      at_ps = edge_ps(fabric_period_ns, index, 1'b1);
      #(real'(at_ps - now_ps) / 1000.0);
      now_ps = at_ps;
      fabric_clk = ~fabric_clk;
    end
  end

  // Rising edges of both clocks, for the periods that the run applied
  longint edge_count = 0;
  longint fabric_edge_count = 0;
  realtime dsp_first_rise = 0.0;
  realtime dsp_last_rise = 0.0;
  realtime fabric_first_rise = 0.0;
  realtime fabric_last_rise = 0.0;

  always @(posedge fabric_clk) begin
    if (fabric_edge_count == 0)
      fabric_first_rise = $realtime;
    fabric_last_rise = $realtime;
    fabric_edge_count++;
  end

  // Resets
  //
  // Each reset is asserted between edges and held for the given numbers of rising edges of
  // both clocks and for as many whole periods of each, then released on a falling edge of its
  // own clock.

  logic dsp_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  int dsp_hold_own = 0;
  int dsp_hold_other = 0;
  int fabric_hold_own = 0;
  int fabric_hold_other = 0;
  int dsp_reset_count = 0;
  realtime dsp_release_time = 0.0;
  realtime dsp_min_low = 0.0;
  realtime fabric_min_low = 0.0;
  realtime dsp_assert_time = 0.0;
  realtime fabric_assert_time = 0.0;
  realtime shortest_dsp_reset = 1.0e9;
  realtime shortest_fabric_reset = 1.0e9;

  function automatic void start_dsp_reset(input int dsp_cycles, input int fabric_cycles);
    if (dsp_rst_n)
      dsp_assert_time = $realtime;
    dsp_rst_n = 1'b0;
    dsp_hold_own = dsp_cycles;
    dsp_hold_other = fabric_cycles;
    dsp_min_low = dsp_cycles * dsp_period_ns > fabric_cycles * fabric_period_ns ? dsp_cycles * dsp_period_ns
                                                                                : fabric_cycles * fabric_period_ns;
    dsp_reset_count++;
  endfunction

  function automatic void start_fabric_reset(input int fabric_cycles, input int dsp_cycles);
    if (fabric_rst_n)
      fabric_assert_time = $realtime;
    fabric_rst_n = 1'b0;
    fabric_hold_own = fabric_cycles;
    fabric_hold_other = dsp_cycles;
    fabric_min_low = fabric_cycles * fabric_period_ns > dsp_cycles * dsp_period_ns ? fabric_cycles * fabric_period_ns
                                                                                   : dsp_cycles * dsp_period_ns;
  endfunction

  always @(posedge dsp_clk) begin
    if (dsp_hold_own > 0)
      dsp_hold_own = dsp_hold_own - 1;
    if (fabric_hold_other > 0)
      fabric_hold_other = fabric_hold_other - 1;
  end

  always @(posedge fabric_clk) begin
    if (fabric_hold_own > 0)
      fabric_hold_own = fabric_hold_own - 1;
    if (dsp_hold_other > 0)
      dsp_hold_other = dsp_hold_other - 1;
  end

  always @(negedge dsp_clk)
    if (!dsp_rst_n && dsp_hold_own == 0 && dsp_hold_other == 0
        && $realtime - dsp_assert_time >= dsp_min_low) begin
      dsp_rst_n = 1'b1;
      dsp_release_time = $realtime;
      if (checks_on && $realtime - dsp_assert_time < shortest_dsp_reset)
        shortest_dsp_reset = $realtime - dsp_assert_time;
    end

  always @(negedge fabric_clk)
    if (!fabric_rst_n && fabric_hold_own == 0 && fabric_hold_other == 0
        && $realtime - fabric_assert_time >= fabric_min_low) begin
      fabric_rst_n = 1'b1;
      if (checks_on && $realtime - fabric_assert_time < shortest_fabric_reset)
        shortest_fabric_reset = $realtime - fabric_assert_time;
    end

  function automatic void start_dsp_reset_min();
    start_dsp_reset(DSP_RESET_OWN, DSP_RESET_OTHER);
  endfunction

  function automatic void start_fabric_reset_min();
    start_fabric_reset(FABRIC_RESET_OWN, FABRIC_RESET_OTHER);
  endfunction

  // fabric_rst_n at the last three fabric_clk edges, newest in bit 0
  logic [2:0] fabric_rst_seen = 3'b000;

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
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .eq_sc0_valid   (eq_valid[0]),
    .eq_sc0_frame   (eq_frame[0]),
    .eq_sc0_data    (eq_data[0]),
    .eq_sc1_valid   (eq_valid[1]),
    .eq_sc1_frame   (eq_frame[1]),
    .eq_sc1_data    (eq_data[1]),
    .eq_sc2_valid   (eq_valid[2]),
    .eq_sc2_frame   (eq_frame[2]),
    .eq_sc2_data    (eq_data[2]),
    .eq_sc3_valid   (eq_valid[3]),
    .eq_sc3_frame   (eq_frame[3]),
    .eq_sc3_data    (eq_data[3]),
    .dm_sc0_valid   (dm_valid[0]),
    .dm_sc0_frame   (dm_frame[0]),
    .dm_sc0_data    (dm_data[0]),
    .dm_sc1_valid   (dm_valid[1]),
    .dm_sc1_frame   (dm_frame[1]),
    .dm_sc1_data    (dm_data[1]),
    .dm_sc2_valid   (dm_valid[2]),
    .dm_sc2_frame   (dm_frame[2]),
    .dm_sc2_data    (dm_data[2]),
    .dm_sc3_valid   (dm_valid[3]),
    .dm_sc3_frame   (dm_frame[3]),
    .dm_sc3_data    (dm_data[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_haddr      (ahb_haddr),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  cpr_ahb_monitor ahb_monitor (
    .clk         (fabric_clk),
    .enable      (checks_on && fabric_rst_n && &fabric_rst_seen),
    .hsel        (ahb_hsel),
    .htrans      (ahb_htrans),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .error_count (monitor_errors)
  );

  // AHB-Lite master
  //
  // A list of word transfers runs pipelined, the address phase of one beside the data phase
  // of the one before. Bus signals change on falling fabric_clk edges, or at once when the
  // caller sets issue_now between edges. One process serves every caller, which keeps the
  // build short, because Verilator copies a task into each of its callers.

  logic        list_write [MAX_TRANSFERS];
  logic [11:0] list_addr [MAX_TRANSFERS];
  logic [31:0] list_wdata [MAX_TRANSFERS];
  logic [31:0] list_rdata [MAX_TRANSFERS];
  int          list_resp [MAX_TRANSFERS];
  int          list_waits [MAX_TRANSFERS];
  int          list_address_waits [MAX_TRANSFERS];
  realtime     list_issue_time [MAX_TRANSFERS];
  realtime     list_end_time [MAX_TRANSFERS];
  int          list_count = 0;
  bit          list_request = 1'b0;
  bit          issue_now = 1'b0;

  function automatic void list_clear();
    list_count = 0;
  endfunction

  function automatic void list_add(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    list_write[list_count] = write;
    list_addr[list_count] = addr;
    list_wdata[list_count] = wdata;
    list_rdata[list_count] = '0;
    list_resp[list_count] = RESP_TIMEOUT;
    list_waits[list_count] = 0;
    list_address_waits[list_count] = 0;
    list_issue_time[list_count] = 0.0;
    list_end_time[list_count] = 0.0;
    list_count++;
  endfunction

  function automatic void drive_address(input int index);
    if (index < list_count) begin
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_hwrite = list_write[index];
      ahb_hsize = 3'd2;
      ahb_haddr = list_addr[index];
      if (list_issue_time[index] == 0.0)
        list_issue_time[index] = $realtime;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_haddr = '0;
    end
  endfunction

  initial begin : ahb_master
    forever begin
      int address_index;
      int data_index;
      int stall;
      bit accepted;
      bit stopped;
      wait (list_request);
      address_index = 0;
      data_index = -1;
      stall = 0;
      stopped = 1'b0;
      if (!issue_now)
        @(negedge fabric_clk);
      issue_now = 1'b0;
      drive_address(0);

      while (!stopped && (data_index >= 0 || address_index < list_count)) begin
        @(posedge fabric_clk);
        accepted = 1'b0;
        if (!fabric_rst_n) begin
          for (int i = (data_index >= 0 ? data_index : address_index); i < list_count; i++)
            list_resp[i] = RESP_ABORTED;
          stopped = 1'b1;
        end else if (ahb_hready === 1'b1) begin
          if (data_index >= 0) begin
            list_resp[data_index] = ahb_hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
            list_rdata[data_index] = ahb_hrdata;
            list_end_time[data_index] = $realtime;
          end
          stall = 0;
          if (address_index < list_count) begin
            data_index = address_index;
            address_index++;
            accepted = 1'b1;
          end else begin
            data_index = -1;
          end
        end else begin
          if (data_index >= 0)
            list_waits[data_index]++;
          if (address_index < list_count)
            list_address_waits[address_index]++;
          stall++;
          if (stall > TRANSFER_TIMEOUT) begin
            fail($sformatf("AHB transfer held HREADYOUT low for %0d fabric cycles", TRANSFER_TIMEOUT));
            stopped = 1'b1;
          end
        end

        @(negedge fabric_clk);
        if (accepted)
          ahb_hwdata = list_write[data_index] ? list_wdata[data_index] : READ_HWDATA;
        drive_address(stopped ? list_count : address_index);
      end
      list_request = 1'b0;
    end
  end

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      RESP_ERROR:   return "ERROR";
      RESP_TIMEOUT: return "no response";
      RESP_ABORTED: return "aborted by a fabric reset";
      default:      return "?";
    endcase
  endfunction

  function automatic string access_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit dsp_side(input logic write, input logic [11:0] addr);
    return addr[11:10] == 2'b01 || addr == ADDR_STATUS || (addr == ADDR_THETA && !write)
           || (addr == ADDR_COMMIT && write);
  endfunction

  // Wait states of every transfer that ended with OKAY and met no dsp reset: none on the
  // fabric side, one for a COMMIT of 0, at most the bound of the specification on the dsp side.
  function automatic void check_waits(input int index, input int resets_before);
    int limit;
    logic [11:0] addr;
    addr = list_addr[index];
    if (list_resp[index] != RESP_OKAY || resets_before != dsp_reset_count || !dsp_rst_n)
      return;
    if (addr == ADDR_COMMIT && list_write[index] && !list_wdata[index][0]) begin
      if (list_waits[index] != 1)
        fail($sformatf("COMMIT of 0 took %0d wait states, expected 1", list_waits[index]));
      return;
    end
    if (!dsp_side(list_write[index], addr)) begin
      if (list_waits[index] != 0)
        fail($sformatf("%s %03h took %0d wait states, expected none", access_name(list_write[index]), addr,
                       list_waits[index]));
      return;
    end
    limit = (addr == ADDR_COMMIT) ? COMMIT_WAITS : DSP_SIDE_WAITS;
    if (list_waits[index] > limit)
      fail($sformatf("%s %03h took %0d wait states, more than %0d", access_name(list_write[index]), addr,
                     list_waits[index], limit));
    if (list_waits[index] < 1)
      fail($sformatf("%s %03h ended without waiting for its handshake", access_name(list_write[index]), addr));
  endfunction

  task automatic ahb_run();
    int resets_before;
    resets_before = dsp_reset_count;
    list_request = 1'b1;
    wait (!list_request);
    for (int i = 0; i < list_count; i++)
      check_waits(i, resets_before);
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output int resp,
                            output logic [31:0] rdata);
    list_clear();
    list_add(write, addr, wdata);
    ahb_run();
    resp = list_resp[0];
    rdata = list_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    ahb_single(1'b1, addr, data, resp, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    ahb_single(1'b0, addr, READ_HWDATA, resp, data);
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write %03h %08h answered %s", what, addr, data, resp_name(resp)));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    int resp;
    logic [31:0] data;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: read %03h answered %s", what, addr, resp_name(resp)));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  task automatic check_error(input logic write, input logic [11:0] addr, input string what);
    int resp;
    logic [31:0] data;
    ahb_single(write, addr, 32'h0000_01FF, resp, data);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: %s %03h answered %s, expected ERROR", what, access_name(write), addr,
                     resp_name(resp)));
  endtask

  // The fabric view of the dsp domain reset is COMMIT bit 0.
  task automatic wait_dsp_domain(input logic in_reset, input int tries, input string what);
    int resp;
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      ahb_read(ADDR_COMMIT, data, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s: COMMIT read answered %s", what, resp_name(resp)));
        return;
      end
      if (data[0] === in_reset)
        return;
    end
    fail($sformatf("%s: COMMIT bit 0 did not read %0d within %0d reads", what, in_reset, tries));
  endtask

  task automatic commit(input logic [31:0] config_value, input string what);
    check_write(ADDR_CONFIG, config_value, what);
    check_write(ADDR_COMMIT, 32'h1, what);
  endtask

  // Stream history and output rules
  //
  // A word taken at edge k must be on the dm pins between edges k + 94 and k + 95.

  logic [3:0] history_valid [HISTORY] = '{default: '0};
  logic [3:0] history_frame [HISTORY] = '{default: '0};
  int dsp_low_edges = 0;
  bit dsp_reset_rule_failed = 1'b0;
  bit fabric_reset_rule_failed = 1'b0;
  bit stream_check_on = 1'b0;
  logic [3:0] stream_mask = '0;
  longint stream_words = 0;

  always @(posedge dsp_clk) begin : input_history
    if (edge_count == 0)
      dsp_first_rise = $realtime;
    dsp_last_rise = $realtime;
    history_valid[edge_count % HISTORY] = eq_valid;
    history_frame[edge_count % HISTORY] = eq_frame;
    dsp_low_edges = dsp_rst_n ? 0 : dsp_low_edges + 1;
    edge_count++;
  end

  always @(negedge dsp_clk) begin : output_rules
    longint source;
    source = edge_count - LATENCY;
    if (checks_on) begin
      if ($isunknown(dm_valid))
        fail($sformatf("dm valid is %b", dm_valid));

      // a dsp reset reaches the outputs within three edges
      if (dsp_low_edges >= 3 && (dm_valid !== 4'b0000 || dm_frame !== 4'b0000
          || {dm_data[0], dm_data[1], dm_data[2], dm_data[3]} !== '0)) begin
        if (!dsp_reset_rule_failed)
          fail($sformatf("dm valid %b, frame %b, data not all 0, %0d edges into a dsp reset", dm_valid, dm_frame,
                         dsp_low_edges));
        else
          error_count++;
        dsp_reset_rule_failed = 1'b1;
      end else begin
        dsp_reset_rule_failed = 1'b0;
      end

      // valid and frame from the eq pins and the enable mask, in runs without a case file
      if (stream_check_on && source >= 0)
        for (int s = 0; s < 4; s++) begin
          logic expected;
          expected = history_valid[source % HISTORY][s] && stream_mask[s];
          if (dm_valid[s] !== expected)
            fail($sformatf("sc%0d: dm valid %b, expected %b (eq valid %b, mask %b)", s, dm_valid[s], expected,
                           history_valid[source % HISTORY][s], stream_mask));
          else if (expected && dm_frame[s] !== history_frame[source % HISTORY][s])
            fail($sformatf("sc%0d: dm frame %b, expected %b", s, dm_frame[s], history_frame[source % HISTORY][s]));
          else if (expected)
            stream_words++;
        end
    end
  end

  // HREADYOUT and HRESP are 0 in a fabric reset, and HRDATA is known.
  always @(posedge fabric_clk) begin : fabric_reset_outputs
    if (fabric_rst_seen[2]) begin
      fabric_reset_rule_failed = 1'b0;
    end else if (checks_on && ({ahb_hreadyout, ahb_hresp} !== 2'b00 || $isunknown(ahb_hrdata))) begin
      if (!fabric_reset_rule_failed)
        fail($sformatf("HREADYOUT %b, HRESP %b, HRDATA %08h in a fabric reset", ahb_hreadyout, ahb_hresp,
                       ahb_hrdata));
      else
        error_count++;
      fabric_reset_rule_failed = 1'b1;
    end
    fabric_rst_seen <= {fabric_rst_seen[1:0], fabric_rst_n};
  end

  // Watchdog
  always @(negedge dsp_clk)
    if (edge_count > watchdog_limit) begin
      $display("BENCH FAIL watchdog: no verdict after %0d dsp cycles (%s)", edge_count, test_name);
      $fatal(1, "watchdog");
    end

  // Traffic
  //
  // The same valid on every subcarrier, idle in every 13th cycle so that no pilot interval has
  // more than two idle cycles, random data, and a marker every marker_period valid words. The
  // tests ask for single events, which the driver takes at its next suitable cycle:
  //   a marker on an idle word of the subcarriers in idle_marker (marker error bits),
  //   sc3 one cycle behind the others for one word that is no pilot (valid mismatch),
  //   idle_run idle cycles inside one pilot interval (extrapolated bits).

  bit traffic_on = 1'b0;
  int traffic_cycle = 0;
  int traffic_count = 0;
  int marker_period = 8192;
  logic [3:0] idle_marker = '0;
  bit late_word = 1'b0;
  bit late_second = 1'b0;
  int idle_run = 0;
  int idle_left = 0;
  realtime event_time = 0.0;

  function automatic void random_data();
    for (int s = 0; s < 4; s++)
      eq_data[s] = {$urandom, $urandom};
  endfunction

  function automatic void drive_traffic();
    logic valid;
    random_data();
    eq_frame = '0;
    traffic_cycle++;
    if (idle_marker != '0) begin
      eq_valid = '0;
      eq_frame = idle_marker;
      idle_marker = '0;
      event_time = $realtime;
    end else if (late_second) begin
      eq_valid = 4'b1000;
      late_second = 1'b0;
    end else if (idle_left > 0) begin
      eq_valid = '0;
      idle_left--;
    end else if (idle_run > 0 && traffic_count % 16 == 8) begin
      eq_valid = '0;
      idle_left = idle_run - 1;
      idle_run = 0;
    end else begin
      valid = traffic_cycle % 13 != 0;
      eq_valid = {4{valid}};
      eq_frame = {4{valid && traffic_count % marker_period == 0}};
      if (valid) begin
        if (late_word && traffic_count % 16 == 5) begin
          eq_valid = 4'b0111;
          late_word = 1'b0;
          late_second = 1'b1;
        end
        traffic_count++;
      end
    end
  endfunction

  task automatic start_traffic(input int period);
    marker_period = period;
    traffic_cycle = 0;
    traffic_count = 0;
    traffic_on = 1'b1;
  endtask

  // Longest time from a commit to the first word that leaves under it
  function automatic int settle_cycles();
    return LATENCY + 2 * (marker_period + marker_period / 12 + 8) + 64;
  endfunction

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic stream_window(input logic [3:0] mask, input int settle, input int length);
    stream_check_on = 1'b0;
    dsp_cycles(settle);
    stream_mask = mask;
    stream_check_on = 1'b1;
    dsp_cycles(length);
    stream_check_on = 1'b0;
  endtask

  // An event asked for between edges is driven from the next falling dsp_clk edge.
  task automatic marker_on_idle(input logic [3:0] subcarriers);
    @(posedge dsp_clk);
    idle_marker = subcarriers;
    wait (idle_marker == '0);
  endtask

  // Case files, as the reference model writes them

  logic [271:0] stim_lines [CASE_LINES];
  logic [271:0] expect_lines [CASE_LINES];
  int command_count = 0;
  int command_cycle [MAX_COMMANDS];
  int command_op [MAX_COMMANDS];
  logic [31:0] command_addr [MAX_COMMANDS];
  logic [31:0] command_data [MAX_COMMANDS];
  logic [31:0] command_mask [MAX_COMMANDS];
  int init_count = 0;
  int case_end = -1;
  bit case_running = 1'b0;
  bit case_done = 1'b0;
  int case_cycle = 0;
  int command_next = 0;
  int nocompare_until = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_ctrl(input string path);
    int fd;
    int line_number;
    string line;
    string first;
    string op;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    fd = $fopen(path, "r");
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      first = "";
      op = "";
      void'($sscanf(line, "%s %s", first, op));
      if (first == "" || first.substr(0, 0) == "#")
        continue;
      if (command_count == MAX_COMMANDS) begin
        fail($sformatf("%s: more than %0d commands", path, MAX_COMMANDS));
        break;
      end
      address = '0;
      value = '0;
      mask = '0;
      if (first == "init") begin
        command_cycle[command_count] = -1;
        init_count++;
      end else begin
        void'($sscanf(first, "%d", command_cycle[command_count]));
      end
      case (op)
        "wr": begin
          void'($sscanf(line, "%s %s %h %h", first, op, address, value));
          command_op[command_count] = OP_WR;
        end
        "rd": begin
          void'($sscanf(line, "%s %s %h %h %h", first, op, address, value, mask));
          command_op[command_count] = OP_RD;
        end
        "wrerr": begin
          void'($sscanf(line, "%s %s %h %h", first, op, address, value));
          command_op[command_count] = OP_WRERR;
        end
        "rderr": begin
          void'($sscanf(line, "%s %s %h", first, op, address));
          command_op[command_count] = OP_RDERR;
        end
        "dsp_reset": begin
          void'($sscanf(line, "%s %s %d", first, op, address));
          command_op[command_count] = OP_DSP_RESET;
        end
        "fabric_reset": begin
          void'($sscanf(line, "%s %s %d", first, op, address));
          command_op[command_count] = OP_FABRIC_RESET;
        end
        "nocompare": begin
          void'($sscanf(line, "%s %s %d", first, op, address));
          command_op[command_count] = OP_NOCOMPARE;
        end
        "end": begin
          command_op[command_count] = OP_END;
          case_end = command_cycle[command_count];
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, op));
          continue;
        end
      endcase
      command_addr[command_count] = address;
      command_data[command_count] = value;
      command_mask[command_count] = mask;
      command_count++;
    end
    $fclose(fd);
  endtask

  task automatic load_case(output bit ok);
    string folder;
    folder = {cases_folder, "/", case_name, "/"};
    ok = 1'b0;
    if (!file_exists({folder, "stim.hex"}) || !file_exists({folder, "expect.hex"})
        || !file_exists({folder, "ctrl.txt"})) begin
      fail($sformatf("case %s: stim.hex, expect.hex or ctrl.txt missing under %s", case_name, folder));
      return;
    end
    for (int i = 0; i < CASE_LINES; i++) begin
      stim_lines[i] = '1;
      expect_lines[i] = '1;
    end
    $readmemh({folder, "stim.hex"}, stim_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    read_ctrl({folder, "ctrl.txt"});
    if (case_end < 0 || case_end >= CASE_LINES) begin
      fail($sformatf("case %s: no end command, or end beyond %0d lines", case_name, CASE_LINES));
      return;
    end
    for (int i = 0; i <= case_end; i++)
      if (stim_lines[i][271:256] & 16'hCCCC || expect_lines[i][271:256] & 16'hCCCC) begin
        fail($sformatf("case %s: line %0d of stim.hex or expect.hex missing or malformed", case_name, i));
        return;
      end

    // A reset of the case must reach the minimum of the specification at these clocks too.
    for (int i = 0; i < command_count; i++)
      if (command_op[i] == OP_DSP_RESET && command_addr[i] < DSP_RESET_OWN
          || command_op[i] == OP_FABRIC_RESET && command_addr[i] < FABRIC_RESET_OWN) begin
        fail($sformatf("case %s: reset of %0d cycles at cycle %0d, below the minimum", case_name, command_addr[i],
                       command_cycle[i]));
        return;
      end
    ok = 1'b1;
  endtask

  int queue [MAX_COMMANDS];
  int queue_write = 0;
  int queue_read = 0;
  bit ahb_busy = 1'b0;

  task automatic run_ahb_command(input int index);
    int resp;
    logic [31:0] data;
    string where;
    logic [11:0] addr;
    addr = command_addr[index][11:0];
    where = command_cycle[index] < 0 ? "init" : $sformatf("cycle %0d", command_cycle[index]);
    if (command_op[index] == OP_WR || command_op[index] == OP_WRERR)
      ahb_write(addr, command_data[index], resp);
    else
      ahb_read(addr, data, resp);
    if (resp == RESP_ABORTED) begin
      $display("note: %s access to %03h aborted by a fabric reset", where, addr);
      return;
    end
    case (command_op[index])
      OP_WR:
        if (resp != RESP_OKAY)
          fail($sformatf("%s: write %03h %08h answered %s", where, addr, command_data[index], resp_name(resp)));
      OP_RD:
        if (resp != RESP_OKAY)
          fail($sformatf("%s: read %03h answered %s", where, addr, resp_name(resp)));
        else if ((data & command_mask[index]) !== command_data[index])
          fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", where, addr, data,
                         command_data[index], command_mask[index]));
      default:
        if (resp != RESP_ERROR)
          fail($sformatf("%s: access to %03h answered %s, expected ERROR", where, addr, resp_name(resp)));
    endcase
  endtask

  // The master is held with the fabric, so an access due during a fabric reset starts once it ends.
  initial begin : ahb_worker
    forever begin
      wait (queue_read != queue_write);
      wait (fabric_rst_n);
      ahb_busy = 1'b1;
      run_ahb_command(queue[queue_read]);
      queue_read++;
      ahb_busy = 1'b0;
    end
  end

  function automatic void run_commands(input int cycle);
    while (command_next < command_count && command_cycle[command_next] <= cycle) begin
      case (command_op[command_next])
        OP_WR, OP_RD, OP_WRERR, OP_RDERR:
          if (command_cycle[command_next] >= 0) begin
            queue[queue_write] = command_next;
            queue_write++;
          end
        OP_DSP_RESET:
          start_dsp_reset(command_addr[command_next], DSP_RESET_OTHER);
        OP_FABRIC_RESET:
          start_fabric_reset(command_addr[command_next], FABRIC_RESET_OTHER);
        OP_NOCOMPARE:
          if (cycle + int'(command_addr[command_next]) > nocompare_until)
            nocompare_until = cycle + int'(command_addr[command_next]);
        default: ;
      endcase
      command_next++;
    end
  endfunction

  function automatic void compare_line(input int cycle);
    logic [271:0] line;
    logic [3:0] flags;
    logic [63:0] data;
    bit bad;
    line = expect_lines[cycle];
    if (cycle < nocompare_until)
      return;
    for (int s = 0; s < 4; s++) begin
      flags = line[256 + 4 * s +: 4];
      data = line[64 * s +: 64];
      bad = dm_valid[s] !== flags[0];
      if (flags[0] && (dm_frame[s] !== flags[1] || dm_data[s] !== data))
        bad = 1'b1;
      if (bad) begin
        mismatch_count++;
        if (mismatch_count <= PRINT_LIMIT)
          $display("MISMATCH cycle %0d sc%0d: expected valid %b frame %b data %016h, got valid %b frame %b data %016h",
                   cycle, s, flags[0], flags[1], data, dm_valid[s], dm_frame[s], dm_data[s]);
      end
    end
  endfunction

  function automatic void drive_line(input logic [271:0] line);
    for (int s = 0; s < 4; s++) begin
      eq_valid[s] = line[256 + 4 * s];
      eq_frame[s] = line[257 + 4 * s];
      eq_data[s] = line[64 * s +: 64];
    end
  endfunction

  // Line i of a case is driven for dsp cycle i, from one falling edge to the next, and dm is
  // compared with expect line i at the falling edge that starts cycle i.
  always @(negedge dsp_clk) begin : stream_driver
    if (case_running) begin
      run_commands(case_cycle);
      compare_line(case_cycle);
      drive_line(stim_lines[case_cycle]);
      if (case_cycle == case_end) begin
        case_running = 1'b0;
        case_done = 1'b1;
      end
      case_cycle++;
    end else if (traffic_on) begin
      drive_traffic();
    end else begin
      eq_valid = '0;
      eq_frame = '0;
    end
  end

  // Common steps

  task automatic power_on_reset();
    start_dsp_reset(2 * DSP_RESET_OWN + 8, 2 * DSP_RESET_OTHER);
    start_fabric_reset(FABRIC_RESET_OWN + 4, FABRIC_RESET_OTHER);
    wait (dsp_rst_n && fabric_rst_n);
    fabric_cycles(4);
    checks_on = 1'b1;
    wait_dsp_domain(1'b0, 64, "after reset");
  endtask

  // Case run: the stream and the register accesses of a reference model case

  task automatic run_case();
    bit ok;
    bit committed;
    load_case(ok);
    if (!ok)
      return;
    watchdog_limit = 1000 + 60 * init_count + case_end + 3000;
    power_on_reset();

    committed = 1'b0;
    for (int i = 0; i < command_count; i++)
      if (command_cycle[i] < 0) begin
        run_ahb_command(i);
        if (command_op[i] == OP_WR && command_addr[i][11:0] == ADDR_COMMIT)
          committed = 1'b1;
      end
    if (!committed)
      check_write(ADDR_COMMIT, 32'h1, "init commit");
    while (command_next < command_count && command_cycle[command_next] < 0)
      command_next++;

    @(posedge dsp_clk);
    case_running = 1'b1;
    wait (case_done);
    wait (queue_read == queue_write && !ahb_busy);
    dsp_cycles(4);
  endtask

  // STATUS read and clear in traffic
  //
  // The traffic runs whole frames, so no event comes unless a test drives one, and each
  // expected word follows from the STATUS section of the interface specification.

  task automatic status_expect(input logic [31:0] sticky, input string what);
    check_read(ADDR_STATUS, sticky | PHASE_VALID, 32'hFFFF_FFFF, what);
  endtask

  task automatic clear_all(input string what);
    check_write(ADDR_STATUS, STICKY, what);
    status_expect(32'h0, what);
  endtask

  // Set wins. An event (markers on an idle word of every subcarrier, bits 7:4) moves one dsp
  // cycle at a time against a STATUS read and a STATUS write. An event sampled before the
  // address phase is before the capture cycle, and one after the access has ended is after it.
  // Every access starts at a falling fabric_clk edge at the same phase of dsp_clk (to 2 ps), so
  // all of them capture in the same cycle counted from that edge. The read then returns the
  // events up to its capture cycle, the write keeps those from its capture cycle on, and
  // exactly one event delay is both returned and kept.

  localparam int RACE_FIRST = 0;
  localparam int RACE_LAST = 20;
  localparam int ISSUE_DELAY = 4;

  longint race_phase_ps = -1;

  function automatic longint dsp_phase_ps();
    return longint'(($realtime - dsp_last_rise) * 1000.0);
  endfunction

  // At 1.111 and 2.5 ns four fabric cycles take one picosecond more than nine dsp cycles, so
  // a falling fabric_clk edge comes back to a phase once in about 1,100 fabric cycles. The
  // wait allows for a drift of one dsp period at one picosecond per fabric cycle.
  task automatic wait_race_phase();
    longint limit;
    limit = longint'(dsp_period_ns * 1000.0) + 64;
    for (longint i = 0; i < limit; i++) begin
      @(negedge fabric_clk);
      if (race_phase_ps < 0)
        race_phase_ps = dsp_phase_ps();
      if (dsp_phase_ps() >= race_phase_ps - 2 && dsp_phase_ps() <= race_phase_ps + 2)
        return;
    end
    fail($sformatf("no falling fabric_clk edge at %0d ps after a dsp_clk edge within %0d cycles", race_phase_ps,
                   limit));
  endtask

  function automatic string when_name(input bit early, input bit late);
    if (early)
      return "before it";
    if (late)
      return "after it";
    return "during it";
  endfunction

  task automatic status_race(input logic write, input int delay, output string outcome);
    int resp;
    logic [31:0] rdata;
    logic [31:0] after;
    realtime sampled;
    bit early;
    bit late;
    logic [3:0] bits;
    check_write(ADDR_STATUS, STICKY, "race setup");
    wait_race_phase();
    fork
      begin
        repeat (ISSUE_DELAY) @(negedge fabric_clk);
        issue_now = 1'b1;
        ahb_single(write, ADDR_STATUS, write ? 32'h0000_00F0 : READ_HWDATA, resp, rdata);
      end
      begin
        dsp_cycles(delay);
        marker_on_idle(4'hF);
      end
    join
    sampled = event_time + dsp_period_ns / 2.0;
    early = sampled < list_issue_time[0];
    late = sampled > list_end_time[0];
    if (resp != RESP_OKAY)
      fail($sformatf("STATUS %s with an event %0d cycles on: %s", access_name(write), delay, resp_name(resp)));
    dsp_cycles(40);
    ahb_read(ADDR_STATUS, after, resp);
    if (!write) begin
      bits = rdata[7:4];
      if (bits != 4'h0 && bits != 4'hF || early && bits != 4'hF || late && bits != 4'h0)
        fail($sformatf("STATUS read with an event %0d cycles on (%s): bits 7:4 read %h", delay,
                       when_name(early, late), bits));
      if (after[7:4] !== 4'hF)
        fail($sformatf("STATUS read with an event %0d cycles on: bits 7:4 %h afterwards, the read cleared them",
                       delay, after[7:4]));
    end else begin
      bits = after[7:4];
      if (bits != 4'h0 && bits != 4'hF || early && bits != 4'h0 || late && bits != 4'hF)
        fail($sformatf("STATUS write of 0F0 with an event %0d cycles on (%s): bits 7:4 kept %h", delay,
                       when_name(early, late), bits));
    end
    outcome = bits == 4'h0 ? "0" : "1";
  endtask

  task automatic status_set_wins();
    string read_row;
    string write_row;
    int read_last;
    int kept_first;
    bit ordered;
    read_row = "";
    write_row = "";
    read_last = RACE_FIRST - 1;
    kept_first = RACE_LAST + 1;
    ordered = 1'b1;
    for (int delay = RACE_FIRST; delay <= RACE_LAST; delay++) begin
      string seen;
      string kept;
      status_race(1'b0, delay, seen);
      status_race(1'b1, delay, kept);
      read_row = {read_row, seen};
      write_row = {write_row, kept};
      if (seen == "1") begin
        if (read_last != delay - 1)
          ordered = 1'b0;
        read_last = delay;
      end
      if (kept == "1") begin
        if (kept_first > RACE_LAST)
          kept_first = delay;
      end else if (kept_first <= RACE_LAST) begin
        ordered = 1'b0;
      end
    end
    $display("note: STATUS accesses at %0d ps after a dsp_clk edge, events %0d to %0d dsp cycles on", race_phase_ps,
             RACE_FIRST, RACE_LAST);
    $display("note:   read returned %s", read_row);
    $display("note:   write kept    %s", write_row);
    if (!ordered || read_last < RACE_FIRST || read_last == RACE_LAST || kept_first <= RACE_FIRST
        || kept_first > RACE_LAST)
      fail("set wins: the read or the write does not split the events at one cycle");
    else if (kept_first != read_last)
      fail($sformatf("set wins: the read returned events up to %0d cycles on, the write kept them from %0d",
                     read_last, kept_first));
  endtask

  task automatic run_status_clear();
    int resp;
    logic [31:0] value;

    watchdog_limit = 250000;
    power_on_reset();
    commit(CONFIG_ALL_ON, "status setup");
    start_traffic(8192);
    stream_window(4'hF, LATENCY + 64, 600);
    stream_mask = 4'hF;
    stream_check_on = 1'b1;

    // quiet traffic, and accesses that clear nothing
    status_expect(32'h0, "STATUS in quiet traffic");
    check_read(ADDR_THETA, 32'h0, 32'hFF00_0000, "THETA in traffic");
    check_write(ADDR_STATUS, 32'h0, "STATUS write of 0");
    check_write(ADDR_STATUS, 32'hFFFF_FE00, "STATUS write of bits 31:9");
    status_expect(32'h0, "STATUS after writes that clear nothing");

    // marker errors, read twice, then one cleared
    marker_on_idle(4'b0101);
    dsp_cycles(40);
    status_expect(32'h050, "STATUS after markers on sc0 and sc2");
    status_expect(32'h050, "STATUS read again");
    check_write(ADDR_STATUS, 32'h0000_0010, "STATUS write of bit 4");
    status_expect(32'h040, "STATUS after a write of bit 4");

    // valid mismatch, and extrapolated intervals from 7 idle cycles
    late_word = 1'b1;
    wait (!late_word && !late_second);
    dsp_cycles(60);
    status_expect(32'h140, "STATUS after one word late on sc3");
    idle_run = 7;
    wait (idle_run == 0 && idle_left == 0);
    dsp_cycles(300);
    status_expect(32'h14F, "STATUS after 7 idle cycles in one interval");

    // Software writes back the word it read: a bit that read 1 is cleared with the repeats
    // since, a bit that read 0 keeps its new event.
    ahb_read(ADDR_STATUS, value, resp);
    if (resp != RESP_OKAY || value !== (32'h14F | PHASE_VALID))
      fail($sformatf("STATUS before the write-back: %s %08h", resp_name(resp), value));
    dsp_cycles(40);
    marker_on_idle(4'b0110);
    dsp_cycles(40);
    check_write(ADDR_STATUS, value, "STATUS write of the word read");
    status_expect(32'h020, "STATUS after the write-back");
    clear_all("STATUS write of 1FF");

    status_set_wins();
    clear_all("after the races");

    // sticky bits survive a fabric reset and fall with a dsp reset
    marker_on_idle(4'b1000);
    dsp_cycles(40);
    status_expect(32'h080, "STATUS before a fabric reset");
    @(negedge fabric_clk);
    start_fabric_reset_min();
    wait (fabric_rst_n);
    fabric_cycles(4);
    status_expect(32'h080, "STATUS after a fabric reset");
    check_read(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after a fabric reset");
    commit(CONFIG_ALL_ON, "commit after the fabric reset");
    check_read(ADDR_EPOCH, 32'h2, 32'hFFFF_FFFF, "EPOCH after the fabric reset and a commit");

    stream_check_on = 1'b0;
    @(negedge fabric_clk);
    start_dsp_reset_min();
    wait (dsp_rst_n);
    wait_dsp_domain(1'b0, 64, "after the dsp reset");
    check_read(ADDR_STATUS, 32'h0, 32'hFFFF_FDFF, "STATUS after a dsp reset");
    stream_window(4'hF, settle_cycles(), 400);
    status_expect(32'h0, "STATUS once traffic has resumed");
    traffic_on = 1'b0;
    dsp_cycles(LATENCY + 8);
  endtask

  // Pilot window in traffic: every word written and read back, single and back to back

  task automatic run_pilot_window();
    logic [31:0] words [256];
    watchdog_limit = 150000;
    power_on_reset();
    commit(CONFIG_ALL_ON, "pilot setup");
    start_traffic(128);
    stream_window(4'hF, settle_cycles(), 100);
    stream_mask = 4'hF;
    stream_check_on = 1'b1;

    foreach (words[i]) begin
      words[i] = $urandom;
      check_write(ADDR_PILOT + 4 * i, words[i], $sformatf("pilot word %0d", i));
    end
    foreach (words[i])
      check_read(ADDR_PILOT + 4 * i, words[i], 32'hFFFF_FFFF, $sformatf("pilot word %0d read back", i));

    // a read directly after a write to the same word returns the new word
    for (int round = 0; round < 16; round++) begin
      int word;
      int other;
      logic [31:0] value;
      word = $urandom % 256;
      other = (word + 1 + $urandom % 255) % 256;
      value = $urandom;
      list_clear();
      list_add(1'b0, ADDR_PILOT + 4 * word, READ_HWDATA);
      list_add(1'b1, ADDR_PILOT + 4 * word, value);
      list_add(1'b0, ADDR_PILOT + 4 * word, READ_HWDATA);
      list_add(1'b0, ADDR_ID, READ_HWDATA);
      list_add(1'b0, ADDR_PILOT + 4 * other, READ_HWDATA);
      list_add(1'b0, ADDR_STATUS, READ_HWDATA);
      ahb_run();
      for (int i = 0; i < list_count; i++)
        if (list_resp[i] != RESP_OKAY)
          fail($sformatf("pilot list %0d, entry %0d: %s", round, i, resp_name(list_resp[i])));
      if (list_rdata[0] !== words[word] || list_rdata[2] !== value || list_rdata[3] !== ID_VALUE
          || list_rdata[4] !== words[other])
        fail($sformatf("pilot list %0d: word %0d read %08h, then %08h after writing %08h; ID %08h; word %0d read %08h, expected %08h",
                       round, word, list_rdata[0], list_rdata[2], value, list_rdata[3], other, list_rdata[4],
                       words[other]));
      words[word] = value;
    end
    foreach (words[i])
      check_read(ADDR_PILOT + 4 * i, words[i], 32'hFFFF_FFFF, $sformatf("pilot word %0d at the end", i));
    check_read(ADDR_STATUS, 32'h0, 32'hFFFF_FC00, "STATUS reserved bits");
    traffic_on = 1'b0;
    dsp_cycles(LATENCY + 8);
  endtask

  // dsp reset alone, in traffic: accesses during it, the first access as it ends, and the
  // minimum length in each fabric cycle of a commit, a pilot access and a STATUS write

  task automatic after_dsp_reset(input string what);
    realtime released;
    int resp;
    logic [31:0] data;
    wait (dsp_rst_n);
    released = dsp_release_time;
    do begin
      ahb_read(ADDR_COMMIT, data, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s: COMMIT read answered %s", what, resp_name(resp)));
        break;
      end
      if (data[0] === 1'b1 && $realtime - released > 3.0 * dsp_period_ns + 4.0 * fabric_period_ns) begin
        fail($sformatf("%s: COMMIT bit 0 still 1 at %0.3f ns after the dsp reset ended", what, $realtime - released));
        break;
      end
    end while (data[0] !== 1'b0);
    check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": STATUS as soon as COMMIT reads 0"});
  endtask

  task automatic run_dsp_reset();
    int resp;
    logic [31:0] data;
    logic [31:0] words [32];
    bit known [32];
    logic [3:0] committed_mask;
    logic [3:0] new_mask;
    int settle;

    watchdog_limit = 200000;
    power_on_reset();
    foreach (words[i]) begin
      words[i] = $urandom;
      known[i] = 1'b1;
      check_write(ADDR_PILOT + 4 * i, words[i], "pilot setup");
    end
    commit(CONFIG_ALL_ON, "dsp reset setup");
    committed_mask = 4'hF;
    start_traffic(128);
    settle = settle_cycles();
    stream_window(committed_mask, settle, 128);

    // a long dsp reset: dsp-side accesses end with ERROR, fabric-side ones go on
    @(negedge fabric_clk);
    start_dsp_reset(200, DSP_RESET_OTHER);
    wait_dsp_domain(1'b1, 8, "dsp reset seen by the fabric side");
    check_error(1'b0, ADDR_STATUS, "STATUS read in a dsp reset");
    check_error(1'b1, ADDR_STATUS, "STATUS write in a dsp reset");
    check_error(1'b0, ADDR_THETA, "THETA read in a dsp reset");
    check_error(1'b0, ADDR_PILOT + 12'h004, "pilot read in a dsp reset");
    check_error(1'b1, ADDR_PILOT + 12'h07C, "pilot write in a dsp reset");
    known[31] = 1'b0;
    check_error(1'b1, ADDR_COMMIT, "commit in a dsp reset");
    check_write(ADDR_COMMIT, 32'h0, "COMMIT of 0 in a dsp reset");
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in a dsp reset");
    check_read(ADDR_CONFIG, CONFIG_ALL_ON, 32'hFFFF_FFFF, "CONFIG in a dsp reset");
    check_read(ADDR_EPOCH, 32'h1, 32'hFFFF_FFFF, "EPOCH in a dsp reset");

    // a STATUS write in the fabric cycle in which the reset ends sends nothing
    wait (dsp_rst_n);
    issue_now = 1'b1;
    ahb_write(ADDR_STATUS, STICKY, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("STATUS write as the dsp reset ends: %s, expected ERROR", resp_name(resp)));
    after_dsp_reset("long dsp reset");
    dsp_cycles(60);
    check_read(ADDR_EPOCH, 32'h1, 32'hFFFF_FFFF, "EPOCH after the resend");
    stream_window(committed_mask, settle, 128);

    // a commit as soon as COMMIT reads 0 waits for the resend, then takes the next epoch
    @(negedge fabric_clk);
    start_dsp_reset_min();
    after_dsp_reset("commit behind the resend");
    check_write(ADDR_COMMIT, 32'h1, "commit behind the resend");
    check_read(ADDR_EPOCH, 32'h2, 32'hFFFF_FFFF, "EPOCH after the resend and a commit");
    stream_window(committed_mask, settle, 96);

    // The minimum dsp reset in each fabric cycle of a commit. The resend leaves the acknowledge
    // toggle at 1, and one more commit before turns it to 0.
    for (int step = 0; step < 16; step++) begin
      string what;
      what = $sformatf("commit with a dsp reset %0d fabric cycles in, toggle %0d", step % 8, step < 8);
      if (step >= 8)
        commit({CONFIG_ALL_ON[31:8], committed_mask, CONFIG_ALL_ON[3:0]}, {what, ": commit before"});
      new_mask = committed_mask ^ 4'b1000;
      check_write(ADDR_CONFIG, {CONFIG_ALL_ON[31:8], new_mask, CONFIG_ALL_ON[3:0]}, what);
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_COMMIT, 32'h1, resp);
        begin
          repeat (step % 8) @(negedge fabric_clk);
          start_dsp_reset_min();
        end
      join
      if (resp == RESP_OKAY)
        committed_mask = new_mask;
      else if (resp != RESP_ERROR)
        fail($sformatf("%s: %s", what, resp_name(resp)));
      after_dsp_reset(what);
      check_read(ADDR_CONFIG, {CONFIG_ALL_ON[31:8], new_mask, CONFIG_ALL_ON[3:0]}, 32'hFFFF_FFFF, what);
      stream_window(committed_mask, settle, 96);
      check_read(ADDR_EPOCH, 32'h1, 32'hFFFF_FFFF, {what, ": EPOCH after the resend"});
    end

    // The minimum dsp reset in each fabric cycle of a pilot write and of a pilot read, with
    // the acknowledge toggle at 0 (the first access since the last reset) and at 1 (after one
    // more access), since a toggle cleared by the reset must not pass for an acknowledge.
    for (int step = 0; step < 40; step++) begin
      int offset;
      int word;
      bit write;
      bit odd;
      logic [31:0] value;
      string what;
      offset = step % 10;
      write = step / 10 % 2 == 0;
      odd = step >= 20;
      word = 1 + step % 30;
      value = $urandom;
      what = $sformatf("pilot %s with a dsp reset %0d fabric cycles in, toggle %0d", access_name(write),
                       offset, odd);
      if (odd)
        check_read(ADDR_PILOT, words[0], 32'hFFFF_FFFF, {what, ": access before"});
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        if (write)
          ahb_write(ADDR_PILOT + 4 * word, value, resp);
        else
          ahb_read(ADDR_PILOT + 4 * word, data, resp);
        begin
          repeat (offset) @(negedge fabric_clk);
          start_dsp_reset_min();
        end
      join
      if (resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("%s: %s", what, resp_name(resp)));
      else if (write) begin
        known[word] = resp == RESP_OKAY;
        words[word] = value;
      end else if (resp == RESP_OKAY && known[word] && data !== words[word])
        fail($sformatf("%s: read %08h, expected %08h", what, data, words[word]));
      after_dsp_reset(what);
      if (known[word])
        check_read(ADDR_PILOT + 4 * word, words[word], 32'hFFFF_FFFF, {what, ": word read back"});
    end
    for (int i = 0; i < 32; i++)
      if (known[i])
        check_read(ADDR_PILOT + 4 * i, words[i], 32'hFFFF_FFFF, $sformatf("pilot word %0d after the dsp resets", i));
    check_write(ADDR_PILOT + 12'h07C, 32'h0F0F_F0F0, "pilot rewrite");
    check_read(ADDR_PILOT + 12'h07C, 32'h0F0F_F0F0, 32'hFFFF_FFFF, "pilot rewrite");

    // the minimum dsp reset in each fabric cycle of a STATUS write
    for (int offset = 0; offset < 8; offset++) begin
      string what;
      what = $sformatf("STATUS write with a dsp reset %0d fabric cycles in", offset);
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_STATUS, STICKY, resp);
        begin
          repeat (offset) @(negedge fabric_clk);
          start_dsp_reset_min();
        end
      join
      if (resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("%s: %s", what, resp_name(resp)));
      after_dsp_reset(what);
    end

    stream_window(committed_mask, settle, 256);
    traffic_on = 1'b0;
    dsp_cycles(LATENCY + 8);
  endtask

  // fabric reset alone, in traffic: the datapath keeps its configuration throughout

  task automatic run_fabric_reset();
    int resp;
    logic [31:0] data;
    logic [31:0] words [16];
    logic [31:0] old_words [16];

    watchdog_limit = 150000;
    power_on_reset();
    foreach (words[i]) begin
      words[i] = $urandom;
      check_write(ADDR_PILOT + 4 * i, words[i], "pilot setup");
    end
    commit(CONFIG_ALL_ON, "fabric reset setup");
    start_traffic(8192);
    stream_window(4'hF, LATENCY + 64, 200);

    // From here every commit sends the same configuration, so a reset value taken for a
    // commit would disable the stream and fail the stream check, which runs without a break.
    stream_mask = 4'hF;
    stream_check_on = 1'b1;
    marker_on_idle(4'b0010);
    dsp_cycles(40);
    status_expect(32'h020, "STATUS before the fabric resets");

    // the minimum fabric reset in each fabric cycle of a commit, after an odd and an even
    // number of commits, and the first access 0 to 3 cycles after it ends
    for (int offset = 0; offset < 16; offset++) begin
      int delay;
      int held;
      string what;
      string first_access;
      delay = offset % 4;
      held = delay < 3 ? 3 - delay : 0;
      what = $sformatf("commit with a fabric reset %0d fabric cycles in", offset % 8);
      check_write(ADDR_CONFIG, CONFIG_ALL_ON, what);
      if (offset >= 8)
        check_write(ADDR_COMMIT, 32'h1, {what, ", one commit before"});
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_COMMIT, 32'h1, resp);
        begin
          repeat (offset % 8) @(negedge fabric_clk);
          start_fabric_reset_min();
        end
      join
      if (resp != RESP_OKAY && resp != RESP_ABORTED)
        fail($sformatf("%s: %s", what, resp_name(resp)));
      wait (fabric_rst_n);

      repeat (delay) @(negedge fabric_clk);
      issue_now = 1'b1;
      list_clear();
      if (offset % 8 < 4) begin
        first_access = "ID read";
        list_add(1'b0, ADDR_ID, READ_HWDATA);
      end else begin
        first_access = "CONFIG write";
        list_add(1'b1, ADDR_CONFIG, 32'h0000_0041);
      end
      ahb_run();
      if (list_resp[0] != RESP_OKAY || list_address_waits[0] != held || list_waits[0] != 0
          || (!list_write[0] && list_rdata[0] !== ID_VALUE))
        fail($sformatf("%s %0d cycles after the fabric reset: %s %08h, address phase held %0d cycles, expected %0d",
                       first_access, delay, resp_name(list_resp[0]), list_rdata[0], list_address_waits[0], held));
      check_read(ADDR_CONFIG, list_write[0] ? 32'h0000_0041 : CONFIG_RESET, 32'hFFFF_FFFF,
                 {what, ": CONFIG afterwards"});
      check_read(ADDR_EPOCH, 32'h0, 32'hFFFF_FFFF, {what, ": EPOCH afterwards"});
      check_read(ADDR_COMMIT, 32'h0, 32'hFFFF_FFFF, {what, ": COMMIT afterwards"});
      status_expect(32'h020, {what, ": STATUS afterwards"});
      dsp_cycles(64);
    end

    // the minimum fabric reset in each fabric cycle of a pilot write and of a STATUS write:
    // each is carried out whole or not at all
    foreach (words[i])
      old_words[i] = words[i];
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] value;
      string what;
      value = ~words[offset];
      what = $sformatf("pilot write with a fabric reset %0d fabric cycles in", offset);
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_PILOT + 4 * offset, value, resp);
        begin
          repeat (offset) @(negedge fabric_clk);
          start_fabric_reset_min();
        end
      join
      wait (fabric_rst_n);
      fabric_cycles(4);
      ahb_read(ADDR_PILOT + 4 * offset, data, resp);
      if (resp != RESP_OKAY || data !== value && data !== old_words[offset])
        fail($sformatf("%s: read %s %08h, expected %08h or %08h", what, resp_name(resp), data, value, old_words[offset]));
      words[offset] = data;
    end
    for (int offset = 0; offset < 12; offset++) begin
      string what;
      what = $sformatf("STATUS write with a fabric reset %0d fabric cycles in", offset);
      marker_on_idle(4'hF);
      dsp_cycles(40);
      status_expect(32'h0F0, {what, ": before"});
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_STATUS, 32'h0000_00F0, resp);
        begin
          repeat (offset) @(negedge fabric_clk);
          start_fabric_reset_min();
        end
      join
      wait (fabric_rst_n);
      fabric_cycles(4);
      ahb_read(ADDR_STATUS, data, resp);
      if (resp != RESP_OKAY || data[7:4] !== 4'h0 && data[7:4] !== 4'hF || data[8] !== 1'b0 || data[3:0] !== 4'h0)
        fail($sformatf("%s: STATUS %s %08h afterwards", what, resp_name(resp), data));
    end
    foreach (words[i])
      check_read(ADDR_PILOT + 4 * i, words[i], 32'hFFFF_FFFF, $sformatf("pilot word %0d at the end", i));

    // software commits again, and the partitions take it at the next marker
    stream_check_on = 1'b0;
    commit({CONFIG_ALL_ON[31:8], 4'b0101, CONFIG_ALL_ON[3:0]}, "commit after the fabric resets");
    stream_window(4'b0101, settle_cycles(), 256);
    traffic_on = 1'b0;
    dsp_cycles(LATENCY + 8);
  endtask

  // Verdict

  task automatic report_verdict();
    int failures;
    real dsp_measured;
    real fabric_measured;
    failures = error_count + mismatch_count + monitor_errors;

    // the clocks that the run applied, from their rising edges
    dsp_measured = (dsp_last_rise - dsp_first_rise) / real'(edge_count - 1);
    fabric_measured = (fabric_last_rise - fabric_first_rise) / real'(fabric_edge_count - 1);
    $display("clocks applied: dsp_clk %0.4f ns over %0d cycles, fabric_clk %0.4f ns over %0d cycles", dsp_measured,
             edge_count, fabric_measured, fabric_edge_count);
    if (dsp_measured < 0.999 * dsp_period_ns || dsp_measured > 1.001 * dsp_period_ns
        || fabric_measured < 0.999 * fabric_period_ns || fabric_measured > 1.001 * fabric_period_ns) begin
      $display("ERROR: the clocks applied differ from the periods asked for");
      failures++;
    end
    if (shortest_dsp_reset < 1.0e9)
      $display("shortest dsp reset %0.3f ns", shortest_dsp_reset);
    if (shortest_fabric_reset < 1.0e9)
      $display("shortest fabric reset %0.3f ns", shortest_fabric_reset);
    if (stream_words > 0)
      $display("%0d output words checked against the enable mask", stream_words);

    $display("%s: %0d dsp cycles, %0d output mismatches, %0d check errors, %0d AHB protocol errors", test_name,
             edge_count, mismatch_count, error_count, monitor_errors);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d mismatches, %0d errors, %0d protocol errors", mismatch_count, error_count,
               monitor_errors);
      $fatal(1, "%s failed", test_name);
    end
  endtask

  // The product's fabric runs at 2.5 ns in every grade, so fabric_clk never follows the
  // period_ns that sign-off appends, which is the dsp_clk period of the configuration. The
  // grade's dsp period is the default, and dsp_period_ns sets another.
  initial begin : main
    real appended;
    string dsp_source;
    int seed;
    dsp_source = "default";
    if ($value$plusargs("dsp_period_ns=%f", dsp_period_ns))
      dsp_source = "dsp_period_ns";
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    clocks_set = 1'b1;
    void'($value$plusargs("cases=%s", cases_folder));
    if ($value$plusargs("case=%s", case_name))
      test_name = {"case ", case_name};
    else if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("%s: dsp_clk %0.3f ns (%s), fabric_clk %0.3f ns, ratio %0.3f", test_name, dsp_period_ns, dsp_source,
             fabric_period_ns, fabric_period_ns / dsp_period_ns);
    if ($value$plusargs("period_ns=%f", appended))
      $display("note: period_ns=%0.3f given, not used for either clock", appended);

    if (case_name != "")
      run_case();
    else if (test_name == "status_clear")
      run_status_clear();
    else if (test_name == "pilot_window")
      run_pilot_window();
    else if (test_name == "dsp_reset")
      run_dsp_reset();
    else if (test_name == "fabric_reset")
      run_fabric_reset();
    else
      fail($sformatf("no test named '%s'; give +case=NAME or +test=status_clear, pilot_window, dsp_reset or fabric_reset",
                     test_name));
    report_verdict();
  end

endmodule
