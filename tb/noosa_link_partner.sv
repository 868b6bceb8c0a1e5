// Noosa-EXP link partner model

module noosa_link_partner
  import noosa_tb_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  link_id,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_ctrl,
  input  logic        rx_credit,
  input  logic [9:0]  rx_credit_tag,
  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_ctrl,
  output logic        tx_credit,
  input  logic        up,
  output logic        partner_up
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int K_DATA = 0;
  localparam int K_CONFIG = 1;
  localparam int K_INJECT = 2;

  int l;
  bit up_seen = 0;
  bit up_prev = 0;
  bit up_prev2 = 0;
  int down_left = 0;
  int tx_out = 0;
  int tx_return = 0;
  bit tx_word = 0;
  logic [63:0] tx_w0 = '0;
  logic [7:0] tx_c0 = '0;
  real tx_w0_time = 0.0;
  bit rx_word = 0;
  logic [63:0] rx_w1 = '0;
  logic [7:0] rx_c1 = '0;
  int pk_class = 0;
  int pk_entry = 0;
  int pk_tag = 0;
  int pk_kind = 0;
  int gap_left = 0;
  int round_robin = 0;
  real last_edge = 0.0;
  bit credit_now = 0;
  real link_up_time = 0.0;
  bit first_config = 0;
  int credit_now_tag = 0;
  bit word1_last = 0;
  int reissue_left = 0;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_ctrl = '0;
    tx_credit = 1'b0;
    partner_up = 1'b0;
  end

  function automatic int unsigned draw();
    rng[l] = xorshift(rng[l]);
    return rng[l];
  endfunction

  // Clear the receive credit state of this link
  function automatic void clear_credits();
    for (int t = 0; t < TAGS; t++) begin
      credit[l][t] = 0;
    end
    credit_total[l] = 0;
    config_credit[l] = 0;
    reissue_left = 0;
  endfunction

  // Drop what a partner reset or a slice reset discards
  function automatic void clear_link();
    clear_credits();
    tx_out = 0;
    tx_return = 0;
    if (tx_word)
      tx_partials[l]++;
    tx_word = 0;
    if (rx_word)
      rx_partials[l]++;
    rx_word = 0;
    gap_left = 0;
  endfunction

  // Slice went into reset: every connection is closed
  function automatic void core_down();
    clear_link();
    core_downs[l]++;
    expect_bad[l] = 0;
    expect_unknown[l] = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      pc_state[l][e] = P_CLOSED;
      pc_close[l][e] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++) begin
      conn_live[l][t] = 1'b0;
      tag_open[l][t] = 1'b0;
      discard[l][t] = 1'b0;
    end
    if (cfg_in_flight[l]) begin
      cfg_in_flight[l] = 1'b0;
      cfg_lost[l]++;
    end
    cfg_open_entry[l] = -1;
    order_next[l] = -1;
  endfunction

  // Check a configuration response packet
  function automatic void take_response(input logic [63:0] w1);
    logic [31:0] response;
    int entry;
    if (tx_c0 != ctrl0(0, 7, CONFIG_TAG) || tx_w0[63:32] != 32'h0 || w1 != 64'h0)
      error($sformatf("link %0d: response packet malformed: ctrl %02h/ff data %016h %016h",
                      l, tx_c0, tx_w0, w1));
    response = tx_w0[31:0];
    if (!cfg_in_flight[l]) begin
      error($sformatf("link %0d: response %08h with no request in flight", l, response));
      return;
    end
    if (cfg_no_response[l])
      error($sformatf("link %0d: response %08h to a soft reset request", l, response));
    cfg_in_flight[l] = 1'b0;
    cfg_response[l] = response;
    cfg_done[l]++;
    entry = cfg_open_entry[l];
    cfg_open_entry[l] = -1;
    if (entry < 0)
      return;
    if (response[29:28] == 2'd0) begin
      int t;
      t = pc_tag[l][entry];
      pc_state[l][entry] = P_OPEN;
      tag_open[l][t] = 1'b1;
      discard[l][t] = 1'b0;
      credit[l][t] = 0;
      conn_live[l][t] = 1'b1;
      conn_dest[l][t] = pc_dest[l][entry];
      conn_gen[l][t] = (conn_gen[l][t] + 1) % 63;
      conn_sent[l][t] = 0;
      conn_recv[l][t] = 0;
      conn_eoc_sent[l][t] = 1'b0;
      conn_eoc_seen[l][t] = 1'b0;
    end else begin
      pc_state[l][entry] = P_CLOSED;
    end
  endfunction

  // Check a data packet against the registry
  function automatic void take_data(input logic [63:0] w1);
    int kind;
    int length;
    int tag;
    int src;
    int unsigned seq;
    kind = tx_c0[7:6];
    length = tx_c0[5:2];
    tag = {tx_c0[1:0], tx_ctrl};
    src = tx_w0[59:57];
    seq = tx_w0[31:0];
    tx_packets[l]++;
    if (kind > 1) begin
      error($sformatf("link %0d: transmitted kind %0d", l, kind));
      return;
    end
    if (tx_w0[63:60] != 4'hA || tx_w0[33:32] != 2'b01 || tx_w0[55:46] != tag[9:0] ||
        tx_w0[45:44] != kind[1:0] || tx_w0[43:40] != length[3:0]) begin
      error($sformatf("link %0d: control %02h/%02h does not match word 0 %016h", l, tx_c0, tx_ctrl,
                      tx_w0));
      return;
    end
    if (w1 != word1_data(tx_w0)) begin
      error($sformatf("link %0d: word 1 %016h, expected %016h (word 0 %016h)", l, w1,
                      word1_data(tx_w0), tx_w0));
      return;
    end
    if (!conn_live[src][tag] || conn_gen[src][tag] != int'(tx_w0[39:34])) begin
      error($sformatf("link %0d: packet of closed connection src %0d tag %03h gen %0d seq %0d", l,
                      src, tag, tx_w0[39:34], seq));
      return;
    end
    if (conn_dest[src][tag] != l) begin
      error($sformatf("link %0d: packet src %0d tag %03h belongs to output %0d", l, src, tag,
                      conn_dest[src][tag]));
      return;
    end
    if (seq != conn_recv[src][tag] || seq >= conn_sent[src][tag]) begin
      error($sformatf("link %0d: src %0d tag %03h seq %0d, expected %0d (%0d sent)", l, src, tag,
                      seq, conn_recv[src][tag], conn_sent[src][tag]));
      // Resynchronize so that one loss is reported once
      if (seq < conn_sent[src][tag])
        conn_recv[src][tag] = seq + 1;
      return;
    end
    if (conn_eoc_seen[src][tag])
      error($sformatf("link %0d: src %0d tag %03h packet after its EOC", l, src, tag));
    conn_recv[src][tag]++;
    seen_ctrl[kind][length] = 1'b1;
    if (order_log_on[l])
      order_log[l].push_back(src * TAGS + tag);
    if (show_packets > 0) begin
      show_packets--;
      $display("output %0d: %0d/%03h#%0d length %0d", l, src, tag, seq, length);
    end
    if (kind == 1) begin
      if (!conn_eoc_sent[src][tag] || conn_recv[src][tag] != conn_sent[src][tag])
        error($sformatf("link %0d: src %0d tag %03h EOC out of place", l, src, tag));
      conn_eoc_seen[src][tag] = 1'b1;
    end
    if (latency_probe) begin
      int cycles;
      cycles = $rtoi((tx_w0_time - latency_sent[src][tag]) / period_ns[l] + 0.5) - 1;
      latency_count++;
      if (cycles < latency_min)
        latency_min = cycles;
      if (cycles > latency_max)
        latency_max = cycles;
      if (cycles > LATENCY_LIMIT)
        error($sformatf("link %0d: src %0d latency %0d cycles above %0d", l, src, cycles,
                        LATENCY_LIMIT));
    end
  endfunction

  // Take one receive credit
  function automatic void take_credit(input int tag);
    if (tag == CONFIG_TAG) begin
      if (config_credit[l] != 0)
        error($sformatf("link %0d: second configuration credit", l));
      else if (cfg_in_flight[l])
        error($sformatf("link %0d: configuration credit before the response", l));
      config_credit[l] = 1;
      reissue_left = 0;
      if (first_config && $realtime - link_up_time > CONFIG_CREDIT_DELAY * period_ns[l])
        error($sformatf("link %0d: configuration credit %0.1f ns after the link came up", l,
                        $realtime - link_up_time));
      first_config = 1'b0;
      return;
    end
    if (tag_open[l][tag]) begin
      credit[l][tag]++;
      credit_total[l]++;
      credit_now = 1'b1;
      credit_now_tag = tag;
      if (credit[l][tag] > HELD_MAX)
        error($sformatf("link %0d: tag %03h holds %0d credits, above %0d", l, tag, credit[l][tag],
                        HELD_MAX));
      if (credit_total[l] > BUFFERS)
        error($sformatf("link %0d: %0d credits held in all", l, credit_total[l]));
      return;
    end
    if (discard[l][tag]) begin
      late_credits[l]++;
      if ($realtime - eoc_time[l][tag] > EOC_CREDIT_WINDOW * period_ns[l])
        error($sformatf("link %0d: credit for tag %03h %0.1f ns after its EOC", l, tag,
                        $realtime - eoc_time[l][tag]));
      return;
    end

    // Back from its own reset, the partner keeps credits for tags it has not read back yet
    if (relearn[l]) begin
      credit[l][tag]++;
      credit_total[l]++;
      return;
    end
    error($sformatf("link %0d: credit for tag %03h, which is not open", l, tag));
  endfunction

  // Choose the entry of the next data packet
  function automatic int data_entry();
    int count;
    int choice;
    if (pick[l] == PICK_CREDIT) begin
      for (int k = 1; k <= ENTRIES; k++) begin
        int e;
        e = (round_robin + k) % ENTRIES;
        if (pc_state[l][e] == P_OPEN && pc_enable[l][e] && pc_remaining[l][e] != 0 &&
            credit[l][pc_tag[l][e]] > 0) begin
          round_robin = e;
          return e;
        end
      end
      return -1;
    end
    choice = order_next[l];
    if (choice >= 0)
      if (pc_state[l][choice] != P_OPEN || !pc_enable[l][choice] || pc_remaining[l][choice] == 0)
        choice = -1;
    if (choice < 0) begin
      count = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (pc_state[l][e] == P_OPEN && pc_enable[l][e] && pc_remaining[l][e] != 0)
          count++;
      if (count == 0)
        return -1;
      count = draw() % count;
      for (int e = 0; e < ENTRIES; e++)
        if (pc_state[l][e] == P_OPEN && pc_enable[l][e] && pc_remaining[l][e] != 0) begin
          if (count == 0)
            choice = e;
          count--;
        end
      order_next[l] = choice;
    end
    if (credit[l][pc_tag[l][choice]] > 0)
      return choice;
    return -1;
  endfunction

  // Put word 0 of a packet on the link
  function automatic void send_word0(input logic [63:0] w0, input logic [7:0] c0,
                                     input logic [63:0] w1, input logic [7:0] c1);
    rx_valid = 1'b1;
    rx_data = w0;
    rx_ctrl = c0;
    rx_w1 = w1;
    rx_c1 = c1;
    rx_word = 1'b1;
    gap_left = (gap[l] > 0) ? int'(draw() % (gap[l] + 1)) : 0;
  endfunction

  // Start the next packet, if any
  function automatic void start_packet();
    int e;
    int t;
    logic [63:0] w0;

    // injected packet
    if (inject_request[l]) begin
      t = inject_tag[l];
      if (!inject_uses_credit[l] || credit[l][t] > 0) begin
        if (inject_uses_credit[l]) begin
          credit[l][t]--;
          credit_total[l]--;
        end
        w0 = word0_data(l, t, inject_kind[l], inject_length[l], 63, 0);
        pk_class = K_INJECT;
        pk_tag = t;
        pk_kind = inject_kind[l];
        send_word0(w0, ctrl0(inject_kind[l], inject_length[l], t), word1_data(w0), t[7:0]);
        return;
      end
    end

    // configuration packet
    if (cfg_pending[l] && config_credit[l] > 0) begin
      config_credit[l] = 0;
      pk_class = K_CONFIG;
      pk_kind = cfg_kind[l];
      w0 = {draw(), cfg_word[l]};
      send_word0(w0, ctrl0(cfg_kind[l], 7, CONFIG_TAG), {draw(), draw()}, 8'hFF);
      return;
    end

    // end of connection
    for (e = 0; e < ENTRIES; e++) begin
      t = pc_tag[l][e];
      if (pc_state[l][e] == P_OPEN && pc_close[l][e] && pc_remaining[l][e] == 0 &&
          credit[l][t] > 0 &&
          (!pc_eoc_on_credit[l][e] || (credit_now && credit_now_tag == t))) begin
        if (pc_eoc_on_credit[l][e])
          eoc_credit_hits[l]++;
        credit_total[l] -= credit[l][t];
        credit[l][t] = 0;
        tag_open[l][t] = 1'b0;
        discard[l][t] = 1'b1;
        eoc_time[l][t] = $realtime;
        pc_state[l][e] = P_CLOSING;
        pc_close[l][e] = 1'b0;
        pk_class = K_DATA;
        pk_entry = e;
        pk_tag = t;
        pk_kind = 1;
        w0 = word0_data(l, t, 1, pc_eoc_length[l][e], conn_gen[l][t], conn_sent[l][t]);
        send_word0(w0, ctrl0(1, pc_eoc_length[l][e], t), word1_data(w0), t[7:0]);
        return;
      end
    end

    // data packet
    if (mode[l] == M_OFF)
      return;
    if (mode[l] == M_RANDOM && (draw() % 256) >= rate[l])
      return;
    e = data_entry();
    if (e < 0)
      return;
    t = pc_tag[l][e];
    credit[l][t]--;
    credit_total[l]--;
    order_next[l] = -1;
    pk_class = K_DATA;
    pk_entry = e;
    pk_tag = t;
    pk_kind = 0;
    begin
      int length;
      length = draw() % 16;
      w0 = word0_data(l, t, 0, length, conn_gen[l][t], conn_sent[l][t]);
      send_word0(w0, ctrl0(0, length, t), word1_data(w0), t[7:0]);
    end
  endfunction

  // Account for a packet whose word 1 goes out now
  function automatic void commit_packet();
    case (pk_class)
      K_DATA: begin
        conn_sent[l][pk_tag]++;
        rx_packets[l]++;
        if (pk_kind == 1) begin
          conn_eoc_sent[l][pk_tag] = 1'b1;
          eoc_time[l][pk_tag] = $realtime;
        end else if (pc_remaining[l][pk_entry] > 0) begin
          pc_remaining[l][pk_entry]--;
        end
        if (latency_probe)
          latency_sent[l][pk_tag] = $realtime;
      end
      K_CONFIG: begin
        cfg_pending[l] = 1'b0;
        if (pk_kind != 0) begin
          expect_bad[l]++;
          cfg_lost[l]++;
          reissue_left = CONFIG_REISSUE_DELAY;
          if (cfg_open_entry[l] >= 0)
            pc_state[l][cfg_open_entry[l]] = P_CLOSED;
          cfg_open_entry[l] = -1;
        end else begin
          cfg_in_flight[l] = 1'b1;
          if (cfg_open_entry[l] >= 0)
            pc_state[l][cfg_open_entry[l]] = P_OPENING;
        end
      end
      default: begin
        if (inject_repeat[l] > 0)
          inject_repeat[l]--;
        else
          inject_request[l] = 1'b0;
        if (pk_kind >= 2)
          expect_bad[l]++;
        else
          expect_unknown[l]++;
      end
    endcase
  endfunction

  // Run one cycle; up_prev holds what the slice sampled at the last edge
  task automatic step();
    l = int'(link_id);
    if (last_edge > 0.0)
      period_ns[l] = $realtime - last_edge;
    last_edge = $realtime;
    credit_now = 1'b0;

    // Judge nothing before the reset has acted: a netlist starts from any state
    if (!checks_on) begin
      rx_valid = 1'b0;
      tx_credit = 1'b0;
      return;
    end

    // slice in reset
    if (up !== 1'b1) begin
      if (checks_on && up !== 1'b0)
        error($sformatf("link %0d: up is %b", l, up));
      if (checks_on && (rx_credit === 1'b1 || tx_valid === 1'b1))
        error($sformatf("link %0d: rx_credit %b tx_valid %b while up is low", l, rx_credit,
                        tx_valid));
      if (up_seen)
        core_down();
      up_seen = 1'b0;
      rx_valid = 1'b0;
      tx_credit = 1'b0;
      if (!partner_up && down_left == 0 && !down_request[l])
        partner_up = 1'b1;
      partner_is_up[l] = partner_up;
      return;
    end
    if (!up_seen) begin
      up_seen = 1'b1;
      tx_return = tx_credits_full[l];
      link_up_time = $realtime;
      first_config = 1'b1;
    end
    if ((^{rx_credit, tx_valid}) === 1'bx)
      error($sformatf("link %0d: rx_credit %b tx_valid %b unknown while up", l, rx_credit,
                      tx_valid));

    // receive credits
    if (rx_credit === 1'b1) begin
      if (up_prev)
        take_credit(int'(rx_credit_tag));
      else if (!up_prev2)
        error($sformatf("link %0d: credit for tag %03h while partner_up low", l, rx_credit_tag));
    end

    // configuration credit owed for a malformed configuration packet
    if (reissue_left > 0) begin
      reissue_left--;
      if (reissue_left == 0)
        error($sformatf("link %0d: configuration credit not issued again %0d cycles after a malformed configuration packet",
                        l, CONFIG_REISSUE_DELAY));
    end

    // transmitted words
    if (tx_valid === 1'b1) begin
      // A word launched at an edge where partner_up was low is never taken
      if (!up_prev) begin
        error($sformatf("link %0d: tx_valid while partner_up low", l));
      end else if (!tx_word) begin
        if (tx_out <= 0)
          error($sformatf("link %0d: word 0 sent without a transmit credit", l));
        tx_out--;
        tx_w0 = tx_data;
        tx_c0 = tx_ctrl;
        tx_w0_time = $realtime;
        tx_word = 1'b1;
      end else begin
        tx_word = 1'b0;
        if (tx_c0[1:0] == 2'b11 && tx_ctrl == 8'hFF)
          take_response(tx_data);
        else
          take_data(tx_data);
        tx_return++;
      end
    end else if (tx_word && up_prev) begin
      error($sformatf("link %0d: word 1 missing after word 0 %016h", l, tx_w0));
      tx_word = 1'b0;
    end

    // close entries whose EOC has arrived
    for (int e = 0; e < ENTRIES; e++)
      if (pc_state[l][e] == P_CLOSING && conn_eoc_seen[l][pc_tag[l][e]])
        pc_state[l][e] = P_CLOSED;

    // partner reset
    word1_last = rx_valid === 1'b1 && !rx_word;
    rx_valid = 1'b0;
    tx_credit = 1'b0;
    if (partner_up && down_request[l] &&
        (cfg_in_flight[l] ? down_in_request[l] && word1_last : !down_in_request[l]) &&
        (!down_after_word0[l] || (tx_word && tx_valid === 1'b1)) &&
        (!down_with_word1[l] || rx_word) && (!down_after_word1[l] || word1_last)) begin
      partner_up = 1'b0;
      down_request[l] = 1'b0;
      down_left = down_cycles[l];

      // Word 1 in the cycle partner_up falls must be ignored by the slice
      if (down_with_word1[l]) begin
        rx_valid = 1'b1;
        rx_data = rx_w1;
        rx_ctrl = rx_c1;
      end
      clear_link();
    end else if (!partner_up) begin
      if (down_left > 0)
        down_left--;
      if (down_left == 0 && !down_request[l]) begin
        partner_up = 1'b1;
        partner_resets[l]++;
        tx_return = tx_credits_full[l];
        link_up_time = $realtime;
        first_config = 1'b1;
      end
    end
    partner_is_up[l] = partner_up;
    if (!partner_up || !up_prev)
      return;

    // transmit credit return
    if (tx_return > 0 && !withhold[l]) begin
      tx_credit = 1'b1;
      tx_return--;
      tx_out++;
      if (tx_out > tx_credits_full[l])
        error($sformatf("link %0d: %0d transmit credits out", l, tx_out));
    end

    // receive words
    if (rx_word) begin
      if (!hold_word1[l]) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          rx_valid = 1'b1;
          rx_data = rx_w1;
          rx_ctrl = rx_c1;
          rx_word = 1'b0;
          commit_packet();
        end
      end
    end else begin
      start_packet();
    end
  endtask

  always @(negedge clk) begin
    step();
    up_prev2 = up_prev;
    up_prev = partner_up;
    tx_outstanding[l] = tx_out;
  end

endmodule
