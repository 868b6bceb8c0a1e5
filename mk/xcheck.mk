# Four-state reset simulation

BUILD ?= build
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_THREADS := 2

ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
XCHECK_MEMORIES := $(ASAP7_VERILOG)/fakeram_256x64.v $(ASAP7_VERILOG)/fakeram7_256x32.v
XCHECK_CELLS := $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_MODELS := views/noosa_pll_bench_pkg.sv views/noosa_pll_model.sv
XCHECK_RTL := $(sort $(wildcard rtl/*.sv))
XCHECK_BAD_RTL := $(filter-out rtl/noosa_cfg.sv,$(XCHECK_RTL)) tests/cases/xcheck_bad_cfg.sv
XCHECK_BENCH := tests/cases/xcheck_tb.sv

include tools/xcheck.mk

# xcheck_expect_pass: run name
define xcheck_expect_pass
	@code=$$(cat $(XCHECK_DIR)/$(1)/exit_code); \
	if [ "$$code" = 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1)/sim.log \
	    && ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/$(1)/sim.log; then \
	  echo "xcheck: $(1) passed"; \
	else \
	  echo "xcheck: $(1) FAILED (exit code $$code)"; tail -20 $(XCHECK_DIR)/$(1)/sim.log; exit 1; \
	fi
endef

# xcheck_expect_fail: run name; the bench itself must have flagged an unknown output
define xcheck_expect_fail
	@code=$$(cat $(XCHECK_DIR)/$(1)/exit_code); \
	if [ "$$code" != 0 ] && grep -q 'XCHECK FAIL .* is [01]*[xz]' $(XCHECK_DIR)/$(1)/sim.log \
	    && ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1)/sim.log; then \
	  echo "xcheck: $(1) failed as it must"; \
	else \
	  echo "xcheck: $(1) was not caught (exit code $$code)"; tail -20 $(XCHECK_DIR)/$(1)/sim.log; exit 1; \
	fi
endef

.PHONY: xcheck xcheck-fault
xcheck:
	$(call xcheck_simulate,plain,$(XCHECK_RTL),)
	$(call xcheck_expect_pass,plain)

xcheck-fault:
	$(call xcheck_simulate,bad_cfg,$(XCHECK_BAD_RTL),)
	$(call xcheck_expect_fail,bad_cfg)
	$(call xcheck_simulate,skip_reset,$(XCHECK_RTL),+inject=skip_reset)
	$(call xcheck_expect_fail,skip_reset)
	@echo "xcheck-fault: every seeded fault caught"
