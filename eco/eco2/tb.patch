--- a/tb/noosa_link_partner.sv
+++ b/tb/noosa_link_partner.sv
@@ -55,6 +55,10 @@ module noosa_link_partner
   int clear_left = 0;
   bit clear_now = 0;
   int clear_address = 0;
+  int cycle = 0;
+  int credit_tag_now = -1;
+  int credit_tag_before = -1;
+  bit word1_owed = 0;
 
   initial begin
     rx_valid = 1'b0;
@@ -93,6 +97,7 @@ module noosa_link_partner
     gap_left = 0;
     clear_left = 0;
     clear_now = 0;
+    word1_owed = 0;
   endfunction
 
   // Slice went into reset: every connection is closed
@@ -136,6 +141,7 @@ module noosa_link_partner
       error($sformatf("link %0d: response %08h to a soft reset request", l, response));
     cfg_in_flight[l] = 1'b0;
     cfg_response[l] = response;
+    response_cycle[l] = cycle;
     cfg_done[l]++;
     entry = cfg_open_entry[l];
     cfg_open_entry[l] = -1;
@@ -238,8 +244,9 @@ module noosa_link_partner
   // Take one receive credit
   function automatic void take_credit(input int tag);
     if (tag == CONFIG_TAG) begin
+      config_credit_cycle[l] = cycle;
       if (config_credit[l] != 0)
-        error($sformatf("link %0d: second configuration credit", l));
+        error($sformatf("link %0d: second configuration credit, the partner holds two", l));
       else if (cfg_in_flight[l])
         error($sformatf("link %0d: configuration credit before the response", l));
       config_credit[l] = 1;
@@ -332,6 +339,25 @@ module noosa_link_partner
     gap_left = (gap[l] > 0) ? int'(draw() % (gap[l] + 1)) : 0;
   endfunction
 
+  // Start a packet of entry rise_word0 as partner_up rises
+  // The partner holds no credit then, so word 1 waits for the first credit for its tag.
+  function automatic void start_rise_packet();
+    int e;
+    int t;
+    logic [63:0] w0;
+    e = rise_word0[l];
+    t = pc_tag[l][e];
+    rise_word0[l] = -1;
+    pk_class = K_DATA;
+    pk_entry = e;
+    pk_tag = t;
+    pk_kind = 0;
+    w0 = word0_data(l, t, 0, 3, conn_gen[l][t], conn_sent[l][t]);
+    send_word0(w0, ctrl0(0, 3, t), word1_data(w0), t[7:0]);
+    word1_owed = 1'b1;
+    rise_word0_cycle[l] = cycle;
+  endfunction
+
   // Start the next packet, if any
   function automatic void start_packet();
     int e;
@@ -510,9 +536,21 @@ module noosa_link_partner
     endcase
   endfunction
 
+  // Check for credits of tag down_on_credit in this cycle and the last
+  // Below HELD_MAX the slice then lends the tag another credit at the next edge.
+  function automatic bit on_lending_credit();
+    int t;
+    t = down_on_credit[l];
+    return credit_tag_now == t && credit_tag_before == t && credit[l][t] + 1 < HELD_MAX;
+  endfunction
+
   // Run one cycle; up_prev holds what the slice sampled at the last edge
   task automatic step();
+    bit rising;
     l = int'(link_id);
+    cycle++;
+    credit_tag_before = credit_tag_now;
+    credit_tag_now = (rx_credit === 1'b1) ? int'(rx_credit_tag) : -1;
     if (last_edge > 0.0)
       period_ns[l] = $realtime - last_edge;
     last_edge = $realtime;
@@ -553,11 +591,17 @@ module noosa_link_partner
                       tx_valid));
 
     // receive credits
