# Top flow settings

DESIGN_NAME := noosa_top
PLATFORM := asap7
TOP_SDC := constraints/top.sdc
TOP_THREADS := 4

# The top's own RTL; the slices and the PLL come in as macros
TOP_RTL := rtl/sync_2ff.sv rtl/clock_mux.sv rtl/noosa_xbar.sv rtl/noosa_alloc.sv rtl/noosa_cfg.sv \
  rtl/noosa_clkrst.sv views/noosa_pll_stub.v rtl/noosa_top.sv

# Slice views: the slice flow's abstract once it exists, else the planned one, which takes
# its outline and pins from the placed slice where there is one
SLICE_ABSTRACT := $(BUILD)/slice/noosa_slice.lef
SLICE_PLACED := $(BUILD)/slice/5_place.def
TOP_PLANNED := $(BUILD)/top/planned
TOP_SLICE_VIEWS ?= $(if $(wildcard $(SLICE_ABSTRACT)),$(BUILD)/slice,$(TOP_PLANNED))
TOP_PLL_VIEWS := views
