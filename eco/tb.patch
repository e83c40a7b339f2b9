diff -ruN a/tb/cpr_top_tb.sv b/tb/cpr_top_tb.sv
--- a/tb/cpr_top_tb.sv
+++ b/tb/cpr_top_tb.sv
@@ -25,6 +25,10 @@
   localparam logic [31:0] CONFIG_RESET = 32'h000F2000;
   localparam logic [31:0] CONFIG_FIELDS = 32'h003F3FF1;
   localparam logic [31:0] CONFIG_ALL_ON = 32'h000F20F1;
+  localparam logic [31:0] STICKY = 32'h0000_01FF;
+
+  // A read drives HWDATA to all ones, which the slave must ignore.
+  localparam logic [31:0] READ_HWDATA = 32'hFFFF_FFFF;
 
   localparam logic [1:0] TRANS_IDLE = 2'b00;
   localparam logic [1:0] TRANS_BUSY = 2'b01;
@@ -191,6 +195,7 @@
   int case_cycle = 0;
 
   string test_name = "";
+  string cases_folder = "tests/cases";
   int seed = 0;
   bit seed_given = 1'b0;
   int error_count = 0;
@@ -273,7 +278,7 @@
   endfunction
 
   function automatic void transfer_read(input logic [11:0] addr);
-    transfer_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, addr, '0, 0);
+    transfer_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, addr, READ_HWDATA, 0);
   endfunction
 
   function automatic void transfer_write_word(input logic [11:0] addr, input logic [31:0] data);
@@ -407,12 +412,33 @@
     end
   endtask
 
+  // Single transfers run in a process of their own. Verilator copies a task into every
+  // caller, and the master is large, so this keeps the bench's build short.
+  bit          single_request = 1'b0;
+  logic        single_write;
+  logic [11:0] single_addr;
+  logic [2:0]  single_size;
+  logic [31:0] single_wdata;
+
+  initial begin : single_transfers
+    forever begin
+      wait (single_request);
+      transfer_clear();
+      transfer_add(1'b1, TRANS_NONSEQ, single_write, single_size, single_addr, single_wdata, 0);
+      ahb_execute();
+      single_request = 1'b0;
+    end
+  end
+
   task automatic ahb_single(input logic write, input logic [11:0] addr, input logic [2:0] size,
                             input logic [31:0] wdata, output int resp, output logic [31:0] rdata,
                             output int waits);
-    transfer_clear();
-    transfer_add(1'b1, TRANS_NONSEQ, write, size, addr, wdata, 0);
-    ahb_execute();
+    single_write = write;
+    single_addr = addr;
+    single_size = size;
+    single_wdata = wdata;
+    single_request = 1'b1;
+    wait (!single_request);
     resp = transfer_resp[0];
     rdata = transfer_rdata[0];
     waits = transfer_waits[0];
@@ -426,7 +452,7 @@
 
   task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
     int waits;
-    ahb_single(1'b0, addr, 3'd2, '0, resp, data, waits);
+    ahb_single(1'b0, addr, 3'd2, READ_HWDATA, resp, data, waits);
   endtask
 
   task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input string what);
@@ -458,6 +484,17 @@
                      resp_name(resp), waits, expected_waits));
   endtask
 
+  // A dsp-side write waits for its handshake.
+  task automatic check_dsp_write(input logic [11:0] addr, input logic [31:0] data, input string what);
+    int resp;
+    int waits;
+    logic [31:0] unused;
+    ahb_single(1'b1, addr, 3'd2, data, resp, unused, waits);
+    if (resp != RESP_OKAY || waits < 1)
+      fail($sformatf("%s: write %03h %08h answered %s after %0d wait states, expected OKAY after the handshake",
+                     what, addr, data, resp_name(resp), waits));
+  endtask
+
   // fabric-side errors come as the bare two-cycle response
   task automatic check_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input bit no_wait, input string what);
