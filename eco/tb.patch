diff -ruN a/tb/cpr_top_tb.sv b/tb/cpr_top_tb.sv
--- a/tb/cpr_top_tb.sv
+++ b/tb/cpr_top_tb.sv
@@ -25,7 +25,11 @@
   localparam logic [31:0] CONFIG_RESET = 32'h000F2000;
   localparam logic [31:0] CONFIG_FIELDS = 32'h003F3FF1;
   localparam logic [31:0] CONFIG_ALL_ON = 32'h000F20F1;
-  localparam logic [31:0] STICKY = 32'h0000_01FF;
+  localparam logic [31:0] CONFIG_ALL_ON_WO8 = 32'h000720F1;
+  localparam logic [31:0] STICKY = 32'h0000_05FF;
+  localparam logic [31:0] PHASE_VALID = 32'h0000_0200;
+  localparam logic [31:0] PHASE_LOST = 32'h0000_0400;
+  localparam logic [31:0] PHASE_BITS = 32'h0000_0600;
 
   // A read drives HWDATA to all ones, which the slave must ignore.
   localparam logic [31:0] READ_HWDATA = 32'hFFFF_FFFF;
@@ -279,6 +283,7 @@
   int fabric_reset_other_left = 0;
 
   function automatic void start_dsp_reset(input int cycles);
+    phase_lost_dsp_reset();
     dsp_rst_n = 1'b0;
     dsp_reset_left = cycles;
     dsp_reset_other_left = fabric_free ? (cycles + 1) / 2 : 0;
@@ -286,6 +291,8 @@
   endfunction
 
   function automatic void start_fabric_reset(input int cycles);
+    if (fabric_rst_n)
+      phase_lost_fabric_reset();
     fabric_rst_n = 1'b0;
     fabric_reset_left = cycles;
     fabric_reset_other_left = fabric_free ? (cycles + 1) / 2 : 0;
@@ -485,6 +492,112 @@
     transfer_add(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, addr, data, 0);
   endfunction
 
