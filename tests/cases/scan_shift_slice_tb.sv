// Scan shift through the placed slice

module scan_shift_slice_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int  CHAINS = 2;
  localparam time SCAN_HALF = 5000;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;
  logic failed;

  noosa_slice dut (
    .rx_valid      (1'b0),
    .rx_data       (64'd0),
    .rx_ctrl       (8'd0),
    .rx_credit     (),
    .rx_credit_tag (),
    .tx_valid      (),
    .tx_data       (),
    .tx_ctrl       (),
    .tx_credit     (1'b0),
    .up            (),
    .partner_up    (1'b0),
    .link_clk      (),
    .xo_valid      (),
    .xo_data       (),
    .xi_valid      (1'b0),
    .xi_data       (72'd0),
    .xi_src        (3'd0),
    .req_valid     (),
    .req_dest      (),
    .gnt_valid     (1'b0),
    .gnt_dest      (3'd0),
    .crd_valid     (),
    .crd_src       (),
    .avail         (8'd0),
    .cfg_up_valid  (),
    .cfg_up_data   (),
    .cfg_up_ack    (1'b0),
    .cfg_sel       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (16'd0),
    .cfg_rdata     (),
    .cfg_rsp_valid (1'b0),
    .cfg_rsp_data  (32'd0),
    .clk           (clk),
    .rst_n         (1'b1),
    .port_en       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .slice_id      (3'd0)
  );

  scan_shifter #(.CHAINS(CHAINS)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failed   (failed)
  );

  // Run the scan clock in mode shift
  always #SCAN_HALF clk = !clk;

  initial begin
    $display("scan: slice, test_mode and scan_en high, scan clock %0d ps", 2 * SCAN_HALF);
    @(negedge clk);
    wait (done);
    if (failed) begin
      $display("SCAN FAIL slice");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS slice, %0d chains", CHAINS);
    $finish;
  end

endmodule
