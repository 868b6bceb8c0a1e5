--- a/tb/noosa_link_partner.sv
+++ b/tb/noosa_link_partner.sv
@@ -52,6 +52,9 @@
   int credit_now_tag = 0;
   bit word1_last = 0;
   int reissue_left = 0;
+  int clear_left = 0;
+  bit clear_now = 0;
+  int clear_address = 0;
 
   initial begin
     rx_valid = 1'b0;
@@ -88,6 +91,8 @@
       rx_partials[l]++;
     rx_word = 0;
     gap_left = 0;
+    clear_left = 0;
+    clear_now = 0;
   endfunction
 
   // Slice went into reset: every connection is closed
@@ -96,6 +101,8 @@
     core_downs[l]++;
     expect_bad[l] = 0;
     expect_unknown[l] = 0;
+    expect_rx[l] = 0;
+    expect_tx[l] = 0;
     for (int e = 0; e < ENTRIES; e++) begin
       pc_state[l][e] = P_CLOSED;
       pc_close[l][e] = 1'b0;
@@ -331,8 +338,10 @@
     int t;
     logic [63:0] w0;
 
-    // injected packet
-    if (inject_request[l]) begin
+    // injected packet, unless a configuration packet goes ahead of it
+    if (inject_request[l] && inject_pause[l] > 0) begin
+      inject_pause[l]--;
+    end else if (inject_request[l] && !(cfg_ahead[l] && cfg_pending[l] && config_credit[l] > 0)) begin
       t = inject_tag[l];
       if (!inject_uses_credit[l] || credit[l][t] > 0) begin
         if (inject_uses_credit[l]) begin
@@ -351,6 +360,8 @@
     // configuration packet
     if (cfg_pending[l] && config_credit[l] > 0) begin
       config_credit[l] = 0;
+      if (cfg_ahead[l])
+        inject_pause[l] = cfg_gap[l];
       pk_class = K_CONFIG;
       pk_kind = cfg_kind[l];
       w0 = {draw(), cfg_word[l]};
@@ -407,8 +418,58 @@
     end
   endfunction
 
+  // Count one event, unless the clear of its counter comes at the same edge
+  function automatic void count_event(input int address);
+    if (clear_now && address == clear_address) begin
+      clear_meetings[l][address - R_BAD]++;
+      if ((address == R_BAD && expect_bad[l] == COUNTER_MAX) ||
+          (address == R_UNKNOWN && expect_unknown[l] == COUNTER_MAX))
+        clear_meetings_full[l]++;
+      $display("%0.3f ns link %0d: clear of register %02h meets the count of this packet (BAD %04h UNKNOWN %04h RX %04h TX %04h)",
+               $realtime, l, address, expect_bad[l], expect_unknown[l], expect_rx[l] % 65536,
+               expect_tx[l] % 65536);
+      return;
+    end
+    if (address == R_BAD && expect_bad[l] < COUNTER_MAX)
+      expect_bad[l]++;
+    else if (address == R_UNKNOWN && expect_unknown[l] < COUNTER_MAX)
+      expect_unknown[l]++;
+    else if (address == R_RX)
+      expect_rx[l]++;
+    else if (address == R_TX)
+      expect_tx[l]++;
+  endfunction
+
+  // Time the clear of a counter write sent ahead of a stream of packets
+  function automatic void clear_start();
+    logic [31:0] w;
+    w = cfg_word[l];
+    if (w[31:30] != 2'd1 || w[27:24] != 4'(l) || w[23:16] < 8'(R_BAD) || w[23:16] > 8'(R_TX))
+      return;
+    for (int m = 0; m < LINKS; m++)
+      if (m != l && (cfg_pending[m] || cfg_in_flight[m])) begin
+        error($sformatf("link %0d: counter write %08h meets a request of link %0d, so its clear cannot be timed",
+                        l, w, m));
+        return;
+      end
+    clear_address = w[23:16];
+    clear_left = (clear_address == R_TX) ? CLEAR_MEETS_TX_WORD1 : CLEAR_MEETS_WORD1;
+  endfunction
+
+  function automatic void clear_counter();
+    if (clear_address == R_BAD)
+      expect_bad[l] = 0;
+    else if (clear_address == R_UNKNOWN)
+      expect_unknown[l] = 0;
+    else if (clear_address == R_RX)
+      expect_rx[l] = 0;
+    else
+      expect_tx[l] = 0;
+  endfunction
+
   // Account for a packet whose word 1 goes out now
   function automatic void commit_packet();
