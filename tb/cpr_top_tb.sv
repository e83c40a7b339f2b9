`timescale 1ns/1ps

// Top-level testbench of cpr_top
module cpr_top_tb;

  localparam int CASE_LINES = 65536;
  localparam int MAX_COMMANDS = 4096;
  localparam int LATENCY = 95;
  localparam int HISTORY = 128;
  localparam int PRINT_LIMIT = 20;
  localparam int TRANSFER_TIMEOUT = 512;
  localparam int DSP_SIDE_WAITS = 12;
  localparam int COMMIT_WAITS = 24;
  localparam int MAX_TRANSFERS = 16;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_THETA = 12'h010;
  localparam logic [11:0] ADDR_EPOCH = 12'h014;
  localparam logic [11:0] ADDR_PILOT = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h43505232;
  localparam logic [31:0] CONFIG_RESET = 32'h000F2000;
  localparam logic [31:0] CONFIG_FIELDS = 32'h003F3FF1;
  localparam logic [31:0] CONFIG_ALL_ON = 32'h000F20F1;
  localparam logic [31:0] STICKY = 32'h0000_01FF;

  // A read drives HWDATA to all ones, which the slave must ignore.
  localparam logic [31:0] READ_HWDATA = 32'hFFFF_FFFF;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_TIMEOUT = 2;
  localparam int RESP_ABORTED = 3;
  localparam int RESP_CANCELLED = 4;

  localparam int OP_WR = 0;
  localparam int OP_RD = 1;
  localparam int OP_WRERR = 2;
  localparam int OP_RDERR = 3;
  localparam int OP_DSP_RESET = 4;
  localparam int OP_FABRIC_RESET = 5;
  localparam int OP_NOCOMPARE = 6;
  localparam int OP_END = 7;

  // Minimum reset lengths of the specification, in cycles of each clock
  localparam int DSP_RESET_MIN = 16;
  localparam int FABRIC_RESET_MIN = 16;

  // Clocks and resets

  real period_ns = 1.25;
  real dsp_period_ns = 1.25;
  real fabric_period_ns = 2.5;
  logic dsp_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  int dsp_reset_left = 0;
  int fabric_reset_left = 0;
  int dsp_reset_count = 0;

  // Fabric edges sit 0.24 of a dsp period after dsp edges, so no edge of one
  // clock meets an edge of the other at any period. A stretched dsp period
  // must keep its half period a multiple of 0.1 dsp periods for the same reason.
  //
  // Both clocks step on a grid of hundredths of the dsp period, and every edge
  // is placed at its grid time rounded to a whole picosecond. A half period in
  // the simulator's 1 ps precision would round the same way each time and
  // drift against the other clock (0.5555 ns becomes 556 ps at 1.111 ns), so
  // the rounding is never carried from one edge to the next. High and low then
  // add up to the period exactly (556 + 555 ps), and fabric_clk is exactly
  // twice it.
  localparam int GRID_STEPS = 100;
  localparam int DSP_HALF_STEPS = GRID_STEPS / 2;
  localparam int FABRIC_OFFSET_STEPS = 24;
  longint period_ps = 1250;
  int dsp_stretched_halves = 0;

  // A run's second case may move fabric_clk to its own period (+fabric_period_ns), off
  // the exact ratio or to the product's ratio. From the edge after the switch, edge n
  // is placed n half periods on, each rounded down to a whole picosecond on its own,
  // and moved 1 ps later where it would meet a possible dsp_clk edge.
  real free_fabric_ns = 0.0;
  longint fabric_period_ps = 2500;
  bit fabric_free = 1'b0;

  // $realtime is copied first because the simulator takes whole ns for it inside a product.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint step_ps(input longint step);
    return (step * period_ps + GRID_STEPS / 2) / GRID_STEPS;
  endfunction

  // delay from now to a grid step
  function automatic real delay_to_step(input longint step);
    return real'(step_ps(step) - now_ps()) / 1000.0;
  endfunction

  // dsp_clk edges fall on grid steps that are multiples of a tenth of the period
  function automatic bit on_dsp_grid(input longint time_ps);
    longint tenth;
    tenth = time_ps * GRID_STEPS / period_ps / 10;
    for (longint step = 10 * (tenth - 1); step <= 10 * (tenth + 1); step += 10)
      if (step_ps(step) == time_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    period_ps = longint'(period_ns * 1000.0);
    dsp_period_ns = period_ns;
    fabric_period_ns = 2.0 * period_ns;
    fork
      begin : dsp_edges
        longint step;
        int half;
        bit stretched;
        step = 0;
        forever begin
          half = dsp_period_ns == period_ns ? DSP_HALF_STEPS
                                            : int'(DSP_HALF_STEPS * dsp_period_ns / period_ns);
          stretched = half != DSP_HALF_STEPS;
          if (half % (GRID_STEPS / 10) != 0)
            clock_fail($sformatf("dsp_clk half period %0.4f ns is not a multiple of 0.1 nominal periods",
                                 dsp_period_ns / 2.0));
          if (stretched)
            dsp_stretched_halves++;
          step += half;
          #(delay_to_step(step));
          if (stretched)
            dsp_stretched_halves++;
          dsp_clk = ~dsp_clk;
        end
      end
      begin : fabric_edges
        longint step;
        longint origin;
        longint next_edge;
        step = FABRIC_OFFSET_STEPS;
        while (!fabric_free) begin
          step += GRID_STEPS;
          #(delay_to_step(step));
          fabric_clk = ~fabric_clk;
        end
        origin = now_ps();
        for (longint n = 1; ; n++) begin
          next_edge = origin + n * fabric_period_ps / 2;
          if (on_dsp_grid(next_edge))
            next_edge++;
          #(real'(next_edge - now_ps()) / 1000.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join
  end

  // Clock check. No edge of one clock comes within 0.04 of a dsp period (less
  // 1 ps of rounding) of an edge of the other, and while the dsp period is
  // nominal every dsp period and every fabric period has its exact length and
  // each fabric period holds two dsp periods at an unchanged phase.
  longint dsp_edge_ps = -1;
  longint fabric_edge_ps = -1;
  longint dsp_rise_ps = -1;
  longint fabric_rise_ps = -1;
  longint fabric_phase_ps = -1;
  int dsp_rises = 0;
  int dsp_stretch_seen = 0;
  int fabric_stretch_seen = 0;
  longint clock_edges_checked = 0;
  longint closest_edges_ps = -1;
  longint fabric_periods_checked = 0;
  bit clock_check_failed = 1'b0;

  // After the switch every fabric_clk period is its own within 1 ps of rounding, and the
  // rising edges are binned by their phase to the last dsp_clk rising edge.
  localparam int PHASE_BINS = 20;
  bit fabric_free_seen = 1'b0;
  longint free_periods_checked = 0;
  longint free_period_sum_ps = 0;
  bit [PHASE_BINS-1:0] phase_bins_hit = '0;

  function automatic void clock_fail(input string text);
    if (!clock_check_failed)
      fail(text);
    else
      error_count++;
    clock_check_failed = 1'b1;
  endfunction

  function automatic longint edge_margin_ps();
    return 4 * period_ps / GRID_STEPS - 1;
  endfunction

  function automatic void check_edge_distance(input longint distance, input string clock, input string other);
    if (distance < (fabric_free ? 1 : edge_margin_ps()))
      clock_fail($sformatf("%s edge %0d ps after a %s edge", clock, distance, other));
    if (closest_edges_ps < 0 || distance < closest_edges_ps)
      closest_edges_ps = distance;
    clock_edges_checked++;
  endfunction

  // The value changes at time 0 are not edges.
  always @(dsp_clk) begin : dsp_clock_check
    longint now;
    now = now_ps();
    if (now > 0) begin
      if (fabric_edge_ps >= 0)
        check_edge_distance(now - fabric_edge_ps, "dsp_clk", "fabric_clk");
      dsp_edge_ps = now;
      if (dsp_clk === 1'b1) begin
        if (dsp_rise_ps >= 0 && dsp_stretch_seen == dsp_stretched_halves && now - dsp_rise_ps != period_ps)
          clock_fail($sformatf("dsp_clk period %0d ps, expected %0d", now - dsp_rise_ps, period_ps));
        dsp_rise_ps = now;
        dsp_stretch_seen = dsp_stretched_halves;
        dsp_rises++;
      end
    end
  end

  always @(fabric_clk) begin : fabric_clock_check
    longint now;
    now = now_ps();
    if (now > 0) begin
      if (dsp_edge_ps >= 0)
        check_edge_distance(now - dsp_edge_ps, "fabric_clk", "dsp_clk");
      fabric_edge_ps = now;
      if (fabric_clk === 1'b1 && fabric_free) begin
        if (fabric_free_seen) begin
          if (now - fabric_rise_ps > fabric_period_ps + 1 || now - fabric_rise_ps < fabric_period_ps - 1)
            clock_fail($sformatf("fabric_clk period %0d ps, expected %0d", now - fabric_rise_ps, fabric_period_ps));
          free_period_sum_ps += now - fabric_rise_ps;
          free_periods_checked++;
          if (dsp_rise_ps >= 0 && dsp_stretch_seen == dsp_stretched_halves)
            phase_bins_hit[((now - dsp_rise_ps) * PHASE_BINS / period_ps) % PHASE_BINS] = 1'b1;
        end
        fabric_free_seen = 1'b1;
        fabric_rise_ps = now;
      end else if (fabric_clk === 1'b1) begin
        if (fabric_rise_ps >= 0 && fabric_stretch_seen == dsp_stretched_halves) begin
          if (now - fabric_rise_ps != 2 * period_ps || dsp_rises != 2
              || (fabric_phase_ps >= 0 && now - dsp_rise_ps != fabric_phase_ps))
            clock_fail($sformatf("fabric_clk period %0d ps with %0d dsp_clk periods, %0d ps after dsp_clk, expected %0d ps, 2 and %0d ps",
                                 now - fabric_rise_ps, dsp_rises, now - dsp_rise_ps, 2 * period_ps, fabric_phase_ps));
          fabric_phase_ps = now - dsp_rise_ps;
          fabric_periods_checked++;
        end else begin
          fabric_phase_ps = -1;
        end
        fabric_rise_ps = now;
        fabric_stretch_seen = dsp_stretched_halves;
        dsp_rises = 0;
      end
    end
  end

  // Each reset is asserted between edges and held for the given number of
  // rising edges of its own clock, then released on a falling edge.
  //
  // The specification's minimum holds a reset for half its own count in cycles of the
  // other clock as well (16 dsp_clk and 8 fabric_clk cycles). At the exact ratio the
  // count of its own clock covers that. Once fabric_clk has its own period, a dsp reset
  // of 16 cycles at 1.111 and 2.5 ns would end after 7 fabric cycles, so each reset
  // then also waits for rising edges of the other clock.
  int dsp_reset_other_left = 0;
  int fabric_reset_other_left = 0;

  function automatic void start_dsp_reset(input int cycles);
    dsp_rst_n = 1'b0;
    dsp_reset_left = cycles;
    dsp_reset_other_left = fabric_free ? (cycles + 1) / 2 : 0;
    dsp_reset_count++;
  endfunction

  function automatic void start_fabric_reset(input int cycles);
    fabric_rst_n = 1'b0;
    fabric_reset_left = cycles;
    fabric_reset_other_left = fabric_free ? (cycles + 1) / 2 : 0;
  endfunction

  always @(posedge dsp_clk) begin
    if (dsp_reset_left > 0)
      dsp_reset_left = dsp_reset_left - 1;
    if (fabric_reset_other_left > 0)
      fabric_reset_other_left = fabric_reset_other_left - 1;
  end

  always @(negedge dsp_clk)
    if (!dsp_rst_n && dsp_reset_left == 0 && dsp_reset_other_left == 0)
      dsp_rst_n = 1'b1;

  always @(posedge fabric_clk) begin
    if (fabric_reset_left > 0)
      fabric_reset_left = fabric_reset_left - 1;
    if (dsp_reset_other_left > 0)
      dsp_reset_other_left = dsp_reset_other_left - 1;
  end

  always @(negedge fabric_clk)
    if (!fabric_rst_n && fabric_reset_left == 0 && fabric_reset_other_left == 0)
      fabric_rst_n = 1'b1;

  // fabric_rst_n at the last three fabric_clk edges, newest in bit 0. The
  // reset takes effect and ends at the third edge after the port moves, so
  // the AHB outputs sampled at an edge are in reset when bit 2 is 0.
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
  logic hready_hold = 1'b0;
  logic [21:0] scan_out;

  // HREADY is this slave's own HREADYOUT, except while the bench stands in
  // for another slave that inserts wait states.
  assign ahb_hready = ahb_hreadyout & ~hready_hold;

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
    .scan_in        (22'd0),
    .scan_out       (scan_out)
  );

  // Bookkeeping

  bit case_running = 1'b0;
  int case_cycle = 0;

  string test_name = "";
  string case_name = "";
  string cases_folder = "tests/cases";
  int seed = 0;
  bit seed_given = 1'b0;
  int error_count = 0;
  int mismatch_count = 0;
  int mismatch_per_sc [4] = '{default: 0};
  bit checks_on = 1'b0;
  longint watchdog_limit = 2000;
  int monitor_errors;

  int print_limit = 2 * PRINT_LIMIT;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= print_limit)
      $display("ERROR at %0.3f ns%s: %s", $realtime, case_running ? $sformatf(" (cycle %0d)", case_cycle) : "", text);
  endfunction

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
  // A list of transfers runs pipelined: the address phase of one overlaps the
  // data phase of the one before. Entries with HSEL low stand for transfers to
  // another slave, which may hold HREADY low for transfer_hold cycles.

  logic        transfer_sel   [MAX_TRANSFERS];
  logic [1:0]  transfer_trans [MAX_TRANSFERS];
  logic        transfer_write [MAX_TRANSFERS];
  logic [2:0]  transfer_size  [MAX_TRANSFERS];
  logic [11:0] transfer_addr  [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  int          transfer_hold  [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  int          transfer_resp  [MAX_TRANSFERS];
  int          transfer_waits [MAX_TRANSFERS];
  int          transfer_address_waits [MAX_TRANSFERS];
  int          transfer_count = 0;
  bit          transfer_cancel_on_error = 1'b0;

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:      return "OKAY";
      RESP_ERROR:     return "ERROR";
      RESP_TIMEOUT:   return "no response";
      RESP_ABORTED:   return "aborted by fabric reset";
      RESP_CANCELLED: return "cancelled";
      default:        return "?";
    endcase
  endfunction

  function automatic void transfer_clear();
    transfer_count = 0;
    transfer_cancel_on_error = 1'b0;
  endfunction

  function automatic void transfer_add(input logic sel, input logic [1:0] trans, input logic write,
                                       input logic [2:0] size, input logic [11:0] addr,
                                       input logic [31:0] wdata, input int hold);
    transfer_sel[transfer_count] = sel;
    transfer_trans[transfer_count] = trans;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = size;
    transfer_addr[transfer_count] = addr;
    transfer_wdata[transfer_count] = wdata;
    transfer_hold[transfer_count] = hold;
    transfer_rdata[transfer_count] = '0;
    transfer_resp[transfer_count] = RESP_TIMEOUT;
    transfer_waits[transfer_count] = 0;
    transfer_address_waits[transfer_count] = 0;
    transfer_count++;
  endfunction

  function automatic void transfer_read(input logic [11:0] addr);
    transfer_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, addr, READ_HWDATA, 0);
  endfunction

  function automatic void transfer_write_word(input logic [11:0] addr, input logic [31:0] data);
    transfer_add(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, addr, data, 0);
  endfunction

  // Bus signals change on falling fabric_clk edges only. A caller that is
  // already between edges, for example on the edge that ends a reset, sets
  // issue_now to start the address phase at once.
  bit issue_now = 1'b0;

  function automatic void ahb_address(input int index);
    if (index < transfer_count) begin
      ahb_hsel = transfer_sel[index];
      ahb_htrans = transfer_trans[index];
      ahb_hwrite = transfer_write[index];
      ahb_hsize = transfer_size[index];
      ahb_haddr = transfer_addr[index];
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_haddr = '0;
    end
  endfunction

  // Wait states of a dsp-side access are bounded unless a dsp reset came in
  // between. The bound is for the nominal clocks and grows with a stretched
  // dsp period or a faster fabric_clk.
  function automatic void check_waits(input int index, input bit no_reset);
    int limit;
    limit = (transfer_write[index] && transfer_addr[index] == ADDR_COMMIT) ? COMMIT_WAITS : DSP_SIDE_WAITS;
    if (2.0 * dsp_period_ns > fabric_period_ns)
      limit = int'($ceil(limit * 2.0 * dsp_period_ns / fabric_period_ns));
    if (transfer_sel[index] && no_reset && transfer_waits[index] > limit + 1)
      fail($sformatf("%s %03h took %0d wait states, more than %0d", transfer_write[index] ? "write" : "read",
                     transfer_addr[index], transfer_waits[index], limit));
  endfunction

  task automatic ahb_execute();
    int address_index;
    int data_index;
    int stall;
    int other_wait;
    int resets_before;
    bit ready;
    bit error;
    bit accepted;
    bit aborted;
    address_index = 0;
    data_index = -1;
    stall = 0;
    other_wait = 0;
    resets_before = dsp_reset_count;
    if (!issue_now)
      @(negedge fabric_clk);
    issue_now = 1'b0;
    ahb_address(0);

    while (data_index >= 0 || address_index < transfer_count) begin
      @(posedge fabric_clk);
      ready = ahb_hready === 1'b1;
      error = ahb_hresp === 1'b1;
      accepted = 1'b0;
      aborted = 1'b0;

      if (!fabric_rst_n) begin
        // master reset
        for (int i = (data_index >= 0 ? data_index : address_index); i < transfer_count; i++)
          if (transfer_resp[i] == RESP_TIMEOUT)
            transfer_resp[i] = RESP_ABORTED;
        aborted = 1'b1;
      end else if (ready) begin
        if (data_index >= 0) begin
          transfer_resp[data_index] = (!error || !transfer_sel[data_index]) ? RESP_OKAY : RESP_ERROR;
          transfer_rdata[data_index] = ahb_hrdata;
          check_waits(data_index, resets_before == dsp_reset_count && dsp_rst_n);
        end
        stall = 0;
        if (address_index < transfer_count) begin
          data_index = address_index;
          address_index++;
          accepted = 1'b1;
        end else begin
          data_index = -1;
        end
      end else if (other_wait > 0) begin
        other_wait--;
        if (data_index >= 0)
          transfer_waits[data_index]++;
        if (address_index < transfer_count)
          transfer_address_waits[address_index]++;
      end else begin
        if (data_index >= 0)
          transfer_waits[data_index]++;
        if (address_index < transfer_count)
          transfer_address_waits[address_index]++;

        // In the first ERROR cycle the master may drop the rest of its list.
        if (error && transfer_cancel_on_error && address_index < transfer_count) begin
          for (int i = address_index; i < transfer_count; i++)
            transfer_resp[i] = RESP_CANCELLED;
          address_index = transfer_count;
        end

        stall++;
        if (stall > TRANSFER_TIMEOUT) begin
          fail($sformatf("AHB transfer to %03h held HREADYOUT low for %0d fabric cycles",
                         transfer_addr[data_index], TRANSFER_TIMEOUT));
          aborted = 1'b1;
        end
      end

      @(negedge fabric_clk);
      if (aborted) begin
        hready_hold = 1'b0;
        ahb_address(transfer_count);
        return;
      end
      if (accepted) begin
        ahb_hwdata = transfer_wdata[data_index];
        if (!transfer_sel[data_index] && transfer_hold[data_index] > 0) begin
          hready_hold = 1'b1;
          other_wait = transfer_hold[data_index];
        end
      end
      if (other_wait == 0)
        hready_hold = 1'b0;
      ahb_address(address_index);
    end
  endtask

  // Single transfers run in a process of their own. Verilator copies a task into every
  // caller, and the master is large, so this keeps the bench's build short.
  bit          single_request = 1'b0;
  logic        single_write;
  logic [11:0] single_addr;
  logic [2:0]  single_size;
  logic [31:0] single_wdata;

  initial begin : single_transfers
    forever begin
      wait (single_request);
      transfer_clear();
      transfer_add(1'b1, TRANS_NONSEQ, single_write, single_size, single_addr, single_wdata, 0);
      ahb_execute();
      single_request = 1'b0;
    end
  end

  task automatic ahb_single(input logic write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output int resp, output logic [31:0] rdata,
                            output int waits);
    single_write = write;
    single_addr = addr;
    single_size = size;
    single_wdata = wdata;
    single_request = 1'b1;
    wait (!single_request);
    resp = transfer_resp[0];
    rdata = transfer_rdata[0];
    waits = transfer_waits[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    int waits;
    ahb_single(1'b1, addr, 3'd2, data, resp, unused, waits);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int waits;
    ahb_single(1'b0, addr, 3'd2, READ_HWDATA, resp, data, waits);
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write %03h answered %s", what, addr, resp_name(resp)));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    int resp;
    logic [31:0] data;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: read %03h answered %s", what, addr, resp_name(resp)));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %03h gave %08h, expected %08h (mask %08h)", what, addr, data, value, mask));
  endtask

  task automatic check_timed_write(input logic [11:0] addr, input logic [31:0] data, input int expected_waits,
                                  input string what);
    int resp;
    int waits;
    logic [31:0] unused;
    ahb_single(1'b1, addr, 3'd2, data, resp, unused, waits);
    if (resp != RESP_OKAY || waits != expected_waits)
      fail($sformatf("%s: write %03h answered %s after %0d wait states, expected OKAY after %0d", what, addr,
                     resp_name(resp), waits, expected_waits));
  endtask

  // A dsp-side write waits for its handshake.
  task automatic check_dsp_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    int resp;
    int waits;
    logic [31:0] unused;
    ahb_single(1'b1, addr, 3'd2, data, resp, unused, waits);
    if (resp != RESP_OKAY || waits < 1)
      fail($sformatf("%s: write %03h %08h answered %s after %0d wait states, expected OKAY after the handshake",
                     what, addr, data, resp_name(resp), waits));
  endtask

  // fabric-side errors come as the bare two-cycle response
  task automatic check_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                             input bit no_wait, input string what);
    int resp;
    int waits;
    logic [31:0] data;
    ahb_single(write, addr, size, 32'h5A5A_A5A5, resp, data, waits);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: %s %03h size %0d answered %s, expected ERROR", what, write ? "write" : "read",
                     addr, size, resp_name(resp)));
    else if (no_wait && waits != 1)
      fail($sformatf("%s: ERROR took %0d cycles with HREADYOUT low, expected 1", what, waits));
  endtask

  // The fabric view of the dsp domain reset is COMMIT bit 0.
  task automatic wait_dsp_domain(input logic in_reset, input int tries, input string what);
    int resp;
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      ahb_read(ADDR_COMMIT, data, resp);
      if (resp == RESP_OKAY && data[0] === in_reset)
        return;
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s: COMMIT read answered %s", what, resp_name(resp)));
        return;
      end
    end
    fail($sformatf("%s: COMMIT bit 0 did not read %0d within %0d reads", what, in_reset, tries));
  endtask

  // Stream history and output rules
  //
  // The flags on the eq pins are kept for every rising dsp_clk edge. A word
  // captured at edge k must be on the dm pins between edges k + 94 and k + 95.

  logic [3:0] history_valid [HISTORY] = '{default: '0};
  logic [3:0] history_frame [HISTORY] = '{default: '0};
  longint edge_count = 0;
  int dsp_low_edges = 0;
  int first_marker_latency [4] = '{default: -1};
  bit dsp_reset_rule_failed = 1'b0;
  bit fabric_reset_rule_failed = 1'b0;
  bit stream_check_on = 1'b0;
  logic [3:0] stream_mask = '0;
  longint valid_words = 0;
  longint first_valid_edge = -1;
  longint last_valid_edge = -1;
  realtime first_valid_time = 0.0;
  realtime last_valid_time = 0.0;

  always @(posedge dsp_clk) begin : input_history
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

      // reset reaches the outputs within three edges
      if (dsp_low_edges >= 3 && (dm_valid !== 4'b0000 || dm_frame !== 4'b0000
          || {dm_data[0], dm_data[1], dm_data[2], dm_data[3]} !== '0)) begin
        if (!dsp_reset_rule_failed)
          fail($sformatf("dm valid %b, frame %b, data %016h %016h %016h %016h, %0d edges into a dsp reset",
                         dm_valid, dm_frame, dm_data[3], dm_data[2], dm_data[1], dm_data[0], dsp_low_edges));
        else
          error_count++;
        dsp_reset_rule_failed = 1'b1;
      end else begin
        dsp_reset_rule_failed = 1'b0;
      end

      for (int s = 0; s < 4; s++) begin
        if (dm_valid[s] === 1'b1) begin
          if (source < 0 || !history_valid[source % HISTORY][s])
            fail($sformatf("sc%0d: dm valid without an eq word %0d cycles before", s, LATENCY));

          // The latency of the first output marker is the distance to the
          // nearest eq marker around 95 cycles back, since markers are at
          // least 64 cycles apart. A frame that the flywheel started has no
          // eq marker and is skipped.
          if (dm_frame[s] === 1'b1 && first_marker_latency[s] < 0)
            for (int step = 0; step < 60; step++) begin
              int back;
              back = step % 2 == 0 ? LATENCY + step / 2 : LATENCY - (step + 1) / 2;
              if (edge_count - back >= 0 && history_valid[(edge_count - back) % HISTORY][s]
                  && history_frame[(edge_count - back) % HISTORY][s]) begin
                first_marker_latency[s] = back;
                break;
              end
            end

          valid_words++;
          if (first_valid_edge < 0) begin
            first_valid_edge = edge_count;
            first_valid_time = $realtime;
          end
          last_valid_edge = edge_count;
          last_valid_time = $realtime;
        end

        // Expected valid from the enable mask alone, for runs without a case file
        if (stream_check_on && source >= 0) begin
          logic expected;
          expected = history_valid[source % HISTORY][s] && stream_mask[s];
          if (dm_valid[s] !== expected)
            fail($sformatf("sc%0d: dm valid %b, expected %b (eq valid %b, mask %b)", s, dm_valid[s], expected,
                           history_valid[source % HISTORY][s], stream_mask));
          else if (expected && dm_frame[s] !== history_frame[source % HISTORY][s])
            fail($sformatf("sc%0d: dm frame %b, expected %b", s, dm_frame[s], history_frame[source % HISTORY][s]));
        end
      end
    end
  end

  // While the fabric logic is in reset HREADYOUT and HRESP are 0. HRDATA is
  // not defined there, since no read data phase can end, but it must be known.
  always @(posedge fabric_clk) begin : fabric_reset_outputs
    if (fabric_rst_seen[2]) begin
      fabric_reset_rule_failed = 1'b0;
    end else if (checks_on && ({ahb_hreadyout, ahb_hresp} !== 2'b00 || $isunknown(ahb_hrdata))) begin
      if (!fabric_reset_rule_failed)
        fail($sformatf("HREADYOUT %b, HRESP %b, HRDATA %08h in a fabric reset",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      else
        error_count++;
      fabric_reset_rule_failed = 1'b1;
    end
    fabric_rst_seen <= {fabric_rst_seen[1:0], fabric_rst_n};
  end

  // Watchdog
  always @(negedge dsp_clk)
    if (edge_count > watchdog_limit) begin
      $display("BENCH FAIL watchdog: no verdict after %0d dsp cycles (test %s)", edge_count, test_name);
      $fatal(1, "watchdog");
    end

  // Case files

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

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Lines "CYCLE OP ARGS" with the cycle in decimal or "init", values in hex.
  // Reset and nocompare lengths are decimal and kept in the address field.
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

    // An all-ones line marks lines that the file did not fill, since flag bits 3:2 are never set.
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
    ok = 1'b1;
  endtask

  // AHB commands of the case, run one after another beside the stream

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
    case (command_op[index])
      OP_WR, OP_WRERR:
        ahb_write(addr, command_data[index], resp);
      default:
        ahb_read(addr, data, resp);
    endcase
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

  initial begin : ahb_worker
    forever begin
      wait (queue_read != queue_write);
      ahb_busy = 1'b1;
      run_ahb_command(queue[queue_read]);
      queue_read++;
      ahb_busy = 1'b0;
    end
  end

  // Stream driver
  //
  // Line i of a case is driven for dsp cycle i, which runs from one falling
  // dsp_clk edge to the next, and dm is compared with expect line i at the
  // falling edge that starts cycle i.

  bit case_done = 1'b0;
  int command_next = 0;
  int nocompare_until = 0;
  bit traffic_on = 1'b0;
  int traffic_count = 0;
  int marker_period = 64;
  logic [3:0] skip_valid = '0;

  // With the traffic off, valid and random data are driven for dsp edges pulse_first to
  // pulse_last, and frame with the first of them.
  longint pulse_first = -1;
  longint pulse_last = -1;
  logic [3:0] pulse_valid = '0;
  logic [3:0] pulse_frame = '0;

  function automatic void schedule_pulse(input longint first, input longint last, input logic [3:0] valid,
                                         input logic [3:0] frame);
    pulse_first = first;
    pulse_last = last;
    pulse_valid = valid;
    pulse_frame = frame;
  endfunction

  // EPOCH as the case's last EPOCH read expects it, while no commit or reset has followed that read
  logic [1:0] case_epoch = '0;
  bit case_epoch_known = 1'b0;

  function automatic void follow_epoch(input int index);
    if (command_op[index] == OP_RD && command_addr[index][11:0] == ADDR_EPOCH) begin
      case_epoch = command_data[index][1:0];
      case_epoch_known = command_mask[index][1:0] == 2'b11;
    end else if ((command_op[index] == OP_WR && command_addr[index][11:0] == ADDR_COMMIT)
                 || command_op[index] == OP_DSP_RESET || command_op[index] == OP_FABRIC_RESET) begin
      case_epoch_known = 1'b0;
    end
  endfunction

  function automatic void run_commands(input int cycle);
    while (command_next < command_count && command_cycle[command_next] <= cycle) begin
      follow_epoch(command_next);
      case (command_op[command_next])
        OP_WR, OP_RD, OP_WRERR, OP_RDERR:
          if (command_cycle[command_next] >= 0) begin
            queue[queue_write] = command_next;
            queue_write++;
          end
        OP_DSP_RESET:
          start_dsp_reset(command_addr[command_next]);
        OP_FABRIC_RESET:
          start_fabric_reset(command_addr[command_next]);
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
        mismatch_per_sc[s]++;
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

  // Random traffic: the same valid on every subcarrier, a marker every
  // marker_period valid cycles, an idle cycle now and then. The subcarriers
  // in skip_valid miss the next valid word.
  function automatic void drive_random();
    logic valid;
    valid = ($urandom % 16) != 0;
    eq_valid = {4{valid}};
    eq_frame = {4{valid && traffic_count % marker_period == 0}};
    if (valid) begin
      eq_valid = eq_valid & ~skip_valid;
      skip_valid = '0;
      traffic_count++;
    end
    for (int s = 0; s < 4; s++)
      eq_data[s] = {$urandom, $urandom};
  endfunction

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
      drive_random();
    end else if (edge_count >= pulse_first && edge_count <= pulse_last) begin
      eq_valid = pulse_valid;
      eq_frame = edge_count == pulse_first ? pulse_frame : '0;
      for (int s = 0; s < 4; s++)
        eq_data[s] = {$urandom, $urandom};
    end else begin
      eq_valid = '0;
      eq_frame = '0;
    end
  end

  // Common steps

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic power_on_reset();
    start_dsp_reset(2 * FABRIC_RESET_MIN + 8);
    start_fabric_reset(FABRIC_RESET_MIN + 4);
    wait (dsp_rst_n && fabric_rst_n);
    fabric_cycles(4);
    checks_on = 1'b1;
  endtask

  // Both resets at their shared minimum length, from a state left by random traffic
  task automatic random_start();
    logic [31:0] config_value;
    config_value = CONFIG_ALL_ON | (($urandom % 16) << 8) | (($urandom % 3) << 12) | (($urandom % 64) << 16);
    check_write(ADDR_CONFIG, config_value, "random start");
    check_write(ADDR_COMMIT, 32'h1, "random start");
    marker_period = 16 + $urandom % 112;
    traffic_count = $urandom % 16;
    traffic_on = 1'b1;
    dsp_cycles(300 + $urandom % 700);
    start_fabric_reset(FABRIC_RESET_MIN);
    fabric_cycles($urandom % 4);
    @(negedge fabric_clk);
    start_dsp_reset(2 * FABRIC_RESET_MIN - 8);
    traffic_on = 1'b0;
    wait (dsp_rst_n && fabric_rst_n);
    fabric_cycles(4 + $urandom % 4);
  endtask

  // fabric_clk at +fabric_period_ns from its next edge on
  task automatic free_fabric_clock();
    longint ps;
    ps = longint'(free_fabric_ns * 1000.0);
    if (ps < 100 || free_fabric_ns * 1000.0 - real'(ps) > 0.001 || real'(ps) - free_fabric_ns * 1000.0 > 0.001)
      fail($sformatf("fabric_period_ns %0.4f is not a whole number of picoseconds", free_fabric_ns));
    fabric_period_ps = ps;
    fabric_period_ns = real'(ps) / 1000.0;
    fabric_free = 1'b1;
    fabric_cycles(2);
    $display("fabric_clk at %0d ps from here on, dsp_clk at %0d ps", fabric_period_ps, period_ps);
  endtask

  // Case run

  task automatic run_case();
    bit ok;
    bit committed;
    int figure_cycles;
    load_case(ok);
    if (!ok)
      return;
    // reset, random start, init accesses, the case and a margin for the last accesses
    watchdog_limit = edge_count + 200 + (seed_given ? 1500 : 0) + 40 * init_count + case_end + 2000;

    power_on_reset();
    if (seed_given)
      random_start();
    wait_dsp_domain(1'b0, 64, "after reset");

    // init writes, then a commit unless the case has its own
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
    case_epoch_known = 1'b0;

    // figures and markers count from cycle 0
    @(posedge dsp_clk);
    valid_words = 0;
    first_valid_edge = -1;
    last_valid_edge = -1;
    first_marker_latency = '{default: -1};
    case_running = 1'b1;
    wait (case_done);
    wait (queue_read == queue_write && !ahb_busy);
    dsp_cycles(4);

    figure_cycles = case_end + 1;
    if (case_name == test_name)
      $display("FIGURE cycles %0d", figure_cycles);
    if (test_name == "workload" && last_valid_edge > first_valid_edge) begin
      real rate;
      rate = 4.0 * valid_words / real'(last_valid_edge - first_valid_edge + 1);
      $display("FIGURE symbols_per_cycle %0.2f", $floor(rate * 100.0) / 100.0);
      $display("FIGURE steady_start_ns %0.3f", first_valid_time);
      $display("FIGURE steady_end_ns %0.3f", last_valid_time);
    end
    if (mismatch_count > 0)
      $display("mismatches per subcarrier: %0d %0d %0d %0d", mismatch_per_sc[0], mismatch_per_sc[1],
               mismatch_per_sc[2], mismatch_per_sc[3]);
  endtask

  // A second case after the run's own, from both resets again. Sign-off takes no more than
  // the twelve runs we have, so window steps on every subcarrier follow config_change, EPOCH
  // through fabric resets and a resend follows reset_fabric, and early markers 128 to 2048
  // words apart, each read back in STATUS and cleared, follow marker.
  //
  // With +fabric_period_ns the second case runs with fabric_clk at that period, and four
  // more runs take the cases whose register crossings matter most: config_change after
  // qam16_noise, ahb_pilot after qam64_noise, reset_dsp after idle_gap and reset_fabric
  // after reset_min.
  task automatic run_next_case();
    bit free;
    free = free_fabric_ns > 0.0;
    case (test_name)
      "config_change": case_name = "window_steps";
      "reset_fabric":  case_name = "epoch_resend";
      "marker":        case_name = "marker_drain";
      "qam16_noise":   case_name = free ? "config_change" : "";
      "qam64_noise":   case_name = free ? "ahb_pilot" : "";
      "idle_gap":      case_name = free ? "reset_dsp" : "";
      "reset_min":     case_name = free ? "reset_fabric" : "";
      default:         case_name = "";
    endcase
    if (case_name == "") begin
      if (free)
        fail($sformatf("fabric_period_ns given, but run %s has no second case", test_name));
      return;
    end
    if (free)
      free_fabric_clock();
    $display("case %s follows in the same run", case_name);

    command_count = 0;
    init_count = 0;
    case_end = -1;
    command_next = 0;
    queue_read = 0;
    queue_write = 0;
    case_cycle = 0;
    case_done = 1'b0;
    nocompare_until = 0;
    @(negedge dsp_clk);
    run_case();
  endtask

  // Commits with dsp_clk at 2.2 times its period, counted on from the EPOCH that the case's
  // last read expects. At the nominal 2:1 ratio the fabric samples the acknowledge toggle at
  // the same phase in every cycle, so a toggle that also moves between acknowledges can go
  // unseen there.
  task automatic commits_at_slow_dsp();
    logic [1:0] epoch;
    if (!case_epoch_known) begin
      fail($sformatf("case %s leaves no known EPOCH for the commits at a slow dsp_clk", case_name));
      return;
    end
    $display("commits at a slow dsp_clk follow in the same run, from EPOCH %0d", case_epoch);
    watchdog_limit = edge_count + 2000;
    epoch = case_epoch;
    check_read(ADDR_EPOCH, 32'(epoch), 32'h3, "EPOCH before the commits at a slow dsp_clk");

    dsp_period_ns = 2.2 * period_ns;
    dsp_cycles(4);
    for (int i = 0; i < 4; i++) begin
      epoch++;
      check_dsp_write(ADDR_COMMIT, 32'h1, "commit with dsp_clk at 2.2 times");
      check_read(ADDR_EPOCH, 32'(epoch), 32'h3, "EPOCH after a commit with dsp_clk at 2.2 times");
    end

    // back at the nominal period
    dsp_period_ns = period_ns;
    dsp_cycles(4);
    epoch++;
    check_dsp_write(ADDR_COMMIT, 32'h1, "commit at the nominal dsp_clk");
    check_read(ADDR_EPOCH, 32'(epoch), 32'h3, "EPOCH after the commit at the nominal dsp_clk");
  endtask

  // Bench-only run: AHB-Lite corner cases, resets against the register
  // crossings, the STATUS sticky bits, and the stream's valid and frame against
  // the enable mask.

  task automatic stream_window(input logic [3:0] mask, input int settle, input int length);
    stream_check_on = 1'b0;
    dsp_cycles(settle);
    stream_mask = mask;
    stream_check_on = 1'b1;
    dsp_cycles(length);
    stream_check_on = 1'b0;
  endtask

  // Fabric reset alone in each cycle of a commit, after one and after two
  // commits. The datapath keeps its configuration throughout, and a transfer
  // issued before the third fabric_clk edge after the release waits in its
  // address phase until that edge and is then carried out.
  task automatic fabric_resets_in_commits(input int stream_settle);
    int resp;
    check_write(ADDR_CONFIG, CONFIG_ALL_ON, "before fabric resets");
    check_write(ADDR_COMMIT, 32'h1, "before fabric resets");
    stream_window(4'hF, stream_settle, 32);
    stream_check_on = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      int delay;
      int held;
      string first_access;
      delay = offset % 4;
      held = delay < 3 ? 3 - delay : 0;
      check_write(ADDR_CONFIG, CONFIG_ALL_ON, "commit under fabric reset");
      if (offset >= 8)
        check_write(ADDR_COMMIT, 32'h1, "commit before a fabric reset");
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_COMMIT, 32'h1, resp);
        begin
          repeat (offset % 8) @(negedge fabric_clk);
          start_fabric_reset(FABRIC_RESET_MIN);
        end
      join
      wait (fabric_rst_n);

      repeat (delay) @(negedge fabric_clk);
      issue_now = 1'b1;
      transfer_clear();
      if (offset % 8 < 4) begin
        first_access = "ID read";
        transfer_read(ADDR_ID);
      end else begin
        first_access = "CONFIG write";
        transfer_write_word(ADDR_CONFIG, 32'h0000_0041);
      end
      ahb_execute();
      if (transfer_resp[0] != RESP_OKAY || transfer_address_waits[0] != held || transfer_waits[0] != 0
          || (!transfer_write[0] && transfer_rdata[0] !== ID_VALUE))
        fail($sformatf("%s %0d cycles after the fabric reset: %s %08h, address phase held %0d cycles, expected %0d",
                       first_access, delay, resp_name(transfer_resp[0]), transfer_rdata[0],
                       transfer_address_waits[0], held));
      check_read(ADDR_CONFIG, transfer_write[0] ? 32'h0000_0041 : CONFIG_RESET, '1, "CONFIG after fabric reset");
      check_read(ADDR_EPOCH, 32'h0, '1, "EPOCH after fabric reset");
      wait_dsp_domain(1'b0, 16, "after fabric reset");
      dsp_cycles(2 * marker_period);
    end
    stream_check_on = 1'b0;
  endtask

  // STATUS
  //
  // With the traffic off no event occurs, so the sticky bits hold still between
  // accesses unless the bench drives a stimulus.

  localparam int STATUS_SETTLE = 200;
  localparam int FRAME_WORDS = 8192;
  localparam int PILOT_SPACING = 16;

  // Frame count of each framer, from the words that the bench sends. A dsp reset
  // unlocks the framers, and a marker that comes within a few edges of its release
  // may or may not be taken, so a count is known again only from the first marker
  // after that.
  localparam int RESET_EDGES_UNSURE = 8;

  logic [3:0] framer_known = '0;
  logic [3:0] framer_locked = '0;
  int framer_count [4] = '{default: 0};
  int edges_after_reset = 0;

  always @(posedge dsp_clk) begin : framer_counts
    edges_after_reset = dsp_rst_n ? edges_after_reset + 1 : 0;
    for (int s = 0; s < 4; s++)
      if (edges_after_reset <= RESET_EDGES_UNSURE) begin
        framer_known[s] = 1'b0;
      end else if (eq_valid[s] === 1'b1) begin
        if (eq_frame[s] === 1'b1) begin
          framer_known[s] = 1'b1;
          framer_locked[s] = 1'b1;
          framer_count[s] = 0;
        end else if (framer_locked[s]) begin
          framer_count[s] = (framer_count[s] + 1) % FRAME_WORDS;
        end
      end
  end

  // Bits that a word on sc1 to sc3 alone sets. Where it lands on a pilot, the reference
  // sc0 sends no report, so no phase message comes for its interval and that partition
  // extrapolates. The callers have seen bits 3:0 set since the last dsp reset, so every
  // partition holds a phase.
  function automatic logic [31:0] lone_word_bits(input string what);
    logic [31:0] bits;
    bits = 32'h100;
    for (int s = 1; s < 4; s++)
      if (!framer_known[s])
        fail($sformatf("%s: the frame count of sc%0d is not known", what, s));
      else if (framer_locked[s] && (framer_count[s] + 1) % PILOT_SPACING == 0)
        bits = bits | (32'h1 << s);
    return bits;
  endfunction

  task automatic commit_all_on(input string what);
    check_write(ADDR_CONFIG, CONFIG_ALL_ON, what);
    check_write(ADDR_COMMIT, 32'h1, what);
  endtask

  // Early markers set bits 7:4, a word that sc2 misses sets bit 8, and stopping the
  // traffic leaves the interval of the last pilot without a message, which sets 3:0.
  task automatic status_set_all(input string what);
    commit_all_on(what);
    marker_period = 64;
    traffic_on = 1'b1;
    dsp_cycles(400);
    skip_valid = 4'b0100;
    dsp_cycles(100);
    traffic_on = 1'b0;
    dsp_cycles(STATUS_SETTLE);
    check_read(ADDR_STATUS, STICKY, STICKY, {what, ": every sticky bit set"});
  endtask

  // A marker on an idle word sets the marker error bit of its subcarrier, enabled or not.
  task automatic status_markers_on_idle(input logic [3:0] subcarriers);
    schedule_pulse(edge_count + 2, edge_count + 2, 4'b0000, subcarriers);
    dsp_cycles(40);
  endtask

  // A word on sc1 to sc3 alone, with the bits it sets. Extrapolation comes when the
  // word leaves the pilot-wait buffer, so the wait covers the latency.
  task automatic status_valid_mismatch(input string what, output logic [31:0] bits);
    bits = lone_word_bits(what);
    $display("note: %s: a word on sc1 to sc3 after %0d %0d %0d words of the frame sets %03h", what,
             framer_count[1] + 1, framer_count[2] + 1, framer_count[3] + 1, bits);
    schedule_pulse(edge_count + 2, edge_count + 2, 4'b1110, 4'b0000);
    dsp_cycles(LATENCY);
  endtask

  // After a dsp reset every sticky bit reads 0, and bits that events set afterwards
  // stay set until a write clears them.
  task automatic status_after_reset(input string what);
    check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": after the reset"});
    status_markers_on_idle(4'hF);
    check_read(ADDR_STATUS, 32'h0F0, STICKY, {what, ": events after the reset"});
    check_read(ADDR_STATUS, 32'h0F0, STICKY, {what, ": read again"});
    check_dsp_write(ADDR_STATUS, 32'h0000_00F0, what);
    check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": cleared after the reset"});
  endtask

  task automatic status_register();
    int resp;
    logic [31:0] value;
    logic [31:0] phase;
    logic [31:0] expected;
    logic [31:0] lone;

    status_set_all("STATUS");
    ahb_read(ADDR_STATUS, value, resp);
    phase = value & 32'h200;

    // reads clear nothing, whatever HWDATA holds
    transfer_clear();
    transfer_read(ADDR_STATUS);
    transfer_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_STATUS, $urandom, 0);
    transfer_read(ADDR_THETA);
    transfer_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_THETA, $urandom, 0);
    transfer_read(ADDR_STATUS);
    ahb_execute();
    for (int i = 0; i < transfer_count; i++)
      if (transfer_resp[i] != RESP_OKAY || (transfer_addr[i] == ADDR_STATUS && transfer_rdata[i] !== (STICKY | phase)))
        fail($sformatf("STATUS and THETA reads, entry %0d: %s %08h, STATUS expected %08h", i,
                       resp_name(transfer_resp[i]), transfer_rdata[i], STICKY | phase));

    // a write of 0, or of bit 9 and the reserved bits, takes the handshake and clears nothing
    check_dsp_write(ADDR_STATUS, 32'h0, "STATUS write of 0");
    check_read(ADDR_STATUS, STICKY | phase, '1, "STATUS after a write of 0");
    check_dsp_write(ADDR_STATUS, 32'hFFFF_FE00, "STATUS write of bits 31:9");
    check_read(ADDR_STATUS, STICKY | phase, '1, "STATUS after a write of bits 31:9");

    // one bit at a time, the odd ones with the reserved bits set
    expected = STICKY;
    for (int i = 0; i < 9; i++) begin
      check_dsp_write(ADDR_STATUS, (32'h1 << i) | (i % 2 == 1 ? 32'hFFFF_FE00 : 32'h0), "STATUS write of one bit");
      expected = expected & ~(32'h1 << i);
      check_read(ADDR_STATUS, expected | phase, '1, $sformatf("STATUS after a write of bit %0d", i));
    end

    // back-to-back transfers take effect in bus order
    status_set_all("STATUS in a list");
    transfer_clear();
    transfer_read(ADDR_STATUS);
    transfer_write_word(ADDR_STATUS, 32'h0000_00F0);
    transfer_read(ADDR_STATUS);
    transfer_read(ADDR_THETA);
    transfer_write_word(ADDR_STATUS, 32'h0000_010F);
    transfer_read(ADDR_STATUS);
    transfer_read(ADDR_ID);
    ahb_execute();
    for (int i = 0; i < transfer_count; i++)
      if (transfer_resp[i] != RESP_OKAY || (transfer_write[i] && transfer_waits[i] < 1))
        fail($sformatf("STATUS list entry %0d: %s after %0d wait states", i, resp_name(transfer_resp[i]),
                       transfer_waits[i]));
    if ((transfer_rdata[0] & STICKY) !== STICKY || (transfer_rdata[2] & STICKY) !== 32'h10F
        || (transfer_rdata[5] & STICKY) !== 32'h0 || transfer_rdata[6] !== ID_VALUE)
      fail($sformatf("STATUS list: reads gave %08h %08h %08h %08h, expected 1FF 10F 0 under mask 1FF and the ID",
                     transfer_rdata[0], transfer_rdata[2], transfer_rdata[5], transfer_rdata[6]));

    // Software writes back the word it read. A repeat of a bit that read 1 is cleared
    // with it, and a bit that read 0 keeps an event that came after the read.
    status_markers_on_idle(4'b0001);
    ahb_read(ADDR_STATUS, value, resp);
    if (resp != RESP_OKAY || (value & STICKY) !== 32'h010)
      fail($sformatf("STATUS after a marker on an idle word of sc0: %s %08h", resp_name(resp), value));
    status_markers_on_idle(4'b0001);
    status_valid_mismatch("lone word after the traffic", lone);
    check_dsp_write(ADDR_STATUS, value, "STATUS write of the word read");
    check_read(ADDR_STATUS, lone, STICKY, "STATUS after the write of the word read");
    check_dsp_write(ADDR_STATUS, lone, "STATUS write of the lone word's bits");
    check_read(ADDR_STATUS, 32'h0, STICKY, "STATUS after the write of the lone word's bits");
  endtask

  // A lone word on sc1 to sc3 off the pilot grid and at a pilot. A burst from a marker
  // on every subcarrier places it 69 or 64 words into the frame. The interval of the
  // burst's last pilot gets no message, so the burst sets bits 3:0 itself, and its
  // marker may set bits 7:4.
  task automatic status_lone_words();
    for (int at_pilot = 0; at_pilot < 2; at_pilot++) begin
      int words;
      int resp;
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] lone;
      string what;
      if (at_pilot) begin
        words = 4 * PILOT_SPACING;
        expected = 32'h10E;
        what = "lone word at a pilot";
      end else begin
        words = 4 * PILOT_SPACING + 5;
        expected = 32'h100;
        what = "lone word off the pilot grid";
      end

      schedule_pulse(edge_count + 2, edge_count + 1 + words, 4'hF, 4'hF);
      dsp_cycles(words + STATUS_SETTLE);
      ahb_read(ADDR_STATUS, value, resp);
      if (resp != RESP_OKAY || (value & 32'h10F) !== 32'h00F)
        fail($sformatf("%s: STATUS after the burst %s %08h, expected bits 3:0 set and bit 8 clear", what,
                       resp_name(resp), value));
      check_dsp_write(ADDR_STATUS, value, what);
      check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": cleared before the word"});

      status_valid_mismatch(what, lone);
      if (lone !== expected)
        fail($sformatf("%s: frame counts %0d %0d %0d on sc1 to sc3 give %03h", what, framer_count[1],
                       framer_count[2], framer_count[3], lone));
      check_read(ADDR_STATUS, expected, STICKY, what);
      check_dsp_write(ADDR_STATUS, expected, what);
      check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": cleared"});
    end
  endtask

  // Off the exact ratio every access of a set-wins sweep is issued at a falling fabric_clk
  // edge whose next four rising edges each lie at least a tenth of a dsp period from a
  // dsp_clk rising edge. The first such edge of the sweep sets the phase, measured from
  // the last dsp_clk rising edge, and every later access waits for an edge within a
  // thirtieth of a period of it. The four rising edges then fall in the same dsp cycles
  // for every access, and stimuli count from the last dsp_clk rising edge before the
  // first of them, so a read and a write capture in the same cycle as they do at the
  // exact ratio.
  longint issue_phase_ps = -1;
  longint issue_waits_most = 0;

  function automatic bit issue_phase_safe(input longint phase);
    for (int k = 0; k < 4; k++) begin
      longint rise;
      rise = (phase + fabric_period_ps / 2 + k * fabric_period_ps) % period_ps;
      if (rise < period_ps / 10 || rise > period_ps - period_ps / 10)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint phase_distance(input longint first, input longint second);
    longint distance;
    distance = first > second ? first - second : second - first;
    return distance < period_ps - distance ? distance : period_ps - distance;
  endfunction

  // Waits for a falling fabric_clk edge `ahead` cycles before an issue at the sweep's
  // phase, and returns the dsp_clk rising edges before the first rising fabric_clk edge
  // after the issue.
  task automatic wait_issue_phase(input int ahead, output longint issue_ps, output longint first_edge);
    longint phase;
    longint limit;
    longint waited;
    limit = 4 * period_ps;
    waited = 0;
    forever begin
      @(negedge fabric_clk);
      issue_ps = now_ps() + ahead * fabric_period_ps;
      phase = (issue_ps - dsp_rise_ps) % period_ps;
      if (issue_phase_ps < 0 && issue_phase_safe(phase))
        issue_phase_ps = phase;
      if (issue_phase_ps >= 0 && phase_distance(phase, issue_phase_ps) <= period_ps / 30)
        break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("no falling fabric_clk edge at %0d ps after a dsp_clk edge within %0d cycles", issue_phase_ps,
                       limit));
        break;
      end
    end
    if (waited > issue_waits_most)
      issue_waits_most = waited;
    first_edge = edge_count + (issue_ps + fabric_period_ps / 2 - dsp_rise_ps) / period_ps;
  endtask

  // One STATUS access whose stimulus ends `lead` dsp edges after the edge at which the
  // access is issued, and a STATUS read once the event has settled
  task automatic status_access_with_pulse(input logic write, input logic [31:0] data, input int lead,
                                          input logic [3:0] valid, input logic [3:0] frame, input int length,
                                          output logic [31:0] rdata, output logic [31:0] after);
    int ahead;
    int resp;
    int waits;
    longint issue_edge;
    longint issue_ps;
    ahead = (length - lead > 0 ? (length - lead) / 2 : 0) + 4;
    if (fabric_free) begin
      ahead = (length - lead > 0 ? int'((length - lead) * period_ps / fabric_period_ps) : 0) + 4;
      wait_issue_phase(ahead, issue_ps, issue_edge);
    end else begin
      @(negedge fabric_clk);
      issue_edge = edge_count + 2 * ahead;
    end
    schedule_pulse(issue_edge + lead - length + 1, issue_edge + lead, valid, frame);
    repeat (ahead) @(negedge fabric_clk);
    if (fabric_free && (now_ps() > issue_ps + 1 || now_ps() < issue_ps - 1))
      fail($sformatf("STATUS access issued at %0d ps, expected %0d", now_ps(), issue_ps));
    issue_now = 1'b1;
    ahb_single(write, ADDR_STATUS, 3'd2, write ? data : READ_HWDATA, resp, rdata, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("STATUS %s with an event %0d cycles on: %s", write ? "write" : "read", lead, resp_name(resp)));
    while (edge_count < issue_edge + lead + 100)
      @(posedge dsp_clk);
    ahb_read(ADDR_STATUS, after, resp);
  endtask

  // Set wins. A stimulus whose event sets `bits` moves one dsp cycle at a time against a
  // STATUS read and against a write of `bits`, each issued at a fabric edge. The read
  // returns the event up to its capture cycle, and the write keeps it from its capture
  // cycle on. A read and a write send the same request at the same edge, and the bench's
  // clock phases are fixed, so both capture in the same cycle, and exactly one lead is
  // both returned by the read and kept by the write. A clear that wins over the event
  // leaves no such lead.
  task automatic status_set_wins(input string what, input logic [31:0] bits, input logic [3:0] valid,
                                 input logic [3:0] frame, input int length, input int lead_first,
                                 input int lead_last);
    string read_row;
    string write_row;
    int read_last;
    int kept_first;
    bit ordered;
    read_row = "";
    write_row = "";
    read_last = lead_first - 1;
    kept_first = lead_last + 1;
    ordered = 1'b1;
    issue_phase_ps = -1;
    issue_waits_most = 0;
    for (int lead = lead_first; lead <= lead_last; lead++) begin
      logic [31:0] unused;
      logic [31:0] seen;
      logic [31:0] kept;
      check_dsp_write(ADDR_STATUS, bits, what);
      check_read(ADDR_STATUS, 32'h0, bits, {what, ": cleared before the read"});
      status_access_with_pulse(1'b0, '0, lead, valid, frame, length, seen, unused);
      if ((unused & bits) !== bits)
        fail($sformatf("%s: STATUS %08h after a read with an event %0d cycles on", what, unused, lead));
      status_access_with_pulse(1'b1, bits, lead, valid, frame, length, unused, kept);
      if ((seen & bits) !== '0 && (seen & bits) !== bits || (kept & bits) !== '0 && (kept & bits) !== bits)
        fail($sformatf("%s: part of %03h read %08h or kept %08h with an event %0d cycles on", what, bits, seen,
                       kept, lead));
      read_row = {read_row, (seen & bits) !== '0 ? "1" : "0"};
      write_row = {write_row, (kept & bits) !== '0 ? "1" : "0"};
      if ((seen & bits) !== '0) begin
        if (read_last != lead - 1)
          ordered = 1'b0;
        read_last = lead;
      end
      if ((kept & bits) !== '0) begin
        if (kept_first > lead_last)
          kept_first = lead;
      end else if (kept_first <= lead_last) begin
        ordered = 1'b0;
      end
    end
    if (!ordered || read_last < lead_first || read_last == lead_last || kept_first <= lead_first
        || kept_first > lead_last)
      fail($sformatf("%s: events %0d to %0d cycles on, read returned %s, write kept %s", what, lead_first,
                     lead_last, read_row, write_row));
    else if (kept_first != read_last)
      fail($sformatf("%s: the read returned events up to %0d cycles on, the write kept them from %0d (read %s, write %s)",
                     what, read_last, kept_first, read_row, write_row));
    else if (fabric_free)
      $display("note: %s: read and write capture an event %0d cycles on, each issued %0d ps after a dsp_clk edge (within %0d ps, at most %0d fabric cycles of waiting)",
               what, read_last, issue_phase_ps, period_ps / 30, issue_waits_most);
    else
      $display("note: %s: read and write capture an event %0d cycles on", what, read_last);
  endtask

  // Resets of STATUS writes: the dsp reset alone, the fabric reset alone, or both, each at
  // its minimum length

  localparam int RESET_DSP = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(input int which);
    case (which)
      RESET_DSP:    return "a dsp reset";
      RESET_FABRIC: return "a fabric reset";
      default:      return "both resets";
    endcase
  endfunction

  function automatic void start_resets(input int which);
    if (which != RESET_DSP)
      start_fabric_reset(FABRIC_RESET_MIN);
    if (which == RESET_DSP)
      start_dsp_reset(DSP_RESET_MIN);
    else if (which == RESET_BOTH)
      start_dsp_reset(2 * FABRIC_RESET_MIN);
  endfunction

  // Resets in each fabric cycle of a write of 0x0F0 with every sticky bit set, from the
  // address phase (two cycles before it for the fabric reset) to past the acknowledge.
  //
  // A dsp reset lets the write end with OKAY or ERROR and clears every sticky bit, so
  // only the bits set after it tell whether a clear came late.
  //
  // After a fabric reset bits 8 and 3:0 are still set, and the clear of 7:4 is applied
  // whole or not at all. The request toggles at the second fabric edge after the issue,
  // and the reset takes effect at the third edge after the port falls. The clear is
  // certain when the request toggled three edges or more before that, and never comes
  // when the request could only have toggled at that edge or later. The bench master
  // drops the write as soon as the port falls, so HWDATA is set before the issue.
  task automatic resets_in_status_writes(input int which, input string clocks);
    string row;
    row = "";
    for (int offset = which == RESET_FABRIC ? -2 : 0; offset < 40; offset++) begin
      int resp;
      int read_resp;
      realtime write_end;
      realtime reset_time;
      logic [31:0] value;
      logic [3:0] markers;
      string what;
      what = $sformatf("STATUS write with %s after %0d cycles (%s)", reset_name(which), offset, clocks);
      status_set_all(what);
      @(negedge fabric_clk);
      ahb_hwdata = 32'h0000_00F0;
      if (offset < 0) begin
        reset_time = $realtime;
        start_resets(which);
        repeat (-offset) @(negedge fabric_clk);
      end
      issue_now = 1'b1;
      fork
        begin
          ahb_write(ADDR_STATUS, 32'h0000_00F0, resp);
          write_end = $realtime;
        end
        if (offset >= 0) begin
          repeat (offset) @(negedge fabric_clk);
          reset_time = $realtime;
          start_resets(which);
        end
      join
      wait (dsp_rst_n && fabric_rst_n);

      if (which == RESET_FABRIC) begin
        fabric_cycles(4);
        ahb_read(ADDR_STATUS, value, read_resp);
        markers = value[7:4];
        if (read_resp != RESP_OKAY || (value & 32'h10F) !== 32'h10F || (markers !== 4'h0 && markers !== 4'hF))
          fail($sformatf("%s: STATUS read %s %08h, expected bits 8 and 3:0 set and bits 7:4 alike", what,
                         resp_name(read_resp), value));
        else if (offset >= 2 && markers !== 4'h0)
          fail($sformatf("%s: the request toggled %0d edges before the reset, but the clear was lost", what,
                         offset + 1));
        else if (offset <= -1 && markers !== 4'hF)
          fail($sformatf("%s: the reset came before the request, but bits 7:4 were cleared", what));
        if (resp != RESP_OKAY && resp != RESP_ABORTED)
          fail($sformatf("%s: %s", what, resp_name(resp)));
        else if (resp == RESP_OKAY && markers !== 4'h0)
          fail($sformatf("%s: OKAY, but bits 7:4 read %h", what, markers));
        row = {row, markers === 4'h0 ? (resp == RESP_OKAY ? "O" : "c") : "k"};
      end else begin
        if (resp != RESP_OKAY && resp != RESP_ERROR && !(which == RESET_BOTH && resp == RESP_ABORTED))
          fail($sformatf("%s: %s", what, resp_name(resp)));
        row = {row, resp == RESP_OKAY ? "O" : resp == RESP_ERROR ? "E" : resp == RESP_ABORTED ? "A" : "?"};
        wait_dsp_domain(1'b0, 64, what);
        status_after_reset(what);
      end
      if (write_end < reset_time)
        break;
    end
    $display("note: STATUS writes with %s from %0d cycles on (%s): %s", reset_name(which),
             which == RESET_FABRIC ? -2 : 0, clocks, row);
  endtask

  // A STATUS write issued as the resets end. With the dsp reset alone its address phase
  // is in the fabric cycle in which dsp_rst_n rises, so it ends with ERROR and sends
  // nothing. As both end it may also find the dsp domain out of reset.
  task automatic status_write_as_resets_end(input int which, input string clocks);
    int resp;
    string what;
    what = $sformatf("STATUS write as %s %s (%s)", reset_name(which), which == RESET_BOTH ? "end" : "ends", clocks);
    status_set_all(what);
    @(negedge fabric_clk);
    start_resets(which);
    wait (dsp_rst_n && fabric_rst_n);
    issue_now = 1'b1;
    ahb_write(ADDR_STATUS, 32'h0000_01FF, resp);
    if (resp != RESP_ERROR && (which == RESET_DSP || resp != RESP_OKAY))
      fail($sformatf("%s: %s", what, resp_name(resp)));
    wait_dsp_domain(1'b0, 64, what);
    status_after_reset(what);
  endtask

  // A STATUS write issued as a fabric reset ends waits in its address phase until the
  // third edge after the release, then clears its bit.
  task automatic status_write_as_fabric_reset_ends();
    for (int delay = 0; delay < 4; delay++) begin
      int held;
      string what;
      held = delay < 3 ? 3 - delay : 0;
      what = $sformatf("STATUS write %0d cycles after a fabric reset", delay);
      status_set_all(what);
      @(negedge fabric_clk);
      start_fabric_reset(FABRIC_RESET_MIN);
      wait (fabric_rst_n);
      repeat (delay) @(negedge fabric_clk);
      issue_now = 1'b1;
      transfer_clear();
      transfer_write_word(ADDR_STATUS, 32'h0000_0100);
      ahb_execute();
      if (transfer_resp[0] != RESP_OKAY || transfer_address_waits[0] != held || transfer_waits[0] < 1)
        fail($sformatf("%s: %s after %0d wait states, address phase held %0d cycles, expected %0d", what,
                       resp_name(transfer_resp[0]), transfer_waits[0], transfer_address_waits[0], held));
      check_read(ADDR_STATUS, 32'h0FF, STICKY, what);
    end
  endtask

  task automatic run_status();
    int resp;
    logic [31:0] value;

    status_register();
    status_lone_words();

    // set wins, for bits 7:4 (markers on idle words), 8 (a word on sc1 to sc3 alone) and
    // 3:0 (a burst of 65 words that ends on a pilot)
    commit_all_on("set wins");
    for (int kind = 0; kind < 3; kind++)
      case (kind)
        0: status_set_wins("markers on an idle word", 32'h0F0, 4'b0000, 4'hF, 1, -8, 24);
        1: status_set_wins("valid mismatch", 32'h100, 4'b1110, 4'b0000, 1, -8, 24);
        default: status_set_wins("extrapolated", 32'h00F, 4'hF, 4'hF, 65, -80, -48);
      endcase

    // a STATUS write while the fabric sees the dsp domain in reset
    status_set_all("STATUS write in a dsp reset");
    start_dsp_reset(200);
    wait_dsp_domain(1'b1, 8, "STATUS write in a dsp reset");
    check_error(1'b1, ADDR_STATUS, 3'd2, 1'b0, "STATUS write in a dsp reset");
    wait (dsp_rst_n);
    wait_dsp_domain(1'b0, 64, "STATUS write in a dsp reset");
    status_after_reset("STATUS write in a dsp reset");

    // a STATUS read cut off by a fabric reset loses nothing
    status_set_all("STATUS read cut off");
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_read(ADDR_STATUS, value, resp);
        begin
          repeat (offset) @(negedge fabric_clk);
          start_fabric_reset(FABRIC_RESET_MIN);
        end
      join
      wait (fabric_rst_n);
      fabric_cycles(4);
      check_read(ADDR_STATUS, STICKY, STICKY, $sformatf("STATUS read cut off by a fabric reset after %0d cycles",
                                                        offset));
    end

    // Each reset alone and both together in each cycle of a clear, and a write as each
    // ends. The second pass starts from a random state and stretches the dsp period for
    // the dsp reset alone.
    status_write_as_fabric_reset_ends();
    for (int pass = 0; pass < 2; pass++) begin
      string clocks;
      clocks = "nominal clocks";
      if (pass == 1) begin
        random_start();
        wait_dsp_domain(1'b0, 64, "after the random start");
      end
      for (int which = RESET_DSP; which <= RESET_BOTH; which++) begin
        if (pass == 1 && which == RESET_DSP) begin
          dsp_period_ns = 2.2 * period_ns;
          clocks = "dsp_clk at 2.2 times";
        end
        resets_in_status_writes(which, clocks);
        if (which != RESET_FABRIC)
          status_write_as_resets_end(which, clocks);
        dsp_period_ns = period_ns;
        clocks = "nominal clocks";
      end
    end
  endtask

  // Protocol run

  logic [31:0] pilot_words [256];
  bit pilot_known [256] = '{default: 1'b0};
  logic [3:0] committed_mask = '0;

  // dsp reset: dsp-side accesses answer ERROR, fabric-side ones go on, then the first
  // access as it ends, COMMIT bit 0 after it and a commit behind the resend
  task automatic dsp_reset_accesses(input int stream_settle);
    int resp;
    logic [31:0] data;
    realtime release_time;
    @(negedge fabric_clk);
    start_dsp_reset(200);
    wait_dsp_domain(1'b1, 8, "dsp reset seen by the fabric side");
    check_error(1'b0, ADDR_STATUS, 3'd2, 1'b0, "STATUS read in dsp reset");
    check_error(1'b1, ADDR_STATUS, 3'd2, 1'b0, "STATUS write in dsp reset");
    check_error(1'b0, ADDR_THETA, 3'd2, 1'b0, "THETA read in dsp reset");
    check_error(1'b0, ADDR_PILOT, 3'd2, 1'b0, "pilot read in dsp reset");
    check_error(1'b1, ADDR_PILOT + 12'h07C, 3'd2, 1'b0, "pilot write in dsp reset");
    pilot_known[31] = 1'b0;
    check_error(1'b1, ADDR_COMMIT, 3'd2, 1'b0, "commit in dsp reset");
    check_timed_write(ADDR_COMMIT, 32'h0, 1, "COMMIT of 0 in dsp reset");
    check_read(ADDR_ID, ID_VALUE, '1, "ID in dsp reset");
    check_read(ADDR_CONFIG, CONFIG_ALL_ON, '1, "CONFIG in dsp reset");
    check_read(ADDR_COMMIT, 32'h1, 32'h1, "COMMIT in dsp reset");

    // first cycle after the dsp reset ends
    wait (dsp_rst_n);
    issue_now = 1'b1;
    ahb_read(ADDR_STATUS, data, resp);
    if (resp != RESP_OKAY && resp != RESP_ERROR)
      fail($sformatf("STATUS read as the dsp reset ends: %s", resp_name(resp)));
    wait_dsp_domain(1'b0, 64, "end of dsp reset");

    // COMMIT bit 0 falls within 3 dsp_clk and 3 fabric_clk cycles of the
    // release. A read ends one fabric cycle after it samples the bit.
    start_dsp_reset(DSP_RESET_MIN);
    wait (dsp_rst_n);
    release_time = $realtime;
    do begin
      ahb_read(ADDR_COMMIT, data, resp);
      if (data[0] === 1'b1 && $realtime - release_time > 3.0 * dsp_period_ns + 4.0 * fabric_period_ns) begin
        fail($sformatf("COMMIT bit 0 still 1 at %0.3f ns after the dsp reset ended", $realtime - release_time));
        break;
      end
    end while (data[0] !== 1'b0 && resp == RESP_OKAY);
    check_read(ADDR_STATUS, 32'h0, 32'h0, "STATUS as soon as COMMIT reads 0");
    stream_window(committed_mask, stream_settle, 128);

    // a COMMIT as soon as COMMIT reads 0 waits for the resend, then takes the next epoch
    start_dsp_reset(DSP_RESET_MIN);
    wait (dsp_rst_n);
    wait_dsp_domain(1'b0, 64, "before a commit behind the resend");
    check_write(ADDR_COMMIT, 32'h1, "commit behind the resend");
    check_read(ADDR_EPOCH, 32'h2, '1, "EPOCH after the resend and a commit");
    stream_window(committed_mask, stream_settle, 96);
  endtask

  // dsp reset at its minimum length in each cycle of a commit
  task automatic dsp_resets_in_commits(input int stream_settle);
    int resp;
    logic [3:0] new_mask;
    for (int offset = 0; offset < 8; offset++) begin
      new_mask = committed_mask ^ 4'b1000;
      check_write(ADDR_CONFIG, {CONFIG_ALL_ON[31:8], new_mask, CONFIG_ALL_ON[3:0]}, "commit under dsp reset");
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_COMMIT, 32'h1, resp);
        begin
          repeat (offset) @(negedge fabric_clk);
          start_dsp_reset(DSP_RESET_MIN);
        end
      join
      if (resp == RESP_OKAY)
        committed_mask = new_mask;
      else if (resp != RESP_ERROR)
        fail($sformatf("commit with dsp reset after %0d cycles: %s", offset, resp_name(resp)));
      wait (dsp_rst_n);
      wait_dsp_domain(1'b0, 64, "end of dsp reset in a commit");
      stream_window(committed_mask, stream_settle, 96);
    end
  endtask

  // dsp reset at its minimum length in each cycle of a pilot access
  task automatic dsp_resets_in_pilot_accesses();
    int resp;
    logic [31:0] data;
    for (int offset = 0; offset < 16; offset++) begin
      int word;
      logic [31:0] value;
      word = 16 + offset;
      value = $urandom;
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        if (offset % 2 == 0)
          ahb_write(ADDR_PILOT + 4 * word, value, resp);
        else
          ahb_read(ADDR_PILOT + 4 * word, data, resp);
        begin
          repeat (offset / 2) @(negedge fabric_clk);
          start_dsp_reset(DSP_RESET_MIN);
        end
      join
      if (resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("pilot access with dsp reset after %0d cycles: %s", offset / 2, resp_name(resp)));
      else if (offset % 2 == 0) begin
        pilot_known[word] = resp == RESP_OKAY;
        pilot_words[word] = value;
      end else if (resp == RESP_OKAY && pilot_known[word] && data !== pilot_words[word])
        fail($sformatf("pilot read with dsp reset after %0d cycles gave %08h, expected %08h", offset / 2, data,
                       pilot_words[word]));
      wait (dsp_rst_n);
      wait_dsp_domain(1'b0, 64, "end of dsp reset in a pilot access");
    end
    for (int i = 0; i < 32; i++)
      if (pilot_known[i])
        check_read(ADDR_PILOT + 4 * i, pilot_words[i], '1, "pilot word after dsp resets");
    check_write(ADDR_PILOT + 12'h07C, 32'h0F0F_F0F0, "pilot rewrite");
    check_read(ADDR_PILOT + 12'h07C, 32'h0F0F_F0F0, '1, "pilot rewrite");
  endtask

  task automatic run_protocol();
    int resp;
    int waits;
    logic [31:0] data;
    logic [31:0] epoch;
    logic [31:0] held;
    int stream_settle;

    watchdog_limit = 200000;
    stream_settle = LATENCY + 2 * marker_period + 64;
    power_on_reset();
    wait_dsp_domain(1'b0, 64, "after reset");

    // values after reset
    ahb_single(1'b0, ADDR_ID, 3'd2, '0, resp, data, waits);
    if (resp != RESP_OKAY || data !== ID_VALUE || waits != 0)
      fail($sformatf("ID: %s %08h after %0d wait states", resp_name(resp), data, waits));
    check_read(ADDR_CONFIG, CONFIG_RESET, '1, "CONFIG after reset");
    check_read(ADDR_COMMIT, 32'h0, '1, "COMMIT after reset");
    check_read(ADDR_STATUS, 32'h0, '1, "STATUS after reset");
    check_read(ADDR_THETA, 32'h0, 32'hFF00_0000, "THETA after reset");
    check_read(ADDR_EPOCH, 32'h0, 32'hFFFF_FFFC, "EPOCH after reset");

    // CONFIG read-back
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      value = $urandom & CONFIG_FIELDS;
      check_write(ADDR_CONFIG, value, "CONFIG read-back");
      ahb_single(1'b0, ADDR_CONFIG, 3'd2, '0, resp, data, waits);
      if (resp != RESP_OKAY || (data & CONFIG_FIELDS) !== value || waits != 0)
        fail($sformatf("CONFIG read-back: wrote %08h, read %s %08h after %0d wait states", value,
                       resp_name(resp), data, waits));
    end
    check_write(ADDR_CONFIG, 32'hFFFF_FFFF, "CONFIG all ones");
    check_read(ADDR_CONFIG, CONFIG_FIELDS, '1, "CONFIG all ones");
    check_write(ADDR_CONFIG, 32'h0, "CONFIG zero");
    check_read(ADDR_CONFIG, 32'h0, CONFIG_FIELDS, "CONFIG zero");

    // read-only registers answer at once, a COMMIT of 0 after one wait state, and a
    // STATUS write takes the handshake
    ahb_read(ADDR_EPOCH, epoch, resp);
    check_timed_write(ADDR_ID, 32'h1234_5678, 0, "ID write");
    check_dsp_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write");
    check_read(ADDR_STATUS, 32'h0, '1, "STATUS after a write");
    check_timed_write(ADDR_THETA, 32'h00FF_FFFF, 0, "THETA write");
    check_timed_write(ADDR_EPOCH, 32'h0000_0003, 0, "EPOCH write");
    check_timed_write(ADDR_COMMIT, 32'hFFFF_FFFE, 1, "COMMIT write of 0");
    check_timed_write(ADDR_COMMIT, 32'h0, 1, "COMMIT write of 0");
    check_read(ADDR_ID, ID_VALUE, '1, "ID after a write");
    check_read(ADDR_EPOCH, epoch, '1, "EPOCH after writes");
    check_read(ADDR_COMMIT, 32'h0, '1, "COMMIT after writes");

    // COMMIT of 0 between back-to-back transfers
    transfer_clear();
    transfer_write_word(ADDR_COMMIT, 32'h0000_0002);
    transfer_read(ADDR_CONFIG);
    transfer_write_word(ADDR_COMMIT, 32'hFFFF_FFFE);
    transfer_write_word(ADDR_COMMIT, 32'h0);
    transfer_read(ADDR_EPOCH);
    ahb_execute();
    for (int i = 0; i < transfer_count; i++)
      if (transfer_resp[i] != RESP_OKAY || transfer_waits[i] != (transfer_write[i] ? 1 : 0))
        fail($sformatf("COMMIT of 0 in a list, entry %0d: %s after %0d wait states", i, resp_name(transfer_resp[i]),
                       transfer_waits[i]));
    if (transfer_rdata[1] !== 32'h0 || transfer_rdata[4] !== epoch)
      fail($sformatf("COMMIT of 0 in a list: CONFIG %08h, EPOCH %08h, expected 0 and %08h", transfer_rdata[1],
                     transfer_rdata[4], epoch));

    // sizes other than a word
    held = 32'h0013_2151;
    check_write(ADDR_CONFIG, held, "size errors");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        check_error(1'b1, ADDR_CONFIG, size, 1'b1, "write of another size");
        check_error(1'b0, ADDR_ID, size, 1'b1, "read of another size");
      end
    check_error(1'b1, ADDR_COMMIT, 3'd0, 1'b1, "byte commit");
    check_error(1'b1, ADDR_PILOT, 3'd1, 1'b1, "halfword pilot write");
    check_read(ADDR_CONFIG, held, '1, "CONFIG after size errors");

    // undefined addresses
    check_error(1'b0, 12'h018, 3'd2, 1'b1, "undefined address");
    check_error(1'b1, 12'h018, 3'd2, 1'b1, "undefined address");
    check_error(1'b0, 12'h01C, 3'd2, 1'b1, "undefined address");
    check_error(1'b1, 12'h100, 3'd2, 1'b1, "undefined address");
    check_error(1'b0, 12'h200, 3'd2, 1'b1, "undefined address");
    check_error(1'b1, 12'h3FC, 3'd2, 1'b1, "undefined address");
    check_error(1'b0, 12'h3FC, 3'd2, 1'b1, "undefined address");
    check_error(1'b0, 12'h001, 3'd2, 1'b1, "unaligned address");
    check_error(1'b1, 12'h006, 3'd2, 1'b1, "unaligned address");
    check_error(1'b0, 12'h403, 3'd2, 1'b1, "unaligned address");
    check_read(ADDR_CONFIG, held, '1, "CONFIG after undefined addresses");

    // back-to-back transfers
    transfer_clear();
    transfer_write_word(ADDR_CONFIG, 32'h0001_1071);
    transfer_read(ADDR_CONFIG);
    transfer_write_word(ADDR_CONFIG, 32'h0020_0E21);
    transfer_read(ADDR_CONFIG);
    transfer_read(ADDR_ID);
    transfer_read(ADDR_EPOCH);
    transfer_read(ADDR_COMMIT);
    transfer_add(1'b1, TRANS_SEQ, 1'b0, 3'd2, ADDR_CONFIG, '0, 0);
    transfer_write_word(ADDR_CONFIG, 32'h0003_2161);
    transfer_add(1'b1, TRANS_SEQ, 1'b0, 3'd2, ADDR_CONFIG, '0, 0);
    ahb_execute();
    for (int i = 0; i < transfer_count; i++)
      if (transfer_resp[i] != RESP_OKAY || transfer_waits[i] != 0)
        fail($sformatf("back-to-back transfer %0d: %s after %0d wait states", i, resp_name(transfer_resp[i]),
                       transfer_waits[i]));
    if (transfer_rdata[1] !== 32'h0001_1071 || transfer_rdata[3] !== 32'h0020_0E21 || transfer_rdata[4] !== ID_VALUE
        || transfer_rdata[6] !== 32'h0 || transfer_rdata[7] !== 32'h0020_0E21 || transfer_rdata[9] !== 32'h0003_2161)
      fail($sformatf("back-to-back reads gave %08h %08h %08h %08h %08h %08h", transfer_rdata[1], transfer_rdata[3],
                     transfer_rdata[4],
                     transfer_rdata[6], transfer_rdata[7], transfer_rdata[9]));

    // an ERROR inside a list, which the master continues
    transfer_clear();
    transfer_read(ADDR_ID);
    transfer_read(12'h018);
    transfer_write_word(ADDR_CONFIG, 32'h0005_0031);
    transfer_read(ADDR_CONFIG);
    transfer_add(1'b1, TRANS_NONSEQ, 1'b1, 3'd1, ADDR_CONFIG, 32'h0, 0);
    transfer_read(ADDR_CONFIG);
    ahb_execute();
    if (transfer_resp[0] != RESP_OKAY || transfer_resp[1] != RESP_ERROR || transfer_resp[2] != RESP_OKAY
        || transfer_resp[3] != RESP_OKAY || transfer_resp[4] != RESP_ERROR || transfer_resp[5] != RESP_OKAY)
      fail($sformatf("list with errors: responses %s %s %s %s %s %s", resp_name(transfer_resp[0]),
                     resp_name(transfer_resp[1]), resp_name(transfer_resp[2]), resp_name(transfer_resp[3]),
                     resp_name(transfer_resp[4]), resp_name(transfer_resp[5])));
    if (transfer_rdata[0] !== ID_VALUE || transfer_rdata[3] !== 32'h0005_0031 || transfer_rdata[5] !== 32'h0005_0031)
      fail($sformatf("list with errors: reads gave %08h %08h %08h", transfer_rdata[0], transfer_rdata[3],
                     transfer_rdata[5]));

    // an ERROR on which the master drops the rest
    transfer_clear();
    transfer_cancel_on_error = 1'b1;
    transfer_read(12'h01C);
    transfer_write_word(ADDR_CONFIG, 32'h0000_0000);
    transfer_read(ADDR_CONFIG);
    ahb_execute();
    if (transfer_resp[0] != RESP_ERROR)
      fail($sformatf("cancelled list: first response %s", resp_name(transfer_resp[0])));
    check_read(ADDR_CONFIG, 32'h0005_0031, '1, "CONFIG after a cancelled write");
    if (transfer_resp[1] != RESP_CANCELLED || transfer_resp[2] != RESP_CANCELLED)
      fail("cancelled list: the master did not drop the rest");

    // IDLE and BUSY transfers, and a transfer to another slave
    transfer_clear();
    transfer_add(1'b1, TRANS_IDLE, 1'b1, 3'd2, ADDR_CONFIG, 32'h0000_0000, 0);
    transfer_add(1'b1, TRANS_BUSY, 1'b1, 3'd2, ADDR_CONFIG, 32'h0000_0000, 0);
    transfer_add(1'b1, TRANS_IDLE, 1'b1, 3'd0, 12'h018, 32'h0000_0000, 0);
    transfer_add(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CONFIG, 32'h0000_0000, 0);
    transfer_add(1'b0, TRANS_NONSEQ, 1'b1, 3'd0, 12'h018, 32'h0000_0000, 2);
    transfer_read(ADDR_CONFIG);
    transfer_add(1'b1, TRANS_IDLE, 1'b0, 3'd2, ADDR_STATUS, 32'h0, 0);
    ahb_execute();
    for (int i = 0; i < transfer_count; i++)
      if (transfer_resp[i] != RESP_OKAY || (transfer_sel[i] && transfer_waits[i] != 0))
        fail($sformatf("IDLE list entry %0d: %s after %0d wait states", i, resp_name(transfer_resp[i]),
                       transfer_waits[i]));
    if (transfer_rdata[5] !== 32'h0005_0031)
      fail($sformatf("CONFIG changed by IDLE, BUSY or unselected transfers: %08h", transfer_rdata[5]));

    // a commit whose address phase waits on another slave's HREADY is taken once
    ahb_read(ADDR_EPOCH, epoch, resp);
    transfer_clear();
    transfer_add(1'b0, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_ID, 32'h0, 3);
    transfer_write_word(ADDR_COMMIT, 32'h1);
    ahb_execute();
    if (transfer_resp[1] != RESP_OKAY)
      fail($sformatf("commit behind another slave's wait states: %s", resp_name(transfer_resp[1])));
    check_read(ADDR_EPOCH, epoch + 1, 32'h3, "EPOCH after one commit");
    check_write(ADDR_COMMIT, 32'h1, "second commit");
    check_read(ADDR_EPOCH, epoch + 2, 32'h3, "EPOCH after two commits");

    // pilot window
    foreach (pilot_words[i]) begin
      pilot_words[i] = $urandom;
      pilot_known[i] = 1'b1;
      check_write(ADDR_PILOT + 4 * i, pilot_words[i], "pilot write");
    end
    check_write(ADDR_PILOT + 12'h3FC, 32'hC3A5_5A3C, "last pilot word");
    for (int i = 0; i < 32; i++)
      check_read(ADDR_PILOT + 4 * i, pilot_words[i], '1, "pilot read-back");
    check_read(ADDR_PILOT + 12'h3FC, 32'hC3A5_5A3C, '1, "last pilot word");
    transfer_clear();
    transfer_write_word(ADDR_PILOT + 12'h014, 32'h8765_4321);
    transfer_read(ADDR_PILOT + 12'h014);
    transfer_read(ADDR_ID);
    transfer_read(ADDR_PILOT + 12'h3FC);
    ahb_execute();
    pilot_words[5] = 32'h8765_4321;
    if (transfer_resp[0] != RESP_OKAY || transfer_resp[1] != RESP_OKAY || transfer_resp[2] != RESP_OKAY
        || transfer_resp[3] != RESP_OKAY
        || transfer_rdata[1] !== 32'h8765_4321 || transfer_rdata[2] !== ID_VALUE || transfer_rdata[3] !== 32'hC3A5_5A3C)
      fail($sformatf("back-to-back pilot write and reads: %s %s %08h %08h %08h", resp_name(transfer_resp[0]),
                     resp_name(transfer_resp[1]), transfer_rdata[1], transfer_rdata[2], transfer_rdata[3]));

    // traffic with every subcarrier on
    check_write(ADDR_CONFIG, CONFIG_ALL_ON, "traffic");
    check_write(ADDR_COMMIT, 32'h1, "traffic");
    committed_mask = 4'hF;
    traffic_on = 1'b1;
    stream_window(committed_mask, stream_settle, 200);
    check_read(ADDR_STATUS, 32'h0, 32'hFFFF_FC00, "STATUS in traffic");
    check_read(ADDR_THETA, 32'h0, 32'hFF00_0000, "THETA in traffic");

    // CONFIG written in the data phase of a COMMIT waits for the next commit
    transfer_clear();
    transfer_write_word(ADDR_COMMIT, 32'h1);
    transfer_write_word(ADDR_CONFIG, {CONFIG_ALL_ON[31:8], 4'b0110, CONFIG_ALL_ON[3:0]});
    transfer_read(ADDR_CONFIG);
    ahb_execute();
    if (transfer_resp[0] != RESP_OKAY || transfer_resp[1] != RESP_OKAY
        || transfer_rdata[2] !== {CONFIG_ALL_ON[31:8], 4'b0110, CONFIG_ALL_ON[3:0]})
      fail($sformatf("COMMIT then CONFIG: %s %s %08h", resp_name(transfer_resp[0]), resp_name(transfer_resp[1]),
                     transfer_rdata[2]));
    stream_window(committed_mask, stream_settle, 96);
    check_write(ADDR_COMMIT, 32'h1, "commit of mask 0110");
    committed_mask = 4'b0110;
    stream_window(committed_mask, stream_settle, 96);
    check_write(ADDR_CONFIG, CONFIG_ALL_ON, "traffic");
    check_write(ADDR_COMMIT, 32'h1, "traffic");
    committed_mask = 4'hF;
    stream_window(committed_mask, stream_settle, 96);

    dsp_reset_accesses(stream_settle);

    // dsp reset at its minimum length in each cycle of a commit and of a pilot access
    dsp_resets_in_commits(stream_settle);
    dsp_resets_in_pilot_accesses();

    // fabric reset alone in each cycle of a commit, at the nominal clocks and
    // with dsp_clk slower than fabric_clk
    fabric_resets_in_commits(stream_settle);
    dsp_period_ns = 2.2 * period_ns;
    fabric_resets_in_commits(stream_settle);
    dsp_period_ns = period_ns;

    // both resets together at the minimum length
    @(negedge fabric_clk);
    start_fabric_reset(FABRIC_RESET_MIN);
    start_dsp_reset(2 * FABRIC_RESET_MIN);
    wait (dsp_rst_n && fabric_rst_n);
    issue_now = 1'b1;
    ahb_read(ADDR_COMMIT, data, resp);
    if (resp != RESP_OKAY || data[31:1] !== '0)
      fail($sformatf("COMMIT read as both resets end: %s %08h", resp_name(resp), data));
    wait_dsp_domain(1'b0, 64, "after both resets");
    check_read(ADDR_CONFIG, CONFIG_RESET, '1, "CONFIG after both resets");
    stream_window(4'h0, stream_settle, 128);
    check_write(ADDR_CONFIG, {CONFIG_ALL_ON[31:8], 4'b0101, CONFIG_ALL_ON[3:0]}, "after both resets");
    check_write(ADDR_COMMIT, 32'h1, "after both resets");
    stream_window(4'b0101, stream_settle, 128);

    traffic_on = 1'b0;
    dsp_cycles(LATENCY + 8);
    run_status();
    check_read(ADDR_ID, ID_VALUE, '1, "ID at the end");
    $display("FIGURE cycles %0d", edge_count);
    if (free_fabric_ns > 0.0)
      run_crossings();
  endtask

  // Every pilot word written and read back in traffic, then lists in which a read
  // follows the write of the same word
  task automatic pilot_window_in_traffic();
    for (int i = 0; i < 256; i++) begin
      pilot_words[i] = $urandom;
      pilot_known[i] = 1'b1;
      check_write(ADDR_PILOT + 12'(4 * i), pilot_words[i], "pilot write in traffic");
    end
    for (int i = 0; i < 256; i++)
      check_read(ADDR_PILOT + 12'(4 * i), pilot_words[i], '1, "pilot read-back in traffic");
    for (int i = 0; i < 16; i++) begin
      int word;
      word = $urandom % 256;
      pilot_words[word] = $urandom;
      transfer_clear();
      transfer_read(ADDR_PILOT + 12'(4 * word));
      transfer_write_word(ADDR_PILOT + 12'(4 * word), pilot_words[word]);
      transfer_read(ADDR_PILOT + 12'(4 * word));
      transfer_read(ADDR_PILOT + 12'(4 * ((word + 1) % 256)));
      ahb_execute();
      if (transfer_resp[0] != RESP_OKAY || transfer_resp[1] != RESP_OKAY || transfer_resp[2] != RESP_OKAY
          || transfer_resp[3] != RESP_OKAY || transfer_rdata[2] !== pilot_words[word]
          || transfer_rdata[3] !== pilot_words[(word + 1) % 256])
        fail($sformatf("pilot word %0d written between reads: %s %s %s, read %08h %08h, expected %08h %08h", word,
                       resp_name(transfer_resp[0]), resp_name(transfer_resp[1]), resp_name(transfer_resp[2]),
                       transfer_rdata[2], transfer_rdata[3], pilot_words[word], pilot_words[(word + 1) % 256]));
    end
  endtask

  // The minimum fabric reset in each fabric cycle of a pilot write, which is carried out
  // whole or not at all
  task automatic fabric_resets_in_pilot_writes();
    for (int offset = 0; offset < 12; offset++) begin
      int resp;
      logic [31:0] data;
      logic [31:0] value;
      value = ~pilot_words[offset];
      @(negedge fabric_clk);
      issue_now = 1'b1;
      fork
        ahb_write(ADDR_PILOT + 12'(4 * offset), value, resp);
        begin
          repeat (offset) @(negedge fabric_clk);
          start_fabric_reset(FABRIC_RESET_MIN);
        end
      join
      wait (fabric_rst_n);
      fabric_cycles(4);
      ahb_read(ADDR_PILOT + 12'(4 * offset), data, resp);
      if (resp != RESP_OKAY || data !== value && data !== pilot_words[offset])
        fail($sformatf("pilot write with a fabric reset %0d fabric cycles in: read %s %08h, expected %08h or %08h",
                       offset, resp_name(resp), data, value, pilot_words[offset]));
      pilot_words[offset] = data;
    end
    for (int i = 0; i < 12; i++)
      check_read(ADDR_PILOT + 12'(4 * i), pilot_words[i], '1, "pilot word after the fabric resets");
  endtask

  // The register crossings again with fabric_clk at its own period: the pilot window,
  // each reset in each cycle of a commit, a pilot access and a STATUS write, the STATUS
  // register's rules and set wins. The dsp period stays nominal.
  task automatic run_crossings();
    int stream_settle;
    string clocks;
    clocks = $sformatf("fabric_clk at %0.3f ns", free_fabric_ns);
    $display("crossings follow in the same run with %s", clocks);
    free_fabric_clock();
    watchdog_limit = edge_count + 400000;
    stream_settle = LATENCY + 2 * marker_period + 64;

    commit_all_on("crossings");
    committed_mask = 4'hF;
    traffic_on = 1'b1;
    stream_window(committed_mask, stream_settle, 200);
    pilot_window_in_traffic();
    dsp_reset_accesses(stream_settle);
    dsp_resets_in_commits(stream_settle);
    dsp_resets_in_pilot_accesses();
    fabric_resets_in_commits(stream_settle);
    fabric_resets_in_pilot_writes();
    traffic_on = 1'b0;
    dsp_cycles(LATENCY + 8);

    status_register();
    commit_all_on("set wins");
    status_set_wins("markers on an idle word", 32'h0F0, 4'b0000, 4'hF, 1, -8, 24);
    status_set_wins("valid mismatch", 32'h100, 4'b1110, 4'b0000, 1, -8, 24);
    status_set_wins("extrapolated", 32'h00F, 4'hF, 4'hF, 65, -80, -48);
    status_write_as_fabric_reset_ends();
    for (int which = RESET_DSP; which <= RESET_BOTH; which++) begin
      resets_in_status_writes(which, clocks);
      if (which != RESET_FABRIC)
        status_write_as_resets_end(which, clocks);
    end
    check_read(ADDR_ID, ID_VALUE, '1, "ID at the end");
  endtask

  // Verdict

  task automatic report_verdict();
    int failures;
    if (fabric_periods_checked == 0)
      fail("clock check: no fabric_clk period was checked at the nominal dsp period");
    if (fabric_free) begin
      if (free_periods_checked == 0 || free_period_sum_ps - free_periods_checked * fabric_period_ps > 1
          || free_periods_checked * fabric_period_ps - free_period_sum_ps > 1)
        fail($sformatf("clock check: %0d fabric_clk periods took %0d ps, expected %0d each", free_periods_checked,
                       free_period_sum_ps, fabric_period_ps));
      if (phase_bins_hit !== '1)
        fail($sformatf("clock check: fabric_clk rose in only %0d of %0d twentieths of the dsp period (%b)",
                       $countones(phase_bins_hit), PHASE_BINS, phase_bins_hit));
      $display("clocks: dsp_clk %0d ps, fabric_clk %0d ps, %0d fabric periods of two dsp periods, then fabric_clk %0d ps for %0d periods, rising in %0d of %0d twentieths of the dsp period, %0d edges, the closest %0d ps from the other clock",
               period_ps, 2 * period_ps, fabric_periods_checked, fabric_period_ps, free_periods_checked,
               $countones(phase_bins_hit), PHASE_BINS, clock_edges_checked, closest_edges_ps);
    end else begin
      $display("clocks: dsp_clk %0d ps, fabric_clk %0d ps, %0d fabric periods of two dsp periods, %0d edges, the closest %0d ps from the other clock (at least %0d)",
               period_ps, 2 * period_ps, fabric_periods_checked, clock_edges_checked, closest_edges_ps,
               edge_margin_ps());
    end
    failures = error_count + mismatch_count + monitor_errors;

    // latency of the first frame marker on each subcarrier
    for (int s = 0; s < 4; s++)
      if (first_marker_latency[s] >= 0) begin
        $display("sc%0d first marker latency %0d cycles", s, first_marker_latency[s]);
        if (first_marker_latency[s] != LATENCY) begin
          $display("ERROR: sc%0d latency %0d, expected %0d", s, first_marker_latency[s], LATENCY);
          failures++;
        end
      end

    $display("test %s: %0d dsp cycles, %0d output mismatches, %0d check errors, %0d AHB protocol errors",
             test_name, edge_count, mismatch_count, error_count, monitor_errors);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d mismatches, %0d errors, %0d protocol errors", mismatch_count, error_count,
               monitor_errors);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_name = test_name;
    void'($value$plusargs("cases=%s", cases_folder));
    if ($value$plusargs("print_limit=%d", print_limit))
      $display("printing the first %0d errors", print_limit);
    if ($value$plusargs("fabric_period_ns=%f", free_fabric_ns) && free_fabric_ns <= 0.0)
      fail("fabric_period_ns must be positive");
    if ($value$plusargs("seed=%d", seed)) begin
      seed_given = 1'b1;
      void'($urandom(seed));
    end
    $display("test %s, dsp_clk period %0.3f ns", test_name, period_ns);

    if (test_name == "ahb_protocol") begin
      run_protocol();
    end else begin
      run_case();
      run_next_case();
      if (test_name == "ahb_pilot")
        commits_at_slow_dsp();
    end
    report_verdict();
  end

endmodule
