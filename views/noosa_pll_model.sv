// PLL behavioural model

/* verilator lint_off DECLFILENAME */
module noosa_pll (
  input  logic       REF_CLK,
  input  logic [5:0] DIV,
  input  logic [3:0] TRIM,
  input  logic       BYPASS,
  output logic       CLK_OUT,
  output logic       LOCK
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LOCK_REF_CYCLES = 16;

  logic vco_clk;
  int lock_count;
  logic [5:0] div_locked;
  logic bypass_locked;
  logic settled;

  // Alternate half periods of 555 and 556 ps for a 1.111 ns period
  initial begin
    vco_clk = 1'b0;
    lock_count = 0;
    div_locked = 6'd0;
    bypass_locked = 1'b0;
    forever begin
      #555;
      vco_clk = 1'b1;
      #556;
      vco_clk = 1'b0;
    end
  end

  // Count reference edges with the controls unchanged. The edge that
  // first sees new controls is the first of them.
  always @(posedge REF_CLK) begin
    if (noosa_pll_bench_pkg::force_unlock) begin
      lock_count <= 0;
    end else if ((DIV !== div_locked) || (BYPASS !== bypass_locked)) begin
      lock_count <= 1;
      div_locked <= DIV;
      bypass_locked <= BYPASS;
    end else if (lock_count < LOCK_REF_CYCLES) begin
      lock_count <= lock_count + 1;
    end
  end

  // Drop lock at once when a control moves or the testbench asks
  assign settled = (DIV === div_locked) && (BYPASS === bypass_locked);
  assign LOCK = (lock_count == LOCK_REF_CYCLES) && settled && !noosa_pll_bench_pkg::force_unlock;

  assign CLK_OUT = (BYPASS === 1'b1) ? REF_CLK : vco_clk;

  // Show the controls to the testbench
  always @(DIV or TRIM or BYPASS)
    noosa_pll_bench_pkg::controls = {BYPASS, TRIM, DIV};

endmodule
/* verilator lint_on DECLFILENAME */
