# Scan shift simulation

include tools/scan.mk

SCAN_DIR := $(BUILD)/scan
# The latest stage of each level, from placement on (the stitched chains) to the final layout
scan_latest = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.odb)))
SCAN_SLICE_LAYOUT ?= $(or $(call scan_latest,slice),$(BUILD)/slice/5_place.odb)
SCAN_TOP_LAYOUT ?= $(or $(call scan_latest,top),$(BUILD)/top/4_place.odb)
SCAN_MAX_LENGTH ?= 6000
SCAN_SLICE_NETLIST := $(SCAN_DIR)/netlist/noosa_slice.v
SCAN_TOP_NETLIST := $(SCAN_DIR)/netlist/noosa_top.v
SCAN_PLL := views/noosa_pll_bench_pkg.sv views/noosa_pll_model.sv
SCAN_SHIFTER := tests/cases/scan_shifter.sv
SCAN_SLICE_BENCH := $(SCAN_SHIFTER) tests/cases/scan_shift_slice_tb.sv
SCAN_TOP_BENCH := $(SCAN_PLL) $(SCAN_SHIFTER) tests/cases/scan_shift_top_tb.sv

# Scan flops in netlists, counted by the shell at run time
scan_flops = $$(grep -cE '^ *SDFH' $(1))

# scan_expect_pass: run folder, name
define scan_expect_pass
	@code=$$(cat $(1)/exit_code); \
	if [ "$$code" = 0 ] && grep -q '^SCAN PASS' $(1)/sim.log && ! grep -q 'FAIL' $(1)/sim.log; then \
	  echo "scan: $(2) passed"; \
	else \
	  echo "scan: $(2) FAILED (exit code $$code)"; tail -5 $(1)/sim.log; exit 1; \
	fi
endef

.PHONY: scan-shift-slice scan-shift scan-shift-fault FORCE
FORCE:

# Netlists of the placed layouts
# The layouts are read by content only: as prerequisites they would start the layout flows.
$(SCAN_DIR)/keys/slice_netlist: FORCE
	$(call content_key,$(SCAN_SLICE_LAYOUT) tests/cases/scan_netlist.tcl,)
$(SCAN_SLICE_NETLIST): $(SCAN_DIR)/keys/slice_netlist
	@test -f $(SCAN_SLICE_LAYOUT) || { echo "scan: FAIL, the placed slice $(SCAN_SLICE_LAYOUT) is missing"; exit 1; }
	$(call scan_netlist,$(SCAN_SLICE_LAYOUT),$@,$(SCAN_DIR)/logs/slice_netlist.log)

$(SCAN_DIR)/keys/top_netlist: FORCE
	$(call content_key,$(wildcard $(SCAN_TOP_LAYOUT)) tests/cases/scan_netlist.tcl,$(SCAN_TOP_LAYOUT))
$(SCAN_TOP_NETLIST): $(SCAN_DIR)/keys/top_netlist
	@test -f $(SCAN_TOP_LAYOUT) || { echo "scan: FAIL, the top's stitched layout $(SCAN_TOP_LAYOUT) is missing"; exit 1; }
	$(call scan_netlist,$(SCAN_TOP_LAYOUT),$@,$(SCAN_DIR)/logs/top_netlist.log)

scan-shift-slice: THREADS = 2
scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(call scan_simulate,$(SCAN_DIR)/slice,scan_shift_slice_tb,$(SCAN_SLICE_BENCH) $<,\
	  +max_length=$(SCAN_MAX_LENGTH) +scan_flops=$(call scan_flops,$<))
	$(call scan_expect_pass,$(SCAN_DIR)/slice,scan-shift-slice)

# All 18 chains: the top's netlist with the slice's netlist in each of its eight places
scan-shift: THREADS = 2
scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	@test -f $(SCAN_TOP_LAYOUT) || { echo "scan: FAIL, the top's stitched layout $(SCAN_TOP_LAYOUT) is missing"; exit 1; }
	@echo "scan: top netlist $(SCAN_TOP_NETLIST) from $(SCAN_TOP_LAYOUT)"
	@echo "scan: slice netlist $(SCAN_SLICE_NETLIST) from $(SCAN_SLICE_LAYOUT), eight copies"
	$(call scan_simulate,$(SCAN_DIR)/top,scan_shift_top_tb,$(SCAN_TOP_BENCH) $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),\
	  +max_length=$(SCAN_MAX_LENGTH) +scan_flops=$$(( 8 * $(call scan_flops,$(SCAN_SLICE_NETLIST)) + $(call scan_flops,$(SCAN_TOP_NETLIST)) )))
	$(call scan_expect_pass,$(SCAN_DIR)/top,scan-shift)

