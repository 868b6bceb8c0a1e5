// Noosa-EXP top-level testbench

`timescale 1ns / 1ps

module noosa_tb;
  import noosa_tb_pkg::*;
  import noosa_tb_seq::*;

  // link wires
  wire        link_clk [LINKS];
  wire        rx_valid [LINKS];
  wire [63:0] rx_data [LINKS];
  wire [7:0]  rx_ctrl [LINKS];
  wire        rx_credit [LINKS];
  wire [9:0]  rx_credit_tag [LINKS];
  wire        tx_valid [LINKS];
  wire [63:0] tx_data [LINKS];
  wire [7:0]  tx_ctrl [LINKS];
  wire        tx_credit [LINKS];
  wire        up [LINKS];
  wire        partner_up [LINKS];

  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  wire rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  real ref_period = 10.0;
  string test = "workload";
  int seed = 1;

  assign rst_n = rst_drive;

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
    .link``n``_partner_up    (partner_up[n]),

  noosa_top dut (
    `LINK_PORTS(0)
    `LINK_PORTS(1)
    `LINK_PORTS(2)
    `LINK_PORTS(3)
    `LINK_PORTS(4)
    `LINK_PORTS(5)
    `LINK_PORTS(6)
    `LINK_PORTS(7)
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `define PARTNER(n) \
    noosa_link_partner partner``n ( \
      .clk           (link_clk[n]), \
      .link_id       (3'(n)), \
      .rx_valid      (rx_valid[n]), \
      .rx_data       (rx_data[n]), \
      .rx_ctrl       (rx_ctrl[n]), \
      .rx_credit     (rx_credit[n]), \
      .rx_credit_tag (rx_credit_tag[n]), \
      .tx_valid      (tx_valid[n]), \
      .tx_data       (tx_data[n]), \
      .tx_ctrl       (tx_ctrl[n]), \
      .tx_credit     (tx_credit[n]), \
      .up            (up[n]), \
      .partner_up    (partner_up[n]) \
    );

  `PARTNER(0)
  `PARTNER(1)
  `PARTNER(2)
  `PARTNER(3)
  `PARTNER(4)
  `PARTNER(5)
  `PARTNER(6)
  `PARTNER(7)

  // Generate the reference and scan clocks
  initial begin
    if ($value$plusargs("period_ns=%f", ref_period))
      $display("reference clock period %0.3f ns", ref_period);
    ref_period_ns = ref_period;
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
      scan_clk = ~scan_clk;
    end
  end

  // Mirror the ports and clocks for the sequences
  always @(negedge link_clk[0])
    -> core_tick;

  always @(posedge ref_clk)
    -> ref_tick;

  // Watch the handshake outputs while the core is held in reset
  real ref_last_rise = -1.0;

  always @(posedge ref_clk) begin
    if (ref_last_rise >= 0.0)
      ref_measured_ns = $realtime - ref_last_rise;
    ref_last_rise = $realtime;
    ref_edges++;
    lock_edges++;
    if (checks_on && (expect_down || lock_edges < 16))
      for (int n = 0; n < LINKS; n++)
        if (up[n] !== 1'b0 || rx_credit[n] === 1'b1 || tx_valid[n] === 1'b1)
          error($sformatf("link %0d: up %b rx_credit %b tx_valid %b with the core in reset", n,
                          up[n], rx_credit[n], tx_valid[n]));
    if ($realtime > watchdog_ns) begin
      error($sformatf("watchdog after %0.0f ns", watchdog_ns));
      finish();
    end
    if (errors >= 20)
      finish();
  end

  // Compare the PLL pins with PLL_CTRL
  always @(pll_pins_sample)
    if (rst_n === 1'b1 && test_mode === 1'b0 &&
        noosa_pll_bench_pkg::controls !== pll_pins_expect[10:0])
      error($sformatf("%s: PLL pins BYPASS %b TRIM %h DIV %0d, PLL_CTRL reads %04h",
                      pll_pins_where, noosa_pll_bench_pkg::controls[10],
                      noosa_pll_bench_pkg::controls[9:6], noosa_pll_bench_pkg::controls[5:0],
                      pll_pins_expect));

  // Check handshake falls against the forwarded clock
  task automatic fall_check(input int n, input string name);
    real d;
    if (!checks_on || async_window)
      return;
    d = $realtime - last_rise[n];
    if (!(d < 0.002 || (d - period_ns[n] < 0.002 && d - period_ns[n] > -0.002)))
      error($sformatf("link %0d: %s fell %0.3f ns after a link_clk rising edge", n, name, d));
  endtask

  for (genvar n = 0; n < LINKS; n++) begin : watch
    always @(up[n] or rx_credit[n] or tx_valid[n]) begin
      up_now[n] = up[n];
      rx_credit_now[n] = rx_credit[n];
      tx_valid_now[n] = tx_valid[n];
    end

    always @(posedge link_clk[n])
      last_rise[n] = $realtime;

    always @(negedge up[n]) begin
      up_fall_time[n] = $realtime;
      fall_check(n, "up");
    end

    always @(negedge tx_valid[n])
      fall_check(n, "tx_valid");

    // Count falling edges of link_clk from the fall of up until the credit
    // tag register, which port_en does not gate, is seen cleared by the reset
    int down_edges = 0;
    logic [9:0] tag_before = '0;

    always @(negedge link_clk[n]) begin
      if (up[n] === 1'b1)
        down_edges = 0;
      else
        down_edges++;
      if (up[n] !== 1'b1 && tag_before != 10'd0 && rx_credit_tag[n] === 10'd0 &&
          reset_lead[n] < 0)
        reset_lead[n] = down_edges - 1;
      tag_before = rx_credit_tag[n];
    end

    always @(negedge rx_credit[n])
      fall_check(n, "rx_credit");

    // up must not rise before the PLL can have locked
    always @(posedge up[n]) begin
      up_rise_time[n] = $realtime;
      if (checks_on && lock_edges < 16)
        error($sformatf("link %0d: up rose %0d reference edges after lock could start", n,
                        lock_edges));
    end
  end

  // Run the test named by +test
  initial begin
    init_state();

    // links 4 to 7 raise partner_up only after the slice is up
    for (int l = 4; l < LINKS; l++)
      down_request[l] = 1'b1;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    for (int l = 0; l < LINKS; l++)
      rng[l] = xorshift(seed * 2654435761 + l * 40503 + 1) | 1;
    $display("test %s", test);
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          @(posedge ref_clk);
          if (up[7] === 1'b1)
            break;
        end
        for (int l = 4; l < LINKS; l++) begin
          repeat (3 + 2 * l) @(negedge link_clk[0]);
          down_request[l] = 1'b0;
        end
      end
    join_none
    noosa_tests::run(test);
  end

endmodule