+    count_event(R_RX);
     case (pk_class)
       K_DATA: begin
         conn_sent[l][pk_tag]++;
@@ -425,7 +486,7 @@
       K_CONFIG: begin
         cfg_pending[l] = 1'b0;
         if (pk_kind != 0) begin
-          expect_bad[l]++;
+          count_event(R_BAD);
           cfg_lost[l]++;
           reissue_left = CONFIG_REISSUE_DELAY;
           if (cfg_open_entry[l] >= 0)
@@ -435,6 +496,8 @@
           cfg_in_flight[l] = 1'b1;
           if (cfg_open_entry[l] >= 0)
             pc_state[l][cfg_open_entry[l]] = P_OPENING;
+          if (cfg_ahead[l])
+            clear_start();
         end
       end
       default: begin
@@ -442,10 +505,7 @@
           inject_repeat[l]--;
         else
           inject_request[l] = 1'b0;
-        if (pk_kind >= 2)
-          expect_bad[l]++;
-        else
-          expect_unknown[l]++;
+        count_event((pk_kind >= 2) ? R_BAD : R_UNKNOWN);
       end
     endcase
   endfunction
@@ -523,6 +583,7 @@
         tx_word = 1'b1;
       end else begin
         tx_word = 1'b0;
+        count_event(R_TX);
         if (tx_c0[1:0] == 2'b11 && tx_ctrl == 8'hFF)
           take_response(tx_data);
         else
@@ -601,7 +662,15 @@
   endtask
 
   always @(negedge clk) begin
+    if (clear_left > 0) begin
+      clear_left--;
+      clear_now = clear_left == 0;
+    end
     step();
+    if (clear_now) begin
+      clear_counter();
+      clear_now = 1'b0;
+    end
     up_prev2 = up_prev;
     up_prev = partner_up;
     tx_outstanding[l] = tx_out;
--- a/tb/noosa_tb_pkg.sv
+++ b/tb/noosa_tb_pkg.sv
@@ -32,6 +32,19 @@
   // configuration credit issued again (Noosa-EXP ports and registers, Link protocol)
   localparam int CONFIG_REISSUE_DELAY = 4;
 
+  // BAD and UNKNOWN hold at this value until a write clears them
+  localparam int COUNTER_MAX = 16'hFFFF;
+
+  // Cycles from word 1 of a counter write request to word 1 of the packet whose
+  // count meets the clear, with the configuration unit idle (Noosa-EXP ports
+  // and registers, Slice registers)
+  localparam int CLEAR_MEETS_WORD1 = 3;
+
+  // Cycles from word 1 of a counter write request on the receive link to word 1
+  // of the transmitted packet whose TX count meets the clear, with the
+  // configuration unit idle (Noosa-EXP ports and registers, Slice registers)
+  localparam int CLEAR_MEETS_TX_WORD1 = 5;
+
   // partner entry states
   localparam int P_CLOSED = 0;
   localparam int P_OPENING = 1;
@@ -199,6 +212,9 @@
   int inject_repeat [LINKS];
   int expect_bad [LINKS];
   int expect_unknown [LINKS];
+  int unsigned expect_rx [LINKS];
+  int unsigned expect_tx [LINKS];
+  int inject_pause [LINKS];
 
   // configuration requests
   bit cfg_pending [LINKS];
@@ -210,6 +226,13 @@
   logic [31:0] cfg_response [LINKS];
   int cfg_done [LINKS];
   int cfg_lost [LINKS];