+  // STATUS bit 10 on every read
+  //
+  // The bench follows what bit 10 must read from its own accesses. Phase valid falls only
+  // when a new mask or W_o reaches the estimator while it holds theta, so a read may find
+  // bit 10 newly set only after a commit of another mask or W_o. Once set, it reads 1 until
+  // a write of 1 or a dsp reset. A read that finds bit 9 at 0 after one that found it at 1
+  // must find bit 10 set, unless a clear of bit 10 came between them.
+  bit lost_known = 1'b1;
+  logic lost_value = 1'b0;
+  bit lost_may_set = 1'b0;
+  bit valid_seen = 1'b0;
+  bit estimator_config_known = 1'b1;
+  logic [31:0] config_written = CONFIG_RESET;
+  logic [31:0] config_committed = CONFIG_RESET;
+  logic [31:0] config_at_fabric_reset = CONFIG_RESET;
+  logic [31:0] estimator_config = '0;
+  int lost_reads_checked = 0;
+
+  // mask and W_o, and nothing where no subcarrier is enabled, since the estimator then takes nothing
+  function automatic logic [31:0] estimator_fields(input logic [31:0] value);
+    return (value[0] && value[7:4] != 4'h0) ? (value & 32'h003F_00F0) : 32'h0;
+  endfunction
+
+  // Every configuration change has reached the estimator.
+  function automatic void phase_lost_settled();
+    lost_may_set = 1'b0;
+  endfunction
+
+  // A commit cut off by a fabric reset may or may not have been carried out.
+  function automatic void observe_commit(input bit cut_off);
+    logic [31:0] fields;
+    fields = estimator_fields(cut_off ? config_at_fabric_reset : config_written);
+    if (fields == 32'h0)
+      return;
+    if (!estimator_config_known || fields != estimator_config)
+      lost_may_set = 1'b1;
+    if (cut_off && fields != estimator_config)
+      estimator_config_known = 1'b0;
+    estimator_config = fields;
+  endfunction
+
+  // A dsp reset during a read leaves its bit 10 free, since the capture may come before it.
+  function automatic void observe_transfer(input int index, input bit reset_during);
+    logic [31:0] data;
+    bit okay;
+    if (!transfer_sel[index] || transfer_trans[index][1] !== 1'b1 || transfer_size[index] != 3'd2)
+      return;
+    okay = transfer_resp[index] == RESP_OKAY;
+    data = transfer_rdata[index];
+    if (transfer_write[index]) begin
+      if (!okay && transfer_resp[index] != RESP_ABORTED)
+        return;
+      if (transfer_addr[index] == ADDR_CONFIG && okay) begin
+        config_written = transfer_wdata[index] & CONFIG_FIELDS;
+      end else if (transfer_addr[index] == ADDR_COMMIT && transfer_wdata[index][0]) begin
+        if (okay)
+          config_committed = config_written;
+        observe_commit(!okay);
+      end else if (transfer_addr[index] == ADDR_STATUS && transfer_wdata[index][10]) begin
+        valid_seen = 1'b0;
+        if (okay) begin
+          lost_known = 1'b1;
+          lost_value = 1'b0;
+        end else if (lost_value) begin
+          lost_known = 1'b0;
+        end
+      end
+    end else if (transfer_addr[index] == ADDR_STATUS && okay) begin
+      if (data[31:11] !== '0)
+        fail($sformatf("STATUS read %08h: reserved bits 31:11 set", data));
+      if (reset_during)
+        return;
+      lost_reads_checked++;
+      if (!lost_known) begin
+        lost_known = 1'b1;
+        lost_value = data[10];
+      end else if (data[10] !== lost_value) begin
+        if (!lost_value && data[10] === 1'b1 && lost_may_set)
+          lost_value = 1'b1;
+        else
+          fail($sformatf("STATUS read %08h: bit 10 at %b, expected %b%s", data, data[10], lost_value,
+                         lost_value ? "" : " with no change of mask or W_o since it was cleared"));
+      end
+      if (valid_seen && data[9] === 1'b0 && data[10] !== 1'b1)
+        fail($sformatf("STATUS read %08h: bit 9 fell since a read that found it at 1, but bit 10 is clear", data));
+      if (data[9] === 1'b1)
+        valid_seen = 1'b1;
+    end
+  endfunction
+
+  // A dsp reset clears bit 10 and theta, and the resend brings the committed copy back.
+  function automatic void phase_lost_dsp_reset();
+    lost_known = 1'b1;
+    lost_value = 1'b0;
+    lost_may_set = 1'b0;
+    valid_seen = 1'b0;
+    estimator_config_known = 1'b1;
+    estimator_config = estimator_fields(config_committed);
+  endfunction
+
+  function automatic void phase_lost_fabric_reset();
+    config_at_fabric_reset = config_written;
+    config_written = CONFIG_RESET;
+    config_committed = CONFIG_RESET;
+  endfunction
+
   // Bus signals change on falling fabric_clk edges only. A caller that is
   // already between edges, for example on the edge that ends a reset, sets
   // issue_now to start the address phase at once.
@@ -549,14 +662,17 @@
       if (!fabric_rst_n) begin
         // master reset
         for (int i = (data_index >= 0 ? data_index : address_index); i < transfer_count; i++)
-          if (transfer_resp[i] == RESP_TIMEOUT)
+          if (transfer_resp[i] == RESP_TIMEOUT) begin
             transfer_resp[i] = RESP_ABORTED;
+            observe_transfer(i, 1'b1);
+          end
         aborted = 1'b1;
       end else if (ready) begin
         if (data_index >= 0) begin
           transfer_resp[data_index] = (!error || !transfer_sel[data_index]) ? RESP_OKAY : RESP_ERROR;
           transfer_rdata[data_index] = ahb_hrdata;
           check_waits(data_index, resets_before == dsp_reset_count && dsp_rst_n);
+          observe_transfer(data_index, resets_before != dsp_reset_count);
         end
         stall = 0;
         if (address_index < transfer_count) begin
@@ -1467,16 +1583,22 @@
 
   // Early markers set bits 7:4, a word that sc2 misses sets bit 8, and stopping the
   // traffic leaves the interval of the last pilot without a message, which sets 3:0.
+  // W_o goes to 8 and back to 16 under traffic, and the second change restarts the
+  // estimator while it holds theta, which sets bit 10. Theta is taken up again at the next
+  // pilot, well before the traffic stops.
   task automatic status_set_all(input string what);
-    commit_all_on(what);
+    commit_config(CONFIG_ALL_ON_WO8, what);
     marker_period = 64;
     traffic_on = 1'b1;
-    dsp_cycles(400);
+    dsp_cycles(250);
+    commit_config(CONFIG_ALL_ON, what);
+    dsp_cycles(150);
     skip_valid = 4'b0100;
     dsp_cycles(100);
     traffic_on = 1'b0;
     dsp_cycles(STATUS_SETTLE);
-    check_read(ADDR_STATUS, STICKY, STICKY, {what, ": every sticky bit set"});
+    check_read(ADDR_STATUS, STICKY | PHASE_VALID, STICKY | PHASE_VALID, {what, ": every sticky bit set"});
+    phase_lost_settled();
   endtask
 
   // A marker on an idle word sets the marker error bit of its subcarrier, enabled or not.
@@ -1533,13 +1655,15 @@
     // a write of 0, or of bit 9 and the reserved bits, takes the handshake and clears nothing
     check_dsp_write(ADDR_STATUS, 32'h0, "STATUS write of 0");
     check_read(ADDR_STATUS, STICKY | phase, '1, "STATUS after a write of 0");
-    check_dsp_write(ADDR_STATUS, 32'hFFFF_FE00, "STATUS write of bits 31:9");
-    check_read(ADDR_STATUS, STICKY | phase, '1, "STATUS after a write of bits 31:9");
+    check_dsp_write(ADDR_STATUS, 32'hFFFF_FA00, "STATUS write of bits 31:11 and 9");
+    check_read(ADDR_STATUS, STICKY | phase, '1, "STATUS after a write of bits 31:11 and 9");
 
-    // one bit at a time, the odd ones with the reserved bits set
+    // one bit at a time, the odd ones with the reserved bits set, so bit 10 is cleared last
     expected = STICKY;
-    for (int i = 0; i < 9; i++) begin
-      check_dsp_write(ADDR_STATUS, (32'h1 << i) | (i % 2 == 1 ? 32'hFFFF_FE00 : 32'h0), "STATUS write of one bit");
+    for (int i = 0; i < 11; i++) begin
+      if (i == 9)
+        continue;
+      check_dsp_write(ADDR_STATUS, (32'h1 << i) | (i % 2 == 1 ? 32'hFFFF_FA00 : 32'h0), "STATUS write of one bit");
       expected = expected & ~(32'h1 << i);
       check_read(ADDR_STATUS, expected | phase, '1, $sformatf("STATUS after a write of bit %0d", i));
     end
@@ -1553,16 +1677,19 @@
     transfer_read(ADDR_THETA);
     transfer_write_word(ADDR_STATUS, 32'h0000_010F);
     transfer_read(ADDR_STATUS);
+    transfer_write_word(ADDR_STATUS, 32'h0000_0400);
+    transfer_read(ADDR_STATUS);
     transfer_read(ADDR_ID);
     ahb_execute();
     for (int i = 0; i < transfer_count; i++)
       if (transfer_resp[i] != RESP_OKAY || (transfer_write[i] && transfer_waits[i] < 1))
         fail($sformatf("STATUS list entry %0d: %s after %0d wait states", i, resp_name(transfer_resp[i]),
                        transfer_waits[i]));
-    if ((transfer_rdata[0] & STICKY) !== STICKY || (transfer_rdata[2] & STICKY) !== 32'h10F
-        || (transfer_rdata[5] & STICKY) !== 32'h0 || transfer_rdata[6] !== ID_VALUE)
-      fail($sformatf("STATUS list: reads gave %08h %08h %08h %08h, expected 1FF 10F 0 under mask 1FF and the ID",
-                     transfer_rdata[0], transfer_rdata[2], transfer_rdata[5], transfer_rdata[6]));
+    if ((transfer_rdata[0] & STICKY) !== STICKY || (transfer_rdata[2] & STICKY) !== 32'h50F
+        || (transfer_rdata[5] & STICKY) !== 32'h400 || (transfer_rdata[7] & STICKY) !== 32'h0
+        || transfer_rdata[8] !== ID_VALUE)
+      fail($sformatf("STATUS list: reads gave %08h %08h %08h %08h %08h, expected 5FF 50F 400 0 under mask 5FF and the ID",
+                     transfer_rdata[0], transfer_rdata[2], transfer_rdata[5], transfer_rdata[7], transfer_rdata[8]));
 
     // Software writes back the word it read. A repeat of a bit that read 1 is cleared
     // with it, and a bit that read 0 keeps an event that came after the read.
@@ -1603,8 +1730,8 @@
       schedule_pulse(edge_count + 2, edge_count + 1 + words, 4'hF, 4'hF);
       dsp_cycles(words + STATUS_SETTLE);
       ahb_read(ADDR_STATUS, value, resp);
-      if (resp != RESP_OKAY || (value & 32'h10F) !== 32'h00F)
-        fail($sformatf("%s: STATUS after the burst %s %08h, expected bits 3:0 set and bit 8 clear", what,
+      if (resp != RESP_OKAY || (value & 32'h50F) !== 32'h00F)
+        fail($sformatf("%s: STATUS after the burst %s %08h, expected bits 3:0 set and bits 10 and 8 clear", what,
                        resp_name(resp), value));
       check_dsp_write(ADDR_STATUS, value, what);
       check_read(ADDR_STATUS, 32'h0, STICKY, {what, ": cleared before the word"});
@@ -1843,8 +1970,8 @@
         fabric_cycles(4);
         ahb_read(ADDR_STATUS, value, read_resp);
         markers = value[7:4];
-        if (read_resp != RESP_OKAY || (value & 32'h10F) !== 32'h10F || (markers !== 4'h0 && markers !== 4'hF))
-          fail($sformatf("%s: STATUS read %s %08h, expected bits 8 and 3:0 set and bits 7:4 alike", what,
+        if (read_resp != RESP_OKAY || (value & 32'h50F) !== 32'h50F || (markers !== 4'h0 && markers !== 4'hF))
+          fail($sformatf("%s: STATUS read %s %08h, expected bits 10, 8 and 3:0 set and bits 7:4 alike", what,
                          resp_name(read_resp), value));
         else if (offset >= 2 && markers !== 4'h0)
           fail($sformatf("%s: the request toggled %0d edges before the reset, but the clear was lost", what,
@@ -1870,33 +1997,46 @@
              which == RESET_FABRIC ? -2 : 0, clocks, row);
   endtask
 
-  // A STATUS write issued as the resets end. With the dsp reset alone its address phase
-  // is in the fabric cycle in which dsp_rst_n rises, so it ends with ERROR and sends
-  // nothing. As both end it may also find the dsp domain out of reset.
-  task automatic status_write_as_resets_end(input int which, input string clocks);
+  // A STATUS write, and then a read, issued as the resets end. With the dsp reset alone
+  // the address phase is in the fabric cycle in which dsp_rst_n rises, so the access ends
+  // with ERROR and sends nothing. As both end it may also find the dsp domain out of reset,
+  // and a read then returns every sticky bit and phase valid at 0.
+  task automatic status_access_as_resets_end(input int which, input string clocks);
     int resp;
+    logic [31:0] value;
     string what;
-    what = $sformatf("STATUS write as %s %s (%s)", reset_name(which), which == RESET_BOTH ? "end" : "ends", clocks);
-    status_set_all(what);
-    @(negedge fabric_clk);
-    start_resets(which);
-    wait (dsp_rst_n && fabric_rst_n);
-    issue_now = 1'b1;
-    ahb_write(ADDR_STATUS, 32'h0000_01FF, resp);
-    if (resp != RESP_ERROR && (which == RESET_DSP || resp != RESP_OKAY))
-      fail($sformatf("%s: %s", what, resp_name(resp)));
-    wait_dsp_domain(1'b0, 64, what);
-    status_after_reset(what);
+    for (int write = 1; write >= 0; write--) begin
+      what = $sformatf("STATUS %s as %s %s (%s)", write ? "write" : "read", reset_name(which),
+                       which == RESET_BOTH ? "end" : "ends", clocks);
+      status_set_all(what);
+      @(negedge fabric_clk);
+      start_resets(which);
+      wait (dsp_rst_n && fabric_rst_n);
+      issue_now = 1'b1;
+      if (write)
+        ahb_write(ADDR_STATUS, 32'h0000_05FF, resp);
+      else
+        ahb_read(ADDR_STATUS, value, resp);
+      if (resp != RESP_ERROR && (which == RESET_DSP || resp != RESP_OKAY))
+        fail($sformatf("%s: %s", what, resp_name(resp)));
+      else if (!write && resp == RESP_OKAY && (value & (STICKY | PHASE_VALID)) !== 32'h0)
+        fail($sformatf("%s: %08h, expected bits 10:0 clear", what, value));
+      wait_dsp_domain(1'b0, 64, what);
+      status_after_reset(what);
+    end
   endtask
 
   // A STATUS write issued as a fabric reset ends waits in its address phase until the
-  // third edge after the release, then clears its bit.
+  // third edge after the release, then clears the bits written 1. Bit 10 survives the
+  // reset, and the odd delays write it too.
   task automatic status_write_as_fabric_reset_ends();
     for (int delay = 0; delay < 4; delay++) begin
       int held;
       string what;
+      logic [31:0] clear;
       held = delay < 3 ? 3 - delay : 0;
-      what = $sformatf("STATUS write %0d cycles after a fabric reset", delay);
+      clear = delay % 2 == 1 ? 32'h0000_0500 : 32'h0000_0100;
+      what = $sformatf("STATUS write of %03h %0d cycles after a fabric reset", clear, delay);
       status_set_all(what);
       @(negedge fabric_clk);
       start_fabric_reset(FABRIC_RESET_MIN);
@@ -1904,13 +2044,242 @@
       repeat (delay) @(negedge fabric_clk);
       issue_now = 1'b1;
       transfer_clear();
-      transfer_write_word(ADDR_STATUS, 32'h0000_0100);
+      transfer_write_word(ADDR_STATUS, clear);
       ahb_execute();
       if (transfer_resp[0] != RESP_OKAY || transfer_address_waits[0] != held || transfer_waits[0] < 1)
         fail($sformatf("%s: %s after %0d wait states, address phase held %0d cycles, expected %0d", what,
                        resp_name(transfer_resp[0]), transfer_waits[0], transfer_address_waits[0], held));
-      check_read(ADDR_STATUS, 32'h0FF, STICKY, what);
+      check_read(ADDR_STATUS, STICKY & ~clear, STICKY, what);
+    end
+  endtask
+
+  // A STATUS read issued as a fabric reset ends waits in its address phase the same way and
+  // returns every sticky bit, bit 10 included, with phase valid.
+  task automatic status_read_as_fabric_reset_ends();
+    status_set_all("STATUS read after a fabric reset");
+    for (int delay = 0; delay < 4; delay++) begin
+      int held;
+      string what;
+      held = delay < 3 ? 3 - delay : 0;
+      what = $sformatf("STATUS read %0d cycles after a fabric reset", delay);
+      @(negedge fabric_clk);
+      start_fabric_reset(FABRIC_RESET_MIN);
+      wait (fabric_rst_n);
+      repeat (delay) @(negedge fabric_clk);
+      issue_now = 1'b1;
+      transfer_clear();
+      transfer_read(ADDR_STATUS);
+      ahb_execute();
+      if (transfer_resp[0] != RESP_OKAY || transfer_address_waits[0] != held
+          || transfer_rdata[0] !== (STICKY | PHASE_VALID))
+        fail($sformatf("%s: %s %08h, address phase held %0d cycles, expected %08h after %0d", what,
+                       resp_name(transfer_resp[0]), transfer_rdata[0], transfer_address_waits[0],
+                       STICKY | PHASE_VALID, held));
+    end
+  endtask
+
+  // Phase lost
+  //
+  // With the traffic off, one word with a marker on every subcarrier is pilot 0 of a new
+  // frame and gives one pilot event. The partitions take the latest configuration with it,
+  // so after a commit of the other W_o that event restarts the estimator, which drops theta
+  // there, and the next event takes theta up again.
+
+  localparam int EVENT_SETTLE = 80;
+  localparam int PHASE_LOST_LEAD_FIRST = -34;
+  localparam int PHASE_LOST_LEAD_LAST = -17;
+  localparam int RESEND_SETTLE = 200;
+
+  logic [31:0] estimator_wo = CONFIG_ALL_ON;
+
+  task automatic pilot_event();
+    schedule_pulse(edge_count + 2, edge_count + 2, 4'hF, 4'hF);
+    dsp_cycles(EVENT_SETTLE);
+  endtask
+
+  task automatic commit_config(input logic [31:0] value, input string what);
+    check_write(ADDR_CONFIG, value, what);
+    check_write(ADDR_COMMIT, 32'h1, what);
+    estimator_wo = value;
+  endtask
+
+  // Theta held, bit 10 clear and the other W_o committed, for the next pilot event
+  task automatic phase_lost_arm(input string what);
+    pilot_event();
+    check_dsp_write(ADDR_STATUS, PHASE_LOST, what);
+    check_read(ADDR_STATUS, PHASE_VALID, PHASE_BITS, {what, ": theta held and bit 10 clear"});
+    commit_config(estimator_wo == CONFIG_ALL_ON ? CONFIG_ALL_ON_WO8 : CONFIG_ALL_ON, what);
+  endtask
+
+  // Back on CONFIG_ALL_ON with theta held and bit 10 clear
+  task automatic phase_lost_restore(input string what);
+    if (estimator_wo != CONFIG_ALL_ON) begin
+      commit_config(CONFIG_ALL_ON, what);
+      pilot_event();
+    end
+    pilot_event();
+    phase_lost_settled();
+    check_dsp_write(ADDR_STATUS, PHASE_LOST, what);
+    check_read(ADDR_STATUS, PHASE_VALID, PHASE_BITS, {what, ": restored"});
+  endtask
+
+  // A loss in traffic, which a later poll sees with bit 9 back at 1 and bit 10 set. A write
+  // of 0 to bit 10 keeps it, and a write of the word read clears it.
+  task automatic phase_lost_in_traffic();
+    int resp;
+    logic [31:0] value;
+    string what;
+    what = "loss in traffic";
+    commit_config(CONFIG_ALL_ON, what);
+    marker_period = 64;
+    traffic_on = 1'b1;
+    dsp_cycles(300);
+    check_dsp_write(ADDR_STATUS, PHASE_LOST, what);
+    check_read(ADDR_STATUS, PHASE_VALID, PHASE_BITS, {what, ": before the change"});
+
+    commit_config(CONFIG_ALL_ON_WO8, what);
+    dsp_cycles(300);
+    ahb_read(ADDR_STATUS, value, resp);
+    if (resp != RESP_OKAY || (value & PHASE_BITS) !== PHASE_BITS)
+      fail($sformatf("%s: poll after the change %s %08h, expected bits 10 and 9 set", what, resp_name(resp), value));
+    check_read(ADDR_STATUS, PHASE_BITS, PHASE_BITS, {what, ": read again"});
+    check_dsp_write(ADDR_STATUS, 32'hFFFF_FBFF, what);
+    check_read(ADDR_STATUS, PHASE_BITS, PHASE_BITS, {what, ": after a write of 0 to bit 10"});
+    check_dsp_write(ADDR_STATUS, value, what);
+    check_read(ADDR_STATUS, PHASE_VALID, PHASE_BITS, {what, ": after a write of the word read"});
+
+    commit_config(CONFIG_ALL_ON, what);
+    dsp_cycles(300);
+    check_read(ADDR_STATUS, PHASE_BITS, PHASE_BITS, {what, ": second loss"});
+    traffic_on = 1'b0;
+    dsp_cycles(STATUS_SETTLE);
+    phase_lost_settled();
+    check_dsp_write(ADDR_STATUS, STICKY, what);
+    check_read(ADDR_STATUS, PHASE_VALID, '1, {what, ": cleared"});
+  endtask
+
+  // Set wins for bit 10. The pilot event that restarts the estimator moves one dsp cycle at
+  // a time against a STATUS read and against a write of bit 10. The read whose capture cycle
+  // is the event cycle returns bits 9 and 10 set, an earlier one bit 9 alone and a later one
+  // bit 10 alone. The write keeps the fall from that same capture cycle on.
+  task automatic phase_lost_set_wins(input int lead_first, input int lead_last);
+    string what;
+    string read_row;
+    string valid_row;
+    string write_row;
+    int read_last;
+    int kept_first;
+    bit ordered;
+    what = "phase lost set wins";
+    read_row = "";
+    valid_row = "";
+    write_row = "";
+    read_last = lead_first - 1;
+    kept_first = lead_last + 1;
+    ordered = 1'b1;
+    issue_phase_ps = -1;
+    issue_waits_most = 0;
+    for (int lead = lead_first; lead <= lead_last; lead++) begin
+      logic [31:0] seen;
+      logic [31:0] kept;
+      logic [31:0] after;
+      logic [31:0] unused;
+      phase_lost_arm(what);
+      status_access_with_pulse(1'b0, '0, lead, 4'hF, 4'hF, 1, seen, after);
+      if ((after & PHASE_BITS) !== PHASE_LOST)
+        fail($sformatf("%s: STATUS %08h after a read with the event %0d cycles on, expected bit 10 set and bit 9 clear",
+                       what, after, lead));
+      phase_lost_arm(what);
+      status_access_with_pulse(1'b1, PHASE_LOST, lead, 4'hF, 4'hF, 1, unused, kept);
+      if (kept[9] !== 1'b0)
+        fail($sformatf("%s: STATUS %08h after a write with the event %0d cycles on, expected bit 9 clear", what,
+                       kept, lead));
+      read_row = {read_row, seen[10] === 1'b1 ? "1" : "0"};
+      valid_row = {valid_row, seen[9] === 1'b1 ? "1" : "0"};
+      write_row = {write_row, kept[10] === 1'b1 ? "1" : "0"};
+      if (seen[10] === 1'b1) begin
+        if (read_last != lead - 1)
+          ordered = 1'b0;
+        read_last = lead;
+      end
+      if (kept[10] === 1'b1) begin
+        if (kept_first > lead_last)
+          kept_first = lead;
+      end else if (kept_first <= lead_last) begin
+        ordered = 1'b0;
+      end
     end
+
+    // phase valid reads 1 from the event cycle on, and 0 before it
+    for (int lead = lead_first; lead <= lead_last; lead++)
+      if ((valid_row[lead - lead_first] == "1") != (lead >= read_last))
+        ordered = 1'b0;
+    if (!ordered || read_last < lead_first || read_last == lead_last || kept_first <= lead_first
+        || kept_first > lead_last)
+      fail($sformatf("%s: events %0d to %0d cycles on, read returned bit 10 %s and bit 9 %s, write kept %s", what,
+                     lead_first, lead_last, read_row, valid_row, write_row));
+    else if (kept_first != read_last)
+      fail($sformatf("%s: the read returned falls up to %0d cycles on, the write kept them from %0d (read %s, write %s)",
+                     what, read_last, kept_first, read_row, write_row));
+    else
+      $display("note: %s: read and write capture the event cycle of a fall %0d cycles on, where bits 9 and 10 read 1",
+               what, read_last);
+    phase_lost_restore(what);
+  endtask
+
+  // A fall during a fabric reset sets bit 10 on the dsp side, and the first read after the
+  // reset returns it. The reset is four times the minimum, so the fall lies well inside it.
+  task automatic phase_lost_in_fabric_reset();
+    string what;
+    what = "loss during a fabric reset";
+    phase_lost_arm(what);
+    @(negedge fabric_clk);
+    start_fabric_reset(4 * FABRIC_RESET_MIN);
+    schedule_pulse(edge_count + 4, edge_count + 4, 4'hF, 4'hF);
+    wait (fabric_rst_n);
+    fabric_cycles(4);
+    check_read(ADDR_STATUS, PHASE_LOST, PHASE_BITS, {what, ": first read after the reset"});
+    check_read(ADDR_CONFIG, CONFIG_RESET, '1, {what, ": CONFIG after the reset"});
+    pilot_event();
+    check_read(ADDR_STATUS, PHASE_BITS, PHASE_BITS, {what, ": theta back"});
+    phase_lost_restore(what);
+  endtask
+
+  // The first fall after a dsp reset. The reset clears bits 9 and 10, the first pilot event
+  // after it restarts the window and carries no theta, the second sets bit 9, and bit 10
+  // waits for a later restart.
+  task automatic phase_lost_after_dsp_reset();
+    string what;
+    what = "first loss after a dsp reset";
+    phase_lost_arm(what);
+    pilot_event();
+    pilot_event();
+    check_read(ADDR_STATUS, PHASE_BITS, PHASE_BITS, {what, ": set before the reset"});
+    @(negedge fabric_clk);
+    start_dsp_reset(DSP_RESET_MIN);
+    wait (dsp_rst_n);
+    wait_dsp_domain(1'b0, 64, what);
+    check_read(ADDR_STATUS, 32'h0, STICKY | PHASE_VALID, {what, ": after the reset"});
+    dsp_cycles(RESEND_SETTLE);
+    pilot_event();
+    check_read(ADDR_STATUS, 32'h0, PHASE_BITS, {what, ": after the first pilot event"});
+    pilot_event();
+    check_read(ADDR_STATUS, PHASE_VALID, PHASE_BITS, {what, ": after the second pilot event"});
+    pilot_event();
+    check_read(ADDR_STATUS, PHASE_VALID, PHASE_BITS, {what, ": after a third pilot event"});
+    commit_config(estimator_wo == CONFIG_ALL_ON ? CONFIG_ALL_ON_WO8 : CONFIG_ALL_ON, what);
+    pilot_event();
+    check_read(ADDR_STATUS, PHASE_LOST, PHASE_BITS, {what, ": after the restart"});
+    pilot_event();
+    check_read(ADDR_STATUS, PHASE_BITS, PHASE_BITS, {what, ": theta back"});
+    phase_lost_restore(what);
+  endtask
+
+  task automatic run_phase_lost(input int lead_first, input int lead_last);
+    phase_lost_in_traffic();
+    phase_lost_set_wins(lead_first, lead_last);
+    phase_lost_in_fabric_reset();
+    phase_lost_after_dsp_reset();
   endtask
 
   task automatic run_status();
@@ -1929,6 +2298,7 @@
         1: status_set_wins("valid mismatch", 32'h100, 4'b1110, 4'b0000, 1, -8, 24);
         default: status_set_wins("extrapolated", 32'h00F, 4'hF, 4'hF, 65, -80, -48);
       endcase
+    run_phase_lost(PHASE_LOST_LEAD_FIRST, PHASE_LOST_LEAD_LAST);
 
     // a STATUS write while the fabric sees the dsp domain in reset
     status_set_all("STATUS write in a dsp reset");
@@ -1957,10 +2327,11 @@
                                                         offset));
     end
 
-    // Each reset alone and both together in each cycle of a clear, and a write as each
-    // ends. The second pass starts from a random state and stretches the dsp period for
-    // the dsp reset alone.
+    // Each reset alone and both together in each cycle of a clear, and a write and a read
+    // as each ends. The second pass starts from a random state and stretches the dsp period
+    // for the dsp reset alone.
     status_write_as_fabric_reset_ends();
+    status_read_as_fabric_reset_ends();
     for (int pass = 0; pass < 2; pass++) begin
       string clocks;
       clocks = "nominal clocks";
@@ -1975,7 +2346,7 @@
         end
         resets_in_status_writes(which, clocks);
         if (which != RESET_FABRIC)
-          status_write_as_resets_end(which, clocks);
+          status_access_as_resets_end(which, clocks);
         dsp_period_ns = period_ns;
         clocks = "nominal clocks";
       end
@@ -2009,12 +2380,15 @@
     check_read(ADDR_CONFIG, CONFIG_ALL_ON, '1, "CONFIG in dsp reset");
     check_read(ADDR_COMMIT, 32'h1, 32'h1, "COMMIT in dsp reset");
 
-    // first cycle after the dsp reset ends
+    // First cycle after the dsp reset ends. Traffic goes on, so only phase valid and phase
+    // lost are known, both 0, since theta comes back only at the second pilot event.
     wait (dsp_rst_n);
     issue_now = 1'b1;
     ahb_read(ADDR_STATUS, data, resp);
     if (resp != RESP_OKAY && resp != RESP_ERROR)
       fail($sformatf("STATUS read as the dsp reset ends: %s", resp_name(resp)));
+    else if (resp == RESP_OKAY && (data & PHASE_BITS) !== 32'h0)
+      fail($sformatf("STATUS read as the dsp reset ends: %08h, expected bits 10 and 9 clear", data));
     wait_dsp_domain(1'b0, 64, "end of dsp reset");
 
     // COMMIT bit 0 falls within 3 dsp_clk and 3 fabric_clk cycles of the
@@ -2029,7 +2403,7 @@
         break;
       end
     end while (data[0] !== 1'b0 && resp == RESP_OKAY);
-    check_read(ADDR_STATUS, 32'h0, 32'h0, "STATUS as soon as COMMIT reads 0");
+    check_read(ADDR_STATUS, 32'h0, PHASE_BITS, "STATUS as soon as COMMIT reads 0");
     stream_window(committed_mask, stream_settle, 128);
 
     // a COMMIT as soon as COMMIT reads 0 waits for the resend, then takes the next epoch
@@ -2114,7 +2488,7 @@
     logic [31:0] held;
     int stream_settle;
 
-    watchdog_limit = 200000;
+    watchdog_limit = 300000;
     stream_settle = LATENCY + 2 * marker_period + 64;
     power_on_reset();
     wait_dsp_domain(1'b0, 64, "after reset");
@@ -2438,7 +2812,7 @@
     clocks = $sformatf("fabric_clk at %0.3f ns", free_fabric_ns);
     $display("crossings follow in the same run with %s", clocks);
     free_fabric_clock();
-    watchdog_limit = edge_count + 400000;
+    watchdog_limit = edge_count + 500000;
     stream_settle = LATENCY + 2 * marker_period + 64;
 
     commit_all_on("crossings");
@@ -2459,11 +2833,13 @@
     status_set_wins("markers on an idle word", 32'h0F0, 4'b0000, 4'hF, 1, -8, 24);
     status_set_wins("valid mismatch", 32'h100, 4'b1110, 4'b0000, 1, -8, 24);
     status_set_wins("extrapolated", 32'h00F, 4'hF, 4'hF, 65, -80, -48);
+    run_phase_lost(PHASE_LOST_LEAD_FIRST, PHASE_LOST_LEAD_LAST);
     status_write_as_fabric_reset_ends();
+    status_read_as_fabric_reset_ends();
     for (int which = RESET_DSP; which <= RESET_BOTH; which++) begin
       resets_in_status_writes(which, clocks);
       if (which != RESET_FABRIC)
-        status_write_as_resets_end(which, clocks);
+        status_access_as_resets_end(which, clocks);
     end
     check_read(ADDR_ID, ID_VALUE, '1, "ID at the end");
   endtask
@@ -2502,6 +2878,7 @@
         end
       end
 
+    $display("STATUS reads with bit 10 held to the bench's expectation: %0d", lost_reads_checked);
     $display("test %s: %0d dsp cycles, %0d output mismatches, %0d check errors, %0d AHB protocol errors",
              test_name, edge_count, mismatch_count, error_count, monitor_errors);
     if (failures == 0) begin
diff -ruN a/tb/status/README.rst b/tb/status/README.rst
--- a/tb/status/README.rst
+++ b/tb/status/README.rst
@@ -9,8 +9,8 @@
 
 ``cpr_status_tb`` runs the top-level testbench (``cpr_top_tb``) on our case, which compares the
 dm outputs and the register reads with the model as that testbench always does. It also watches
-the bus and holds bits 8:0 of every STATUS read to the value that the specification gives for its
-step. That verdict is handed to the top-level testbench as errors before it prints its own, so
+the bus and holds the sticky bits (10 and 8:0) of every STATUS read to the value that the
+specification gives for its step. That verdict is handed to the top-level testbench as errors before it prints its own, so
 ``BENCH PASS`` stays the last line and comes only when every step agrees. The top-level
 testbench's watchdog stops a run that gives no verdict. Sign-off runs the bench as an extra bench
 of both the partition and the top.
@@ -37,11 +37,12 @@
 1353   Word 645 on sc1 to sc3 alone, a data word                0x100        0x100        0x000
 2053   Word 645 on sc0 alone, so the four counts agree again
 2253   Traffic resumes on every subcarrier
-2567   Traffic stops at the end of interval 59                  0x10F        0x1FF        0x000
+2567   Traffic stops at the end of interval 59                  0x10F        0x5FF        0x000
 3267   Word 960 on sc1 to sc3 alone, the pilot of interval 60   0x10E        0x10E        0x000
 =====  =======================================================  ===========  ===========  ===========
 
-The values are bits 8:0. The generator runs the model on the case and stops unless the model's
+The values are bits 10 and 8:0. The case changes no configuration, so phase lost (bit 10) stays
+clear. The generator runs the model on the case and stops unless the model's
 reads give the values of the table with every sticky bit decided, and the bench holds the RTL to
 the same table. The case is written from a fixed seed, and the command below reproduces it::
 
diff -ruN a/tb/status/cases/status_words/case.json b/tb/status/cases/status_words/case.json
--- a/tb/status/cases/status_words/case.json
+++ b/tb/status/cases/status_words/case.json
@@ -91,7 +91,7 @@
       "10f"
     ],
     [
-      "clear of bits 8:0",
+      "clear of bits 10 and 8:0",
       "000"
     ],
     [
diff -ruN a/tb/status/cases/status_words/ctrl.txt b/tb/status/cases/status_words/ctrl.txt
--- a/tb/status/cases/status_words/ctrl.txt
+++ b/tb/status/cases/status_words/ctrl.txt
@@ -256,16 +256,16 @@
 init wr 7fc 93bb049c
 init wr 004 000f20f1
 init wr 008 00000001
-953 rd 00c 0000020f 000003ff
+953 rd 00c 0000020f 000007ff
 1053 wr 00c 0000000f
-1153 rd 00c 00000200 000003ff
-1653 rd 00c 00000300 000003ff
+1153 rd 00c 00000200 000007ff
+1653 rd 00c 00000300 000007ff
 1753 wr 00c 00000100
-1853 rd 00c 00000200 000003ff
-2867 rd 00c 0000030f 000003ff
-2967 wr 00c 000001ff
-3067 rd 00c 00000200 000003ff
-3567 rd 00c 0000030e 000003ff
+1853 rd 00c 00000200 000007ff
+2867 rd 00c 0000030f 000007ff
+2967 wr 00c 000005ff
+3067 rd 00c 00000200 000007ff
+3567 rd 00c 0000030e 000007ff
 3667 wr 00c 0000010e
-3767 rd 00c 00000200 000003ff
+3767 rd 00c 00000200 000007ff
 3966 end
diff -ruN a/tb/status/cpr_status_tb.sv b/tb/status/cpr_status_tb.sv
--- a/tb/status/cpr_status_tb.sv
+++ b/tb/status/cpr_status_tb.sv
@@ -1,7 +1,7 @@
 `timescale 1ns/1ps
 
-// STATUS testbench: the top-level testbench on our case, with every STATUS read held to the
-// value that the specification gives for its step
+// STATUS testbench: the top-level testbench on our case, with the sticky bits of every STATUS
+// read held to the value that the specification gives for its step
 module cpr_status_tb;
 
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
@@ -9,16 +9,18 @@
 
   cpr_top_tb u_bench ();
 
-  // bits 8:0 of each STATUS read of the case, in bus order
-  localparam logic [8:0] EXPECTED [STEPS] = '{
-    9'h00F,
-    9'h000,
-    9'h100,
-    9'h000,
-    9'h10F,
-    9'h000,
-    9'h10E,
-    9'h000
+  // The sticky bits 10 and 8:0 of each STATUS read of the case, in bus order. The case
+  // changes no configuration, so phase lost stays clear throughout.
+  localparam logic [31:0] STICKY = 32'h0000_05FF;
+  localparam logic [31:0] EXPECTED [STEPS] = '{
+    32'h00F,
+    32'h000,
+    32'h100,
+    32'h000,
+    32'h10F,
+    32'h000,
+    32'h10E,
+    32'h000
   };
 
   string step_names [STEPS] = '{
@@ -27,7 +29,7 @@
     "after a word on sc1 to sc3 off the pilot grid",
     "after the clear of bit 8",
     "after a word on sc0 alone and the second stop",
-    "after the clear of bits 8:0",
+    "after the clear of bits 10 and 8:0",
     "after a word on sc1 to sc3 at a pilot",
     "after the clear of bits 8 and 3:1"
   };
@@ -65,11 +67,11 @@
     if (reads.size() != STEPS)
       u_bench.fail($sformatf("status: %0d STATUS reads completed, expected %0d", reads.size(), STEPS));
     for (int i = 0; i < STEPS && i < reads.size(); i++) begin
-      if (reads[i][8:0] !== EXPECTED[i])
-        u_bench.fail($sformatf("status: STATUS %s read %03h in bits 8:0, expected %03h", step_names[i],
-                               reads[i][8:0], EXPECTED[i]));
+      if ((reads[i] & STICKY) !== EXPECTED[i])
+        u_bench.fail($sformatf("status: STATUS %s read %03h in bits 10 and 8:0, expected %03h", step_names[i],
+                               reads[i] & STICKY, EXPECTED[i]));
       else
-        $display("status: STATUS %s reads %03h as expected", step_names[i], reads[i][8:0]);
+        $display("status: STATUS %s reads %03h as expected", step_names[i], reads[i] & STICKY);
     end
   end
 
diff -ruN a/tb/status/gen_status_cases.py b/tb/status/gen_status_cases.py
--- a/tb/status/gen_status_cases.py
+++ b/tb/status/gen_status_cases.py
@@ -17,7 +17,7 @@
 
 FIRST_MARKER = 8
 WORDS_PER_INTERVAL = 16
-STICKY = 0x1FF
+STICKY = 0x5FF
 
 # Each event is read 300 cycles on, cleared, and read again, before the next event comes
 EVENT_SPACING = 700
@@ -27,18 +27,19 @@
 DATA_WORD_POSITION = 40 * WORDS_PER_INTERVAL + 5
 PILOT_WORD_POSITION = 60 * WORDS_PER_INTERVAL
 
-# Every STATUS read in order, with the bits 8:0 that the specification gives for it (section
-# Coarse derotator, and the interface's section STATUS). A stop leaves the interval of its last
-# pilot without a message, so all four partitions extrapolate there. A word on sc1 to sc3 alone
-# sets the valid mismatch bit. When it is a pilot, the reference sc0 sends no report, no message
-# follows, and the three partitions extrapolate.
+# Every STATUS read in order, with the bits 10 and 8:0 that the specification gives for it
+# (section Coarse derotator, and the interface's section STATUS). A stop leaves the interval of
+# its last pilot without a message, so all four partitions extrapolate there. A word on sc1 to
+# sc3 alone sets the valid mismatch bit. When it is a pilot, the reference sc0 sends no report,
+# no message follows, and the three partitions extrapolate. No configuration changes, so phase
+# lost stays clear.
 STEPS = [
     ("first stop", 0x00F),
     ("clear of bits 3:0", 0x000),
     ("word on sc1 to sc3 off the pilot grid", 0x100),
     ("clear of bit 8", 0x000),
     ("word on sc0 alone and the second stop", 0x10F),
-    ("clear of bits 8:0", 0x000),
+    ("clear of bits 10 and 8:0", 0x000),
     ("word on sc1 to sc3 at a pilot", 0x10E),
     ("clear of bits 8 and 3:1", 0x000),
 ]