@@ -707,7 +744,7 @@
 
   task automatic load_case(output bit ok);
     string folder;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {cases_folder, "/", test_name, "/"};
     ok = 1'b0;
     if (!file_exists({folder, "stim.hex"}) || !file_exists({folder, "expect.hex"})
         || !file_exists({folder, "ctrl.txt"})) begin
@@ -798,6 +835,22 @@
   bit traffic_on = 1'b0;
   int traffic_count = 0;
   int marker_period = 64;
+  logic [3:0] skip_valid = '0;
+
+  // With the traffic off, valid and random data are driven for dsp edges pulse_first to
+  // pulse_last, and frame with the first of them.
+  longint pulse_first = -1;
+  longint pulse_last = -1;
+  logic [3:0] pulse_valid = '0;
+  logic [3:0] pulse_frame = '0;
+
+  function automatic void schedule_pulse(input longint first, input longint last, input logic [3:0] valid,
+                                         input logic [3:0] frame);
+    pulse_first = first;
+    pulse_last = last;
+    pulse_valid = valid;
+    pulse_frame = frame;
+  endfunction
 
   function automatic void run_commands(input int cycle);
     while (command_next < command_count && command_cycle[command_next] <= cycle) begin
@@ -853,14 +906,18 @@
   endfunction
 
   // Random traffic: the same valid on every subcarrier, a marker every
-  // marker_period valid cycles, an idle cycle now and then.
+  // marker_period valid cycles, an idle cycle now and then. The subcarriers
+  // in skip_valid miss the next valid word.
   function automatic void drive_random();
     logic valid;
     valid = ($urandom % 16) != 0;
     eq_valid = {4{valid}};
     eq_frame = {4{valid && traffic_count % marker_period == 0}};
-    if (valid)
+    if (valid) begin
+      eq_valid = eq_valid & ~skip_valid;
+      skip_valid = '0;
       traffic_count++;
+    end
     for (int s = 0; s < 4; s++)
       eq_data[s] = {$urandom, $urandom};
   endfunction
@@ -877,6 +934,11 @@
       case_cycle++;
     end else if (traffic_on) begin
       drive_random();
+    end else if (edge_count >= pulse_first && edge_count <= pulse_last) begin
+      eq_valid = pulse_valid;
+      eq_frame = edge_count == pulse_first ? pulse_frame : '0;
+      for (int s = 0; s < 4; s++)
+        eq_data[s] = {$urandom, $urandom};
     end else begin
       eq_valid = '0;
       eq_frame = '0;
@@ -976,7 +1038,8 @@
   endtask
 
   // Bench-only run: AHB-Lite corner cases, resets against the register
-  // crossings, and the stream's valid and frame against the enable mask.
+  // crossings, the STATUS sticky bits, and the stream's valid and frame against
+  // the enable mask.
 
   task automatic stream_window(input logic [3:0] mask, input int settle, input int length);
     stream_check_on = 1'b0;
@@ -1041,6 +1104,420 @@
     stream_check_on = 1'b0;
   endtask
 