+  bit cfg_ahead [LINKS];
+  int cfg_gap [LINKS];
+
+  // counter clears that met an increment, by link and counter (BAD, UNKNOWN, RX,
+  // TX), and those of BAD and UNKNOWN at 0xFFFF
+  int unsigned clear_meetings [LINKS][4];
+  int unsigned clear_meetings_full [LINKS];
 
   // statistics
   int unsigned rx_packets [LINKS];
@@ -319,6 +342,9 @@
       inject_repeat[l] = 0;
       expect_bad[l] = 0;
       expect_unknown[l] = 0;
+      expect_rx[l] = 0;
+      expect_tx[l] = 0;
+      inject_pause[l] = 0;
       cfg_pending[l] = 1'b0;
       cfg_word[l] = '0;
       cfg_kind[l] = 0;
@@ -328,6 +354,11 @@
       cfg_response[l] = '0;
       cfg_done[l] = 0;
       cfg_lost[l] = 0;
+      cfg_ahead[l] = 1'b0;
+      cfg_gap[l] = 0;
+      for (int c = 0; c < 4; c++)
+        clear_meetings[l][c] = 0;
+      clear_meetings_full[l] = 0;
       rx_packets[l] = 0;
       tx_packets[l] = 0;
       tx_partials[l] = 0;
--- a/tb/noosa_tb_seq.sv
+++ b/tb/noosa_tb_seq.sv
@@ -826,12 +826,95 @@
       wind_down("config");
     endtask
 
