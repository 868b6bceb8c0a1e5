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

module scan_shift_top_tb #(
  parameter int CHAINS = 18
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int  TOP_CHAINS = 18;
  localparam time SCAN_HALF = 5000;
  localparam time REF_HALF = 5000;
  localparam int  RESET_CYCLES = 4;
  localparam int  UNLOCK_CYCLES = 50;
  localparam int  MIN_LOCK_EDGES = 4;

  logic scan_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  logic done;
  logic failed;
  logic shifting = 1'b0;
  logic lock_failed = 1'b0;
  int lock_rises = 0;
  int lock_falls = 0;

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
    .scan_in  (scan_in[CHAINS-1:0]),
    .scan_out (scan_out[CHAINS-1:0]),
    .done     (done),
    .failed   (failed)
  );

  // Tie the chains left out of this run
  if (CHAINS < TOP_CHAINS) begin : g_unchecked
    assign scan_in[TOP_CHAINS-1:CHAINS] = '0;
  end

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

  initial begin
    $display("scan: top, %0d of %0d chains, test_mode and scan_en high, scan clock %0d ps",
             CHAINS, TOP_CHAINS, 2 * SCAN_HALF);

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
    if (failed || lock_failed) begin
      $display("SCAN FAIL top");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS top, %0d chains", CHAINS);
    $finish;
  end

endmodule
