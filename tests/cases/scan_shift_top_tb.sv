// Scan shift through the switch core

`define SCAN_LINK_PORTS(n) \
    .link``n``_rx_valid      (1'b0), \
    .link``n``_rx_data       (64'd0), \
    .link``n``_rx_ctrl       (8'd0), \
    .link``n``_rx_credit     (), \
    .link``n``_rx_credit_tag (), \
    .link``n``_tx_valid      (), \
    .link``n``_tx_data       (), \
    .link``n``_tx_ctrl       (), \
    .link``n``_tx_credit     (1'b0), \
    .link``n``_up            (), \
    .link``n``_clk           (), \
    .link``n``_partner_up    (1'b0)

module scan_shift_top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int  CHAINS = 18;
  localparam time SCAN_HALF = 5000;
  localparam time REF_HALF = 5000;
  localparam int  RESET_CYCLES = 4;
  localparam int  UNLOCK_CYCLES = 50;
  localparam int  MIN_LOCK_EDGES = 4;
  localparam int  MIN_SOFT_RESET_EDGES = 4;
  localparam time SETTLE = 1;

  logic scan_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;
  logic failed;
  logic shifting = 1'b0;
  logic lock_failed = 1'b0;
  int lock_rises = 0;
  int lock_falls = 0;
  logic soft_reset_active;
  logic soft_reset_last = 1'bx;
  logic [1:0] core_reset_clear_n;
  logic clear_failed = 1'b0;
  int clear_misses = 0;
  int soft_reset_rises = 0;
  int soft_reset_falls = 0;

  noosa_top dut (
    `SCAN_LINK_PORTS(0),
    `SCAN_LINK_PORTS(1),
    `SCAN_LINK_PORTS(2),
    `SCAN_LINK_PORTS(3),
    `SCAN_LINK_PORTS(4),
    `SCAN_LINK_PORTS(5),
    `SCAN_LINK_PORTS(6),
    `SCAN_LINK_PORTS(7),
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS)) shifter (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failed   (failed)
  );

  // Run the scan clock and the reference, out of phase
  always #SCAN_HALF scan_clk = !scan_clk;

  initial begin
    #(REF_HALF / 3);
    forever #REF_HALF ref_clk = !ref_clk;
  end

  // Toggle loss of lock all through the shift
  // The PLL model relocks 16 reference edges after force_unlock falls, so LOCK spends about
  // a third of each period high and rises and falls many times per chain length.
  initial begin
    noosa_pll_bench_pkg::force_unlock = 1'b1;
    forever begin
      repeat (UNLOCK_CYCLES) @(posedge ref_clk);
      noosa_pll_bench_pkg::force_unlock = !noosa_pll_bench_pkg::force_unlock;
    end
  end

  // Count LOCK edges while shifting
  always @(posedge dut.u_pll.LOCK) begin
    if (shifting) begin
      lock_rises++;
    end
  end

  always @(negedge dut.u_pll.LOCK) begin
    if (shifting) begin
      lock_falls++;
    end
  end

  // Probe the soft reset register and the core reset synchronizer's clear
  // The netlist keeps the register's inverted output only, so its edges are counted from QN.
  assign soft_reset_active = !dut.\u_clkrst.soft_reset_active$_DFFE_PP_ .QN;
  assign core_reset_clear_n = {dut.\u_clkrst.u_core_reset_sync.q$_DFF_PN0_ .RESETN,
                               dut.\u_clkrst.u_core_reset_sync.first_stage$_DFF_PN0_ .RESETN};

  // Check that the clear follows rst_n alone while test_mode is high
  // The top's shift constraints declare the path from soft_reset_active into this synchronizer
  // false, because the timer cannot see that test_mode = 1 masks it. This check holds that claim.
  always @(soft_reset_active or core_reset_clear_n or rst_n) begin
    #SETTLE;
    if (core_reset_clear_n !== {2{rst_n}}) begin
      clear_misses++;
      if (clear_misses <= 5) begin
        $display("scan: FAIL core reset clear, %b at the synchronizer with rst_n %b and soft_reset_active %b at %0t ps",
                 core_reset_clear_n, rst_n, soft_reset_active, $time);
      end
      clear_failed = 1'b1;
    end
  end

  // Count soft_reset_active edges while shifting
  always @(soft_reset_active) begin
    if (shifting && soft_reset_last === 1'b0 && soft_reset_active === 1'b1) begin
      soft_reset_rises++;
    end
    if (shifting && soft_reset_last === 1'b1 && soft_reset_active === 1'b0) begin
      soft_reset_falls++;
    end
    soft_reset_last = soft_reset_active;
  end

  initial begin
    $display("scan: top, %0d chains, test_mode and scan_en high, scan clock %0d ps",
             CHAINS, 2 * SCAN_HALF);

    // Reset from the pin, then hold rst_n high for the shift
    repeat (RESET_CYCLES) @(negedge scan_clk);
    rst_n = 1'b1;
    shifting = 1'b1;
    if (dut.u_pll.LOCK !== 1'b0) begin
      $display("scan: FAIL, LOCK is %b at the start of the shift, not low", dut.u_pll.LOCK);
      lock_failed = 1'b1;
    end
    wait (done);
    shifting = 1'b0;

    $display("scan: LOCK rose %0d and fell %0d times during the shift", lock_rises, lock_falls);
    if (lock_rises < MIN_LOCK_EDGES || lock_falls < MIN_LOCK_EDGES) begin
      $display("scan: FAIL, LOCK toggled fewer than %0d times each way", MIN_LOCK_EDGES);
      lock_failed = 1'b1;
    end
    $display("scan: soft_reset_active rose %0d and fell %0d times during the shift", soft_reset_rises, soft_reset_falls);
    if (soft_reset_rises < MIN_SOFT_RESET_EDGES || soft_reset_falls < MIN_SOFT_RESET_EDGES) begin
      $display("scan: FAIL, soft_reset_active toggled fewer than %0d times each way", MIN_SOFT_RESET_EDGES);
      clear_failed = 1'b1;
    end
    $display("scan: core reset clear differed from rst_n %0d times", clear_misses);
    if (failed || lock_failed || clear_failed) begin
      $display("SCAN FAIL top");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS top, %0d chains", CHAINS);
    $finish;
  end

endmodule
