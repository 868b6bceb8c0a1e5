module noosa_slice (clk, rx_valid, up);
  input clk;
  input rx_valid;
  output up;
  wire q;
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk), .D(rx_valid), .QN(q));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(q), .QN(up));
endmodule

module noosa_top (clk, link0_rx_valid, link0_up);
  input clk;
  input link0_rx_valid;
  output link0_up;
  noosa_slice u_slice0 (.clk(clk), .rx_valid(link0_rx_valid), .up(link0_up));
endmodule
