// Crossbar, 8 by 8, 72 bits

module noosa_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       xo_valid,
  input  logic [7:0][71:0] xo_data,
  input  logic [7:0]       select_valid,
  input  logic [7:0][2:0]  select,
  output logic [7:0]       xi_valid,
  output logic [7:0][71:0] xi_data,
  output logic [7:0][2:0]  xi_src
);

  // Register control per destination
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_valid <= 8'd0;
      xi_src <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        xi_valid[d] <= select_valid[d] & xo_valid[select[d]];
        xi_src[d] <= select[d];
      end
    end
  end

  // Register data per destination
  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (select_valid[d]) begin
        xi_data[d] <= xo_data[select[d]];
      end
    end
  end

endmodule