+    static function automatic int error_counter(input int l);
+      return (l % 2 == 0) ? R_BAD : R_UNKNOWN;
+    endfunction
+
+    // Read RX, which counts the read request itself before it is read
+    static task automatic expect_rx_read(input int l, input string what);
+      int value;
+      reg_read(l, l, R_RX, value);
+      if (value != expect_rx[l] % 65536)
+        error($sformatf("link %0d: %s: RX reads %04h, expected %04h", l, what, value,
+                        expect_rx[l] % 65536));
+    endtask
+
+    // Read TX, whose value leaves out the response to the read itself
+    static task automatic expect_tx_read(input int l, input string what);
+      int value;
+      reg_read(l, l, R_TX, value);
+      if (value != (expect_tx[l] - 1) % 65536)
+        error($sformatf("link %0d: %s: TX reads %04h, expected %04h", l, what, value,
+                        (expect_tx[l] - 1) % 65536));
+    endtask
+
+    // Post one counter write on every link and wait for the responses
+    static task automatic counter_writes(input int address);
+      logic [31:0] response;
+      int result;
+      for (int l = 0; l < LINKS; l++)
+        cfg_post(l, request(1, l, address, 0));
+      for (int l = 0; l < LINKS; l++) begin
+        cfg_wait(l, response, result);
+        if (result != 0 || response[29:28] != 2'd0)
+          error($sformatf("link %0d: counter write %02h gave %0d, %08h", l, address, result,
+                          response));
+      end
+    endtask
+
+    // Send count packets without credits, malformed on even links and on a tag
+    // that is not open on odd links, or the other way round when swapped
+    static task automatic flood(input int l, input int count, input bit swapped = 1'b0);
+      bit malformed;
+      malformed = (l % 2 == 0) != swapped;
+      inject_uses_credit[l] = 1'b0;
+      inject_tag[l] = malformed ? 10'h300 + l : 10'h2F0 + l;
+      inject_kind[l] = malformed ? 2 + (l / 2) % 2 : (l / 2) % 2;
+      inject_length[l] = l;
+      inject_repeat[l] = count - 1;
+      inject_request[l] = 1'b1;
+    endtask
+
+    static task automatic flood_wait();
+      for (int l = 0; l < LINKS; l++)
+        while (inject_request[l])
+          cycles(16);
+      cycles(4);
+    endtask
+
+    // Require clears that met a count: of BAD or UNKNOWN at 0xFFFF and below it, of
+    // RX, and of TX on every link
+    static task automatic check_meetings();
+      int unsigned full;
+      int unsigned below;
+      int unsigned rx;
+      full = 0;
+      below = 0;
+      rx = 0;
+      for (int l = 0; l < LINKS; l++) begin
+        $display("link %0d: clears that met a count: BAD %0d, UNKNOWN %0d, RX %0d, TX %0d, at 0xFFFF %0d",
+                 l, clear_meetings[l][0], clear_meetings[l][1], clear_meetings[l][2],
+                 clear_meetings[l][3], clear_meetings_full[l]);
+        full += clear_meetings_full[l];
+        below += clear_meetings[l][0] + clear_meetings[l][1] - clear_meetings_full[l];
+        rx += clear_meetings[l][2];
+        if (clear_meetings[l][3] == 0)
+          error($sformatf("link %0d: no clear of TX met a count", l));
+      end
+      if (full == 0)
+        error("no clear of BAD or UNKNOWN at 0xFFFF met a count");
+      if (below == 0)
+        error("no clear of BAD or UNKNOWN below 0xFFFF met a count");
+      if (rx == 0)
+        error("no clear of RX met a count");
+    endtask
+
     static task automatic test_errors();
       int held;
       int status;
       logic [31:0] response;
       int result;
-      watchdog_ns = 100000.0;
+      watchdog_ns = 300000.0;
       power_on(60.0);
       open_set(4, 0, 1, 1'b0);
 
@@ -979,24 +1062,108 @@
         expect_read(l, l, R_UNKNOWN, 0, "UNKNOWN after a write");
       end
 
-      // Carry BAD past 0x7FFF on every link
-      $display("%0.0f ns BAD counts past 0x7FFF on every link", $realtime);
+      // Carry UNKNOWN on even links and BAD on odd links past 0x7FFF, so that the top
+      // bit of both counters is set in every slice
+      $display("%0.0f ns UNKNOWN on even links and BAD on odd links past 0x7FFF", $realtime);
       traffic(M_OFF, PICK_ORDER, 0);
       drain(2000);
+      for (int l = 0; l < LINKS; l++)
+        flood(l, 16'h8000 + 16 - ((l % 2 == 0) ? expect_unknown[l] : expect_bad[l]), 1'b1);
+      flood_wait();
+      for (int l = 0; l < LINKS; l++)
+        expect_read(l, l, (l % 2 == 0) ? R_UNKNOWN : R_BAD, 16'h8010, "past 0x7FFF");
+
+      // Carry BAD on even links and UNKNOWN on odd links past 0xFFFF, RX wraps
+      $display("%0.0f ns BAD on even links and UNKNOWN on odd links past 0xFFFF, RX past 0xFFFF",
+               $realtime);
+      counter_writes(R_RX);
+      for (int l = 0; l < LINKS; l++) begin
+        expect_rx[l] = 0;
+        flood(l, COUNTER_MAX + 64 - ((l % 2 == 0) ? expect_bad[l] : expect_unknown[l]));
+      end
+      flood_wait();
       for (int l = 0; l < LINKS; l++) begin
-        inject_uses_credit[l] = 1'b0;
-        inject_tag[l] = 10'h300 + l;
-        inject_kind[l] = 2 + l % 2;
-        inject_length[l] = l;
-        inject_repeat[l] = 16'h8000 - expect_bad[l];
-        inject_request[l] = 1'b1;
+        expect_read(l, l, error_counter(l), COUNTER_MAX, "held at 0xFFFF");
+        expect_rx_read(l, "RX past 0xFFFF");
       end
+
+      // Clear BAD or UNKNOWN at 0xFFFF on links 2, 3, 6 and 7
+      $display("%0.0f ns BAD and UNKNOWN cleared at 0xFFFF", $realtime);
+      for (int l = 0; l < LINKS; l++) begin
+        if ((l / 2) % 2 == 0)
+          continue;
+        reg_write(l, l, error_counter(l), 16'hFFFF, status);
+        if (l % 2 == 0)
+          expect_bad[l] = 0;
+        else
+          expect_unknown[l] = 0;
+        expect_read(l, l, error_counter(l), 0, "cleared at 0xFFFF");
+      end
+
+      // Clear a counter while packets are counted every second cycle, one link
+      // at a time so that the configuration unit is idle. The gap puts word 1 of
+      // a packet where its count meets the clear: BAD or UNKNOWN at 0xFFFF on
+      // links 0, 1, 4 and 5, and RX on links 2, 3, 6 and 7.
+      $display("%0.0f ns counters cleared under a stream of counted packets", $realtime);
+      for (int l = 0; l < LINKS; l++) begin
+        flood(l, 40);
+        cycles(16);
+        cfg_ahead[l] = 1'b1;
+        cfg_gap[l] = CLEAR_MEETS_WORD1 - 2;
+        reg_write(l, l, ((l / 2) % 2 == 0) ? error_counter(l) : R_RX, 16'h0000, status);
+        cfg_ahead[l] = 1'b0;
+        flood_wait();
+        expect_read(l, l, error_counter(l), (l % 2 == 0) ? expect_bad[l] : expect_unknown[l],
+                    "counting again");
+        expect_rx_read(l, "RX after the stream");
+      end
+
+      // The same with the roles swapped: BAD or UNKNOWN below 0xFFFF on links 2, 3, 6
+      // and 7, and RX on links 0, 1, 4 and 5
+      $display("%0.0f ns counters cleared below 0xFFFF under a stream of counted packets",
+               $realtime);
+      for (int l = 0; l < LINKS; l++) begin
+        flood(l, 40);
+        cycles(16);
+        cfg_ahead[l] = 1'b1;
+        cfg_gap[l] = CLEAR_MEETS_WORD1 - 2;
+        reg_write(l, l, ((l / 2) % 2 == 1) ? error_counter(l) : R_RX, 16'h0000, status);
+        cfg_ahead[l] = 1'b0;
+        flood_wait();
+        expect_read(l, l, error_counter(l), (l % 2 == 0) ? expect_bad[l] : expect_unknown[l],
+                    "counting again below 0xFFFF");
+        expect_rx_read(l, "RX after the second stream");
+      end
+
+      // TX counts every packet sent since the reset, responses included
+      $display("%0.0f ns TX since the reset", $realtime);
       for (int l = 0; l < LINKS; l++)
-        while (inject_request[l])
-          cycles(16);
-      cycles(4);
+        expect_tx_read(l, "TX since the reset");
+
+      // Clear TX while each link transmits a packet every second cycle, one link at a
+      // time so that the configuration unit is idle, until a clear meets the count of
+      // a transmitted packet. The link's own sending stops, so that its request can
+      // start in any cycle, and each try starts one cycle later than the one before.
+      $display("%0.0f ns TX cleared under a stream of transmitted packets", $realtime);
+      traffic(M_FULL, PICK_ORDER, 0);
+      cycles(200);
+      for (int l = 0; l < LINKS; l++) begin
+        mode[l] = M_OFF;
+        cycles(16);
+        for (int k = 0; k < 8 && clear_meetings[l][3] == 0; k++) begin
+          cycles(1 + k);
+          cfg_ahead[l] = 1'b1;
+          cfg_gap[l] = 0;
+          reg_write(l, l, R_TX, 16'h0000, status);
+          cfg_ahead[l] = 1'b0;
+        end
+        mode[l] = M_FULL;
+      end
+      traffic(M_OFF, PICK_ORDER, 0);
+      drain(4000);
       for (int l = 0; l < LINKS; l++)
-        expect_read(l, l, R_BAD, expect_bad[l], "BAD past 0x7FFF");
+        expect_tx_read(l, "TX after the stream");
+      check_meetings();
       wind_down("errors");
     endtask
 