# scan_expect_fault: run folder, name, chains that must fail (and no other)
define scan_expect_fault
	@code=$$(cat $(1)/exit_code); log=$(1)/sim.log; missed=; \
	for chain in $(3); do grep -q "FAIL chain $$chain," $$log || missed="$$missed $$chain"; done; \
	others=$$(grep -oE 'FAIL chain [0-9]+,' $$log | grep -vE 'chain ($(subst $(scan_space),|,$(strip $(3)))),' | sort -u); \
	if [ "$$code" != 0 ] && grep -q '^SCAN FAIL' $$log && ! grep -q '^SCAN PASS' $$log \
	    && [ -z "$$missed" ] && [ -z "$$others" ]; then \
	  echo "scan: $(2) caught, on chains $(strip $(3)) alone"; \
	else \
	  echo "scan: $(2) was not caught as seeded (exit code $$code, missed:$$missed, others: $$others)"; exit 1; \
	fi
endef
scan_space := $(subst ,, )

# scan_expect_clear_fault: run folder, name; every chain must pass and the core reset clear check fail
define scan_expect_clear_fault
	@code=$$(cat $(1)/exit_code); log=$(1)/sim.log; \
	if [ "$$code" != 0 ] && grep -q '^SCAN FAIL' $$log && grep -q 'FAIL core reset clear' $$log \
	    && ! grep -q 'FAIL chain' $$log; then \
	  echo "scan: $(2) caught by the core reset clear check, every chain intact"; \
	else \
	  echo "scan: $(2) was not caught as seeded (exit code $$code)"; tail -5 $$log; exit 1; \
	fi
endef

# Seeded faults in copies of the netlists
# The slice gets a cut in chain 1 and an inverted stage in chain 0. The top gets a stage of
# chain 16 that is cleared while LOCK is low, the fault of design review R4, and a core reset
# clear that soft_reset_active still reaches in test mode.
scan-shift-fault: THREADS = 2
scan-shift-fault: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) tests/cases/scan_fault.py
	@test -f $(SCAN_TOP_LAYOUT) || { echo "scan: FAIL, the top's stitched layout $(SCAN_TOP_LAYOUT) is missing"; exit 1; }
	python3 tests/cases/scan_fault.py slice $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/netlist/noosa_slice_fault.v
	$(call scan_simulate,$(SCAN_DIR)/fault_slice,scan_shift_slice_tb,$(SCAN_SLICE_BENCH) $(SCAN_DIR)/netlist/noosa_slice_fault.v,\
	  +max_length=$(SCAN_MAX_LENGTH) +scan_flops=$(call scan_flops,$(SCAN_SLICE_NETLIST)))
	$(call scan_expect_fault,$(SCAN_DIR)/fault_slice,cut and inverted stage,0 1)
	python3 tests/cases/scan_fault.py lock $(SCAN_TOP_NETLIST) $(SCAN_DIR)/netlist/noosa_top_fault.v
	$(call scan_simulate,$(SCAN_DIR)/fault_lock,scan_shift_top_tb,$(SCAN_TOP_BENCH) $(SCAN_DIR)/netlist/noosa_top_fault.v $(SCAN_SLICE_NETLIST),\
	  +max_length=$(SCAN_MAX_LENGTH) +scan_flops=$$(( 8 * $(call scan_flops,$(SCAN_SLICE_NETLIST)) + $(call scan_flops,$(SCAN_TOP_NETLIST)) )))
	$(call scan_expect_fault,$(SCAN_DIR)/fault_lock,stage cleared by LOCK,16)
	python3 tests/cases/scan_fault.py soft_reset $(SCAN_TOP_NETLIST) $(SCAN_DIR)/netlist/noosa_top_soft_reset.v
	$(call scan_simulate,$(SCAN_DIR)/fault_soft_reset,scan_shift_top_tb,$(SCAN_TOP_BENCH) $(SCAN_DIR)/netlist/noosa_top_soft_reset.v $(SCAN_SLICE_NETLIST),\
	  +max_length=$(SCAN_MAX_LENGTH) +scan_flops=$$(( 8 * $(call scan_flops,$(SCAN_SLICE_NETLIST)) + $(call scan_flops,$(SCAN_TOP_NETLIST)) )))
	$(call scan_expect_clear_fault,$(SCAN_DIR)/fault_soft_reset,soft reset left unmasked in the core reset clear)
	@echo "scan-shift-fault: every seeded fault caught"
