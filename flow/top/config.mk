# Top flow settings

DESIGN_NAME := noosa_top
PLATFORM := asap7
TOP_SDC := constraints/top.sdc
TOP_THREADS := 4

# The top's own RTL; the slices and the PLL come in as macros
TOP_RTL := rtl/sync_2ff.sv rtl/clock_mux.sv rtl/noosa_xbar.sv rtl/noosa_alloc.sv rtl/noosa_cfg.sv \
  rtl/noosa_clkrst.sv views/noosa_pll_stub.v rtl/noosa_top.sv

# Slice views: the routed slice's abstract and timing models (make views-slice). The planned
# abstract, which takes its outline and pins from the placed slice, stands in for early work
# with TOP_SLICE_VIEWS=$(BUILD)/top/planned.
SLICE_PLACED := $(BUILD)/slice/5_place.def
TOP_PLANNED := $(BUILD)/top/planned
TOP_SLICE_VIEWS ?= $(BUILD)/slice
TOP_PLL_VIEWS := views
