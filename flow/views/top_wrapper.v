// Top wrapper for the view read-back

module top_wrapper (
  input  scan_clk,
  input  link0_rx_valid,
  output link0_tx_valid
);

  noosa_top u_block (
    .scan_clk       (scan_clk),
    .link0_rx_valid (link0_rx_valid),
    .link0_tx_valid (link0_tx_valid)
  );

endmodule
