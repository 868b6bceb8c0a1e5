// PLL model controls for the testbench

package noosa_pll_bench_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // Set to drop LOCK until it is cleared again
  bit force_unlock = 1'b0;

  // Controls at the PLL's pins, {BYPASS, TRIM, DIV}
  logic [10:0] controls = '0;

endpackage