+  // STATUS
+  //
+  // With the traffic off no event occurs, so the sticky bits hold still between
+  // accesses unless the bench drives a stimulus.
+
+  localparam int STATUS_SETTLE = 200;
+
+  task automatic commit_all_on(input string what);
+    check_write(ADDR_CONFIG, CONFIG_ALL_ON, what);
+    check_write(ADDR_COMMIT, 32'h1, what);
+  endtask
+
+  // Early markers set bits 7:4, a word that sc2 misses sets bit 8, and stopping the
+  // traffic leaves the interval of the last pilot without a message, which sets 3:0.
+  task automatic status_set_all(input string what);
+    commit_all_on(what);
+    marker_period = 64;
+    traffic_on = 1'b1;
+    dsp_cycles(400);
+    skip_valid = 4'b0100;
+    dsp_cycles(100);
+    traffic_on = 1'b0;
+    dsp_cycles(STATUS_SETTLE);
+    check_read(ADDR_STATUS, STICKY, STICKY, {what, ": every sticky bit set"});
+  endtask
+
+  // A marker on an idle word sets the marker error bit of its subcarrier, enabled or not.
+  task automatic status_markers_on_idle(input logic [3:0] subcarriers);
+    schedule_pulse(edge_count + 2, edge_count + 2, 4'b0000, subcarriers);
+    dsp_cycles(40);
+  endtask
+
+  // A word on sc1 to sc3 alone sets the valid mismatch bit. The reference sc0 sends no
+  // pilot report, so no other event follows.
+  task automatic status_valid_mismatch();
+    schedule_pulse(edge_count + 2, edge_count + 2, 4'b1110, 4'b0000);
+    dsp_cycles(40);
+  endtask
+
+  // After a dsp reset every sticky bit reads 0, and bits that events set afterwards
+  // stay set until a write clears them.
+  task automatic status_after_reset(input string what);
+    check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": after the reset"});
+    status_markers_on_idle(4'hF);
+    check_read(ADDR_STATUS, 32'h0F0, STICKY, {what, ": events after the reset"});
+    check_read(ADDR_STATUS, 32'h0F0, STICKY, {what, ": read again"});
+    check_dsp_write(ADDR_STATUS, 32'h0000_00F0, what);
+    check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": cleared after the reset"});
+  endtask
+
+  task automatic status_register();
+    int resp;
+    logic [31:0] value;
+    logic [31:0] phase;
+    logic [31:0] expected;
+
+    status_set_all("STATUS");
+    ahb_read(ADDR_STATUS, value, resp);
+    phase = value & 32'h200;
+
+    // reads clear nothing, whatever HWDATA holds
+    transfer_clear();
+    transfer_read(ADDR_STATUS);
+    transfer_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_STATUS, $urandom, 0);
+    transfer_read(ADDR_THETA);
+    transfer_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_THETA, $urandom, 0);
+    transfer_read(ADDR_STATUS);
+    ahb_execute();
+    for (int i = 0; i < transfer_count; i++)
+      if (transfer_resp[i] != RESP_OKAY || (transfer_addr[i] == ADDR_STATUS && transfer_rdata[i] !== (STICKY | phase)))
+        fail($sformatf("STATUS and THETA reads, entry %0d: %s %08h, STATUS expected %08h", i,
+                       resp_name(transfer_resp[i]), transfer_rdata[i], STICKY | phase));
+
+    // a write of 0, or of bit 9 and the reserved bits, takes the handshake and clears nothing
+    check_dsp_write(ADDR_STATUS, 32'h0, "STATUS write of 0");
+    check_read(ADDR_STATUS, STICKY | phase, '1, "STATUS after a write of 0");
+    check_dsp_write(ADDR_STATUS, 32'hFFFF_FE00, "STATUS write of bits 31:9");
+    check_read(ADDR_STATUS, STICKY | phase, '1, "STATUS after a write of bits 31:9");
+
+    // one bit at a time, the odd ones with the reserved bits set
+    expected = STICKY;
+    for (int i = 0; i < 9; i++) begin
+      check_dsp_write(ADDR_STATUS, (32'h1 << i) | (i % 2 == 1 ? 32'hFFFF_FE00 : 32'h0), "STATUS write of one bit");
+      expected = expected & ~(32'h1 << i);
+      check_read(ADDR_STATUS, expected | phase, '1, $sformatf("STATUS after a write of bit %0d", i));
+    end
+
+    // back-to-back transfers take effect in bus order
+    status_set_all("STATUS in a list");
+    transfer_clear();
+    transfer_read(ADDR_STATUS);
+    transfer_write_word(ADDR_STATUS, 32'h0000_00F0);
+    transfer_read(ADDR_STATUS);
+    transfer_read(ADDR_THETA);
+    transfer_write_word(ADDR_STATUS, 32'h0000_010F);
+    transfer_read(ADDR_STATUS);
+    transfer_read(ADDR_ID);
+    ahb_execute();
+    for (int i = 0; i < transfer_count; i++)
+      if (transfer_resp[i] != RESP_OKAY || (transfer_write[i] && transfer_waits[i] < 1))
+        fail($sformatf("STATUS list entry %0d: %s after %0d wait states", i, resp_name(transfer_resp[i]),
+                       transfer_waits[i]));
+    if ((transfer_rdata[0] & STICKY) !== STICKY || (transfer_rdata[2] & STICKY) !== 32'h10F
+        || (transfer_rdata[5] & STICKY) !== 32'h0 || transfer_rdata[6] !== ID_VALUE)
+      fail($sformatf("STATUS list: reads gave %08h %08h %08h %08h, expected 1FF 10F 0 under mask 1FF and the ID",
+                     transfer_rdata[0], transfer_rdata[2], transfer_rdata[5], transfer_rdata[6]));
+
+    // Software writes back the word it read. A repeat of a bit that read 1 is cleared
+    // with it, and a bit that read 0 keeps an event that came after the read.
+    status_markers_on_idle(4'b0001);
+    ahb_read(ADDR_STATUS, value, resp);
+    if (resp != RESP_OKAY || (value & STICKY) !== 32'h010)
+      fail($sformatf("STATUS after a marker on an idle word of sc0: %s %08h", resp_name(resp), value));
+    status_markers_on_idle(4'b0001);
+    status_valid_mismatch();
+    check_dsp_write(ADDR_STATUS, value, "STATUS write of the word read");
+    check_read(ADDR_STATUS, 32'h100, STICKY, "STATUS after the write of the word read");
+    check_dsp_write(ADDR_STATUS, 32'h100, "STATUS write of bit 8");
+    check_read(ADDR_STATUS, 32'h0, STICKY, "STATUS after the write of bit 8");
+  endtask
+
+  // One STATUS access whose stimulus ends `lead` dsp edges after the edge at which the
+  // access is issued, and a STATUS read once the event has settled
+  task automatic status_access_with_pulse(input logic write, input logic [31:0] data, input int lead,
+                                          input logic [3:0] valid, input logic [3:0] frame, input int length,
+                                          output logic [31:0] rdata, output logic [31:0] after);
+    int ahead;
+    int resp;
+    int waits;
+    longint issue_edge;
+    ahead = (length - lead > 0 ? (length - lead) / 2 : 0) + 4;
+    @(negedge fabric_clk);
+    issue_edge = edge_count + 2 * ahead;
+    schedule_pulse(issue_edge + lead - length + 1, issue_edge + lead, valid, frame);
+    repeat (ahead) @(negedge fabric_clk);
+    issue_now = 1'b1;
+    ahb_single(write, ADDR_STATUS, 3'd2, write ? data : READ_HWDATA, resp, rdata, waits);
+    if (resp != RESP_OKAY)
+      fail($sformatf("STATUS %s with an event %0d cycles on: %s", write ? "write" : "read", lead, resp_name(resp)));
+    while (edge_count < issue_edge + lead + 100)
+      @(posedge dsp_clk);
+    ahb_read(ADDR_STATUS, after, resp);
+  endtask
+
+  // Set wins. A stimulus whose event sets `bits` moves one dsp cycle at a time against a
+  // STATUS read and against a write of `bits`, each issued at a fabric edge. The read
+  // returns the event up to its capture cycle, and the write keeps it from its capture
+  // cycle on. A read and a write send the same request at the same edge, and the bench's
+  // clock phases are fixed, so both capture in the same cycle, and exactly one lead is
+  // both returned by the read and kept by the write. A clear that wins over the event
+  // leaves no such lead.
+  task automatic status_set_wins(input string what, input logic [31:0] bits, input logic [3:0] valid,
+                                 input logic [3:0] frame, input int length, input int lead_first,
+                                 input int lead_last);
+    string read_row;
+    string write_row;
+    int read_last;
+    int kept_first;
+    bit ordered;
+    read_row = "";
+    write_row = "";
+    read_last = lead_first - 1;
+    kept_first = lead_last + 1;
+    ordered = 1'b1;
+    for (int lead = lead_first; lead <= lead_last; lead++) begin
+      logic [31:0] unused;
+      logic [31:0] seen;
+      logic [31:0] kept;
+      check_dsp_write(ADDR_STATUS, bits, what);
+      check_read(ADDR_STATUS, 32'h0, bits, {what, ": cleared before the read"});
+      status_access_with_pulse(1'b0, '0, lead, valid, frame, length, seen, unused);
+      if ((unused & bits) !== bits)
+        fail($sformatf("%s: STATUS %08h after a read with an event %0d cycles on", what, unused, lead));
+      status_access_with_pulse(1'b1, bits, lead, valid, frame, length, unused, kept);
+      if ((seen & bits) !== '0 && (seen & bits) !== bits || (kept & bits) !== '0 && (kept & bits) !== bits)
+        fail($sformatf("%s: part of %03h read %08h or kept %08h with an event %0d cycles on", what, bits, seen,
+                       kept, lead));
+      read_row = {read_row, (seen & bits) !== '0 ? "1" : "0"};
+      write_row = {write_row, (kept & bits) !== '0 ? "1" : "0"};
+      if ((seen & bits) !== '0) begin
+        if (read_last != lead - 1)
+          ordered = 1'b0;
+        read_last = lead;
+      end
+      if ((kept & bits) !== '0) begin
+        if (kept_first > lead_last)
+          kept_first = lead;
+      end else if (kept_first <= lead_last) begin
+        ordered = 1'b0;
+      end
+    end
+    if (!ordered || read_last < lead_first || read_last == lead_last || kept_first <= lead_first
+        || kept_first > lead_last)
+      fail($sformatf("%s: events %0d to %0d cycles on, read returned %s, write kept %s", what, lead_first,
+                     lead_last, read_row, write_row));
+    else if (kept_first != read_last)
+      fail($sformatf("%s: the read returned events up to %0d cycles on, the write kept them from %0d (read %s, write %s)",
+                     what, read_last, kept_first, read_row, write_row));
+    else
+      $display("note: %s: read and write capture an event %0d cycles on", what, read_last);
+  endtask
+
+  // Resets of STATUS writes: the dsp reset alone, the fabric reset alone, or both, each at
+  // its minimum length
+
+  localparam int RESET_DSP = 0;
+  localparam int RESET_FABRIC = 1;
+  localparam int RESET_BOTH = 2;
+
+  function automatic string reset_name(input int which);
+    case (which)
+      RESET_DSP:    return "a dsp reset";
+      RESET_FABRIC: return "a fabric reset";
+      default:      return "both resets";
+    endcase
+  endfunction
+
+  function automatic void start_resets(input int which);
+    if (which != RESET_DSP)
+      start_fabric_reset(FABRIC_RESET_MIN);
+    if (which == RESET_DSP)
+      start_dsp_reset(DSP_RESET_MIN);
+    else if (which == RESET_BOTH)
+      start_dsp_reset(2 * FABRIC_RESET_MIN);
+  endfunction
+
+  // Resets in each fabric cycle of a write of 0x0F0 with every sticky bit set, from the
+  // address phase (two cycles before it for the fabric reset) to past the acknowledge.
+  //
+  // A dsp reset lets the write end with OKAY or ERROR and clears every sticky bit, so
+  // only the bits set after it tell whether a clear came late.
+  //
+  // After a fabric reset bits 8 and 3:0 are still set, and the clear of 7:4 is applied
+  // whole or not at all. The request toggles at the second fabric edge after the issue,
+  // and the reset takes effect at the third edge after the port falls. The clear is
+  // certain when the request toggled three edges or more before that, and never comes
+  // when the request could only have toggled at that edge or later. The bench master
+  // drops the write as soon as the port falls, so HWDATA is set before the issue.
+  task automatic resets_in_status_writes(input int which, input string clocks);
+    string row;
+    row = "";
+    for (int offset = which == RESET_FABRIC ? -2 : 0; offset < 40; offset++) begin
+      int resp;
+      int read_resp;
+      realtime write_end;
+      realtime reset_time;
+      logic [31:0] value;
+      logic [3:0] markers;
+      string what;
+      what = $sformatf("STATUS write with %s after %0d cycles (%s)", reset_name(which), offset, clocks);
+      status_set_all(what);
+      @(negedge fabric_clk);
+      ahb_hwdata = 32'h0000_00F0;
+      if (offset < 0) begin
+        reset_time = $realtime;
+        start_resets(which);
+        repeat (-offset) @(negedge fabric_clk);
+      end
+      issue_now = 1'b1;
+      fork
+        begin
+          ahb_write(ADDR_STATUS, 32'h0000_00F0, resp);
+          write_end = $realtime;
+        end
+        if (offset >= 0) begin
+          repeat (offset) @(negedge fabric_clk);
+          reset_time = $realtime;
+          start_resets(which);
+        end
+      join
+      wait (dsp_rst_n && fabric_rst_n);
+
+      if (which == RESET_FABRIC) begin
+        fabric_cycles(4);
+        ahb_read(ADDR_STATUS, value, read_resp);
+        markers = value[7:4];
+        if (read_resp != RESP_OKAY || (value & 32'h10F) !== 32'h10F || (markers !== 4'h0 && markers !== 4'hF))
+          fail($sformatf("%s: STATUS read %s %08h, expected bits 8 and 3:0 set and bits 7:4 alike", what,
+                         resp_name(read_resp), value));
+        else if (offset >= 2 && markers !== 4'h0)
+          fail($sformatf("%s: the request toggled %0d edges before the reset, but the clear was lost", what,
+                         offset + 1));
+        else if (offset <= -1 && markers !== 4'hF)
+          fail($sformatf("%s: the reset came before the request, but bits 7:4 were cleared", what));
+        if (resp != RESP_OKAY && resp != RESP_ABORTED)
+          fail($sformatf("%s: %s", what, resp_name(resp)));
+        else if (resp == RESP_OKAY && markers !== 4'h0)
+          fail($sformatf("%s: OKAY, but bits 7:4 read %h", what, markers));
+        row = {row, markers === 4'h0 ? (resp == RESP_OKAY ? "O" : "c") : "k"};
+      end else begin
+        if (resp != RESP_OKAY && resp != RESP_ERROR && !(which == RESET_BOTH && resp == RESP_ABORTED))
+          fail($sformatf("%s: %s", what, resp_name(resp)));
+        row = {row, resp == RESP_OKAY ? "O" : resp == RESP_ERROR ? "E" : resp == RESP_ABORTED ? "A" : "?"};
+        wait_dsp_domain(1'b0, 64, what);
+        status_after_reset(what);
+      end
+      if (write_end < reset_time)
+        break;
+    end
+    $display("note: STATUS writes with %s from %0d cycles on (%s): %s", reset_name(which),
+             which == RESET_FABRIC ? -2 : 0, clocks, row);
+  endtask
+
+  // A STATUS write issued as the resets end. With the dsp reset alone its address phase
+  // is in the fabric cycle in which dsp_rst_n rises, so it ends with ERROR and sends
+  // nothing. As both end it may also find the dsp domain out of reset.
+  task automatic status_write_as_resets_end(input int which, input string clocks);
+    int resp;
+    string what;
+    what = $sformatf("STATUS write as %s %s (%s)", reset_name(which), which == RESET_BOTH ? "end" : "ends", clocks);
+    status_set_all(what);
+    @(negedge fabric_clk);
+    start_resets(which);
+    wait (dsp_rst_n && fabric_rst_n);
+    issue_now = 1'b1;
+    ahb_write(ADDR_STATUS, 32'h0000_01FF, resp);
+    if (resp != RESP_ERROR && (which == RESET_DSP || resp != RESP_OKAY))
+      fail($sformatf("%s: %s", what, resp_name(resp)));
+    wait_dsp_domain(1'b0, 64, what);
+    status_after_reset(what);
+  endtask
+
+  // A STATUS write issued as a fabric reset ends waits in its address phase until the
+  // third edge after the release, then clears its bit.
+  task automatic status_write_as_fabric_reset_ends();
+    for (int delay = 0; delay < 4; delay++) begin
+      int held;
+      string what;
+      held = delay < 3 ? 3 - delay : 0;
+      what = $sformatf("STATUS write %0d cycles after a fabric reset", delay);
+      status_set_all(what);
+      @(negedge fabric_clk);
+      start_fabric_reset(FABRIC_RESET_MIN);
+      wait (fabric_rst_n);
+      repeat (delay) @(negedge fabric_clk);
+      issue_now = 1'b1;
+      transfer_clear();
+      transfer_write_word(ADDR_STATUS, 32'h0000_0100);
+      ahb_execute();
+      if (transfer_resp[0] != RESP_OKAY || transfer_address_waits[0] != held || transfer_waits[0] < 1)
+        fail($sformatf("%s: %s after %0d wait states, address phase held %0d cycles, expected %0d", what,
+                       resp_name(transfer_resp[0]), transfer_waits[0], transfer_address_waits[0], held));
+      check_read(ADDR_STATUS, 32'h0FF, STICKY, what);
+    end
+  endtask
+
+  task automatic run_status();
+    int resp;
+    logic [31:0] value;
+
+    status_register();
+
+    // set wins, for bits 7:4 (markers on idle words), 8 (a word on sc1 to sc3 alone) and
+    // 3:0 (a burst of 65 words that ends on a pilot)
+    commit_all_on("set wins");
+    for (int kind = 0; kind < 3; kind++)
+      case (kind)
+        0: status_set_wins("markers on an idle word", 32'h0F0, 4'b0000, 4'hF, 1, -8, 24);
+        1: status_set_wins("valid mismatch", 32'h100, 4'b1110, 4'b0000, 1, -8, 24);
+        default: status_set_wins("extrapolated", 32'h00F, 4'hF, 4'hF, 65, -80, -48);
+      endcase
+
+    // a STATUS write while the fabric sees the dsp domain in reset
+    status_set_all("STATUS write in a dsp reset");
+    start_dsp_reset(200);
+    wait_dsp_domain(1'b1, 8, "STATUS write in a dsp reset");
+    check_error(1'b1, ADDR_STATUS, 3'd2, 1'b0, "STATUS write in a dsp reset");
+    wait (dsp_rst_n);
+    wait_dsp_domain(1'b0, 64, "STATUS write in a dsp reset");
+    status_after_reset("STATUS write in a dsp reset");
+
+    // a STATUS read cut off by a fabric reset loses nothing
+    status_set_all("STATUS read cut off");
+    for (int offset = 0; offset < 12; offset++) begin
+      @(negedge fabric_clk);
+      issue_now = 1'b1;
+      fork
+        ahb_read(ADDR_STATUS, value, resp);
+        begin
+          repeat (offset) @(negedge fabric_clk);
+          start_fabric_reset(FABRIC_RESET_MIN);
+        end
+      join
+      wait (fabric_rst_n);
+      fabric_cycles(4);
+      check_read(ADDR_STATUS, STICKY, STICKY, $sformatf("STATUS read cut off by a fabric reset after %0d cycles",
+                                                        offset));
+    end
+
+    // Each reset alone and both together in each cycle of a clear, and a write as each
+    // ends. The second pass starts from a random state and stretches the dsp period for
+    // the dsp reset alone.
+    status_write_as_fabric_reset_ends();
+    for (int pass = 0; pass < 2; pass++) begin
+      string clocks;
+      clocks = "nominal clocks";
+      if (pass == 1) begin
+        random_start();
+        wait_dsp_domain(1'b0, 64, "after the random start");
+      end
+      for (int which = RESET_DSP; which <= RESET_BOTH; which++) begin
+        if (pass == 1 && which == RESET_DSP) begin
+          dsp_period_ns = 2.2 * period_ns;
+          clocks = "dsp_clk at 2.2 times";
+        end
+        resets_in_status_writes(which, clocks);
+        if (which != RESET_FABRIC)
+          status_write_as_resets_end(which, clocks);
+        dsp_period_ns = period_ns;
+        clocks = "nominal clocks";
+      end
+    end
+  endtask
+
   task automatic run_protocol();
     int resp;
     int waits;
@@ -1054,7 +1531,7 @@
     int stream_settle;
     realtime release_time;
 
-    watchdog_limit = 30000;
+    watchdog_limit = 200000;
     stream_settle = LATENCY + 2 * marker_period + 64;
     power_on_reset();
     wait_dsp_domain(1'b0, 64, "after reset");
@@ -1084,10 +1561,12 @@
     check_write(ADDR_CONFIG, 32'h0, "CONFIG zero");
     check_read(ADDR_CONFIG, 32'h0, CONFIG_FIELDS, "CONFIG zero");
 
-    // read-only registers answer at once, a COMMIT of 0 after one wait state
+    // read-only registers answer at once, a COMMIT of 0 after one wait state, and a
+    // STATUS write takes the handshake
     ahb_read(ADDR_EPOCH, epoch, resp);
     check_timed_write(ADDR_ID, 32'h1234_5678, 0, "ID write");
-    check_timed_write(ADDR_STATUS, 32'hFFFF_FFFF, 0, "STATUS write");
+    check_dsp_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write");
+    check_read(ADDR_STATUS, 32'h0, '1, "STATUS after a write");
     check_timed_write(ADDR_THETA, 32'h00FF_FFFF, 0, "THETA write");
     check_timed_write(ADDR_EPOCH, 32'h0000_0003, 0, "EPOCH write");
     check_timed_write(ADDR_COMMIT, 32'hFFFF_FFFE, 1, "COMMIT write of 0");
@@ -1276,6 +1755,7 @@
     start_dsp_reset(200);
     wait_dsp_domain(1'b1, 8, "dsp reset seen by the fabric side");
     check_error(1'b0, ADDR_STATUS, 3'd2, 1'b0, "STATUS read in dsp reset");
+    check_error(1'b1, ADDR_STATUS, 3'd2, 1'b0, "STATUS write in dsp reset");
     check_error(1'b0, ADDR_THETA, 3'd2, 1'b0, "THETA read in dsp reset");
     check_error(1'b0, ADDR_PILOT, 3'd2, 1'b0, "pilot read in dsp reset");
     check_error(1'b1, ADDR_PILOT + 12'h07C, 3'd2, 1'b0, "pilot write in dsp reset");
@@ -1399,6 +1879,7 @@
 
     traffic_on = 1'b0;
     dsp_cycles(LATENCY + 8);
+    run_status();
     check_read(ADDR_ID, ID_VALUE, '1, "ID at the end");
     $display("FIGURE cycles %0d", edge_count);
   endtask
@@ -1436,6 +1917,7 @@
       period_ns = 1.25;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    void'($value$plusargs("cases=%s", cases_folder));
     if ($value$plusargs("print_limit=%d", print_limit))
       $display("printing the first %0d errors", print_limit);
     if ($value$plusargs("seed=%d", seed)) begin
