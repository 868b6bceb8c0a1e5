// Four-state reset check of the switch core

`define LINK_PORTS(n) \
    .link``n``_rx_valid      (rx_valid[n]), \
    .link``n``_rx_data       (rx_data[n]), \
    .link``n``_rx_ctrl       (rx_ctrl[n]), \
    .link``n``_rx_credit     (rx_credit[n]), \
    .link``n``_rx_credit_tag (rx_credit_tag[n]), \
    .link``n``_tx_valid      (tx_valid[n]), \
    .link``n``_tx_data       (tx_data[n]), \
    .link``n``_tx_ctrl       (tx_ctrl[n]), \
    .link``n``_tx_credit     (tx_credit[n]), \
    .link``n``_up            (up[n]), \
    .link``n``_clk           (link_clk[n]), \
    .link``n``_partner_up    (partner_up[n])

module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int  LINKS = 8;
  localparam time REF_HALF = 5000;
  localparam time SCAN_HALF = 5000;
  localparam int  TX_CREDITS = 4;
  localparam int  UP_TIMEOUT_REF_CYCLES = 200;
  localparam int  RESPONSE_TIMEOUT_CYCLES = 400;
  localparam logic [9:0] CONFIG_TAG = 10'h3FF;
  localparam logic [7:0] CONFIG_CTRL_FIRST = 8'h1F;
  localparam logic [7:0] CONFIG_CTRL_SECOND = 8'hFF;

  typedef enum {CHECK_NONE, CHECK_LOW, CHECK_KNOWN} check_mode_t;

  // Top pins
  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  logic [LINKS-1:0]       rx_valid = '0;
  logic [LINKS-1:0][63:0] rx_data = '0;
  logic [LINKS-1:0][7:0]  rx_ctrl = '0;
  logic [LINKS-1:0]       rx_credit;
  logic [LINKS-1:0][9:0]  rx_credit_tag;
  logic [LINKS-1:0]       tx_valid;
  logic [LINKS-1:0][63:0] tx_data;
  logic [LINKS-1:0][7:0]  tx_ctrl;
  logic [LINKS-1:0]       tx_credit = '0;
  logic [LINKS-1:0]       up;
  logic [LINKS-1:0]       link_clk;
  logic [LINKS-1:0]       partner_up = '0;

  noosa_top dut (
    `LINK_PORTS(0),
    `LINK_PORTS(1),
    `LINK_PORTS(2),
    `LINK_PORTS(3),
    `LINK_PORTS(4),
    `LINK_PORTS(5),
    `LINK_PORTS(6),
    `LINK_PORTS(7),
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  always #(REF_HALF) ref_clk = !ref_clk;

  bit scan_clock_on = 1'b0;

  always begin
    wait (scan_clock_on);
    #(SCAN_HALF) scan_clk = 1'b1;
    #(SCAN_HALF) scan_clk = 1'b0;
  end

  // Checker state
  check_mode_t mode = CHECK_NONE;
  string phase = "start";
  int errors = 0;
  int samples = 0;
  int reported = 0;

  function automatic void flag(string what);
    errors++;
    if (reported < 40) begin
      $display("XCHECK FAIL %0t ps phase %s: %s", $time, phase, what);
      reported++;
    end
  endfunction

  // Check every control output once
  function automatic void check_outputs(string where);
    if (mode == CHECK_NONE) begin
      return;
    end
    samples++;
    for (int n = 0; n < LINKS; n++) begin
      if ($isunknown(up[n])) begin
        flag($sformatf("link%0d_up is %b at %s", n, up[n], where));
      end
      if ($isunknown(rx_credit[n])) begin
        flag($sformatf("link%0d_rx_credit is %b at %s", n, rx_credit[n], where));
      end
      if ($isunknown(tx_valid[n])) begin
        flag($sformatf("link%0d_tx_valid is %b at %s", n, tx_valid[n], where));
      end
      if (rx_credit[n] === 1'b1 && $isunknown(rx_credit_tag[n])) begin
        flag($sformatf("link%0d_rx_credit_tag is %b with a credit at %s", n, rx_credit_tag[n], where));
      end
      if (tx_valid[n] === 1'b1 && $isunknown(tx_ctrl[n])) begin
        flag($sformatf("link%0d_tx_ctrl is %b with a valid word at %s", n, tx_ctrl[n], where));
      end
      if (mode == CHECK_LOW && {up[n], rx_credit[n], tx_valid[n]} !== 3'b000) begin
        flag($sformatf("link%0d up/rx_credit/tx_valid = %b%b%b in reset at %s",
                       n, up[n], rx_credit[n], tx_valid[n], where));
      end
    end
    if ($isunknown(scan_out)) begin
      flag($sformatf("scan_out is %b at %s", scan_out, where));
    end
  endfunction

  // Sample in mid-cycle of both clocks
  always @(negedge ref_clk) begin
    check_outputs("ref_clk");
  end

  always @(negedge link_clk[0]) begin
    check_outputs("core_clk");
  end

  // Flag any movement of a gated output while reset is asserted
  always @(up or rx_credit or tx_valid) begin
    if (mode == CHECK_LOW) begin
      check_outputs("change");
    end
  end

  // Return transmit credits after each rise of up
  int credits_to_send [LINKS];
  int config_credits [LINKS];
  int responses [LINKS];

  for (genvar n = 0; n < LINKS; n++) begin : g_partner
    logic up_seen = 1'b0;

    always @(negedge link_clk[n]) begin
      tx_credit[n] <= 1'b0;
      if (up[n] !== 1'b1) begin
        credits_to_send[n] = 0;
        config_credits[n] = 0;
      end else if (!up_seen) begin
        credits_to_send[n] = TX_CREDITS;
      end else if (credits_to_send[n] > 0) begin
        tx_credit[n] <= 1'b1;
        credits_to_send[n]--;
      end
      if (up[n] === 1'b1 && rx_credit[n] === 1'b1 && rx_credit_tag[n] === CONFIG_TAG) begin
        config_credits[n]++;
      end
      if (tx_valid[n] === 1'b1 && tx_ctrl[n] === CONFIG_CTRL_FIRST) begin
        responses[n]++;
        $display("%0t ps link%0d response %h", $time, n, tx_data[n][31:0]);
      end
      up_seen <= (up[n] === 1'b1);
    end
  end

  // Send one configuration request on a link against its config credit
  task automatic send_request(int n, logic [31:0] request);
    int waited = 0;
    while (config_credits[n] == 0) begin
      @(negedge link_clk[n]);
      waited++;
      if (waited > RESPONSE_TIMEOUT_CYCLES) begin
        flag($sformatf("link%0d got no config credit", n));
        return;
      end
    end
    config_credits[n]--;
    @(negedge link_clk[n]);
    rx_valid[n] <= 1'b1;
    rx_ctrl[n] <= CONFIG_CTRL_FIRST;
    rx_data[n] <= {32'h0, request};
    @(negedge link_clk[n]);
    rx_ctrl[n] <= CONFIG_CTRL_SECOND;
    rx_data[n] <= '0;
    @(negedge link_clk[n]);
    rx_valid[n] <= 1'b0;
    rx_ctrl[n] <= '0;
  endtask

  // Run a request on every link and wait for every response
  task automatic exercise_links(string label);
    int expected [LINKS];
    int waited;
    for (int n = 0; n < LINKS; n++) begin
      expected[n] = responses[n] + 2;
    end
    for (int n = 0; n < LINKS; n++) begin
      automatic int link = n;
      fork
        begin
          send_request(link, {2'd1, 2'd0, 4'd8, 8'h03, 16'(16'hA500 + link)});
          send_request(link, {2'd2, 2'd0, 4'(link), 8'h25, 16'h0000});
        end
      join_none
    end
    wait fork;
    waited = 0;
    while (waited < RESPONSE_TIMEOUT_CYCLES) begin
      automatic bit all_done = 1'b1;
      for (int n = 0; n < LINKS; n++) begin
        if (responses[n] < expected[n]) begin
          all_done = 1'b0;
        end
      end
      if (all_done) begin
        break;
      end
      @(negedge link_clk[0]);
      waited++;
    end
    for (int n = 0; n < LINKS; n++) begin
      if (responses[n] < expected[n]) begin
        flag($sformatf("link%0d has %0d of %0d responses after %s", n, responses[n], expected[n], label));
      end
    end
    $display("%0t ps %s: configuration traffic done on every link", $time, label);
  endtask

  // Wait for every link to come up
  task automatic wait_links_up(string label);
    int waited = 0;
    while (up !== {LINKS{1'b1}} && waited < UP_TIMEOUT_REF_CYCLES) begin
      @(posedge ref_clk);
      waited++;
    end
    if (up !== {LINKS{1'b1}}) begin
      flag($sformatf("links not up %0d reference cycles after %s (up = %b)", waited, label, up));
    end else begin
      $display("%0t ps %s: every link up after %0d reference cycles", $time, label, waited);
    end
  endtask

  // Confirm that the state starts unknown
  task automatic check_start_unknown();
    if (!$isunknown(dut.u_slice0.up_q) || !$isunknown(dut.u_cfg.link_quiesce)
        || !$isunknown(dut.u_slice3.u_egress.tx_valid)
        || !$isunknown(dut.u_slice7.u_qm.g_pair[1].u_link.u_ram.mem[5])) begin
      flag("registers or memories do not start unknown, so the run is not four-state");
    end else begin
      $display("%0t ps start: registers and memories unknown", $time);
    end
  endtask

  string inject;

  initial begin
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "none";
    end
    $display("xcheck: seeded fault %s", inject);

    // Hold the registered core reset high to seed a fault
    if (inject == "skip_reset") begin
      force dut.u_clkrst.core_rst_reg_n = 1'b1;
    end

    // Phase 1: reset with the PLL output held still
    phase = "1 reset, PLL stopped";
    force dut.pll_clk = 1'b0;
    #1;
    check_start_unknown();
    rst_n = 1'b0;
    #1;
    mode = CHECK_LOW;
    $display("%0t ps phase %s", $time, phase);
    check_outputs("reset asserted");
    repeat (4) @(posedge ref_clk);

    // Phase 1: reset with the PLL running unlocked
    release dut.pll_clk;
    phase = "1 reset, PLL unlocked";
    $display("%0t ps phase %s", $time, phase);
    repeat (4) @(posedge ref_clk);
    if (dut.pll_lock !== 1'b0) begin
      flag($sformatf("PLL lock is %b in reset", dut.pll_lock));
    end

    // Phase 2: release reset and wait for lock
    phase = "2 reset release";
    @(negedge ref_clk);
    partner_up <= '1;
    rst_n = 1'b1;
    mode = CHECK_KNOWN;
    $display("%0t ps phase %s", $time, phase);
    wait_links_up("reset release");
    exercise_links("reset release");
    repeat (20) @(posedge ref_clk);

    // Phase 3: lose lock in operation, then recover
    phase = "3 loss of lock";
    @(negedge ref_clk);
    noosa_pll_bench_pkg::force_unlock = 1'b1;
    #1;
    mode = CHECK_LOW;
    $display("%0t ps phase %s", $time, phase);
    check_outputs("lock lost");
    repeat (8) @(posedge ref_clk);
    phase = "3 relock";
    @(negedge ref_clk);
    noosa_pll_bench_pkg::force_unlock = 1'b0;
    mode = CHECK_KNOWN;
    $display("%0t ps phase %s", $time, phase);
    wait_links_up("relock");
    exercise_links("relock");
    repeat (10) @(posedge ref_clk);

    // Phase 4: shift on the scan clock
    phase = "4 scan shift";
    @(negedge ref_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    $display("%0t ps phase %s", $time, phase);
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge scan_clk);
      scan_in = {9{cycle[0], cycle[1]}};
    end
    check_outputs("scan end");

    // Verdict
    mode = CHECK_NONE;
    $display("xcheck: %0d samples, %0d unknown or wrong control outputs", samples, errors);
    if (errors != 0) begin
      $error("XCHECK FAILED");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $error("XCHECK FAILED: time-out");
    $finish;
  end

endmodule
