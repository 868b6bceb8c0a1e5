// Noosa-EXP testbench sequences

package noosa_tb_seq;

  timeunit 1ns;
  timeprecision 1ps;

  import noosa_tb_pkg::*;

  class noosa_tests;

    static task automatic cycles(input int n);
      repeat (n) @(core_tick);
    endtask

    static task automatic ref_cycles(input int n);
      repeat (n) @(ref_tick);
    endtask

    static function automatic bit all_up();
      for (int n = 0; n < LINKS; n++)
        if (up_now[n] !== 1'b1 || !partner_is_up[n])
          return 1'b0;
      return 1'b1;
    endfunction

    static task automatic wait_up(input int limit_ref);
      for (int i = 0; i < limit_ref; i++) begin
        if (all_up())
          break;
        ref_cycles(1);
      end
      if (!all_up())
        error("links did not come up");
      cycles(2);
    endtask

    static function automatic int tag_for(input int l, input int e, input int variant);
      return ((e + 1) * 61 + l * 7 + variant * 3) % 1019;
    endfunction

    // Post a configuration request on one link
    static task automatic cfg_post(input int l, input logic [31:0] word);
      base_done[l] = cfg_done[l];
      base_lost[l] = cfg_lost[l];
      cfg_word[l] = word;
      cfg_kind[l] = 0;
      cfg_no_response[l] = 1'b0;
      cfg_pending[l] = 1'b1;
    endtask

    // Wait for the response on one link; returns 0 on response, 1 lost, 2 timeout
    static task automatic cfg_wait(input int l, output logic [31:0] response, output int result);
      result = 2;
      response = '0;
      for (int i = 0; i < 2000; i++) begin
        if (cfg_done[l] != base_done[l]) begin
          response = cfg_response[l];
          result = 0;
          return;
        end
        if (cfg_lost[l] != base_lost[l]) begin
          result = 1;
          return;
        end
        cycles(1);
      end
      error($sformatf("link %0d: no configuration response", l));
    endtask

    static task automatic cfg_access(input int l, input logic [31:0] word,
                                     output logic [31:0] response);
      int result;
      cfg_post(l, word);
      cfg_wait(l, response, result);
      if (result == 1)
        error($sformatf("link %0d: request %08h lost", l, word));
      else if (result == 0 && (response[31:30] != word[31:30] || response[27:16] != word[27:16]))
        error($sformatf("link %0d: response %08h does not echo request %08h", l, response, word));
    endtask

    static task automatic reg_read(input int l, input int target, input int address,
                                   output int value);
      logic [31:0] response;
      cfg_access(l, request(2, target, address, 0), response);
      if (response[29:28] != 2'd0)
        error($sformatf("link %0d: read %0d/%02h status %0d", l, target, address, response[29:28]));
      value = response[15:0];
    endtask

    static task automatic reg_write(input int l, input int target, input int address,
                                    input int data, output int status);
      logic [31:0] response;
      cfg_access(l, request(1, target, address, data), response);
      status = response[29:28];
      if (status == 0 && response[15:0] != data[15:0])
        error($sformatf("link %0d: write %0d/%02h response data %04h, wrote %04h", l, target,
                        address, response[15:0], data[15:0]));
    endtask

    static task automatic expect_read(input int l, input int target, input int address,
                                      input int value, input string what);
      int seen;
      reg_read(l, target, address, seen);
      if (seen != value)
        error($sformatf("link %0d: %s (%0d/%02h) reads %04h, expected %04h", l, what, target,
                        address, seen, value));
    endtask

    // Read PLL_CTRL and check that the PLL pins carry the same controls
    static task automatic expect_pll_ctrl(input int l, input int value, input string what);
      expect_read(l, TOP, T_PLL_CTRL, value, what);
      pll_pins_expect = value;
      pll_pins_where = what;
      -> pll_pins_sample;
      #0;
    endtask

    // Open entry e of link l; returns the response status
    static task automatic open_post(input int l, input int e, input int tag, input int dest);
      pc_tag[l][e] = tag;
      pc_dest[l][e] = dest;
      pc_enable[l][e] = 1'b1;
      pc_remaining[l][e] = -1;
      pc_close[l][e] = 1'b0;
      pc_eoc_on_credit[l][e] = 1'b0;
      pc_eoc_length[l][e] = 0;
      cfg_post(l, request(1, l, e, 16'h8000 | (dest << 10) | tag));
      cfg_open_entry[l] = e;
    endtask

    static task automatic open_entry(input int l, input int e, input int tag, input int dest,
                                     output int status);
      logic [31:0] response;
      int result;
      open_post(l, e, tag, dest);
      cfg_wait(l, response, result);
      status = (result == 0) ? int'(response[29:28]) : 3;
    endtask

    // Wait for an open on link l and check that it was taken
    static task automatic open_check(input int l);
      logic [31:0] response;
      int result;
      cfg_wait(l, response, result);
      if (result != 0 || response[29:28] != 2'd0)
        error($sformatf("link %0d: open failed (%0d, %08h)", l, result, response));
    endtask

    // Open entries 0..count-1 on every link; dest_of gives the output
    static task automatic open_set(input int count, input int variant, input int shift,
                                   input bit all_dests);
      logic [31:0] response;
      int result;
      for (int e = 0; e < count; e++) begin
        for (int l = 0; l < LINKS; l++)
          open_post(l, e, tag_for(l, e, variant), all_dests ? e % LINKS : (l + shift) % LINKS);
        for (int l = 0; l < LINKS; l++) begin
          cfg_wait(l, response, result);
          if (result != 0 || response[29:28] != 2'd0)
            error($sformatf("link %0d: open of entry %0d failed (%0d, %08h)", l, e, result,
                            response));
        end
      end
    endtask

    static task automatic traffic(input int traffic_mode, input int traffic_pick,
                                  input int traffic_rate);
      for (int l = 0; l < LINKS; l++) begin
        mode[l] = traffic_mode;
        pick[l] = traffic_pick;
        rate[l] = traffic_rate;
      end
    endtask

    static function automatic bit drained();
      for (int l = 0; l < LINKS; l++)
        for (int t = 0; t < TAGS; t++)
          if (conn_live[l][t] && conn_recv[l][t] != conn_sent[l][t])
            return 1'b0;
      return 1'b1;
    endfunction

    static task automatic drain(input int limit);
      int i;
      for (i = 0; i < limit; i += 16) begin
        if (drained())
          break;
        cycles(16);
      end
      if (!drained()) begin
        for (int l = 0; l < LINKS; l++)
          for (int t = 0; t < TAGS; t++)
            if (conn_live[l][t] && conn_recv[l][t] != conn_sent[l][t])
              error($sformatf("src %0d tag %03h: %0d of %0d packets delivered", l, t,
                              conn_recv[l][t], conn_sent[l][t]));
      end
    endtask

    static function automatic int open_count(input int l);
      int n;
      n = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (pc_state[l][e] != P_CLOSED)
          n++;
      return n;
    endfunction

    // Close every open entry with an EOC and wait until all are closed
    static task automatic close_all(input int limit);
      bit busy;
      for (int l = 0; l < LINKS; l++)
        for (int e = 0; e < ENTRIES; e++)
          if (pc_state[l][e] == P_OPEN) begin
            pc_remaining[l][e] = 0;
            pc_close[l][e] = 1'b1;
            pc_eoc_on_credit[l][e] = 1'b0;
          end
      for (int i = 0; i < limit; i += 16) begin
        busy = 1'b0;
        for (int l = 0; l < LINKS; l++)
          if (open_count(l) != 0)
            busy = 1'b1;
        if (!busy)
          break;
        cycles(16);
      end
      for (int l = 0; l < LINKS; l++)
        if (open_count(l) != 0)
          error($sformatf("link %0d: %0d entries not closed", l, open_count(l)));
    endtask

    // Check the FREE, BAD and UNKNOWN registers of every slice
    static task automatic check_registers(input string where);
      for (int l = 0; l < LINKS; l++) begin
        expect_read(l, l, R_FREE, BUFFERS - open_count(l), {where, ": FREE"});
        expect_read(l, l, R_BAD, expect_bad[l], {where, ": BAD"});
        expect_read(l, l, R_UNKNOWN, expect_unknown[l], {where, ": UNKNOWN"});
      end
    endtask

    // Stop traffic, deliver everything, close every entry
    static task automatic wind_down(input string where);
      traffic(M_OFF, PICK_ORDER, 0);
      drain(20000);
      close_all(20000);
      drain(2000);
      check_registers(where);
      $display("%0.0f ns %s: drained and closed, FREE back at %0d", $realtime, where, BUFFERS);
    endtask

    // Measure packets per 1000 cycles on both sides of every link
    static task automatic measure(input int warm, input int window);
      int unsigned rx0 [LINKS];
      int unsigned tx0 [LINKS];
      cycles(warm);
      for (int l = 0; l < LINKS; l++) begin
        rx0[l] = rx_packets[l];
        tx0[l] = tx_packets[l];
      end
      if (figure_window)
        $display("FIGURE window_start_ns %0d", $rtoi($realtime));
      cycles(window);
      if (figure_window)
        $display("FIGURE window_end_ns %0d", $rtoi($realtime));
      for (int l = 0; l < LINKS; l++) begin
        rate_rx[l] = ((rx_packets[l] - rx0[l]) * 1000 + window / 2) / window;
        rate_tx[l] = ((tx_packets[l] - tx0[l]) * 1000 + window / 2) / window;
      end
      $write("%0.0f ns packets per 1000 cycles, in:", $realtime);
      for (int l = 0; l < LINKS; l++)
        $write(" %0d", rate_rx[l]);
      $write("  out:");
      for (int l = 0; l < LINKS; l++)
        $write(" %0d", rate_tx[l]);
      $display("");
    endtask

    static function automatic int least_rate(input bit with_rx, input int skip);
      int least;
      least = 1000000;
      for (int l = 0; l < LINKS; l++) begin
        if (l == skip)
          continue;
        if (rate_tx[l] < least)
          least = rate_tx[l];
        if (with_rx && rate_rx[l] < least)
          least = rate_rx[l];
      end
      return least;
    endfunction

    // Flood output l with its partner's credits withheld: every credit given
    // must be used, which fails if the slice missed a tx_credit pulse.
    static task automatic check_tx_credits_used(input int l);
      withhold[l] = 1'b1;
      cycles(300);
      if (tx_outstanding[l] != 0)
        error($sformatf("link %0d: %0d transmit credits given but never used", l,
                        tx_outstanding[l]));
      withhold[l] = 1'b0;
    endtask

    // Bring the core out of reset with rst_n released at release_ns
    static task automatic power_on(input real release_ns);
      // Give rst_n a falling edge, so that the asynchronous clears act from any start state
      rst_drive = 1'b1;
      #0.1;
      rst_drive = 1'b0;
      async_window = 1'b1;
      #0.9;
      checks_on = 1'b1;
      expect_down = 1'b1;
      #(release_ns - 1.0);
      rst_drive = 1'b1;
      expect_down = 1'b0;
      wait_up(400);
      async_window = 1'b0;
      $display("%0.0f ns links up", $realtime);
    endtask

    // Pulse rst_n for hold_ns, checking the ports drop at once
    static task automatic pin_reset(input real hold_ns);
      async_window = 1'b1;
      #0.37;
      rst_drive = 1'b0;
      #0.5;
      for (int n = 0; n < LINKS; n++)
        if (up_now[n] !== 1'b0 || rx_credit_now[n] !== 1'b0 || tx_valid_now[n] !== 1'b0)
          error($sformatf("link %0d: up %b rx_credit %b tx_valid %b 0.5 ns after rst_n fell", n,
                          up_now[n], rx_credit_now[n], tx_valid_now[n]));
      expect_down = 1'b1;
      #(hold_ns);
      rst_drive = 1'b1;
      expect_down = 1'b0;
      $display("%0.0f ns rst_n released after %0.0f ns", $realtime, hold_ns);
    endtask

    // Force loss of lock for hold_ref reference cycles
    static task automatic lose_lock(input int hold_ref);
      async_window = 1'b1;
      #0.61;
      noosa_pll_bench_pkg::force_unlock = 1'b1;
      #0.5;
      for (int n = 0; n < LINKS; n++)
        if (up_now[n] !== 1'b0 || rx_credit_now[n] !== 1'b0 || tx_valid_now[n] !== 1'b0)
          error($sformatf("link %0d: up %b rx_credit %b tx_valid %b 0.5 ns after lock was lost", n,
                          up_now[n], rx_credit_now[n], tx_valid_now[n]));
      expect_down = 1'b1;
      ref_cycles(hold_ref);
      noosa_pll_bench_pkg::force_unlock = 1'b0;
      lock_edges = 0;
      expect_down = 1'b0;
      $display("%0.0f ns lock released after %0d reference cycles", $realtime, hold_ref);
    endtask

    // Soft reset from link l; the ports must fall on a core edge
    static task automatic soft_reset(input int l);
      int result;
      logic [31:0] response;
      int unsigned downs;
      int answered;
      downs = core_downs[l];
      for (int n = 0; n < LINKS; n++)
        reset_lead[n] = -1;

      // read SOFT_RESET from the other links while the soft reset goes in
      for (int n = 0; n < LINKS; n++)
        if (n != l)
          cfg_post(n, request(2, TOP, T_SOFT_RESET, 0));
      cfg_post(l, request(1, TOP, T_SOFT_RESET, 16'h0001));
      cfg_no_response[l] = 1'b1;
      cfg_wait(l, response, result);
      if (result != 1)
        error($sformatf("link %0d: soft reset request ended with %0d", l, result));
      cfg_no_response[l] = 1'b0;
      if (core_downs[l] == downs)
        error("soft reset did not take the links down");
      for (int n = 0; n < LINKS; n++)
        hold_word1[n] = 1'b0;

      // A read served before the quiesce, or sent after the reset, must give
      // 0. One that waits in the configuration unit is lost with the reset.
      answered = 0;
      for (int n = 0; n < LINKS; n++) begin
        if (n == l)
          continue;
        cfg_wait(n, response, result);
        if (result == 0) begin
          answered++;
          if (response[29:28] != 2'd0 || response[15:0] != 16'h0000)
            error($sformatf("link %0d: SOFT_RESET read during a soft reset gave %08h", n,
                            response));
        end
      end
      $display("%0.0f ns SOFT_RESET read from %0d links during the soft reset: %0d answered 0, %0d lost",
               $realtime, LINKS - 1, answered, LINKS - 1 - answered);
      post_status_reads();
      wait_up(400);

      // The reference domain holds the core for 4 cycles after a synchronizer
      // of at least 2, so up stays low for 5 reference periods or more.
      if (up_rise_time[0] - up_fall_time[0] < 5.0 * ref_period_ns)
        error($sformatf("soft reset held up low for %0.1f ns only",
                        up_rise_time[0] - up_fall_time[0]));
      $display("%0.0f ns soft reset from link %0d, up low for %0.1f ns", $realtime, l,
               up_rise_time[0] - up_fall_time[0]);
      check_quiesce_leads();
    endtask

    // Check the lead of up over the first register that the core reset clears.
    // After the quiesce the request takes more than two reference periods to
    // set soft_reset_active, then one core edge loads core_rst_reg_n and the
    // next clears the register, so the lead is at least
    // QUIESCE_CYCLES + 2 + floor(2 T_ref / T_core) core cycles.
    static task automatic check_quiesce_leads();
      int least;
      int measured;
      int ref_ps;
      int core_ps;
      int limit;
      ref_ps = $rtoi(ref_measured_ns * 1000.0 + 0.5);
      core_ps = $rtoi(period_ns[0] * 1000.0 + 0.5);
      limit = QUIESCE_CYCLES + 2 + (2 * ref_ps) / core_ps;
      least = 1 << 30;
      measured = 0;
      for (int n = 0; n < LINKS; n++) begin
        if (reset_lead[n] < 0)
          continue;
        measured++;
        if (reset_lead[n] < limit)
          error($sformatf("link %0d: up fell %0d core cycles before the core reset, limit %0d", n,
                          reset_lead[n], limit));
        if (reset_lead[n] < least)
          least = reset_lead[n];
      end
      if (measured == 0)
        error("no link showed the core reset after up fell");
      else
        $display("%0.0f ns up fell %0d core cycles or more before the core reset (%0d links seen, limit %0d at %0d and %0d ps)",
                 $realtime, least, measured, limit, ref_ps, core_ps);
    endtask

    // Read SOFT_RESET from every link at once
    static task automatic check_soft_reset_reads(input string where);
      logic [31:0] response;
      int result;
      for (int l = 0; l < LINKS; l++)
        cfg_post(l, request(2, TOP, T_SOFT_RESET, 0));
      for (int l = 0; l < LINKS; l++) begin
        cfg_wait(l, response, result);
        if (result != 0 || response[29:28] != 2'd0 || response[15:0] != 16'h0000)
          error($sformatf("link %0d: %s: SOFT_RESET read ended %0d with %08h, expected data 0", l,
                          where, result, response));
      end
      $display("%0.0f ns %s: SOFT_RESET reads 0 on every link", $realtime, where);
    endtask

    // Post a read of STATUS on every link before the links come up
    static task automatic post_status_reads();
      for (int l = 0; l < LINKS; l++)
        cfg_post(l, request(2, l, R_STATUS, 0));
    endtask

    // Open entries from first on toward output 7, each closed again by an EOC
    // once its open is answered. A closed entry keeps its destination until a
    // core reset, so every destination bit is 1 and a bit that the reset
    // misses reads back.
    static task automatic hold_destinations(input int first);
      bit busy;
      for (int e = first; e < ENTRIES; e++) begin
        for (int l = 0; l < LINKS; l++) begin
          open_post(l, e, tag_for(l, e, 0), LINKS - 1);
          pc_enable[l][e] = 1'b0;
        end
        for (int l = 0; l < LINKS; l++) begin
          open_check(l);
          pc_remaining[l][e] = 0;
          pc_close[l][e] = 1'b1;
        end
      end

      // wait for the last EOCs to leave
      busy = 1'b1;
      for (int i = 0; i < 2000 && busy; i += 16) begin
        busy = 1'b0;
        for (int l = 0; l < LINKS; l++)
          for (int e = first; e < ENTRIES; e++)
            if (pc_state[l][e] != P_CLOSED)
              busy = 1'b1;
        if (busy)
          cycles(16);
      end
      if (busy)
        error($sformatf("entries %0d to %0d did not all close", first, ENTRIES - 1));

      for (int l = 0; l < LINKS; l++)
        expect_read(l, l, ENTRIES - 1, ((LINKS - 1) << 10) | tag_for(l, ENTRIES - 1, 0),
                    "closed CONN keeps its tag and destination");
      $display("%0.0f ns entries %0d to %0d opened toward output %0d and closed on every link",
               $realtime, first, ENTRIES - 1, LINKS - 1);
    endtask

    // Read entries 0 to count-1, which a core reset leaves at 0
    static task automatic check_entries_cleared(input int count, input string where);
      logic [31:0] response;
      int result;
      for (int e = 0; e < count; e++) begin
        for (int l = 0; l < LINKS; l++)
          cfg_post(l, request(2, l, e, 0));
        for (int l = 0; l < LINKS; l++) begin
          cfg_wait(l, response, result);
          if (result != 0 || response[29:28] != 2'd0 || response[15:0] != 16'h0000)
            error($sformatf("link %0d: %s: CONN %0d read ended %0d with %08h, expected data 0",
                            l, where, e, result, response));
        end
      end
      $display("%0.0f ns %s: entries 0 to %0d read 0 on every slice", $realtime, where, count - 1);
    endtask

    static task automatic check_status_reads(input string where);
      logic [31:0] response;
      int result;
      for (int l = 0; l < LINKS; l++) begin
        cfg_wait(l, response, result);
        if (result != 0 || response[29:28] != 2'd0 || response[6:4] != 3'(l))
          error($sformatf("link %0d: %s: first STATUS read gave %0d, %08h", l, where, result,
                          response));
      end
    endtask

    static task automatic test_workload();
      int least;
      power_on(60.0);
      open_set(4, 0, 3, 1'b0);
      show_packets = 16;
      figure_window = 1'b1;
      traffic(M_FULL, PICK_ORDER, 0);
      measure(2000, 4000);
      least = least_rate(1'b1, -1);
      $display("FIGURE packets_per_kcycle %0d", least);
      wind_down("workload");
    endtask

    static task automatic test_uniform();
      int least;
      power_on(60.0);
      open_set(8, 0, 0, 1'b1);

      // latency without contention, one permutation at a time
      $display("%0.0f ns latency probe", $realtime);
      latency_probe = 1'b1;
      for (int k = 0; k < LINKS; k++) begin
        for (int l = 0; l < LINKS; l++) begin
          for (int e = 0; e < LINKS; e++)
            pc_enable[l][e] = (e == (l + k) % LINKS);
          pc_remaining[l][(l + k) % LINKS] = 1;
        end
        traffic(M_FULL, PICK_CREDIT, 0);
        for (int i = 0; i < 400; i++) begin
          bit busy;
          busy = 1'b0;
          for (int l = 0; l < LINKS; l++)
            if (pc_remaining[l][(l + k) % LINKS] != 0)
              busy = 1'b1;
          if (!busy)
            break;
          cycles(1);
        end
        drain(400);
        traffic(M_OFF, PICK_CREDIT, 0);
        cycles(20);
      end
      latency_probe = 1'b0;
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("%0.0f ns latency %0d to %0d cycles over %0d packets, limit %0d", $realtime,
               latency_min, latency_max, latency_count, LATENCY_LIMIT);
      if (latency_count != LINKS * LINKS)
        error($sformatf("latency probe saw %0d packets", latency_count));

      // uniform random destinations, self included
      for (int l = 0; l < LINKS; l++)
        for (int e = 0; e < LINKS; e++) begin
          pc_enable[l][e] = 1'b1;
          pc_remaining[l][e] = -1;
        end
      traffic(M_FULL, PICK_ORDER, 0);
      measure(1000, 4000);
      least = least_rate(1'b1, -1);
      $display("uniform traffic: least %0d packets per 1000 cycles", least);
      if (least < 334)
        error($sformatf("uniform traffic gives %0d packets per 1000 cycles, below line rate 334",
                        least));
      wind_down("uniform");
    endtask

    static task automatic test_hotspot();
      power_on(60.0);

      // several entries per source, so that each request FIFO mixes them
      for (int e = 0; e < 3; e++) begin
        for (int l = 0; l < LINKS; l++)
          open_post(l, e, tag_for(l, e, 1), 2);
        for (int l = 0; l < LINKS; l++)
          open_check(l);
      end
      traffic(M_FULL, PICK_ORDER, 0);
      measure(1500, 4000);
      if (rate_tx[2] < 500)
        error($sformatf("hot output 2 moves %0d packets per 1000 cycles", rate_tx[2]));
      for (int l = 0; l < LINKS; l++)
        if (rate_rx[l] < 40)
          error($sformatf("source %0d gets %0d packets per 1000 cycles into the hot output", l,
                          rate_rx[l]));
      wind_down("hotspot");
    endtask

    static task automatic test_withhold();
      int order [7] = '{0, 1, 2, 3, 4, 6, 7};
      int least;
      int status;
      int value;
      power_on(60.0);

      // entry 0 to the blocked output 5, entry 1 to a shifted output
      for (int l = 0; l < LINKS; l++)
        open_post(l, 0, tag_for(l, 0, 2), 5);
      for (int l = 0; l < LINKS; l++)
        open_check(l);
      for (int i = 0; i < 7; i++)
        open_post(order[i], 1, tag_for(order[i], 1, 2), order[(i + 1) % 7]);
      for (int i = 0; i < 7; i++)
        open_check(order[i]);
      cycles(20);
      withhold[5] = 1'b1;
      traffic(M_FULL, PICK_CREDIT, 0);
      measure(2500, 4000);
      least = least_rate(1'b1, 5);
      $display("withheld output 5: least %0d packets per 1000 cycles elsewhere, %0d out of 5",
               least, rate_tx[5]);
      if (least < 490)
        error($sformatf("outputs other than 5 fall to %0d packets per 1000 cycles", least));
      if (rate_tx[5] != 0)
        error($sformatf("output 5 sent %0d packets per 1000 cycles without credits", rate_tx[5]));

      // an EOC held behind the blocked output leaves its entry CLOSING
      $display("%0.0f ns an EOC held behind the blocked output leaves its entry CLOSING", $realtime);
      open_entry(0, 2, tag_for(0, 2, 2), 5, status);
      if (status != 0)
        error($sformatf("link 0: open of entry 2 gave status %0d", status));
      pc_remaining[0][2] = 3;
      pc_close[0][2] = 1'b1;
      for (int i = 0; i < 200 && !conn_eoc_sent[0][tag_for(0, 2, 2)]; i++)
        cycles(1);
      cycles(10);
      expect_read(0, 0, 2, 16'h4000 | (5 << 10) | tag_for(0, 2, 2), "CONN 2 while closing");
      reg_write(0, 0, 2, 16'h8000 | (3 << 10) | tag_for(0, 3, 2), status);
      if (status != 1)
        error($sformatf("link 0: open of a closing entry gave status %0d", status));
      inject_uses_credit[0] = 1'b0;
      inject_tag[0] = tag_for(0, 2, 2);
      inject_kind[0] = 0;
      inject_length[0] = 5;
      inject_request[0] = 1'b1;
      while (inject_request[0])
        cycles(1);
      withhold[5] = 1'b0;
      for (int i = 0; i < 2000 && pc_state[0][2] != P_CLOSED; i++)
        cycles(1);
      reg_read(0, 0, 2, value);
      if (value[15:14] != 2'b00)
        error($sformatf("link 0: CONN 2 reads %04h after its EOC left", value));
      expect_read(0, 0, R_UNKNOWN, 1, "UNKNOWN after a packet behind an EOC");
      wind_down("withhold");
    endtask

    static task automatic test_config();
      int value;
      int status;
      logic [31:0] response;
      int result;
      power_on(60.0);

      // every connection entry reads 0 after a core reset
      $display("%0.0f ns connection entries after reset", $realtime);
      for (int e = 0; e < ENTRIES; e++)
        expect_read(0, 0, e, 0, "CONN after reset");
      open_set(2, 0, 1, 1'b0);
      traffic(M_RANDOM, PICK_ORDER, 128);
      cycles(500);

      // scratch register through every link
      $display("%0.0f ns scratch register through every link", $realtime);
      for (int l = 0; l < LINKS; l++) begin
        reg_write(l, TOP, T_SCRATCH, 16'hA500 + l * 16'h0111, status);
        if (status != 0)
          error($sformatf("link %0d: SCRATCH write status %0d", l, status));
        expect_read((l + 3) % LINKS, TOP, T_SCRATCH, 16'hA500 + l * 16'h0111, "SCRATCH");
      end

      // PLL control with an unchanged divider keeps lock
      $display("%0.0f ns PLL control with an unchanged divider keeps lock", $realtime);
      expect_pll_ctrl(1, 16'h0009, "PLL_CTRL after reset");
      reg_write(1, TOP, T_PLL_CTRL, 16'h0009 | (5 << 6), status);
      for (int i = 0; i < 40; i++) begin
        reg_read(1, TOP, T_STATUS, value);
        if (value[1] == 1'b0)
          break;
      end
      if (value[1:0] != 2'b01)
        error($sformatf("top STATUS %04h after a PLL_CTRL write", value));
      expect_pll_ctrl(4, 16'h0009 | (5 << 6), "PLL_CTRL");

      // slice STATUS, from own and other links
      $display("%0.0f ns slice STATUS, from own and other links", $realtime);
      for (int l = 0; l < LINKS; l++) begin
        expect_read(l, (l + 5) % LINKS, R_STATUS, ((l + 5) % LINKS) << 4, "STATUS");
        expect_read(l, l, 0, 16'h8000 | (((l + 1) % LINKS) << 10) | tag_for(l, 0, 0), "CONN 0");
      end

      // refused connection writes
      $display("%0.0f ns refused connection writes", $realtime);
      for (int l = 0; l < LINKS; l++)
        cfg_post(l, request(1, (l + 1) % LINKS, 5, 16'h8000 | 16'h0123));
      for (int l = 0; l < LINKS; l++) begin
        cfg_wait(l, response, result);
        if (result != 0 || response[29:28] != 2'd1)
          error($sformatf("link %0d: write to another slice's CONN gave %08h", l, response));
      end
      for (int l = 0; l < LINKS; l++) begin
        reg_write(l, l, 1, 16'h8000 | 16'h0155, status);
        if (status != 1)
          error($sformatf("link %0d: open of an open entry gave status %0d", l, status));
        expect_read(l, l, R_STATUS, 16'h0001 | (l << 4), "STATUS after refusal");
        reg_write(l, l, 6, 16'h8000 | 16'h03FF, status);
        if (status != 1)
          error($sformatf("link %0d: open with the configuration tag gave status %0d", l, status));
        reg_write(l, l, 6, 16'h8000 | tag_for(l, 1, 0), status);
        if (status != 1)
          error($sformatf("link %0d: open with a tag in use gave status %0d", l, status));
        reg_write(l, l, 6, 16'h0000 | 16'h0044, status);
        if (status == 2)
          error($sformatf("link %0d: write with open clear gave status 2", l));
        reg_read(l, l, 6, value);
        if (value[15:14] != 2'b00)
          error($sformatf("link %0d: entry 6 reads %04h after refused writes", l, value));
        open_entry(l, 6, tag_for(l, 6, 0), (l + 2) % LINKS, status);
        if (status != 0)
          error($sformatf("link %0d: good open gave status %0d", l, status));
        expect_read(l, l, R_STATUS, l << 4, "STATUS after a good open");
      end

      // bad requests
      $display("%0.0f ns bad requests", $realtime);
      for (int l = 0; l < LINKS; l++) begin
        case (l % 4)
          0: cfg_post(l, request(0, TOP, T_SCRATCH, 0));
          1: cfg_post(l, request(3, l, R_FREE, 0));
          2: cfg_post(l, request(2, 9, 0, 0));
          default: cfg_post(l, request(1, 15, 0, 16'h1234));
        endcase
      end
      for (int l = 0; l < LINKS; l++) begin
        cfg_wait(l, response, result);
        if (result != 0 || response[29:28] != 2'd2)
          error($sformatf("link %0d: bad request gave %08h", l, response));
      end

      // unmapped addresses
      $display("%0.0f ns unmapped addresses", $realtime);
      reg_write(2, 2, 8'h30, 16'hBEEF, status);
      expect_read(2, 2, 8'h30, 0, "unmapped slice register");
      expect_read(3, TOP, 8'h07, 0, "unmapped top register");

      // FREE under traffic, counters cleared by a write
      $display("%0.0f ns FREE under traffic, counters cleared by a write", $realtime);
      for (int l = 0; l < LINKS; l++) begin
        reg_read(l, l, R_FREE, value);
        if (value > BUFFERS - open_count(l))
          error($sformatf("link %0d: FREE %0d with %0d entries open", l, value, open_count(l)));
        reg_read(l, l, R_RX, value);
        if (value < 50)
          error($sformatf("link %0d: RX count %0d under traffic", l, value));
        reg_write(l, l, R_RX, 0, status);
        reg_read(l, l, R_RX, value);
        if (value > 40)
          error($sformatf("link %0d: RX count %0d just after clearing", l, value));
        reg_read(l, l, R_TX, value);
      end

      // every link at once
      $display("%0.0f ns every link at once", $realtime);
      for (int l = 0; l < LINKS; l++)
        cfg_post(l, request(2, TOP, T_SCRATCH, 0));
      for (int l = 0; l < LINKS; l++) begin
        cfg_wait(l, response, result);
        if (result != 0 || response[15:0] != 16'hA500 + 7 * 16'h0111)
          error($sformatf("link %0d: parallel SCRATCH read gave %08h", l, response));
      end

      // RX and TX counters against a known number of packets
      $display("%0.0f ns RX and TX counters against a known number of packets", $realtime);
      traffic(M_OFF, PICK_ORDER, 0);
      drain(4000);
      reg_write(4, 4, R_RX, 0, status);
      reg_write(4, 4, R_TX, 0, status);
      for (int e = 0; e < ENTRIES; e++)
        pc_enable[4][e] = 1'b0;
      open_entry(4, 7, tag_for(4, 7, 0), 4, status);
      if (status != 0)
        error($sformatf("link 4: open of entry 7 gave status %0d", status));
      pc_remaining[4][7] = 37;
      mode[4] = M_FULL;
      for (int i = 0; i < 1000 && conn_recv[4][tag_for(4, 7, 0)] != 37; i++)
        cycles(1);
      mode[4] = M_OFF;
      reg_read(4, 4, R_RX, value);
      if (value < 37 || value > 40)
        error($sformatf("RX counts %0d after 37 packets and three configuration packets", value));
      reg_read(4, 4, R_TX, value);
      if (value < 37 || value > 40)
        error($sformatf("TX counts %0d after 37 packets and three responses", value));

      if (core_downs[0] != 0)
        error("the core was reset during configuration traffic");
      wind_down("config");
    endtask

    static task automatic test_errors();
      int held;
      int status;
      logic [31:0] response;
      int result;
      watchdog_ns = 100000.0;
      power_on(60.0);
      open_set(4, 0, 1, 1'b0);

      // dropped packets on an open tag return their credits
      $display("%0.0f ns dropped packets on an open tag return their credits", $realtime);
      pc_enable[0][0] = 1'b0;
      traffic(M_RANDOM, PICK_ORDER, 100);
      cycles(400);
      held = credit[0][tag_for(0, 0, 0)];
      if (held != HELD_MAX)
        error($sformatf("idle tag holds %0d credits, expected %0d", held, HELD_MAX));
      for (int k = 0; k < 6; k++) begin
        inject_tag[0] = tag_for(0, 0, 0);
        inject_kind[0] = 2 + k % 2;
        inject_length[0] = k * 3;
        inject_uses_credit[0] = 1'b1;
        inject_request[0] = 1'b1;
        while (inject_request[0])
          cycles(1);
      end
      cycles(200);
      if (credit[0][tag_for(0, 0, 0)] != held)
        error($sformatf("credits after dropped packets: %0d, expected %0d",
                        credit[0][tag_for(0, 0, 0)], held));
      pc_enable[0][0] = 1'b1;

      // malformed and unknown packets on every link
      $display("%0.0f ns malformed and unknown packets on every link", $realtime);
      for (int k = 0; k < 12; k++) begin
        for (int l = 0; l < LINKS; l++) begin
          inject_uses_credit[l] = (k < 8);
          inject_tag[l] = (k < 8) ? tag_for(l, k % 4, 0) : 10'h2AA + k;
          inject_kind[l] = (k < 8) ? 2 + (k + l) % 2 : k % 2;
          inject_length[l] = (k * 5 + l) % 16;
          inject_request[l] = 1'b1;
        end
        for (int l = 0; l < LINKS; l++)
          while (inject_request[l])
            cycles(1);
      end

      // EOC lengths, each followed by a packet on the closing tag
      $display("%0.0f ns EOC lengths, each followed by a packet on the closing tag", $realtime);
      for (int k = 0; k < 16; k++) begin
        for (int l = 0; l < LINKS; l++) begin
          pc_eoc_length[l][3] = k;
          pc_remaining[l][3] = k % 3;
          pc_close[l][3] = 1'b1;
        end
        for (int i = 0; i < 400; i++) begin
          bit busy;
          busy = 1'b0;
          for (int l = 0; l < LINKS; l++)
            if (pc_state[l][3] == P_OPEN)
              busy = 1'b1;
          if (!busy)
            break;
          cycles(2);
        end
        for (int l = 0; l < LINKS; l++) begin
          inject_uses_credit[l] = 1'b0;
          inject_tag[l] = tag_for(l, 3, 0);
          inject_kind[l] = 0;
          inject_length[l] = k;
          inject_request[l] = 1'b1;
        end
        for (int i = 0; i < 2000; i += 4) begin
          bit busy;
          busy = 1'b0;
          for (int l = 0; l < LINKS; l++)
            if (pc_state[l][3] != P_CLOSED || inject_request[l])
              busy = 1'b1;
          if (!busy)
            break;
          cycles(4);
        end
        for (int l = 0; l < LINKS; l++)
          open_post(l, 3, tag_for(l, 3, 0), (l + 1) % LINKS);
        for (int l = 0; l < LINKS; l++) begin
          cfg_wait(l, response, result);
          if (result != 0 || response[29:28] != 2'd0)
            error($sformatf("link %0d: reopen %0d gave %0d, %08h", l, k, result, response));
        end
      end

      // configuration packet with kind 1 on every link
      $display("%0.0f ns configuration packet with kind 1 on every link", $realtime);
      for (int l = 0; l < LINKS; l++) begin
        cfg_post(l, request(2, TOP, T_SCRATCH, 0));
        cfg_kind[l] = 1;
      end
      for (int l = 0; l < LINKS; l++)
        cfg_wait(l, response, result);
      cycles(2 * CONFIG_REISSUE_DELAY);
      for (int l = 0; l < LINKS; l++) begin
        if (config_credit[l] != 0) begin
          $display("%0.0f ns link %0d: configuration credit issued again", $realtime, l);
          continue;
        end

        // Bring the credit back with a partner reset, so that the run goes on
        error($sformatf("link %0d: configuration credit not issued again after a malformed configuration packet",
                        l));
        down_cycles[l] = 20;
        down_request[l] = 1'b1;
      end
      cycles(60);

      traffic(M_OFF, PICK_ORDER, 0);
      drain(4000);
      for (int k = 0; k < 2; k++)
        for (int n = 0; n < 16; n++)
          if (!seen_ctrl[k][n])
            error($sformatf("no packet of kind %0d and length %0d was transmitted", k, n));
      for (int l = 0; l < LINKS; l++) begin
        expect_read(l, l, R_BAD, expect_bad[l], "BAD");
        expect_read(l, l, R_UNKNOWN, expect_unknown[l], "UNKNOWN");
      end

      // an EOC gives up the tag's credits, so a reopened idle tag gets all of them
      $display("%0.0f ns an EOC gives up the tag's credits, so a reopened idle tag gets all of them", $realtime);
      for (int k = 0; k < 2; k++) begin
        open_entry(6, 5, tag_for(6, 5, 0), 1, status);
        if (status != 0)
          error($sformatf("link 6: open %0d of entry 5 gave status %0d", k, status));
        pc_enable[6][5] = 1'b0;
        cycles(150);
        if (credit[6][tag_for(6, 5, 0)] != HELD_MAX)
          error($sformatf("link 6: opening %0d of an idle tag gave %0d credits, expected %0d", k,
                          credit[6][tag_for(6, 5, 0)], HELD_MAX));
        pc_remaining[6][5] = 0;
        pc_close[6][5] = 1'b1;
        for (int i = 0; i < 500 && pc_state[6][5] != P_CLOSED; i++)
          cycles(1);
      end

      // a write clears a counter
      $display("%0.0f ns a write clears a counter", $realtime);
      for (int l = 0; l < LINKS; l += 3) begin
        reg_write(l, l, R_BAD, 16'h5A5A, status);
        reg_write(l, l, R_UNKNOWN, 16'hA5A5, status);
        expect_bad[l] = 0;
        expect_unknown[l] = 0;
        expect_read(l, l, R_BAD, 0, "BAD after a write");
        expect_read(l, l, R_UNKNOWN, 0, "UNKNOWN after a write");
      end

      // Carry BAD past 0x7FFF on every link
      $display("%0.0f ns BAD counts past 0x7FFF on every link", $realtime);
      traffic(M_OFF, PICK_ORDER, 0);
      drain(2000);
      for (int l = 0; l < LINKS; l++) begin
        inject_uses_credit[l] = 1'b0;
        inject_tag[l] = 10'h300 + l;
        inject_kind[l] = 2 + l % 2;
        inject_length[l] = l;
        inject_repeat[l] = 16'h8000 - expect_bad[l];
        inject_request[l] = 1'b1;
      end
      for (int l = 0; l < LINKS; l++)
        while (inject_request[l])
          cycles(16);
      cycles(4);
      for (int l = 0; l < LINKS; l++)
        expect_read(l, l, R_BAD, expect_bad[l], "BAD past 0x7FFF");
      wind_down("errors");
    endtask

    static task automatic test_churn();
      int opens;
      int target;
      int variant [LINKS][ENTRIES];
      int hits;
      int late;
      bit started [LINKS][ENTRIES];
      power_on(60.0);
      open_set(2, 0, 1, 1'b0);
      traffic(M_RANDOM, PICK_ORDER, 160);
      opens = 0;
      target = 8 * 4 * 10;
      for (int l = 0; l < LINKS; l++)
        for (int e = 2; e < 6; e++) begin
          variant[l][e] = 1;
          started[l][e] = 1'b0;
        end
      for (int i = 0; i < 60000 && opens < target; i++) begin
        for (int l = 0; l < LINKS; l++) begin
          for (int e = 2; e < 6; e++) begin
            if (pc_state[l][e] == P_OPEN && !started[l][e]) begin
              started[l][e] = 1'b1;
              pc_remaining[l][e] = xorshift(variant[l][e] * 977 + l * 31 + e) % 40;
              pc_eoc_on_credit[l][e] = (variant[l][e] % 3 == 0);
              pc_close[l][e] = 1'b1;
            end
            if (pc_state[l][e] == P_CLOSED && !cfg_pending[l] && !cfg_in_flight[l] &&
                opens < target) begin
              // reopen with the same tag every other time
              if (started[l][e] || variant[l][e] == 1) begin
                if (variant[l][e] % 2 == 0)
                  variant[l][e]++;
                else
                  variant[l][e] += 2;
              end
              started[l][e] = 1'b0;
              open_post(l, e, tag_for(l, e, 4 + variant[l][e] / 2), (l + e) % LINKS);
              opens++;
            end
          end
        end
        cycles(4);
      end
      $display("%0.0f ns %0d opens under traffic", $realtime, opens);
      if (opens < target)
        error($sformatf("only %0d of %0d opens", opens, target));
      hits = 0;
      late = 0;
      for (int l = 0; l < LINKS; l++) begin
        hits += eoc_credit_hits[l];
        late += late_credits[l];
      end
      $display("EOC sent in the cycle of a credit for its tag: %0d times; %0d credits discarded",
               hits, late);
      if (hits == 0)
        error("no EOC met a credit for its tag");
      wind_down("churn");
    endtask

    // Pin reset timed so that slice l first samples it low on the edge that
    // takes an open write of CONN e. The entry must still read 0 afterwards.
    static task automatic reset_on_open(input int l, input int e, input int d);
      logic [31:0] response;
      int result;
      open_post(l, e, tag_for(l, e, 2), d);
      pc_enable[l][e] = 1'b0;

      // Word 1 of the request is driven at a falling edge of link_clk, and
      // cfg_up_ack is sampled high 3.5 cycles later (measured once in RTL
      // with a watcher on the slice's ports, which the bench cannot keep).
      // The pin falls in the next cycle, the core reset register loads 0 at
      // the edge that loads cfg_sel, and the slice samples both one edge later.
      wait (cfg_in_flight[l]);
      #(3.5 * period_ns[l]);
      pin_reset(30.0);
      cfg_wait(l, response, result);
      if (result != 1)
        error($sformatf("link %0d: open cut by the pin reset ended %0d with %08h", l, result,
                        response));
      wait_up(400);
      async_window = 1'b0;
      expect_read(l, l, e, 0, "CONN after a reset on its open");
      $display("%0.0f ns slice %0d: CONN %0d reads 0 after a reset on the edge of its open",
               $realtime, l, e);
    endtask

    static task automatic test_reset_pin();
      int status;
      // PLL not yet locked when rst_n is released
      post_status_reads();
      power_on(20.0);
      check_status_reads("after power-on");
      open_set(4, 0, 2, 1'b0);
      reg_write(0, TOP, T_PLL_CTRL, 16'h0009 | (3 << 6), status);
      if (status != 0)
        error($sformatf("PLL_CTRL write status %0d", status));
      traffic(M_FULL, PICK_ORDER, 0);

      // the other entries take their destinations under the traffic, which
      // runs on for more than the 1,500 cycles it was given alone
      hold_destinations(4);
      cycles(100);

      // pin reset in mid-traffic, requests waiting for the first cycle
      $display("%0.0f ns pin reset in mid-traffic, requests waiting for the first cycle", $realtime);
      post_status_reads();
      pin_reset(100.0);
      wait_up(400);
      async_window = 1'b0;
      check_status_reads("after pin reset in traffic");
      check_entries_cleared(ENTRIES, "after pin reset in traffic");
      expect_pll_ctrl(2, 16'h0009, "PLL_CTRL after pin reset");
      drain(100);

      // pin reset on the edge that takes an open of CONN 15
      $display("%0.0f ns pin reset on the edge that takes an open of CONN 15", $realtime);
      reset_on_open(0, 15, LINKS - 1);

      // pin reset alone, idle
      $display("%0.0f ns pin reset alone, idle", $realtime);
      post_status_reads();
      pin_reset(30.0);
      wait_up(400);
      async_window = 1'b0;
      check_status_reads("after idle pin reset");
      open_set(4, 1, 5, 1'b0);
      traffic(M_FULL, PICK_ORDER, 0);
      measure(500, 2000);
      if (least_rate(1'b1, -1) < 490)
        error($sformatf("after pin reset: %0d packets per 1000 cycles", least_rate(1'b1, -1)));
      check_tx_credits_used(0);
      wind_down("reset_pin");
    endtask

    static task automatic test_reset_soft();
      int status;
      int partial_tx;
      power_on(60.0);
      check_soft_reset_reads("after power-on");
      reg_write(0, TOP, T_PLL_CTRL, 16'h0009 | (6 << 6), status);
      if (status != 0)
        error($sformatf("PLL_CTRL write status %0d", status));

      // soft reset alone, idle
      $display("%0.0f ns soft reset alone, idle", $realtime);
      soft_reset(3);
      check_status_reads("after idle soft reset");
      check_soft_reset_reads("after idle soft reset");
      expect_pll_ctrl(1, 16'h0009 | (6 << 6), "PLL_CTRL after soft reset");

      // soft reset in mid-traffic, one receive packet cut after word 0
      $display("%0.0f ns soft reset in mid-traffic, one receive packet cut after word 0", $realtime);
      partial_tx = 0;
      for (int round = 0; round < 4; round++) begin
        open_set(4, round, 1 + round, 1'b0);
        for (int l = 0; l < 4; l++)
          gap[l] = 2;
        traffic(M_FULL, PICK_ORDER, 0);
        cycles(600 + 37 * round);
        hold_word1[7] = 1'b1;
        cycles(8);
        soft_reset(2);
        for (int l = 0; l < LINKS; l++)
          gap[l] = 0;
        check_status_reads("after soft reset in traffic");
        check_soft_reset_reads("after soft reset in traffic");
        check_entries_cleared(4, "after soft reset in traffic");
        partial_tx = 0;
        for (int l = 0; l < LINKS; l++)
          partial_tx += tx_partials[l];
        if (partial_tx > 0 && round >= 1)
          break;
      end
      if (rx_partials[7] == 0)
        error("no receive packet was cut by the soft reset");
      if (partial_tx == 0)
        error("no transmit packet was cut by a soft reset");
      $display("%0.0f ns packets cut by soft resets: %0d transmit, %0d receive", $realtime,
               partial_tx, rx_partials[7]);

      // reopened connections run at full rate
      $display("%0.0f ns reopened connections run at full rate", $realtime);
      open_set(4, 7, 3, 1'b0);
      traffic(M_FULL, PICK_ORDER, 0);
      measure(500, 2000);
      if (least_rate(1'b1, -1) < 490)
        error($sformatf("after soft reset: %0d packets per 1000 cycles", least_rate(1'b1, -1)));
      check_tx_credits_used(0);
      wind_down("reset_soft");
    endtask

    static task automatic test_reset_lock();
      power_on(60.0);
      expect_read(0, TOP, T_STATUS, 16'h0001, "top STATUS");

      // loss of lock alone, idle
      $display("%0.0f ns loss of lock alone, idle", $realtime);
      post_status_reads();
      lose_lock(30);
      wait_up(400);
      async_window = 1'b0;
      check_status_reads("after idle loss of lock");

      // loss of lock in mid-traffic
      $display("%0.0f ns loss of lock in mid-traffic", $realtime);
      open_set(4, 0, 4, 1'b0);
      traffic(M_FULL, PICK_ORDER, 0);
      cycles(1200);
      post_status_reads();
      lose_lock(50);
      wait_up(400);
      async_window = 1'b0;
      check_status_reads("after loss of lock in traffic");
      check_entries_cleared(4, "after loss of lock in traffic");
      expect_read(0, TOP, T_STATUS, 16'h0001, "top STATUS after relock");

      // reopened connections run at full rate
      $display("%0.0f ns reopened connections run at full rate", $realtime);
      open_set(4, 1, 6, 1'b0);
      traffic(M_FULL, PICK_ORDER, 0);
      measure(500, 2000);
      if (least_rate(1'b1, -1) < 490)
        error($sformatf("after loss of lock: %0d packets per 1000 cycles", least_rate(1'b1, -1)));
      check_tx_credits_used(0);
      wind_down("reset_lock");

      // BYPASS reads back; a change of the PLL controls may take lock away
      $display("%0.0f ns BYPASS reads back after the PLL settles again", $realtime);
      pll_write(16'h0409);
      expect_pll_ctrl(1, 16'h0409, "PLL_CTRL with BYPASS set");
      pll_write(16'h0009);
      expect_pll_ctrl(2, 16'h0009, "PLL_CTRL with BYPASS clear");
    endtask

    // Write PLL_CTRL from link 0 and wait for the core if lock is lost
    // The response can be lost to the core reset when the reference clock is fast.
    static task automatic pll_write(input int value);
      logic [31:0] response;
      int result;
      async_window = 1'b1;
      cfg_post(0, request(1, TOP, T_PLL_CTRL, value));
      cfg_wait(0, response, result);
      if (result == 0 && response != request(1, TOP, T_PLL_CTRL, value))
        error($sformatf("PLL_CTRL write %04h gave %08h", value, response));
      for (int i = 0; i < 20 && up_now[0] === 1'b1; i++)
        ref_cycles(1);
      wait_up(400);
      async_window = 1'b0;
    endtask

    static task automatic test_partner();
      int tag_a;
      int tag_b;
      int held;
      int status;
      power_on(60.0);

      // review case 1: every credit of a tag issued, then a partner reset
      $display("%0.0f ns review case 1: every credit of a tag issued, then a partner reset", $realtime);
      tag_a = tag_for(2, 0, 0);
      open_entry(2, 0, tag_a, 4, status);
      if (status != 0)
        error($sformatf("link 2: open gave status %0d", status));
      pc_enable[2][0] = 1'b0;
      cycles(300);
      held = credit[2][tag_a];
      if (held != HELD_MAX)
        error($sformatf("idle tag holds %0d credits, expected %0d", held, HELD_MAX));
      down_cycles[2] = 25;
      down_request[2] = 1'b1;
      cycles(30);
      for (int i = 0; i < 300 && credit[2][tag_a] < held; i++)
        cycles(1);
      if (credit[2][tag_a] != held)
        error($sformatf("after partner reset tag holds %0d credits, expected %0d", credit[2][tag_a],
                        held));
      pc_enable[2][0] = 1'b1;
      pc_remaining[2][0] = 50;
      mode[2] = M_FULL;
      cycles(200);
      if (conn_recv[2][tag_a] != 50)
        error($sformatf("after partner reset tag carried %0d of 50 packets", conn_recv[2][tag_a]));

      // queued packets survive a reset of either partner
      $display("%0.0f ns queued packets survive a reset of either partner", $realtime);
      tag_b = tag_for(2, 1, 0);
      open_entry(2, 1, tag_b, 6, status);
      if (status != 0)
        error($sformatf("link 2: open gave status %0d", status));
      withhold[6] = 1'b1;
      pc_remaining[2][1] = 40;
      cycles(200);
      down_cycles[2] = 10;
      down_request[2] = 1'b1;
      cycles(40);
      down_cycles[6] = 10;
      down_request[6] = 1'b1;
      cycles(40);
      withhold[6] = 1'b0;
      drain(2000);
      if (conn_recv[2][tag_b] != 40)
        error($sformatf("queued packets: %0d of 40 delivered", conn_recv[2][tag_b]));
      mode[2] = M_OFF;

      // every link busy, self traffic on link 5
      $display("%0.0f ns every link busy, self traffic on link 5", $realtime);
      for (int l = 0; l < LINKS; l++)
        if (l != 2)
          open_post(l, 0, tag_for(l, 0, 0), (l == 5) ? 5 : (l + 3) % LINKS);
      for (int l = 0; l < LINKS; l++)
        if (l != 2)
          open_check(l);
      pc_remaining[2][0] = -1;
      pc_enable[2][1] = 1'b0;
      traffic(M_FULL, PICK_ORDER, 0);
      measure(800, 2000);
      if (rate_rx[5] < 490 || rate_tx[5] < 490)
        error($sformatf("self traffic on link 5: %0d in, %0d out", rate_rx[5], rate_tx[5]));

      // review case 2: word 0 sent, then the partner resets
      $display("%0.0f ns review case 2: word 0 sent, then the partner resets", $realtime);
      hold_word1[3] = 1'b1;
      cycles(6);
      down_cycles[3] = 15;
      down_request[3] = 1'b1;
      cycles(4);
      hold_word1[3] = 1'b0;
      cycles(100);
      if (rx_partials[3] == 0)
        error("partner 3 reset did not cut a receive packet");

      // a transmit packet cut by a partner reset is sent again whole
      $display("%0.0f ns a transmit packet cut by a partner reset is sent again whole", $realtime);
      down_after_word0[4] = 1'b1;
      down_cycles[4] = 12;
      down_request[4] = 1'b1;
      for (int i = 0; i < 200 && down_request[4]; i++)
        cycles(1);
      down_request[4] = 1'b0;
      down_after_word0[4] = 1'b0;
      cycles(200);
      if (tx_partials[4] == 0)
        error("partner 4 reset did not cut a transmit packet");

      // word 1 in the cycle partner_up falls is not taken
      $display("%0.0f ns word 1 in the cycle partner_up falls is not taken", $realtime);
      hold_word1[1] = 1'b1;
      cycles(6);
      down_with_word1[1] = 1'b1;
      down_cycles[1] = 10;
      down_request[1] = 1'b1;
      for (int i = 0; i < 100 && down_request[1]; i++)
        cycles(1);
      down_with_word1[1] = 1'b0;
      hold_word1[1] = 1'b0;
      cycles(100);
      if (rx_partials[1] == 0)
        error("partner 1 reset did not drop a word 1");

      // the partner's own open and EOC over its own reset
      partner_own_reset(0, 9, 5);
      for (int e = 0; e < ENTRIES; e++)
        if (pc_state[0][e] == P_OPEN) begin
          pc_enable[0][e] = 1'b1;
          pc_remaining[0][e] = -1;
        end

      // one partner reset while the others run
      $display("%0.0f ns one partner reset while the others run", $realtime);
      down_cycles[6] = 30;
      down_request[6] = 1'b1;
      measure(100, 1000);
      $display("%0.0f ns partner resets: %0d receive and %0d transmit packets cut", $realtime,
               rx_partials[3] + rx_partials[1], tx_partials[4]);
      wind_down("partner");
    endtask

    // Take partner l through its own reset, after which it has lost its entry table
    static task automatic partner_reset_forgetting(input int l, input string what);
      for (int i = 0; i < 400 && partner_is_up[l]; i++)
        cycles(1);
      if (partner_is_up[l]) begin
        error($sformatf("link %0d: partner did not reset %s", l, what));
        down_request[l] = 1'b0;
      end
      relearn[l] = 1'b1;
      for (int e = 0; e < ENTRIES; e++) begin
        pc_state[l][e] = P_CLOSED;
        pc_enable[l][e] = 1'b0;
        pc_close[l][e] = 1'b0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_open[l][t] = 1'b0;
        discard[l][t] = 1'b0;
      end
      cfg_open_entry[l] = -1;
      for (int i = 0; i < 400 && !partner_is_up[l]; i++)
        cycles(1);
      $display("%0.0f ns partner %0d reset %s and forgot its entries", $realtime, l, what);
    endtask

    // Read back every CONN register of slice l and take the entries over
    static task automatic partner_relearn(input int l);
      int value;
      int t;
      int open_entries;
      open_entries = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        reg_read(l, l, e, value);
        t = value[9:0];
        pc_tag[l][e] = t;
        pc_dest[l][e] = value[12:10];
        pc_remaining[l][e] = 0;
        case (value[15:14])
          2'b10: begin
            pc_state[l][e] = P_OPEN;
            tag_open[l][t] = 1'b1;
            open_entries++;

            // an open whose response was not matched starts its tag afresh
            if (!conn_live[l][t] || conn_dest[l][t] != value[12:10]) begin
              conn_live[l][t] = 1'b1;
              conn_dest[l][t] = value[12:10];
              conn_gen[l][t] = (conn_gen[l][t] + 1) % 63;
              conn_sent[l][t] = 0;
              conn_recv[l][t] = 0;
              conn_eoc_sent[l][t] = 1'b0;
              conn_eoc_seen[l][t] = 1'b0;
            end
          end
          2'b01: begin
            pc_state[l][e] = P_CLOSING;
            discard[l][t] = 1'b1;
            eoc_time[l][t] = $realtime;
            if (credit[l][t] != 0)
              error($sformatf("link %0d: %0d credits for tag %03h of closing entry %0d", l,
                              credit[l][t], t, e));
          end
          2'b00: begin
            pc_state[l][e] = P_CLOSED;
          end
          default: begin
            error($sformatf("link %0d: CONN %0d reads %04h, both OPEN and CLOSING", l, e, value));
          end
        endcase
      end

      // a credit for a tag that reads back closed was never owed
      for (int tag = 0; tag < CONFIG_TAG; tag++)
        if (credit[l][tag] != 0 && !tag_open[l][tag])
          error($sformatf("link %0d: %0d credits for tag %03h, which reads back closed", l,
                          credit[l][tag], tag));
      relearn[l] = 1'b0;
      $display("%0.0f ns partner %0d read back %0d entries, %0d open", $realtime, l, ENTRIES,
               open_entries);
    endtask

    // Partner l resets with its own open in flight, then with its own EOC in
    // flight, and takes its entries back from the CONN registers
    static task automatic partner_own_reset(input int l, input int e, input int d);
      logic [31:0] response;
      int result;
      int tag;
      int value;
      int status;
      tag = tag_for(l, e, 5);
      mode[l] = M_OFF;
      for (int k = 0; k < ENTRIES; k++)
        pc_enable[l][k] = 1'b0;
      cycles(20);

      // open request taken whole, response held in the egress until partner_up rises
      $display("%0.0f ns partner %0d resets with its open of entry %0d in flight", $realtime, l, e);
      open_post(l, e, tag, d);
      down_in_request[l] = 1'b1;
      down_cycles[l] = 40;
      down_request[l] = 1'b1;
      partner_reset_forgetting(l, "with its open in flight");
      down_in_request[l] = 1'b0;
      cfg_wait(l, response, result);
      if (result != 0 || response != request(1, l, e, 16'h8000 | (d << 10) | tag))
        error($sformatf("link %0d: open in flight over a partner reset ended %0d with %08h", l,
                        result, response));
      partner_relearn(l);
      if (pc_state[l][e] != P_OPEN || pc_tag[l][e] != tag || pc_dest[l][e] != d)
        error($sformatf("link %0d: entry %0d not read back open with tag %03h toward %0d", l, e,
                        tag, d));

      // the entry taken over carries traffic, then closes and opens again
      pc_enable[l][e] = 1'b1;
      pc_remaining[l][e] = 20;
      mode[l] = M_FULL;
      for (int i = 0; i < 1000 && conn_recv[l][tag] != 20; i++)
        cycles(1);
      if (conn_recv[l][tag] != 20)
        error($sformatf("link %0d: entry taken over carried %0d of 20 packets", l,
                        conn_recv[l][tag]));
      pool_close(l, e);
      open_entry(l, e, tag, d, status);
      if (status != 0)
        error($sformatf("link %0d: second open of tag %03h gave status %0d", l, tag, status));

      // EOC taken whole behind packets that a withheld output keeps queued
      $display("%0.0f ns partner %0d resets with its EOC on entry %0d in flight", $realtime, l, e);
      withhold[d] = 1'b1;
      pc_enable[l][e] = 1'b1;
      pc_remaining[l][e] = 4;
      for (int i = 0; i < 500 && conn_sent[l][tag] != 4; i++)
        cycles(1);
      pc_close[l][e] = 1'b1;
      for (int i = 0; i < 200 && pc_state[l][e] != P_CLOSING; i++)
        cycles(1);
      down_after_word1[l] = 1'b1;
      down_cycles[l] = 12;
      down_request[l] = 1'b1;
      partner_reset_forgetting(l, "with its EOC in flight");
      down_after_word1[l] = 1'b0;
      if (!conn_eoc_sent[l][tag])
        error($sformatf("link %0d: EOC on tag %03h not sent before the partner reset", l, tag));
      partner_relearn(l);
      if (pc_state[l][e] != P_CLOSING || pc_tag[l][e] != tag)
        error($sformatf("link %0d: entry %0d not read back closing with tag %03h", l, e, tag));

      // the EOC leaves once the output runs again, and the tag opens again
      withhold[d] = 1'b0;
      for (int i = 0; i < 2000 && pc_state[l][e] != P_CLOSED; i++)
        cycles(1);
      if (pc_state[l][e] != P_CLOSED)
        error($sformatf("link %0d: closing entry %0d taken over never closed", l, e));
      reg_read(l, l, e, value);
      if (value[15:14] != 2'b00)
        error($sformatf("link %0d: CONN %0d reads %04h after its EOC left", l, e, value));
      open_entry(l, e, tag, d, status);
      if (status != 0)
        error($sformatf("link %0d: open of tag %03h after the closing entry gave status %0d", l,
                        tag, status));
      $display("%0.0f ns partner %0d: tag %03h opened again after both resets", $realtime, l, tag);
    endtask

    // Tag of entry e in the pool run: bit 4 clear, distinct top bits
    static function automatic int pool_tag(input int e);
      return (((e * 37 + 5) % 32) << 5) | (e % 16);
    endfunction

    // Sum the packets of link l's open entries still inside the core
    static function automatic int pool_in_core(input int l);
      int n;
      n = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (pc_state[l][e] != P_CLOSED)
          n += conn_sent[l][pc_tag[l][e]] - conn_recv[l][pc_tag[l][e]];
      return n;
    endfunction

    // Check FREE of slice l against the packets inside. With its output
    // withheld, source l holds 9 packets in that egress (its reserved slot and
    // the 8 shared ones), and every other packet inside is queued in slice l.
    static task automatic check_pool(input int l, input int entries, input string where,
                                      input bit exact = 1'b1);
      int value;
      int expected;
      reg_read(l, l, R_FREE, value);
      expected = BUFFERS - open_count(l) - (pool_in_core(l) - 9);
      $display("%0.0f ns link %0d %s: FREE %0d, %0d packets inside, %0d credits out", $realtime, l,
               where, value, pool_in_core(l), credit_total[l]);
      if (exact ? value != expected : value < expected)
        error($sformatf("link %0d: %s: FREE %0d, expected %0d", l, where, value, expected));
      if (value < credit_total[l])
        error($sformatf("link %0d: %s: FREE %0d below the %0d credits outstanding", l, where,
                        value, credit_total[l]));

      // Every closed entry keeps two buffers and an open one with nothing
      // held keeps one, and lending must leave U at 2 or more.
      if (exact) begin
        int unpromised;
        unpromised = value - credit_total[l];
        for (int e = 0; e < entries; e++)
          if (pc_state[l][e] == P_CLOSED)
            unpromised -= 2;
          else if (credit[l][pc_tag[l][e]] == 0 &&
                   conn_sent[l][pc_tag[l][e]] == conn_recv[l][pc_tag[l][e]])
            unpromised -= 1;
        if (unpromised < 2)
          error($sformatf("link %0d: %s: U is at most %0d", l, where, unpromised));
      end
    endtask

    // Close entry e of link l with an EOC and wait until it has left
    static task automatic pool_close(input int l, input int e);
      pc_remaining[l][e] = 0;
      pc_close[l][e] = 1'b1;
      for (int i = 0; i < 3000 && pc_state[l][e] != P_CLOSED; i++)
        cycles(1);
      if (pc_state[l][e] != P_CLOSED)
        error($sformatf("link %0d: entry %0d did not close", l, e));
    endtask

    static task automatic pool_drain(input int l);
      bit busy;
      busy = 1'b1;
      for (int i = 0; i < 8000 && busy; i++) begin
        busy = 1'b0;
        for (int e = 0; e < ENTRIES; e++)
          if (pc_state[l][e] != P_CLOSED &&
              conn_recv[l][pc_tag[l][e]] != conn_sent[l][pc_tag[l][e]])
            busy = 1'b1;
        cycles(1);
      end
      if (busy)
        for (int e = 0; e < ENTRIES; e++)
          if (pc_state[l][e] != P_CLOSED &&
              conn_recv[l][pc_tag[l][e]] != conn_sent[l][pc_tag[l][e]])
            error($sformatf("link %0d: entry %0d delivered %0d of %0d packets", l, e,
                            conn_recv[l][pc_tag[l][e]], conn_sent[l][pc_tag[l][e]]));
    endtask

    // Open every entry of link l toward output b, each after a refused open
    // with the tag of the entry before; returns the number of entries
    static task automatic pool_open_all(input int l, input int b, output int entries);
      int status;
      int value;

      // an open may reuse the tag that closed entries keep from reset
      open_entry(l, 0, 0, b, status);
      if (status != 0)
        error($sformatf("link %0d: open of entry 0 with tag 0 gave status %0d", l, status));
      pc_enable[l][0] = 1'b0;
      expect_read(l, l, 0, 16'h8000 | (b << 10), "CONN 0 open with tag 0");
      pool_close(l, 0);
      reg_read(l, l, 0, value);
      if (value[15:14] != 2'b00)
        error($sformatf("link %0d: CONN 0 reads %04h after its EOC left", l, value));

      // the first entry that reads back closed after an open is beyond the table
      entries = ENTRIES;
      for (int e = 0; e < ENTRIES; e++) begin
        if (e > 0) begin
          reg_write(l, l, e, 16'h8000 | (b << 10) | pool_tag(e - 1), status);
          if (status != 1) begin
            reg_read(l, l, e, value);
            if (status == 0 && value == 0 && e >= 8) begin
              entries = e;
              break;
            end
            error($sformatf("link %0d: open of entry %0d with the tag of entry %0d gave status %0d",
                            l, e, e - 1, status));
          end
        end
        open_entry(l, e, pool_tag(e), b, status);
        pc_enable[l][e] = 1'b0;
        reg_read(l, l, e, value);
        if (status == 0 && value == 0 && e >= 8) begin
          pc_state[l][e] = P_CLOSED;
          tag_open[l][pool_tag(e)] = 1'b0;
          conn_live[l][pool_tag(e)] = 1'b0;
          entries = e;
          break;
        end
        if (status != 0)
          error($sformatf("link %0d: open of entry %0d gave status %0d", l, e, status));
        if (value != (16'h8000 | (b << 10) | pool_tag(e)))
          error($sformatf("link %0d: CONN %0d reads %04h after its open", l, e, value));
      end
    endtask

    // Check that the scheduler took the backlogged entries of link l in turn
    static function automatic void pool_rotation(input int l, input int b, input int count);
      int previous;
      int checked;
      previous = -1;
      checked = 0;
      for (int k = 0; k < order_log[b].size(); k++) begin
        int entry;
        entry = -1;
        for (int e = 0; e < count; e++)
          if (order_log[b][k] == l * TAGS + pc_tag[l][e])
            entry = e;
        if (entry < 0)
          continue;
        if (k >= 24 && k < 200 && previous >= 0) begin
          checked++;
          if (entry != (previous + 1) % count)
            error($sformatf("link %0d: output %0d took entry %0d after entry %0d, not in turn", l,
                            b, entry, previous));
        end
        previous = entry;
      end
      if (checked < 100)
        error($sformatf("link %0d: only %0d packets for the round robin check", l, checked));
    endfunction

    // Fill slice l's pool toward withheld output b, with a stream to output s
    static task automatic pool_fill(input int l, input int b, input int s, input int entries);
      int status;
      logic [31:0] response;
      int result;
      int last;
      int stream;
      last = entries - 1;
      stream = entries - 2;

      // the stream entry goes to output s, the last entry stays closed
      pool_close(l, stream);
      pool_close(l, last);
      open_entry(l, stream, pool_tag(stream), s, status);
      if (status != 0)
        error($sformatf("link %0d: open of entry %0d gave status %0d", l, stream, status));
      pc_enable[l][stream] = 1'b0;

      // fill the queues toward the withheld output, as far as lending allows
      withhold[b] = 1'b1;
      for (int e = 0; e < stream; e++)
        pc_enable[l][e] = 1'b1;
      mode[l] = M_FULL;
      pick[l] = PICK_CREDIT;
      cycles(1500);
      check_pool(l, entries, "queues full");

      // one more open still gets its reserved credit and its buffers
      open_entry(l, last, 0, s, status);
      if (status != 0)
        error($sformatf("link %0d: open of entry %0d at a full pool gave status %0d", l, last,
                        status));
      pc_remaining[l][last] = 1;
      for (int i = 0; i < 300 && conn_recv[l][0] == 0; i++)
        cycles(1);
      if (conn_recv[l][0] != 1)
        error($sformatf("link %0d: entry %0d delivered %0d packets at a full pool", l, last,
                        conn_recv[l][0]));
      cycles(20);
      check_pool(l, entries, "after one more open");

      // a response waits in egress b while other responses pass on the bus
      cfg_post(b, request(2, b, R_STATUS, 0));

      // a partner reset with every queue full gives those queues no credit
      down_cycles[l] = 20;
      down_request[l] = 1'b1;
      cycles(150);
      for (int e = 0; e < stream; e++)
        if (credit[l][pool_tag(e)] != 0)
          error($sformatf("link %0d: full entry %0d got %0d credits after a partner reset", l, e,
                          credit[l][pool_tag(e)]));
      check_pool(l, entries, "after a partner reset");

      // a short release frees the oldest buffers, the refill takes them back,
      // and then a burst of the stream needs buffers that nothing has freed
      withhold[b] = 1'b0;
      cycles(60);
      withhold[b] = 1'b1;
      cycles(300);
      pc_enable[l][stream] = 1'b1;
      cycles(150);
      pc_enable[l][stream] = 1'b0;

      // the pool turns over with the output open, then fills again
      order_log[b].delete();
      order_log_on[b] = 1'b1;
      withhold[b] = 1'b0;
      cfg_wait(b, response, result);
      if (result != 0 || response != request(2, b, R_STATUS, b << 4))
        error($sformatf("link %0d: STATUS read held behind a withheld output gave %08h", b,
                        response));
      cycles(700);
      order_log_on[b] = 1'b0;
      pool_rotation(l, b, stream);
      withhold[b] = 1'b1;
      cycles(800);
      check_pool(l, entries, "refilled");

      // opens and closes between the enqueue writes of a stream, pool full
      pc_enable[l][stream] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        gap[l] = k % 3;
        pool_close(l, last);
        open_entry(l, last, (k % 2) ? 0 : pool_tag(last), s, status);
        if (status != 0)
          error($sformatf("link %0d: reopen %0d of entry %0d gave status %0d", l, k, last,
                          status));
        pc_remaining[l][last] = k % 4;
        cycles(k % 5);
      end
      gap[l] = 0;
      // packets on their way to output s are not queued
      check_pool(l, entries, "after the reopens", 1'b0);

      // open at the full pool and let output b free buffers while the open is
      // answered; the entry must then take credits, which it never does while
      // OPENING, and deliver. Lending leaves the target's two buffers free, so
      // the tail is still allocated within three cycles, before the response.
      pool_close(l, last);
      open_post(l, last, pool_tag(last), s);
      pc_remaining[l][last] = 3;
      cycles(6);
      withhold[b] = 1'b0;
      open_check(l);
      for (int i = 0; i < 1000 && conn_recv[l][pool_tag(last)] < 3; i++)
        cycles(1);
      if (conn_recv[l][pool_tag(last)] != 3)
        error($sformatf("link %0d: entry %0d opened at a full pool delivered %0d of 3 packets", l,
                        last, conn_recv[l][pool_tag(last)]));
      expect_read(l, l, last, 16'h8000 | (s << 10) | pool_tag(last),
                  "CONN of the entry opened at a full pool");
      $display("%0.0f ns link %0d: entry %0d opened at a full pool is OPEN and delivered %0d packets",
               $realtime, l, last, conn_recv[l][pool_tag(last)]);

      // partner resets just after word 1, with the queues moving
      withhold[b] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        cycles(80 + 17 * k);
        down_after_word1[l] = 1'b1;
        down_cycles[l] = 8 + 5 * k;
        down_request[l] = 1'b1;
        for (int i = 0; i < 200 && down_request[l]; i++)
          cycles(1);
        down_after_word1[l] = 1'b0;
      end
      mode[l] = M_OFF;
      pool_drain(l);
      pool_limit_open(l, b, stream, last, entries);
      for (int e = 0; e < entries; e++)
        if (pc_state[l][e] != P_CLOSED)
          pool_close(l, e);
    endtask

    // Wait until the partner of link l has spent every credit but those of
    // tag kept, and has received none for 20 cycles. The verdict reads the
    // credits again, because Verilator can lose the loop's own count of a
    // task that runs in several forks at once.
    static task automatic pool_spent(input int l, input int kept);
      int quiet;
      quiet = 0;
      for (int i = 0; i < 3000 && quiet < 20; i++) begin
        if (credit_total[l] == ((kept < 0) ? 0 : credit[l][kept]))
          quiet++;
        else
          quiet = 0;
        cycles(1);
      end
      if (credit_total[l] != ((kept < 0) ? 0 : credit[l][kept]))
        error($sformatf("link %0d: %0d credits still unspent", l, credit_total[l]));
    endtask

    // Open entry last of link l with the pool at its lending limit and output
    // b withheld. The first open's response is held in egress l until every
    // other entry is full toward b or closing behind it, so the entry takes
    // only its reserved credit, and that credit carries its EOC. The entry is
    // then the only closed one, with U at 2 and FREE at 4, and its reopen must
    // still get a tail and a credit. Output l carries nothing else here.
    static task automatic pool_limit_open(input int l, input int b, input int stream,
                                          input int last, input int entries);
      int status;
      int value;
      int unpromised;
      int tag;
      tag = pool_tag(last);
      $display("%0.0f ns link %0d: open at the lending limit with output %0d withheld", $realtime,
               l, b);

      // the stream entry joins the queues toward b
      pool_close(l, stream);
      open_entry(l, stream, pool_tag(stream), b, status);
      if (status != 0)
        error($sformatf("link %0d: open of entry %0d toward output %0d gave status %0d", l, stream,
                        b, status));
      pc_enable[l][stream] = 1'b0;
      pool_close(l, last);

      // use up the transmit credits of egress l, then open with the response held there
      $display("%0.0f ns link %0d: hold the open's response in egress %0d", $realtime, l, l);
      withhold[l] = 1'b1;
      for (int i = 0; i < 2 * 8 && tx_outstanding[l] > 0; i++)
        reg_read(l, l, R_FREE, value);
      if (tx_outstanding[l] != 0)
        error($sformatf("link %0d: egress still holds %0d transmit credits", l,
                        tx_outstanding[l]));
      open_post(l, last, tag, l);
      pc_remaining[l][last] = 0;
      pc_close[l][last] = 1'b1;

      // Start the fill only once the write has taken its tail. An arrival in
      // that cycle would send the tail to the other bank pair.
      cycles(200);

      // fill the queues toward the withheld output
      $display("%0.0f ns link %0d: fill the queues toward output %0d", $realtime, l, b);
      withhold[b] = 1'b1;
      for (int e = 0; e < last; e++) begin
        pc_enable[l][e] = 1'b1;
        pc_remaining[l][e] = -1;
      end
      pc_remaining[l][0] = 0;
      mode[l] = M_FULL;
      pick[l] = PICK_CREDIT;
      pool_spent(l, pc_tag[l][0]);

      // Lending stops with U anywhere from 2 to 4. Entry 0 gives up its held
      // credits with an EOC that waits behind output b, and the others take
      // them back in one run of lends, which stops at U = 2.
      if (credit[l][pc_tag[l][0]] < 4)
        error($sformatf("link %0d: entry 0 holds %0d credits, too few to restart lending", l,
                        credit[l][pc_tag[l][0]]));
      pc_close[l][0] = 1'b1;
      for (int i = 0; i < 200 && pc_state[l][0] != P_CLOSING; i++)
        cycles(1);
      pool_spent(l, -1);

      // release the response; the entry's only credit carries its EOC
      withhold[l] = 1'b0;
      open_check(l);
      for (int i = 0; i < 500 && pc_state[l][last] != P_CLOSED; i++)
        cycles(1);
      if (pc_state[l][last] != P_CLOSED)
        error($sformatf("link %0d: EOC of entry %0d did not leave", l, last));
      cycles(20);
      check_pool(l, entries, "at the lending limit");
      reg_read(l, l, R_FREE, value);
      unpromised = value - credit_total[l] - 2;
      $display("%0.0f ns link %0d at the lending limit with entry %0d closed: FREE %0d, U %0d",
               $realtime, l, last, value, unpromised);
      if (unpromised != 2)
        error($sformatf("link %0d: lending stopped with U at %0d, not at the limit of 2", l,
                        unpromised));

      // reopen with output b still withheld: the entry must get a credit and deliver
      open_entry(l, last, tag, l, status);
      if (status != 0)
        error($sformatf("link %0d: open of entry %0d at the lending limit gave status %0d", l, last,
                        status));
      pc_remaining[l][last] = 1;
      for (int i = 0; i < 300 && conn_recv[l][tag] == 0; i++)
        cycles(1);
      if (conn_recv[l][tag] != 1)
        error($sformatf("link %0d: entry %0d opened at the lending limit delivered %0d packets", l,
                        last, conn_recv[l][tag]));
      $display("%0.0f ns link %0d: entry %0d opened at the lending limit delivered %0d packet",
               $realtime, l, last, conn_recv[l][tag]);
      withhold[b] = 1'b0;
      mode[l] = M_OFF;
      pool_drain(l);
    endtask

    // Reopen link l's entries idle, sixteen at a time: each gets every credit
    // again after a partner reset, and after its own EOC and a reopen
    static task automatic pool_reopen(input int l, input int entries);
      int status;
      mode[l] = M_FULL;
      for (int g = 0; g < entries; g += 16) begin
        int count;
        count = (entries - g < 16) ? entries - g : 16;
        for (int e = g; e < g + count; e++) begin
          open_entry(l, e, pc_tag[l][e], (l + 1 + e) % LINKS, status);
          if (status != 0)
            error($sformatf("link %0d: open of idle entry %0d gave status %0d", l, e, status));
          pc_enable[l][e] = 1'b0;
          reg_write(l, l, e, 16'h8000 | (pc_tag[l][e] ^ 16'h0010), status);
          if (status != 1)
            error($sformatf("link %0d: open of open entry %0d gave status %0d", l, e, status));
        end
        cycles(100);
        for (int e = g; e < g + count; e++)
          if (credit[l][pc_tag[l][e]] != HELD_MAX)
            error($sformatf("link %0d: idle entry %0d holds %0d credits, expected %0d", l, e,
                            credit[l][pc_tag[l][e]], HELD_MAX));

        // a partner reset gives every idle entry all its credits again
        down_cycles[l] = 15;
        down_request[l] = 1'b1;
        for (int i = 0; i < 100 && (down_request[l] || !partner_is_up[l]); i++)
          cycles(1);
        cycles(CONFIG_CREDIT_DELAY + 24 * count + 40);
        for (int e = g; e < g + count; e++)
          if (credit[l][pc_tag[l][e]] != HELD_MAX)
            error($sformatf("link %0d: idle entry %0d holds %0d credits after a partner reset", l,
                            e, credit[l][pc_tag[l][e]]));

        // an EOC gives up every credit, so a reopened idle entry gets all of them
        for (int e = g; e < g + count; e++) begin
          int tag;
          tag = pc_tag[l][e];
          pool_close(l, e);
          open_entry(l, e, tag, (l + 2 + e) % LINKS, status);
          if (status != 0)
            error($sformatf("link %0d: reopen of entry %0d gave status %0d", l, e, status));
          pc_enable[l][e] = 1'b0;
          cycles(40);
          if (credit[l][tag] != HELD_MAX)
            error($sformatf("link %0d: reopened idle entry %0d holds %0d credits, expected %0d", l,
                            e, credit[l][tag], HELD_MAX));
        end
        for (int e = g; e < g + count; e++) begin
          pc_enable[l][e] = 1'b1;
          pc_remaining[l][e] = e % 2;
          pool_close(l, e);
        end
      end

      // every entry idle at once: lending stops with U from 2 to 4, and the
      // open order moves the held counts across the stages of the sum
      for (int start = 0; start < 8; start += 7) begin
        pool_idle_all(l, entries, start);
      end
    endtask

    // Open every entry of link l idle from entry start on and check U
    static task automatic pool_idle_all(input int l, input int entries, input int start);
      int status;
      for (int k = 0; k < entries; k++) begin
        int e;
        e = (start + k) % entries;
        open_entry(l, e, pc_tag[l][e], (l + 3 + e) % LINKS, status);
        if (status != 0)
          error($sformatf("link %0d: open of idle entry %0d gave status %0d", l, e, status));
        pc_enable[l][e] = 1'b0;
      end
      cycles(200);
      begin
        int value;
        int unpromised;
        bit below_max;
        reg_read(l, l, R_FREE, value);
        unpromised = value - credit_total[l];
        below_max = 1'b0;
        for (int e = 0; e < entries; e++) begin
          if (credit[l][pc_tag[l][e]] == 0)
            unpromised -= 1;
          if (credit[l][pc_tag[l][e]] < HELD_MAX)
            below_max = 1'b1;
        end
        $display("%0.0f ns link %0d every entry idle: FREE %0d, %0d credits out, U %0d", $realtime,
                 l, value, credit_total[l], unpromised);
        if (value != BUFFERS - entries)
          error($sformatf("link %0d: FREE %0d with %0d idle entries", l, value, entries));
        if (unpromised < 2 || (below_max && unpromised > 4))
          error($sformatf("link %0d: lending to idle entries stopped with U at %0d", l,
                          unpromised));
      end
      for (int e = 0; e < entries; e++)
        pool_close(l, e);
    endtask

    static task automatic test_pool();
      int entries [LINKS];
      watchdog_ns = 60000.0;
      power_on(60.0);

      // every entry refuses a tag in use and opens with its own
      $display("%0.0f ns every entry refuses a tag in use and opens with its own", $realtime);
      for (int l = 0; l < LINKS; l++)
        fork
          automatic int n = l;
          pool_open_all(n, (n + 4) % LINKS, entries[n]);
        join_none
      wait fork;
      $display("%0.0f ns %0d entries per slice", $realtime, entries[0]);

      // fill each pool toward a withheld output, four slices at a time
      for (int half = 0; half < 2; half++) begin
        $display("%0.0f ns fill the pools of slices %0d to %0d", $realtime, 4 * half,
                 4 * half + 3);
        for (int l = 4 * half; l < 4 * half + 4; l++)
          fork
            automatic int n = l;
            pool_fill(n, (n + 4) % LINKS, 4 * half + (n + 1) % 4, entries[n]);
          join_none
        wait fork;
      end

      // an EOC gives up every credit, so each reopened idle entry gets all of them
      $display("%0.0f ns an EOC gives up every credit, so each reopened idle entry gets all of them",
               $realtime);
      for (int l = 0; l < LINKS; l++)
        fork
          automatic int n = l;
          pool_reopen(n, entries[n]);
        join_none
      wait fork;
      wind_down("pool");
    endtask

    static task automatic run(input string test);
      case (test)
        "workload": test_workload();
        "uniform": test_uniform();
        "hotspot": test_hotspot();
        "withhold": test_withhold();
        "config": test_config();
        "errors": test_errors();
        "churn": test_churn();
        "reset_pin": test_reset_pin();
        "reset_soft": test_reset_soft();
        "reset_lock": test_reset_lock();
        "partner": test_partner();
        "pool": test_pool();
        default: error($sformatf("unknown test %s", test));
      endcase
      cycles(20);
      finish();
    endtask

  endclass

endpackage