+    // A credit counts when partner_up is high in the same cycle, the cycle of its rise
+    // included (Noosa-EXP ports and registers, Link protocol, Status and reset rules).
+    // One taken in the cycle partner_up falls is cleared with the rest below.
+    rising = !partner_up && down_left <= 1 && !down_request[l];
     if (rx_credit === 1'b1) begin
-      if (up_prev)
-        take_credit(int'(rx_credit_tag));
-      else if (!up_prev2)
+      if (!up_prev && !up_prev2)
         error($sformatf("link %0d: credit for tag %03h while partner_up low", l, rx_credit_tag));
+      else if (up_prev || rising)
+        take_credit(int'(rx_credit_tag));
+      if (!up_prev && rising)
+        rise_credit_tag[l] = int'(rx_credit_tag);
     end
 
     // configuration credit owed for a malformed configuration packet
@@ -607,10 +651,17 @@ module noosa_link_partner
     if (partner_up && down_request[l] &&
         (cfg_in_flight[l] ? down_in_request[l] && word1_last : !down_in_request[l]) &&
         (!down_after_word0[l] || (tx_word && tx_valid === 1'b1)) &&
-        (!down_with_word1[l] || rx_word) && (!down_after_word1[l] || word1_last)) begin
+        (!down_with_word1[l] || rx_word) && (!down_after_word1[l] || word1_last) &&
+        (down_on_credit[l] < 0 || on_lending_credit()) &&
+        (down_after_response[l] == 0 ||
+         (response_cycle[l] >= 0 && cycle - response_cycle[l] == down_after_response[l] - 1))) begin
       partner_up = 1'b0;
       down_request[l] = 1'b0;
       down_left = down_cycles[l];
+      down_cycle[l] = cycle;
+      rise_credit_tag[l] = -1;
+      if (down_on_credit[l] >= 0)
+        down_credit_held[l] = credit[l][down_on_credit[l]];
 
       // Word 1 in the cycle partner_up falls must be ignored by the slice
       if (down_with_word1[l]) begin
@@ -625,14 +676,21 @@ module noosa_link_partner
       if (down_left == 0 && !down_request[l]) begin
         partner_up = 1'b1;
         partner_resets[l]++;
+        rise_cycle[l] = cycle;
         tx_return = tx_credits_full[l];
         link_up_time = $realtime;
         first_config = 1'b1;
       end
     end
     partner_is_up[l] = partner_up;
-    if (!partner_up || !up_prev)
+    if (!up_prev && partner_up != rising)
+      error($sformatf("link %0d: partner_up %b, foreseen %b for the credit of this cycle", l,
+                      partner_up, rising));
+    if (!partner_up || !up_prev) begin
+      if (partner_up && rise_word0[l] >= 0 && !rx_word)
+        start_rise_packet();
       return;
+    end
 
     // transmit credit return
     if (tx_return > 0 && !withhold[l]) begin
@@ -645,7 +703,13 @@ module noosa_link_partner
 
     // receive words
     if (rx_word) begin
-      if (!hold_word1[l]) begin
+      if (word1_owed && credit[l][pk_tag] > 0) begin
+        credit[l][pk_tag]--;
+        credit_total[l]--;
+        word1_owed = 1'b0;
+        rise_word1_cycle[l] = cycle;
+      end
+      if (!hold_word1[l] && !word1_owed) begin
         if (gap_left > 0) begin
           gap_left--;
         end else begin
--- a/tb/noosa_tb_pkg.sv
+++ b/tb/noosa_tb_pkg.sv
@@ -267,6 +267,23 @@ package noosa_tb_pkg;
   bit down_in_request [LINKS];
   bit relearn [LINKS];
 
+  // partner resets placed on credits of a tag, on the configuration credit
+  // that follows a response by a number of cycles, or before word 0 of an
+  // entry sent as partner_up rises (-1, 0 and -1 when not placed)
+  int down_on_credit [LINKS];
+  int down_after_response [LINKS];
+  int rise_word0 [LINKS];
+
+  // cycles and credits seen around the placed resets, -1 for none
+  int down_cycle [LINKS];
+  int rise_cycle [LINKS];
+  int response_cycle [LINKS];
+  int config_credit_cycle [LINKS];
+  int rise_word0_cycle [LINKS];
+  int rise_word1_cycle [LINKS];
+  int rise_credit_tag [LINKS];
+  int down_credit_held [LINKS];
+
   // latency probe
   bit latency_probe = 0;
   real latency_sent [LINKS][TAGS];
@@ -329,6 +346,17 @@ package noosa_tb_pkg;
       down_after_word1[l] = 1'b0;
       down_in_request[l] = 1'b0;
       relearn[l] = 1'b0;
+      down_on_credit[l] = -1;
+      down_after_response[l] = 0;
+      rise_word0[l] = -1;
+      down_cycle[l] = -1;
+      rise_cycle[l] = -1;
+      response_cycle[l] = -1;
+      config_credit_cycle[l] = -1;
+      rise_word0_cycle[l] = -1;
+      rise_word1_cycle[l] = -1;
+      rise_credit_tag[l] = -1;
+      down_credit_held[l] = 0;
       reset_lead[l] = -1;
       order_log_on[l] = 1'b0;
       order_log[l].delete();
--- a/tb/noosa_tb_seq.sv
+++ b/tb/noosa_tb_seq.sv
@@ -1173,8 +1173,10 @@ package noosa_tb_seq;
       int variant [LINKS][ENTRIES];
       int hits;
       int late;
+      int churn_resets;
       bit started [LINKS][ENTRIES];
       power_on(60.0);
+      churn_resets = 0;
       open_set(2, 0, 1, 1'b0);
       traffic(M_RANDOM, PICK_ORDER, 160);
       opens = 0;
@@ -1185,6 +1187,17 @@ package noosa_tb_seq;
           started[l][e] = 1'b0;
         end
       for (int i = 0; i < 60000 && opens < target; i++) begin
+        // draw a partner reset, often of one cycle
+        if (i % 100 == 50) begin
+          int unsigned r;
+          r = xorshift(i * 2654435761 + 12345);
+          if (!down_request[r % LINKS]) begin
+            down_after_word1[r % LINKS] = 1'b1;
+            down_cycles[r % LINKS] = (r / LINKS) % 2 ? 1 : 1 + (r / 16) % 12;
+            down_request[r % LINKS] = 1'b1;
+            churn_resets++;
+          end
+        end
         for (int l = 0; l < LINKS; l++) begin
           for (int e = 2; e < 6; e++) begin
             if (pc_state[l][e] == P_OPEN && !started[l][e]) begin
@@ -1210,7 +1223,12 @@ package noosa_tb_seq;
         end
         cycles(4);
       end
-      $display("%0.0f ns %0d opens under traffic", $realtime, opens);
+      for (int l = 0; l < LINKS; l++) begin
+        down_request[l] = 1'b0;
+        down_after_word1[l] = 1'b0;
+      end
+      $display("%0.0f ns %0d opens under traffic, %0d partner resets drawn", $realtime, opens,
+               churn_resets);
       if (opens < target)
         error($sformatf("only %0d of %0d opens", opens, target));
       hits = 0;
@@ -1534,14 +1552,152 @@ package noosa_tb_seq;
           pc_remaining[0][e] = -1;
         end
 
-      // one partner reset while the others run
+      // one partner reset while the others run, and resets of one cycle on links 1 and 3
       $display("%0.0f ns one partner reset while the others run", $realtime);
       down_cycles[6] = 30;
       down_request[6] = 1'b1;
+      down_cycles[1] = 1;
+      down_request[1] = 1'b1;
+      down_cycles[3] = 1;
+      down_request[3] = 1'b1;
       measure(100, 1000);
+      if (down_request[1] || down_request[3] || partner_resets[1] < 2 || partner_resets[3] < 2)
+        error("partners 1 and 3 did not take their one-cycle resets");
       $display("%0.0f ns partner resets: %0d receive and %0d transmit packets cut", $realtime,
                rx_partials[3] + rx_partials[1], tx_partials[4]);
       wind_down("partner");
+      partner_short_reset(3, 6);
+    endtask
+
+    // Wait for a one-cycle reset of partner l
+    static task automatic partner_pulse_wait(input int l, input string what);
+      for (int i = 0; i < 400 && (down_request[l] || !partner_is_up[l]); i++)
+        cycles(1);
+      if (down_request[l] || !partner_is_up[l]) begin
+        error($sformatf("link %0d: placement not reached: no reset %s", l, what));
+        down_request[l] = 1'b0;
+      end else if (rise_cycle[l] != down_cycle[l] + 1) begin
+        error($sformatf("link %0d: partner_up low from cycle %0d to cycle %0d, not for one cycle",
+                        l, down_cycle[l], rise_cycle[l] - 1));
+      end
+    endtask
+
+    static function automatic string credit_name(input int tag);
+      return (tag < 0) ? "none" : $sformatf("tag %03h", tag);
+    endfunction
+
+    // Reset partner l for one cycle, so that slice l samples partner_up low at
+    // edge E alone, and cycle E, from edge E to edge E+1, is high again. Each
+    // case clears UNKNOWN first, so that an earlier loss does not fail it.
+    static task automatic partner_short_reset(input int l, input int d);
+      int tag;
+      int status;
+      int result;
+      int due;
+      logic [31:0] response;
+      tag = tag_for(l, 0, 6);
+      mode[l] = M_OFF;
+      pick[l] = PICK_ORDER;
+
+      // connection credit due in cycle E, packets held until the reset
+      $display("%0.0f ns one-cycle partner reset with a credit for an open tag due in cycle E",
+               $realtime);
+      reg_write(l, l, R_UNKNOWN, 0, status);
+      withhold[d] = 1'b1;
+      open_post(l, 0, tag, d);
+      pc_enable[l][0] = 1'b0;
+      down_on_credit[l] = tag;
+      down_cycles[l] = 1;
+      down_request[l] = 1'b1;
+      open_check(l);
+      partner_pulse_wait(l, "on two credits in a row for the open tag");
+      down_on_credit[l] = -1;
+      $display("%0.0f ns link %0d: credits for tag %03h in cycles %0d and %0d, %0d held; partner_up low in cycle %0d alone; E is edge %0d; credit in cycle E: %s",
+               $realtime, l, tag, down_cycle[l] - 1, down_cycle[l], down_credit_held[l],
+               down_cycle[l], down_cycle[l] + 1, credit_name(rise_credit_tag[l]));
+
+      // send on every credit held until the withheld output stops the lending
+      pc_enable[l][0] = 1'b1;
+      pc_remaining[l][0] = -1;
+      mode[l] = M_FULL;
+      pool_spent(l, -1);
+      pc_enable[l][0] = 1'b0;
+      withhold[d] = 1'b0;
+      for (int i = 0; i < 1000 && conn_recv[l][tag] != conn_sent[l][tag]; i++)
+        cycles(1);
+      $display("%0.0f ns link %0d: %0d of %0d packets on credits held after the reset delivered",
+               $realtime, l, conn_recv[l][tag], conn_sent[l][tag]);
+      if (conn_recv[l][tag] != conn_sent[l][tag])
+        error($sformatf("link %0d: %0d of %0d packets on held credits delivered after a one-cycle partner reset",
+                        l, conn_recv[l][tag], conn_sent[l][tag]));
+      expect_read(l, l, R_UNKNOWN, 0, "UNKNOWN after a one-cycle reset on a connection credit");
+      pool_close(l, 0);
+
+      // configuration credit due in cycle E, timed from word 1 of a response
+      $display("%0.0f ns one-cycle partner reset with the configuration credit due in cycle E",
+               $realtime);
+      reg_write(l, l, R_UNKNOWN, 0, status);
+      expect_read(l, l, R_BAD, 0, "BAD before a one-cycle reset");
+      cycles(20);
+      due = config_credit_cycle[l] - response_cycle[l];
+      expect_read(l, l, R_BAD, 0, "BAD before a one-cycle reset");
+      cycles(20);
+      if (due < 1 || due > 10 || config_credit_cycle[l] - response_cycle[l] != due)
+        error($sformatf("link %0d: placement not reached: configuration credit %0d and then %0d cycles after word 1 of a response",
+                        l, due, config_credit_cycle[l] - response_cycle[l]));
+      cfg_post(l, request(2, l, R_STATUS, 0));
+      down_after_response[l] = due;
+      down_cycles[l] = 1;
+      down_request[l] = 1'b1;
+      cfg_wait(l, response, result);
+      partner_pulse_wait(l, "on the configuration credit after a response");
+      down_after_response[l] = 0;
+      if (down_cycle[l] + 1 != response_cycle[l] + due)
+        error($sformatf("link %0d: placement not reached: E is edge %0d, the configuration credit was due in cycle %0d",
+                        l, down_cycle[l] + 1, response_cycle[l] + due));
+      $display("%0.0f ns link %0d: word 1 of a response in cycle %0d, configuration credit due %0d cycles later; partner_up low in cycle %0d alone; E is edge %0d; credit in cycle E: %s",
+               $realtime, l, response_cycle[l], due, down_cycle[l], down_cycle[l] + 1,
+               credit_name(rise_credit_tag[l]));
+      cycles(CONFIG_CREDIT_DELAY);
+      if (config_credit[l] != 1)
+        error($sformatf("link %0d: partner holds %0d configuration credits after a one-cycle reset",
+                        l, config_credit[l]));
+      expect_read(l, l, R_UNKNOWN, 0, "UNKNOWN after a one-cycle reset on the configuration credit");
+
+      // word 0 in cycle E
+      // The partner holds no credit in cycle E, so word 1 waits for the first credit issued
+      // after the reset. The slice judges the credit when it accepts word 1.
+      $display("%0.0f ns one-cycle partner reset with word 0 of a packet in cycle E", $realtime);
+      reg_write(l, l, R_UNKNOWN, 0, status);
+      open_entry(l, 1, tag, d, status);
+      if (status != 0)
+        error($sformatf("link %0d: open gave status %0d", l, status));
+      pc_enable[l][1] = 1'b0;
+      cycles(60);
+      if (credit[l][tag] != HELD_MAX)
+        error($sformatf("link %0d: idle tag holds %0d credits, expected %0d", l, credit[l][tag],
+                        HELD_MAX));
+      rise_word0[l] = 1;
+      down_cycles[l] = 1;
+      down_request[l] = 1'b1;
+      partner_pulse_wait(l, "for word 0 in cycle E");
+      for (int i = 0; i < 200 && conn_recv[l][tag] == 0; i++)
+        cycles(1);
+      if (rise_word0[l] >= 0 || rise_word0_cycle[l] != down_cycle[l] + 1) begin
+        error($sformatf("link %0d: placement not reached: word 0 in cycle %0d, E is edge %0d", l,
+                        rise_word0_cycle[l], down_cycle[l] + 1));
+        rise_word0[l] = -1;
+      end
+      $display("%0.0f ns link %0d: partner_up low in cycle %0d alone; word 0 in cycle %0d, word 1 in cycle %0d; %0d of %0d packets delivered",
+               $realtime, l, down_cycle[l], rise_word0_cycle[l], rise_word1_cycle[l],
+               conn_recv[l][tag], conn_sent[l][tag]);
+      if (conn_sent[l][tag] != 1 || conn_recv[l][tag] != 1)
+        error($sformatf("link %0d: packet with word 0 in cycle E: %0d of %0d delivered",
+                        l, conn_recv[l][tag], conn_sent[l][tag]));
+      pool_close(l, 1);
+      expect_read(l, l, R_UNKNOWN, 0, "UNKNOWN after a one-cycle reset with word 0 in cycle E");
+      expect_read(l, l, R_FREE, BUFFERS, "FREE after the one-cycle resets");
+      $display("%0.0f ns link %0d: one-cycle partner resets done", $realtime, l);
     endtask
 
     // Take partner l through its own reset, after which it has lost its entry table
@@ -1973,12 +2129,12 @@ package noosa_tb_seq;
       $display("%0.0f ns link %0d: entry %0d opened at a full pool is OPEN and delivered %0d packets",
                $realtime, l, last, conn_recv[l][pool_tag(last)]);
 
-      // partner resets just after word 1, with the queues moving
+      // partner resets just after word 1, with the queues moving, the first of one cycle
       withhold[b] = 1'b0;
-      for (int k = 0; k < 3; k++) begin
+      for (int k = 0; k < 4; k++) begin
         cycles(80 + 17 * k);
         down_after_word1[l] = 1'b1;
-        down_cycles[l] = 8 + 5 * k;
+        down_cycles[l] = (k == 0) ? 1 : 3 + 5 * k;
         down_request[l] = 1'b1;
         for (int i = 0; i < 200 && down_request[l]; i++)
           cycles(1);
