// PLL black box

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module noosa_pll (
  input        REF_CLK,
  input  [5:0] DIV,
  input  [3:0] TRIM,
  input        BYPASS,
  output       CLK_OUT,
  output       LOCK
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
/* verilator lint_on DECLFILENAME */
