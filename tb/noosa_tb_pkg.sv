// Noosa-EXP testbench package

package noosa_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 8;
  localparam int TAGS = 1024;
  localparam int ENTRIES = 32;
  localparam int CONFIG_TAG = 1023;
  localparam int BUFFERS = 512;
  localparam int HELD_MAX = 24;

  // Core cycles from the edge that registers receive word 1 to the edge that
  // launches transmit word 0 of the same packet, with no contention. Derived
  // in the specification's latency section and checked in the uniform run.
  localparam int LATENCY_LIMIT = 18;

  // Credits for one tag may still arrive this many cycles after its end of
  // connection, because they were issued before the slice took the EOC in.
  localparam int EOC_CREDIT_WINDOW = 10;

  // Cycles from up (or partner_up) rising to the configuration credit; the
  // slice may first sweep its connection table, one entry a cycle.
  localparam int CONFIG_CREDIT_DELAY = 48;

  // Core cycles by which port_en must lead the soft reset
  localparam int QUIESCE_CYCLES = 4;

  // Cycles from word 1 of a malformed configuration packet on the link to the
  // configuration credit issued again (Noosa-EXP ports and registers, Link protocol)
  localparam int CONFIG_REISSUE_DELAY = 4;

  // partner entry states
  localparam int P_CLOSED = 0;
  localparam int P_OPENING = 1;
  localparam int P_OPEN = 2;
  localparam int P_CLOSING = 3;

  // traffic modes
  localparam int M_OFF = 0;
  localparam int M_FULL = 1;
  localparam int M_RANDOM = 2;

  // connection pick
  localparam int PICK_ORDER = 0;
  localparam int PICK_CREDIT = 1;

  // register addresses
  localparam int R_BAD = 8'h20;
  localparam int R_UNKNOWN = 8'h21;
  localparam int R_RX = 8'h22;
  localparam int R_TX = 8'h23;
  localparam int R_FREE = 8'h24;
  localparam int R_STATUS = 8'h25;
  localparam int T_PLL_CTRL = 8'h00;
  localparam int T_SOFT_RESET = 8'h01;
  localparam int T_STATUS = 8'h02;
  localparam int T_SCRATCH = 8'h03;
  localparam int TOP = 8;

  // error log
  int errors = 0;
  string first_error = "";
  bit checks_on = 0;

  function automatic void error(input string text);
    if (errors == 0)
      first_error = text;
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, text);
  endfunction

  function automatic void finish();
    if (errors == 0 && first_error == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  // xorshift32, shared with the reference model
  function automatic int unsigned xorshift(input int unsigned x);
    int unsigned y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // payload words carry the connection identity and sequence number
  function automatic logic [63:0] word0_data(input int src, input int tag, input int kind,
                                             input int length, input int gen,
                                             input int unsigned seq);
    logic [63:0] w;
    w[63:60] = 4'hA;
    w[59:57] = src[2:0];
    w[56] = 1'b0;
    w[55:46] = tag[9:0];
    w[45:44] = kind[1:0];
    w[43:40] = length[3:0];
    w[39:34] = gen[5:0];
    w[33:32] = 2'b01;
    w[31:0] = seq;
    return w;
  endfunction

  function automatic logic [63:0] word1_data(input logic [63:0] w0);
    return {w0[18:0], w0[63:19]} ^ 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic logic [7:0] ctrl0(input int kind, input int length, input int tag);
    return {kind[1:0], length[3:0], tag[9:8]};
  endfunction

  // configuration request and response words
  function automatic logic [31:0] request(input int op, input int target, input int address,
                                          input int data);
    return {op[1:0], 2'b00, target[3:0], address[7:0], data[15:0]};
  endfunction

  // bench state shared with the sequences
  event core_tick;
  event ref_tick;
  logic rst_drive = 1'b1;
  logic up_now [LINKS];
  logic rx_credit_now [LINKS];
  logic tx_valid_now [LINKS];
  real watchdog_ns = 25000.0;
  int ref_edges = 0;
  int lock_edges = 0;
  bit async_window = 1'b1;
  bit expect_down = 1'b0;
  real last_rise [LINKS];
  real up_rise_time [LINKS];
  real up_fall_time [LINKS];
  real ref_period_ns = 10.0;
  real ref_measured_ns = 0.0;
  int rate_rx [LINKS];
  int rate_tx [LINKS];
  int unsigned base_done [LINKS];
  int unsigned base_lost [LINKS];

  // connection registry by source link and tag
  bit conn_live [LINKS][TAGS];
  int conn_dest [LINKS][TAGS];
  int conn_gen [LINKS][TAGS];
  int unsigned conn_sent [LINKS][TAGS];
  int unsigned conn_recv [LINKS][TAGS];
  bit conn_eoc_sent [LINKS][TAGS];
  bit conn_eoc_seen [LINKS][TAGS];

  // partner entries by link and entry index
  int pc_state [LINKS][ENTRIES];
  int pc_tag [LINKS][ENTRIES];
  int pc_dest [LINKS][ENTRIES];
  bit pc_enable [LINKS][ENTRIES];
  int pc_remaining [LINKS][ENTRIES];
  bit pc_close [LINKS][ENTRIES];
  bit pc_eoc_on_credit [LINKS][ENTRIES];
  int pc_eoc_length [LINKS][ENTRIES];

  // receive credits held by each partner
  int credit [LINKS][TAGS];
  bit tag_open [LINKS][TAGS];
  bit discard [LINKS][TAGS];
  real eoc_time [LINKS][TAGS];
  int credit_total [LINKS];
  int config_credit [LINKS];

  // traffic control per link
  int mode [LINKS];
  int pick [LINKS];
  int rate [LINKS];
  int gap [LINKS];
  bit hold_word1 [LINKS];
  bit withhold [LINKS];
  int tx_credits_full [LINKS];
  int unsigned rng [LINKS];
  int order_next [LINKS];

  // partner reset requests
  bit down_request [LINKS];
  int down_cycles [LINKS];
  bit down_after_word0 [LINKS];
  bit down_with_word1 [LINKS];
  bit down_after_word1 [LINKS];
  bit partner_is_up [LINKS];
  int partner_resets [LINKS];

  // injected packets (malformed, unknown tag)
  bit inject_request [LINKS];
  int inject_tag [LINKS];
  int inject_kind [LINKS];
  int inject_length [LINKS];
  bit inject_uses_credit [LINKS];
  int inject_repeat [LINKS];
  int expect_bad [LINKS];
  int expect_unknown [LINKS];

  // configuration requests
  bit cfg_pending [LINKS];
  logic [31:0] cfg_word [LINKS];
  int cfg_kind [LINKS];
  int cfg_open_entry [LINKS];
  bit cfg_in_flight [LINKS];
  bit cfg_no_response [LINKS];
  logic [31:0] cfg_response [LINKS];
  int cfg_done [LINKS];
  int cfg_lost [LINKS];

  // statistics
  int unsigned rx_packets [LINKS];
  int unsigned tx_packets [LINKS];
  int unsigned tx_partials [LINKS];
  int unsigned rx_partials [LINKS];
  int unsigned core_downs [LINKS];
  int unsigned eoc_credit_hits [LINKS];
  int unsigned late_credits [LINKS];
  int tx_outstanding [LINKS];
  real period_ns [LINKS];

  // control bytes seen on transmit, by kind and length
  bit seen_ctrl [2][16];
  int show_packets = 0;
  bit figure_window = 1'b0;

  // order of packets at an output, by tag and source
  bit order_log_on [LINKS];
  int order_log [LINKS][$];

  // PLL pins against a PLL_CTRL value read back
  event pll_pins_sample;
  int pll_pins_expect = 0;
  string pll_pins_where = "";

  // core cycles from the fall of up to the first register cleared behind it
  int reset_lead [LINKS];

  // partner reset with its own configuration request in flight, and a
  // partner that has lost its entry table until it reads it back
  bit down_in_request [LINKS];
  bit relearn [LINKS];

  // latency probe
  bit latency_probe = 0;
  real latency_sent [LINKS][TAGS];
  int latency_min = 1000;
  int latency_max = 0;
  int latency_count = 0;

  // Clear every table, so that no run starts from a filled state
  function automatic void init_state();
    for (int l = 0; l < LINKS; l++) begin
      for (int t = 0; t < TAGS; t++) begin
        conn_live[l][t] = 1'b0;
        conn_dest[l][t] = 0;
        conn_gen[l][t] = 0;
        conn_sent[l][t] = 0;
        conn_recv[l][t] = 0;
        conn_eoc_sent[l][t] = 1'b0;
        conn_eoc_seen[l][t] = 1'b0;
        credit[l][t] = 0;
        tag_open[l][t] = 1'b0;
        discard[l][t] = 1'b0;
        eoc_time[l][t] = 0.0;
        latency_sent[l][t] = 0.0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        pc_state[l][e] = P_CLOSED;
        pc_tag[l][e] = 0;
        pc_dest[l][e] = 0;
        pc_enable[l][e] = 1'b0;
        pc_remaining[l][e] = 0;
        pc_close[l][e] = 1'b0;
        pc_eoc_on_credit[l][e] = 1'b0;
        pc_eoc_length[l][e] = 0;
      end
      up_now[l] = 1'b0;
      rx_credit_now[l] = 1'b0;
      tx_valid_now[l] = 1'b0;
      last_rise[l] = 0.0;
      up_rise_time[l] = 0.0;
      up_fall_time[l] = 0.0;
      rate_rx[l] = 0;
      rate_tx[l] = 0;
      base_done[l] = 0;
      base_lost[l] = 0;
      credit_total[l] = 0;
      config_credit[l] = 0;
      mode[l] = M_OFF;
      pick[l] = PICK_ORDER;
      rate[l] = 0;
      gap[l] = 0;
      hold_word1[l] = 1'b0;
      withhold[l] = 1'b0;
      tx_credits_full[l] = 8;
      rng[l] = 1;
      order_next[l] = -1;
      down_request[l] = 1'b0;
      down_cycles[l] = 0;
      down_after_word0[l] = 1'b0;
      down_with_word1[l] = 1'b0;
      down_after_word1[l] = 1'b0;
      down_in_request[l] = 1'b0;
      relearn[l] = 1'b0;
      reset_lead[l] = -1;
      order_log_on[l] = 1'b0;
      order_log[l].delete();
      partner_is_up[l] = 1'b0;
      partner_resets[l] = 0;
      inject_request[l] = 1'b0;
      inject_tag[l] = 0;
      inject_kind[l] = 0;
      inject_length[l] = 0;
      inject_uses_credit[l] = 1'b0;
      inject_repeat[l] = 0;
      expect_bad[l] = 0;
      expect_unknown[l] = 0;
      cfg_pending[l] = 1'b0;
      cfg_word[l] = '0;
      cfg_kind[l] = 0;
      cfg_open_entry[l] = -1;
      cfg_in_flight[l] = 1'b0;
      cfg_no_response[l] = 1'b0;
      cfg_response[l] = '0;
      cfg_done[l] = 0;
      cfg_lost[l] = 0;
      rx_packets[l] = 0;
      tx_packets[l] = 0;
      tx_partials[l] = 0;
      rx_partials[l] = 0;
      core_downs[l] = 0;
      eoc_credit_hits[l] = 0;
      late_credits[l] = 0;
      tx_outstanding[l] = 0;
      period_ns[l] = 1.111;
    end
    for (int k = 0; k < 2; k++)
      for (int n = 0; n < 16; n++)
        seen_ctrl[k][n] = 1'b0;
  endfunction

endpackage
