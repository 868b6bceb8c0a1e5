// Slice wrapper for the view read-back

module slice_wrapper (
  input  clk,
  input  rx_valid,
  output tx_valid
);

  noosa_slice u_block (
    .clk      (clk),
    .rx_valid (rx_valid),
    .tx_valid (tx_valid)
  );

endmodule
